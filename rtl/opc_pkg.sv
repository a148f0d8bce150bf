// Sizes, codes and fixed latencies shared by both levels
// Each level leaves some of these unused
/* verilator lint_off UNUSEDPARAM */
package opc_pkg;

  // Sizing: lanes per slice, accepted 2 to 4
  localparam int LANES = 4;
  localparam int SLICES = 8;
  localparam int WARP = SLICES * LANES;

  // Register file
  localparam int NREGS = 512;
  localparam int REG_W = 9;
  localparam int BANKS = 4;
  localparam int ENTRY_W = 7;
  localparam int RF_PER_BANK = LANES / 2;
  localparam int MACROS = BANKS * RF_PER_BANK + 1;
  localparam int ALL_MACROS = SLICES * MACROS;

  // Instructions
  localparam int TAG_W = 6;
  localparam int NSRC = 3;
  localparam int NCOLL = 3;
  localparam int NSLOT = NCOLL * NSRC;
  localparam int PEND_DEPTH = 4;

  localparam logic [1:0] KIND_FP32 = 2'd0;
  localparam logic [1:0] KIND_FP64 = 2'd1;
  localparam logic [1:0] KIND_SFU = 2'd2;

  localparam logic [2:0] FUNC_RCP = 3'd0;
  localparam logic [2:0] FUNC_RSQ = 3'd1;
  localparam logic [2:0] FUNC_LOG2 = 3'd2;
  localparam logic [2:0] FUNC_EXP2 = 3'd3;
  localparam logic [2:0] FUNC_SIN = 3'd4;
  localparam logic [2:0] FUNC_COS = 3'd5;

  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  // Crossbar slot operations
  localparam logic [2:0] XB_HOLD = 3'd0;
  localparam logic [2:0] XB_SINGLE = 3'd1;
  localparam logic [2:0] XB_PAIR_LO = 3'd2;
  localparam logic [2:0] XB_PAIR_HI = 3'd3;
  localparam logic [2:0] XB_PAIR = 3'd4;
  localparam logic [2:0] XB_ZERO = 3'd5;

  // BIST data patterns
  localparam logic [1:0] PAT_ZERO = 2'd0;
  localparam logic [1:0] PAT_ONES = 2'd1;
  localparam logic [1:0] PAT_ALT = 2'd2;
  localparam logic [1:0] PAT_ALT_INV = 2'd3;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_PORTS = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // Test distribution tree between the west-end control block and the slices: stages each
  // way, and the registers that the handshake levels with the scheduler pass at its west node
  localparam int BCAST_STAGES = 3;
  localparam int RET_STAGES = 3;
  localparam int HANDSHAKE_STAGES = 1;
  localparam int TBL_RD_LAT = BCAST_STAGES + RET_STAGES + 4;
  localparam int BCAST_CONTROL_W = 7;
  localparam int BCAST_DATA_W = 86;

  // Special-function unit: capture edge to first table read, and capture to result
  localparam int SFU_TBL_OFFSET = 3;
  localparam int SFU_LAT = LANES + 8;

endpackage
/* verilator lint_on UNUSEDPARAM */
