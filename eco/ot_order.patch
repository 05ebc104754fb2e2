diff -ruN a/rtl/ot_order.sv b/rtl/ot_order.sv
--- a/rtl/ot_order.sv
+++ b/rtl/ot_order.sv
@@ -197,6 +197,10 @@
   logic [2*PWT_ENTRIES-1:0]  entry_bank;
   logic [18*PWT_ENTRIES-1:0] entry_line;
   logic [4*PWT_ENTRIES-1:0]  entry_sector;
+  logic [3:0]                search_need;
+
+  // Sector that a shared snoop needs, for the skip term of every entry
+  assign search_need = 4'b0001 << sel_snp_sector;
 
   ot_order_pwt #(
     .ENTRIES (PWT_ENTRIES)
@@ -219,6 +223,9 @@
     .allocating     (allocating),
     .search_bank    (sel_bank),
     .search_line    (sel_line),
+    .search_shared  (~sel_snp_inv),
+    .search_need    (search_need),
+    .rows_blocked   (blocked),
     .match          (match),
     .blocked        (held),
     .notice_accept  (notice_accept),
diff -ruN a/rtl/ot_order_pwt.sv b/rtl/ot_order_pwt.sv
--- a/rtl/ot_order_pwt.sv
+++ b/rtl/ot_order_pwt.sv
@@ -28,6 +28,9 @@
   // Search
   input  logic [1:0]           search_bank,
   input  logic [17:0]          search_line,
+  input  logic                 search_shared,
+  input  logic [3:0]           search_need,
+  input  logic [ENTRIES-1:0]   rows_blocked,
   output logic [ENTRIES-1:0]   match,
 
   // Entry release
@@ -87,6 +90,9 @@
       .completing     (completing[e]),
       .search_bank    (search_bank),
       .search_line    (search_line),
+      .search_shared  (search_shared),
+      .search_need    (search_need),
+      .rows_blocked   (rows_blocked[e]),
       .match          (match[e]),
       .blocked        (blocked[e]),
       .notice_accept  (notice_accept[e]),
diff -ruN a/rtl/ot_order_pwt_entry.sv b/rtl/ot_order_pwt_entry.sv
--- a/rtl/ot_order_pwt_entry.sv
+++ b/rtl/ot_order_pwt_entry.sv
@@ -27,6 +27,9 @@
   // Search
   input  logic [1:0]  search_bank,
   input  logic [17:0] search_line,
+  input  logic        search_shared,
+  input  logic [3:0]  search_need,
+  input  logic        rows_blocked,
   output logic        match,
 
   // Release of the entry
@@ -55,6 +58,7 @@
   logic       early_hit;
   logic       early;
   logic       done_at_alloc;
+  logic       passed;
 
   assign is_free      = (state == FREE);
   assign is_allocated = (state == ALLOCATED);
@@ -126,6 +130,12 @@
   end
 
   // Search
-  assign match = (is_allocated | is_completed) & (bank == search_bank) & (line == search_line);
+  // A shared snoop passes an allocated entry whose sector bit misses the
+  // snoop's sector, unless a queued row holds the entry, and its lookup then
+  // finds no match here. The term joins the state term rather than the line
+  // compare, so the match path is no longer. A reserved entry, such as the
+  // snoop's own writeback, never matches.
+  assign passed = is_allocated & search_shared & ~rows_blocked & ~|(sector & search_need);
+  assign match  = (is_allocated & ~passed | is_completed) & (bank == search_bank) & (line == search_line);
 
 endmodule
