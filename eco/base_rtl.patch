diff --git a/rtl/favg_dwell.sv b/rtl/favg_dwell.sv
index 626aa27..472ff80 100644
--- a/rtl/favg_dwell.sv
+++ b/rtl/favg_dwell.sv
@@ -123,12 +123,10 @@ module favg_dwell (
   assign row_last    = {1'b0, row} == height_last;
   assign pixel_last  = {1'b0, count} == count_last;
 
-  // A frame mark on the next sample after an accepted one of the same run
-  // is taken as a plain sample. The one-sample frame between them would
-  // need a start and an end in the same cycle. A run's first cycle
-  // (run_start) takes a mark whatever the flag holds, since the flag then
-  // belongs to an earlier run, and clears the flag.
-  assign frame_mark  = sample_frame & (~just_started | run_start);
+  // A frame mark on the next sample after an accepted one is taken as a
+  // plain sample. The one-sample frame between them would need a start
+  // and an end in the same cycle.
+  assign frame_mark  = sample_frame & ~just_started;
   assign line_mark   = sample_line & ~sample_frame & active;
   assign take_sample = sample_valid & active & ~stop_frames & ~line_full & ~frame_mark & ~line_mark;
 
@@ -179,7 +177,7 @@ module favg_dwell (
       end_pending          <= 1'b0;
       end_pending_complete <= 1'b0;
     end else begin
-      just_started         <= event_start | (just_started & ~sample_valid & ~run_start);
+      just_started         <= event_start | (just_started & ~sample_valid);
       pixel_done           <= 1'b0;
       end_pending          <= event_end & start_delay[0];
       end_pending_complete <= 1'b0;
