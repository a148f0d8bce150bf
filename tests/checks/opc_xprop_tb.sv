// Four-state run of opc_top: no control output may be unknown once reset has acted
module opc_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import opc_pkg::*;

  localparam int CONTROLS = 8;
  localparam real CORE_HALF_NS = 0.4165;
  localparam real FABRIC_HALF_NS = 1.0;
  localparam real TCK_HALF_NS = 10.0;

  // Edges of each clock with its reset low before the outputs are judged
  localparam int CORE_RESET_EDGES = 24;
  localparam int READY_WAIT_EDGES = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  // Every data input stays X unless a transfer needs it
  logic iss_valid = 1'b0;
  logic iss_ready;
  logic [WARP-1:0] iss_mask = 'x;
  logic [1:0] iss_kind = 'x;
  logic [2:0] iss_func = 'x;
  logic [NSRC-1:0] iss_src_en = 'x;
  logic [REG_W-1:0] iss_src0 = 'x;
  logic [REG_W-1:0] iss_src1 = 'x;
  logic [REG_W-1:0] iss_src2 = 'x;
  logic [REG_W-1:0] iss_dst = 'x;
  logic [TAG_W-1:0] iss_tag = 'x;
  logic iss_rd_done;
  logic [TAG_W-1:0] iss_rd_tag;
  logic wb_valid = 1'b0;
  logic wb_ready;
  logic wb_wide = 1'bx;
  logic [REG_W-1:0] wb_dst = 'x;
  logic [WARP-1:0] wb_mask = 'x;
  logic [WARP*64-1:0] wb_data = 'x;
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
  logic ahb_hwrite = 1'bx;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 'x;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic tms = 1'b1;
  logic tdi = 1'bx;
  logic tdo;
  logic [SCAN_PORTS-1:0] scan_in = 'x;
  logic [SCAN_PORTS-1:0] scan_out;

  opc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .iss_valid     (iss_valid),
    .iss_ready     (iss_ready),
    .iss_mask      (iss_mask),
    .iss_kind      (iss_kind),
    .iss_func      (iss_func),
    .iss_src_en    (iss_src_en),
    .iss_src0      (iss_src0),
    .iss_src1      (iss_src1),
    .iss_src2      (iss_src2),
    .iss_dst       (iss_dst),
    .iss_tag       (iss_tag),
    .iss_rd_done   (iss_rd_done),
    .iss_rd_tag    (iss_rd_tag),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_wide       (wb_wide),
    .wb_dst        (wb_dst),
    .wb_mask       (wb_mask),
    .wb_data       (wb_data),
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
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // Clocks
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

  // Control outputs, judged at every falling core edge once reset has acted
  string names [CONTROLS] = '{"iss_ready", "wb_ready", "iss_rd_done", "opd_valid", "sfu_valid",
                              "ahb_hreadyout", "ahb_hresp", "tdo"};
  bit judging = 1'b0;
  int deliveries = 0;
  int unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];

  function automatic logic [SLICES-1:0] control_value(int index);
    case (index)
      0: return SLICES'(iss_ready);
      1: return SLICES'(wb_ready);
      2: return SLICES'(iss_rd_done);
      3: return opd_valid;
      4: return sfu_valid;
      5: return SLICES'(ahb_hreadyout);
      6: return SLICES'(ahb_hresp);
      default: return SLICES'(tdo);
    endcase
  endfunction

  always @(negedge clk) begin
    if (judging) begin
      deliveries += $countones(opd_valid === '1) + $countones(sfu_valid === '1);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control_value(index))) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_count[index]++;
        end
      end
    end
  end

  // Transfers
  task automatic issue(input logic [1:0] kind, input logic [NSRC-1:0] enables, input logic [REG_W-1:0] first,
                       input logic [REG_W-1:0] second);
    @(negedge clk);
    iss_valid = 1'b1;
    iss_kind = kind;
    iss_func = (kind == KIND_SFU) ? FUNC_RCP : 'x;
    iss_src_en = enables;
    iss_mask = '1;
    iss_src0 = enables[0] ? first : 'x;
    iss_src1 = enables[1] ? second : 'x;
    iss_src2 = 'x;
    do begin
      @(posedge clk);
    end while (!iss_ready);
    @(negedge clk);
    iss_valid = 1'b0;
    iss_kind = 'x;
    iss_func = 'x;
    iss_src_en = 'x;
    iss_mask = 'x;
    iss_src0 = 'x;
    iss_src1 = 'x;
  endtask

  task automatic writeback(input logic wide, input logic [REG_W-1:0] destination);
    @(negedge clk);
    wb_valid = 1'b1;
    wb_wide = wide;
    wb_dst = destination;
    wb_mask = '1;
    do begin
      @(posedge clk);
    end while (!wb_ready);
    @(negedge clk);
    wb_valid = 1'b0;
    wb_wide = 'x;
    wb_dst = 'x;
    wb_mask = 'x;
  endtask

  // Write data is X on a read, as AHB-Lite allows.
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    while (!ahb_hreadyout) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 'x;
    ahb_hwrite = 'x;
    ahb_haddr = 'x;
    ahb_hsize = 'x;
    ahb_hwdata = write ? data : 'x;
    @(posedge hclk);
    while (!ahb_hreadyout) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    ahb_hwdata = 'x;
  endtask

  // Main sequence
  initial begin
    int waited;

    repeat (CORE_RESET_EDGES) begin
      @(posedge clk);
    end
    judging = 1'b1;
    repeat (8) begin
      @(posedge clk);
    end

    // Reset release
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    waited = 0;
    while (!(iss_ready === 1'b1 && wb_ready === 1'b1) && waited < READY_WAIT_EDGES) begin
      @(posedge clk);
      waited++;
    end
    $display("XPROP readies high %0d core edges after release", waited);

    // Traffic with X in every field that the protocol leaves free
    fork
      begin
        issue(KIND_FP32, 3'b011, 9'd4, 9'd9);
        issue(KIND_FP64, 3'b001, 9'd16, 'x);
        writeback(1'b0, 9'd40);
        issue(KIND_SFU, 3'b001, 9'd40, 'x);
        issue(KIND_FP32, 3'b000, 'x, 'x);
        writeback(1'b1, 9'd42);
        issue(KIND_FP32, 3'b011, 9'd40, 9'd43);
      end
      begin
        ahb_access(1'b0, 12'h000, 'x);
        ahb_access(1'b0, 12'h004, 'x);
        ahb_access(1'b1, 12'h020, 32'h0);
        ahb_access(1'b0, 12'h020, 'x);
      end
      begin
        @(negedge tck);
        tms = 1'b0;
        repeat (4) begin
          @(negedge tck);
        end
      end
    join
    repeat (64) begin
      @(posedge clk);
    end

    // Verdict
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("XPROP %s known at every judged edge", names[index]);
      end else begin
        $display("XPROP %s unknown at %0d judged edges, first at %0t", names[index],
                 unknown_count[index], first_unknown[index]);
      end
    end
    // A run in which nothing was delivered shows nothing.
    $display("XPROP %0d instructions delivered across all slices", deliveries);
    if (deliveries == 0) begin
      $error("XPROP FAIL: no traffic reached the south ports");
    end else if (unknown_count.sum() == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
