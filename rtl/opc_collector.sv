// One operand collector: three sources of 64 bits per lane
module opc_collector
  import opc_pkg::*;
(
  input  logic                       clk,

  input  logic [NSRC*LANES*32-1:0]   low_data,
  input  logic [NSRC*LANES*32-1:0]   high_data,
  input  logic [NSRC*2-1:0]          low_write,
  input  logic [NSRC*2-1:0]          high_write,

  output logic [NSRC*LANES*64-1:0]   operand
);

  localparam int HALVES = 2;
  localparam int HALF_LANES = LANES / HALVES;

  // Source slots
  // The write enables come per half of the slice and the slots hold otherwise.
  always_ff @(posedge clk) begin
    for (int source = 0; source < NSRC; source++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (low_write[HALVES*source + lane / HALF_LANES]) begin
          operand[64*(LANES*source + lane) +: 32] <= low_data[32*(LANES*source + lane) +: 32];
        end
        if (high_write[HALVES*source + lane / HALF_LANES]) begin
          operand[64*(LANES*source + lane) + 32 +: 32] <= high_data[32*(LANES*source + lane) +: 32];
        end
      end
    end
  end

endmodule
