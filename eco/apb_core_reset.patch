--- a/rtl/top/dmig_apb_regs.sv
+++ b/rtl/top/dmig_apb_regs.sv
@@ -153,6 +153,17 @@
     .sync_out ({pop_pointer_seen, done_pointer_seen})
   );
 
+  // core_ready again, in a synchronizer without reset, so that an APB reset alone does not hide a
+  // running core: HOST_EN takes a 1 only while it reads 1, from every core reset until CORE_READY
+  logic core_running_seen;
+
+  dmig_sync #(.WIDTH(1)) u_sync_core_running (
+    .clk      (pclk),
+    .reset    (1'b0),
+    .async_in (core_ready),
+    .sync_out (core_running_seen)
+  );
+
   dmig_gray_to_binary #(.WIDTH(4)) u_pop_binary (
     .gray   (pop_pointer_seen),
     .binary (pop_binary_seen)
@@ -194,8 +205,9 @@
     end else begin
       write_flush_last <= write_flush;
       flush_acknowledge_core <= flush_core_seen;
+      // queue_count reads 0 during a flush, so the pointers give what was queued as it starts
       if (write_flush && !write_flush_last)
-        queued_at_flush <= queue_count != 4'd0;
+        queued_at_flush <= push_binary != pop_binary_seen;
       if (write_flush_last && !write_flush) begin
         flush_had_core <= 1'b0;
         flush_had_abandon <= 1'b0;
@@ -334,7 +346,7 @@
         cmd_hpn_register[h] <= '0;
     end else begin
       if (write_access && register_index == REG_CTRL) begin
-        ctrl_host_enable <= pwdata_q[0];
+        ctrl_host_enable <= pwdata_q[0] && core_running_seen;
         ctrl_irq_enable <= pwdata_q[1];
       end
       // a core reset stops the hosts until firmware enables them again
