--- a/rtl/bms_cmd_queue.sv
+++ b/rtl/bms_cmd_queue.sv
@@ -62,6 +62,7 @@
   localparam int WORD = 102;
 
   logic             ready_q;
+  logic             released_q;
   logic             command_valid_q;
   logic [85:0]      command_q;
   logic             command_format_q;
@@ -81,7 +82,7 @@
   // Command handshake
   // --------------------------------------------------------------------------
 
-  assign cmd_ready = ready_q & rst_n;
+  assign cmd_ready = ready_q & released_q & rst_n;
   assign accept = cmd_valid & cmd_ready;
   assign format_bits = |cmd_data[95:86];
   assign format_event = accept & format_bits;
@@ -100,6 +101,16 @@
     end
   end
 
+  // cmd_ready stays low one edge longer after a core reset, until just
+  // after R3, so the first command is accepted at R4.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      released_q <= 1'b0;
+    end else begin
+      released_q <= 1'b1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Command register
   // --------------------------------------------------------------------------
