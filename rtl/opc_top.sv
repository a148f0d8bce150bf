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
  logic                     sched_bist_hold;
  logic                     sched_tbl_wait;
  logic                     sched_core_idle;
  logic                     sched_sfu_quiet;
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
    .bist_hold   (sched_bist_hold),
    .tbl_wait    (sched_tbl_wait),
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
    .core_idle   (sched_core_idle),
    .sfu_quiet   (sched_sfu_quiet)
  );

  // Handshake levels between the control block and the scheduler, registered at the west
  // node of the distribution tree. Both sides allow for HANDSHAKE_STAGES each way.
  opc_pipe #(
    .WIDTH  (2),
    .STAGES (HANDSHAKE_STAGES),
    .RESET  (1'b1)
  ) u_hold_pipe (
    .clk   (clk),
    .rst_n (top_rst_n),
    .d     ({bist_hold, tbl_wait}),
    .q     ({sched_bist_hold, sched_tbl_wait})
  );

  opc_pipe #(
    .WIDTH  (2),
    .STAGES (HANDSHAKE_STAGES),
    .RESET  (1'b1)
  ) u_idle_pipe (
    .clk   (clk),
    .rst_n (top_rst_n),
    .d     ({sched_core_idle, sched_sfu_quiet}),
    .q     ({core_idle, sfu_quiet})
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

  // Test distribution tree toward the slices and back
  logic [SLICES-1:0]       bist_mode;
  logic [SLICES-1:0]       bist_clr;
  logic [SLICES-1:0]       bist_we;
  logic [SLICES-1:0]       bist_re;
  logic [SLICES-1:0][7:0]  bist_addr;
  logic [SLICES-1:0][1:0]  bist_wdata;
  logic [SLICES-1:0][1:0]  bist_wmask;
  logic [SLICES-1:0][1:0]  bist_rexp;
  logic [SLICES-1:0]       tbl_valid;
  logic [SLICES-1:0]       tbl_req;
  logic [SLICES-1:0]       tbl_we;
  logic [SLICES-1:0][7:0]  tbl_addr;
  logic [SLICES-1:0][63:0] tbl_wdata;

  logic [SLICES-1:0][BCAST_CONTROL_W-1:0] bcast_control;
  logic [SLICES-1:0][BCAST_DATA_W-1:0]    bcast_data;
  logic [SLICES-1:0][MACROS-1:0]          slice_bist_fail;
  logic [SLICES-1:0][63:0]                slice_tbl_rdata;

  opc_bcast_tree u_bcast (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .control_in  ({ctrl_bist_mode, ctrl_bist_clr, ctrl_bist_we, ctrl_bist_re, ctrl_tbl_valid, ctrl_tbl_req, ctrl_tbl_we}),
    .data_in     ({ctrl_bist_addr, ctrl_bist_wdata, ctrl_bist_wmask, ctrl_bist_rexp, ctrl_tbl_addr, ctrl_tbl_wdata}),
    .select_in   (ctrl_tbl_slice),
    .control_out (bcast_control),
    .data_out    (bcast_data),
    .fail_in     (slice_bist_fail),
    .rdata_in    (slice_tbl_rdata),
    .fail_out    (return_bist_fail),
    .rdata_out   (return_tbl_rdata)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_bcast
    assign {bist_mode[s], bist_clr[s], bist_we[s], bist_re[s], tbl_valid[s], tbl_req[s], tbl_we[s]} = bcast_control[s];
    assign {bist_addr[s], bist_wdata[s], bist_wmask[s], bist_rexp[s], tbl_addr[s], tbl_wdata[s]} = bcast_data[s];
  end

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
    .tbl_valid  (tbl_valid[0]),
    .tbl_req    (tbl_req[0]),
    .tbl_we     (tbl_we[0]),
    .tbl_addr   (tbl_addr[0]),
    .tbl_wdata  (tbl_wdata[0]),
    .tbl_rdata  (slice_tbl_rdata[0]),
    .bist_mode  (bist_mode[0]),
    .bist_clr   (bist_clr[0]),
    .bist_we    (bist_we[0]),
    .bist_re    (bist_re[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
    .bist_wmask (bist_wmask[0]),
    .bist_rexp  (bist_rexp[0]),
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
    .tbl_valid  (tbl_valid[1]),
    .tbl_req    (tbl_req[1]),
    .tbl_we     (tbl_we[1]),
    .tbl_addr   (tbl_addr[1]),
    .tbl_wdata  (tbl_wdata[1]),
    .tbl_rdata  (slice_tbl_rdata[1]),
    .bist_mode  (bist_mode[1]),
    .bist_clr   (bist_clr[1]),
    .bist_we    (bist_we[1]),
    .bist_re    (bist_re[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .bist_wmask (bist_wmask[1]),
    .bist_rexp  (bist_rexp[1]),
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
    .tbl_valid  (tbl_valid[2]),
    .tbl_req    (tbl_req[2]),
    .tbl_we     (tbl_we[2]),
    .tbl_addr   (tbl_addr[2]),
    .tbl_wdata  (tbl_wdata[2]),
    .tbl_rdata  (slice_tbl_rdata[2]),
    .bist_mode  (bist_mode[2]),
    .bist_clr   (bist_clr[2]),
    .bist_we    (bist_we[2]),
    .bist_re    (bist_re[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .bist_wmask (bist_wmask[2]),
    .bist_rexp  (bist_rexp[2]),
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
    .tbl_valid  (tbl_valid[3]),
    .tbl_req    (tbl_req[3]),
    .tbl_we     (tbl_we[3]),
    .tbl_addr   (tbl_addr[3]),
    .tbl_wdata  (tbl_wdata[3]),
    .tbl_rdata  (slice_tbl_rdata[3]),
    .bist_mode  (bist_mode[3]),
    .bist_clr   (bist_clr[3]),
    .bist_we    (bist_we[3]),
    .bist_re    (bist_re[3]),
    .bist_addr  (bist_addr[3]),
    .bist_wdata (bist_wdata[3]),
    .bist_wmask (bist_wmask[3]),
    .bist_rexp  (bist_rexp[3]),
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
    .tbl_valid  (tbl_valid[4]),
    .tbl_req    (tbl_req[4]),
    .tbl_we     (tbl_we[4]),
    .tbl_addr   (tbl_addr[4]),
    .tbl_wdata  (tbl_wdata[4]),
    .tbl_rdata  (slice_tbl_rdata[4]),
    .bist_mode  (bist_mode[4]),
    .bist_clr   (bist_clr[4]),
    .bist_we    (bist_we[4]),
    .bist_re    (bist_re[4]),
    .bist_addr  (bist_addr[4]),
    .bist_wdata (bist_wdata[4]),
    .bist_wmask (bist_wmask[4]),
    .bist_rexp  (bist_rexp[4]),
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
    .tbl_valid  (tbl_valid[5]),
    .tbl_req    (tbl_req[5]),
    .tbl_we     (tbl_we[5]),
    .tbl_addr   (tbl_addr[5]),
    .tbl_wdata  (tbl_wdata[5]),
    .tbl_rdata  (slice_tbl_rdata[5]),
    .bist_mode  (bist_mode[5]),
    .bist_clr   (bist_clr[5]),
    .bist_we    (bist_we[5]),
    .bist_re    (bist_re[5]),
    .bist_addr  (bist_addr[5]),
    .bist_wdata (bist_wdata[5]),
    .bist_wmask (bist_wmask[5]),
    .bist_rexp  (bist_rexp[5]),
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
    .tbl_valid  (tbl_valid[6]),
    .tbl_req    (tbl_req[6]),
    .tbl_we     (tbl_we[6]),
    .tbl_addr   (tbl_addr[6]),
    .tbl_wdata  (tbl_wdata[6]),
    .tbl_rdata  (slice_tbl_rdata[6]),
    .bist_mode  (bist_mode[6]),
    .bist_clr   (bist_clr[6]),
    .bist_we    (bist_we[6]),
    .bist_re    (bist_re[6]),
    .bist_addr  (bist_addr[6]),
    .bist_wdata (bist_wdata[6]),
    .bist_wmask (bist_wmask[6]),
    .bist_rexp  (bist_rexp[6]),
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
    .tbl_valid  (tbl_valid[7]),
    .tbl_req    (tbl_req[7]),
    .tbl_we     (tbl_we[7]),
    .tbl_addr   (tbl_addr[7]),
    .tbl_wdata  (tbl_wdata[7]),
    .tbl_rdata  (slice_tbl_rdata[7]),
    .bist_mode  (bist_mode[7]),
    .bist_clr   (bist_clr[7]),
    .bist_we    (bist_we[7]),
    .bist_re    (bist_re[7]),
    .bist_addr  (bist_addr[7]),
    .bist_wdata (bist_wdata[7]),
    .bist_wmask (bist_wmask[7]),
    .bist_rexp  (bist_rexp[7]),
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
