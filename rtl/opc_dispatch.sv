// Dispatch: collector select into the south output registers or the special-function unit
//
// The dispatch command is registered at the pins with the grants and delayed
// until the collector's last slot write has landed. One edge earlier it is
// decoded into a one-hot collector select per half of the slice, so that the
// output registers see a three-way AND-OR. A special-function instruction goes
// to the unit instead, which captures the low word of source 0 at that edge,
// and the operand outputs keep their last values.
module opc_dispatch
  import opc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             dsp_valid,
  input  logic [1:0]                       dsp_coll,
  input  logic [1:0]                       dsp_kind,
  input  logic [2:0]                       dsp_func,
  input  logic [TAG_W-1:0]                 dsp_tag,
  input  logic [REG_W-1:0]                 dsp_dst,
  input  logic [LANES-1:0]                 dsp_mask,

  input  logic [NCOLL*NSRC*LANES*64-1:0]   operand,

  output logic                             opd_valid,
  output logic [TAG_W-1:0]                 opd_tag,
  output logic [1:0]                       opd_kind,
  output logic [REG_W-1:0]                 opd_dst,
  output logic [LANES-1:0]                 opd_mask,
  output logic [LANES*64-1:0]              opd_a,
  output logic [LANES*64-1:0]              opd_b,
  output logic [LANES*64-1:0]              opd_c,

  output logic                             sfu_in_valid,
  output logic [2:0]                       sfu_in_func,
  output logic [TAG_W-1:0]                 sfu_in_tag,
  output logic [REG_W-1:0]                 sfu_in_dst,
  output logic [LANES-1:0]                 sfu_in_mask,
  output logic [LANES*32-1:0]              sfu_in_arg
);

  localparam int HALVES = 2;
  localparam int HALF_LANES = LANES / HALVES;

  typedef struct packed {
    logic [1:0]       kind;
    logic [2:0]       func;
    logic [TAG_W-1:0] tag;
    logic [REG_W-1:0] dst;
    logic [LANES-1:0] mask;
  } command_t;

  logic       valid_pin;
  logic       valid_macro;
  logic       valid_data;
  logic [1:0] coll_pin;
  logic [1:0] coll_macro;
  logic [1:0] coll_data;
  command_t   command_pin;
  command_t   command_macro;
  command_t   command_data;
  command_t   command_slot;

  logic [HALVES-1:0][NCOLL-1:0] select;
  logic                         operand_load;
  logic [NSRC*LANES*64-1:0]     selected;

  // E2 to E4 command registers
  // Stages are named after what the read path does at the same edge: pin (E2),
  // macro (E3), data (E4) and slot (E5).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      valid_macro <= 1'b0;
      valid_data <= 1'b0;
    end else begin
      valid_pin <= dsp_valid;
      valid_macro <= valid_pin;
      valid_data <= valid_macro;
    end
  end

  always_ff @(posedge clk) begin
    coll_pin <= dsp_coll;
    coll_macro <= coll_pin;
    coll_data <= coll_macro;
    command_pin <= {dsp_kind, dsp_func, dsp_tag, dsp_dst, dsp_mask};
    command_macro <= command_pin;
    command_data <= command_macro;
    command_slot <= command_data;
  end

  // E5 collector select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      operand_load <= 1'b0;
      sfu_in_valid <= 1'b0;
    end else begin
      for (int half = 0; half < HALVES; half++) begin
        for (int coll = 0; coll < NCOLL; coll++) begin
          select[half][coll] <= valid_data && (coll_data == 2'(coll));
        end
      end
      operand_load <= valid_data && (command_data.kind != KIND_SFU);
      sfu_in_valid <= valid_data && (command_data.kind == KIND_SFU);
    end
  end

  always_comb begin
    for (int source = 0; source < NSRC; source++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [63:0] word;
        word = '0;
        for (int coll = 0; coll < NCOLL; coll++) begin
          word = word | ({64{select[lane / HALF_LANES][coll]}} & operand[64*(LANES*(NSRC*coll + source) + lane) +: 64]);
        end
        selected[64*(LANES*source + lane) +: 64] = word;
      end
    end
  end

  // E6 operand registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opd_valid <= 1'b0;
      opd_tag <= '0;
      opd_kind <= '0;
      opd_dst <= '0;
      opd_mask <= '0;
    end else begin
      opd_valid <= operand_load;
      if (operand_load) begin
        opd_tag <= command_slot.tag;
        opd_kind <= command_slot.kind;
        opd_dst <= command_slot.dst;
        opd_mask <= command_slot.mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_load) begin
      opd_a <= selected[0 +: LANES*64];
      opd_b <= selected[LANES*64 +: LANES*64];
      opd_c <= selected[2*LANES*64 +: LANES*64];
    end
  end

  // Special-function capture
  // The unit registers these at the E6 edge itself and holds its own copy.
  assign sfu_in_func = command_slot.func;
  assign sfu_in_tag = command_slot.tag;
  assign sfu_in_dst = command_slot.dst;
  assign sfu_in_mask = command_slot.mask;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sfu_in_arg[32*lane +: 32] = selected[64*lane +: 32];
    end
  end

endmodule
