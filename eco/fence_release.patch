--- a/rtl/port/dmig_port.sv
+++ b/rtl/port/dmig_port.sv
@@ -411,6 +411,8 @@
     stage_header[0] <= entry_header;
     stage_epoch[0]  <= epoch;
     stage_fence[0]  <= entry_fence;
+    // a request fenced at entry read its way before the commit landed, so a release in flight
+    // leaves its fence bit, and it parks and replays after the commit
     for (int stage = 1; stage < 3; stage++) begin
       stage_probe[stage]  <= stage_probe[stage - 1];
       stage_replay[stage] <= stage_replay[stage - 1];
@@ -418,7 +420,7 @@
       stage_entry[stage]  <= stage_entry[stage - 1];
       stage_header[stage] <= stage_header[stage - 1];
       stage_epoch[stage]  <= stage_epoch[stage - 1];
-      stage_fence[stage]  <= stage_fence[stage - 1] & ~release_mask;
+      stage_fence[stage]  <= stage_fence[stage - 1];
     end
   end
 
@@ -519,7 +521,7 @@
     result_entry         <= stage_entry[2];
     result_header        <= stage_header[2];
     result_epoch         <= stage_epoch[2];
-    result_fence         <= stage_fence[2] & ~release_mask;
+    result_fence         <= stage_fence[2] & slot_active & ~release_mask;
     result_dpn           <= lookup_dpn;
     result_way           <= lookup_way;
     result_victim        <= lookup_victim;
