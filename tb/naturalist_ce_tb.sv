// Naturalist-CE top-level testbench
`timescale 1ns/1ps

module naturalist_ce_tb;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SEED = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_REC_IN = 12'h020;
  localparam logic [11:0] ADDR_REC_DROP = 12'h024;
  localparam logic [11:0] ADDR_REC_OUT = 12'h028;
  localparam logic [11:0] ADDR_REC_UNRES = 12'h02C;
  localparam logic [11:0] ADDR_JOB_CYCLES = 12'h030;
  localparam logic [11:0] ADDR_BIST_FAIL0 = 12'h040;
  localparam logic [11:0] ADDR_BIST_FAIL1 = 12'h044;
  localparam logic [11:0] ADDR_STALLS01 = 12'h050;
  localparam logic [11:0] ADDR_STALLS67 = 12'h05C;

  // Register values from the specification
  localparam logic [31:0] ID_VALUE = 32'h4E43_4501;
  localparam logic [31:0] SEED_RESET = 32'h9E37_79B9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CE0_0A63;

  // STATUS bits
  localparam int ST_CORE_RESET = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_DONE = 2;
  localparam int ST_ABORTED = 3;
  localparam int ST_BIST_BUSY = 4;
  localparam int ST_BIST_DONE = 5;
  localparam int ST_START_REFUSED = 6;
  localparam int ST_BIST_REFUSED = 7;
  localparam int ST_START_LOST = 8;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_MBIST_RES = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // TAP states
  localparam logic [3:0] TAP_RESET = 4'd0;
  localparam logic [3:0] TAP_IDLE = 4'd1;
  localparam logic [3:0] TAP_SELECT_DR = 4'd2;
  localparam logic [3:0] TAP_CAPTURE_DR = 4'd3;
  localparam logic [3:0] TAP_SHIFT_DR = 4'd4;
  localparam logic [3:0] TAP_EXIT1_DR = 4'd5;
  localparam logic [3:0] TAP_PAUSE_DR = 4'd6;
  localparam logic [3:0] TAP_EXIT2_DR = 4'd7;
  localparam logic [3:0] TAP_UPDATE_DR = 4'd8;
  localparam logic [3:0] TAP_SELECT_IR = 4'd9;
  localparam logic [3:0] TAP_CAPTURE_IR = 4'd10;
  localparam logic [3:0] TAP_SHIFT_IR = 4'd11;
  localparam logic [3:0] TAP_EXIT1_IR = 4'd12;
  localparam logic [3:0] TAP_PAUSE_IR = 4'd13;
  localparam logic [3:0] TAP_EXIT2_IR = 4'd14;
  localparam logic [3:0] TAP_UPDATE_IR = 4'd15;

  // Gaps from a BIST request to START, in ns, around the run's length
  localparam int START_GAP_EARLIEST = 2584;
  localparam int START_GAP_LATEST = 2648;

  // Bench states of a job
  localparam int JOB_IDLE = 0;
  localparam int JOB_OPEN = 1;
  localparam int JOB_MAYBE = 2;

  // Output ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;

  localparam int STIMULUS_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 8192;

  // Run settings
  string test_name;
  int run_seed;
  real clk_period;
  real hclk_period;
  real tck_period;
  real watchdog_us;
  string sweep_name;
  int sweep_from;
  int sweep_to;
  int sweep_step;
  bit verbose;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic tck;
  logic rst_n;
  logic hresetn;
  logic trst_n;
  longint clk_cycle;

  // Record streams
  logic [255:0] in_data [2];
  logic in_valid [2];
  logic in_last [2];
  wire in_ready [2];
  wire [255:0] m_tdata;
  wire [13:0] m_tuser;
  wire m_tvalid;
  wire m_tlast;
  logic m_tready;

  // Register port
  logic hsel;
  logic hwrite;
  wire hready;
  logic [1:0] htrans;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [11:0] haddr;
  logic [31:0] hwdata;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;

  // TAP and scan
  logic tms;
  logic tdi;
  wire tdo;
  wire tdo_en;
  logic scan_en;
  logic scan_mode;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  // Register port bus: the engine alone, or beside a default slave
  bit bus_shared;
  logic data_phase_engine;

  // Follow which slave owns the data phase, as the bus decoder does
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) data_phase_engine <= 1'b0;
    else if (hready) data_phase_engine <= hsel;
  end

  // The bench sends the default slave only IDLE transfers, which it answers at once
  assign hready = bus_shared && !data_phase_engine ? 1'b1 : hreadyout;

  naturalist_ce dut (
    .clk(clk),
    .rst_n(rst_n),
    .s0_axis_tdata(in_data[0]),
    .s0_axis_tvalid(in_valid[0]),
    .s0_axis_tlast(in_last[0]),
    .s0_axis_tready(in_ready[0]),
    .s1_axis_tdata(in_data[1]),
    .s1_axis_tvalid(in_valid[1]),
    .s1_axis_tlast(in_last[1]),
    .s1_axis_tready(in_ready[1]),
    .m_axis_tdata(m_tdata),
    .m_axis_tuser(m_tuser),
    .m_axis_tvalid(m_tvalid),
    .m_axis_tlast(m_tlast),
    .m_axis_tready(m_tready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .hwrite(hwrite),
    .hready(hready),
    .htrans(htrans),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .haddr(haddr),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  int error_count;
  bit finishing;

  task automatic finish_bench();
    finishing = 1;
    if (error_count == 0) begin
      $display("[%0t] %s: all checks passed", $time, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %s: %0d checks failed", $time, test_name, error_count);
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("BENCH FAIL [%0t] clk cycle %0d: %s", $time, clk_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Stop after too many failures
  always @(posedge clk) begin
    if (error_count >= 30 && !finishing) begin
      finishing = 1;
      $display("[%0t] too many failures, stopping", $time);
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // Use an own generator so runs repeat on every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Record helpers
  // ------------------------------------------------------------------

  function automatic logic [12:0] home_bucket(logic [127:0] key, logic [31:0] seed);
    logic [31:0] folded;
    logic [31:0] product;
    folded = key[31:0] ^ key[63:32] ^ key[95:64] ^ key[127:96];
    product = folded * (seed | 32'd1);
    return product[31:19];
  endfunction

  // Order two records of one key by {sequence, type, locator}
  function automatic logic [127:0] record_order(logic [255:0] record);
    return {record[183:128], record[191:184], record[255:192]};
  endfunction

  function automatic bit kept_type(logic [255:0] record);
    return record[191:184] == 8'h01 || record[191:184] == 8'h02;
  endfunction

  function automatic string short_key(logic [127:0] key);
    return $sformatf("%08h..%08h", key[127:96], key[31:0]);
  endfunction

  function automatic string bucket_text(logic [12:0] bucket);
    return $sformatf("s%0d b%0d l%0d", bucket[12:10], bucket[9:8], bucket[7:0]);
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // hclk stops low at its next falling edge while hclk_stopped is set, and
  // runs on at its rated period when it is cleared
  bit hclk_stopped;

  task automatic run_clocks(real hclk_phase);
    fork
      forever begin
        #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever begin
          #(hclk_period / 2.0);
          if (!hclk_stopped || hclk === 1'b1) hclk = ~hclk;
        end
      end
    join_none
  endtask

  // Count core cycles
  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // ------------------------------------------------------------------
  // Record input drivers
  // ------------------------------------------------------------------

  logic [271:0] stimulus0 [0:STIMULUS_DEPTH];
  logic [271:0] stimulus1 [0:STIMULUS_DEPTH];
  int beat_count [2];
  int beat_position [2];
  int gap_left [2];
  bit drive_on [2];
  int extra_gap_percent;
  bit garbage_when_idle;

  function automatic logic [271:0] stimulus_word(int index, int position);
    if (index == 0) return stimulus0[position + 1];
    return stimulus1[position + 1];
  endfunction

  // Point both drivers at the start of their beat lists
  function automatic void drivers_rewind();
    for (int i = 0; i < 2; i++) begin
      beat_position[i] = 0;
      gap_left[i] = beat_count[i] > 0 ? int'(stimulus_word(i, 0)[267:256]) : 0;
    end
  endfunction

  // Bench state of the current job
  int job_state;
  string job_name;
  logic [31:0] job_seed;
  logic [1:0] job_enables;
  bit job_tlast_in [2];
  bit job_output_done;
  bit job_abort_written;
  longint job_abort_cycle;
  longint job_start_cycle;
  longint job_end_cycle;
  longint first_accept_cycle;
  longint last_accept_cycle;
  longint accepted_at [2][$];
  longint accepted_cycle [$];
  realtime first_accept_time;
  realtime last_accept_time;
  logic [255:0] accepted_data [$];
  int accepted_input [$];
  logic [255:0] out_data [$];
  logic [13:0] out_user [$];
  bit out_last [$];
  int accepted_total;

  // Registered settings that the bench wrote
  logic [31:0] seed_written;
  logic [1:0] ctrl_written;

  bit core_checks_on;
  bit tap_checks_on;
  bit hclk_checks_on;

  function automatic void accept_beat(int index, logic [255:0] data, logic last);
    if (job_state == JOB_IDLE) fail($sformatf("input %0d accepted a beat with no job running", index));
    else if (job_tlast_in[index]) fail($sformatf("input %0d accepted a beat after its tlast beat", index));
    else if (!job_enables[index]) fail($sformatf("disabled input %0d accepted a beat", index));
    if (first_accept_cycle < 0) begin
      first_accept_cycle = clk_cycle;
      first_accept_time = $realtime;
    end
    last_accept_cycle = clk_cycle;
    last_accept_time = $realtime;
    accepted_cycle.push_back(clk_cycle);
    accepted_data.push_back(data);
    accepted_input.push_back(index);
    accepted_at[index].push_back(clk_cycle);
    accepted_total = accepted_total + 1;
    if (last) job_tlast_in[index] = 1;
    if (verbose || (accepted_total % 1000) == 0) note($sformatf("%s: %0d records accepted", job_name, accepted_total));
  endfunction

  // Drive and watch both record inputs
  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      bit accepted;
      logic [271:0] word;
      accepted = in_valid[i] === 1'b1 && in_ready[i] === 1'b1;

      // Check tready against the job state
      if (core_checks_on) begin
        if (in_ready[i] && rst_n !== 1'b1) fail($sformatf("s%0d_axis_tready high during core reset", i));
        else if (in_ready[i] && job_state == JOB_IDLE) fail($sformatf("s%0d_axis_tready high with no job running", i));
        else if (in_ready[i] && job_tlast_in[i]) fail($sformatf("s%0d_axis_tready high after the tlast beat", i));
        else if (in_ready[i] && job_state != JOB_IDLE && !job_enables[i]) fail($sformatf("s%0d_axis_tready high on a disabled input", i));
        else if (in_ready[i] && job_abort_written && clk_cycle > job_abort_cycle + 48) fail($sformatf("s%0d_axis_tready high 48 cycles after ABORT", i));
      end

      // Record an accepted beat
      if (accepted) begin
        accept_beat(i, in_data[i], in_last[i]);
        beat_position[i] = beat_position[i] + 1;
        if (beat_position[i] < beat_count[i]) gap_left[i] = int'(stimulus_word(i, beat_position[i])[267:256]);
      end

      // Present the next beat
      if (!drive_on[i] || beat_position[i] >= beat_count[i]) begin
        in_valid[i] <= 1'b0;
        in_last[i] <= garbage_when_idle ? random32() % 2 : 1'b0;
        in_data[i] <= garbage_when_idle ? random256() : 256'd0;
      end else if (in_valid[i] === 1'b1 && !accepted) begin
        in_valid[i] <= 1'b1;
      end else if (gap_left[i] > 0 || (extra_gap_percent > 0 && random_range(0, 99) < extra_gap_percent)) begin
        if (gap_left[i] > 0) gap_left[i] = gap_left[i] - 1;
        in_valid[i] <= 1'b0;
        in_last[i] <= garbage_when_idle ? random32() % 2 : 1'b0;
        in_data[i] <= garbage_when_idle ? random256() : 256'd0;
      end else begin
        word = stimulus_word(i, beat_position[i]);
        in_valid[i] <= 1'b1;
        in_data[i] <= word[255:0];
        in_last[i] <= word[268];
      end
    end
  end

  // ------------------------------------------------------------------
  // Record output sink and stream rules
  // ------------------------------------------------------------------

  int ready_mode;
  int ready_percent;
  int ready_run_left;
  bit ready_value;
  bit stall_at_drain;
  bit stalled_at_drain;
  bit output_was_waiting;
  logic [255:0] waiting_data;
  logic [13:0] waiting_user;
  logic waiting_last;

  always @(posedge clk) begin
    bit handshake;
    handshake = m_tvalid === 1'b1 && m_tready === 1'b1;

    if (core_checks_on) begin
      if (m_tvalid && rst_n !== 1'b1) fail("m_axis_tvalid high during core reset");
      else if (m_tvalid && job_state == JOB_IDLE) fail("m_axis_tvalid high with no job running");
      else if (m_tvalid && job_output_done) fail("m_axis_tvalid high after the tlast beat");

      // Check that a waiting beat holds still
      if (output_was_waiting && rst_n === 1'b1) begin
        if (m_tvalid !== 1'b1) fail("m_axis_tvalid fell before the beat was taken");
        else if (m_tdata !== waiting_data || m_tuser !== waiting_user || m_tlast !== waiting_last)
          fail($sformatf("waiting beat changed: tuser %h -> %h, tlast %b -> %b", waiting_user, m_tuser, waiting_last, m_tlast));
      end
    end
    output_was_waiting = core_checks_on && rst_n === 1'b1 && m_tvalid === 1'b1 && m_tready !== 1'b1;
    waiting_data = m_tdata;
    waiting_user = m_tuser;
    waiting_last = m_tlast;

    // Record a taken beat
    if (handshake && core_checks_on && job_state != JOB_IDLE && !job_output_done) begin
      out_data.push_back(m_tdata);
      out_user.push_back(m_tuser);
      out_last.push_back(m_tlast);
      if (m_tlast) begin
        job_output_done = 1;
        job_end_cycle = clk_cycle;
      end
    end

    // Choose the next tready
    if (stall_at_drain && m_tvalid === 1'b1 && m_tuser[13] === 1'b0) stalled_at_drain = 1;
    if (stalled_at_drain) begin
      m_tready <= 1'b0;
    end else begin
      case (ready_mode)
        READY_HIGH: m_tready <= 1'b1;
        READY_RANDOM: m_tready <= random_range(0, 99) < ready_percent;
        READY_BURSTS: begin
          if (ready_run_left <= 0) begin
            ready_value = !ready_value;
            ready_run_left = ready_value ? random_range(1, 40) : random_range(1, 25);
          end
          ready_run_left = ready_run_left - 1;
          m_tready <= ready_value;
        end
        default: m_tready <= 1'b0;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Expectations from the reference model
  // ------------------------------------------------------------------

  logic [287:0] expect_words [0:EXPECT_DEPTH];
  int model_keys;
  int model_dropped;
  int model_kept;
  logic [31:0] model_seed;
  logic [1:0] model_enables;

  // Load the vectors of one job and rewind the drivers
  task automatic job_load(string name);
    string base;
    base = {"tests/cases/top/", name};
    for (int i = 0; i <= STIMULUS_DEPTH; i++) begin
      stimulus0[i] = '0;
      stimulus1[i] = '0;
    end
    $readmemh({base, ".in0.hex"}, stimulus0);
    $readmemh({base, ".in1.hex"}, stimulus1);
    $readmemh({base, ".exp.hex"}, expect_words);
    beat_count[0] = int'(stimulus0[0][31:0]);
    beat_count[1] = int'(stimulus1[0][31:0]);
    model_keys = int'(expect_words[0][31:0]);
    model_dropped = int'(expect_words[0][63:32]);
    model_kept = int'(expect_words[0][95:64]);
    model_seed = expect_words[0][127:96];
    model_enables = expect_words[0][129:128];
    if (beat_count[0] == 0 && beat_count[1] == 0) fail($sformatf("vectors of job %s are missing", name));
    job_name = name;
    drivers_rewind();
  endtask

  // Forget the outcome of the previous job
  function automatic void job_reset_record();
    job_tlast_in[0] = 0;
    job_tlast_in[1] = 0;
    job_output_done = 0;
    job_abort_written = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    accepted_at[0].delete();
    accepted_at[1].delete();
    accepted_data.delete();
    accepted_input.delete();
    accepted_cycle.delete();
    out_data.delete();
    out_user.delete();
    out_last.delete();
    accepted_total = 0;
  endfunction

  // ------------------------------------------------------------------
  // Output rules
  // ------------------------------------------------------------------

  logic [127:0] survivor_upper [logic [127:0]];
  int key_records [logic [127:0]];
  int pending_records [logic [255:0]];
  int unresolved_beats [logic [127:0]];
  int drained_bucket [logic [127:0]];
  logic [127:0] key_at_bucket [int];
  int job_kept;
  int job_dropped;
  int job_unresolved;

  // Check the output of a job against the order-free rules
  task automatic check_output_rules_body(input string label, input bit compare_model);
    int last_bucket;
    bit drained_seen;
    int beats;
    survivor_upper.delete();
    key_records.delete();
    pending_records.delete();
    unresolved_beats.delete();
    drained_bucket.delete();
    key_at_bucket.delete();
    job_kept = 0;
    job_dropped = 0;
    job_unresolved = 0;

    // Gather the accepted records
    foreach (accepted_data[n]) begin
      logic [255:0] record;
      logic [127:0] key;
      record = accepted_data[n];
      key = record[127:0];
      if (!kept_type(record)) begin
        job_dropped = job_dropped + 1;
        continue;
      end
      job_kept = job_kept + 1;
      if (!key_records.exists(key)) begin
        key_records[key] = 0;
        survivor_upper[key] = record[255:128];
      end else if (record_order(record) > record_order({survivor_upper[key], key})) begin
        survivor_upper[key] = record[255:128];
      end
      key_records[key] = key_records[key] + 1;
      if (pending_records.exists(record)) pending_records[record] = pending_records[record] + 1;
      else pending_records[record] = 1;
    end

    // Compare the accepted set with the model
    if (compare_model) begin
      if (job_seed !== model_seed) fail($sformatf("%s: bench ran seed %h, model used %h", label, job_seed, model_seed));
      if (job_kept != model_kept || job_dropped != model_dropped || key_records.num() != model_keys)
        fail($sformatf("%s: accepted %0d kept, %0d dropped, %0d keys; model expects %0d, %0d, %0d",
                       label, job_kept, job_dropped, key_records.num(), model_kept, model_dropped, model_keys));
      for (int n = 1; n <= model_keys; n++) begin
        logic [287:0] word;
        logic [127:0] key;
        word = expect_words[n];
        key = word[127:0];
        if (!key_records.exists(key)) fail($sformatf("%s: model key %s was not accepted", label, short_key(key)));
        else begin
          if (survivor_upper[key] !== word[255:128]) fail($sformatf("%s: survivor of %s differs from the model", label, short_key(key)));
          if (key_records[key] != int'(word[287:272])) fail($sformatf("%s: record count of %s differs from the model", label, short_key(key)));
          if (home_bucket(key, job_seed) !== word[268:256]) fail($sformatf("%s: home bucket of %s differs from the model", label, short_key(key)));
        end
      end
    end

    // Rule 5 for a job with no accepted record
    beats = out_data.size();
    if (job_kept == 0) begin
      if (beats != 1) fail($sformatf("%s: rule 5: a job with no accepted record sent %0d beats", label, beats));
      else if (out_data[0] !== 256'd0 || out_user[0] !== 14'd0 || out_last[0] !== 1'b1)
        fail($sformatf("%s: rule 5: the empty job's beat is tuser %h tlast %b tdata %h", label, out_user[0], out_last[0], out_data[0]));
      else note($sformatf("%s: the job with no accepted record sent one empty beat with tlast", label));
      return;
    end

    // Walk the output beats
    last_bucket = -1;
    drained_seen = 0;
    for (int n = 0; n < beats; n++) begin
      logic [255:0] data;
      logic [127:0] key;
      logic [13:0] user;
      data = out_data[n];
      key = data[127:0];
      user = out_user[n];
      if (out_last[n] !== (n == beats - 1)) fail($sformatf("%s: rule 5: beat %0d of %0d has tlast %b", label, n, beats, out_last[n]));
      if (user[13]) begin
        job_unresolved = job_unresolved + 1;
        if (drained_seen) fail($sformatf("%s: rule 4: unresolved beat %0d after a drained beat", label, n));
        if (!pending_records.exists(data) || pending_records[data] == 0) begin
          fail($sformatf("%s: rule 1: unresolved beat %0d (key %s) is not an accepted record", label, n, short_key(key)));
          continue;
        end
        pending_records[data] = pending_records[data] - 1;
        if (user[12:0] !== home_bucket(key, job_seed))
          fail($sformatf("%s: rule 1: unresolved beat %0d of key %s has bucket %s, home is %s", label, n, short_key(key),
                         bucket_text(user[12:0]), bucket_text(home_bucket(key, job_seed))));
        if (unresolved_beats.exists(key)) unresolved_beats[key] = unresolved_beats[key] + 1;
        else unresolved_beats[key] = 1;
      end else begin
        drained_seen = 1;
        if (int'(user[12:0]) <= last_bucket)
          fail($sformatf("%s: rule 4: drained beat %0d at bucket %s does not rise from %0d", label, n, bucket_text(user[12:0]), last_bucket));
        last_bucket = int'(user[12:0]);
        if (!key_records.exists(key)) begin
          fail($sformatf("%s: rule 1: drained beat %0d holds key %s that was never accepted (type %h)", label, n, short_key(key), data[191:184]));
          continue;
        end
        if (data[255:128] !== survivor_upper[key])
          fail($sformatf("%s: rule 1: drained entry of key %s holds sequence %h type %h, the largest record has %h type %h",
                         label, short_key(key), data[183:128], data[191:184], survivor_upper[key][55:0], survivor_upper[key][63:56]));
        if (drained_bucket.exists(key)) fail($sformatf("%s: rule 1: key %s drained twice", label, short_key(key)));
        drained_bucket[key] = int'(user[12:0]);
        key_at_bucket[int'(user[12:0])] = key;
      end
    end

    // Check each key's way out
    foreach (key_records[key]) begin
      logic [12:0] home;
      int unresolved;
      bit drained;
      home = home_bucket(key, job_seed);
      unresolved = unresolved_beats.exists(key) ? unresolved_beats[key] : 0;
      drained = drained_bucket.exists(key);
      if (drained && unresolved == 0) begin
        logic [12:0] place;
        int offset;
        place = 13'(drained_bucket[key]);
        offset = (int'(place[7:0]) - int'(home[7:0]) + 256) % 256;
        if (place[12:8] !== home[12:8] || offset > 3)
          fail($sformatf("%s: rule 2: key %s drained at %s, home %s", label, short_key(key), bucket_text(place), bucket_text(home)));
        else begin
          for (int j = 0; j < offset; j++) begin
            int line_bucket;
            line_bucket = int'({home[12:8], 8'(home[7:0] + j)});
            if (!key_at_bucket.exists(line_bucket) || key_at_bucket[line_bucket] === key)
              fail($sformatf("%s: rule 2: key %s drained at %s but line %s before it holds no other key", label, short_key(key),
                             bucket_text(place), bucket_text(13'(line_bucket))));
          end
        end
      end else if (!drained && unresolved == key_records[key]) begin
        for (int j = 0; j < 4; j++) begin
          int line_bucket;
          line_bucket = int'({home[12:8], 8'(home[7:0] + j)});
          if (!key_at_bucket.exists(line_bucket) || key_at_bucket[line_bucket] === key)
            fail($sformatf("%s: rule 3: key %s left unresolved but window line %s holds no other key", label, short_key(key),
                           bucket_text(13'(line_bucket))));
        end
      end else begin
        fail($sformatf("%s: rule 1: key %s (home %s, %0d records) left as %0d drained and %0d unresolved beats", label,
                       short_key(key), bucket_text(home), key_records[key], drained, unresolved));
      end
    end
    note($sformatf("%s: %0d beats checked, %0d keys, %0d unresolved beats, %0d dropped", label, beats, key_records.num(),
                   job_unresolved, job_dropped));
  endtask

  // Run the rule check in one process so that Verilator builds it once
  event check_go;
  bit check_busy;
  string check_label;
  bit check_compare;

  task automatic check_output_rules(input string label, input bit compare_model);
    check_label = label;
    check_compare = compare_model;
    check_busy = 1;
    -> check_go;
    wait (!check_busy);
  endtask

  initial forever begin
    @(check_go);
    check_output_rules_body(check_label, check_compare);
    check_busy = 0;
  end

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  bit ahb_wait_allowed;

  // Run one transfer; the response must follow the protocol
  task automatic ahb_transfer_body(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
                                  int waits;
    bit error_first;
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = random32() % 2 ? 2'b10 : 2'b11;
    hwrite = write;
    haddr = address;
    hsize = size;
    hburst = 3'(random32());
    hprot = 4'(random32());
    hwdata = random32();

    // Wait for the address phase to be taken
    waits = 0;
    @(posedge hclk);
    while (hready !== 1'b1) begin
      waits = waits + 1;
      if (waits > 200) begin
        fail($sformatf("AHB: hready stayed low for %0d cycles in the address phase", waits));
        break;
      end
      @(posedge hclk);
    end
    #0.2;
    hsel = random32() % 4 == 0;
    htrans = random32() % 2 ? 2'b00 : 2'b01;
    hwrite = 1'(random32());
    haddr = 12'(random32());
    hsize = 3'(random32());
    hwdata = write ? write_data : random32();

    // Wait for the data phase to end
    waits = 0;
    error_first = 0;
    @(posedge hclk);
    while (hready !== 1'b1) begin
      if (hresp === 1'b1 && waits == 0) error_first = 1;
      waits = waits + 1;
      if (waits > 200) begin
        fail("AHB: hready stayed low for 200 cycles in the data phase");
        break;
      end
      @(posedge hclk);
    end
    read_data = hrdata;
    error = hresp === 1'b1;
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    if (error && !(error_first && waits == 1)) fail($sformatf("AHB: ERROR at %h without its two-cycle response (%0d waits)", address, waits));
    // A word write completes at once and a word read after one wait state
    if (!error && waits != ((!write && size == 3'b010) ? 1 : 0) && !ahb_wait_allowed)
      fail($sformatf("AHB: OKAY %s at %h after %0d wait states", write ? "write" : "read", address, waits));
  endtask

  // Run every transfer in one process so that Verilator builds it once
  event ahb_go;
  bit ahb_busy;
  bit ahb_arg_write;
  logic [11:0] ahb_arg_address;
  logic [2:0] ahb_arg_size;
  logic [31:0] ahb_arg_data;
  logic [31:0] ahb_result_data;
  bit ahb_result_error;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    ahb_arg_write = write;
    ahb_arg_address = address;
    ahb_arg_size = size;
    ahb_arg_data = write_data;
    ahb_busy = 1;
    -> ahb_go;
    wait (!ahb_busy);
    read_data = ahb_result_data;
    error = ahb_result_error;
  endtask

  initial forever begin
    @(ahb_go);
    ahb_transfer_body(ahb_arg_write, ahb_arg_address, ahb_arg_size, ahb_arg_data, ahb_result_data, ahb_result_error);
    ahb_busy = 0;
  end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, address, 3'b010, data, unused, error);
    if (error) fail($sformatf("AHB: write of %h to %h got ERROR", data, address));
    if (address == ADDR_SEED) seed_written = data | 32'd1;
    if (address == ADDR_CTRL) ctrl_written = data[1:0];
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 3'b010, 32'd0, data, error);
    if (error) fail($sformatf("AHB: read of %h got ERROR", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // Read STATUS until the masked bits match
  task automatic wait_status_body(input logic [31:0] mask, input logic [31:0] expected, input int timeout_hclk, input string what, output bit matched);
    logic [31:0] data;
    int waited;
    matched = 0;
    waited = 0;
    while (waited < timeout_hclk) begin
      ahb_read(ADDR_STATUS, data);
      if ((data & mask) === (expected & mask)) begin
        matched = 1;
        break;
      end
      waited = waited + 4;
    end
    if (!matched) fail($sformatf("%s: STATUS reads %h, expected %h under mask %h within %0d hclk cycles", what, data, expected, mask, timeout_hclk));
  endtask

  event status_go;
  bit status_busy;
  logic [31:0] status_arg_mask;
  logic [31:0] status_arg_expected;
  int status_arg_timeout;
  string status_arg_what;
  bit status_result;

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int timeout_hclk, input string what, output bit matched);
    status_arg_mask = mask;
    status_arg_expected = expected;
    status_arg_timeout = timeout_hclk;
    status_arg_what = what;
    status_busy = 1;
    -> status_go;
    wait (!status_busy);
    matched = status_result;
  endtask

  initial forever begin
    @(status_go);
    wait_status_body(status_arg_mask, status_arg_expected, status_arg_timeout, status_arg_what, status_result);
    status_busy = 0;
  end

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // TAP master
  // ------------------------------------------------------------------

  logic [3:0] tap_state;

  function automatic logic [3:0] tap_next(logic [3:0] state, logic mode);
    case (state)
    TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Follow the controller and check tdo_en
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tap_checks_on && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
        fail($sformatf("tdo_en is %b in TAP state %0d", tdo_en, tap_state));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // Check that the TAP outputs change only on the falling edge
  always @(tdo_en) begin
    if (tap_checks_on && tck === 1'b1 && trst_n === 1'b1) fail("tdo_en changed while tck was high");
  end

  always @(tdo) begin
    if (tap_checks_on && tck === 1'b1 && trst_n === 1'b1 && tdo_en === 1'b1) fail("tdo changed while tck was high");
  end

  // Clock the TAP once; tck stays low between steps, so it is stopped unless a step runs
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(tck_period / 2.0);
    sampled = tdo;
    tck = 1'b1;
    #(tck_period / 2.0);
    tck = 1'b0;
  endtask

  task automatic tap_leave_reset();
    logic unused;
    if (tap_state == TAP_RESET) tap_step(0, 0, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_shift_ir_body(input logic [3:0] code);
    logic sampled;
    logic [3:0] captured;
    tap_leave_reset();
    tap_step(1, 0, sampled);
    tap_step(1, 0, sampled);
    tap_step(0, 0, sampled);
    tap_step(0, 0, sampled);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], sampled);
      captured[i] = sampled;
    end
    tap_step(1, 0, sampled);
    tap_step(0, 0, sampled);
    if (captured !== 4'b0101) fail($sformatf("TAP: Capture-IR shifted out %b, expected 0101", captured));
  endtask

  // Shift a data register from Run-Test/Idle and stop in Exit1-DR
  task automatic tap_shift_dr_to_exit_body(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic sampled;
    data_out = '0;
    tap_leave_reset();
    tap_step(1, 0, sampled);
    tap_step(0, 0, sampled);
    tap_step(0, 0, sampled);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
  endtask

  // Run every TAP scan in one process so that Verilator builds it once
  event tap_go;
  bit tap_busy;
  bit tap_arg_ir;
  logic [3:0] tap_arg_code;
  int tap_arg_length;
  logic [127:0] tap_arg_data;
  logic [127:0] tap_result;

  task automatic tap_shift_ir(input logic [3:0] code);
    tap_arg_ir = 1;
    tap_arg_code = code;
    tap_busy = 1;
    -> tap_go;
    wait (!tap_busy);
  endtask

  task automatic tap_shift_dr_to_exit(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    tap_arg_ir = 0;
    tap_arg_length = length;
    tap_arg_data = data_in;
    tap_busy = 1;
    -> tap_go;
    wait (!tap_busy);
    data_out = tap_result;
  endtask

  initial forever begin
    @(tap_go);
    if (tap_arg_ir) tap_shift_ir_body(tap_arg_code);
    else tap_shift_dr_to_exit_body(tap_arg_length, tap_arg_data, tap_result);
    tap_busy = 0;
  end

  task automatic tap_update_to_idle();
    logic sampled;
    tap_step(1, 0, sampled);
    tap_step(0, 0, sampled);
  endtask

  // Clock the TAP in Run-Test/Idle, as a host does after requesting a self-test
  task automatic tap_idle(input int cycles);
    logic sampled;
    repeat (cycles) tap_step(0, 0, sampled);
  endtask

  task automatic tap_shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    tap_shift_dr_to_exit(length, data_in, data_out);
    tap_update_to_idle();
  endtask

  // The instruction last loaded, valid while tap_instruction_known is set.
  // A flag rather than an X value, because a two-state simulator with
  // random X assignment turns 4'bxxxx into a real code, and tap_load then
  // skipped loading MBIST_RES (gate-level runs, signoff gatesim seed2).
  logic [3:0] tap_instruction;
  bit tap_instruction_known;

  task automatic tap_load(input logic [3:0] code);
    if (!tap_instruction_known || tap_instruction !== code) tap_shift_ir(code);
    tap_instruction = code;
    tap_instruction_known = 1;
  endtask

  task automatic tap_read_bist(output logic [67:0] result);
    logic [127:0] data_out;
    tap_load(IR_MBIST_RES);
    tap_shift_dr(68, '0, data_out);
    result = data_out[67:0];
  endtask

  task automatic tap_check_idcode(input string what);
    logic [127:0] data_out;
    tap_shift_dr(32, 128'(random32()), data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %h", what, data_out[31:0]));
  endtask

  // Request a BIST run and stop in Run-Test/Idle
  task automatic tap_request_bist();
    logic [127:0] data_out;
    tap_load(IR_MBIST);
    tap_shift_dr(1, 128'd1, data_out);
    tap_idle(6);
  endtask

  // Poll MBIST_RES until the request is answered
  task automatic tap_wait_bist_body(input int timeout_tck, output logic [67:0] result);
    int polls;
    polls = 0;
    tap_read_bist(result);
    while (result[65] === 1'b1 && polls < timeout_tck / 80) begin
      repeat (8) begin
        logic unused;
        tap_step(0, 0, unused);
      end
      tap_read_bist(result);
      polls = polls + 1;
    end
    if (result[65] === 1'b1) fail("TAP: BIST request still busy at the time-out");
  endtask

  event bist_wait_go;
  bit bist_wait_busy;
  int bist_wait_timeout;
  logic [67:0] bist_wait_result;

  task automatic tap_wait_bist(input int timeout_tck, output logic [67:0] result);
    bist_wait_timeout = timeout_tck;
    bist_wait_busy = 1;
    -> bist_wait_go;
    wait (!bist_wait_busy);
    result = bist_wait_result;
  endtask

  initial forever begin
    @(bist_wait_go);
    tap_wait_bist_body(bist_wait_timeout, bist_wait_result);
    bist_wait_busy = 0;
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Check that the stream handshakes drop with the core reset pin
  task automatic check_core_reset_gates(input string what);
    #0.05;
    if (in_ready[0] !== 1'b0 || in_ready[1] !== 1'b0 || m_tvalid !== 1'b0)
      fail($sformatf("%s: tready %b %b, m_axis_tvalid %b just after rst_n fell", what, in_ready[0], in_ready[1], m_tvalid));
  endtask

  // Drop the job with the core reset
  function automatic void job_lost_to_reset();
    if (job_state != JOB_IDLE) note($sformatf("%s: job ended by the core reset after %0d records", job_name, accepted_total));
    job_state = JOB_IDLE;
    drive_on[0] = 0;
    drive_on[1] = 0;
  endfunction

  // Hold rst_n low for a number of clk rising edges
  task automatic pulse_core_reset(input int edges, input string what);
    job_lost_to_reset();
    rst_n = 1'b0;
    check_core_reset_gates(what);
    repeat (edges) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  bit hreset_checking;

  // Hold hresetn low for a number of hclk rising edges and check hreadyout
  task automatic pulse_hclk_reset(input int edges, input string what, input real release_fraction = 0.3);
    hresetn = 1'b0;
    #0.05;
    if (hreadyout !== 1'b0) fail($sformatf("%s: hreadyout %b just after hresetn fell", what, hreadyout));
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b0) fail($sformatf("%s: hreadyout high during hresetn", what));
      if (edge_count >= 2 && irq !== 1'b0) fail($sformatf("%s: irq still high %0d hclk edges into hresetn", what, edge_count));
    end
    #(hclk_period * release_fraction);
    hresetn = 1'b1;
    seed_written = SEED_RESET;
    ctrl_written = 2'b11;
  endtask

  // Start a read in the first cycle after hresetn and check its wait
  task automatic first_access_after_hclk_reset(input string what);
    logic [31:0] data;
    int edges;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = ADDR_SEED;
    hsize = 3'b010;
    edges = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      edges = edges + 1;
      if (edges > 20) break;
      @(posedge hclk);
    end
    if (edges != 2) fail($sformatf("%s: hreadyout rose %0d edges after hresetn, expected the second edge", what, edges));
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && edges < 40) begin
      edges = edges + 1;
      @(posedge hclk);
    end
    data = hrdata;
    if (hresp !== 1'b0 || data !== SEED_RESET) fail($sformatf("%s: first read after hresetn gives %h resp %b", what, data, hresp));
  endtask

  // Hold trst_n low for 20 ns with tck stopped
  task automatic pulse_tap_reset(input string what);
    tms = 1'b0;
    trst_n = 1'b0;
    #1;
    if (tdo_en !== 1'b0) fail($sformatf("%s: tdo_en high during trst_n", what));
    #19;
    trst_n = 1'b1;
    tap_instruction = IR_IDCODE;
    tap_instruction_known = 1;
  endtask

  // Wait until the core has left reset
  task automatic wait_core_ready(input string what);
    bit matched;
    wait_status(32'h1, 32'h0, 400, {what, ": core leaving reset"}, matched);
  endtask

  // ------------------------------------------------------------------
  // Jobs
  // ------------------------------------------------------------------

  // Write the seed and enables of the loaded job
  task automatic job_program();
    ahb_write(ADDR_SEED, model_seed);
    ahb_write(ADDR_CTRL, {30'd0, model_enables});
  endtask

  // Open the bench's record of a job with the registered settings
  function automatic void job_open(int state);
    job_reset_record();
    job_seed = seed_written;
    job_enables = ctrl_written;
    job_state = state;
    drive_on[0] = 1;
    drive_on[1] = 1;
  endfunction

  // Write START and open the job
  task automatic job_start(input int state = JOB_OPEN, input logic [31:0] command = 32'd1);
    job_open(state);
    ahb_write(ADDR_CMD, command);
    job_start_cycle = clk_cycle;
    note($sformatf("%s: START written (seed %h, inputs %b)", job_name, job_seed, job_enables));
  endtask

  task automatic job_wait_output(input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (!job_output_done && waited < timeout_cycles) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!job_output_done)
      fail($sformatf("%s: no tlast beat within %0d cycles (%0d records accepted, %0d beats out, tlast in %b%b)", what, timeout_cycles,
                     accepted_total, out_data.size(), job_tlast_in[1], job_tlast_in[0]));
  endtask

  // Check the counters and STATUS of the finished job
  task automatic job_check_registers_body(input string what, input bit aborted, input bit refused_expected);
    bit matched;
    logic [31:0] value;
    logic [31:0] status;
    longint measured;
    wait_status(32'h0000_0006, 32'h0000_0004, 400, {what, ": done"}, matched);
    hclk_wait(48);
    ahb_read(ADDR_STATUS, status);
    if (status[ST_CORE_RESET] || status[ST_BUSY] || !status[ST_DONE] || status[ST_BIST_BUSY] || status[10:9] != 0)
      fail($sformatf("%s: STATUS %h after the job", what, status));
    if (status[ST_ABORTED] !== aborted) fail($sformatf("%s: STATUS.aborted is %b, expected %b", what, status[ST_ABORTED], aborted));
    if (status[ST_START_REFUSED] !== refused_expected) fail($sformatf("%s: STATUS.start_refused is %b", what, status[ST_START_REFUSED]));
    ahb_read(ADDR_REC_IN, value);
    if (value != job_kept) fail($sformatf("%s: REC_IN %0d, expected %0d", what, value, job_kept));
    ahb_read(ADDR_REC_DROP, value);
    if (value != job_dropped) fail($sformatf("%s: REC_DROP %0d, expected %0d", what, value, job_dropped));
    ahb_read(ADDR_REC_OUT, value);
    if (value != out_data.size()) fail($sformatf("%s: REC_OUT %0d, expected %0d", what, value, out_data.size()));
    ahb_read(ADDR_REC_UNRES, value);
    if (value != job_unresolved) fail($sformatf("%s: REC_UNRES %0d, expected %0d", what, value, job_unresolved));
    ahb_read(ADDR_JOB_CYCLES, value);
    measured = job_end_cycle - job_start_cycle;
    if (longint'(value) > measured + 1 || longint'(value) + 64 < measured || value < 256)
      fail($sformatf("%s: JOB_CYCLES %0d, the bench saw %0d cycles from START to tlast", what, value, measured));
  endtask

  event registers_go;
  bit registers_busy;
  string registers_what;
  bit registers_aborted;
  bit registers_refused;

  task automatic job_check_registers(input string what, input bit aborted, input bit refused_expected);
    registers_what = what;
    registers_aborted = aborted;
    registers_refused = refused_expected;
    registers_busy = 1;
    -> registers_go;
    wait (!registers_busy);
  endtask

  initial forever begin
    @(registers_go);
    job_check_registers_body(registers_what, registers_aborted, registers_refused);
    registers_busy = 0;
  end

  // End the bench's record of a job
  task automatic job_close();
    job_state = JOB_IDLE;
    drive_on[0] = 0;
    drive_on[1] = 0;
    stall_at_drain = 0;
    stalled_at_drain = 0;
  endtask

  // Run one job from its vectors and check everything
  task automatic run_job_body(input string name, input bit aborted);
    job_load(name);
    job_program();
    job_start();
    job_wait_output(200000, name);
    check_output_rules(name, !aborted);
    job_check_registers(name, aborted, 0);
    job_close();
  endtask

  event job_go;
  bit job_busy;
  string job_arg_name;
  bit job_arg_aborted;

  task automatic run_job(input string name, input bit aborted = 0);
    job_arg_name = name;
    job_arg_aborted = aborted;
    job_busy = 1;
    -> job_go;
    wait (!job_busy);
  endtask

  initial forever begin
    @(job_go);
    run_job_body(job_arg_name, job_arg_aborted);
    job_busy = 0;
  end

  // Run a job from a START that may or may not have been granted
  task automatic settle_uncertain_job(input string what, output bit ran);
    int waited;
    ran = 0;
    waited = 0;
    while (waited < 1200 && accepted_total == 0 && in_ready[0] !== 1'b1 && in_ready[1] !== 1'b1) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (accepted_total > 0 || in_ready[0] === 1'b1 || in_ready[1] === 1'b1) begin
      ran = 1;
      job_wait_output(60000, what);
      check_output_rules(what, 1);
    end
    job_close();
  endtask

  // ------------------------------------------------------------------
  // Power-up
  // ------------------------------------------------------------------

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    haddr = 12'h000;
    hwdata = 32'h0;
    m_tready = 1'b0;
    for (int i = 0; i < 2; i++) begin
      in_valid[i] = 1'b0;
      in_last[i] = 1'b0;
      in_data[i] = '0;
      drive_on[i] = 0;
      beat_count[i] = 0;
      beat_position[i] = 0;
      gap_left[i] = 0;
    end
    seed_written = SEED_RESET;
    ctrl_written = 2'b11;
    tap_instruction = IR_IDCODE;
    tap_instruction_known = 1;
    // Reset the TAP follower here as well: trst_n may start low, and then
    // its first falling edge never comes (gate-level runs from a random
    // start left the follower in a random state, signoff gatesim seed3)
    tap_state = TAP_RESET;
    job_state = JOB_IDLE;
    job_enables = 2'b00;
    job_reset_record();
    core_checks_on = 1;
  endtask

  // Release all resets at their minimum lengths
  task automatic release_resets();
    fork
      begin
        repeat (16) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        #(hclk_period * 0.3);
        hresetn = 1'b1;
      end
      begin
        #20;
        trst_n = 1'b1;
      end
    join
    hclk_checks_on = 1;
    tap_checks_on = 1;
  endtask

  task automatic settle_after_power_up();
    wait_core_ready("power-up");
    hclk_wait(60);
  endtask

  // ------------------------------------------------------------------
  // Run 1: sustained workload
  // ------------------------------------------------------------------

  task automatic test_workload();
    longint cycles;
    int figure;
    logic [31:0] value;
    ready_mode = READY_HIGH;
    job_load("workload");
    job_program();
    job_start();
    job_wait_output(200000, "workload");

    // Measure from the first accepted beat to the last
    cycles = last_accept_cycle - first_accept_cycle + 1;
    figure = int'((longint'(accepted_total) * 1000) / cycles);
    note($sformatf("workload: %0d records accepted in %0d cycles", accepted_total, cycles));
    $display("FIGURE records_per_kcycle %0d", figure);
    $display("FIGURE workload_from_ns %0d", int'(first_accept_time));
    $display("FIGURE workload_to_ns %0d", int'(last_accept_time));
    if (figure < 1980) fail($sformatf("workload: %0d records per 1,000 cycles, the specification requires 1,980", figure));
    check_output_rules("workload", 1);
    job_check_registers("workload", 0, 0);
    ahb_read(ADDR_JOB_CYCLES, value);
    $display("FIGURE cycles %0d", value);

    // Report the stalls of every slice
    for (int pair = 0; pair < 4; pair++) begin
      ahb_read(ADDR_STALLS01 + 12'(4 * pair), value);
      note($sformatf("workload: stalls of slice %0d: %0d, slice %0d: %0d", 2 * pair, value[15:0], 2 * pair + 1, value[31:16]));
    end
    job_close();
  endtask

  // ------------------------------------------------------------------
  // Run 2: collisions, walks, late last beats, bank rotation, window
  // ------------------------------------------------------------------

  // Find whether the last record of an input left unresolved
  function automatic bit last_record_unresolved(int index);
    logic [255:0] record;
    bit found;
    found = 0;
    foreach (accepted_data[n]) begin
      if (accepted_input[n] == index) record = accepted_data[n];
    end
    foreach (out_data[n]) begin
      if (out_data[n] === record && out_user[n][13]) found = 1;
    end
    return found;
  endfunction

  task automatic run_gap_job(input string name, input int late, input int gap, input bit unresolved);
    longint earlier;
    longint last;
    run_job(name);
    last = accepted_at[late][accepted_at[late].size() - 1];
    earlier = accepted_at[late][accepted_at[late].size() - 2];
    note($sformatf("%s: last beat of input %0d came %0d cycles after the one before it", name, late, last - earlier));
    if (last - earlier < gap) fail($sformatf("%s: the bench did not hold the gap of %0d cycles", name, gap));
    if (unresolved) begin
      if (last_record_unresolved(late)) note($sformatf("%s: the last record left unresolved as intended", name));
      else note($sformatf("%s: NOTE the last record found a line, the unresolved case was not reached", name));
    end
  endtask

  // Walks of slice 3 that wait for egress room
  localparam int HELD_ROUNDS = 10;
  localparam int HELD_FILL = 15;
  localparam int HELD_RECORDS = 28;
  localparam int HELD_LAST_WALK = 16;
  localparam int HELD_FIRST_OFFSET = 12;
  localparam logic [31:0] HELD_SEED = 32'h2545_F491;

  // Make a key whose home bucket under the seed is the given one
  function automatic logic [127:0] key_for_bucket(logic [12:0] bucket, logic [31:0] seed);
    logic [31:0] odd;
    logic [31:0] inverse;
    logic [127:0] key;

    // Invert the seed modulo 2^32 by Newton's iteration, which doubles the correct low bits each step
    odd = seed | 32'd1;
    inverse = odd;
    for (int i = 0; i < 5; i++) inverse = inverse * (32'd2 - odd * inverse);

    // Choose three words at random and the fourth to give the folded value
    key = {random32(), random32(), random32(), 32'd0};
    key[31:0] = ({bucket, 19'(random32())} * inverse) ^ key[63:32] ^ key[95:64] ^ key[127:96];
    return key;
  endfunction

  // Append one record to input 0
  function automatic void held_beat(logic [12:0] bucket, logic [7:0] kind, int gap, bit last);
    logic [255:0] record;
    record = {random32(), 32'(beat_count[0]), kind, 56'd1, key_for_bucket(bucket, HELD_SEED)};
    beat_count[0] = beat_count[0] + 1;
    stimulus0[beat_count[0]] = {3'd0, last, 12'(gap), record};
  endfunction

  // Each round fills the four lines from one home in bank 3 of slice 3 and
  // sends eleven keys that walk past them, as many unresolved beats as the
  // collector's path from slice 3 and the slice's egress queue hold while
  // the output is held. After a pause it sends one more such key and then
  // keys for free lines of the same bank, so that the key's last walk waits
  // for egress room while their writes are posted. The count of eleven
  // follows the depth of the collector and must change with it.
  function automatic void held_job_make();
    for (int i = 0; i <= STIMULUS_DEPTH; i++) begin
      stimulus0[i] = '0;
      stimulus1[i] = '0;
    end
    beat_count[0] = 0;
    beat_count[1] = 0;
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      logic [12:0] home;
      home = {3'd3, 2'd3, 8'(16 * round)};
      for (int k = 0; k < HELD_FILL; k++) held_beat(home, 8'h01, (k == 0 && round > 0) ? 150 : 0, 0);
      held_beat(home, 8'h01, 100, 0);
      for (int k = 0; k < 12; k++) held_beat(home + 13'(4 + k), 8'h02, 0, round == HELD_ROUNDS - 1 && k == 11);
    end
    stimulus0[0] = 272'(beat_count[0]);
    model_seed = HELD_SEED;
    model_enables = 2'b01;
    job_name = "collide_held";
    drivers_rewind();
  endfunction

  // Last record of a job queued behind posted writes
  localparam logic [31:0] QUEUED_SEED = 32'h6C8E_9CF5;
  localparam logic [7:0] QUEUED_LINE = 8'd40;
  localparam int QUEUED_PAUSE = 40;

  // Append one put of the given key and sequence number to input 0
  function automatic void queued_beat(logic [127:0] key, logic [55:0] sequence_number, int gap, bit last);
    logic [255:0] record;
    record = {random32(), 32'(beat_count[0]), 8'h01, sequence_number, key};
    beat_count[0] = beat_count[0] + 1;
    stimulus0[beat_count[0]] = {3'd0, last, 12'(gap), record};
  endfunction

  // Slice 0 gets a key on its first line, so that the drain sends a beat at
  // once. After a pause, three keys for free lines of one bank are followed
  // by an older record of the third key and by the last record, whose four
  // window lines are then full. The bank's slot holds a posted write in each
  // of the three cycles after the last record reaches its FIFO, so the
  // record waits there until the end markers have reached every slice, and
  // it walks to the end of its window while the drain could begin. An idle
  // flag that missed the waiting record would start the drain then, and the
  // record's unresolved beat would follow slice 0's drained beat. The
  // timing suits a slice of column 1, and the pause and the back-to-back
  // beats must stay as they are.
  function automatic void queued_job_make(int slice, int bank);
    logic [12:0] home;
    logic [127:0] third_key;
    for (int i = 0; i <= STIMULUS_DEPTH; i++) begin
      stimulus0[i] = '0;
      stimulus1[i] = '0;
    end
    beat_count[0] = 0;
    beat_count[1] = 0;
    home = {3'(slice), 2'(bank), QUEUED_LINE};
    third_key = key_for_bucket(home + 13'd2, QUEUED_SEED);
    queued_beat(key_for_bucket(13'd0, QUEUED_SEED), 56'd1, 0, 0);
    queued_beat(key_for_bucket(home + 13'd3, QUEUED_SEED), 56'd1, 0, 0);
    queued_beat(key_for_bucket(home, QUEUED_SEED), 56'd1, QUEUED_PAUSE, 0);
    queued_beat(key_for_bucket(home + 13'd1, QUEUED_SEED), 56'd1, 0, 0);
    queued_beat(third_key, 56'd2, 0, 0);
    queued_beat(third_key, 56'd1, 0, 0);
    queued_beat(key_for_bucket(home, QUEUED_SEED), 56'd1, 0, 1);
    stimulus0[0] = 272'(beat_count[0]);
    model_seed = QUEUED_SEED;
    model_enables = 2'b01;
    job_name = $sformatf("collide_queued_s%0d", slice);
    drivers_rewind();
  endfunction

  task automatic test_collide();
    logic [31:0] value;
    longint span;

    // Crowded windows
    ready_mode = READY_HIGH;
    run_job("collide_mix");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run_job("collide_dense");
    ready_mode = READY_HIGH;

    // Last beats after a pause, aimed at slice 0 and slice 7
    run_gap_job("collide_gap_s0_a", 1, 8, 0);
    run_gap_job("collide_gap_s0_b", 0, 20, 0);
    run_gap_job("collide_gap_s7_a", 1, 14, 1);
    run_gap_job("collide_gap_s7_b", 0, 17, 1);

    // Banks 0, 1, 2, 3, 0, ... on slice 0 with no stall
    run_job("collide_banks");
    span = accepted_at[0][accepted_at[0].size() - 1] - accepted_at[0][0] + 1;
    note($sformatf("collide_banks: input 0 delivered %0d records to slice 0 in %0d cycles", accepted_at[0].size(), span));
    ahb_read(ADDR_STALLS01, value);
    note($sformatf("collide_banks: STALLS01 slice 0 %0d, slice 1 %0d", value[15:0], value[31:16]));
    if (value[15:0] != 0) fail($sformatf("collide_banks: slice 0 stalled %0d cycles on a 0, 1, 2, 3 bank sequence", value[15:0]));

    // Bank 0 every cycle, a key walking past a posted line
    run_job("collide_window");
    ahb_read(ADDR_STALLS01, value);
    note($sformatf("collide_window: STALLS01 slice 0 %0d", value[15:0]));

    // Hold the output while every slice sends more unresolved records than its queues hold
    ready_mode = READY_LOW;
    job_load("collide_full");
    job_program();
    job_start();
    clk_wait(1500);
    note($sformatf("collide_full: %0d records accepted with the output held for 1500 cycles", accepted_total));
    if (m_tvalid === 1'b1) note("collide_full: a beat waits on the held output as intended");
    else note("collide_full: NOTE no beat waits on the held output, the full egress case was not reached");
    ready_mode = READY_HIGH;
    job_wait_output(20000, "collide_full");
    check_output_rules("collide_full", 1);
    job_check_registers("collide_full", 0, 0);
    job_close();

    // Hold the output, and in each round release it one cycle later after
    // the last walking key, so that egress room comes back in some round
    // while a write is posted in the walk's bank
    held_job_make();
    job_program();
    ready_mode = READY_LOW;
    job_start();
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      int waited;
      waited = 0;
      while (accepted_total < round * HELD_RECORDS + HELD_LAST_WALK && waited < 3000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (accepted_total < round * HELD_RECORDS + HELD_LAST_WALK)
        fail($sformatf("collide_held: round %0d never delivered its last walking key", round));
      clk_wait(HELD_FIRST_OFFSET + round);
      note($sformatf("collide_held: round %0d, output released %0d cycles after the last walking key", round,
                     HELD_FIRST_OFFSET + round));
      ready_mode = READY_HIGH;
      clk_wait(60);
      ready_mode = READY_LOW;
    end
    ready_mode = READY_HIGH;
    job_wait_output(40000, "collide_held");
    check_output_rules("collide_held", 0);
    job_check_registers("collide_held", 0, 0);
    job_close();

    // Last record queued behind posted writes in slice 1
    queued_job_make(1, 2);
    job_program();
    job_start();
    job_wait_output(20000, job_name);
    check_output_rules(job_name, 0);
    job_check_registers(job_name, 0, 0);
    if (last_record_unresolved(0)) note($sformatf("%s: the last record left unresolved as intended", job_name));
    else fail($sformatf("%s: the last record found a line, its window was not full", job_name));
    job_close();
  endtask

  // ------------------------------------------------------------------
  // Run 3: equal sequence numbers, stale window entries
  // ------------------------------------------------------------------

  task automatic test_order();
    longint cycle_of [logic [127:0]];
    int same_cycle;
    longint gap;
    ready_mode = READY_HIGH;

    // One key on both inputs in one cycle
    run_job("order_equal");
    same_cycle = 0;
    foreach (accepted_data[n]) begin
      if (accepted_input[n] == 1 && kept_type(accepted_data[n])) cycle_of[accepted_data[n][127:0]] = accepted_cycle[n];
    end
    foreach (accepted_data[n]) begin
      if (accepted_input[n] == 0 && kept_type(accepted_data[n]) && cycle_of.exists(accepted_data[n][127:0]) &&
          cycle_of[accepted_data[n][127:0]] == accepted_cycle[n])
        same_cycle = same_cycle + 1;
    end
    note($sformatf("order_equal: %0d keys reached both inputs in one cycle", same_cycle));
    if (same_cycle < 40) fail($sformatf("order_equal: only %0d of 48 pairs were accepted in one cycle", same_cycle));

    // Two jobs back to back with the same seed
    job_load("order_stale_1");
    job_program();
    job_start();
    job_wait_output(100000, "order_stale_1");
    check_output_rules("order_stale_1", 1);
    job_close();
    gap = clk_cycle;
    job_load("order_stale_2");
    if (model_seed !== seed_written) fail("order_stale_2: the two jobs must share one seed");
    job_start();
    note($sformatf("order_stale_2: START written %0d cycles after the last beat of job 1", job_start_cycle - job_end_cycle));
    job_wait_output(100000, "order_stale_2");
    check_output_rules("order_stale_2", 1);
    job_check_registers("order_stale_2", 0, 0);
    job_close();

    // Every line taken, so that the next job drains only its own keys if its clear reaches every line
    run_job("order_full");

    // Pairs of one key that make every node of the compare tree decide
    run_job("order_tree_next");
    run_job("order_tree_later");

    // A record older than two window entries of its line, after idle cycles
    run_job("order_window");
  endtask

  // ------------------------------------------------------------------
  // Run 4: backpressure and bursty inputs
  // ------------------------------------------------------------------

  task automatic test_backpressure();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    extra_gap_percent = 20;
    run_job("backpressure_a");

    ready_mode = READY_BURSTS;
    extra_gap_percent = 0;
    run_job("backpressure_b");

    // Hold the drain for a long time, then let it go slowly
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    extra_gap_percent = 50;
    stall_at_drain = 1;
    job_load("collide_mix");
    job_program();
    job_start();
    while (!stalled_at_drain && !job_output_done) @(posedge clk);
    clk_wait(400);
    note("collide_mix: output held for 400 cycles at the first drained beat");
    stall_at_drain = 0;
    stalled_at_drain = 0;
    job_wait_output(200000, "collide_mix");
    check_output_rules("collide_mix under backpressure", 1);
    job_check_registers("collide_mix", 0, 0);
    job_close();
    ready_mode = READY_HIGH;
    extra_gap_percent = 0;
  endtask

  // ------------------------------------------------------------------
  // Run 4, second test: ABORT while the inputs are held back
  // ------------------------------------------------------------------

  localparam logic [31:0] ABORT_SEED = 32'h3C6E_F373;
  localparam int ABORT_RECORDS = 400;
  localparam int ABORT_CREDIT_TRIES = 8;
  localparam int ABORT_CREDIT_AFTER = 40;
  localparam int ABORT_OUTPUT_TRIES = 8;
  localparam int ABORT_OUTPUT_HELD = 32;

  // Empty both beat lists
  function automatic void stimulus_clear();
    for (int i = 0; i <= STIMULUS_DEPTH; i++) begin
      stimulus0[i] = '0;
      stimulus1[i] = '0;
    end
    beat_count[0] = 0;
    beat_count[1] = 0;
  endfunction

  // Append one put whose key has the given home bucket to an input
  function automatic void abort_beat(int index, logic [12:0] bucket);
    logic [255:0] record;
    record = {random32(), random32(), 8'h01, 24'(random32()), random32(), key_for_bucket(bucket, ABORT_SEED)};
    beat_count[index] = beat_count[index] + 1;
    if (index == 0) stimulus0[beat_count[index]] = {3'd0, 1'b0, 12'd0, record};
    else stimulus1[beat_count[index]] = {3'd0, 1'b0, 12'd0, record};
  endfunction

  // Close both beat lists; neither sends tlast, so only ABORT ends ingest
  function automatic void abort_job_finish(string name);
    stimulus0[0] = 272'(beat_count[0]);
    stimulus1[0] = 272'(beat_count[1]);
    model_seed = ABORT_SEED;
    model_enables = 2'b11;
    job_name = name;
    drivers_rewind();
  endfunction

  // Keys of one slice on both inputs, more records than the slice takes,
  // so that its ingress credits hold both inputs back
  function automatic void abort_credit_job_make(int slice, string name);
    stimulus_clear();
    for (int n = 0; n < ABORT_RECORDS; n++) begin
      abort_beat(0, {3'(slice), 10'(random32())});
      abort_beat(1, {3'(slice), 10'(random32())});
    end
    abort_job_finish(name);
  endfunction

  // Keys of eight homes, one in each slice, so that all but the first four
  // keys of each home leave unresolved
  function automatic void abort_output_job_make(string name);
    stimulus_clear();
    for (int n = 0; n < ABORT_RECORDS; n++) begin
      for (int i = 0; i < 2; i++) begin
        int slice;
        slice = random_range(0, 7);
        abort_beat(i, {3'(slice), 2'(slice), 8'(29 * slice + 3)});
      end
    end
    abort_job_finish(name);
  endfunction

  // Write ABORT and note its cycle for the tready check
  task automatic write_abort();
    ahb_write(ADDR_CMD, 32'h2);
    job_abort_written = 1;
    job_abort_cycle = clk_cycle;
  endtask

  // Count the cycles after the first accepted beat in which an input holds a beat that is not taken
  task automatic clk_wait_counting_held(input int cycles, inout int held [2]);
    repeat (cycles) begin
      @(posedge clk);
      for (int i = 0; i < 2; i++) begin
        if (accepted_total > 0 && in_valid[i] === 1'b1 && in_ready[i] !== 1'b1) held[i] = held[i] + 1;
      end
    end
  endtask

  // Let an aborted job drain, then check every accepted record and the counters
  task automatic abort_job_check(input string what, input int held [2]);
    job_wait_output(60000, what);
    note($sformatf("%s: %0d records accepted, %0d beats out, inputs held back %0d and %0d cycles before ABORT", what,
                   accepted_total, out_data.size(), held[0], held[1]));
    if (held[0] == 0 || held[1] == 0) note($sformatf("%s: NOTE an input was never held back, the backpressure case was not reached", what));
    check_output_rules(what, 0);
    job_check_registers(what, 1, 0);
    job_close();
  endtask

  task automatic test_abort_backpressure();
    int held [2];
    string name;

    // Credit backpressure, ABORT one cycle later in each job and idle input cycles in every other job
    note("abort_backpressure: keys of one slice on both inputs, ABORT under credit backpressure");
    ready_mode = READY_HIGH;
    for (int attempt = 0; attempt < ABORT_CREDIT_TRIES; attempt++) begin
      name = $sformatf("abort_credit_%0d", attempt);
      extra_gap_percent = attempt % 2 ? 25 : 0;
      abort_credit_job_make(attempt, name);
      job_program();
      job_start();
      held = '{0, 0};
      while (accepted_total < ABORT_CREDIT_AFTER && clk_cycle < job_start_cycle + 4000) clk_wait_counting_held(1, held);
      clk_wait_counting_held(attempt, held);
      write_abort();
      abort_job_check(name, held);
    end

    // Output taken in few cycles while unresolved records wait, ABORT, then released
    extra_gap_percent = 0;
    note("abort_backpressure: unresolved records on an output that is mostly held, ABORT, then the output released");
    for (int attempt = 0; attempt < ABORT_OUTPUT_TRIES; attempt++) begin
      name = $sformatf("abort_output_%0d", attempt);
      abort_output_job_make(name);
      job_program();
      ready_mode = READY_RANDOM;
      ready_percent = 5 + 5 * (attempt % 4);
      job_start();
      held = '{0, 0};
      while ((held[0] < ABORT_OUTPUT_HELD || held[1] < ABORT_OUTPUT_HELD) && clk_cycle < job_start_cycle + 20000)
        clk_wait_counting_held(1, held);
      clk_wait_counting_held(attempt, held);
      write_abort();
      note($sformatf("%s: ABORT after %0d records with m_axis_tready high in %0d%% of cycles", name, accepted_total, ready_percent));
      clk_wait(200);
      ready_mode = READY_HIGH;
      abort_job_check(name, held);
    end
    ready_mode = READY_HIGH;
  endtask

  // ------------------------------------------------------------------
  // Run 4, third test: each slice's drain starts while the last beats of
  // the slice before it still wait in the collector
  // ------------------------------------------------------------------

  localparam logic [31:0] BOUNDARY_SEED = 32'h5BD1_E995;
  localparam int BOUNDARY_HEAD = 4;
  localparam int BOUNDARY_TAIL = 20;
  localparam int BOUNDARY_RECORDS = 8 * (BOUNDARY_HEAD + BOUNDARY_TAIL);

  // Append one put whose key has the given home bucket to input 0
  function automatic void boundary_beat(logic [12:0] bucket, bit last);
    logic [255:0] record;
    record = {random32(), random32(), 8'h01, 24'(random32()), random32(), key_for_bucket(bucket, BOUNDARY_SEED)};
    beat_count[0] = beat_count[0] + 1;
    stimulus0[beat_count[0]] = {3'd0, last, 12'd0, record};
  endfunction

  // One key at each of the first four and the last twenty buckets of every
  // slice. A slice's drain walks all its buckets, so its last beats leave it
  // just before its end, and with the output mostly held they fill the
  // collector up to the slice's queue. The next slice's first beats come a
  // few cycles after its drain starts, so a drain started before the
  // collector has moved the earlier beats past the next slice's column
  // mixes the two slices' beats and breaks the rising bucket order.
  function automatic void boundary_job_make(string name);
    int made;
    stimulus_clear();
    made = 0;
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 1024; i++) begin
        if (i < BOUNDARY_HEAD || i >= 1024 - BOUNDARY_TAIL) begin
          made = made + 1;
          boundary_beat({3'(s), 10'(i)}, made == BOUNDARY_RECORDS);
        end
      end
    end
    stimulus0[0] = 272'(beat_count[0]);
    model_seed = BOUNDARY_SEED;
    model_enables = 2'b01;
    job_name = name;
    drivers_rewind();
  endfunction

  task automatic test_drain_boundary();
    string name;
    int percents [3];
    percents = '{10, 25, 50};
    note("drain_boundary: keys at the first and last buckets of every slice, output held at random");
    extra_gap_percent = 0;
    foreach (percents[attempt]) begin
      name = $sformatf("drain_boundary_%0d", percents[attempt]);
      boundary_job_make(name);
      job_program();
      ready_mode = READY_RANDOM;
      ready_percent = percents[attempt];
      job_start();
      job_wait_output(60000, name);
      note($sformatf("%s: %0d records accepted, %0d beats out, m_axis_tready high in %0d%% of cycles", name, accepted_total,
                     out_data.size(), ready_percent));
      if (accepted_total != BOUNDARY_RECORDS) fail($sformatf("%s: %0d records accepted of %0d", name, accepted_total, BOUNDARY_RECORDS));
      check_output_rules(name, 0);
      job_check_registers(name, 0, 0);
      job_close();
    end
    ready_mode = READY_HIGH;
  endtask

  // ------------------------------------------------------------------
  // Run 5: register port
  // ------------------------------------------------------------------

  // Check an IDLE or BUSY transfer with hsel high
  task automatic ahb_idle_check(input logic [1:0] kind);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = kind;
    hwrite = 1'b1;
    haddr = ADDR_SEED;
    hsize = 3'b010;
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0BAD_0BAD;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("AHB: htrans %b got hreadyout %b hresp %b", kind, hreadyout, hresp));
  endtask

  // Write and then read one address in back-to-back transfers
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    hsize = 3'b010;
    @(posedge hclk);
    #0.2;
    htrans = 2'b10;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB: back-to-back write did not complete at once");
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    if (hreadyout !== 1'b0 || hresp !== 1'b0) fail("AHB: back-to-back read did not take its one wait state");
    @(posedge hclk);
    read_data = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB: back-to-back read did not complete after one wait state");
    if (address == ADDR_SEED) seed_written = data | 32'd1;
  endtask

  task automatic check_irq(input bit expected, input string what);
    hclk_wait(3);
    if (irq !== expected) fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit matched;
    logic [11:0] unmapped [12];
    logic [11:0] counters [11];
    unmapped = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h048, 12'h04C, 12'h060, 12'h064, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    counters = '{ADDR_REC_IN, ADDR_REC_DROP, ADDR_REC_OUT, ADDR_REC_UNRES, ADDR_JOB_CYCLES, ADDR_BIST_FAIL0, ADDR_BIST_FAIL1,
                 12'h050, 12'h054, 12'h058, 12'h05C};

    // Reset values
    note("regs: reset values");
    ahb_expect(ADDR_ID, '1, ID_VALUE, "ID");
    ahb_expect(ADDR_CTRL, 32'h3, 32'h3, "CTRL reset value");
    ahb_expect(ADDR_CMD, '1, 32'h0, "CMD reads 0");
    ahb_expect(ADDR_STATUS, 32'h7FF, 32'h0, "STATUS reset value");
    ahb_expect(ADDR_SEED, '1, SEED_RESET, "SEED reset value");
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS reset value");
    ahb_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE reset value");
    foreach (counters[n]) ahb_expect(counters[n], '1, 32'h0, "counter reset value");
    if (irq !== 1'b0) fail("irq high after reset");

    // Unmapped addresses
    note("regs: unmapped addresses");
    foreach (unmapped[n]) begin
      ahb_expect(unmapped[n], '1, 32'h0, "unmapped read");
      ahb_write(unmapped[n], random32());
      ahb_expect(unmapped[n], '1, 32'h0, "unmapped read after a write");
    end
    ahb_expect(ADDR_ID, '1, ID_VALUE, "ID after unmapped writes");
    ahb_expect(ADDR_CTRL, 32'h3, 32'h3, "CTRL after unmapped writes");
    ahb_expect(ADDR_SEED, '1, SEED_RESET, "SEED after unmapped writes");
    ahb_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after unmapped writes");

    // Read-write registers
    note("regs: read-write and read-only registers");
    for (int v = 0; v < 4; v++) begin
      ahb_write(ADDR_CTRL, random32() & ~32'h3 | 32'(v));
      ahb_expect(ADDR_CTRL, 32'h3, 32'(v), "CTRL write");
    end
    ahb_write(ADDR_CTRL, 32'h3);
    repeat (4) begin
      value = random32();
      ahb_write(ADDR_SEED, value);
      ahb_expect(ADDR_SEED, '1, value | 32'd1, "SEED write");
    end
    ahb_write(ADDR_SEED, 32'h0000_0002);
    ahb_expect(ADDR_SEED, '1, 32'h0000_0003, "SEED bit 0");
    ahb_write(ADDR_IRQ_ENABLE, 32'h3);
    ahb_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE write");
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    ahb_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE write");

    // Read-only registers ignore writes
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_expect(ADDR_ID, '1, ID_VALUE, "ID after a write");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_expect(ADDR_STATUS, 32'h7FF, 32'h0, "STATUS after a write");
    foreach (counters[n]) begin
      ahb_write(counters[n], 32'hFFFF_FFFF);
      ahb_expect(counters[n], '1, 32'h0, "read-only counter after a write");
    end
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS write of ones with no event");

    // Byte and halfword transfers
    note("regs: byte and halfword transfers");
    ahb_write(ADDR_SEED, 32'h1357_9BDF);
    for (int size = 0; size < 2; size++) begin
      ahb_transfer(0, ADDR_ID, 3'(size), 32'h0, data, error);
      if (!error) fail($sformatf("AHB: read with hsize %0d got OKAY", size));
      ahb_transfer(1, ADDR_SEED, 3'(size), 32'h2468_ACE1, data, error);
      if (!error) fail($sformatf("AHB: SEED write with hsize %0d got OKAY", size));
      ahb_transfer(1, ADDR_CTRL, 3'(size), 32'h0, data, error);
      if (!error) fail($sformatf("AHB: CTRL write with hsize %0d got OKAY", size));
      ahb_transfer(1, ADDR_IRQ_ENABLE, 3'(size), 32'h3, data, error);
      if (!error) fail($sformatf("AHB: IRQ_ENABLE write with hsize %0d got OKAY", size));
      drive_on[0] = 1;
      drive_on[1] = 1;
      job_load("tiny_0");
      ahb_transfer(1, ADDR_CMD, 3'(size), 32'h1, data, error);
      if (!error) fail($sformatf("AHB: CMD write with hsize %0d got OKAY", size));
    end
    ahb_expect(ADDR_SEED, '1, 32'h1357_9BDF, "SEED after byte writes");
    ahb_expect(ADDR_CTRL, 32'h3, 32'h3, "CTRL after halfword writes");
    ahb_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after byte writes");
    clk_wait(800);
    ahb_expect(ADDR_STATUS, 32'h7FF, 32'h0, "STATUS after a byte START");
    drive_on[0] = 0;
    drive_on[1] = 0;

    // IDLE, BUSY and unselected transfers
    note("regs: IDLE, BUSY and unselected transfers");
    ahb_idle_check(2'b00);
    ahb_idle_check(2'b01);
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = ADDR_SEED;
    @(posedge hclk);
    #0.2;
    htrans = 2'b00;
    hwdata = 32'h0BAD_0BAD;
    ahb_expect(ADDR_SEED, '1, 32'h1357_9BDF, "SEED after IDLE, BUSY and unselected writes");

    // Back-to-back write and read
    ahb_write_read(ADDR_SEED, 32'h7531_8642, data);
    if (data !== 32'h7531_8643) fail($sformatf("AHB: read right after a write of SEED gives %h", data));

    // A seed and enables written during a job apply to the next job
    note("regs: SEED and CTRL written during a job");
    job_load("regs_seed_a");
    job_program();
    job_start();
    while (accepted_total < 20 && !job_output_done) @(posedge clk);
    ahb_write(ADDR_SEED, 32'h0F0F_3331);
    ahb_write(ADDR_CTRL, 32'h0);
    job_wait_output(100000, "regs_seed_a");
    check_output_rules("regs_seed_a", 1);
    job_check_registers("regs_seed_a", 0, 0);
    job_close();

    // Interrupt with the enable off, then on
    note("regs: interrupt");
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after a job");
    check_irq(0, "IRQ_ENABLE 0");
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    check_irq(0, "IRQ_ENABLE 2 with a job done");
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(1, "IRQ_ENABLE 1 with a job done");
    ahb_write(ADDR_IRQ_STATUS, 32'h0);
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after writing 0");
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after writing 2");
    check_irq(1, "IRQ_STATUS bit 0 still set");
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after writing 1");
    check_irq(0, "IRQ_STATUS cleared");

    // Next job takes the seed written during the last one
    job_load("regs_seed_b");
    if (seed_written !== model_seed) fail("regs_seed_b: the vectors must use the seed written during regs_seed_a");
    ahb_write(ADDR_CTRL, 32'h3);
    job_start();

    // A START during a job is refused and changes nothing
    while (accepted_total < 10 && !job_output_done) @(posedge clk);
    ahb_write(ADDR_CMD, 32'h1);
    wait_status(32'h0000_0040, 32'h0000_0040, 200, "START during a job", matched);
    job_wait_output(100000, "regs_seed_b");
    check_output_rules("regs_seed_b", 1);
    job_check_registers("regs_seed_b", 0, 1);
    job_close();
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after the second job");
    check_irq(1, "job done with IRQ_ENABLE 1");
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    check_irq(0, "IRQ_STATUS cleared");

    // ABORT with no job does nothing
    note("regs: ABORT with no job, START with ABORT");
    ahb_write(ADDR_CMD, 32'h2);
    hclk_wait(100);
    ahb_expect(ADDR_STATUS, 32'h0000_060E, 32'h0000_0004, "STATUS after ABORT with no job");

    // START and ABORT in one write: START alone
    job_load("tiny_0");
    job_program();
    job_start(JOB_OPEN, 32'h3);
    job_wait_output(100000, "tiny_0");
    check_output_rules("tiny_0 after START with ABORT", 1);
    job_check_registers("tiny_0", 0, 0);
    job_close();

    // START at the end of a BIST run
    // This sweep runs here rather than in the bist run, which is long already.
    note("regs: START within four cycles of the end of a BIST run");
    sweep_start_after_bist();
  endtask

  // ------------------------------------------------------------------
  // Run 5, second test: job-end interrupts with the next START close behind
  // ------------------------------------------------------------------

  localparam int IRQ_JOBS = 33;

  int irq_rises;
  logic irq_before;

  // Count rising edges of irq
  always @(posedge hclk) begin
    if (irq === 1'b1 && irq_before === 1'b0) irq_rises = irq_rises + 1;
    irq_before = irq;
  end

  // Write START so that its data phase ends on the given hclk edge from now
  task automatic start_on_edge(input int edge_number);
    job_open(JOB_OPEN);
    repeat (edge_number - 2) @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = ADDR_CMD;
    hsize = 3'b010;
    @(posedge hclk);
    if (hready !== 1'b1) fail("START: the idle bus did not take the address phase");
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h1;
    @(posedge hclk);
    if (hready !== 1'b1 || hresp !== 1'b0) fail($sformatf("START: the write ends with hready %b hresp %b", hready, hresp));
    job_start_cycle = clk_cycle;
  endtask

  task automatic test_irq_job_end();
    int rises_mark;
    int gap;
    logic [31:0] value;
    bit seen;
    string name;
    ready_mode = READY_HIGH;
    note("irq_job_end: jobs with both inputs disabled, each START 2 to 8 hclk cycles after the last beat before it");

    // Let the events of earlier work arrive, then clear them
    wait_status(32'h0000_0012, 32'h0, 8000, "irq_job_end: idle", seen);
    hclk_wait(60);
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    ahb_expect(ADDR_IRQ_STATUS, 32'h1, 32'h0, "irq_job_end: IRQ_STATUS bit 0 before the first job");
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    job_load("control_none");
    job_program();
    rises_mark = irq_rises;
    job_start();
    for (int job = 0; job < IRQ_JOBS; job++) begin
      name = $sformatf("irq_job_end job %0d", job);

      // Wake in the time step of the last beat
      wait (job_output_done || clk_cycle > job_start_cycle + 20000);
      if (!job_output_done) fail($sformatf("%s: no tlast beat within 20000 cycles", name));
      check_output_rules(name, 1);
      job_close();

      // Write the next START a few hclk cycles after the last beat
      if (job < IRQ_JOBS - 1) begin
        gap = 2 + job % 7;
        start_on_edge(gap);
        note($sformatf("%s: next START written on the hclk edge %0d after the last beat", name, gap));
      end

      // Wait for the job's end in IRQ_STATUS
      seen = 0;
      for (int poll = 0; poll < 60 && !seen; poll++) begin
        ahb_read(ADDR_IRQ_STATUS, value);
        seen = value[0];
      end
      if (!seen) fail($sformatf("%s: IRQ_STATUS bit 0 was not set by the job's end", name));
      else check_irq(1, name);
      if (irq_rises != rises_mark + 1) fail($sformatf("%s: irq rose %0d times for one job end", name, irq_rises - rises_mark));

      // Clear bit 0 and see that it stays clear until the next job end
      ahb_write(ADDR_IRQ_STATUS, 32'h1);
      ahb_expect(ADDR_IRQ_STATUS, 32'h1, 32'h0, {name, ": IRQ_STATUS after clearing bit 0"});
      check_irq(0, {name, ": bit 0 cleared"});
      hclk_wait(100);
      ahb_expect(ADDR_IRQ_STATUS, 32'h1, 32'h0, {name, ": IRQ_STATUS 100 hclk cycles after clearing"});
      rises_mark = irq_rises;
    end
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // Run 8, second test: a core reset while hclk is stopped sets no
  // IRQ_STATUS bit
  // ------------------------------------------------------------------

  // End a job or a BIST run, clear IRQ_STATUS, then stop hclk, reset the core
  // for 16 to 35 clk edges, run clk 50 to 100 more cycles and restart hclk.
  // No job ends and no BIST run finishes after the clear, so no bit may be
  // set and irq must stay low.
  task automatic irq_core_reset_case(input bit bist, input string what);
    logic [67:0] result;
    logic [31:0] value;
    int reset_edges;
    int run_cycles;
    int rises_mark;
    bit seen;
    ahb_write(ADDR_IRQ_ENABLE, 32'h3);
    if (bist) begin
      tap_request_bist();
      tap_wait_bist(8000, result);
      check_bist_pass(result, what);
    end else begin
      run_job("collide_gap_s0_a");
    end
    seen = 0;
    for (int poll = 0; poll < 60 && !seen; poll++) begin
      ahb_read(ADDR_IRQ_STATUS, value);
      seen = value[bist ? 1 : 0];
    end
    if (!seen) fail($sformatf("%s: IRQ_STATUS bit %0d was not set by the %s", what, bist, bist ? "BIST run" : "job's end"));
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, {what, ": IRQ_STATUS after the write of 3"});
    check_irq(0, {what, ": IRQ_STATUS cleared"});

    // Stop hclk, reset the core and let clk run on
    reset_edges = random_range(16, 35);
    run_cycles = random_range(50, 100);
    hclk_stopped = 1;
    @(negedge hclk);
    clk_wait(4);
    note($sformatf("%s: hclk stopped, rst_n low for %0d clk edges, then %0d clk cycles", what, reset_edges, run_cycles));
    pulse_core_reset(reset_edges, what);
    clk_wait(run_cycles);
    rises_mark = irq_rises;
    hclk_stopped = 0;

    // Neither irq nor IRQ_STATUS may show an event
    hclk_wait(120);
    if (irq_rises != rises_mark) fail($sformatf("%s: irq rose %0d times with no job end and no BIST run", what, irq_rises - rises_mark));
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, {what, ": IRQ_STATUS 120 hclk cycles after hclk restarted"});
    check_irq(0, {what, ": after hclk restarted"});

    // The next job end still sets bit 0
    wait_core_ready(what);
    run_job("tiny_2");
    seen = 0;
    for (int poll = 0; poll < 60 && !seen; poll++) begin
      ahb_read(ADDR_IRQ_STATUS, value);
      seen = value[0];
    end
    if (!seen) fail($sformatf("%s: IRQ_STATUS bit 0 was not set by the next job's end", what));
    if (value[1] !== 1'b0) fail($sformatf("%s: IRQ_STATUS bit 1 set by a job's end", what));
    check_irq(1, {what, ": next job's end"});
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_irq_core_reset();
    ready_mode = READY_HIGH;
    note("irq_core_reset: a core reset while hclk is stopped, after a job's end and after a BIST run");
    irq_core_reset_case(0, "irq_core_reset after a job");
    irq_core_reset_case(1, "irq_core_reset after a BIST run");
  endtask

  // ------------------------------------------------------------------
  // Run 6: TAP and memory BIST
  // ------------------------------------------------------------------

  // Check a finished BIST run on both ports
  // With +fault_macro=N the memory model makes macro N faulty, and every
  // run must report that macro alone.
  task automatic check_bist_pass_body(input logic [67:0] result, input string what);
    logic [31:0] value;
    logic [63:0] expected;
    int fault_macro;
    bit matched;
    expected = 64'd0;
    if ($value$plusargs("fault_macro=%d", fault_macro)) expected[fault_macro] = 1'b1;
    if (result[63:0] !== expected) fail($sformatf("%s: MBIST_RES fail bits %h, expected %h", what, result[63:0], expected));
    if (result[64] !== 1'b1 || result[65] !== 1'b0 || result[66] !== 1'b0 || result[67] !== 1'b0)
      fail($sformatf("%s: MBIST_RES done %b busy %b refused %b aborted %b", what, result[64], result[65], result[66], result[67]));
    wait_status(32'h0000_0030, 32'h0000_0020, 200, {what, ": bist_done"}, matched);
    hclk_wait(48);
    ahb_expect(ADDR_BIST_FAIL0, '1, expected[31:0], {what, ": BIST_FAIL0"});
    ahb_expect(ADDR_BIST_FAIL1, '1, expected[63:32], {what, ": BIST_FAIL1"});
  endtask

  event bist_check_go;
  bit bist_check_busy;
  logic [67:0] bist_check_result;
  string bist_check_what;

  task automatic check_bist_pass(input logic [67:0] result, input string what);
    bist_check_result = result;
    bist_check_what = what;
    bist_check_busy = 1;
    -> bist_check_go;
    wait (!bist_check_busy);
  endtask

  initial forever begin
    @(bist_check_go);
    check_bist_pass_body(bist_check_result, bist_check_what);
    bist_check_busy = 0;
  end

  // Check a bypass-like data register of one bit
  task automatic tap_check_bypass(input logic [3:0] code);
    logic [127:0] data_out;
    logic [7:0] bits;
    tap_load(code);
    bits = 8'(random32());
    tap_shift_dr(9, {119'd0, bits, 1'b0}, data_out);
    if (data_out[0] !== 1'b0 || data_out[8:1] !== {bits[6:0], 1'b0})
      fail($sformatf("TAP: instruction %b shifts %b for %b, expected a one-bit register capturing 0", code, data_out[8:0], bits));
  endtask

  // Request BIST and see it refused
  task automatic expect_bist_refused(input string what);
    logic [67:0] result;
    bit matched;
    tap_request_bist();
    tap_wait_bist(4000, result);
    if (result[66] !== 1'b1 || result[65] !== 1'b0) fail($sformatf("%s: MBIST_RES busy %b refused %b", what, result[65], result[66]));
    wait_status(32'h0000_0080, 32'h0000_0080, 200, {what, ": bist_refused"}, matched);
  endtask

  // Let START and a BIST request meet at shifted times
  task automatic sweep_start_against_bist(input int from, input int to, input int step);
    int previous;
    int start_wins;
    int bist_wins;
    logic [127:0] data_out;
    logic [67:0] result;
    logic [31:0] status;
    previous = -1;
    start_wins = 0;
    bist_wins = 0;
    for (int offset = from; offset <= to; offset += step) begin
      bit job_ran;
      job_load("tiny_0");
      job_program();
      tap_load(IR_MBIST);
      tap_shift_dr_to_exit(1, 128'd1, data_out);

      // Place the Update-DR edge at offset ns from the end of the START write
      @(posedge hclk);
      #0.1;
      fork
        begin
          #(103.9 + offset);
          tap_update_to_idle();
          tap_idle(6);
        end
        begin
          #108.8;
          job_start(JOB_MAYBE);
        end
      join

      // See which request was granted
      clk_wait(700);
      job_ran = accepted_total > 0 || in_ready[0] === 1'b1 || in_ready[1] === 1'b1;
      if (job_ran) begin
        job_wait_output(60000, "tiny_0 in the START and BIST sweep");
        check_output_rules("tiny_0 in the START and BIST sweep", 1);
        job_close();
        tap_wait_bist(4000, result);
        if (result[66] !== 1'b1 || result[65] !== 1'b0) fail($sformatf("sweep %0d ns: START won but MBIST_RES refused %b busy %b", offset, result[66], result[65]));
        hclk_wait(48);
        ahb_read(ADDR_STATUS, status);
        if (!status[ST_BIST_REFUSED] || status[ST_START_REFUSED]) fail($sformatf("sweep %0d ns: START won, STATUS %h", offset, status));
        start_wins = start_wins + 1;
      end else begin
        job_close();
        ahb_read(ADDR_STATUS, status);
        if (!status[ST_BIST_BUSY] && !status[ST_BIST_DONE]) fail($sformatf("sweep %0d ns: neither START nor BIST was granted, STATUS %h", offset, status));
        tap_wait_bist(8000, result);
        check_bist_pass(result, "BIST in the START and BIST sweep");
        ahb_read(ADDR_STATUS, status);
        if (!status[ST_START_REFUSED]) fail($sformatf("sweep %0d ns: BIST won but STATUS.start_refused is clear, STATUS %h", offset, status));
        bist_wins = bist_wins + 1;
      end
      note($sformatf("sweep: Update-DR %0d ns after the START write: %s won", offset, job_ran ? "START" : "BIST"));
      if (previous == 1 && !job_ran) fail($sformatf("sweep %0d ns: BIST won after START had won at an earlier offset", offset));
      previous = job_ran;
    end
    note($sformatf("sweep: START won %0d times, BIST %0d times", start_wins, bist_wins));
    if (start_wins == 0 || bist_wins == 0) fail("sweep: the offsets did not cross from BIST first to START first");
  endtask

  // Write START a given number of ns after a BIST request's Update-DR edge
  // The START write keeps its place against hclk, and the TAP moves. The
  // job has both inputs disabled, so that a granted START costs little.
  task automatic start_after_bist_probe(input int gap, output bit job_ran);
    logic [127:0] data_out;
    logic [67:0] result;
    logic [31:0] status;
    int polls;
    string what;
    what = $sformatf("START %0d ns after the BIST request", gap);
    job_load("control_none");
    job_program();
    tap_load(IR_MBIST);
    tap_shift_dr_to_exit(1, 128'd1, data_out);
    @(posedge hclk);
    #0.1;
    fork
      begin
        #(103.9 + START_GAP_LATEST - gap);
        tap_update_to_idle();
        tap_idle(6);
      end
      begin
        #(108.8 + START_GAP_LATEST);
        job_start(JOB_MAYBE);
      end
    join

    // Read the answer: a refused START leaves busy with start_refused set
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls = polls + 1;
    end while (status[ST_BUSY] && status[10:9] == 2'd0 && polls < 100);
    if (status[ST_BUSY] && status[10:9] == 2'd0) fail($sformatf("%s: no answer, STATUS %h", what, status));
    job_ran = status[ST_BUSY] || !status[ST_START_REFUSED];

    // Finish the job if START was granted, and check the BIST run either way
    if (job_ran) begin
      job_wait_output(60000, what);
      check_output_rules(what, 1);
    end
    job_close();
    tap_wait_bist(8000, result);
    check_bist_pass(result, what);
    if (job_ran) job_check_registers(what, 0, 0);
    note($sformatf("%s: %s", what, job_ran ? "granted" : "refused"));
  endtask

  // Find where START stops being refused at the end of a BIST run, then
  // try every ns within four cycles of it on either side
  task automatic sweep_start_after_bist();
    int refused_gap;
    int granted_gap;
    int middle;
    bit job_ran;
    bit outcome [int];
    refused_gap = START_GAP_EARLIEST;
    granted_gap = START_GAP_LATEST;
    while (granted_gap - refused_gap > 1) begin
      middle = (refused_gap + granted_gap) / 2;
      start_after_bist_probe(middle, job_ran);
      outcome[middle] = job_ran;
      if (job_ran) granted_gap = middle;
      else refused_gap = middle;
    end
    note($sformatf("bist end: the first granted START came %0d ns after the request", granted_gap));
    if (granted_gap == START_GAP_LATEST) fail("bist end: START was refused at every gap tried");
    if (refused_gap == START_GAP_EARLIEST) fail("bist end: START was granted at every gap tried");
    for (int gap = granted_gap - 4; gap <= granted_gap + 4; gap++) begin
      if (!outcome.exists(gap)) begin
        start_after_bist_probe(gap, job_ran);
        outcome[gap] = job_ran;
      end
      if (outcome[gap] != (gap >= granted_gap)) fail($sformatf("bist end: START %0d ns after the request was %s", gap, outcome[gap] ? "granted" : "refused"));
    end
  endtask

  task automatic test_bist();
    logic [67:0] result;
    logic [127:0] data_out;
    bit matched;
    logic [31:0] value;

    // TAP registers
    note("bist: IDCODE, Capture-IR, BYPASS");
    tap_check_idcode("IDCODE after trst_n");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0110);
    tap_check_bypass(4'b0000);
    tap_load(IR_IDCODE);
    tap_check_idcode("IDCODE instruction");
    tap_reset_by_tms();
    tap_instruction = IR_IDCODE;
    tap_instruction_known = 1;
    tap_check_idcode("IDCODE after Test-Logic-Reset by TMS");
    tap_read_bist(result);
    if (result !== 68'd0) fail($sformatf("MBIST_RES before any request reads %h", result));

    // A BIST run with good memories
    note("bist: run with good memories");
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    tap_request_bist();
    wait_status(32'h0000_0010, 32'h0000_0010, 400, "bist_busy", matched);
    tap_wait_bist(8000, result);
    check_bist_pass(result, "first BIST run");
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h2, "IRQ_STATUS after BIST");
    check_irq(1, "BIST done with IRQ_ENABLE 2");
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    check_irq(0, "IRQ_STATUS cleared");

    // START during BIST is refused
    note("bist: START during BIST");
    tap_request_bist();
    wait_status(32'h0000_0010, 32'h0000_0010, 400, "bist_busy", matched);
    job_load("tiny_1");
    drive_on[0] = 1;
    drive_on[1] = 1;
    ahb_write(ADDR_CMD, 32'h1);
    wait_status(32'h0000_0040, 32'h0000_0040, 200, "START during BIST", matched);
    tap_wait_bist(8000, result);
    check_bist_pass(result, "BIST with a refused START");
    drive_on[0] = 0;
    drive_on[1] = 0;

    // A job after BIST starts from a cleared table
    run_job("bist_after");

    // BIST during clear
    note("bist: BIST requests during clear, ingest and drain");
    job_load("tiny_2");
    job_program();
    tap_load(IR_MBIST);
    tap_shift_dr_to_exit(1, 128'd1, data_out);
    job_start();
    tap_update_to_idle();
    tap_idle(6);
    job_wait_output(60000, "tiny_2");
    check_output_rules("tiny_2 with BIST during clear", 1);
    job_check_registers("tiny_2", 0, 0);
    job_close();
    tap_wait_bist(4000, result);
    if (result[66] !== 1'b1 || result[65] !== 1'b0) fail($sformatf("BIST during clear: MBIST_RES busy %b refused %b", result[65], result[66]));
    ahb_read(ADDR_STATUS, value);
    if (!value[ST_BIST_REFUSED] || value[ST_BIST_BUSY]) fail($sformatf("BIST during clear: STATUS %h", value));

    // BIST during ingest
    job_load("tiny_3");
    job_program();
    job_start();
    drive_on[0] = 0;
    drive_on[1] = 0;
    while (in_ready[0] !== 1'b1 && clk_cycle < job_start_cycle + 4000) @(posedge clk);
    if (in_ready[0] !== 1'b1) fail("BIST during ingest: tready never rose");
    wait_status(32'h0000_0600, 32'h0000_0400, 200, "phase ingest", matched);
    expect_bist_refused("BIST during ingest");
    drive_on[0] = 1;
    drive_on[1] = 1;
    job_wait_output(60000, "tiny_3");
    check_output_rules("tiny_3 with BIST during ingest", 1);
    job_check_registers("tiny_3", 0, 0);
    job_close();

    // BIST during drain
    job_load("bist_after");
    job_program();
    stall_at_drain = 1;
    job_start();
    while (!stalled_at_drain && !job_output_done && clk_cycle < job_start_cycle + 20000) @(posedge clk);
    if (!stalled_at_drain) fail("BIST during drain: no drained beat appeared");
    wait_status(32'h0000_0600, 32'h0000_0600, 200, "phase drain", matched);
    expect_bist_refused("BIST during drain");
    stall_at_drain = 0;
    stalled_at_drain = 0;
    job_wait_output(60000, "bist_after");
    check_output_rules("bist_after with BIST during drain", 1);
    job_check_registers("bist_after", 0, 0);
    job_close();

    // START and BIST requests meeting in one cycle
    note("bist: START and BIST request sweep");
    sweep_start_against_bist(sweep_from == -1000 ? -42 : sweep_from, sweep_to == -1000 ? -34 : sweep_to, sweep_step == 0 ? 1 : sweep_step);
  endtask

  // ------------------------------------------------------------------
  // Run 7: job control
  // ------------------------------------------------------------------

  task automatic test_control();
    bit matched;
    ready_mode = READY_HIGH;

    // Jobs whose records are all dropped
    note("control: all records dropped");
    run_job("control_dropped");
    run_job("control_empty");

    // ABORT in mid-ingest
    note("control: ABORT in mid-ingest");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    job_load("control_abort");
    job_program();
    job_start();
    while (accepted_total < 400 && !job_output_done) @(posedge clk);
    ahb_write(ADDR_CMD, 32'h2);
    job_abort_written = 1;
    job_abort_cycle = clk_cycle;
    job_wait_output(200000, "control_abort");
    note($sformatf("control_abort: %0d records accepted before the ABORT took effect", accepted_total));
    check_output_rules("control_abort", 0);
    job_check_registers("control_abort", 1, 0);
    job_close();
    ready_mode = READY_HIGH;

    // ABORT with input 1 never sending tlast
    note("control: ABORT of a job whose input 1 never ends");
    job_load("control_hang");
    job_program();
    job_start();
    while (beat_position[1] < beat_count[1] && clk_cycle < job_start_cycle + 20000) @(posedge clk);
    clk_wait(400);
    if (job_output_done) fail("control_hang: the job ended without the tlast beat of input 1");
    if (in_ready[1] !== 1'b1) fail("control_hang: s1_axis_tready is low while input 1 has not sent tlast");
    wait_status(32'h0000_0606, 32'h0000_0402, 200, "control_hang still in ingest", matched);
    ahb_write(ADDR_CMD, 32'h2);
    job_abort_written = 1;
    job_abort_cycle = clk_cycle;
    job_wait_output(60000, "control_hang");
    check_output_rules("control_hang", 1);
    job_check_registers("control_hang", 1, 0);
    job_close();

    // Disabled inputs
    note("control: disabled inputs");
    run_job("control_in0");
    run_job("control_in1");
    run_job("control_none");

    // Enter scan mode in a core reset, so that rst_n alone holds and releases the core
    note("control: scan_mode at 1 with scan_en at 0, ABORT of a job whose input 1 never ends");
    job_lost_to_reset();
    rst_n = 1'b0;
    clk_wait(4);
    scan_mode = 1'b1;
    clk_wait(12);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_core_ready("scan mode");
    job_load("control_hang");
    job_program();
    job_start();
    while (beat_position[1] < beat_count[1] && clk_cycle < job_start_cycle + 20000) @(posedge clk);
    clk_wait(100);
    ahb_write(ADDR_CMD, 32'h2);
    job_abort_written = 1;
    job_abort_cycle = clk_cycle;
    job_wait_output(60000, "control_hang in scan mode");
    check_output_rules("control_hang in scan mode", 1);
    job_check_registers("control_hang in scan mode", 1, 0);
    job_close();

    // Leave scan mode in a core reset
    rst_n = 1'b0;
    clk_wait(4);
    scan_mode = 1'b0;
    clk_wait(12);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_core_ready("function mode");
  endtask
  // ------------------------------------------------------------------
  // Run 8: core reset
  // ------------------------------------------------------------------

  // Write START from the first cycle after the core reset until it is taken
  task automatic start_after_core_reset(input string what);
    logic [31:0] data;
    bit error;
    int tries;
    job_reset_record();
    job_seed = seed_written;
    job_enables = ctrl_written;
    drive_on[0] = 1;
    drive_on[1] = 1;
    tries = 0;
    error = 1;
    while (error && tries < 100) begin
      ahb_transfer(1, ADDR_CMD, 3'b010, 32'h1, data, error);
      tries = tries + 1;
    end
    if (error) fail($sformatf("%s: CMD writes still get ERROR 100 transfers after the core reset", what));
    job_state = JOB_OPEN;
    job_start_cycle = clk_cycle;
    note($sformatf("%s: START taken at the %0d. write after rst_n rose", what, tries));
  endtask

  // Check what the register port shows while the core is in reset
  task automatic check_registers_in_core_reset(input string what);
    logic [31:0] data;
    bit error;
    bit matched;
    wait_status(32'h1, 32'h1, 100, {what, ": STATUS.core_reset"}, matched);
    ahb_expect(ADDR_STATUS, 32'h0000_06FC, 32'h0, {what, ": copied STATUS bits in core reset"});
    ahb_expect(ADDR_REC_IN, '1, 32'h0, {what, ": REC_IN in core reset"});
    ahb_expect(ADDR_REC_OUT, '1, 32'h0, {what, ": REC_OUT in core reset"});
    ahb_expect(ADDR_JOB_CYCLES, '1, 32'h0, {what, ": JOB_CYCLES in core reset"});
    ahb_transfer(1, ADDR_CMD, 3'b010, 32'h1, data, error);
    if (!error) fail($sformatf("%s: START written in core reset got OKAY", what));
    ahb_transfer(1, ADDR_CMD, 3'b010, 32'h2, data, error);
    if (!error) fail($sformatf("%s: ABORT written in core reset got OKAY", what));
  endtask

  // Wait for a cycle in which beats are being handed over, then reset the core in it
  task automatic reset_in_beat_cycle(input bit inputs, input bit output_stream, input string what);
    int waited;
    bit found;
    found = 0;
    waited = 0;
    while (!found && waited < 30000 && !job_output_done) begin
      @(posedge clk);
      #(clk_period * 0.3);
      waited = waited + 1;
      found = 1;
      if (inputs && !(in_valid[0] === 1'b1 && in_ready[0] === 1'b1 && in_valid[1] === 1'b1 && in_ready[1] === 1'b1)) found = 0;
      if (output_stream && !(m_tvalid === 1'b1 && m_tready === 1'b1)) found = 0;
    end
    if (!found) begin
      fail($sformatf("%s: no cycle with the wanted handshakes", what));
      return;
    end
    note($sformatf("%s: rst_n falls in a cycle with tvalid and tready high", what));
    pulse_core_reset(16, what);
  endtask

  task automatic test_reset_core();
    logic [67:0] result;
    logic [31:0] status;
    bit matched;

    // Core reset in mid-traffic
    note("reset_core: rst_n in mid-traffic");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    job_load("reset_traffic");
    job_program();
    job_start();
    while (accepted_total < 1500 && !job_output_done) @(posedge clk);
    #(clk_period * 0.37);
    job_lost_to_reset();
    rst_n = 1'b0;
    check_core_reset_gates("rst_n in mid-traffic");
    check_registers_in_core_reset("rst_n in mid-traffic");

    // Registers of hclk stay writable in core reset
    job_load("reset_after");
    ahb_write(ADDR_SEED, model_seed);
    ahb_write(ADDR_CTRL, 32'h3);
    ahb_expect(ADDR_SEED, '1, model_seed, "SEED written in core reset");
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;

    // A job right after the core reset, started by the first CMD write that is taken
    start_after_core_reset("reset_after");
    job_wait_output(100000, "reset_after");
    check_output_rules("reset_after", 1);
    job_check_registers("reset_after", 0, 0);
    ahb_expect(ADDR_STATUS, 32'h100, 32'h0, "start_lost after a job");
    job_close();

    // Core reset in a cycle with a beat on both inputs
    note("reset_core: rst_n in the cycle of a beat on each stream");
    ready_mode = READY_HIGH;
    job_load("collide_dense");
    job_program();
    job_start();
    reset_in_beat_cycle(1, 0, "input beats");
    wait_core_ready("input beats");
    run_job("tiny_0");

    // Core reset in a cycle with an output beat
    job_load("collide_mix");
    job_program();
    job_start();
    while (out_data.size() < 8 && !job_output_done) @(posedge clk);
    reset_in_beat_cycle(0, 1, "output beat");
    wait_core_ready("output beat");
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    run_job("reset_after");
    ready_mode = READY_HIGH;

    // Core reset with the BIST request high and tck stopped
    note("reset_core: rst_n during BIST with tck stopped");
    tap_request_bist();
    wait_status(32'h0000_0010, 32'h0000_0010, 400, "bist_busy", matched);
    pulse_core_reset(16, "BIST with tck stopped");
    wait_core_ready("BIST with tck stopped");
    repeat (6) begin
      clk_wait(500);
      ahb_read(ADDR_STATUS, status);
      if (status[ST_BIST_BUSY] || status[ST_BIST_DONE]) fail($sformatf("BIST restarted after the core reset with tck stopped, STATUS %h", status));
    end
    tap_read_bist(result);
    if (result[67] !== 1'b1 || result[65] !== 1'b0 || result[64] !== 1'b0)
      fail($sformatf("BIST ended by a core reset: MBIST_RES done %b busy %b aborted %b", result[64], result[65], result[67]));
    tap_request_bist();
    tap_wait_bist(8000, result);
    check_bist_pass(result, "BIST after the core reset");
    run_job("tiny_1");

    // BIST request raised while the core is in reset
    note("reset_core: BIST request raised in core reset");
    job_lost_to_reset();
    rst_n = 1'b0;
    check_core_reset_gates("BIST request in core reset");
    tap_request_bist();
    clk_wait(20);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_core_ready("BIST request in core reset");
    tap_wait_bist(4000, result);
    if (result[67] !== 1'b1 || result[65] !== 1'b0) fail($sformatf("BIST request in core reset: MBIST_RES busy %b aborted %b", result[65], result[67]));
    clk_wait(1000);
    ahb_read(ADDR_STATUS, status);
    if (status[ST_BIST_BUSY] || status[ST_BIST_DONE]) fail($sformatf("BIST ran from a request raised in core reset, STATUS %h", status));
    tap_request_bist();
    tap_wait_bist(8000, result);
    check_bist_pass(result, "BIST after a lost request");

    // START raised around the fall of rst_n
    note("reset_core: START written around the fall of rst_n");
    for (int offset = -8; offset <= 8; offset += 2) sweep_point_start_core_reset(offset);
    run_job("tiny_2");

    // ABORT still crossing when rst_n falls, then a job that only an ABORT can end
    note("reset_core: ABORT written just before rst_n falls, then ABORT of a job whose input 1 never ends");
    ahb_write(ADDR_CMD, 32'h2);
    pulse_core_reset(16, "ABORT in flight");
    wait_core_ready("ABORT in flight");
    job_load("control_hang");
    job_program();
    job_start();
    while (beat_position[1] < beat_count[1] && clk_cycle < job_start_cycle + 20000) @(posedge clk);
    clk_wait(100);
    ahb_write(ADDR_CMD, 32'h2);
    job_abort_written = 1;
    job_abort_cycle = clk_cycle;
    job_wait_output(60000, "control_hang after a lost ABORT");
    check_output_rules("control_hang after a lost ABORT", 1);
    job_check_registers("control_hang after a lost ABORT", 1, 0);
    job_close();
  endtask

  // Clear a start_lost flag left by an earlier point with a register port reset
  task automatic clear_start_lost();
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    if (status[ST_START_LOST]) begin
      pulse_hclk_reset(4, "clearing start_lost");
      first_access_after_hclk_reset("clearing start_lost");
      ahb_expect(ADDR_STATUS, 32'h100, 32'h0, "start_lost after hresetn");
    end
  endtask

  // Write START and drop rst_n offset ns after the write's last edge
  task automatic sweep_point_start_core_reset(input int offset);
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    realtime write_end;
    realtime reset_fall;
    clear_start_lost();
    job_load("tiny_1");
    job_program();
    job_reset_record();
    job_seed = seed_written;
    job_enables = ctrl_written;
    @(posedge hclk);
    #0.1;
    fork
      begin
        #(33.9 + offset + 0.7);
        reset_fall = $realtime;
        job_lost_to_reset();
        rst_n = 1'b0;
        check_core_reset_gates("START sweep");
        repeat (40) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        #28.8;
        if (rst_n === 1'b1) job_state = JOB_MAYBE;
        drive_on[0] = 1;
        drive_on[1] = 1;
        ahb_transfer(1, ADDR_CMD, 3'b010, 32'h1, data, error);
        write_end = $realtime;
      end
    join
    drive_on[0] = 0;
    drive_on[1] = 0;
    wait_core_ready("START sweep");
    clk_wait(800);
    hclk_wait(48);
    ahb_read(ADDR_STATUS, status);
    note($sformatf("START sweep: rst_n fell %0.1f ns after the write ended, response %s, start_lost %b",
                   reset_fall - write_end, error ? "ERROR" : "OKAY", status[ST_START_LOST]));
    if (error && write_end < reset_fall) fail("START sweep: ERROR for a START written before the core reset");
    if (!error && write_end > reset_fall && !status[ST_START_LOST]) fail("START sweep: a START taken during core reset was not marked lost");
    if (status[ST_BUSY]) fail($sformatf("START sweep: STATUS.busy still set after the core reset, STATUS %h", status));
  endtask

  // ------------------------------------------------------------------
  // Run 9: register port reset and TAP reset alone
  // ------------------------------------------------------------------

  task automatic test_reset_other();
    logic [67:0] result;
    logic [31:0] status;
    bit matched;

    // Register port reset in mid-traffic
    note("reset_other: hresetn in mid-traffic");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    job_load("reset_other");
    job_program();
    ahb_write(ADDR_IRQ_ENABLE, 32'h3);
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    job_start();
    while (accepted_total < 600 && !job_output_done) @(posedge clk);
    if (job_output_done) fail("reset_other: the job ended before the register port reset");
    @(posedge hclk);
    #(hclk_period * 0.41);
    pulse_hclk_reset(4, "hresetn in mid-traffic");
    first_access_after_hclk_reset("hresetn in mid-traffic");
    ahb_expect(ADDR_CTRL, 32'h3, 32'h3, "CTRL after hresetn");
    ahb_expect(ADDR_SEED, '1, SEED_RESET, "SEED after hresetn");
    ahb_expect(ADDR_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after hresetn");
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after hresetn");
    ahb_expect(ADDR_ID, '1, ID_VALUE, "ID after hresetn");
    if (irq !== 1'b0) fail("irq high after hresetn");
    wait_status(32'h0000_0600, 32'h0000_0400, 100, "phase copy after hresetn", matched);
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    job_wait_output(200000, "reset_other");
    check_output_rules("reset_other", 1);
    job_check_registers("reset_other", 0, 0);
    job_close();
    ahb_expect(ADDR_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS for a job that ended after hresetn");
    check_irq(1, "job done after hresetn");
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);

    // TAP reset during BIST
    note("reset_other: trst_n during BIST");
    tap_request_bist();
    wait_status(32'h0000_0010, 32'h0000_0010, 400, "bist_busy", matched);
    pulse_tap_reset("trst_n during BIST");
    tap_check_idcode("IDCODE at once after trst_n");
    tap_read_bist(result);
    if (result[67:65] !== 3'b000 || result[63:0] !== 64'd0) fail($sformatf("MBIST_RES after trst_n reads %h", result));
    ahb_read(ADDR_STATUS, status);
    if (!status[ST_BIST_BUSY]) fail($sformatf("BIST stopped with trst_n, STATUS %h", status));
    wait_status(32'h0000_0030, 32'h0000_0020, 4000, "BIST done after trst_n", matched);
    hclk_wait(48);
    ahb_expect(ADDR_BIST_FAIL0, '1, 32'h0, "BIST_FAIL0 after trst_n");
    ahb_expect(ADDR_BIST_FAIL1, '1, 32'h0, "BIST_FAIL1 after trst_n");

    // TAP reset in mid-scan, then a new request
    tap_load(IR_MBIST_RES);
    fork
      begin
        logic [127:0] data_out;
        tap_shift_dr(68, '0, data_out);
      end
      begin
        #(tck_period * 9.3);
        trst_n = 1'b0;
        #1;
        if (tdo_en !== 1'b0) fail("tdo_en high during trst_n in Shift-DR");
      end
    join
    trst_n = 1'b0;
    #20;
    trst_n = 1'b1;
    tms = 1'b0;
    tap_instruction = IR_IDCODE;
    tap_instruction_known = 1;
    tap_check_idcode("IDCODE after trst_n in mid-scan");
    tap_request_bist();
    tap_wait_bist(8000, result);
    check_bist_pass(result, "BIST after trst_n");
    run_job("tiny_3");
  endtask

  // ------------------------------------------------------------------
  // Run 9, second test: register transfers on the first edges after hresetn
  // ------------------------------------------------------------------

  // Reset the register port and start a word transfer with its address
  // phase on the given hclk edge after the release. The bus is idle and
  // the default slave owns it until then. A write is followed at once by a
  // read of the same address, whose data the task returns.
  task automatic transfer_after_hclk_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                           input int edge_number, input real release_fraction, input string what,
                                           output logic [31:0] read_data);
    int waits;
    int read_waits;
    @(posedge hclk);
    #(hclk_period * 0.41);
    hsel = 1'b0;
    htrans = 2'b00;
    pulse_hclk_reset(4, what, release_fraction);

    // Keep the bus idle up to the chosen edge
    for (int edge_count = 1; edge_count < edge_number; edge_count++) begin
      @(posedge hclk);
      #0.2;
    end

    // Address phase
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'b010;
    hburst = 3'(random32());
    hprot = 4'(random32());
    @(posedge hclk);
    if (hready !== 1'b1) fail($sformatf("%s: the bus did not take the address phase", what));
    #0.2;
    hwdata = write ? data : random32();
    if (write) begin
      hwrite = 1'b0;
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
    end

    // Data phase, with any number of wait states up to 20
    waits = 0;
    @(posedge hclk);
    while (hready !== 1'b1 && waits < 20) begin
      waits = waits + 1;
      @(posedge hclk);
    end
    if (hready !== 1'b1 || hresp !== 1'b0) fail($sformatf("%s: data phase ends with hready %b hresp %b after %0d wait states", what, hready, hresp, waits));
    read_data = hrdata;
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = random32();

    // Data phase of the read that follows a write
    read_waits = 0;
    if (write) begin
      @(posedge hclk);
      while (hready !== 1'b1 && read_waits < 20) begin
        read_waits = read_waits + 1;
        @(posedge hclk);
      end
      if (hready !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("%s: read that follows ends with hready %b hresp %b after %0d wait states", what, hready, hresp, read_waits));
      read_data = hrdata;
    end
    note($sformatf("%s: %0d wait states%s, reads %h", what, waits, write ? $sformatf(", then %0d for the read", read_waits) : "", read_data));
  endtask

  task automatic test_bus_reset_access();
    real fractions [2];
    logic [31:0] data;
    logic [31:0] value;
    string what;
    fractions = '{0.3, 0.7};
    bus_shared = 1;
    note("bus_reset_access: the register port beside a default slave, transfers on the first edges after hresetn");
    foreach (fractions[f]) begin
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        value = 32'(edge_number);
        what = $sformatf("IRQ_ENABLE write on edge %0d after hresetn, released %0.1f of a cycle after an edge", edge_number, fractions[f]);
        transfer_after_hclk_reset(1, ADDR_IRQ_ENABLE, value, edge_number, fractions[f], what, data);
        if (data[1:0] !== value[1:0]) fail($sformatf("%s: the read that follows returns %h, expected %h", what, data, value));
        ahb_expect(ADDR_IRQ_ENABLE, 32'h3, value, what);
        what = $sformatf("ID read on edge %0d after hresetn, released %0.1f of a cycle after an edge", edge_number, fractions[f]);
        transfer_after_hclk_reset(0, ADDR_ID, 32'd0, edge_number, fractions[f], what, data);
        if (data !== ID_VALUE) fail($sformatf("%s: ID reads %h, expected %h", what, data, ID_VALUE));
      end
    end
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    ahb_expect(ADDR_ID, '1, ID_VALUE, "ID after the reset sequence");
    bus_shared = 0;
  endtask

  // ------------------------------------------------------------------
  // Runs 10 to 12: resets at their minimum lengths
  // ------------------------------------------------------------------

  // Apply a set of resets at minimum length, starting together
  task automatic pulse_minimum(input bit core, input bit port, input bit tap, input string what);
    fork
      if (core) pulse_core_reset(16, what);
      if (port) begin
        pulse_hclk_reset(4, what);
        first_access_after_hclk_reset(what);
      end
      if (tap) pulse_tap_reset(what);
    join
  endtask

  // Put the design into some random state of work
  task automatic random_activity(output bit job_running, output bit bist_running);
    int choice;
    logic [127:0] data_out;
    job_running = 0;
    bist_running = 0;
    choice = random_range(0, 3);
    if (random_range(0, 1)) ahb_write(ADDR_IRQ_ENABLE, random32());
    if (choice == 0 || choice == 1) begin
      job_load($sformatf("tiny_%0d", random_range(0, 3)));
      job_program();
      job_start(JOB_MAYBE);
      clk_wait(random_range(0, 400));
      job_running = 1;
    end
    if (choice == 1 || choice == 2) begin
      tap_request_bist();
      bist_running = 1;
    end
    if (choice == 3) begin
      tap_load(IR_MBIST_RES);
      tap_shift_dr_to_exit(random_range(1, 60), '0, data_out);
      tap_instruction_known = 0;
    end
    clk_wait(random_range(0, 300));
  endtask

  // Bring a possibly running job or BIST run to its end
  task automatic settle_after_reset(input string what);
    bit ran;
    logic [31:0] status;
    bit matched;
    wait_core_ready(what);
    if (job_state != JOB_IDLE) begin
      drive_on[0] = 1;
      drive_on[1] = 1;
      settle_uncertain_job(what, ran);
    end
    wait_status(32'h0000_0612, 32'h0, 8000, {what, ": idle again"}, matched);
    tap_leave_reset();
  endtask

  // Short checked job and TAP check after each reset
  task automatic checked_after_reset(input string what);
    logic [67:0] result;
    tap_instruction_known = 0;
    tap_check_idcode_any(what);
    run_job($sformatf("tiny_%0d", random_range(0, 3)));
  endtask

  // Read IDCODE whatever instruction is loaded
  task automatic tap_check_idcode_any(input string what);
    tap_reset_by_tms();
    tap_instruction = IR_IDCODE;
    tap_instruction_known = 1;
    tap_check_idcode(what);
  endtask

  task automatic reset_min_random(input int rounds);
    bit job_running;
    bit bist_running;
    for (int round = 0; round < rounds; round++) begin
      int kind;
      bit core;
      bit port;
      bit tap;
      string what;
      kind = random_range(1, 7);
      core = kind[0];
      port = kind[1];
      tap = kind[2];
      what = $sformatf("round %0d: rst_n %b hresetn %b trst_n %b", round, core, port, tap);
      random_activity(job_running, bist_running);
      note({what, " at minimum length"});
      #(random_range(1, 97) * 0.01 * clk_period);
      pulse_minimum(core, port, tap, what);
      if (tap) tap_check_idcode({what, ": IDCODE at once after trst_n"});
      settle_after_reset(what);
      checked_after_reset(what);
    end
  endtask

  // Sweep a reset over the cycles of a START crossing, one kind of reset per offset
  task automatic reset_min_start_sweep(input int from, input int to, input int step);
    for (int offset = from; offset <= to; offset += step) begin
      string what;
      bit core;
      bit port;
      bit ran;
      int kind;
      logic [31:0] data;
      bit error;
      kind = (offset - from) / step % 3;
      core = kind != 1;
      port = kind != 0;
      ran = 0;
      what = $sformatf("START crossing, %s %0d ns after the write", kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "rst_n and hresetn", offset);
      job_load($sformatf("tiny_%0d", offset & 3));
      ahb_write(ADDR_SEED, SEED_RESET);
      ahb_write(ADDR_CTRL, 32'h3);
      job_reset_record();
      job_seed = SEED_RESET;
      job_enables = 2'b11;
      @(posedge hclk);
      #0.1;
      fork
        begin
          #(33.9 + offset + 0.2);
          pulse_minimum(core, port, 0, what);
        end
        begin
          #28.8;
          job_state = JOB_MAYBE;
          drive_on[0] = 1;
          drive_on[1] = 1;
          ahb_transfer(1, ADDR_CMD, 3'b010, 32'h1, data, error);
          if (error) fail($sformatf("%s: START before the reset got ERROR", what));
        end
      join
      if (job_state != JOB_IDLE) begin
        settle_uncertain_job(what, ran);
        note($sformatf("%s: job %s", what, ran ? "ran and was checked" : "was not granted"));
      end else begin
        note($sformatf("%s: job ended by the core reset", what));
      end
      settle_after_reset(what);
      if (!ran) run_job($sformatf("tiny_%0d", (offset + 1) & 3));
    end
  endtask

  // Sweep a reset over the cycles of a BIST request crossing, one kind of reset per offset
  task automatic reset_min_bist_sweep(input int from, input int to, input int step);
    int index;
    index = 0;
    for (int offset = from; offset <= to; offset += step) begin
      string what;
      bit core;
      bit tap;
      int kind;
      int reset_at;
      logic [67:0] result;
      logic [31:0] status;
      logic [127:0] data_out;
      bit matched;
      kind = index % 3;
      core = kind != 1;
      tap = kind != 0;

      // Hold tck low around trst_n: put it just after a falling edge
      reset_at = tap ? (offset / 20) * 20 + 12 : offset;
      what = $sformatf("BIST crossing, %s %0d ns after Update-DR", kind == 0 ? "rst_n" : kind == 1 ? "trst_n" : "rst_n and trst_n", reset_at);
      tap_load(IR_MBIST);
      tap_shift_dr_to_exit(1, 128'd1, data_out);
      fork
        begin
          #(tck_period / 2.0 + reset_at + 0.2);
          pulse_minimum(core, 0, tap, what);
        end
        begin
          logic sampled;
          tap_step(1, 0, sampled);
          if (tap) repeat (reset_at / 20) tap_step(0, 0, sampled);
          else repeat (10) tap_step(0, 0, sampled);
        end
      join
      tms = 1'b0;
      wait_core_ready(what);
      if (tap) tap_check_idcode({what, ": IDCODE after trst_n"});
      else tap_instruction_known = 0;

      // Let any run end, then check that both sides agree
      wait_status(32'h0000_0010, 32'h0, 8000, {what, ": BIST idle"}, matched);
      tap_read_bist(result);
      if (result[65]) tap_wait_bist(8000, result);
      hclk_wait(48);
      ahb_read(ADDR_STATUS, status);
      if (!tap) begin
        if (result[67] && status[ST_BIST_DONE]) fail($sformatf("%s: MBIST_RES shows the request aborted but a BIST run completed after the core reset", what));
        if (!result[67] && !(result[64] && status[ST_BIST_DONE])) fail($sformatf("%s: MBIST_RES %b with STATUS %h", what, result[67:64], status));
        note($sformatf("%s: request %s", what, result[67] ? "aborted" : "answered after the reset"));
      end else begin
        if (result[67:65] !== 3'b000) fail($sformatf("%s: MBIST_RES status %b after trst_n", what, result[67:64]));
        if (core && status[ST_BIST_DONE]) fail($sformatf("%s: a BIST run completed after both resets, STATUS %h", what, status));
        if (status[ST_BIST_DONE]) begin
          ahb_expect(ADDR_BIST_FAIL0, '1, 32'h0, {what, ": BIST_FAIL0"});
          ahb_expect(ADDR_BIST_FAIL1, '1, 32'h0, {what, ": BIST_FAIL1"});
        end
        note($sformatf("%s: BIST %s", what, status[ST_BIST_DONE] ? "ran to its end" : "did not run"));
      end

      // Check that the channel works again
      tap_request_bist();
      tap_wait_bist(8000, result);
      check_bist_pass(result, {what, ": next BIST"});
      if (index % 2 == 1) run_job($sformatf("tiny_%0d", offset & 3));
      index = index + 1;
    end
  endtask

  task automatic test_reset_min();
    note("reset_min: all resets released together at minimum length from the start state");
    checked_after_reset("power-up");
    if (sweep_name == "none" || sweep_name == "random") reset_min_random(12);
    if (sweep_name == "start") reset_min_start_sweep(sweep_from == -1000 ? 0 : sweep_from, sweep_to == -1000 ? 22 : sweep_to, sweep_step == 0 ? 1 : sweep_step);
    if (sweep_name == "bist") reset_min_bist_sweep(sweep_from == -1000 ? 24 : sweep_from, sweep_to == -1000 ? 126 : sweep_to, sweep_step == 0 ? 6 : sweep_step);
  endtask

  // ------------------------------------------------------------------
  // Test selection
  // ------------------------------------------------------------------

  // One run can hold several tests, named in order and joined by "+",
  // because sign-off takes at most twelve runs of the bench
  string test_list [$];

  function automatic void split_test_names(string names);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "+") begin
        test_list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // Allow about 2.5 times each test's normal length
  function automatic real test_watchdog_us(string name);
    case (name)
      "workload": return 40.0;
      "order": return 150.0;
      "backpressure": return 80.0;
      "regs": return 300.0;
      "reset_other": return 80.0;
      "control": return 160.0;
      "collide": return 180.0;
      "reset_core": return 190.0;
      "bist": return 350.0;
      "abort_backpressure": return 360.0;
      "drain_boundary": return 100.0;
      "bus_reset_access": return 2.0;
      "irq_job_end": return 720.0;
      "irq_core_reset": return 60.0;
      default: return 600.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "collide": test_collide();
      "order": test_order();
      "backpressure": test_backpressure();
      "regs": test_regs();
      "bist": test_bist();
      "control": test_control();
      "reset_core": test_reset_core();
      "reset_other": test_reset_other();
      "reset_min": test_reset_min();
      "abort_backpressure": test_abort_backpressure();
      "drain_boundary": test_drain_boundary();
      "bus_reset_access": test_bus_reset_access();
      "irq_job_end": test_irq_job_end();
      "irq_core_reset": test_irq_core_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------

  initial begin
    $timeformat(-9, 2, " ns", 10);
    clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    clk_cycle = 0;
    error_count = 0;
    finishing = 0;
    core_checks_on = 0;
    hclk_checks_on = 0;
    tap_checks_on = 0;
    ahb_wait_allowed = 0;
    bus_shared = 0;
    irq_rises = 0;
    extra_gap_percent = 0;
    garbage_when_idle = 1;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    ready_run_left = 0;
    ready_value = 1;
    stall_at_drain = 0;
    stalled_at_drain = 0;
    output_was_waiting = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 4'b0000;

    // Read the run settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("hclk_ns=%f", hclk_period)) hclk_period = 2.0;
    if (!$value$plusargs("tck_ns=%f", tck_period)) tck_period = 20.0;
    split_test_names(test_name);
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 0.0;
      foreach (test_list[n]) watchdog_us = watchdog_us + test_watchdog_us(test_list[n]);
    end
    if (!$value$plusargs("sweep=%s", sweep_name)) sweep_name = "none";
    if (!$value$plusargs("sweep_from=%d", sweep_from)) sweep_from = -1000;
    if (!$value$plusargs("sweep_to=%d", sweep_to)) sweep_to = -1000;
    if (!$value$plusargs("sweep_step=%d", sweep_step)) sweep_step = 0;
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(run_seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0) random_state = 64'h1;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, tck %0.3f ns", test_name, run_seed, clk_period, hclk_period, tck_period));

    // Start the watchdog
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    power_up();
    run_clocks(0.25 + 0.05 * (run_seed % 7));
    release_resets();
    settle_after_power_up();

    foreach (test_list[n]) begin
      if (test_list.size() > 1) note($sformatf("test %s", test_list[n]));
      run_test(test_list[n]);
    end
    finish_bench();
  end

endmodule
