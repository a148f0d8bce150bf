// West-end control block: AHB-Lite slave, TAP, BIST sequencer and table control
//
// The AHB-Lite slave runs on hclk and the TAP on tck, and each reaches the core
// clock only through a request level and its acknowledge or echo, with the data
// held steady beside them. Registers, BIST and table control run on the core
// clock and answer ERROR, or ignore the TAP, while the core is in reset.
module opc_ctrl
  import opc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  core_ready,

  input  logic                  hclk,
  // hresetn clears the address-phase flops synchronously and the reset
  // synchronizer asynchronously, since the bus releases it on an hclk edge.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  hresetn,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                  tck,
  input  logic                  tms,
  input  logic                  tdi,
  input  logic                  trst_n,
  output logic                  tdo,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  input  logic                  test_mode,
  // Scan insertion connects scan_en, so the RTL has no load on it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  core_idle,
  input  logic                  sfu_quiet,
  output logic                  bist_hold,
  output logic                  tbl_wait,

  output logic                  bist_mode,
  output logic                  bist_clr,
  output logic                  bist_we,
  output logic                  bist_re,
  output logic [7:0]            bist_addr,
  output logic [1:0]            bist_wdata,
  output logic [1:0]            bist_wmask,
  output logic [1:0]            bist_rexp,

  output logic                  tbl_valid,
  output logic                  tbl_req,
  output logic                  tbl_we,
  output logic [7:0]            tbl_addr,
  output logic [63:0]           tbl_wdata,
  output logic [2:0]            tbl_slice,

  input  logic [ALL_MACROS-1:0] bist_fail_in,
  input  logic [63:0]           tbl_rdata_in
);

  // Fabric and TAP resets
  logic fabric_rst_sync;
  logic fabric_rst_n;
  logic tap_rst_n;

  opc_rst_sync u_fabric_rst_sync (
    .clk    (hclk),
    .arst_n (hresetn),
    .srst_n (fabric_rst_sync)
  );

  // Scan test drives the fabric reset straight from its pin, because the
  // synchronizer flops are not on a chain.
  assign fabric_rst_n = test_mode ? hresetn : fabric_rst_sync;

  opc_rst_sync u_tap_rst_sync (
    .clk    (tck),
    .arst_n (trst_n),
    .srst_n (tap_rst_n)
  );

  // Fabric-to-core handshake
  logic        req;
  logic [3:0]  req_index;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic        req_seen;
  logic        resp_err;
  logic [31:0] resp_rdata;
  logic        core_up;

  // BIST status
  logic                  bist_active;
  logic                  bist_started;
  logic                  bist_done;
  logic                  bist_pass;
  logic [ALL_MACROS-1:0] bist_fail;
  logic                  ahb_bist_start;
  logic                  tap_start_req;
  logic                  tap_start_echo;

  // Table commands
  logic        tbl_cmd_valid;
  logic [1:0]  tbl_cmd;
  logic [31:0] tbl_cmd_data;
  logic        tbl_cmd_drop;
  logic        tbl_cmd_done;
  logic [31:0] tbl_cmd_rdata;
  logic [10:0] tbl_position;
  logic [31:0] tbl_low_word;
  logic [31:0] tbl_high_word;
  logic        tbl_busy;

  opc_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fabric_rst_n  (fabric_rst_n),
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
    .req           (req),
    .req_index     (req_index),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .core_ack      (ack),
    .core_seen     (req_seen),
    .resp_err      (resp_err),
    .resp_rdata    (resp_rdata),
    .core_up       (core_up),
    .tbl_valid     (tbl_valid),
    .bist_busy     (bist_active),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass)
  );

  opc_tap u_tap (
    .tck        (tck),
    .tap_rst_n  (tap_rst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .core_up    (core_up),
    .tbl_valid  (tbl_valid),
    .bist_busy  (bist_active),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .start_req  (tap_start_req),
    .start_echo (tap_start_echo)
  );

  opc_csr u_csr (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .core_ready    (core_ready),
    .req           (req),
    .req_index     (req_index),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .req_seen      (req_seen),
    .resp_err      (resp_err),
    .resp_rdata    (resp_rdata),
    .core_up       (core_up),
    .bist_start    (ahb_bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .tbl_cmd_valid (tbl_cmd_valid),
    .tbl_cmd       (tbl_cmd),
    .tbl_cmd_data  (tbl_cmd_data),
    .tbl_cmd_drop  (tbl_cmd_drop),
    .tbl_cmd_done  (tbl_cmd_done),
    .tbl_cmd_rdata (tbl_cmd_rdata),
    .tbl_position  (tbl_position),
    .tbl_low_word  (tbl_low_word),
    .tbl_high_word (tbl_high_word)
  );

  opc_bist_ctrl u_bist (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .core_up      (core_up),
    .ahb_start    (ahb_bist_start),
    .tap_req      (tap_start_req),
    .tap_echo     (tap_start_echo),
    .core_idle    (core_idle),
    .tbl_busy     (tbl_busy),
    .active       (bist_active),
    .started      (bist_started),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail         (bist_fail),
    .bist_hold    (bist_hold),
    .bist_mode    (bist_mode),
    .bist_clr     (bist_clr),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_wmask   (bist_wmask),
    .bist_rexp    (bist_rexp),
    .bist_fail_in (bist_fail_in)
  );

  opc_tbl_ctrl u_tbl (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .cmd_valid    (tbl_cmd_valid),
    .cmd          (tbl_cmd),
    .cmd_data     (tbl_cmd_data),
    .cmd_drop     (tbl_cmd_drop),
    .cmd_done     (tbl_cmd_done),
    .cmd_rdata    (tbl_cmd_rdata),
    .position     (tbl_position),
    .low_word     (tbl_low_word),
    .high_word    (tbl_high_word),
    .bist_active  (bist_active),
    .bist_start   (bist_started),
    .busy         (tbl_busy),
    .sfu_quiet    (sfu_quiet),
    .tbl_wait     (tbl_wait),
    .tbl_valid    (tbl_valid),
    .tbl_req      (tbl_req),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_slice    (tbl_slice),
    .tbl_rdata_in (tbl_rdata_in)
  );

endmodule
