// Slice state over a job under the port rules

// Terms 14 to 17 are what the mutant proofs take: no record in either input
// FIFO, no walk and no probe while the slice clears, drains or runs BIST,
// and no BIST engine running without bist_en. The others relate the slice
// to the port rules, cycle by cycle, so that the whole is inductive.
module slice_job_invariant (
  input  logic       exposed_clearing,
  input  logic       exposed_draining,
  input  logic       exposed_start_q,
  input  logic       exposed_drain_q,
  input  logic [1:0] exposed_in_valid_q,
  input  logic [1:0] exposed_in_end_q,
  input  logic [1:0] exposed_u_ingress_end_held,
  input  logic [3:0] exposed_u_ingress_gen_input_0_u_fifo_count,
  input  logic [3:0] exposed_u_ingress_gen_input_1_u_fifo_count,
  input  logic [2:0] exposed_u_probe_u_walk_count,
  input  logic       exposed_u_probe_p1_valid,
  input  logic       exposed_u_probe_p2_valid,
  input  logic       exposed_u_probe_p3_valid,
  input  logic       exposed_bist_q,
  input  logic       exposed_u_mbist_running,
  input  logic       ctl_cleared,
  input  logic       ctl_idle,
  input  logic       out_end,
  input  logic       rules_began,
  input  logic       rules_ingest,
  input  logic       rules_ingest_idle,
  input  logic       rules_drain_sent,
  input  logic       rules_drain_done,
  input  logic [1:0] rules_end_seen,
  output logic       holds
);

  logic clearing;
  logic draining;
  logic start_q;
  logic drain_q;
  logic fifos_empty;
  logic loop_empty;
  logic empty;
  logic ended;
  logic [17:0] term;

  assign clearing = exposed_clearing;
  assign draining = exposed_draining;
  assign start_q = exposed_start_q;
  assign drain_q = exposed_drain_q;
  assign fifos_empty = exposed_u_ingress_gen_input_0_u_fifo_count == 4'd0
                    && exposed_u_ingress_gen_input_1_u_fifo_count == 4'd0;
  assign loop_empty = exposed_u_probe_u_walk_count == 3'd0 && !exposed_u_probe_p1_valid && !exposed_u_probe_p2_valid
                   && !exposed_u_probe_p3_valid;
  assign empty = fifos_empty && loop_empty && exposed_in_valid_q == 2'b00;
  assign ended = rules_end_seen == 2'b11;

  // Relate the clear and the start to the ingest window
  assign term[0] = !clearing || !ctl_cleared;
  assign term[1] = !start_q || !rules_ingest;
  assign term[2] = !rules_ingest || (!clearing && !start_q);

  // Relate end markers in the slice to those seen at the ports
  assign term[3] = !exposed_u_ingress_end_held[0] || rules_end_seen[0] || start_q;
  assign term[4] = !exposed_u_ingress_end_held[1] || rules_end_seen[1] || start_q;
  assign term[5] = !exposed_in_end_q[0] || rules_end_seen[0] || start_q;
  assign term[6] = !exposed_in_end_q[1] || rules_end_seen[1] || start_q;

  // Relate an idle slice, the drain and its end to the rules
  assign term[7] = !(ctl_idle && rules_ingest) || (exposed_u_ingress_end_held == 2'b11 && empty && !clearing && !start_q);
  assign term[8] = !rules_ingest_idle || (empty && ended && rules_ingest);
  assign term[9] = !rules_drain_sent || rules_ingest_idle;
  assign term[10] = !out_end || (empty && ended && rules_drain_sent && !rules_drain_done && !draining && !drain_q);
  assign term[11] = !rules_drain_done || (empty && ended && rules_drain_sent && !clearing && !draining && !drain_q
                                          && !start_q);
  assign term[12] = rules_began || (empty && !clearing && !draining && !start_q && !drain_q && !rules_drain_sent);
  assign term[13] = exposed_in_valid_q == 2'b00
                 || (rules_ingest && !clearing && !start_q && !draining && !drain_q && !rules_ingest_idle);

  // Keep the loop empty while the slice clears, drains or runs BIST
  assign term[14] = !(clearing || start_q) || empty;
  assign term[15] = !(draining || drain_q) || (empty && ended && rules_drain_sent && !rules_drain_done);
  assign term[16] = !exposed_bist_q || (empty && !clearing && !draining && !start_q && !drain_q
                                        && (!rules_began || rules_drain_done));

  // Keep the BIST engine running only under bist_en
  assign term[17] = !exposed_u_mbist_running || exposed_bist_q;

  assign holds = &term;

endmodule
