// Synchronous core reset, copied to the middle of the top and on to each slice
module opc_rst_pipe
  import opc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              top_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  // One flop per slice, placed at its north edge. Synthesis must keep these equal flops
  // apart, or a single flop drives all eight slices across the long axis.
  always_ff @(posedge clk) begin
    top_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{top_rst_n}};
  end

endmodule
