--- a/rtl/rob_regs.sv
+++ b/rtl/rob_regs.sv
@@ -51,6 +51,7 @@
   logic [5:0]  events;
   logic [31:0] counter [6];
   logic [31:0] scratch;
+  logic        count_freeze;
   logic [31:0] global_data;
   logic [7:0]  slice_data;
   logic [3:0]  read_wait;
@@ -93,11 +94,14 @@
   end
 
   // GLOBAL REGISTERS
+  // While the counters are frozen no event reaches them: a counter holds its value, and
+  // a write clears it to 0, where it stays until the freeze ends.
   always_ff @(posedge clk) begin
     if (!rst_n)
       events <= '0;
     else
-      events <= {stray_event, inv_done_event, rerequest_event, rewind_event, fault_event, drop_event};
+      events <= {stray_event, inv_done_event, rerequest_event, rewind_event, fault_event, drop_event}
+                & {6{!count_freeze}};
   end
 
   // A counter written in the cycle of its own event keeps that event.
@@ -115,10 +119,13 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       issue_pause <= 1'b0;
+      count_freeze <= 1'b0;
       scratch <= '0;
     end else if (global_write) begin
-      if (access_address == 12'h182)
+      if (access_address == 12'h182) begin
         issue_pause <= access_write_data[0];
+        count_freeze <= access_write_data[1];
+      end
       if (access_address == 12'h18B)
         scratch <= access_write_data;
     end
@@ -128,7 +135,7 @@
     case (access_address)
       12'h180: global_data = ID_VALUE;
       12'h181: global_data = CONFIG_VALUE;
-      12'h182: global_data = {31'd0, issue_pause};
+      12'h182: global_data = {30'd0, count_freeze, issue_pause};
       12'h183: global_data = {27'd0, rerequest_pending, queued, walker_busy};
       12'h184: global_data = {16'd0, epoch};
       12'h185: global_data = counter[DROP];
