// One-edge fabric reset in a waiting data phase, with and without the slave's flops missing the edge
module opc_reset_edge_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import opc_pkg::*;

  localparam real CORE_HALF_NS = 0.4165;
  localparam real FABRIC_HALF_NS = 1.0;
  localparam real TCK_HALF_NS = 10.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_BIST_CTRL = 12'h008;
  localparam logic [11:0] REG_TBL_ADDR = 12'h020;
  localparam logic [11:0] REG_TBL_WDATA_LO = 12'h024;
  localparam logic [11:0] REG_TBL_WDATA_HI = 12'h028;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;

  // A BIST run takes about 1,400 hclk cycles, so no transfer may wait longer than this
  localparam int TRANSFER_LIMIT = 4000;

  // hclk cycles that the commit waits for BIST before the reset, and that HREADYOUT and
  // the slave's state are watched after it before the next transfer
  localparam int WAIT_BEFORE_RESET = 20;
  localparam int WATCH_AFTER_RESET = 50;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  logic iss_ready;
  logic iss_rd_done;
  logic [TAG_W-1:0] iss_rd_tag;
  logic wb_ready;
  logic [SLICES-1:0] opd_valid;
  logic [SLICES*TAG_W-1:0] opd_tag;
  logic [SLICES*2-1:0] opd_kind;
  logic [SLICES*REG_W-1:0] opd_dst;
  logic [WARP-1:0] opd_mask;
  logic [WARP*64-1:0] opd_a;
  logic [WARP*64-1:0] opd_b;
  logic [WARP*64-1:0] opd_c;
  logic [SLICES-1:0] sfu_valid;
  logic [SLICES*TAG_W-1:0] sfu_tag;
  logic [SLICES*REG_W-1:0] sfu_dst;
  logic [WARP-1:0] sfu_mask;
  logic [WARP*32-1:0] sfu_result;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic tdo;
  logic [SCAN_PORTS-1:0] scan_out;

  opc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .iss_valid     (1'b0),
    .iss_ready     (iss_ready),
    .iss_mask      ('0),
    .iss_kind      ('0),
    .iss_func      ('0),
    .iss_src_en    ('0),
    .iss_src0      ('0),
    .iss_src1      ('0),
    .iss_src2      ('0),
    .iss_dst       ('0),
    .iss_tag       ('0),
    .iss_rd_done   (iss_rd_done),
    .iss_rd_tag    (iss_rd_tag),
    .wb_valid      (1'b0),
    .wb_ready      (wb_ready),
    .wb_wide       (1'b0),
    .wb_dst        ('0),
    .wb_mask       ('0),
    .wb_data       ('0),
    .opd_valid     (opd_valid),
    .opd_tag       (opd_tag),
    .opd_kind      (opd_kind),
    .opd_dst       (opd_dst),
    .opd_mask      (opd_mask),
    .opd_a         (opd_a),
    .opd_b         (opd_b),
    .opd_c         (opd_c),
    .sfu_valid     (sfu_valid),
    .sfu_tag       (sfu_tag),
    .sfu_dst       (sfu_dst),
    .sfu_mask      (sfu_mask),
    .sfu_result    (sfu_result),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  initial begin
    forever begin
      #(CORE_HALF_NS) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(FABRIC_HALF_NS) hclk = ~hclk;
    end
  end

  initial begin
    forever begin
      #(TCK_HALF_NS) tck = ~tck;
    end
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR (%0t): %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // AHB-Lite master of the only slave: inputs change 0.2 ns after a rising edge of hclk, and
  // HREADYOUT is sampled at the falling edge, where it holds the value that the next rising
  // edge takes

  task automatic address_phase(input bit write, input logic [11:0] address);
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge hclk);
    if (!ahb_hreadyout) begin
      fail($sformatf("HREADYOUT low with the bus idle, before the transfer to %h", address));
    end
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    address_phase(write, address);
    ahb_hwdata = wdata;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout) begin
        break;
      end
      waited++;
      if (waited >= TRANSFER_LIMIT) begin
        fail($sformatf("HREADYOUT low for %0d hclk cycles of a %s of %h, slave in %s", waited,
                       write ? "write" : "read", address, dut.u_ctrl.u_ahb.state.name()));
        finish_run();
      end
    end
    rdata = ahb_hrdata;
    if (ahb_hresp) begin
      fail($sformatf("%s of %h ended in ERROR", write ? "write" : "read", address));
    end
    @(posedge hclk);
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    transfer(1'b1, address, wdata, unused);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] rdata);
    transfer(1'b0, address, '0, rdata);
  endtask

  task automatic wait_status(input int position, input bit value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_word(REG_STATUS, status);
      polls++;
      if (polls > 2000) begin
        fail($sformatf("STATUS %h never showed %s", status, what));
        finish_run();
      end
    end while (status[position] !== value);
  endtask

  // HREADYOUT high with OKAY and the slave in IDLE
  function automatic bit slave_idle();
    return (ahb_hreadyout === 1'b1) && (ahb_hresp === 1'b0) && (dut.u_ctrl.u_ahb.state === dut.u_ctrl.u_ahb.IDLE);
  endfunction

  task automatic check_slave(input string what);
    if (!slave_idle()) begin
      fail($sformatf("%s: HREADYOUT %b, HRESP %b, slave in %s", what, ahb_hreadyout, ahb_hresp,
                     dut.u_ctrl.u_ahb.state.name()));
    end
  endtask

  // A commit waits for BIST in its data phase when hresetn falls 3 ps before a rising edge of
  // hclk. With hold set, the slave's state and response flops keep their values from 1 ps
  // before that edge to 1 ps after it, which stands in for hresetn missing their setup time.
  // hresetn rises 0.3 ns after the edge, so it is low at that edge alone.
  var type(dut.u_ctrl.u_ahb.state) held_state;
  logic held_ready;
  logic held_response;

  task automatic reset_in_data_phase(input bit hold);
    logic [31:0] value;
    int wrong_cycles;
    int low_cycles;
    string what;
    what = hold ? "one-edge fabric reset missed by the slave's flops" : "one-edge fabric reset";

    write_word(REG_BIST_CTRL, 32'h1);
    wait_status(STATUS_BIST_BUSY, 1'b1, "bist_busy");
    write_word(REG_TBL_ADDR, 32'd10);
    write_word(REG_TBL_WDATA_LO, 32'h1234_5678);
    address_phase(1'b1, REG_TBL_WDATA_HI);
    ahb_hwdata = 32'h9ABC_DEF0;
    repeat (WAIT_BEFORE_RESET) begin
      @(negedge hclk);
      if (ahb_hreadyout) begin
        fail($sformatf("%s: the commit did not wait for BIST", what));
        break;
      end
    end

    @(posedge hclk);
    #(2.0 * FABRIC_HALF_NS - 0.003);
    hresetn = 1'b0;
    #0.001;
    if (!hold) begin
      check_slave($sformatf("%s, 1 ps after hresetn fell", what));
    end
    #0.001;
    if (hold) begin
      held_state = dut.u_ctrl.u_ahb.state;
      held_ready = dut.u_ctrl.u_ahb.ahb_hreadyout;
      held_response = dut.u_ctrl.u_ahb.ahb_hresp;
      force dut.u_ctrl.u_ahb.state = held_state;
      force dut.u_ctrl.u_ahb.ahb_hreadyout = held_ready;
      force dut.u_ctrl.u_ahb.ahb_hresp = held_response;
    end
    #0.002;
    if (hold) begin
      release dut.u_ctrl.u_ahb.state;
      release dut.u_ctrl.u_ahb.ahb_hreadyout;
      release dut.u_ctrl.u_ahb.ahb_hresp;
    end
    check_slave($sformatf("%s, 1 ps after its edge", what));
    #0.299;
    hresetn = 1'b1;

    // The bus stays idle while the slave is watched
    wrong_cycles = 0;
    low_cycles = 0;
    repeat (WATCH_AFTER_RESET) begin
      @(negedge hclk);
      if (!slave_idle()) begin
        if (wrong_cycles == 0) begin
          check_slave($sformatf("%s, with the bus idle after it", what));
        end
        wrong_cycles++;
      end
      low_cycles += (ahb_hreadyout !== 1'b1);
    end
    if (low_cycles == WATCH_AFTER_RESET) begin
      fail($sformatf("%s: HREADYOUT stayed low for all %0d idle cycles after it", what, low_cycles));
    end else if (wrong_cycles > 0) begin
      fail($sformatf("%s: the slave was not idle with OKAY in %0d of %0d idle cycles after it", what, wrong_cycles,
                     WATCH_AFTER_RESET));
    end

    // Transfers after the reset, once the run has ended
    read_word(REG_ID, value);
    wait_status(STATUS_BIST_BUSY, 1'b0, "the end of the BIST run");
    wait_status(STATUS_BIST_DONE, 1'b1, "bist_done");
    write_word(REG_TBL_ADDR, 32'h2A5);
    read_word(REG_TBL_ADDR, value);
    if (value !== 32'h2A5) begin
      fail($sformatf("%s: TBL_ADDR reads %h after a write of 2a5", what, value));
    end
    write_word(REG_TBL_WDATA_LO, 32'hC3C3_5A5A);
    read_word(REG_TBL_WDATA_LO, value);
    if (value !== 32'hC3C3_5A5A) begin
      fail($sformatf("%s: TBL_WDATA_LO reads %h after a write of c3c35a5a", what, value));
    end
  endtask

  initial begin : main
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    trst_n = 1'b1;
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    wait_status(STATUS_CORE_RESET, 1'b0, "the core ready");

    reset_in_data_phase(1'b0);
    reset_in_data_phase(1'b1);
    finish_run();
  end

  initial begin
    #(100us);
    fail("simulated time ran out");
    finish_run();
  end

endmodule
