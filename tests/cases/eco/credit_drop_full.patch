--- a/rtl/tgen_intake.sv
+++ b/rtl/tgen_intake.sv
@@ -73,7 +73,7 @@
       write_valid[0] <= accept & ~channel[4];
       write_valid[1] <= accept & channel[4];
       drop_q         <= drop_reserved | drop_full;
-      credit_drop_q  <= drop_reserved;
+      credit_drop_q  <= drop_full;
     end
   end
 
