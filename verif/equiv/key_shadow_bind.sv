// Key shadow in every bank of the top

bind ce_bank key_shadow u_key_shadow (
  .clk      (clk),
  .bist_en  (bist_en),
  .ram_ce   (u_key.ram_ce),
  .ram_we   (u_key.ram_we),
  .ram_addr (u_key.ram_addr),
  .ram_wd   (u_key.ram_wd),
  .key_mem  (u_key.u_ram.mem),
  .meta_mem (u_meta.u_ram.mem)
);
