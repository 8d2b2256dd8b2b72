// Memory BIST sequencer

module ce_mbist_ctl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  output logic            finished,
  output logic [63:0]     result,

  // Slice BIST engines
  output logic            slice_start,
  input  logic [7:0]      slice_done,
  input  logic [7:0][7:0] slice_fail
);

  logic [7:0]      done;
  logic [3:0]      settle;
  logic            stopping;

  // Hold bist_start until every engine has finished, then take the flags
  // straight from the slice ports, where they stay until the next run. The
  // done flags are ignored for a few cycles after the start, until the
  // slices have seen it. The start travels east a column a cycle, so the
  // run is reported finished only once its fall has reached column 3, and
  // no slice then sees ctl_start while its bist_start is still high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_start <= 1'b0;
      stopping    <= 1'b0;
      finished    <= 1'b0;
      result      <= '0;
      done        <= '0;
      settle      <= 4'd0;
    end else begin
      done     <= slice_done;
      finished <= 1'b0;
      if (start) begin
        slice_start <= 1'b1;
        settle      <= 4'd0;
      end else if (slice_start) begin
        if (settle != 4'd15) begin
          settle <= settle + 4'd1;
        end else if (done == 8'hFF) begin
          slice_start <= 1'b0;
          stopping    <= 1'b1;
          settle      <= 4'd0;
          result      <= slice_fail;
        end
      end else if (stopping) begin
        // Wait out the four column registers
        if (settle == 4'd4) begin
          stopping <= 1'b0;
          finished <= 1'b1;
        end else begin
          settle <= settle + 4'd1;
        end
      end
    end
  end

endmodule
