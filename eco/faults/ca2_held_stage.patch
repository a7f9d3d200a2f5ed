Deliberate test bug for the faults check: the saturation count is qualified
by advance and the held contents of stage 11 alone, without the popped-event
flag, so an event left in stage 11 counts again after a stop or in a bubble
(Wicker-TGE Design Review, CA-2). Never apply it to the RTL.

--- a/build/change_a/src/rtl/tge_event.sv
+++ b/build/change_a/src/rtl/tge_event.sv
@@ -741,7 +741,7 @@
     if (reset) begin
       saturation_count <= 1'b0;
     end else begin
-      saturation_count <= advance & pop_s11 & high_gap_s11[10];
+      saturation_count <= advance & high_gap_s11[10];
     end
   end
 
