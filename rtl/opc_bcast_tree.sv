// Test distribution between the control block and the eight slices
//
// BIST commands and table accesses go out, and fail bits and table read data come back,
// through a balanced tree of register stages, so every slice sees the broadcast at
// BCAST_STAGES edges and returns at RET_STAGES edges. The west node (stage 1 out, stages
// 2 and 3 toward slices 0 to 3) sits at the centre of the west half, the middle node
// between the halves and the east node at the centre of the east half. The read-back
// select travels with the broadcast and is used at each node as it arrived there.
module opc_bcast_tree
  import opc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [BCAST_CONTROL_W-1:0]    control_in,
  input  logic [BCAST_DATA_W-1:0]       data_in,
  input  logic [2:0]                    select_in,
  output logic [SLICES-1:0][BCAST_CONTROL_W-1:0] control_out,
  output logic [SLICES-1:0][BCAST_DATA_W-1:0]    data_out,

  input  logic [SLICES-1:0][MACROS-1:0] fail_in,
  input  logic [SLICES-1:0][63:0]       rdata_in,
  output logic [ALL_MACROS-1:0]         fail_out,
  output logic [63:0]                   rdata_out
);

  localparam int HALF = SLICES / 2;

  // Broadcast, stage 1 at the west node
  logic [BCAST_CONTROL_W-1:0] root_control_q;
  logic [BCAST_DATA_W-1:0]    root_data_q;
  logic [2:0]                 root_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_control_q <= '0;
    end else begin
      root_control_q <= control_in;
    end
  end

  always_ff @(posedge clk) begin
    root_data_q <= data_in;
    root_select_q <= select_in;
  end

  // Broadcast, stage 2: beside the west node for the west half, and at the middle for the east
  logic [BCAST_CONTROL_W-1:0] west_hold_control_q;
  logic [BCAST_DATA_W-1:0]    west_hold_data_q;
  logic [1:0]                 west_hold_select_q;
  logic [BCAST_CONTROL_W-1:0] middle_control_q;
  logic [BCAST_DATA_W-1:0]    middle_data_q;
  logic [1:0]                 middle_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_hold_control_q <= '0;
      middle_control_q <= '0;
    end else begin
      west_hold_control_q <= root_control_q;
      middle_control_q <= root_control_q;
    end
  end

  always_ff @(posedge clk) begin
    west_hold_data_q <= root_data_q;
    west_hold_select_q <= root_select_q[1:0];
    middle_data_q <= root_data_q;
    middle_select_q <= root_select_q[1:0];
  end

  // Broadcast, stage 3 at the west and east nodes
  logic [BCAST_CONTROL_W-1:0] west_control_q;
  logic [BCAST_DATA_W-1:0]    west_data_q;
  logic [1:0]                 west_select_q;
  logic [BCAST_CONTROL_W-1:0] east_control_q;
  logic [BCAST_DATA_W-1:0]    east_data_q;
  logic [1:0]                 east_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_control_q <= '0;
      east_control_q <= '0;
    end else begin
      west_control_q <= west_hold_control_q;
      east_control_q <= middle_control_q;
    end
  end

  always_ff @(posedge clk) begin
    west_data_q <= west_hold_data_q;
    west_select_q <= west_hold_select_q;
    east_data_q <= middle_data_q;
    east_select_q <= middle_select_q;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_out
    if (s < HALF) begin : g_west
      assign control_out[s] = west_control_q;
      assign data_out[s] = west_data_q;
    end else begin : g_east
      assign control_out[s] = east_control_q;
      assign data_out[s] = east_data_q;
    end
  end

  // Return, stage 1 at the west and east nodes
  logic [HALF*MACROS-1:0] ret_west_fail_q;
  logic [63:0]            ret_west_rdata_q;
  logic [HALF*MACROS-1:0] ret_east_fail_q;
  logic [63:0]            ret_east_rdata_q;

  always_ff @(posedge clk) begin
    ret_west_fail_q <= fail_in[HALF-1:0];
    ret_west_rdata_q <= rdata_in[west_select_q];
    ret_east_fail_q <= fail_in[SLICES-1:HALF];
    ret_east_rdata_q <= rdata_in[{1'b1, east_select_q}];
  end

  // Return, stage 2: beside the west node for the west half, and at the middle for the east
  logic [HALF*MACROS-1:0] ret_west_hold_fail_q;
  logic [63:0]            ret_west_hold_rdata_q;
  logic [HALF*MACROS-1:0] ret_middle_fail_q;
  logic [63:0]            ret_middle_rdata_q;

  always_ff @(posedge clk) begin
    ret_west_hold_fail_q <= ret_west_fail_q;
    ret_west_hold_rdata_q <= ret_west_rdata_q;
    ret_middle_fail_q <= ret_east_fail_q;
    ret_middle_rdata_q <= ret_east_rdata_q;
  end

  // Return, stage 3 at the west node
  logic [ALL_MACROS-1:0] ret_root_fail_q;
  logic [63:0]           ret_root_rdata_q;

  always_ff @(posedge clk) begin
    ret_root_fail_q <= {ret_middle_fail_q, ret_west_hold_fail_q};
    ret_root_rdata_q <= root_select_q[2] ? ret_middle_rdata_q : ret_west_hold_rdata_q;
  end

  assign fail_out = ret_root_fail_q;
  assign rdata_out = ret_root_rdata_q;

endmodule
