// Job control and arbiter

module ce_job (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Crossings from the register port and the TAP
  input  logic             start_request,
  input  logic [31:0]      start_seed,
  input  logic [1:0]       start_enable,
  output logic             start_acknowledge,
  output logic             start_lost,
  input  logic             abort_request,
  output logic             abort_acknowledge,
  output logic             abort_lost,
  input  logic             snapshot_request,
  output logic             snapshot_acknowledge,
  output logic             snapshot_lost,
  input  logic             bist_request,
  output logic             bist_acknowledge,
  output logic             bist_lost,
  output logic             bist_refused,

  // Status copy, held while the snapshot is acknowledged
  output logic [13:0]      snap_status,
  output logic [31:0]      snap_rec_in,
  output logic [31:0]      snap_rec_drop,
  output logic [31:0]      snap_rec_out,
  output logic [31:0]      snap_rec_unres,
  output logic [31:0]      snap_job_cycles,
  output logic [7:0][15:0] snap_stalls,
  output logic [63:0]      snap_bist_fail,

  // Core units
  output logic [31:0]      seed,
  output logic [1:0]       enable,
  output logic             job_start,
  output logic             ingest,
  output logic             abort,
  input  logic [1:0]       input_ended,
  input  logic [1:0]       kept,
  input  logic [1:0]       dropped,
  output logic             drain_go,
  input  logic             beat_sent,
  input  logic             unresolved_sent,
  input  logic             finished,
  output logic             mbist_start,
  input  logic             mbist_finished,
  input  logic [63:0]      mbist_fail,

  // Slice controls
  output logic             slice_start,
  input  logic [7:0]       slice_cleared,
  input  logic [7:0]       slice_idle,
  input  logic [7:0][15:0] slice_stalls
);

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_CLEAR  = 2'd1;
  localparam logic [1:0] PHASE_INGEST = 2'd2;
  localparam logic [1:0] PHASE_DRAIN  = 2'd3;

  function automatic logic [31:0] saturate_add (
    input logic [31:0] count,
    input logic [1:0]  step
  );
    logic [32:0] sum;
    sum = {1'b0, count} + {31'd0, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  logic        start_accept;
  logic        abort_accept;
  logic        snapshot_accept;
  logic        bist_accept;
  logic        grant_start;
  logic        grant_bist;
  logic        bist_answer;
  logic        bist_refuse;
  logic        inputs_ended;

  logic [1:0]  phase;
  logic [3:0]  clear_wait;
  logic        done;
  logic [1:0]  done_count;
  logic        aborted;
  logic        bist_busy;
  logic        bist_done;
  logic [1:0]  bist_count;
  logic        snapshot_first;
  logic        start_refused;
  logic [7:0]  cleared;
  logic [7:0]  idle;
  logic [7:0]  idle_late;
  logic [31:0] rec_in;
  logic [31:0] rec_drop;
  logic [31:0] rec_out;
  logic [31:0] rec_unres;
  logic [31:0] job_cycles;
  logic        snapshot_clk;

  // Request receivers
  ce_req_receive u_receive_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (start_request),
    .answer      (1'b1),
    .accept      (start_accept),
    .acknowledge (start_acknowledge),
    .lost        (start_lost)
  );

  ce_req_receive u_receive_abort (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (abort_request),
    .answer      (1'b1),
    .accept      (abort_accept),
    .acknowledge (abort_acknowledge),
    .lost        (abort_lost)
  );

  ce_req_receive u_receive_snapshot (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (snapshot_request),
    .answer      (1'b1),
    .accept      (snapshot_accept),
    .acknowledge (snapshot_acknowledge),
    .lost        (snapshot_lost)
  );

  ce_req_receive u_receive_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (bist_request),
    .answer      (bist_answer),
    .accept      (bist_accept),
    .acknowledge (bist_acknowledge),
    .lost        (bist_lost)
  );

  // Grant the macros to a job or to BIST, and let a START win a tie
  assign grant_start  = start_accept && phase == PHASE_IDLE && !bist_busy;
  assign grant_bist   = bist_accept && phase == PHASE_IDLE && !bist_busy && !start_accept;
  assign inputs_ended = (input_ended[0] || !enable[0]) && (input_ended[1] || !enable[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase              <= PHASE_IDLE;
      clear_wait         <= 4'd0;
      seed               <= 32'd0;
      enable             <= 2'd0;
      job_start          <= 1'b0;
      slice_start        <= 1'b0;
      drain_go           <= 1'b0;
      abort              <= 1'b0;
      done               <= 1'b0;
      done_count         <= 2'd0;
      aborted            <= 1'b0;
      start_refused      <= 1'b0;
      bist_busy          <= 1'b0;
      bist_done          <= 1'b0;
      bist_count         <= 2'd0;
      snapshot_first     <= 1'b1;
      bist_refuse        <= 1'b0;
      bist_refused       <= 1'b0;
      mbist_start        <= 1'b0;
      cleared            <= '0;
      idle               <= '0;
      idle_late          <= '0;
    end else begin
      job_start   <= grant_start;
      slice_start <= grant_start;
      drain_go    <= 1'b0;
      mbist_start <= grant_bist;
      bist_refuse <= bist_accept && !grant_bist;
      cleared     <= slice_cleared;
      idle        <= slice_idle;
      idle_late   <= idle;

      // Mark the first snapshot after this reset, so that the register port
      // starts its count comparison anew even when it did not see the reset
      if (snapshot_accept) begin
        snapshot_first <= 1'b0;
      end

      // Take the seed and enables with the grant
      if (grant_start) begin
        phase         <= PHASE_CLEAR;
        clear_wait    <= 4'd0;
        seed          <= start_seed;
        enable        <= start_enable;
        abort         <= 1'b0;
        done          <= 1'b0;
        aborted       <= 1'b0;
        start_refused <= 1'b0;
      end else if (start_accept) begin
        start_refused <= 1'b1;
      end

      // Wait out the delay of the slices' cleared flags before trusting them
      if (phase == PHASE_CLEAR) begin
        if (clear_wait != 4'd15) begin
          clear_wait <= clear_wait + 4'd1;
        end else if (cleared == 8'hFF) begin
          phase <= PHASE_INGEST;
        end
      end

      // Idle in every slice means both end markers and every record have arrived
      if (phase == PHASE_INGEST && idle_late == 8'hFF) begin
        phase    <= PHASE_DRAIN;
        drain_go <= 1'b1;
      end

      // Count job ends as well, because the next grant clears done, possibly
      // before any status copy has shown it to the register port
      if (phase == PHASE_DRAIN && finished) begin
        phase      <= PHASE_IDLE;
        done       <= 1'b1;
        done_count <= done_count + 2'd1;
      end

      // An abort counts only while an enabled input has yet to end
      if (abort_accept && (phase == PHASE_CLEAR || phase == PHASE_INGEST) && !inputs_ended) begin
        abort   <= 1'b1;
        aborted <= 1'b1;
      end

      // Memory BIST
      if (grant_bist) begin
        bist_busy          <= 1'b1;
        bist_refused       <= 1'b0;
      end else if (bist_accept) begin
        bist_refused       <= 1'b1;
      end
      // Count finished runs, so that the register port sees each one although
      // bist_done stays set until the core reset
      if (mbist_finished) begin
        bist_busy  <= 1'b0;
        bist_done  <= 1'b1;
        bist_count <= bist_count + 2'd1;
      end
    end
  end

  assign ingest      = phase == PHASE_INGEST;
  assign bist_answer = bist_refuse || mbist_finished;

  // Counters, cleared by the grant and saturating
  always_ff @(posedge clk) begin
    if (!rst_n || grant_start) begin
      rec_in     <= 32'd0;
      rec_drop   <= 32'd0;
      rec_out    <= 32'd0;
      rec_unres  <= 32'd0;
      job_cycles <= 32'd0;
    end else begin
      rec_in    <= saturate_add(rec_in, {1'b0, kept[0]} + {1'b0, kept[1]});
      rec_drop  <= saturate_add(rec_drop, {1'b0, dropped[0]} + {1'b0, dropped[1]});
      rec_out   <= saturate_add(rec_out, {1'b0, beat_sent});
      rec_unres <= saturate_add(rec_unres, {1'b0, unresolved_sent});
      if (phase != PHASE_IDLE) begin
        job_cycles <= saturate_add(job_cycles, 2'd1);
      end
    end
  end

  // Copy the status for the register port on each snapshot request. The
  // copy needs no reset, since it is acknowledged only once loaded, and the
  // stall counts are sampled straight from the slice ports.
  ce_clkgate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_accept),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_status     <= {snapshot_first, done_count, bist_count, phase, bist_refused, start_refused, bist_done, bist_busy, aborted,
                        done, phase != PHASE_IDLE};
    snap_rec_in     <= rec_in;
    snap_rec_drop   <= rec_drop;
    snap_rec_out    <= rec_out;
    snap_rec_unres  <= rec_unres;
    snap_job_cycles <= job_cycles;
    snap_stalls     <= slice_stalls;
    snap_bist_fail  <= mbist_fail;
  end

endmodule
