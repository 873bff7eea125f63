deliberate test bug: no add in the sum of match lengths

--- a/rtl/lrm_resolve_tail.sv
+++ b/rtl/lrm_resolve_tail.sv
@@ -317,7 +317,7 @@
     if (rst || start) begin
       match_bytes <= 32'd0;
     end else if (do_match && !blocked) begin
-      match_bytes <= match_bytes + {21'd0, seen_match_length};
+      match_bytes <= match_bytes;
     end
   end
 
