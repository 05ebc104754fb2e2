diff -ruN a/rtl/ot_order.sv b/rtl/ot_order.sv
--- a/rtl/ot_order.sv
+++ b/rtl/ot_order.sv
@@ -185,6 +185,7 @@
   logic [PWT_ENTRIES-1:0]    reserve;
   logic [PWT_ENTRIES-1:0]    allocating;
   logic [PWT_ENTRIES-1:0]    match;
+  logic [PWT_ENTRIES-1:0]    pass;
   logic [PWT_ENTRIES-1:0]    blocked;
   logic [PWT_ENTRIES-1:0]    notice_accept;
   logic [PWT_ENTRIES-1:0]    completing;
@@ -227,6 +228,7 @@
     .search_need    (search_need),
     .rows_blocked   (blocked),
     .match          (match),
+    .pass           (pass),
     .blocked        (held),
     .notice_accept  (notice_accept),
     .completing     (completing),
@@ -270,6 +272,7 @@
     .own_entry    (allocating),
     .match        (match),
     .is_allocated (is_allocated),
+    .pass         (pass),
     .completing   (completing),
     .entry_sector (entry_sector),
     .answer_now   (answer_now),
diff -ruN a/rtl/ot_order_lookup.sv b/rtl/ot_order_lookup.sv
--- a/rtl/ot_order_lookup.sv
+++ b/rtl/ot_order_lookup.sv
@@ -10,6 +10,7 @@
   input  logic [ENTRIES-1:0]   own_entry,
   input  logic [ENTRIES-1:0]   match,
   input  logic [ENTRIES-1:0]   is_allocated,
+  input  logic [ENTRIES-1:0]   pass,
   input  logic [ENTRIES-1:0]   completing,
   input  logic [4*ENTRIES-1:0] entry_sector,
   output logic                 answer_now,
@@ -28,7 +29,7 @@
   // compare, not after it, so that a further term per entry does not
   // lengthen the allocation path. Such a term may only clear bits of
   // allocated entries.
-  assign blockable = is_allocated;
+  assign blockable = is_allocated & ~pass;
 
   assign any_match   = |match;
   assign answer_now  = lookup & ~wb & ~any_match;
diff -ruN a/rtl/ot_order_pwt.sv b/rtl/ot_order_pwt.sv
--- a/rtl/ot_order_pwt.sv
+++ b/rtl/ot_order_pwt.sv
@@ -32,6 +32,7 @@
   input  logic [3:0]           search_need,
   input  logic [ENTRIES-1:0]   rows_blocked,
   output logic [ENTRIES-1:0]   match,
+  output logic [ENTRIES-1:0]   pass,
 
   // Entry release
   input  logic [ENTRIES-1:0]   blocked,
@@ -116,7 +117,8 @@
     .rows_blocked  (rows_blocked),
     .search_shared (search_shared),
     .search_need   (search_need),
-    .match         (match)
+    .match         (match),
+    .pass          (pass)
   );
 
 endmodule
@@ -138,7 +140,8 @@
   input  logic [ENTRIES-1:0]   rows_blocked,
   input  logic                 search_shared,
   input  logic [3:0]           search_need,
-  output logic [ENTRIES-1:0]   match
+  output logic [ENTRIES-1:0]   match,
+  output logic [ENTRIES-1:0]   pass
 );
 
   logic [ENTRIES-1:0] passed;
@@ -148,6 +151,7 @@
                        ~|(entry_sector[4*e +: 4] & search_need);
   end
 
-  assign match = line_match & ~passed;
+  assign match = line_match;
+  assign pass  = passed;
 
 endmodule
