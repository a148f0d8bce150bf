// Special-function unit of one slice: RCP, RSQ, LOG2, EXP2, SIN and COS on FP32.
// An instruction's arguments are captured for all lanes at once and fed to one
// pipeline a lane a cycle. Each lane reads one coefficient word from the table and
// evaluates a quadratic in fixed point. Lane results are gathered in the output
// register, and the whole instruction is presented for one cycle after its last lane.
module opc_sfu
  import opc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [2:0]           in_func,
  input  logic [TAG_W-1:0]     in_tag,
  input  logic [REG_W-1:0]     in_dst,
  input  logic [LANES-1:0]     in_mask,
  input  logic [LANES*32-1:0]  in_arg,

  input  logic                 tbl_valid,
  output logic                 tbl_rd_en,
  output logic [7:0]           tbl_rd_addr,
  input  logic [63:0]          tbl_rd_data,

  output logic                 out_valid,
  output logic [TAG_W-1:0]     out_tag,
  output logic [REG_W-1:0]     out_dst,
  output logic [LANES-1:0]     out_mask,
  output logic [LANES*32-1:0]  out_result
);

  localparam int LANE_W = (LANES > 2) ? 2 : 1;
  localparam logic [LANE_W-1:0] LAST_LANE = LANE_W'(LANES - 1);

  // Instructions in flight between capture and result
  localparam int INFO_DEPTH = (SFU_LAT + LANES - 1) / LANES;
  localparam int INFO_W = TAG_W + REG_W + LANES;
  localparam int INFO_PTR_W = (INFO_DEPTH > 4) ? 3 : 2;
  localparam logic [INFO_PTR_W-1:0] LAST_INFO = INFO_PTR_W'(INFO_DEPTH - 1);

  // Capture
  logic [LANES*32-1:0] argument;
  logic [2:0]          func;
  logic                table_ok;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      argument <= in_arg;
      func <= in_func;
      table_ok <= tbl_valid;
    end
  end

  // Lane sequence
  logic              lane_valid;
  logic [LANE_W-1:0] lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane <= '0;
    end else if (in_valid) begin
      lane_valid <= 1'b1;
      lane <= '0;
    end else if (lane_valid) begin
      lane_valid <= lane != LAST_LANE;
      lane <= lane + 1'b1;
    end
  end

  // Reduction and table address
  logic        reduced_valid;
  logic [19:0] reduced_offset;
  logic [7:0]  reduced_scale;
  logic        reduced_sign;
  logic        reduced_special;
  logic [1:0]  reduced_kind;
  logic        reduced_log;

  opc_sfu_reduce u_reduce (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (lane_valid),
    .in_func     (func),
    .in_table_ok (table_ok),
    .in_arg      (argument[32*lane +: 32]),
    .tbl_rd_en   (tbl_rd_en),
    .tbl_rd_addr (tbl_rd_addr),
    .out_valid   (reduced_valid),
    .out_offset  (reduced_offset),
    .out_scale   (reduced_scale),
    .out_sign    (reduced_sign),
    .out_special (reduced_special),
    .out_kind    (reduced_kind),
    .out_log     (reduced_log)
  );

  // Polynomial
  localparam int CONTEXT_W = 13;

  logic                 poly_valid;
  logic signed [30:0]   poly_value;
  logic [CONTEXT_W-1:0] poly_context;

  opc_sfu_poly #(
    .CONTEXT_W (CONTEXT_W)
  ) u_poly (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (reduced_valid),
    .in_offset   (reduced_offset),
    .in_context  ({reduced_scale, reduced_sign, reduced_special, reduced_kind, reduced_log}),
    .tbl_rd_data (tbl_rd_data),
    .out_valid   (poly_valid),
    .out_value   (poly_value),
    .out_context (poly_context)
  );

  // Normalization and rounding
  logic        lane_done;
  logic [31:0] lane_result;

  opc_sfu_round u_round (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (poly_valid),
    .in_value   (poly_value),
    .in_scale   (poly_context[12:5]),
    .in_sign    (poly_context[4]),
    .in_special (poly_context[3]),
    .in_kind    (poly_context[2:1]),
    .in_log     (poly_context[0]),
    .out_valid  (lane_done),
    .out_result (lane_result)
  );

  // Tag, destination and mask wait in a small queue until the last lane is done
  logic [INFO_W-1:0] info [INFO_DEPTH];
  logic [INFO_PTR_W-1:0] info_write;
  logic [INFO_PTR_W-1:0] info_read;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      info[info_write] <= {in_tag, in_dst, in_mask};
    end
  end

  // Result gathering
  logic [LANE_W-1:0] result_lane;
  logic              last_result;

  assign last_result = lane_done && (result_lane == LAST_LANE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write <= '0;
      info_read <= '0;
      result_lane <= '0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        info_write <= (info_write == LAST_INFO) ? '0 : info_write + 1'b1;
      end
      if (last_result) begin
        info_read <= (info_read == LAST_INFO) ? '0 : info_read + 1'b1;
      end
      if (lane_done) begin
        result_lane <= result_lane + 1'b1;
      end
      out_valid <= last_result;
    end
  end

  // Queue head
  // Selected by constant index, because the queue depth need not be a power of two.
  logic [INFO_W-1:0] info_head;

  always_comb begin
    info_head = info[0];
    for (int entry = 1; entry < INFO_DEPTH; entry++) begin
      if (info_read == INFO_PTR_W'(entry)) begin
        info_head = info[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_result) begin
      {out_tag, out_dst, out_mask} <= info_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LANES; slot++) begin
      if (lane_done && (result_lane == LANE_W'(slot))) begin
        out_result[32*slot +: 32] <= lane_result;
      end
    end
  end

endmodule
