// Naturalist-CE top level

module naturalist_ce (
  // Core clock and record streams
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s0_axis_tdata,
  input  logic         s0_axis_tvalid,
  input  logic         s0_axis_tlast,
  output logic         s0_axis_tready,
  input  logic [255:0] s1_axis_tdata,
  input  logic         s1_axis_tvalid,
  input  logic         s1_axis_tlast,
  output logic         s1_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [13:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // AHB-Lite register port
  input  logic         hclk,
  // hresetn clears the bus reset synchronizer and, synchronously, the
  // register port's data phase flag
  /* verilator lint_off SYNCASYNCNET */
  input  logic         hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [11:0]  haddr,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Resets
  logic                   core_rst_n;
  logic                   bus_rst_n;
  logic                   input_rst_n;
  logic                   xbar_rst_n;
  logic                   collect_rst_n;
  logic                   job_rst_n;
  logic [7:0]             slice_rst_n;

  // Input stages and hash units
  logic [1:0]             stream_valid;
  logic [1:0]             stream_record;
  logic [1:0]             stream_last;
  logic [1:0][255:0]      stream_data;
  logic [1:0]             stream_take;
  logic [1:0]             input_ended;
  logic [1:0]             head_valid;
  logic [1:0]             head_record;
  logic [1:0]             head_last;
  logic [1:0][12:0]       head_bucket;
  logic [1:0][255:0]      head_data;
  logic [1:0]             head_hold;
  logic [1:0]             kept;
  logic [1:0]             dropped;

  // Job control
  logic [31:0]            seed;
  logic [1:0]             enable;
  logic                   job_start;
  logic                   ingest;
  logic                   abort;
  logic                   drain_go;
  logic                   finished;
  logic                   beat_sent;
  logic                   unresolved_sent;
  logic                   mbist_start;
  logic                   mbist_finished;
  logic [63:0]            mbist_fail;

  // Crossings
  logic                   start_request;
  logic [31:0]            start_seed;
  logic [1:0]             start_enable;
  logic                   start_acknowledge;
  logic                   start_lost;
  logic                   abort_request;
  logic                   abort_acknowledge;
  logic                   abort_lost;
  logic                   snapshot_request;
  logic                   snapshot_acknowledge;
  logic                   snapshot_lost;
  logic                   bist_request;
  logic                   bist_acknowledge;
  logic                   bist_lost;
  logic                   bist_refused;
  logic [13:0]            snap_status;
  logic [31:0]            snap_rec_in;
  logic [31:0]            snap_rec_drop;
  logic [31:0]            snap_rec_out;
  logic [31:0]            snap_rec_unres;
  logic [31:0]            snap_job_cycles;
  logic [7:0][15:0]       snap_stalls;
  logic [63:0]            snap_bist_fail;

  // Slice ports
  logic [1:0][7:0]        slice_in_valid;
  logic [1:0][3:0][255:0] slice_in_data;
  logic [1:0][3:0][9:0]   slice_in_index;
  logic [1:0][3:0]        slice_in_end;
  logic [1:0][7:0]        slice_in_credit;
  logic [7:0]             slice_out_valid;
  logic [7:0][255:0]      slice_out_data;
  logic [7:0][10:0]       slice_out_user;
  logic [7:0]             slice_out_end;
  logic [7:0]             slice_out_credit;
  logic [7:0]             slice_drain;
  logic                   slice_start;
  logic [7:0]             slice_cleared;
  logic [7:0]             slice_idle;
  logic [7:0]             slice_drained;
  logic [7:0][15:0]       slice_stalls;
  logic                   slice_bist_start;
  logic [3:0]             column_bist_start;
  logic [7:0]             slice_bist_done;
  logic [7:0][7:0]        slice_bist_fail;
  logic [8:0][3:0]        scan_chain;

  // The burst and protection attributes are not used by the register port,
  // and the drain is followed by out_end, which comes in order with the beats
  logic                   unused;
  assign unused = ^{hburst, hprot, slice_drained};

  // Reset synchronizers
  ce_rst_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  ce_rst_sync u_bus_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (bus_rst_n)
  );

  // Register the core reset once per unit, so that each reset net stays
  // within its unit. The units leave reset together, one cycle after the
  // synchronizer. Each register is kept, since synthesis would otherwise
  // merge these identical flip-flops into one that drives the whole spine.
  (* keep *)
  always_ff @(posedge clk) begin
    input_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    xbar_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    collect_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    job_rst_n <= core_rst_n;
  end

  // Release the slices one cycle after the collector, so that their egress
  // credits always find an empty queue. Each slice has its own kept
  // register, which sits beside the slice, so that no reset wire runs from
  // one register to slices at both ends of the die.
  for (genvar s = 0; s < 8; s++) begin : gen_slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[s] <= collect_rst_n;
    end
  end

  // Record inputs
  ce_stream_in u_stream_in_0 (
    .clk           (clk),
    .rst_n         (input_rst_n),
    .rst_pin_n     (rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s0_axis_tdata),
    .s_axis_tvalid (s0_axis_tvalid),
    .s_axis_tlast  (s0_axis_tlast),
    .s_axis_tready (s0_axis_tready),
    .job_start     (job_start),
    .ingest        (ingest),
    .enable        (enable[0]),
    .abort         (abort),
    .ended         (input_ended[0]),
    .out_valid     (stream_valid[0]),
    .out_record    (stream_record[0]),
    .out_last      (stream_last[0]),
    .out_data      (stream_data[0]),
    .out_take      (stream_take[0])
  );

  ce_stream_in u_stream_in_1 (
    .clk           (clk),
    .rst_n         (input_rst_n),
    .rst_pin_n     (rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s1_axis_tdata),
    .s_axis_tvalid (s1_axis_tvalid),
    .s_axis_tlast  (s1_axis_tlast),
    .s_axis_tready (s1_axis_tready),
    .job_start     (job_start),
    .ingest        (ingest),
    .enable        (enable[1]),
    .abort         (abort),
    .ended         (input_ended[1]),
    .out_valid     (stream_valid[1]),
    .out_record    (stream_record[1]),
    .out_last      (stream_last[1]),
    .out_data      (stream_data[1]),
    .out_take      (stream_take[1])
  );

  // Hash units
  ce_hash u_hash_0 (
    .clk        (clk),
    .rst_n      (input_rst_n),
    .scan_en    (scan_en),
    .seed       (seed),
    .in_valid   (stream_valid[0]),
    .in_record  (stream_record[0]),
    .in_last    (stream_last[0]),
    .in_data    (stream_data[0]),
    .in_take    (stream_take[0]),
    .out_valid  (head_valid[0]),
    .out_record (head_record[0]),
    .out_last   (head_last[0]),
    .out_bucket (head_bucket[0]),
    .out_data   (head_data[0]),
    .out_hold   (head_hold[0]),
    .kept       (kept[0]),
    .dropped    (dropped[0])
  );

  ce_hash u_hash_1 (
    .clk        (clk),
    .rst_n      (input_rst_n),
    .scan_en    (scan_en),
    .seed       (seed),
    .in_valid   (stream_valid[1]),
    .in_record  (stream_record[1]),
    .in_last    (stream_last[1]),
    .in_data    (stream_data[1]),
    .in_take    (stream_take[1]),
    .out_valid  (head_valid[1]),
    .out_record (head_record[1]),
    .out_last   (head_last[1]),
    .out_bucket (head_bucket[1]),
    .out_data   (head_data[1]),
    .out_hold   (head_hold[1]),
    .kept       (kept[1]),
    .dropped    (dropped[1])
  );

  // Crossbar and collector along the spine
  ce_xbar u_xbar (
    .clk          (clk),
    .rst_n        (xbar_rst_n),
    .head_valid   (head_valid),
    .head_record  (head_record),
    .head_last    (head_last),
    .head_bucket  (head_bucket),
    .head_data    (head_data),
    .head_hold    (head_hold),
    .slice_valid  (slice_in_valid),
    .slice_data   (slice_in_data),
    .slice_index  (slice_in_index),
    .slice_end    (slice_in_end),
    .slice_credit (slice_in_credit)
  );

  ce_collect u_collect (
    .clk             (clk),
    .rst_n           (collect_rst_n),
    .rst_pin_n       (rst_n),
    .scan_en         (scan_en),
    .slice_valid     (slice_out_valid),
    .slice_data      (slice_out_data),
    .slice_user      (slice_out_user),
    .slice_end       (slice_out_end),
    .slice_credit    (slice_out_credit),
    .slice_drain     (slice_drain),
    .job_start       (job_start),
    .drain_go        (drain_go),
    .finished        (finished),
    .beat_sent       (beat_sent),
    .unresolved_sent (unresolved_sent),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

  // Job control and memory BIST
  ce_job u_job (
    .clk                  (clk),
    .rst_n                (job_rst_n),
    .scan_en              (scan_en),
    .start_request        (start_request),
    .start_seed           (start_seed),
    .start_enable         (start_enable),
    .start_acknowledge    (start_acknowledge),
    .start_lost           (start_lost),
    .abort_request        (abort_request),
    .abort_acknowledge    (abort_acknowledge),
    .abort_lost           (abort_lost),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_lost        (snapshot_lost),
    .bist_request         (bist_request),
    .bist_acknowledge     (bist_acknowledge),
    .bist_lost            (bist_lost),
    .bist_refused         (bist_refused),
    .snap_status          (snap_status),
    .snap_rec_in          (snap_rec_in),
    .snap_rec_drop        (snap_rec_drop),
    .snap_rec_out         (snap_rec_out),
    .snap_rec_unres       (snap_rec_unres),
    .snap_job_cycles      (snap_job_cycles),
    .snap_stalls          (snap_stalls),
    .snap_bist_fail       (snap_bist_fail),
    .seed                 (seed),
    .enable               (enable),
    .job_start            (job_start),
    .ingest               (ingest),
    .abort                (abort),
    .input_ended          (input_ended),
    .kept                 (kept),
    .dropped              (dropped),
    .drain_go             (drain_go),
    .beat_sent            (beat_sent),
    .unresolved_sent      (unresolved_sent),
    .finished             (finished),
    .mbist_start          (mbist_start),
    .mbist_finished       (mbist_finished),
    .mbist_fail           (mbist_fail),
    .slice_start          (slice_start),
    .slice_cleared        (slice_cleared),
    .slice_idle           (slice_idle),
    .slice_stalls         (slice_stalls)
  );

  ce_mbist_ctl u_mbist_ctl (
    .clk         (clk),
    .rst_n       (job_rst_n),
    .start       (mbist_start),
    .finished    (mbist_finished),
    .result      (mbist_fail),
    .slice_start (slice_bist_start),
    .slice_done  (slice_bist_done),
    .slice_fail  (slice_bist_fail)
  );

  // Carry the BIST start east one slice column a cycle, so that no net
  // crosses the spine in one cycle (run naturalist_ce_place_3: -749.6 ps to
  // slice 3). Column c starts c + 1 cycles after the sequencer, well within
  // the 15 cycles in which the sequencer ignores the done flags. The stages
  // copy the level, so a stop between two runs reaches every slice.
  always_ff @(posedge clk) begin
    column_bist_start <= {column_bist_start[2:0], slice_bist_start};
  end

  // Register port and TAP
  ce_regs u_regs (
    .hclk                 (hclk),
    .rst_n                (bus_rst_n),
    .rst_pin_n            (hresetn),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .hwrite               (hwrite),
    .hready               (hready),
    .htrans               (htrans),
    .hsize                (hsize),
    .haddr                (haddr),
    .hwdata               (hwdata),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .irq                  (irq),
    .core_rst_n           (core_rst_n),
    .start_request        (start_request),
    .start_seed           (start_seed),
    .start_enable         (start_enable),
    .start_acknowledge    (start_acknowledge),
    .start_lost           (start_lost),
    .abort_request        (abort_request),
    .abort_acknowledge    (abort_acknowledge),
    .abort_lost           (abort_lost),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_lost        (snapshot_lost),
    .snap_status          (snap_status),
    .snap_rec_in          (snap_rec_in),
    .snap_rec_drop        (snap_rec_drop),
    .snap_rec_out         (snap_rec_out),
    .snap_rec_unres       (snap_rec_unres),
    .snap_job_cycles      (snap_job_cycles),
    .snap_stalls          (snap_stalls),
    .snap_bist_fail       (snap_bist_fail)
  );

  ce_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_lost        (bist_lost),
    .bist_refused     (bist_refused),
    .bist_fail        (mbist_fail)
  );

  // Scan chains run through the slices in index order
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[8];

  // Slices, column s mod 4, north row 0 to 3 and south row 4 to 7
  ce_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .in0_valid   (slice_in_valid[0][0]),
    .in0_data    (slice_in_data[0][0]),
    .in0_index   (slice_in_index[0][0]),
    .in0_end     (slice_in_end[0][0]),
    .in0_credit  (slice_in_credit[0][0]),
    .in1_valid   (slice_in_valid[1][0]),
    .in1_data    (slice_in_data[1][0]),
    .in1_index   (slice_in_index[1][0]),
    .in1_end     (slice_in_end[1][0]),
    .in1_credit  (slice_in_credit[1][0]),
    .out_valid   (slice_out_valid[0]),
    .out_data    (slice_out_data[0]),
    .out_user    (slice_out_user[0]),
    .out_end     (slice_out_end[0]),
    .out_credit  (slice_out_credit[0]),
    .ctl_start   (slice_start),
    .ctl_drain   (slice_drain[0]),
    .ctl_cleared (slice_cleared[0]),
    .ctl_idle    (slice_idle[0]),
    .ctl_drained (slice_drained[0]),
    .ctl_stalls  (slice_stalls[0]),
    .bist_start  (column_bist_start[0]),
    .bist_done   (slice_bist_done[0]),
    .bist_fail   (slice_bist_fail[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[0]),
    .scan_out    (scan_chain[1])
  );

  ce_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .in0_valid   (slice_in_valid[0][1]),
    .in0_data    (slice_in_data[0][1]),
    .in0_index   (slice_in_index[0][1]),
    .in0_end     (slice_in_end[0][1]),
    .in0_credit  (slice_in_credit[0][1]),
    .in1_valid   (slice_in_valid[1][1]),
    .in1_data    (slice_in_data[1][1]),
    .in1_index   (slice_in_index[1][1]),
    .in1_end     (slice_in_end[1][1]),
    .in1_credit  (slice_in_credit[1][1]),
    .out_valid   (slice_out_valid[1]),
    .out_data    (slice_out_data[1]),
    .out_user    (slice_out_user[1]),
    .out_end     (slice_out_end[1]),
    .out_credit  (slice_out_credit[1]),
    .ctl_start   (slice_start),
    .ctl_drain   (slice_drain[1]),
    .ctl_cleared (slice_cleared[1]),
    .ctl_idle    (slice_idle[1]),
    .ctl_drained (slice_drained[1]),
    .ctl_stalls  (slice_stalls[1]),
    .bist_start  (column_bist_start[1]),
    .bist_done   (slice_bist_done[1]),
    .bist_fail   (slice_bist_fail[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[1]),
    .scan_out    (scan_chain[2])
  );

  ce_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .in0_valid   (slice_in_valid[0][2]),
    .in0_data    (slice_in_data[0][2]),
    .in0_index   (slice_in_index[0][2]),
    .in0_end     (slice_in_end[0][2]),
    .in0_credit  (slice_in_credit[0][2]),
    .in1_valid   (slice_in_valid[1][2]),
    .in1_data    (slice_in_data[1][2]),
    .in1_index   (slice_in_index[1][2]),
    .in1_end     (slice_in_end[1][2]),
    .in1_credit  (slice_in_credit[1][2]),
    .out_valid   (slice_out_valid[2]),
    .out_data    (slice_out_data[2]),
    .out_user    (slice_out_user[2]),
    .out_end     (slice_out_end[2]),
    .out_credit  (slice_out_credit[2]),
    .ctl_start   (slice_start),
    .ctl_drain   (slice_drain[2]),
    .ctl_cleared (slice_cleared[2]),
    .ctl_idle    (slice_idle[2]),
    .ctl_drained (slice_drained[2]),
    .ctl_stalls  (slice_stalls[2]),
    .bist_start  (column_bist_start[2]),
    .bist_done   (slice_bist_done[2]),
    .bist_fail   (slice_bist_fail[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[2]),
    .scan_out    (scan_chain[3])
  );

  ce_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .in0_valid   (slice_in_valid[0][3]),
    .in0_data    (slice_in_data[0][3]),
    .in0_index   (slice_in_index[0][3]),
    .in0_end     (slice_in_end[0][3]),
    .in0_credit  (slice_in_credit[0][3]),
    .in1_valid   (slice_in_valid[1][3]),
    .in1_data    (slice_in_data[1][3]),
    .in1_index   (slice_in_index[1][3]),
    .in1_end     (slice_in_end[1][3]),
    .in1_credit  (slice_in_credit[1][3]),
    .out_valid   (slice_out_valid[3]),
    .out_data    (slice_out_data[3]),
    .out_user    (slice_out_user[3]),
    .out_end     (slice_out_end[3]),
    .out_credit  (slice_out_credit[3]),
    .ctl_start   (slice_start),
    .ctl_drain   (slice_drain[3]),
    .ctl_cleared (slice_cleared[3]),
    .ctl_idle    (slice_idle[3]),
    .ctl_drained (slice_drained[3]),
    .ctl_stalls  (slice_stalls[3]),
    .bist_start  (column_bist_start[3]),
    .bist_done   (slice_bist_done[3]),
    .bist_fail   (slice_bist_fail[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[3]),
    .scan_out    (scan_chain[4])
  );

  ce_slice u_slice_4 (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .in0_valid   (slice_in_valid[0][4]),
    .in0_data    (slice_in_data[0][0]),
    .in0_index   (slice_in_index[0][0]),
    .in0_end     (slice_in_end[0][0]),
    .in0_credit  (slice_in_credit[0][4]),
    .in1_valid   (slice_in_valid[1][4]),
    .in1_data    (slice_in_data[1][0]),
    .in1_index   (slice_in_index[1][0]),
    .in1_end     (slice_in_end[1][0]),
    .in1_credit  (slice_in_credit[1][4]),
    .out_valid   (slice_out_valid[4]),
    .out_data    (slice_out_data[4]),
    .out_user    (slice_out_user[4]),
    .out_end     (slice_out_end[4]),
    .out_credit  (slice_out_credit[4]),
    .ctl_start   (slice_start),
    .ctl_drain   (slice_drain[4]),
    .ctl_cleared (slice_cleared[4]),
    .ctl_idle    (slice_idle[4]),
    .ctl_drained (slice_drained[4]),
    .ctl_stalls  (slice_stalls[4]),
    .bist_start  (column_bist_start[0]),
    .bist_done   (slice_bist_done[4]),
    .bist_fail   (slice_bist_fail[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[4]),
    .scan_out    (scan_chain[5])
  );

  ce_slice u_slice_5 (
    .clk         (clk),
    .rst_n       (slice_rst_n[5]),
    .in0_valid   (slice_in_valid[0][5]),
    .in0_data    (slice_in_data[0][1]),
    .in0_index   (slice_in_index[0][1]),
    .in0_end     (slice_in_end[0][1]),
    .in0_credit  (slice_in_credit[0][5]),
    .in1_valid   (slice_in_valid[1][5]),
    .in1_data    (slice_in_data[1][1]),
    .in1_index   (slice_in_index[1][1]),
    .in1_end     (slice_in_end[1][1]),
    .in1_credit  (slice_in_credit[1][5]),
    .out_valid   (slice_out_valid[5]),
    .out_data    (slice_out_data[5]),
    .out_user    (slice_out_user[5]),
    .out_end     (slice_out_end[5]),
    .out_credit  (slice_out_credit[5]),
    .ctl_start   (slice_start),
    .ctl_drain   (slice_drain[5]),
    .ctl_cleared (slice_cleared[5]),
    .ctl_idle    (slice_idle[5]),
    .ctl_drained (slice_drained[5]),
    .ctl_stalls  (slice_stalls[5]),
    .bist_start  (column_bist_start[1]),
    .bist_done   (slice_bist_done[5]),
    .bist_fail   (slice_bist_fail[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[5]),
    .scan_out    (scan_chain[6])
  );

  ce_slice u_slice_6 (
    .clk         (clk),
    .rst_n       (slice_rst_n[6]),
    .in0_valid   (slice_in_valid[0][6]),
    .in0_data    (slice_in_data[0][2]),
    .in0_index   (slice_in_index[0][2]),
    .in0_end     (slice_in_end[0][2]),
    .in0_credit  (slice_in_credit[0][6]),
    .in1_valid   (slice_in_valid[1][6]),
    .in1_data    (slice_in_data[1][2]),
    .in1_index   (slice_in_index[1][2]),
    .in1_end     (slice_in_end[1][2]),
    .in1_credit  (slice_in_credit[1][6]),
    .out_valid   (slice_out_valid[6]),
    .out_data    (slice_out_data[6]),
    .out_user    (slice_out_user[6]),
    .out_end     (slice_out_end[6]),
    .out_credit  (slice_out_credit[6]),
    .ctl_start   (slice_start),
    .ctl_drain   (slice_drain[6]),
    .ctl_cleared (slice_cleared[6]),
    .ctl_idle    (slice_idle[6]),
    .ctl_drained (slice_drained[6]),
    .ctl_stalls  (slice_stalls[6]),
    .bist_start  (column_bist_start[2]),
    .bist_done   (slice_bist_done[6]),
    .bist_fail   (slice_bist_fail[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[6]),
    .scan_out    (scan_chain[7])
  );

  ce_slice u_slice_7 (
    .clk         (clk),
    .rst_n       (slice_rst_n[7]),
    .in0_valid   (slice_in_valid[0][7]),
    .in0_data    (slice_in_data[0][3]),
    .in0_index   (slice_in_index[0][3]),
    .in0_end     (slice_in_end[0][3]),
    .in0_credit  (slice_in_credit[0][7]),
    .in1_valid   (slice_in_valid[1][7]),
    .in1_data    (slice_in_data[1][3]),
    .in1_index   (slice_in_index[1][3]),
    .in1_end     (slice_in_end[1][3]),
    .in1_credit  (slice_in_credit[1][7]),
    .out_valid   (slice_out_valid[7]),
    .out_data    (slice_out_data[7]),
    .out_user    (slice_out_user[7]),
    .out_end     (slice_out_end[7]),
    .out_credit  (slice_out_credit[7]),
    .ctl_start   (slice_start),
    .ctl_drain   (slice_drain[7]),
    .ctl_cleared (slice_cleared[7]),
    .ctl_idle    (slice_idle[7]),
    .ctl_drained (slice_drained[7]),
    .ctl_stalls  (slice_stalls[7]),
    .bist_start  (column_bist_start[3]),
    .bist_done   (slice_bist_done[7]),
    .bist_fail   (slice_bist_fail[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[7]),
    .scan_out    (scan_chain[8])
  );

endmodule
