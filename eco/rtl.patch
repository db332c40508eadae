--- a/rtl/rps_pick_pipe.sv
+++ b/rtl/rps_pick_pipe.sv
@@ -466,7 +466,8 @@
   assign activate3 = final3 && (next_filled3 || fill_next3);
   assign idle3 = final3 && !next_filled3 && !fill_next3;
   assign length3 = p3_small ? p3_word.remaining[12:0] : 13'(MAX_GET_BYTES);
-  assign charge3 = length3;
+  // the charge rounds up to whole 64-byte flits, at most 64 of them for a 4 KB get
+  assign charge3 = {length3[12:6] + 7'(|length3[5:0]), 6'd0};
   assign base3 = keep_lag3 ? flow_rdata.finish : {p3_lap, p3_slot, 12'd0};
 
   assign pick_flow = p3_word.flow;
