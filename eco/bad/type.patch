diff -ruN a/rtl/ot_order.sv b/rtl/ot_order.sv
--- a/rtl/ot_order.sv
+++ b/rtl/ot_order.sv
@@ -223,7 +223,7 @@
     .allocating     (allocating),
     .search_bank    (sel_bank),
     .search_line    (sel_line),
-    .search_shared  (~sel_snp_inv),
+    .search_shared  (1'b1),
     .search_need    (search_need),
     .rows_blocked   (blocked),
     .match          (match),
