// Slice port rules in every slice of the top

bind ce_slice slice_rules #(
  .SIMULATE (1'b1)
) u_slice_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .in0_valid   (in0_valid),
  .in1_valid   (in1_valid),
  .in0_end     (in0_end),
  .in1_end     (in1_end),
  .ctl_start   (ctl_start),
  .ctl_drain   (ctl_drain),
  .bist_start  (bist_start),
  .bist_done   (bist_done),
  .ctl_cleared (ctl_cleared),
  .ctl_idle    (ctl_idle),
  .out_end     (out_end)
);
