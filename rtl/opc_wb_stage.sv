// Writeback W0 data and lane mask, placed above their slice
module opc_wb_stage
  import opc_pkg::*;
(
  input  logic                 clk,
  input  logic [LANES-1:0]     wb_mask,
  input  logic [LANES*64-1:0]  wb_data,
  output logic [LANES-1:0]     w0_mask,
  output logic [LANES*64-1:0]  w0_data
);

  // Loaded every cycle, because the slice qualifies them with the W0 valid from the middle
  always_ff @(posedge clk) begin
    w0_mask <= wb_mask;
    w0_data <= wb_data;
  end

endmodule
