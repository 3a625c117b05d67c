--- a/rtl/gc_regs.sv
+++ b/rtl/gc_regs.sv
@@ -71,7 +71,7 @@
   localparam logic [9:0] INDEX_LOG_LENGTH = 10'd17;
   localparam logic [9:0] INDEX_LOG_POP = 10'd18;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D47_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4D47_4302;
   localparam logic [7:0] LOOKUP_DEPTH = 8'd32;
   localparam logic [7:0] LOG_DEPTH = 8'd16;
 
@@ -209,10 +209,13 @@
     logic        counter_clk;
     logic [31:0] count;
     logic [31:0] count_next;
+    logic [1:0]  restart;
 
-    // The gate opens only for an event, so the count steps by a constant and
-    // the event stays out of the adder. Framing and response errors of one
-    // cycle both count, and only the last multiplexer sees them.
+    // Outside a clear or reset the gate opens only for an event, so the count
+    // steps by a constant and the event stays out of the adder. Framing and
+    // response errors of one cycle both count, and only the last multiplexer
+    // sees them. A clear restarts the count at the events of its own cycle,
+    // so none is lost.
     if (i == 6) begin : g_double
       logic [31:0] plus_one;
       logic [31:0] plus_two;
@@ -220,8 +223,10 @@
       assign plus_one = count + 32'd1;
       assign plus_two = {count[31:1] + 31'd1, count[0]};
       assign count_next = (framing_error && response_error) ? plus_two : plus_one;
+      assign restart = (framing_error && response_error) ? 2'd2 : {1'b0, counter_event[i]};
     end else begin : g_single
       assign count_next = count + 32'd1;
+      assign restart = {1'b0, counter_event[i]};
     end
 
     clock_gate u_counter_gate (
@@ -232,8 +237,10 @@
     );
 
     always_ff @(posedge counter_clk) begin
-      if (!rst_n || clear) begin
+      if (!rst_n) begin
         count <= '0;
+      end else if (clear) begin
+        count <= {30'd0, restart};
       end else begin
         count <= count_next;
       end
