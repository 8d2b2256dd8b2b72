// Slice port rules of the top

// The rules follow one job at the slice ports. Records come only once the
// slice has dropped and raised ctl_cleared after its start, and never after
// the input's end marker. The drain comes once, after ctl_idle has been seen
// in that window, and a new start only after the drain's out_end. BIST runs
// only between jobs, bist_start falls only after bist_done, and no start
// comes while bist_start is high.
// With SIMULATE at 0 the rules are assumptions of a proof, which opens with
// a reset of three cycles and has no other. With SIMULATE at 1 a broken rule
// stops the run. RECORD_RULE or DRAIN_RULE at 0 drops that rule, for the
// cases that must fail.
module slice_rules #(
  parameter bit SIMULATE = 1'b0,
  parameter bit RECORD_RULE = 1'b1,
  parameter bit DRAIN_RULE = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in0_valid,
  input  logic       in1_valid,
  input  logic       in0_end,
  input  logic       in1_end,
  input  logic       ctl_start,
  input  logic       ctl_drain,
  input  logic       bist_start,
  input  logic       bist_done,
  input  logic       ctl_cleared,
  input  logic       ctl_idle,
  input  logic       out_end,
  output logic       began,
  output logic       ingest,
  output logic       ingest_idle,
  output logic       drain_sent,
  output logic       drain_done,
  output logic [1:0] end_seen
);

  logic       cleared_low = 1'b0;
  logic       bist_prev = 1'b0;
  logic [1:0] bist_age = 2'd0;
  logic       bist_finished = 1'b0;
  logic       record_ok;
  logic       drain_ok;
  logic       start_ok;
  logic       bist_ok;

  initial begin
    began = 1'b0;
    ingest_idle = 1'b0;
    drain_sent = 1'b0;
    drain_done = 1'b0;
    end_seen = 2'b00;
  end

  // Follow the job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      began <= 1'b0;
      cleared_low <= 1'b0;
      ingest_idle <= 1'b0;
      drain_sent <= 1'b0;
      drain_done <= 1'b0;
      end_seen <= 2'b00;
    end else if (ctl_start) begin
      began <= 1'b1;
      cleared_low <= 1'b0;
      ingest_idle <= 1'b0;
      drain_sent <= 1'b0;
      drain_done <= 1'b0;
      end_seen <= 2'b00;
    end else begin
      if (!ctl_cleared) begin
        cleared_low <= 1'b1;
      end
      if (ingest && ctl_idle) begin
        ingest_idle <= 1'b1;
      end
      if (ctl_drain) begin
        drain_sent <= 1'b1;
      end
      if (drain_sent && out_end) begin
        drain_done <= 1'b1;
      end
      end_seen <= end_seen | {in1_end, in0_end};
    end
  end

  // Follow a BIST run
  // bist_done still shows the last run for two cycles after bist_start
  // rises again, so it counts only from the third cycle of a run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_prev <= 1'b0;
      bist_age <= 2'd0;
      bist_finished <= 1'b0;
    end else begin
      bist_prev <= bist_start;
      if (!bist_start) begin
        bist_age <= 2'd0;
        bist_finished <= 1'b0;
      end else begin
        if (bist_age != 2'd3) begin
          bist_age <= bist_age + 2'd1;
        end
        if (bist_done && bist_age == 2'd3) begin
          bist_finished <= 1'b1;
        end
      end
    end
  end

  assign ingest = began && cleared_low && ctl_cleared;

  // Apply the rules
  assign record_ok = !RECORD_RULE
                  || ((!in0_valid || (ingest && !ctl_start && !end_seen[0]))
                      && (!in1_valid || (ingest && !ctl_start && !end_seen[1])));
  assign drain_ok = !DRAIN_RULE || !ctl_drain || (ingest_idle && !drain_sent);
  assign start_ok = !ctl_start || ((!began || drain_done) && !bist_start);
  assign bist_ok = (!bist_start || !began || drain_done) && (bist_start || !bist_prev || bist_finished);

  // Keep the simulation checks from the proof's reader, which takes no final block
`ifndef FORMAL
  if (SIMULATE) begin : gen_check
    int records = 0;
    int drains = 0;
    int starts = 0;
    int bists = 0;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        records <= records + int'(in0_valid) + int'(in1_valid);
        drains <= drains + int'(ctl_drain);
        starts <= starts + int'(ctl_start);
        bists <= bists + int'(bist_start);
        if (!record_ok) begin
          $display("slice rules: %m: record outside the ingest window at %0t", $time);
          $fatal(1, "slice rules broken");
        end
        if (!drain_ok) begin
          $display("slice rules: %m: drain before an idle slice or a second drain at %0t", $time);
          $fatal(1, "slice rules broken");
        end
        if (!start_ok) begin
          $display("slice rules: %m: start before the drain has ended or during BIST at %0t", $time);
          $fatal(1, "slice rules broken");
        end
        if (!bist_ok) begin
          $display("slice rules: %m: BIST during a job or stopped before done at %0t", $time);
          $fatal(1, "slice rules broken");
        end
      end
    end

    final begin
      $display("slice rules: %m: %0d records, %0d drains, %0d starts and %0d BIST cycles checked", records, drains, starts,
               bists);
    end
  end
`endif

  if (!SIMULATE) begin : gen_assume
    logic [1:0] age = 2'd0;

    // Reset for the first three cycles only
    always_ff @(posedge clk) begin
      if (age != 2'd3) begin
        age <= age + 2'd1;
      end
    end

    always_comb begin
      assume (rst_n == (age == 2'd3));
      assume (record_ok);
      assume (drain_ok);
      assume (start_ok);
      assume (bist_ok);
    end
  end

endmodule
