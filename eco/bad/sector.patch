diff -ruN a/rtl/ot_order_pwt_entry.sv b/rtl/ot_order_pwt_entry.sv
--- a/rtl/ot_order_pwt_entry.sv
+++ b/rtl/ot_order_pwt_entry.sv
@@ -135,7 +135,7 @@
   // finds no match here. The term joins the state term rather than the line
   // compare, so the match path is no longer. A reserved entry, such as the
   // snoop's own writeback, never matches.
-  assign passed = is_allocated & search_shared & ~rows_blocked & ~|(sector & search_need);
+  assign passed = is_allocated & search_shared & ~rows_blocked;
   assign match  = (is_allocated & ~passed | is_completed) & (bank == search_bank) & (line == search_line);
 
 endmodule
