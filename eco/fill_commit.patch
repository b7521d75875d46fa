--- a/rtl/port/dmig_port_write_path.sv
+++ b/rtl/port/dmig_port_write_path.sv
@@ -63,13 +63,19 @@
     plan_fill_word   <= fill_word;
   end
 
+  // fill against commit, same slot
+  // a fill of the page that the commit writes in the same slot carries the old mapping, so it is dropped
+  logic fill_stale;
+
+  assign fill_stale = plan_commit && (plan_fill_set == plan_commit_set) && (plan_fill_word[37:22] == plan_commit_word[37:22]);
+
   // macro input registers
   for (genvar way = 0; way < WAYS; way++) begin : g_way
     logic commit_here;
     logic fill_here;
 
     assign commit_here = plan_commit && (plan_commit_way == 3'(way));
-    assign fill_here   = plan_fill && (plan_fill_way == 3'(way));
+    assign fill_here   = plan_fill && !fill_stale && (plan_fill_way == 3'(way));
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
