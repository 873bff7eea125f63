deliberate test bug: carry dropped in the sum of match lengths

--- a/rtl/lrm_resolve_tail.sv
+++ b/rtl/lrm_resolve_tail.sv
@@ -312,12 +312,16 @@
     end
   end
 
-  // bytes under match records, on one full adder since a length can carry into the upper half
+  // bytes under match records, with the carry of the lower half taken on the next record
+  logic match_bytes_carry;
+
   always_ff @(posedge clk) begin
     if (rst || start) begin
       match_bytes <= 32'd0;
+      match_bytes_carry <= 1'b0;
     end else if (do_match && !blocked) begin
-      match_bytes <= match_bytes + {21'd0, seen_match_length};
+      {match_bytes_carry, match_bytes[15:0]} <= {1'b0, match_bytes[15:0]} + {6'd0, seen_match_length};
+      match_bytes[31:16] <= match_bytes[31:16] + {15'd0, match_bytes_carry};
     end
   end
 
