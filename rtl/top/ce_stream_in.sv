// Record input stage

module ce_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  // AXI4-Stream input pins
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Job control
  input  logic         job_start,
  input  logic         ingest,
  input  logic         enable,
  input  logic         abort,
  output logic         ended,

  // Slots toward the hash unit
  output logic         out_valid,
  output logic         out_record,
  output logic         out_last,
  output logic [255:0] out_data,
  input  logic         out_take
);

  logic         ready;
  logic         accept;
  logic         inject;
  logic         ended_next;

  // Pin register and skid register, each a record flag, an end flag and data
  logic         pin_valid;
  logic         pin_record;
  logic         pin_last;
  logic [255:0] pin_data;
  logic         skid_valid;
  logic         skid_record;
  logic         skid_last;
  logic [255:0] skid_data_inverted;
  logic         skid_load;
  logic         pin_valid_next;
  logic         skid_valid_next;
  logic         pin_clk;
  logic         skid_clk;

  // Gate tready with the raw reset so no beat completes as reset takes effect
  assign s_axis_tready = ready & rst_pin_n;

  // Accept a beat while tready is high
  assign accept = s_axis_tvalid && ready;

  // Push an end slot for a disabled input or on abort, as if tlast had come.
  // It goes in only while the skid register is empty and the pin register is
  // empty or hands its slot on, so that it never replaces an accepted beat.
  assign inject = ingest && !ended && (abort || !enable) && !accept && !skid_valid && (!pin_valid || out_take);

  // The skid register is in use only while the pin register also holds a slot
  assign skid_load       = accept && pin_valid && !out_take;
  assign skid_valid_next = skid_load || (skid_valid && !out_take);
  assign pin_valid_next  = accept || inject || (pin_valid && !(out_take && !skid_valid));
  assign ended_next      = !job_start && (ended || (accept && s_axis_tlast) || inject);

  // Oldest slot first
  assign out_valid  = pin_valid;
  assign out_record = skid_valid ? skid_record : pin_record;
  assign out_last   = skid_valid ? skid_last : pin_last;
  assign out_data   = skid_valid ? ~skid_data_inverted : pin_data;

  // Data registers. The skid register stores the record inverted, so that
  // it takes the inverted output of the kit's pin flip-flops directly.
  ce_clkgate u_gate_pin (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  ce_clkgate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= s_axis_tdata;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_inverted <= ~pin_data;
  end

  // Slot flags and tready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid   <= 1'b0;
      pin_record  <= 1'b0;
      pin_last    <= 1'b0;
      skid_valid  <= 1'b0;
      skid_record <= 1'b0;
      skid_last   <= 1'b0;
      ended       <= 1'b0;
      ready       <= 1'b0;
    end else begin
      pin_valid  <= pin_valid_next;
      skid_valid <= skid_valid_next;
      ended      <= ended_next;
      if (accept || inject) begin
        pin_record <= accept;
        pin_last   <= inject || s_axis_tlast;
      end
      if (skid_load) begin
        skid_record <= pin_record;
        skid_last   <= pin_last;
      end
      ready <= ingest && enable && !abort && !ended_next && !skid_valid_next;
    end
  end

endmodule
