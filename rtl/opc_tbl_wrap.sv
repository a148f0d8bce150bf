// The coefficient table macro with its access multiplexers and read data register
//
// Three sources take turns at the macro: BIST while bist_mode is high, then a
// table load or readback (tbl_req), then the special-function unit's reads. The
// top never lets a table access meet a special-function read, so the priority
// only matters under BIST. The unit takes the macro output itself, while the
// registered copy feeds the readback port and the collar. Test mode holds the
// enable low and folds the multiplexed inputs into the read data register.
module opc_tbl_wrap
  import opc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,

  input  logic        sfu_rd_en,
  input  logic [7:0]  sfu_rd_addr,
  output logic [63:0] sfu_rd_data,

  input  logic        bist_mode,
  input  logic        bist_clr,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_wdata,
  input  logic [1:0]  bist_wmask,
  input  logic [1:0]  bist_rexp,

  output logic [63:0] rd_data,
  output logic        bist_fail
);

  logic        bist_full_word;
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic        macro_enable;
  logic        macro_write;
  logic        macro_clock;
  logic        fresh_data;
  logic [63:0] fold;

  function automatic logic [63:0] pattern_word(logic [1:0] code);
    logic even_bits;
    logic odd_bits;
    even_bits = (code == PAT_ONES) || (code == PAT_ALT);
    odd_bits = (code == PAT_ONES) || (code == PAT_ALT_INV);
    return {32{odd_bits, even_bits}};
  endfunction

  // Access multiplexers
  // The masked-write passes of the March are meant for the register macros, and
  // this macro has no mask, so we skip every BIST operation without a full mask.
  assign bist_full_word = (bist_wmask == PAT_ONES);

  always_comb begin
    if (bist_mode) begin
      enable = bist_full_word && (bist_we || bist_re);
      write = bist_we;
      address = bist_addr;
      write_data = pattern_word(bist_wdata);
    end else if (tbl_req) begin
      enable = 1'b1;
      write = tbl_we;
      address = tbl_addr;
      write_data = tbl_wdata;
    end else begin
      enable = sfu_rd_en;
      write = 1'b0;
      address = sfu_rd_addr;
      write_data = tbl_wdata;
    end
  end

  // Test-mode gating
  assign macro_enable = enable && !test_mode;
  assign macro_write = write && !test_mode;

  // Clock gate
  opc_icg u_clk_gate (
    .clk     (clk),
    .en      (macro_enable),
    .test_en (scan_en),
    .gclk    (macro_clock)
  );

  // Macro
  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (sfu_rd_data)
  );

  // Read data register with capture fold
  assign fold = write_data ^ 64'({enable, write, address});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_data <= 1'b0;
    end else begin
      fresh_data <= macro_enable && !macro_write;
    end
  end

  always_ff @(posedge clk) begin
    if (test_mode || fresh_data) begin
      rd_data <= test_mode ? fold : sfu_rd_data;
    end
  end

  // Collar
  opc_bist_collar u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (bist_clr),
    .check       (bist_mode && bist_re && bist_full_word),
    .expect_code (bist_rexp),
    .read_data   (rd_data),
    .fail        (bist_fail)
  );

endmodule
