// Range reduction of one lane: special cases, fixed-point argument and table address.
// The first stage classifies the argument and shifts it into fixed point with 25
// fraction bits. The second negates it, folds SIN and COS onto a quarter wave and
// registers the table address, the interval offset and the exponent terms.
module opc_sfu_reduce
  import opc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [2:0]  in_func,
  input  logic        in_table_ok,
  input  logic [31:0] in_arg,

  output logic        tbl_rd_en,
  output logic [7:0]  tbl_rd_addr,

  output logic        out_valid,
  output logic [19:0] out_offset,
  output logic [7:0]  out_scale,
  output logic        out_sign,
  output logic        out_special,
  output logic [1:0]  out_kind,
  output logic        out_log
);

  // Argument fields
  logic        sign;
  logic [7:0]  biased;
  logic [22:0] mantissa;
  logic        is_zero;
  logic        is_inf;
  logic        is_nan;

  assign sign = in_arg[31];
  assign biased = in_arg[30:23];
  assign mantissa = in_arg[22:0];
  assign is_zero = biased == 8'd0;
  assign is_inf = (biased == 8'hFF) && (mantissa == 23'd0);
  assign is_nan = (biased == 8'hFF) && (mantissa != 23'd0);

  // Fixed-point magnitude, truncated to 25 fraction bits
  logic [5:0]  shift_amount;
  logic        shift_in_range;
  logic [32:0] shifted;
  logic [32:0] magnitude;

  assign shift_amount = 6'(8'd150 - biased);
  assign shift_in_range = (biased >= 8'd101) && (biased <= 8'd149);
  assign shifted = 33'({1'b1, mantissa, 25'd0} >> shift_amount);
  assign magnitude = shift_in_range ? shifted : 33'd0;

  // Exponent terms: -E for RCP, -floor(E/2) for RSQ, E for LOG2
  logic [8:0] unbiased;
  logic [7:0] half_unbiased;
  logic [7:0] exponent_scale;

  assign unbiased = {1'b0, biased} - 9'd127;
  assign half_unbiased = unbiased[8:1];

  always_comb begin
    unique case (in_func)
      FUNC_RCP: exponent_scale = 8'd0 - unbiased[7:0];
      FUNC_RSQ: exponent_scale = 8'd0 - half_unbiased;
      default: exponent_scale = unbiased[7:0];
    endcase
  end

  // Special results known from the argument alone
  localparam logic [1:0] KIND_NAN = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INF = 2'd2;
  localparam logic [1:0] KIND_ONE = 2'd3;

  logic       first_special;
  logic [1:0] first_kind;
  logic       first_sign;

  always_comb begin
    first_special = 1'b1;
    first_kind = KIND_NAN;
    first_sign = 1'b0;
    unique case (in_func)
      FUNC_RCP: begin
        first_special = is_zero || is_inf;
        first_kind = is_zero ? KIND_INF : KIND_ZERO;
        first_sign = sign;
      end
      FUNC_RSQ: begin
        first_special = is_zero || sign || is_inf;
        first_sign = is_zero && sign;
        if (is_zero) begin
          first_kind = KIND_INF;
        end else if (sign) begin
          first_kind = KIND_NAN;
        end else begin
          first_kind = KIND_ZERO;
        end
      end
      FUNC_LOG2: begin
        first_special = is_zero || sign || is_inf;
        first_sign = is_zero;
        if (is_zero) begin
          first_kind = KIND_INF;
        end else if (sign) begin
          first_kind = KIND_NAN;
        end else begin
          first_kind = KIND_INF;
        end
      end
      FUNC_EXP2: begin
        first_special = is_zero || (biased >= 8'd134);
        if (is_zero) begin
          first_kind = KIND_ONE;
        end else begin
          first_kind = sign ? KIND_ZERO : KIND_INF;
        end
      end
      FUNC_SIN: begin
        first_special = is_zero || is_inf;
        first_kind = is_zero ? KIND_ZERO : KIND_NAN;
        first_sign = sign;
      end
      FUNC_COS: begin
        first_special = is_inf;
      end
      default: begin
        first_special = 1'b1;
      end
    endcase
    if (is_nan || !in_table_ok) begin
      first_special = 1'b1;
      first_kind = KIND_NAN;
    end
  end

  // First stage registers
  logic        valid_1;
  logic [2:0]  func_1;
  logic        sign_1;
  logic        odd_1;
  logic [32:0] field_1;
  logic [7:0]  scale_1;
  logic        special_1;
  logic [1:0]  kind_1;
  logic        special_sign_1;
  logic        uses_fixed;

  assign uses_fixed = (in_func == FUNC_EXP2) || (in_func == FUNC_SIN) || (in_func == FUNC_COS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    func_1 <= in_func;
    sign_1 <= sign;
    odd_1 <= unbiased[0];
    field_1 <= uses_fixed ? magnitude : {10'd0, mantissa};
    scale_1 <= exponent_scale;
    special_1 <= first_special;
    kind_1 <= first_kind;
    special_sign_1 <= first_sign;
  end

  // Signed fixed point: 8 integer and 25 fraction bits
  logic [32:0] fixed;
  logic [7:0]  integer_part;
  logic [24:0] fraction;

  assign fixed = sign_1 ? 33'd0 - field_1 : field_1;
  assign integer_part = fixed[32:25];
  assign fraction = fixed[24:0];

  // Quarter wave: COS is SIN a quarter turn later, odd quadrants run backwards
  logic [1:0]  quadrant;
  logic [22:0] phase;
  logic        mirror;
  logic        unit;

  assign quadrant = fraction[24:23] + {1'b0, func_1 == FUNC_COS};
  assign mirror = quadrant[0];
  assign phase = mirror ? 23'd0 - fraction[22:0] : fraction[22:0];
  assign unit = mirror && (fraction[22:0] == 23'd0);

  // Address, offset and exponent per function
  logic [7:0]  address;
  logic [19:0] offset;
  logic [7:0]  scale;
  logic        result_sign;
  logic        special;
  logic [1:0]  kind;

  always_comb begin
    unique case (func_1)
      FUNC_RCP: begin
        address = {2'b00, field_1[22:17]};
        offset = {field_1[16:0], 3'd0};
        scale = scale_1;
        result_sign = sign_1;
      end
      FUNC_RSQ: begin
        address = {2'b01, odd_1, field_1[22:18]};
        offset = {field_1[17:0], 2'd0};
        scale = scale_1;
        result_sign = 1'b0;
      end
      FUNC_LOG2: begin
        address = {2'b10, field_1[22:17]};
        offset = {field_1[16:0], 3'd0};
        scale = scale_1;
        result_sign = 1'b0;
      end
      FUNC_EXP2: begin
        address = {3'b110, fraction[24:20]};
        offset = fraction[19:0];
        scale = integer_part;
        result_sign = 1'b0;
      end
      default: begin
        address = {3'b111, phase[22:18]};
        offset = {phase[17:0], 2'd0};
        scale = 8'd0;
        result_sign = quadrant[1];
      end
    endcase
  end

  // SIN and COS of a whole quarter turn are exactly plus or minus one
  always_comb begin
    special = special_1;
    kind = kind_1;
    if (!special_1 && unit && ((func_1 == FUNC_SIN) || (func_1 == FUNC_COS))) begin
      special = 1'b1;
      kind = KIND_ONE;
    end
  end

  // Second stage registers, the table address among them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      tbl_rd_en <= 1'b0;
    end else begin
      out_valid <= valid_1;
      tbl_rd_en <= valid_1 && !special_1;
    end
  end

  always_ff @(posedge clk) begin
    tbl_rd_addr <= address;
    out_offset <= offset;
    out_scale <= scale;
    out_sign <= special_1 ? special_sign_1 : result_sign;
    out_special <= special;
    out_kind <= kind;
    out_log <= func_1 == FUNC_LOG2;
  end

endmodule
