--- a/rtl/opc_ahb.sv
+++ b/rtl/opc_ahb.sv
@@ -1,6 +1,7 @@
 // AHB-Lite slave on the fabric clock
 //
-// ID and STATUS are answered here after one wait state. Every other word in the
+// ID and STATUS are answered here after one wait state. STATUS also holds
+// the sticky record of an ERROR response (revision 2). Every other word in the
 // first 64 bytes is sent to the core side over a four-phase request and
 // acknowledge handshake, with HREADYOUT low until the answer comes back, and the
 // core side decides whether the register exists. A core-side access gets ERROR
@@ -42,7 +43,7 @@
   input  logic        bist_pass
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4F50_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4F50_4302;
 
   // hclk cycles that a request dropped without an answer keeps the channel
   // busy. The core may still take it and answer for up to four core cycles,
@@ -80,6 +81,8 @@
   logic       send;
   logic       answer_fabric;
   logic [31:0] status_word;
+  logic       ahb_error;
+  logic       error_clear;
 
   // Core-side status and handshake answers
   opc_sync #(
@@ -91,7 +94,7 @@
   );
 
   // bist_pass is steady whenever done reads high, so done qualifies it here.
-  assign status_word = {27'd0, bist_pass & done_sync, done_sync, busy_sync, valid_sync, ~up_sync};
+  assign status_word = {26'd0, ahb_error, bist_pass & done_sync, done_sync, busy_sync, valid_sync, ~up_sync};
 
   // Address phase
   assign accept = ahb_hready && ahb_hsel && ahb_htrans[1];
@@ -160,6 +163,24 @@
     end
   end
 
+  // STATUS.ahb_error: set by every transfer that ends in ERROR, in the first
+  // cycle of its response, and cleared by a write to STATUS with bit 5 at 1,
+  // which ends OKAY. An ERROR response and such a write are never in the same
+  // cycle, since only one transfer is in its data phase; should they meet,
+  // the set wins, so no error is lost. A STATUS write that is not a word ends
+  // in ERROR and sets the bit. Only the fabric reset clears it.
+  assign error_clear = answer_fabric && addr_index[0] && addr_write && ahb_hwdata[5];
+
+  always_ff @(posedge hclk) begin
+    if (!fabric_rst_n) begin
+      ahb_error <= 1'b0;
+    end else if (state == ERROR_FIRST) begin
+      ahb_error <= 1'b1;
+    end else if (error_clear) begin
+      ahb_error <= 1'b0;
+    end
+  end
+
   // Read data
   always_ff @(posedge hclk) begin
     if (answer_fabric) begin
