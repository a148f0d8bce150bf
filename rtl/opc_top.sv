// Top level of the operand path: scheduler, writeback W0, west-end control and eight slices
module opc_top
  import opc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  input  logic                   trst_n,
  output logic                   tdo,

  // Issue
  input  logic                   iss_valid,
  output logic                   iss_ready,
  input  logic [WARP-1:0]        iss_mask,
  input  logic [1:0]             iss_kind,
  input  logic [2:0]             iss_func,
  input  logic [NSRC-1:0]        iss_src_en,
  input  logic [REG_W-1:0]       iss_src0,
  input  logic [REG_W-1:0]       iss_src1,
  input  logic [REG_W-1:0]       iss_src2,
  input  logic [REG_W-1:0]       iss_dst,
  input  logic [TAG_W-1:0]       iss_tag,
  output logic                   iss_rd_done,
  output logic [TAG_W-1:0]       iss_rd_tag,

  // Writeback
  input  logic                   wb_valid,
  output logic                   wb_ready,
  input  logic                   wb_wide,
  input  logic [REG_W-1:0]       wb_dst,
  input  logic [WARP-1:0]        wb_mask,
  input  logic [WARP*64-1:0]     wb_data,

  // Operands
  output logic [SLICES-1:0]      opd_valid,
  output logic [SLICES*TAG_W-1:0] opd_tag,
  output logic [SLICES*2-1:0]    opd_kind,
  output logic [SLICES*REG_W-1:0] opd_dst,
  output logic [WARP-1:0]        opd_mask,
  output logic [WARP*64-1:0]     opd_a,
  output logic [WARP*64-1:0]     opd_b,
  output logic [WARP*64-1:0]     opd_c,

  // Special-function results
  output logic [SLICES-1:0]      sfu_valid,
  output logic [SLICES*TAG_W-1:0] sfu_tag,
  output logic [SLICES*REG_W-1:0] sfu_dst,
  output logic [WARP-1:0]        sfu_mask,
  output logic [WARP*32-1:0]     sfu_result,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic                   ahb_hwrite,
  input  logic                   ahb_hready,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Scan
  // The top's own chains are stitched in the layout, so their inputs have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0]  scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode
);

  // Core reset
  logic core_rst_n;
  logic top_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_rst_done;
  logic core_ready;

  opc_rst_sync u_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .srst_n (core_rst_n)
  );

  opc_rst_pipe u_rst_pipe (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .top_rst_n   (top_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &slice_rst_done;
    end
  end

  // Scheduler
  logic                     bist_hold;
  logic                     tbl_wait;
  logic                     core_idle;
  logic                     sfu_quiet;
  logic                     w0_valid;
  logic                     w0_wide;
  logic [REG_W-1:0]         w0_dst;
  logic [BANKS-1:0]         rd_en;
  logic [BANKS*ENTRY_W-1:0] rd_addr;
  logic [NSLOT*3-1:0]       xb_op;
  logic [NSLOT*2-1:0]       xb_bank;
  logic                     dsp_valid;
  logic [1:0]               dsp_coll;
  logic [1:0]               dsp_kind;
  logic [2:0]               dsp_func;
  logic [TAG_W-1:0]         dsp_tag;
  logic [REG_W-1:0]         dsp_dst;
  logic [WARP-1:0]          dsp_mask;

  opc_sched u_sched (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .port_rst_n  (core_rst_n),
    .core_ready  (core_ready),
    .bist_hold   (bist_hold),
    .tbl_wait    (tbl_wait),
    .iss_valid   (iss_valid),
    .iss_ready   (iss_ready),
    .iss_mask    (iss_mask),
    .iss_kind    (iss_kind),
    .iss_func    (iss_func),
    .iss_src_en  (iss_src_en),
    .iss_src0    (iss_src0),
    .iss_src1    (iss_src1),
    .iss_src2    (iss_src2),
    .iss_dst     (iss_dst),
    .iss_tag     (iss_tag),
    .iss_rd_done (iss_rd_done),
    .iss_rd_tag  (iss_rd_tag),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_wide     (wb_wide),
    .wb_dst      (wb_dst),
    .w0_valid    (w0_valid),
    .w0_wide     (w0_wide),
    .w0_dst      (w0_dst),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .xb_op       (xb_op),
    .xb_bank     (xb_bank),
    .dsp_valid   (dsp_valid),
    .dsp_coll    (dsp_coll),
    .dsp_kind    (dsp_kind),
    .dsp_func    (dsp_func),
    .dsp_tag     (dsp_tag),
    .dsp_dst     (dsp_dst),
    .dsp_mask    (dsp_mask),
    .core_idle   (core_idle),
    .sfu_quiet   (sfu_quiet)
  );

  // West-end control: AHB-Lite, TAP, BIST and table access
  logic                  ctrl_bist_mode;
  logic                  ctrl_bist_clr;
  logic                  ctrl_bist_we;
  logic                  ctrl_bist_re;
  logic [7:0]            ctrl_bist_addr;
  logic [1:0]            ctrl_bist_wdata;
  logic [1:0]            ctrl_bist_wmask;
  logic [1:0]            ctrl_bist_rexp;
  logic                  ctrl_tbl_valid;
  logic                  ctrl_tbl_req;
  logic                  ctrl_tbl_we;
  logic [7:0]            ctrl_tbl_addr;
  logic [63:0]           ctrl_tbl_wdata;
  logic [2:0]            ctrl_tbl_slice;
  logic [ALL_MACROS-1:0] return_bist_fail;
  logic [63:0]           return_tbl_rdata;

  opc_ctrl u_ctrl (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .core_ready    (core_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_idle     (core_idle),
    .sfu_quiet     (sfu_quiet),
    .bist_hold     (bist_hold),
    .tbl_wait      (tbl_wait),
    .bist_mode     (ctrl_bist_mode),
    .bist_clr      (ctrl_bist_clr),
    .bist_we       (ctrl_bist_we),
    .bist_re       (ctrl_bist_re),
    .bist_addr     (ctrl_bist_addr),
    .bist_wdata    (ctrl_bist_wdata),
    .bist_wmask    (ctrl_bist_wmask),
    .bist_rexp     (ctrl_bist_rexp),
    .tbl_valid     (ctrl_tbl_valid),
    .tbl_req       (ctrl_tbl_req),
    .tbl_we        (ctrl_tbl_we),
    .tbl_addr      (ctrl_tbl_addr),
    .tbl_wdata     (ctrl_tbl_wdata),
    .tbl_slice     (ctrl_tbl_slice),
    .bist_fail_in  (return_bist_fail),
    .tbl_rdata_in  (return_tbl_rdata)
  );

  // Broadcast toward the slices
  logic       bist_mode;
  logic       bist_clr;
  logic       bist_we;
  logic       bist_re;
  logic [7:0] bist_addr;
  logic [1:0] bist_wdata;
  logic [1:0] bist_wmask;
  logic [1:0] bist_rexp;
  logic       tbl_valid;
  logic       tbl_req;
  logic       tbl_we;
  logic [7:0] tbl_addr;
  logic [63:0] tbl_wdata;

  opc_pipe #(
    .WIDTH  (7),
    .STAGES (BCAST_STAGES),
    .RESET  (1'b1)
  ) u_bcast_control (
    .clk   (clk),
    .rst_n (top_rst_n),
    .d     ({ctrl_bist_mode, ctrl_bist_clr, ctrl_bist_we, ctrl_bist_re, ctrl_tbl_valid, ctrl_tbl_req, ctrl_tbl_we}),
    .q     ({bist_mode, bist_clr, bist_we, bist_re, tbl_valid, tbl_req, tbl_we})
  );

  opc_pipe #(
    .WIDTH  (86),
    .STAGES (BCAST_STAGES),
    .RESET  (1'b0)
  ) u_bcast_data (
    .clk   (clk),
    .rst_n (top_rst_n),
    .d     ({ctrl_bist_addr, ctrl_bist_wdata, ctrl_bist_wmask, ctrl_bist_rexp, ctrl_tbl_addr, ctrl_tbl_wdata}),
    .q     ({bist_addr, bist_wdata, bist_wmask, bist_rexp, tbl_addr, tbl_wdata})
  );

  // Return from the slices: fail bits, and the read data of the slice that tbl_slice names
  logic [SLICES-1:0][MACROS-1:0] slice_bist_fail;
  logic [SLICES-1:0][63:0]       slice_tbl_rdata;
  logic [63:0]                   selected_tbl_rdata;

  assign selected_tbl_rdata = slice_tbl_rdata[ctrl_tbl_slice];

  opc_pipe #(
    .WIDTH  (ALL_MACROS + 64),
    .STAGES (RET_STAGES),
    .RESET  (1'b0)
  ) u_return (
    .clk   (clk),
    .rst_n (top_rst_n),
    .d     ({slice_bist_fail, selected_tbl_rdata}),
    .q     ({return_bist_fail, return_tbl_rdata})
  );

  // Per-slice buses
  logic [SLICES-1:0][LANES-1:0]    w0_mask;
  logic [SLICES-1:0][LANES*64-1:0] w0_data;

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Writeback W0 data, above each slice
  opc_wb_stage u_wb_stage_0 (
    .clk     (clk),
    .wb_mask (wb_mask[0*LANES +: LANES]),
    .wb_data (wb_data[0*LANES*64 +: LANES*64]),
    .w0_mask (w0_mask[0]),
    .w0_data (w0_data[0])
  );

  opc_wb_stage u_wb_stage_1 (
    .clk     (clk),
    .wb_mask (wb_mask[1*LANES +: LANES]),
    .wb_data (wb_data[1*LANES*64 +: LANES*64]),
    .w0_mask (w0_mask[1]),
    .w0_data (w0_data[1])
  );

  opc_wb_stage u_wb_stage_2 (
    .clk     (clk),
    .wb_mask (wb_mask[2*LANES +: LANES]),
    .wb_data (wb_data[2*LANES*64 +: LANES*64]),
    .w0_mask (w0_mask[2]),
    .w0_data (w0_data[2])
  );

  opc_wb_stage u_wb_stage_3 (
    .clk     (clk),
    .wb_mask (wb_mask[3*LANES +: LANES]),
    .wb_data (wb_data[3*LANES*64 +: LANES*64]),
    .w0_mask (w0_mask[3]),
    .w0_data (w0_data[3])
  );

  opc_wb_stage u_wb_stage_4 (
    .clk     (clk),
    .wb_mask (wb_mask[4*LANES +: LANES]),
    .wb_data (wb_data[4*LANES*64 +: LANES*64]),
    .w0_mask (w0_mask[4]),
    .w0_data (w0_data[4])
  );

  opc_wb_stage u_wb_stage_5 (
    .clk     (clk),
    .wb_mask (wb_mask[5*LANES +: LANES]),
    .wb_data (wb_data[5*LANES*64 +: LANES*64]),
    .w0_mask (w0_mask[5]),
    .w0_data (w0_data[5])
  );

  opc_wb_stage u_wb_stage_6 (
    .clk     (clk),
    .wb_mask (wb_mask[6*LANES +: LANES]),
    .wb_data (wb_data[6*LANES*64 +: LANES*64]),
    .w0_mask (w0_mask[6]),
    .w0_data (w0_data[6])
  );

  opc_wb_stage u_wb_stage_7 (
    .clk     (clk),
    .wb_mask (wb_mask[7*LANES +: LANES]),
    .wb_data (wb_data[7*LANES*64 +: LANES*64]),
    .w0_mask (w0_mask[7]),
    .w0_data (w0_data[7])
  );

  // Slices, west to east
  opc_slice u_slice_0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .wb_valid   (w0_valid),
    .wb_wide    (w0_wide),
    .wb_dst     (w0_dst),
    .wb_mask    (w0_mask[0]),
    .wb_data    (w0_data[0]),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .xb_op      (xb_op),
    .xb_bank    (xb_bank),
    .dsp_valid  (dsp_valid),
    .dsp_coll   (dsp_coll),
    .dsp_kind   (dsp_kind),
    .dsp_func   (dsp_func),
    .dsp_tag    (dsp_tag),
    .dsp_dst    (dsp_dst),
    .dsp_mask   (dsp_mask[0*LANES +: LANES]),
    .tbl_valid  (tbl_valid),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (slice_tbl_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_clr   (bist_clr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_rexp  (bist_rexp),
    .bist_fail  (slice_bist_fail[0]),
    .rst_done   (slice_rst_done[0]),
    .opd_valid  (opd_valid[0]),
    .opd_tag    (opd_tag[0*TAG_W +: TAG_W]),
    .opd_kind   (opd_kind[0*2 +: 2]),
    .opd_dst    (opd_dst[0*REG_W +: REG_W]),
    .opd_mask   (opd_mask[0*LANES +: LANES]),
    .opd_a      (opd_a[0*LANES*64 +: LANES*64]),
    .opd_b      (opd_b[0*LANES*64 +: LANES*64]),
    .opd_c      (opd_c[0*LANES*64 +: LANES*64]),
    .sfu_valid  (sfu_valid[0]),
    .sfu_tag    (sfu_tag[0*TAG_W +: TAG_W]),
    .sfu_dst    (sfu_dst[0*REG_W +: REG_W]),
    .sfu_mask   (sfu_mask[0*LANES +: LANES]),
    .sfu_result (sfu_result[0*LANES*32 +: LANES*32])
  );

  opc_slice u_slice_1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .wb_valid   (w0_valid),
    .wb_wide    (w0_wide),
    .wb_dst     (w0_dst),
    .wb_mask    (w0_mask[1]),
    .wb_data    (w0_data[1]),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .xb_op      (xb_op),
    .xb_bank    (xb_bank),
    .dsp_valid  (dsp_valid),
    .dsp_coll   (dsp_coll),
    .dsp_kind   (dsp_kind),
    .dsp_func   (dsp_func),
    .dsp_tag    (dsp_tag),
    .dsp_dst    (dsp_dst),
    .dsp_mask   (dsp_mask[1*LANES +: LANES]),
    .tbl_valid  (tbl_valid),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (slice_tbl_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_clr   (bist_clr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_rexp  (bist_rexp),
    .bist_fail  (slice_bist_fail[1]),
    .rst_done   (slice_rst_done[1]),
    .opd_valid  (opd_valid[1]),
    .opd_tag    (opd_tag[1*TAG_W +: TAG_W]),
    .opd_kind   (opd_kind[1*2 +: 2]),
    .opd_dst    (opd_dst[1*REG_W +: REG_W]),
    .opd_mask   (opd_mask[1*LANES +: LANES]),
    .opd_a      (opd_a[1*LANES*64 +: LANES*64]),
    .opd_b      (opd_b[1*LANES*64 +: LANES*64]),
    .opd_c      (opd_c[1*LANES*64 +: LANES*64]),
    .sfu_valid  (sfu_valid[1]),
    .sfu_tag    (sfu_tag[1*TAG_W +: TAG_W]),
    .sfu_dst    (sfu_dst[1*REG_W +: REG_W]),
    .sfu_mask   (sfu_mask[1*LANES +: LANES]),
    .sfu_result (sfu_result[1*LANES*32 +: LANES*32])
  );

  opc_slice u_slice_2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .wb_valid   (w0_valid),
    .wb_wide    (w0_wide),
    .wb_dst     (w0_dst),
    .wb_mask    (w0_mask[2]),
    .wb_data    (w0_data[2]),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .xb_op      (xb_op),
    .xb_bank    (xb_bank),
    .dsp_valid  (dsp_valid),
    .dsp_coll   (dsp_coll),
    .dsp_kind   (dsp_kind),
    .dsp_func   (dsp_func),
    .dsp_tag    (dsp_tag),
    .dsp_dst    (dsp_dst),
    .dsp_mask   (dsp_mask[2*LANES +: LANES]),
    .tbl_valid  (tbl_valid),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (slice_tbl_rdata[2]),
    .bist_mode  (bist_mode),
    .bist_clr   (bist_clr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_rexp  (bist_rexp),
    .bist_fail  (slice_bist_fail[2]),
    .rst_done   (slice_rst_done[2]),
    .opd_valid  (opd_valid[2]),
    .opd_tag    (opd_tag[2*TAG_W +: TAG_W]),
    .opd_kind   (opd_kind[2*2 +: 2]),
    .opd_dst    (opd_dst[2*REG_W +: REG_W]),
    .opd_mask   (opd_mask[2*LANES +: LANES]),
    .opd_a      (opd_a[2*LANES*64 +: LANES*64]),
    .opd_b      (opd_b[2*LANES*64 +: LANES*64]),
    .opd_c      (opd_c[2*LANES*64 +: LANES*64]),
    .sfu_valid  (sfu_valid[2]),
    .sfu_tag    (sfu_tag[2*TAG_W +: TAG_W]),
    .sfu_dst    (sfu_dst[2*REG_W +: REG_W]),
    .sfu_mask   (sfu_mask[2*LANES +: LANES]),
    .sfu_result (sfu_result[2*LANES*32 +: LANES*32])
  );

  opc_slice u_slice_3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .wb_valid   (w0_valid),
    .wb_wide    (w0_wide),
    .wb_dst     (w0_dst),
    .wb_mask    (w0_mask[3]),
    .wb_data    (w0_data[3]),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .xb_op      (xb_op),
    .xb_bank    (xb_bank),
    .dsp_valid  (dsp_valid),
    .dsp_coll   (dsp_coll),
    .dsp_kind   (dsp_kind),
    .dsp_func   (dsp_func),
    .dsp_tag    (dsp_tag),
    .dsp_dst    (dsp_dst),
    .dsp_mask   (dsp_mask[3*LANES +: LANES]),
    .tbl_valid  (tbl_valid),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (slice_tbl_rdata[3]),
    .bist_mode  (bist_mode),
    .bist_clr   (bist_clr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_rexp  (bist_rexp),
    .bist_fail  (slice_bist_fail[3]),
    .rst_done   (slice_rst_done[3]),
    .opd_valid  (opd_valid[3]),
    .opd_tag    (opd_tag[3*TAG_W +: TAG_W]),
    .opd_kind   (opd_kind[3*2 +: 2]),
    .opd_dst    (opd_dst[3*REG_W +: REG_W]),
    .opd_mask   (opd_mask[3*LANES +: LANES]),
    .opd_a      (opd_a[3*LANES*64 +: LANES*64]),
    .opd_b      (opd_b[3*LANES*64 +: LANES*64]),
    .opd_c      (opd_c[3*LANES*64 +: LANES*64]),
    .sfu_valid  (sfu_valid[3]),
    .sfu_tag    (sfu_tag[3*TAG_W +: TAG_W]),
    .sfu_dst    (sfu_dst[3*REG_W +: REG_W]),
    .sfu_mask   (sfu_mask[3*LANES +: LANES]),
    .sfu_result (sfu_result[3*LANES*32 +: LANES*32])
  );

  opc_slice u_slice_4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 4*SLICE_CHAINS +: SLICE_CHAINS]),
    .wb_valid   (w0_valid),
    .wb_wide    (w0_wide),
    .wb_dst     (w0_dst),
    .wb_mask    (w0_mask[4]),
    .wb_data    (w0_data[4]),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .xb_op      (xb_op),
    .xb_bank    (xb_bank),
    .dsp_valid  (dsp_valid),
    .dsp_coll   (dsp_coll),
    .dsp_kind   (dsp_kind),
    .dsp_func   (dsp_func),
    .dsp_tag    (dsp_tag),
    .dsp_dst    (dsp_dst),
    .dsp_mask   (dsp_mask[4*LANES +: LANES]),
    .tbl_valid  (tbl_valid),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (slice_tbl_rdata[4]),
    .bist_mode  (bist_mode),
    .bist_clr   (bist_clr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_rexp  (bist_rexp),
    .bist_fail  (slice_bist_fail[4]),
    .rst_done   (slice_rst_done[4]),
    .opd_valid  (opd_valid[4]),
    .opd_tag    (opd_tag[4*TAG_W +: TAG_W]),
    .opd_kind   (opd_kind[4*2 +: 2]),
    .opd_dst    (opd_dst[4*REG_W +: REG_W]),
    .opd_mask   (opd_mask[4*LANES +: LANES]),
    .opd_a      (opd_a[4*LANES*64 +: LANES*64]),
    .opd_b      (opd_b[4*LANES*64 +: LANES*64]),
    .opd_c      (opd_c[4*LANES*64 +: LANES*64]),
    .sfu_valid  (sfu_valid[4]),
    .sfu_tag    (sfu_tag[4*TAG_W +: TAG_W]),
    .sfu_dst    (sfu_dst[4*REG_W +: REG_W]),
    .sfu_mask   (sfu_mask[4*LANES +: LANES]),
    .sfu_result (sfu_result[4*LANES*32 +: LANES*32])
  );

  opc_slice u_slice_5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 5*SLICE_CHAINS +: SLICE_CHAINS]),
    .wb_valid   (w0_valid),
    .wb_wide    (w0_wide),
    .wb_dst     (w0_dst),
    .wb_mask    (w0_mask[5]),
    .wb_data    (w0_data[5]),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .xb_op      (xb_op),
    .xb_bank    (xb_bank),
    .dsp_valid  (dsp_valid),
    .dsp_coll   (dsp_coll),
    .dsp_kind   (dsp_kind),
    .dsp_func   (dsp_func),
    .dsp_tag    (dsp_tag),
    .dsp_dst    (dsp_dst),
    .dsp_mask   (dsp_mask[5*LANES +: LANES]),
    .tbl_valid  (tbl_valid),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (slice_tbl_rdata[5]),
    .bist_mode  (bist_mode),
    .bist_clr   (bist_clr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_rexp  (bist_rexp),
    .bist_fail  (slice_bist_fail[5]),
    .rst_done   (slice_rst_done[5]),
    .opd_valid  (opd_valid[5]),
    .opd_tag    (opd_tag[5*TAG_W +: TAG_W]),
    .opd_kind   (opd_kind[5*2 +: 2]),
    .opd_dst    (opd_dst[5*REG_W +: REG_W]),
    .opd_mask   (opd_mask[5*LANES +: LANES]),
    .opd_a      (opd_a[5*LANES*64 +: LANES*64]),
    .opd_b      (opd_b[5*LANES*64 +: LANES*64]),
    .opd_c      (opd_c[5*LANES*64 +: LANES*64]),
    .sfu_valid  (sfu_valid[5]),
    .sfu_tag    (sfu_tag[5*TAG_W +: TAG_W]),
    .sfu_dst    (sfu_dst[5*REG_W +: REG_W]),
    .sfu_mask   (sfu_mask[5*LANES +: LANES]),
    .sfu_result (sfu_result[5*LANES*32 +: LANES*32])
  );

  opc_slice u_slice_6 (
    .clk        (clk),
    .rst_n      (slice_rst_n[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 6*SLICE_CHAINS +: SLICE_CHAINS]),
    .wb_valid   (w0_valid),
    .wb_wide    (w0_wide),
    .wb_dst     (w0_dst),
    .wb_mask    (w0_mask[6]),
    .wb_data    (w0_data[6]),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .xb_op      (xb_op),
    .xb_bank    (xb_bank),
    .dsp_valid  (dsp_valid),
    .dsp_coll   (dsp_coll),
    .dsp_kind   (dsp_kind),
    .dsp_func   (dsp_func),
    .dsp_tag    (dsp_tag),
    .dsp_dst    (dsp_dst),
    .dsp_mask   (dsp_mask[6*LANES +: LANES]),
    .tbl_valid  (tbl_valid),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (slice_tbl_rdata[6]),
    .bist_mode  (bist_mode),
    .bist_clr   (bist_clr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_rexp  (bist_rexp),
    .bist_fail  (slice_bist_fail[6]),
    .rst_done   (slice_rst_done[6]),
    .opd_valid  (opd_valid[6]),
    .opd_tag    (opd_tag[6*TAG_W +: TAG_W]),
    .opd_kind   (opd_kind[6*2 +: 2]),
    .opd_dst    (opd_dst[6*REG_W +: REG_W]),
    .opd_mask   (opd_mask[6*LANES +: LANES]),
    .opd_a      (opd_a[6*LANES*64 +: LANES*64]),
    .opd_b      (opd_b[6*LANES*64 +: LANES*64]),
    .opd_c      (opd_c[6*LANES*64 +: LANES*64]),
    .sfu_valid  (sfu_valid[6]),
    .sfu_tag    (sfu_tag[6*TAG_W +: TAG_W]),
    .sfu_dst    (sfu_dst[6*REG_W +: REG_W]),
    .sfu_mask   (sfu_mask[6*LANES +: LANES]),
    .sfu_result (sfu_result[6*LANES*32 +: LANES*32])
  );

  opc_slice u_slice_7 (
    .clk        (clk),
    .rst_n      (slice_rst_n[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_CHAINS + 7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 7*SLICE_CHAINS +: SLICE_CHAINS]),
    .wb_valid   (w0_valid),
    .wb_wide    (w0_wide),
    .wb_dst     (w0_dst),
    .wb_mask    (w0_mask[7]),
    .wb_data    (w0_data[7]),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .xb_op      (xb_op),
    .xb_bank    (xb_bank),
    .dsp_valid  (dsp_valid),
    .dsp_coll   (dsp_coll),
    .dsp_kind   (dsp_kind),
    .dsp_func   (dsp_func),
    .dsp_tag    (dsp_tag),
    .dsp_dst    (dsp_dst),
    .dsp_mask   (dsp_mask[7*LANES +: LANES]),
    .tbl_valid  (tbl_valid),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (slice_tbl_rdata[7]),
    .bist_mode  (bist_mode),
    .bist_clr   (bist_clr),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_rexp  (bist_rexp),
    .bist_fail  (slice_bist_fail[7]),
    .rst_done   (slice_rst_done[7]),
    .opd_valid  (opd_valid[7]),
    .opd_tag    (opd_tag[7*TAG_W +: TAG_W]),
    .opd_kind   (opd_kind[7*2 +: 2]),
    .opd_dst    (opd_dst[7*REG_W +: REG_W]),
    .opd_mask   (opd_mask[7*LANES +: LANES]),
    .opd_a      (opd_a[7*LANES*64 +: LANES*64]),
    .opd_b      (opd_b[7*LANES*64 +: LANES*64]),
    .opd_c      (opd_c[7*LANES*64 +: LANES*64]),
    .sfu_valid  (sfu_valid[7]),
    .sfu_tag    (sfu_tag[7*TAG_W +: TAG_W]),
    .sfu_dst    (sfu_dst[7*REG_W +: REG_W]),
    .sfu_mask   (sfu_mask[7*LANES +: LANES]),
    .sfu_result (sfu_result[7*LANES*32 +: LANES*32])
  );

endmodule
