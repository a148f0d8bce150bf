// One register macro with its BIST multiplexers, clock gates and read data register
//
// Functional reads come straight from the slice's pin registers and writes from
// the writeback registers, and BIST replaces both while bist_mode is high. Test
// mode holds both enables low and loads the read data register with an XOR fold
// of the multiplexed macro inputs, so that scan can launch the crossbar and
// observe both legs of every input multiplexer.
module opc_rf_wrap
  import opc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,

  input  logic               rd_en,
  input  logic [ENTRY_W-1:0] rd_entry,
  input  logic               wr_en,
  input  logic [ENTRY_W-1:0] wr_entry,
  input  logic [63:0]        wr_data,
  input  logic [63:0]        wr_mask,

  input  logic               bist_mode,
  input  logic               bist_clr,
  input  logic               bist_we,
  input  logic               bist_re,
  input  logic [7:0]         bist_addr,
  input  logic [1:0]         bist_wdata,
  input  logic [1:0]         bist_wmask,
  input  logic [1:0]         bist_rexp,

  output logic [63:0]        rd_data,
  output logic               bist_fail
);

  logic               bist_in_range;
  logic               read_enable;
  logic [ENTRY_W-1:0] read_entry;
  logic               write_enable;
  logic [ENTRY_W-1:0] write_entry;
  logic [63:0]        write_data;
  logic [63:0]        write_mask;
  logic               macro_read;
  logic               macro_write;
  logic               read_clock;
  logic               write_clock;
  logic [63:0]        macro_data;
  logic               fresh_data;
  logic [63:0]        fold;

  function automatic logic [63:0] pattern_word(logic [1:0] code);
    logic even_bits;
    logic odd_bits;
    even_bits = (code == PAT_ONES) || (code == PAT_ALT);
    odd_bits = (code == PAT_ONES) || (code == PAT_ALT_INV);
    return {32{odd_bits, even_bits}};
  endfunction

  // BIST multiplexers
  // The March runs over 256 addresses for the table, so we drop every BIST
  // operation with address bit 7 set here to avoid aliasing onto entries 0-127.
  assign bist_in_range = !bist_addr[7];
  assign read_enable = bist_mode ? (bist_re && bist_in_range) : rd_en;
  assign read_entry = bist_mode ? bist_addr[ENTRY_W-1:0] : rd_entry;
  assign write_enable = bist_mode ? (bist_we && bist_in_range) : wr_en;
  assign write_entry = bist_mode ? bist_addr[ENTRY_W-1:0] : wr_entry;
  assign write_data = bist_mode ? pattern_word(bist_wdata) : wr_data;
  assign write_mask = bist_mode ? pattern_word(bist_wmask) : wr_mask;

  // Test-mode gating
  assign macro_read = read_enable && !test_mode;
  assign macro_write = write_enable && !test_mode;

  // Clock gates
  opc_icg u_rclk_gate (
    .clk     (clk),
    .en      (macro_read),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  opc_icg u_wclk_gate (
    .clk     (clk),
    .en      (macro_write),
    .test_en (scan_en),
    .gclk    (write_clock)
  );

  // Macro
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (macro_read),
    .raddr_in  (read_entry),
    .rdata_out (macro_data),
    .wen_in    (macro_write),
    .waddr_in  (write_entry),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // Read data register with capture fold
  assign fold = write_data ^ write_mask ^ 64'({write_enable, read_enable, write_entry, read_entry});

  // The macro holds its output between reads, so the register loads only
  // after a read. That lets synthesis gate its clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_data <= 1'b0;
    end else begin
      fresh_data <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (test_mode || fresh_data) begin
      rd_data <= test_mode ? fold : macro_data;
    end
  end

  // Collar
  opc_bist_collar u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (bist_clr),
    .check       (bist_mode && bist_re && bist_in_range),
    .expect_code (bist_rexp),
    .read_data   (rd_data),
    .fail        (bist_fail)
  );

endmodule
