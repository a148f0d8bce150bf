// Lane slice: LANES lanes of all four register banks, crossbar, collectors and special-function unit
//
// Grants, slot commands and dispatch commands are registered at the north pins
// (E2), read the register macros at E3, land in the read data registers at E4,
// pass the crossbar into the collector slots at E5 and leave on opd_* at E6.
// Writebacks are registered at the pins (W1) and written at the next edge. BIST
// and test mode take over the macro inputs inside each macro wrapper.
module opc_slice
  import opc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  // Chains are stitched after placement, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]    scan_out,

  input  logic                       wb_valid,
  input  logic                       wb_wide,
  input  logic [REG_W-1:0]           wb_dst,
  input  logic [LANES-1:0]           wb_mask,
  input  logic [LANES*64-1:0]        wb_data,

  input  logic [BANKS-1:0]           rd_en,
  input  logic [BANKS*ENTRY_W-1:0]   rd_addr,
  input  logic [NSLOT*3-1:0]         xb_op,
  input  logic [NSLOT*2-1:0]         xb_bank,

  input  logic                       dsp_valid,
  input  logic [1:0]                 dsp_coll,
  input  logic [1:0]                 dsp_kind,
  input  logic [2:0]                 dsp_func,
  input  logic [TAG_W-1:0]           dsp_tag,
  input  logic [REG_W-1:0]           dsp_dst,
  input  logic [LANES-1:0]           dsp_mask,

  input  logic                       tbl_valid,
  input  logic                       tbl_req,
  input  logic                       tbl_we,
  input  logic [7:0]                 tbl_addr,
  input  logic [63:0]                tbl_wdata,
  output logic [63:0]                tbl_rdata,

  input  logic                       bist_mode,
  input  logic                       bist_clr,
  input  logic                       bist_we,
  input  logic                       bist_re,
  input  logic [7:0]                 bist_addr,
  input  logic [1:0]                 bist_wdata,
  input  logic [1:0]                 bist_wmask,
  input  logic [1:0]                 bist_rexp,
  output logic [MACROS-1:0]          bist_fail,

  output logic                       rst_done,

  output logic                       opd_valid,
  output logic [TAG_W-1:0]           opd_tag,
  output logic [1:0]                 opd_kind,
  output logic [REG_W-1:0]           opd_dst,
  output logic [LANES-1:0]           opd_mask,
  output logic [LANES*64-1:0]        opd_a,
  output logic [LANES*64-1:0]        opd_b,
  output logic [LANES*64-1:0]        opd_c,

  output logic                       sfu_valid,
  output logic [TAG_W-1:0]           sfu_tag,
  output logic [REG_W-1:0]           sfu_dst,
  output logic [LANES-1:0]           sfu_mask,
  output logic [LANES*32-1:0]        sfu_result
);

  localparam int RF_MACROS = BANKS * RF_PER_BANK;
  localparam int BIST_GROUPS = 2 * RF_PER_BANK + 1;

  logic                     reset_n;

  logic [BANKS-1:0]         rd_en_pin;
  logic [BANKS*ENTRY_W-1:0] rd_addr_pin;

  logic                     tbl_valid_pin;
  logic                     tbl_req_pin;
  logic                     tbl_we_pin;
  logic [7:0]               tbl_addr_pin;
  logic [63:0]              tbl_wdata_pin;

  logic [BIST_GROUPS-1:0]   bist_mode_pin;
  logic                     bist_clr_pin;
  logic                     bist_we_pin;
  logic                     bist_re_pin;
  logic [7:0]               bist_addr_pin;
  logic [BIST_GROUPS-1:0][1:0] bist_wdata_pin;
  logic [BIST_GROUPS-1:0][1:0] bist_wmask_pin;
  logic [1:0]               bist_rexp_pin;

  logic [BANKS-1:0]         bank_write;
  logic [ENTRY_W-1:0]       write_entry;
  logic [LANES*32-1:0]      even_data;
  logic [LANES*32-1:0]      odd_data;
  logic [LANES-1:0]         write_lanes;

  logic [BANKS*LANES*32-1:0]      bank_data;
  logic [NSLOT*LANES*32-1:0]      slot_low_data;
  logic [NSLOT*LANES*32-1:0]      slot_high_data;
  logic [NSLOT*2-1:0]             slot_low_write;
  logic [NSLOT*2-1:0]             slot_high_write;
  logic [NCOLL*NSRC*LANES*64-1:0] operand;

  logic                     sfu_in_valid;
  logic [2:0]               sfu_in_func;
  logic [TAG_W-1:0]         sfu_in_tag;
  logic [REG_W-1:0]         sfu_in_dst;
  logic [LANES-1:0]         sfu_in_mask;
  logic [LANES*32-1:0]      sfu_in_arg;
  logic                     sfu_rd_en;
  logic [7:0]               sfu_rd_addr;
  logic [63:0]              sfu_rd_data;

  // Reset
  // Every control register takes this one pin register as its synchronous
  // reset, so one edge clears every pipeline of the slice at once. rst_done
  // then rises at the second edge after rst_n is seen high at the pin.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rst_done <= 1'b0;
    end else begin
      rst_done <= 1'b1;
    end
  end

  // E2 pin registers
  // bist_mode and the data and mask pattern codes are registered once for
  // each group of macros that share their write data (one bank parity and
  // one lane pair) and once for the table. A single register drove some
  // 1,300 multiplexer legs and, in capture, the read-data folds behind them,
  // and its buffer tree alone took most of the cycle. A copy per group keeps
  // the multiplexers that synthesis shares between the two banks of a group.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_en_pin <= '0;
      tbl_valid_pin <= 1'b0;
      tbl_req_pin <= 1'b0;
      bist_mode_pin <= '0;
      bist_clr_pin <= 1'b0;
      bist_we_pin <= 1'b0;
      bist_re_pin <= 1'b0;
    end else begin
      rd_en_pin <= rd_en;
      tbl_valid_pin <= tbl_valid;
      tbl_req_pin <= tbl_req;
      bist_mode_pin <= {BIST_GROUPS{bist_mode}};
      bist_clr_pin <= bist_clr;
      bist_we_pin <= bist_we;
      bist_re_pin <= bist_re;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_pin <= rd_addr;
    tbl_we_pin <= tbl_we;
    tbl_addr_pin <= tbl_addr;
    tbl_wdata_pin <= tbl_wdata;
    bist_addr_pin <= bist_addr;
    bist_wdata_pin <= {BIST_GROUPS{bist_wdata}};
    bist_wmask_pin <= {BIST_GROUPS{bist_wmask}};
    bist_rexp_pin <= bist_rexp;
  end

  // Writeback
  opc_slice_wb u_wb (
    .clk        (clk),
    .rst_n      (reset_n),
    .wb_valid   (wb_valid),
    .wb_wide    (wb_wide),
    .wb_dst     (wb_dst),
    .wb_mask    (wb_mask),
    .wb_data    (wb_data),
    .bank_write (bank_write),
    .entry      (write_entry),
    .even_data  (even_data),
    .odd_data   (odd_data),
    .lane_mask  (write_lanes)
  );

  // Register macros
  // Macro m holds bank m / RF_PER_BANK for lanes 2j and 2j + 1, where
  // j = m % RF_PER_BANK, with the even lane in bits 31:0.
  for (genvar m = 0; m < RF_MACROS; m++) begin : rf
    localparam int BANK = m / RF_PER_BANK;
    localparam int PAIR = m % RF_PER_BANK;
    localparam int GROUP = (BANK % 2) * RF_PER_BANK + PAIR;

    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign write_data = (BANK % 2 == 1) ? odd_data[64*PAIR +: 64] : even_data[64*PAIR +: 64];
    assign write_mask = {{32{write_lanes[2*PAIR + 1]}}, {32{write_lanes[2*PAIR]}}};

    opc_rf_wrap u_wrap (
      .clk        (clk),
      .rst_n      (reset_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .rd_en      (rd_en_pin[BANK]),
      .rd_entry   (rd_addr_pin[ENTRY_W*BANK +: ENTRY_W]),
      .wr_en      (bank_write[BANK]),
      .wr_entry   (write_entry),
      .wr_data    (write_data),
      .wr_mask    (write_mask),
      .bist_mode  (bist_mode_pin[GROUP]),
      .bist_clr   (bist_clr_pin),
      .bist_we    (bist_we_pin),
      .bist_re    (bist_re_pin),
      .bist_addr  (bist_addr_pin),
      .bist_wdata (bist_wdata_pin[GROUP]),
      .bist_wmask (bist_wmask_pin[GROUP]),
      .bist_rexp  (bist_rexp_pin),
      .rd_data    (bank_data[32*LANES*BANK + 64*PAIR +: 64]),
      .bist_fail  (bist_fail[m])
    );
  end

  // Coefficient table
  opc_tbl_wrap u_table (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .tbl_req     (tbl_req_pin),
    .tbl_we      (tbl_we_pin),
    .tbl_addr    (tbl_addr_pin),
    .tbl_wdata   (tbl_wdata_pin),
    .sfu_rd_en   (sfu_rd_en),
    .sfu_rd_addr (sfu_rd_addr),
    .sfu_rd_data (sfu_rd_data),
    .bist_mode   (bist_mode_pin[BIST_GROUPS-1]),
    .bist_clr    (bist_clr_pin),
    .bist_we     (bist_we_pin),
    .bist_re     (bist_re_pin),
    .bist_addr   (bist_addr_pin),
    .bist_wdata  (bist_wdata_pin[BIST_GROUPS-1]),
    .bist_wmask  (bist_wmask_pin[BIST_GROUPS-1]),
    .bist_rexp   (bist_rexp_pin),
    .rd_data     (tbl_rdata),
    .bist_fail   (bist_fail[MACROS-1])
  );

  // Crossbar
  opc_xbar u_xbar (
    .clk        (clk),
    .rst_n      (reset_n),
    .xb_op      (xb_op),
    .xb_bank    (xb_bank),
    .bank_data  (bank_data),
    .low_data   (slot_low_data),
    .high_data  (slot_high_data),
    .low_write  (slot_low_write),
    .high_write (slot_high_write)
  );

  // Collectors
  for (genvar c = 0; c < NCOLL; c++) begin : coll
    opc_collector u_collector (
      .clk        (clk),
      .low_data   (slot_low_data[NSRC*LANES*32*c +: NSRC*LANES*32]),
      .high_data  (slot_high_data[NSRC*LANES*32*c +: NSRC*LANES*32]),
      .low_write  (slot_low_write[NSRC*2*c +: NSRC*2]),
      .high_write (slot_high_write[NSRC*2*c +: NSRC*2]),
      .operand    (operand[NSRC*LANES*64*c +: NSRC*LANES*64])
    );
  end

  // Dispatch
  opc_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (reset_n),
    .dsp_valid    (dsp_valid),
    .dsp_coll     (dsp_coll),
    .dsp_kind     (dsp_kind),
    .dsp_func     (dsp_func),
    .dsp_tag      (dsp_tag),
    .dsp_dst      (dsp_dst),
    .dsp_mask     (dsp_mask),
    .operand      (operand),
    .opd_valid    (opd_valid),
    .opd_tag      (opd_tag),
    .opd_kind     (opd_kind),
    .opd_dst      (opd_dst),
    .opd_mask     (opd_mask),
    .opd_a        (opd_a),
    .opd_b        (opd_b),
    .opd_c        (opd_c),
    .sfu_in_valid (sfu_in_valid),
    .sfu_in_func  (sfu_in_func),
    .sfu_in_tag   (sfu_in_tag),
    .sfu_in_dst   (sfu_in_dst),
    .sfu_in_mask  (sfu_in_mask),
    .sfu_in_arg   (sfu_in_arg)
  );

  // Special-function unit
  opc_sfu u_sfu (
    .clk         (clk),
    .rst_n       (reset_n),
    .in_valid    (sfu_in_valid),
    .in_func     (sfu_in_func),
    .in_tag      (sfu_in_tag),
    .in_dst      (sfu_in_dst),
    .in_mask     (sfu_in_mask),
    .in_arg      (sfu_in_arg),
    .tbl_valid   (tbl_valid_pin),
    .tbl_rd_en   (sfu_rd_en),
    .tbl_rd_addr (sfu_rd_addr),
    .tbl_rd_data (sfu_rd_data),
    .out_valid   (sfu_valid),
    .out_tag     (sfu_tag),
    .out_dst     (sfu_dst),
    .out_mask    (sfu_mask),
    .out_result  (sfu_result)
  );

  // Scan outputs are driven once the chains are stitched.
  assign scan_out = '0;

endmodule
