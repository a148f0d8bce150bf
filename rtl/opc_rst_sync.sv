// Reset synchronizer: asserted at once, released on the second clock edge
module opc_rst_sync (
  input  logic clk,
  input  logic arst_n,
  output logic srst_n
);

  logic [1:0] stage;

  // These two flops are the only asynchronous clears outside the TAP, and they stay out of scan.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign srst_n = stage[1];

endmodule
