// Table SRAM simulation model

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  bit           faulty;
  bit           disturbed;

  // Drop escapes and spaces from a hierarchical name
  // RTL and flattened netlists then name a macro alike, for example
  // u_slice_6.gen_bank[2].u_bank.u_meta.u_ram.
  function automatic string plain_path(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "/") begin
        result = {result, "."};
      end else if (text[i] != "\\" && text[i] != " ") begin
        result = {result, text.substr(i, i)};
      end
    end
    return result;
  endfunction

  // Pick the faulty macro
  // With +fault_macro=N, macro k of bank b of slice s with fail bit
  // N = 8*s + 2*b + k reads bit 0 of an all-ones word as 0. Only the March
  // test's all-ones words meet this pattern-sensitive fault; records do not.
  initial begin : pick_fault
    int    bit_number;
    string here;
    string wanted;
    faulty = 0;
    if ($value$plusargs("fault_macro=%d", bit_number)) begin
      here = plain_path($sformatf("%m"));
      wanted = $sformatf("u_slice_%0d.gen_bank[%0d].u_bank.%s.u_ram.pick_fault", bit_number / 8, (bit_number % 8) / 2,
                         bit_number % 2 == 0 ? "u_key" : "u_meta");
      if (here.len() >= wanted.len()) begin
        faulty = here.substr(here.len() - wanted.len(), here.len() - 1) == wanted;
      end
      if (faulty) begin
        $display("fakeram_256x128: %s reads bit 0 of an all-ones word as 0", here);
      end
    end
  end

  // Pick the disturbed macros
  // With +disturb_bank=B, the key macro of bank B of every slice has a
  // deceptive read-destructive fault: a read of an all-zero word returns
  // it correctly and then sets bit 0 of the stored word. March C- never
  // reads a word again after such a read without writing it first.
  initial begin : pick_disturb
    int    bank;
    string here;
    string wanted;
    disturbed = 0;
    if ($value$plusargs("disturb_bank=%d", bank)) begin
      here = plain_path($sformatf("%m"));
      wanted = $sformatf("gen_bank[%0d].u_bank.u_key.u_ram.pick_disturb", bank);
      if (here.len() >= wanted.len()) begin
        disturbed = here.substr(here.len() - wanted.len(), here.len() - 1) == wanted;
      end
      if (disturbed) begin
        $display("fakeram_256x128: %s sets bit 0 of an all-zero word when it is read", here);
      end
    end
  end

  // Read the old word and store the new one on the same edge
  // As in the kit's model, with its write corrected: an unknown write
  // enable or address spoils the whole array, and a cycle without chip
  // enable leaves the read data unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end else if (disturbed && mem[addr_in] == '0) begin
        mem[addr_in] <= 128'd1;
      end
      rd_out <= (faulty && mem[addr_in] == '1) ? {mem[addr_in][127:1], 1'b0} : mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
