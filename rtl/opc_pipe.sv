// Register stages for the buses between the control block and the slices
module opc_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  // Data stages have no reset, so rst_n is unread in them
  // verilator lint_off UNUSEDSIGNAL
  input  logic             rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES+1];

  assign stage[0] = d;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    if (RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage[i+1] <= '0;
        end else begin
          stage[i+1] <= stage[i];
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        stage[i+1] <= stage[i];
      end
    end
  end

  assign q = stage[STAGES];

endmodule
