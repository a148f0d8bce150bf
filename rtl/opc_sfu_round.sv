// Normalization and rounding of one lane's polynomial value to FP32.
// LOG2 first adds the argument's exponent as the integer part. The magnitude of the
// value is then normalized, rounded to nearest with ties away from zero, and
// results outside the normal range become infinity or a zero of the same sign.
module opc_sfu_round
  import opc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic signed [30:0] in_value,
  input  logic [7:0]  in_scale,
  input  logic        in_sign,
  input  logic        in_special,
  input  logic [1:0]  in_kind,
  input  logic        in_log,

  output logic        out_valid,
  output logic [31:0] out_result
);

  localparam logic [1:0] KIND_NAN = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INF = 2'd2;

  // LOG2 integer part, then the magnitude
  logic signed [36:0] total;
  logic               total_negative;
  logic [35:0]        total_magnitude;

  assign total = (in_log ? (37'(signed'(in_scale)) <<< 28) : 37'sd0) + 37'(in_value);
  assign total_negative = total[36];
  assign total_magnitude = 36'(total_negative ? -total : total);

  // Value and exponent base, 134 places bit 28 at the unbiased exponent zero
  logic        valid_7;
  logic [35:0] magnitude_7;
  logic [9:0]  base_7;
  logic        sign_7;
  logic        special_7;
  logic [1:0]  kind_7;

  always_ff @(posedge clk) begin
    magnitude_7 <= total_magnitude;
    base_7 <= 10'd134 + (in_log ? 10'd0 : {{2{in_scale[7]}}, in_scale});
    sign_7 <= (in_log && !in_special) ? total_negative : in_sign;
    special_7 <= in_special;
    kind_7 <= in_kind;
  end

  // Leading zeros
  logic [5:0]  leading_zeros;
  logic [23:0] normal;

  always_comb begin
    leading_zeros = 6'd36;
    for (int position = 0; position < 36; position++) begin
      if (magnitude_7[position]) begin
        leading_zeros = 6'(35 - position);
      end
    end
  end

  assign normal = 24'((magnitude_7 << leading_zeros) >> 11);

  // Normalized fraction with its round bit, the leading one dropped
  logic        valid_8;
  logic [22:0] fraction_8;
  logic        round_8;
  logic [9:0]  exponent_8;
  logic        zero_8;
  logic        sign_8;
  logic        special_8;
  logic [1:0]  kind_8;

  always_ff @(posedge clk) begin
    fraction_8 <= normal[23:1];
    round_8 <= normal[0];
    exponent_8 <= base_7 - {4'd0, leading_zeros};
    zero_8 <= magnitude_7 == 36'd0;
    sign_8 <= sign_7;
    special_8 <= special_7;
    kind_8 <= kind_7;
  end

  // Rounding and range
  logic [23:0]       rounded;
  logic signed [9:0] exponent;

  assign rounded = {1'b0, fraction_8} + {23'd0, round_8};
  assign exponent = signed'(exponent_8 + {9'd0, rounded[23]});

  always_comb begin
    if (special_8) begin
      unique case (kind_8)
        KIND_NAN: out_result = QNAN;
        KIND_ZERO: out_result = {sign_8, 31'd0};
        KIND_INF: out_result = {sign_8, 8'hFF, 23'd0};
        default: out_result = {sign_8, 8'h7F, 23'd0};
      endcase
    end else if (zero_8) begin
      out_result = 32'd0;
    end else if (exponent >= 10'sd255) begin
      out_result = {sign_8, 8'hFF, 23'd0};
    end else if (exponent <= 10'sd0) begin
      out_result = {sign_8, 31'd0};
    end else begin
      out_result = {sign_8, exponent[7:0], rounded[22:0]};
    end
  end

  // Lane valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
    end else begin
      valid_7 <= in_valid;
      valid_8 <= valid_7;
    end
  end

  assign out_valid = valid_8;

endmodule
