// BIST compare and sticky fail bit for one macro
module opc_bist_collar
  import opc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        check,
  input  logic [1:0]  expect_code,
  input  logic [63:0] read_data,
  output logic        fail
);

  logic        check_macro;
  logic        check_data;
  logic [1:0]  expect_macro;
  logic [1:0]  expect_data;
  logic [63:0] expected;
  logic        mismatch;

  function automatic logic [63:0] pattern_word(logic [1:0] code);
    logic even_bits;
    logic odd_bits;
    even_bits = (code == PAT_ONES) || (code == PAT_ALT);
    odd_bits = (code == PAT_ONES) || (code == PAT_ALT_INV);
    return {32{odd_bits, even_bits}};
  endfunction

  // Read latency alignment
  // The read data register sits two edges after the command register (macro,
  // then read data), so the check and its expected pattern take two stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_macro <= 1'b0;
      check_data <= 1'b0;
    end else begin
      check_macro <= check;
      check_data <= check_macro;
    end
  end

  always_ff @(posedge clk) begin
    expect_macro <= expect_code;
    expect_data <= expect_macro;
  end

  // Compare
  assign expected = pattern_word(expect_data);
  assign mismatch = check_data && (read_data != expected);

  // Sticky fail bit
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
