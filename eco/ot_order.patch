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
@@ -45,8 +48,9 @@
   output logic [4*ENTRIES-1:0] entry_sector
 );
 
-  logic       cpl_hold_valid;
-  logic [5:0] cpl_hold_id;
+  logic               cpl_hold_valid;
+  logic [5:0]         cpl_hold_id;
+  logic [ENTRIES-1:0] line_match;
 
   // Completion input register
   always_ff @(posedge clk) begin
@@ -87,7 +91,7 @@
       .completing     (completing[e]),
       .search_bank    (search_bank),
       .search_line    (search_line),
-      .match          (match[e]),
+      .match          (line_match[e]),
       .blocked        (blocked[e]),
       .notice_accept  (notice_accept[e]),
       .is_free        (is_free[e]),
@@ -100,4 +104,50 @@
     );
   end
 
+  // A shared snoop passes allocated entries whose sector bits miss its
+  // sector. The term follows the entries' line compare, in a module of its
+  // own, so that the entries and their compare stay as they are.
+  ot_order_pwt_skip #(
+    .ENTRIES (ENTRIES)
+  ) u_skip (
+    .line_match    (line_match),
+    .is_completed  (is_completed),
+    .entry_sector  (entry_sector),
+    .rows_blocked  (rows_blocked),
+    .search_shared (search_shared),
+    .search_need   (search_need),
+    .match         (match)
+  );
+
+endmodule
+
+// ---------------------------------------------------------------------------
+// ot_order_pwt_skip    Skip term of a shared snoop's search
+// ---------------------------------------------------------------------------
+// A shared snoop passes an allocated entry whose sector bit misses the
+// snoop's sector, unless a queued row holds the entry, and its lookup then
+// finds no match there. The line compare holds only for allocated and
+// completed entries, so a reserved entry, such as the snoop's own
+// writeback, never matches, and a completed entry is never passed.
+module ot_order_pwt_skip #(
+  parameter int ENTRIES = 40
+) (
+  input  logic [ENTRIES-1:0]   line_match,
+  input  logic [ENTRIES-1:0]   is_completed,
+  input  logic [4*ENTRIES-1:0] entry_sector,
+  input  logic [ENTRIES-1:0]   rows_blocked,
+  input  logic                 search_shared,
+  input  logic [3:0]           search_need,
+  output logic [ENTRIES-1:0]   match
+);
+
+  logic [ENTRIES-1:0] passed;
+
+  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
+    assign passed[e] = ~is_completed[e] & search_shared & ~rows_blocked[e] &
+                       ~|(entry_sector[4*e +: 4] & search_need);
+  end
+
+  assign match = line_match & ~passed;
+
 endmodule
