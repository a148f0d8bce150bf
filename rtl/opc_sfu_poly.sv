// Quadratic C0 + C1*dx + C2*dx*dx of one lane in fixed point.
// The square of the offset is formed while the table is read. Each product is split
// into two halves of ten offset bits, one stage each for the halves and the final sum,
// and the sum keeps 28 fraction bits, truncated, with its sign and two integer bits,
// since a loaded table can take the value outside [0, 2).
module opc_sfu_poly #(
  parameter int CONTEXT_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [19:0]          in_offset,
  input  logic [CONTEXT_W-1:0] in_context,

  input  logic [63:0]          tbl_rd_data,

  output logic                 out_valid,
  output logic signed [30:0]   out_value,
  output logic [CONTEXT_W-1:0] out_context
);

  // Square, partial products
  logic                 valid_3;
  logic [19:0]          offset_3;
  logic [19:0]          square_low_3;
  logic [29:0]          square_high_3;
  logic [CONTEXT_W-1:0] context_3;

  always_ff @(posedge clk) begin
    offset_3 <= in_offset;
    square_low_3 <= 20'(({20'd0, in_offset[9:0]} * {10'd0, in_offset}) >> 10);
    square_high_3 <= in_offset[19:10] * in_offset;
    context_3 <= in_context;
  end

  // Square, truncated to 20 bits, and the coefficient word
  logic                 valid_4;
  logic [19:0]          offset_4;
  logic [19:0]          square_4;
  logic [63:0]          coefficients_4;
  logic [CONTEXT_W-1:0] context_4;
  logic [19:0]          square_sum;

  assign square_sum = 20'((square_high_3 + {10'd0, square_low_3}) >> 10);

  always_ff @(posedge clk) begin
    offset_4 <= offset_3;
    square_4 <= square_sum;
    coefficients_4 <= tbl_rd_data;
    context_4 <= context_3;
  end

  // Coefficient fields: C0 unsigned, C1 and C2 signed
  logic [26:0]        c0;
  logic signed [20:0] c1;
  logic signed [15:0] c2;

  assign c0 = coefficients_4[63:37];
  assign c1 = coefficients_4[36:16];
  assign c2 = coefficients_4[15:0];

  // Half products
  logic                 valid_5;
  logic [26:0]          c0_5;
  logic signed [31:0]   linear_low_5;
  logic signed [31:0]   linear_high_5;
  logic signed [26:0]   square_term_low_5;
  logic signed [26:0]   square_term_high_5;
  logic [CONTEXT_W-1:0] context_5;

  always_ff @(posedge clk) begin
    c0_5 <= c0;
    linear_low_5 <= c1 * signed'({1'b0, offset_4[9:0]});
    linear_high_5 <= c1 * signed'({1'b0, offset_4[19:10]});
    square_term_low_5 <= c2 * signed'({1'b0, square_4[9:0]});
    square_term_high_5 <= c2 * signed'({1'b0, square_4[19:10]});
    context_5 <= context_4;
  end

  // Sum with 44 fraction bits, kept to 28
  logic signed [46:0] sum;

  assign sum = signed'({2'b00, c0_5, 18'd0})
             + 47'(linear_low_5)
             + (47'(linear_high_5) <<< 10)
             + 47'(square_term_low_5)
             + (47'(square_term_high_5) <<< 10);

  always_ff @(posedge clk) begin
    out_value <= 31'(sum >>> 16);
    out_context <= context_5;
  end

  // Lane valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_3 <= in_valid;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      out_valid <= valid_5;
    end
  end

endmodule
