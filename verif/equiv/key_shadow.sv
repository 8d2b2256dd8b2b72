// Key macro with its chip enable held high

// The shadow takes every write that the macro would take with ce_in at 1,
// as top mutant 13 makes it, and is compared with the macro at each read
// of the design. A key may differ only on a line whose metadata type is free
// (0), and never under BIST. With +shadow_strict a free line is no excuse,
// and a run of two jobs fails at the first probe of a line that the second
// clear freed, since the clear writes the slot's key to every line.
module key_shadow (
  input logic         clk,
  input logic         bist_en,
  input logic         ram_ce,
  input logic         ram_we,
  input logic [7:0]   ram_addr,
  input logic [127:0] ram_wd,
  input logic [127:0] key_mem [256],
  input logic [127:0] meta_mem [256]
);

  logic [127:0] shadow [256];
  bit           started = 1'b0;
  bit           strict = 1'b0;
  int           reads = 0;
  int           free_reads = 0;
  int           extra_writes = 0;
  int           changed = 0;

  initial begin
    strict = $test$plusargs("shadow_strict");
  end

  always @(posedge clk) begin
    // Start from the macro's own content
    if (!started) begin
      for (int word = 0; word < 256; word++) begin
        shadow[word] = key_mem[word];
      end
      started = 1'b1;
    end

    // Compare at each read of the design
    if (ram_ce && !ram_we) begin
      reads <= reads + 1;
      if (shadow[ram_addr] != key_mem[ram_addr]) begin
        if (!strict && !bist_en && meta_mem[ram_addr][63:56] == 8'h00) begin
          free_reads <= free_reads + 1;
        end else begin
          $display("key shadow: %m: line %0d reads %h, with ce_in at 1 %h, type %h, bist %0d at %0t", ram_addr,
                   key_mem[ram_addr], shadow[ram_addr], meta_mem[ram_addr][63:56], bist_en, $time);
          $fatal(1, "key shadow differs");
        end
      end
    end

    // Take the writes of a macro that is always on
    if (ram_we) begin
      if (!ram_ce) begin
        extra_writes <= extra_writes + 1;
        if (shadow[ram_addr] != ram_wd) begin
          changed <= changed + 1;
        end
      end
      shadow[ram_addr] = ram_wd;
    end
  end

  final begin
    $display("key shadow: %m: %0d reads, %0d of a free line with another key, %0d extra writes, %0d of them changed a key",
             reads, free_reads, extra_writes, changed);
  end

endmodule
