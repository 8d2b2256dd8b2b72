// Register port data phase flag at the hresetn release

module bus_reset_hold (
  input  logic       hclk,
  input  logic       rst_pin_n,
  input  logic       hsel,
  input  logic [1:0] htrans,
  input  logic       take,
  input  logic       data_valid
);

  logic started = 1'b0;
  logic reset_before;

  // Remember whether hresetn was low at the last edge
  always_ff @(posedge hclk) begin
    started      <= 1'b1;
    reset_before <= !rst_pin_n;
  end

`ifndef BUS_ACTIVE_IN_RESET
  // Keep the bus IDLE while hresetn is low
  always_comb begin
    if (!rst_pin_n) begin
      assume (!(hsel && htrans[1]));
    end
  end
`endif

  // Check that the flag and the take are 0 after an edge in reset, so that
  // a hold race at the release edge cannot change what the flag takes
  always_comb begin
    if (started && reset_before) begin
      assert (!data_valid);
    end
    if (started && reset_before && !rst_pin_n) begin
      assert (!take);
    end
  end

endmodule

bind ce_regs bus_reset_hold u_bus_reset_hold (
  .hclk       (hclk),
  .rst_pin_n  (rst_pin_n),
  .hsel       (hsel),
  .htrans     (htrans),
  .take       (take),
  .data_valid (data_valid)
);
