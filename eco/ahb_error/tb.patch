--- a/tb/opc_tb.sv
+++ b/tb/opc_tb.sv
@@ -20,13 +20,16 @@
   localparam logic [11:0] REG_TBL_WDATA_HI = 12'h028;
   localparam logic [11:0] REG_TBL_RDATA_LO = 12'h02C;
   localparam logic [11:0] REG_TBL_RDATA_HI = 12'h030;
-  localparam logic [31:0] AHB_ID = 32'h4F50_4301;
+  localparam logic [31:0] AHB_ID = 32'h4F50_4302;
+  localparam logic [2:0] SIZE_WORD = 3'b010;
 
   localparam int STATUS_CORE_RESET = 0;
   localparam int STATUS_TBL_VALID = 1;
   localparam int STATUS_BIST_BUSY = 2;
   localparam int STATUS_BIST_DONE = 3;
   localparam int STATUS_BIST_PASS = 4;
+  localparam int STATUS_AHB_ERROR = 5;
+  localparam logic [31:0] STATUS_CLEAR = 32'h1 << STATUS_AHB_ERROR;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE = 4'h1;
@@ -1405,6 +1408,14 @@
   wire other_ready = !((data_owner == 2'd2) && (other_wait != 0));
   assign ahb_hready = (data_owner == 2'd1) ? ahb_hreadyout : other_ready;
 
+  // STATUS.ahb_error as the responses seen so far give it
+  bit error_record = 1'b0;
+  int status_reads_checked = 0;
+
+  // Idle, busy and other-slave cycles aimed at STATUS with any size, which must neither set
+  // nor clear the record
+  bit error_noise = 1'b0;
+
   initial begin
     ahb_address_op = null;
     ahb_data_op = null;
@@ -1426,8 +1437,29 @@
   // The master is part of the fabric, so it drops its transfers as soon as hresetn falls
   always @(negedge hresetn) begin
     ahb_abort();
+    error_record = 1'b0;
   end
 
+  // An ERROR sets the record and an OKAY write to STATUS with bit 5 at 1 clears it. Every
+  // STATUS read that ends OKAY must show the record, with bits 31:6 at 0.
+  function automatic void record_response(AhbOp op);
+    if (op.error) begin
+      error_record = 1'b1;
+    end else if ((op.address == REG_STATUS) && op.write) begin
+      if (op.wdata[STATUS_AHB_ERROR]) begin
+        error_record = 1'b0;
+      end
+    end else if ((op.address == REG_STATUS) && !checks_off) begin
+      status_reads_checked++;
+      if (op.rdata[STATUS_AHB_ERROR] !== error_record) begin
+        fail($sformatf("STATUS reads %h, but the responses so far give ahb_error %b", op.rdata, error_record));
+      end
+      if (op.rdata[31:STATUS_AHB_ERROR+1] !== '0) begin
+        fail($sformatf("STATUS reads %h, with bits 31:6 not 0", op.rdata));
+      end
+    end
+  endfunction
+
   // While hresetn is low the slave takes nothing and answers ready with OKAY
   always @(posedge hclk) begin : ahb_master
     AhbOp next;
@@ -1451,12 +1483,15 @@
           ahb_data_op.error = (data_owner == 2'd1) ? ahb_hresp : 1'b0;
           ahb_data_op.rdata = ahb_hrdata;
           ahb_data_op.done = 1'b1;
+          if (ahb_data_op.ours) begin
+            record_response(ahb_data_op);
+          end
         end
         ahb_data_op = ahb_address_op;
         ahb_address_op = null;
         if (ahb_data_op == null) begin
           data_owner <= 2'd0;
-          ahb_hwdata <= 32'(random64());
+          ahb_hwdata <= error_noise ? '1 : 32'(random64());
         end else begin
           data_owner <= ahb_data_op.ours ? 2'd1 : 2'd2;
           ahb_hwdata <= ahb_data_op.wdata;
@@ -1474,6 +1509,11 @@
             next.write = chance(50);
             next.address = 12'(random64());
             next.wdata = 32'(random64());
+            if (error_noise) begin
+              next.address = REG_STATUS;
+              next.size = 3'(random64());
+              next.wdata = '1;
+            end
           end else begin
             next = ahb_queue.pop_front();
           end
@@ -1485,6 +1525,10 @@
           ahb_htrans <= chance(30) ? 2'b01 : 2'b00;
           ahb_haddr <= chance(50) ? REG_TBL_WDATA_LO : 12'(random64());
           ahb_hwrite <= 1'(random64());
+          if (error_noise) begin
+            ahb_haddr <= chance(50) ? REG_STATUS : 12'(random64());
+            ahb_hsize <= 3'(random64());
+          end
         end else begin
           ahb_hsel <= next.ours;
           ahb_htrans <= ((ahb_data_op != null) && chance(50)) ? 2'b11 : 2'b10;
@@ -2947,14 +2991,11 @@
     table_readback_expect(0, SLICES - 1, word);
   endtask
 
-  // An ID read in the first cycle after hresetn rises is held until the internal fabric reset
-  // ends, two hclk edges after the rise, then takes its one wait state. That gives two wait
-  // states against one for the same read in normal operation.
-  task automatic fabric_reset_then_read_id();
-    AhbOp op;
-    int wait_states;
+  // A fabric reset of minimum length, then a read whose address phase is in the first cycle
+  // after hresetn rises
+  task automatic read_after_fabric_reset(input logic [11:0] address, output AhbOp op, output int wait_states);
     op = new();
-    op.address = REG_ID;
+    op.address = address;
     @(posedge hclk);
     hresetn = 1'b0;
     hold_for_edges(FABRIC_RESET_CLK_EDGES, FABRIC_RESET_HCLK_EDGES);
@@ -2973,6 +3014,15 @@
         wait_states++;
       end
     end
+  endtask
+
+  // An ID read in the first cycle after hresetn rises is held until the internal fabric reset
+  // ends, two hclk edges after the rise, then takes its one wait state. That gives two wait
+  // states against one for the same read in normal operation.
+  task automatic fabric_reset_then_read_id();
+    AhbOp op;
+    int wait_states;
+    read_after_fabric_reset(REG_ID, op, wait_states);
     if (op.error || op.aborted || (op.rdata !== AHB_ID)) begin
       fail($sformatf("an ID read in the first cycle after hresetn rose gave %h, error %b", op.rdata, op.error));
     end
@@ -2986,6 +3036,7 @@
   // the write can only show if it ended OKAY.
   task automatic resets_across_transfer(input bit core_reset);
     AhbOp op;
+    logic [31:0] status;
     logic [31:0] previous;
     logic [31:0] readback;
     logic [31:0] value;
@@ -3010,6 +3061,10 @@
       end
       wait_ready("after a reset across a transfer");
       repeat (4) @(posedge hclk);
+
+      // STATUS.ahb_error against the interrupted access's response, then cleared
+      read_status(status);
+      ahb_write(REG_STATUS, STATUS_CLEAR);
       ahb_read(REG_TBL_ADDR, readback);
       if (core_reset && (readback !== 32'h0) && !((readback === op.wdata) && !op.error && !op.aborted)) begin
         fail($sformatf("TBL_ADDR reads %h after a core reset at offset %0d", readback, offset));
@@ -3268,12 +3323,472 @@
     wait_ready("after the last core reset");
     random_issue = 1'b1;
     random_writeback = 1'b1;
+
+    step("ERROR record across resets");
+    error_record_across_resets();
     wait_core_edges(300);
     stop_random();
     wait_idle(2);
   endtask
 
   // ---------------------------------------------------------------------------
+  // Run: the ERROR record in STATUS
+  // ---------------------------------------------------------------------------
+
+  function automatic AhbOp bus_op(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata);
+    AhbOp op;
+    op = new();
+    op.write = write;
+    op.address = address;
+    op.size = size;
+    op.wdata = wdata;
+    return op;
+  endfunction
+
+  function automatic string describe(AhbOp op);
+    return $sformatf("%s of 0x%h with hsize %0d", op.write ? "write" : "read", op.address, op.size);
+  endfunction
+
+  // Queued together, so that each address phase meets the data phase of the transfer before it
+  task automatic ahb_back_to_back(input AhbOp ops [$]);
+    int waited;
+    foreach (ops[i]) begin
+      ahb_queue.push_back(ops[i]);
+    end
+    foreach (ops[i]) begin
+      waited = 0;
+      while (!ops[i].done) begin
+        @(posedge hclk);
+        waited++;
+        if (waited > 4000) begin
+          fail($sformatf("AHB-Lite %s never ended", describe(ops[i])));
+          finish_now();
+        end
+      end
+    end
+  endtask
+
+  task automatic set_record(input string what);
+    ahb_expect(1'b0, 12'h01C, 1'b1, what);
+    check_status_bit(STATUS_AHB_ERROR, 1'b1, what);
+  endtask
+
+  task automatic expect_okay(input AhbOp op, input string what);
+    if (op.error || op.aborted) begin
+      fail($sformatf("%s: %s ended in ERROR", what, describe(op)));
+    end
+  endtask
+
+  task automatic expect_record_read(input AhbOp op, input bit expected, input string what);
+    expect_okay(op, what);
+    if (op.rdata[STATUS_AHB_ERROR] !== expected) begin
+      fail($sformatf("%s: STATUS reads %h, ahb_error should be %0d", what, op.rdata, expected));
+    end
+  endtask
+
+  // A clear, a STATUS read, the transfer that must end in ERROR and a second STATUS read,
+  // back to back. The second read is the next transfer after the ERROR, so it must see the bit.
+  task automatic error_cause(input AhbOp op, input string what);
+    AhbOp clear;
+    AhbOp cleared_read;
+    AhbOp error_read;
+    AhbOp ops [$];
+    clear = bus_op(1'b1, REG_STATUS, SIZE_WORD, STATUS_CLEAR);
+    cleared_read = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+    error_read = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+    ops.push_back(clear);
+    ops.push_back(cleared_read);
+    ops.push_back(op);
+    ops.push_back(error_read);
+    ahb_back_to_back(ops);
+    expect_okay(clear, what);
+    expect_record_read(cleared_read, 1'b0, $sformatf("%s, after the clear", what));
+    if (!op.error || op.aborted) begin
+      fail($sformatf("%s: %s ended OKAY", what, describe(op)));
+    end
+    expect_record_read(error_read, 1'b1, $sformatf("%s, right after the %s", what, describe(op)));
+  endtask
+
+  // Writes to STATUS leave bits 4:0 as they are, and bit 5 too unless it is written with 1.
+  // The bits are read again later, since a write taken for another register would show there.
+  task automatic status_writes_keep_state(input logic [4:0] compared, input string what);
+    logic [31:0] start_status;
+    logic [31:0] status;
+    logic [31:0] values [5];
+    values[0] = 32'h0000_0000;
+    values[1] = 32'h0000_001F;
+    values[2] = 32'h0000_0015;
+    values[3] = 32'h0000_000A;
+    values[4] = ~STATUS_CLEAR;
+    read_status(start_status);
+    foreach (values[i]) begin
+      ahb_write(REG_STATUS, values[i]);
+      read_status(status);
+      if (((status[4:0] & compared) !== (start_status[4:0] & compared)) || (status[STATUS_AHB_ERROR] !== start_status[STATUS_AHB_ERROR])) begin
+        fail($sformatf("%s: STATUS %h after a write of %h, %h before", what, status, values[i], start_status));
+      end
+    end
+    ahb_write(REG_STATUS, '1);
+    read_status(status);
+    if (((status[4:0] & compared) !== (start_status[4:0] & compared)) || (status[STATUS_AHB_ERROR] !== 1'b0)) begin
+      fail($sformatf("%s: STATUS %h after a write of all ones, %h before", what, status, start_status));
+    end
+    wait_core_edges(100);
+    read_status(status);
+    if ((status[4:0] & compared) !== (start_status[4:0] & compared)) begin
+      fail($sformatf("%s: STATUS %h a while after the writes, %h before", what, status, start_status));
+    end
+  endtask
+
+  task automatic error_causes();
+    logic [31:0] status;
+    AhbOp read;
+    AhbOp op;
+    AhbOp ops [$];
+    logic [11:0] fabric_registers [2];
+    logic [11:0] core_holes [5];
+    logic [11:0] outside [5];
+    logic [11:0] unaligned [10];
+    fabric_registers[0] = REG_ID;
+    fabric_registers[1] = REG_STATUS;
+    core_holes[0] = 12'h00C;
+    core_holes[1] = 12'h01C;
+    core_holes[2] = 12'h034;
+    core_holes[3] = 12'h038;
+    core_holes[4] = 12'h03C;
+    outside[0] = 12'h040;
+    outside[1] = 12'h07C;
+    outside[2] = 12'h100;
+    outside[3] = 12'h800;
+    outside[4] = 12'hFFC;
+    unaligned[0] = 12'h001;
+    unaligned[1] = 12'h002;
+    unaligned[2] = 12'h003;
+    unaligned[3] = 12'h006;
+    unaligned[4] = 12'h009;
+    unaligned[5] = 12'h012;
+    unaligned[6] = 12'h022;
+    unaligned[7] = 12'h025;
+    unaligned[8] = 12'h02E;
+    unaligned[9] = 12'h033;
+
+    step("ERROR for a size other than a word");
+    for (int size = 0; size < 8; size++) begin
+      if (size != int'(SIZE_WORD)) begin
+        error_cause(bus_op(1'b0, fabric_registers[size % 2], 3'(size), '0), "size");
+        error_cause(bus_op(1'b0, REG_BIST_FAIL0, 3'(size), '0), "size");
+        error_cause(bus_op(1'b1, REG_TBL_WDATA_LO, 3'(size), 32'(random64())), "size");
+      end
+    end
+
+    step("ERROR for an address off the map");
+    foreach (outside[i]) begin
+      error_cause(bus_op(1'(i), outside[i], SIZE_WORD, '1), "address off the map");
+    end
+
+    step("ERROR for an address not word aligned");
+    foreach (unaligned[i]) begin
+      error_cause(bus_op(1'(i), unaligned[i], SIZE_WORD, 32'(random64()) & ~STATUS_CLEAR), "address not aligned");
+    end
+
+    step("ERROR from the core side for a hole among its registers");
+    foreach (core_holes[i]) begin
+      error_cause(bus_op(1'b0, core_holes[i], SIZE_WORD, '0), "core-side hole");
+      error_cause(bus_op(1'b1, core_holes[i], SIZE_WORD, '1), "core-side hole");
+    end
+
+    // The record set before the reset is held, and accesses in it set it again after a clear
+    step("ERROR for a core-side register in a core reset");
+    set_record("before a core reset");
+    #(period_ns * (0.05 + 0.9 * real'(random_below(100)) / 100.0));
+    rst_n = 1'b0;
+    hold_for_edges(1, 3);
+    read_status(status);
+    if (!status[STATUS_CORE_RESET] || !status[STATUS_AHB_ERROR]) begin
+      fail($sformatf("STATUS %h in a core reset that followed an ERROR", status));
+    end
+    error_cause(bus_op(1'b0, REG_TBL_ADDR, SIZE_WORD, '0), "core reset");
+    error_cause(bus_op(1'b1, REG_TBL_WDATA_LO, SIZE_WORD, 32'(random64())), "core reset");
+    error_cause(bus_op(1'b0, REG_BIST_FAIL0 + 12'h8, SIZE_WORD, '0), "core reset");
+    error_cause(bus_op(1'b0, REG_TBL_RDATA_HI, SIZE_WORD, '0), "core reset");
+    error_cause(bus_op(1'b1, REG_BIST_CTRL, SIZE_WORD, '0), "core reset");
+    status_writes_keep_state(5'b01111, "in a core reset");
+    if (rst_n) begin
+      fail("the core reset ended before its accesses were made");
+    end
+
+    // The core is not ready yet in the first hclk cycle after rst_n rises
+    op = bus_op(1'b0, REG_TBL_ADDR, SIZE_WORD, '0);
+    read = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+    #(period_ns * 0.4);
+    rst_n = 1'b1;
+    ops.push_back(op);
+    ops.push_back(read);
+    ahb_back_to_back(ops);
+    if (!op.error) begin
+      fail("a core-side read in the first cycle after rst_n rose ended OKAY");
+    end
+    expect_record_read(read, 1'b1, "after a core-side read in the first cycle after rst_n rose");
+    wait_ready("after the core reset of the ERROR record");
+    check_status_bit(STATUS_AHB_ERROR, 1'b1, "once the core is ready");
+  endtask
+
+  task automatic clear_and_set();
+    AhbOp first;
+    AhbOp second;
+    AhbOp read;
+    AhbOp ops [$];
+
+    step("clear by a write of 1 to bit 5");
+    set_record("before a clear");
+    first = bus_op(1'b1, REG_STATUS, SIZE_WORD, STATUS_CLEAR);
+    read = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+    ops = {first, read};
+    ahb_back_to_back(ops);
+    expect_okay(first, "clear");
+    expect_record_read(read, 1'b0, "right after a clear");
+    ahb_write(REG_STATUS, STATUS_CLEAR);
+    check_status_bit(STATUS_AHB_ERROR, 1'b0, "after a clear with the bit at 0");
+
+    step("no change for bit 5 written with 0");
+    set_record("before writes of 0");
+    ahb_write(REG_STATUS, 32'h0);
+    check_status_bit(STATUS_AHB_ERROR, 1'b1, "after a write of 0");
+    ahb_write(REG_STATUS, ~STATUS_CLEAR);
+    check_status_bit(STATUS_AHB_ERROR, 1'b1, "after a write of all ones but bit 5");
+    for (int n = 0; n < 3; n++) begin
+      check_status_bit(STATUS_AHB_ERROR, 1'b1, "after reads of STATUS");
+    end
+
+    // Bit 5 written to other registers clears nothing
+    ahb_write(REG_ID, '1);
+    ahb_write(REG_BIST_FAIL0, '1);
+    ahb_write(REG_TBL_ADDR, 32'h7FF);
+    ahb_write(REG_TBL_WDATA_LO, '1);
+    ahb_write(REG_TBL_RDATA_HI, '1);
+    check_status_bit(STATUS_AHB_ERROR, 1'b1, "after writes of all ones to other registers");
+    ahb_write(REG_STATUS, STATUS_CLEAR);
+    ahb_write(REG_STATUS, 32'h0);
+    check_status_bit(STATUS_AHB_ERROR, 1'b0, "after writes of 0 with the bit at 0");
+
+    // Back to back, each in its own data phase: an ERROR then a clear leaves 0, a clear then
+    // an ERROR leaves 1
+    step("ERROR and clear in consecutive transfers");
+    first = bus_op(1'b0, 12'h040, SIZE_WORD, '0);
+    second = bus_op(1'b1, REG_STATUS, SIZE_WORD, STATUS_CLEAR);
+    read = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+    ops = {first, second, read};
+    ahb_back_to_back(ops);
+    expect_okay(second, "clear right after an ERROR");
+    expect_record_read(read, 1'b0, "after an ERROR and then a clear");
+    first = bus_op(1'b1, REG_STATUS, SIZE_WORD, STATUS_CLEAR);
+    second = bus_op(1'b1, 12'h013, SIZE_WORD, '0);
+    read = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+    ops = {first, second, read};
+    ahb_back_to_back(ops);
+    expect_okay(first, "clear right before an ERROR");
+    expect_record_read(read, 1'b1, "after a clear and then an ERROR");
+
+    // A write that asks for a clear and ends in ERROR sets the bit, from either start
+    step("a clear that ends in ERROR");
+    for (int start = 0; start < 2; start++) begin
+      for (int k = 0; k < 6; k++) begin
+        case (k)
+          0: first = bus_op(1'b1, REG_STATUS, 3'b000, '1);
+          1: first = bus_op(1'b1, REG_STATUS, 3'b001, '1);
+          2: first = bus_op(1'b1, REG_STATUS, 3'b011, '1);
+          3: first = bus_op(1'b1, REG_STATUS + 12'h1, SIZE_WORD, '1);
+          4: first = bus_op(1'b1, REG_STATUS + 12'h2, SIZE_WORD, STATUS_CLEAR);
+          default: first = bus_op(1'b1, REG_STATUS + 12'h3, 3'b000, '1);
+        endcase
+        if (start == 1) begin
+          set_record("before a clear that ends in ERROR");
+        end else begin
+          ahb_write(REG_STATUS, STATUS_CLEAR);
+        end
+        read = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+        ops = {first, read};
+        ahb_back_to_back(ops);
+        if (!first.error) begin
+          fail($sformatf("a clear by a %s ended OKAY", describe(first)));
+        end
+        expect_record_read(read, 1'b1, $sformatf("after a clear by a %s, with the bit at %0d before", describe(first), start));
+      end
+    end
+  endtask
+
+  // Every register read and written, with idle, busy and other-slave cycles at STATUS in
+  // between, none of which may change the record. Table commits and readbacks are left out,
+  // since they would change the special-function results and timing of the traffic.
+  task automatic okay_transfers(input bit record);
+    logic [11:0] registers [9];
+    logic [11:0] address;
+    logic [31:0] value;
+    registers[0] = REG_ID;
+    registers[1] = REG_STATUS;
+    registers[2] = REG_BIST_CTRL;
+    registers[3] = REG_BIST_FAIL0;
+    registers[4] = REG_BIST_FAIL0 + 12'h4;
+    registers[5] = REG_BIST_FAIL0 + 12'h8;
+    registers[6] = REG_TBL_ADDR;
+    registers[7] = REG_TBL_WDATA_LO;
+    registers[8] = REG_TBL_RDATA_HI;
+    if (record) begin
+      set_record("before OKAY transfers");
+    end else begin
+      ahb_write(REG_STATUS, STATUS_CLEAR);
+    end
+    error_noise = 1'b1;
+    ahb_other_percent = 30;
+    ahb_gap_percent = 30;
+    for (int n = 0; n < 200; n++) begin
+      address = registers[random_below(9)];
+      value = 32'(random64());
+      case (address)
+        REG_STATUS: value = value & ~STATUS_CLEAR;
+        REG_BIST_CTRL: value = value & ~32'h1;
+        REG_TBL_ADDR: value = value & 32'h7FF;
+        default: ;
+      endcase
+      if (chance(50)) begin
+        ahb_write(address, value);
+      end else begin
+        ahb_read(address, value);
+      end
+      if ((n % 10) == 9) begin
+        check_status_bit(STATUS_AHB_ERROR, record, "among OKAY transfers");
+      end
+    end
+    error_noise = 1'b0;
+    ahb_other_percent = 0;
+    ahb_gap_percent = 0;
+    check_status_bit(STATUS_AHB_ERROR, record, "after OKAY transfers");
+  endtask
+
+  // STATUS.ahb_error read in the first hclk cycle after each reset ends. A core or TAP reset
+  // keeps it and a fabric reset clears it.
+  task automatic error_record_across_resets();
+    AhbOp op;
+    int wait_states;
+    int gap_percent;
+    gap_percent = ahb_gap_percent;
+    ahb_gap_percent = 0;
+
+    for (int record = 0; record < 2; record++) begin
+      if (record == 1) begin
+        set_record("before a core reset");
+      end else begin
+        ahb_write(REG_STATUS, STATUS_CLEAR);
+      end
+      fork
+        core_reset_pulse(CORE_RESET_CLK_EDGES);
+        begin
+          @(negedge rst_n);
+          @(posedge rst_n);
+          op = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+          ahb_transfer(op);
+          expect_record_read(op, 1'(record), "first cycle after a core reset");
+        end
+      join
+      wait_ready("after a core reset with the ERROR record");
+      check_status_bit(STATUS_AHB_ERROR, 1'(record), "once the core is ready after its reset");
+    end
+
+    set_record("before a fabric reset");
+    read_after_fabric_reset(REG_STATUS, op, wait_states);
+    expect_record_read(op, 1'b0, "first cycle after a fabric reset");
+    write_after_fabric_reset(12'h01C, '1, op);
+    if (!op.error || op.aborted) begin
+      fail("a write to 0x01C in the first cycle after hresetn rose ended OKAY");
+    end
+    check_status_bit(STATUS_AHB_ERROR, 1'b1, "after an ERROR in the first cycle after a fabric reset");
+
+    // Fabric reset while the core is in reset
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    hold_for_edges(1, 3);
+    error_cause(bus_op(1'b0, REG_TBL_ADDR, SIZE_WORD, '0), "core reset before a fabric reset");
+    fabric_reset_pulse();
+    op = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+    ahb_transfer(op);
+    expect_record_read(op, 1'b0, "first cycle after a fabric reset within a core reset");
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    wait_ready("after a fabric reset within a core reset");
+
+    set_record("before a TAP reset");
+    @(posedge hclk);
+    trst_n = 1'b0;
+    #3.0;
+    trst_n = 1'b1;
+    op = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+    ahb_transfer(op);
+    expect_record_read(op, 1'b1, "first cycle after a TAP reset");
+    tap_reset_by_tms();
+
+    set_record("before all resets");
+    @(posedge hclk);
+    #0.3;
+    rst_n = 1'b0;
+    hresetn = 1'b0;
+    trst_n = 1'b0;
+    hold_for_edges(CORE_RESET_CLK_EDGES, FABRIC_RESET_HCLK_EDGES);
+    rst_n = 1'b1;
+    trst_n = 1'b1;
+    hresetn = 1'b1;
+    op = bus_op(1'b0, REG_STATUS, SIZE_WORD, '0);
+    ahb_transfer(op);
+    expect_record_read(op, 1'b0, "first cycle after all resets");
+    wait_ready("after all resets with the ERROR record");
+    tap_reset_by_tms();
+    ahb_gap_percent = gap_percent;
+  endtask
+
+  task automatic run_ahb_error();
+    int cycles;
+    logic [ALL_MACROS-1:0] fails;
+    watchdog_edges = 60000;
+    power_up();
+
+    step("ERROR record after power-up");
+    begin
+      logic [31:0] value;
+      ahb_read(REG_ID, value);
+      if (value !== AHB_ID) begin
+        fail($sformatf("ID reads %h", value));
+      end
+    end
+    check_status_bit(STATUS_AHB_ERROR, 1'b0, "after power-up");
+    status_writes_keep_state(5'b11111, "after power-up");
+
+    fill_register_file();
+    random_issue = 1'b1;
+    random_writeback = 1'b1;
+    error_causes();
+    clear_and_set();
+
+    step("OKAY transfers leave the record as it is");
+    okay_transfers(1'b0);
+    okay_transfers(1'b1);
+
+    step("ERROR record across resets");
+    error_record_across_resets();
+    stop_random();
+    wait_idle(2);
+
+    // Done, pass and tbl_valid set, busy and core_reset clear
+    step("STATUS writes after BIST and a table load");
+    run_bist(1'b0, cycles, fails);
+    expect_fail_bits(fails, '0, "BIST before the STATUS writes");
+    read_sfu_files();
+    load_table();
+    check_status_bit(STATUS_TBL_VALID, 1'b1, "after the table load");
+    set_record("before the STATUS writes");
+    status_writes_keep_state(5'b11111, "after BIST and a table load");
+    note($sformatf("%0d STATUS reads checked against the responses", status_reads_checked));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run: arbitration rules, read reports and test mode
   // ---------------------------------------------------------------------------
 
@@ -3558,6 +4073,7 @@
       "bist_traffic": run_bist_traffic();
       "bus": run_bus();
       "reset": run_reset();
+      "ahb_error": run_ahb_error();
       "rules": run_rules();
       default: fail($sformatf("no run named %s", test_name));
     endcase
