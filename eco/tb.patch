diff -ruN a/tb/ot_order_tb.sv b/tb/ot_order_tb.sv
--- a/tb/ot_order_tb.sv
+++ b/tb/ot_order_tb.sv
@@ -160,21 +160,26 @@
     endfunction
   endclass
 
+  // hold and skip have one value for each writeback in older. hold is 2
+  // where the search surely matched the writeback, 1 where it may have and 0
+  // where it surely did not. skip is 2 where the writeback is surely
+  // skipped, 1 where that depends on an older row that may hold it, and 0
+  // where it may not be skipped.
   class lookup_record;
     int       snp_id;
     int       bank;
     int       line;
     int       state;
+    bit       snp_inv;
+    int       snp_sector;
     wb_record own;
     int       handshake = -1;
     int       taken     = -1;
     int       shown     = -1;
     int       answered  = -1;
-    bit       must_wait;
-    bit       must_not_wait;
-    int       must_sectors;
-    int       may_sectors;
     wb_record older[$];
+    int       hold[$];
+    int       skip[$];
   endclass
 
   class event_item;
@@ -266,6 +271,7 @@
   int           next_snp_id   = 0;
   int           last_progress = 0;
   int           lookups_done  = 0;
+  int           lookups_past  = 0;
   int           notices_done  = 0;
 
   function automatic int line_key(int bank, int line);
@@ -431,13 +437,15 @@
     end
     if (item.kind == KIND_LOOKUP) begin
       lookup_record l;
-      l           = new();
-      l.snp_id    = item.snp_id;
-      l.bank      = bank;
-      l.line      = item.line;
-      l.state     = item.state;
-      l.own       = item.wb;
-      l.handshake = here;
+      l            = new();
+      l.snp_id     = item.snp_id;
+      l.bank       = bank;
+      l.line       = item.line;
+      l.state      = item.state;
+      l.snp_inv    = item.snp_inv;
+      l.snp_sector = item.snp_sector;
+      l.own        = item.wb;
+      l.handshake  = here;
       foreach (line_wbs[key][i]) l.older.push_back(line_wbs[key][i]);
       open_lookups[l.snp_id] = l;
       line_lookups[key].push_back(l);
@@ -447,23 +455,60 @@
     if (item.with_wb) line_wbs[key].push_back(item.wb);
   endfunction
 
+  // Row of lookup o holding writeback w in cycle t, as hold is coded
+  function automatic int row_holds(lookup_record o, wb_record w, int t);
+    int held;
+    held = o.own == w ? 2 : 0;
+    foreach (o.older[i]) if (o.older[i] == w) held = o.hold[i];
+
+    // The grant is seen only as the response, so a row shown in the last two
+    // cycles may still be in the blocked set
+    if (o.shown >= 0 && t >= o.shown + 2) return 0;
+    if (o.shown >= 0 && held == 2) return 1;
+    return held;
+  endfunction
+
+  // Skip of writeback w by lookup l in its take cycle t. A shared lookup
+  // skips an allocated writeback whose sector bits miss its sector, unless
+  // the row of an older lookup of the line holds that writeback.
+  function automatic int skip_state(lookup_record l, wb_record w, int t);
+    int done;
+    int held;
+    int key;
+    done = w.done_cycle();
+    if (l.snp_inv || w.sector[l.snp_sector]) return 0;
+    if (w.taken < 0 || t <= w.taken || (done >= 0 && t >= done)) return 0;
+
+    // Rows of older lookups of the line
+    key  = line_key(l.bank, l.line);
+    held = 0;
+    foreach (line_history[key][j]) begin
+      lookup_record other;
+      int           other_held;
+      other = line_history[key][j];
+      if (other != l && other.taken >= 0 && other.taken < t) begin
+        other_held = row_holds(other, w, t);
+        if (other_held > held) held = other_held;
+      end
+    end
+    return 2 - held;
+  endfunction
+
   // The search runs in the take cycle t, but no completed entry of the bank
   // is freed while the lookup waits in its input register, so the decision
   // uses the table as it was in the lookup's first cycle there.
   function automatic void decide_lookup(lookup_record l, int t);
-    bit all_free;
     int key;
     int arrived;
-    key             = line_key(l.bank, l.line);
-    arrived         = l.handshake + 1;
-    l.taken         = t;
-    l.must_wait     = l.own != null;
-    l.must_sectors  = l.own != null ? l.own.sector : 0;
-    l.may_sectors   = l.must_sectors;
-    all_free        = l.own == null;
+    key     = line_key(l.bank, l.line);
+    arrived = l.handshake + 1;
+    l.taken = t;
+    l.hold.delete();
+    l.skip.delete();
     foreach (l.older[i]) begin
       wb_record w;
       bit       free;
+      int       skip;
       w    = l.older[i];
       free = w.closed() && arrived >= w.done_cycle() + 3 + 2 && (!w.release_wb || arrived >= w.noticed + 3 + 2);
       // Rows of older lookups of the line keep the entry until they are answered
@@ -473,22 +518,23 @@
         if (other != l && other.taken >= 0 && other.taken < arrived && other.taken >= w.taken &&
             (other.shown < 0 || arrived < other.shown + 2)) free = 1'b0;
       end
-      if (w.surely_matched(arrived)) begin
-        l.must_wait    = 1'b1;
-        l.must_sectors = l.must_sectors | w.sector;
-      end
-      if (!free) begin
-        l.may_sectors = l.may_sectors | w.sector;
-        all_free      = 1'b0;
-      end
+      skip = skip_state(l, w, t);
+      l.skip.push_back(skip);
+      if (free || skip == 2) l.hold.push_back(0);
+      else if (w.surely_matched(arrived) && skip == 0) l.hold.push_back(2);
+      else l.hold.push_back(1);
     end
-    l.must_not_wait = all_free;
   endfunction
 
   function automatic void check_response(logic [19:0] data, int first, int here);
     lookup_record l;
     int id;
     int key;
+    bit must_wait;
+    bit may_wait;
+    bit past;
+    int must_sectors;
+    int may_sectors;
     id = data[11:0];
     if (!open_lookups.exists(id)) begin
       fail($sformatf("response %h for no open lookup", data));
@@ -510,24 +556,55 @@
     if (l.own != null && (l.own.completed < 0 || l.own.completed >= first)) begin
       fail($sformatf("response %h presented before its own writeback (id %0d) completed", data, l.own.id));
     end
+
+    // A writeback still open when the response is shown was skipped, so its
+    // sectors may not be reported. One that completed before may have been
+    // matched, unless the skip was certain.
+    must_wait    = l.own != null;
+    must_sectors = l.own != null ? l.own.sector : 0;
+    may_wait     = must_wait;
+    may_sectors  = must_sectors;
+    past         = 1'b0;
     foreach (l.older[i]) begin
-      if (l.older[i].completed < 0 || l.older[i].completed >= first) begin
-        fail($sformatf("response %h presented before writeback id %0d of its line completed", data, l.older[i].id));
+      wb_record w;
+      bit       open;
+      w    = l.older[i];
+      open = w.completed < 0 || w.completed >= first;
+      if (open && l.skip[i] == 0) begin
+        fail($sformatf("response %h presented before writeback id %0d of its line completed (%s)", data, w.id,
+                       skip_reason(l, w)));
+      end
+      if (l.hold[i] == 2) begin
+        must_wait    = 1'b1;
+        must_sectors = must_sectors | w.sector;
+      end
+      if (l.hold[i] > 0 && !(open && l.skip[i] > 0)) begin
+        may_wait    = 1'b1;
+        may_sectors = may_sectors | w.sector;
       end
+      if (open && l.skip[i] > 0) past = 1'b1;
     end
     if (data[18]) begin
-      if (l.must_not_wait) fail($sformatf("response %h waited with no writeback of its line in the table", data));
-      if ((4'(l.must_sectors) & ~data[17:14]) != 0 || (data[17:14] & ~4'(l.may_sectors)) != 0) begin
+      if (!may_wait) fail($sformatf("response %h waited with no writeback of its line to wait for", data));
+      if ((4'(must_sectors) & ~data[17:14]) != 0 || (data[17:14] & ~4'(may_sectors)) != 0) begin
         fail($sformatf("response %h sectors %b, expected at least %b and at most %b", data, data[17:14],
-                       4'(l.must_sectors), 4'(l.may_sectors)));
+                       4'(must_sectors), 4'(may_sectors)));
       end
     end else begin
-      if (l.must_wait) fail($sformatf("response %h did not wait for a writeback of its line", data));
+      if (must_wait) fail($sformatf("response %h did not wait for a writeback of its line", data));
       if (data[17:14] != 0) fail($sformatf("response %h reports sectors without waiting", data));
     end
+    if (past) lookups_past++;
     lookups_done++;
   endfunction
 
+  // Why lookup l may not skip an open writeback w
+  function automatic string skip_reason(lookup_record l, wb_record w);
+    if (l.snp_inv) return "invalidating snoop";
+    if (w.sector[l.snp_sector]) return $sformatf("sector %0d dirty in %b", l.snp_sector, 4'(w.sector));
+    return "an older row holds the writeback";
+  endfunction
+
   function automatic void check_notice(int bank, logic [17:0] line, int here);
     wb_record found;
     found = null;
@@ -1291,6 +1368,108 @@
       wait_quiet();
     end
     check_quiet("after early completions");
+
+    eco_every_entry();
+    check_quiet("after the table sweep");
+  endtask
+
+  // ==========================================================================
+  // ECO table sweep
+  // ==========================================================================
+  // Sector of a writeback whose dirty bit equals value, from a start that
+  // turns with the entry
+  function automatic int sweep_sector(int dirty, int entry, bit value);
+    for (int step = 0; step < 4; step++) begin
+      if (dirty[(entry + step) % 4] == value) return (entry + step) % 4;
+    end
+    return entry % 4;
+  endfunction
+
+  // Ports idle apart from open lookups and parked writebacks
+  task automatic wait_events(int extra, int limit = 5000);
+    int waited;
+    int calm;
+    waited = 0;
+    calm   = 0;
+    while (calm < extra) begin
+      bit idle;
+      @(posedge clk);
+      waited++;
+      idle = !cpl_cur_valid && rsp_valid !== 1'b1;
+      for (int b = 0; b < BANKS; b++) begin
+        if (presented[b] != null || bank_q[b].size() > 0 || in_register[b] != null) idle = 1'b0;
+      end
+      foreach (cpl_q[i]) if (!cpl_q[i].parked) idle = 1'b0;
+      calm = idle ? calm + 1 : 0;
+      if (waited > limit) begin
+        fail($sformatf("events still open after %0d cycles", limit));
+        show_open();
+        return;
+      end
+    end
+  endtask
+
+  // A parked writeback in every entry, then a shared lookup of a clean and
+  // of a dirty sector of each, half the table at a time, so that the
+  // waiting lookups fit in the queue rows
+  task automatic eco_every_entry();
+    event_item allocs[ENTRIES];
+    event_item waits[ENTRIES];
+    wb_record  held[ENTRIES];
+
+    // Writebacks of every sector pattern but 0000
+    for (int i = 0; i < ENTRIES; i++) begin
+      wait_reserved(i % BANKS);
+      queue_alloc(i % BANKS, 2048 + 4 * i + i % BANKS, 1'b0, 1'b1);
+      allocs[i]        = bank_q[i % BANKS][$];
+      allocs[i].sector = i % 15 + 1;
+      while (presented[i % BANKS] != null || bank_q[i % BANKS].size() > 0) @(posedge clk);
+    end
+    wait_quiet(1'b1);
+    check_quiet("with every entry parked");
+
+    // Entry of each writeback, by its granted identifier
+    foreach (held[e]) held[e] = null;
+    foreach (allocs[i]) if (allocs[i].wb != null) held[allocs[i].wb.id] = allocs[i].wb;
+    foreach (held[e]) if (held[e] == null) fail($sformatf("table sweep: entry %0d held no writeback", e));
+
+    for (int half = 0; half < 2; half++) begin
+      int first;
+      int last;
+      first = half * ENTRIES / 2;
+      last  = first + ENTRIES / 2 - 1;
+
+      // A clean and a dirty sector of each line. The clean one goes first,
+      // because behind the dirty one's row it would wait as well.
+      for (int e = first; e <= last; e++) begin
+        wb_record w;
+        w        = held[e];
+        waits[e] = null;
+        if (w == null) continue;
+        if (w.sector != 15) begin
+          queue_lookup(w.bank, w.line, 1'b0);
+          bank_q[w.bank][$].snp_inv    = 1'b0;
+          bank_q[w.bank][$].snp_sector = sweep_sector(w.sector, e, 1'b0);
+        end
+        queue_lookup(w.bank, w.line, 1'b0);
+        waits[e]            = bank_q[w.bank][$];
+        waits[e].snp_inv    = 1'b0;
+        waits[e].snp_sector = sweep_sector(w.sector, e, 1'b1);
+      end
+      wait_events(40);
+      for (int e = first; e <= last; e++) begin
+        if (waits[e] == null) continue;
+        if (waits[e].lookup == null || waits[e].lookup.taken < 0) begin
+          fail($sformatf("table sweep: lookup of a dirty sector in entry %0d not taken", e));
+        end else if (waits[e].lookup.shown >= 0) begin
+          fail($sformatf("table sweep: lookup of dirty sector %0d in entry %0d (%b) answered at cycle %0d while parked",
+                         waits[e].snp_sector, e, 4'(held[e].sector), waits[e].lookup.shown));
+        end
+        unpark_id(e);
+      end
+      wait_quiet(1'b1);
+    end
+    wait_quiet();
   endtask
 
   // ==========================================================================
@@ -1310,8 +1489,8 @@
       default:   fail({"unknown test ", test_name});
     endcase
     wait_cycles(10);
-    $display("ot_order %s: %0d lookups answered, %0d notices, %0d releases, %0d flushes, %0d strays, %0d cycles",
-             test_name, lookups_done, notices_done, releases_done, flushes_done, strays_seen, cycle);
+    $display("ot_order %s: %0d lookups answered, %0d past an open writeback, %0d notices, %0d releases, %0d flushes, %0d strays, %0d cycles",
+             test_name, lookups_done, lookups_past, notices_done, releases_done, flushes_done, strays_seen, cycle);
     if (fail_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", fail_count);
     $finish;
diff -ruN a/tb/ot_tb.sv b/tb/ot_tb.sv
--- a/tb/ot_tb.sv
+++ b/tb/ot_tb.sv
@@ -208,6 +208,12 @@
 
   snoop_record_t snp_open[int];
   int            line_order[longint][$];
+
+  // Responses by snoop id, for the ECO cases
+  int            rsp_seen[int];
+  logic [19:0]   rsp_word[int];
+  logic [33:0]   obs_addr[$];
+  int            passed_count = 0;
   bit            id_queued[4096];
   int            id_open[64];
   int            next_snoop_id = 0;
@@ -535,7 +541,7 @@
     end else if ((m_enable || m_flush) && addr[33:20] == m_base) begin
       model      = get_slot(addr[1:0], addr[10:2]);
       record.key = line_key(addr[1:0], addr[10:2], addr[19:11]);
-      model.snoop(id, addr[19:11], attr[12]);
+      model.snoop(id, addr[19:11], attr[12], sector);
       if (!line_open.exists(record.key)) line_open[record.key] = 0;
       line_open[record.key]++;
     end
@@ -552,6 +558,7 @@
     serial = obs_cpl_cycle.size();
     obs_cpl_cycle.push_back(-1);
     obs_seen_cycle.push_back(cycle);
+    obs_addr.push_back(addr);
     if (id >= FIRST_BOGUS_ID) fail($sformatf("wb_id %0d beyond the table", id));
     else if (id_open[id] >= 0) fail($sformatf("wb_id %0d issued again before its completion", id));
     else id_open[id] = serial;
@@ -590,6 +597,21 @@
     end
     record = snp_open[id];
     snp_open.delete(id);
+    rsp_seen[id] = first_seen;
+    rsp_word[id] = data;
+
+    // Answered without waiting while a writeback of the line issued before
+    // the snoop was accepted is still open
+    if (record.key >= 0 && !data[18]) begin
+      bit passed;
+      passed = 1'b0;
+      foreach (id_open[i]) begin
+        if (id_open[i] >= 0 && obs_addr[id_open[i]] == record.addr && obs_seen_cycle[id_open[i]] < record.accepted) begin
+          passed = 1'b1;
+        end
+      end
+      if (passed) passed_count++;
+    end
     if (!record.error) begin
       line = longint'(record.addr);
       if (line_order[line].size() == 0 || line_order[line][0] != id) begin
@@ -1312,6 +1334,7 @@
              updates, snoops, writebacks, releases, cycles, rel_longest);
     $display("FIGURE throughput_pct %0d", throughput);
     $display("FIGURE wb_per_100_cycles %0d", (100 * writebacks) / cycles);
+    $display("FIGURE passed_snoops %0d", passed_count);
     $display("FIGURE cycles %0d", cycles);
     if (throughput < 100) fail($sformatf("accepted %0d updates and snoops per 100 cycles, below one a cycle", throughput));
     if (releases == 0) fail("no release completed during the workload");
@@ -1321,11 +1344,11 @@
   // ==========================================================================
   // Latency
   // ==========================================================================
-  task automatic snoop_alone(logic [33:0] addr, logic [1:0] kind, int hold_cpl);
+  task automatic snoop_alone(logic [33:0] addr, logic [1:0] kind, int hold_cpl, logic [1:0] sector = '0);
     int id;
     cpl_min = hold_cpl;
     cpl_max = hold_cpl;
-    id = send_snoop(addr, kind);
+    id = send_snoop(addr, kind, sector);
     wait_quiet();
   endtask
 
@@ -1372,6 +1395,19 @@
         send_update(line, OP_EVICT);
         wait_cycles(12 + phase);
         snoop_alone(line, 2'd0, 40);
+
+        // Shared snoops of a clean and of a dirty sector behind an eviction
+        for (int dirty = 0; dirty < 2; dirty++) begin
+          line = make_addr(base, 9'h038, slot + 192 + 64 * dirty, bank);
+          send_update(line, OP_FILL_OWNED);
+          send_update(line, OP_WRITE, {96'h0, 32'hFFFF_FFFF});
+          wait_quiet();
+          cpl_min = 40;
+          cpl_max = 40;
+          send_update(line, OP_EVICT);
+          wait_cycles(12 + phase);
+          snoop_alone(line, 2'd0, 40, dirty ? 2'd0 : 2'(1 + bank % 3));
+        end
       end
     end
     measure_latency = 1'b0;
@@ -2915,6 +2951,515 @@
     murphi_upgrade_race();
     clear_case_lines();
     check_registers("after protocol cases");
+    test_eco();
+  endtask
+
+  // ==========================================================================
+  // ECO revision
+  // ==========================================================================
+  localparam logic [127:0] SECTOR2_MASK = {32'h0, 32'hFFFF_FFFF, 64'h0};
+  localparam int           ECO_SETTLE   = 40;
+
+  function automatic int eco_snoop(logic [33:0] line, logic [1:0] kind, logic [1:0] sector);
+    int id;
+    id = send_snoop(line, kind, sector);
+    rsp_seen.delete(id);
+    return id;
+  endfunction
+
+  // Owned line with the given dirty bytes, evicted with its completion held
+  task automatic eco_evict_held(logic [33:0] line, logic [127:0] mask, output int wb);
+    int prior;
+    send_update(line, OP_FILL_OWNED);
+    if (mask != '0) send_update(line, OP_WRITE, mask);
+    wait_quiet();
+    cpl_hold = 1'b1;
+    prior    = acc_wb;
+    send_update(line, OP_EVICT);
+    wait_wb(prior);
+    wb = last_wb_id;
+  endtask
+
+  task automatic eco_release_held();
+    cpl_hold = 1'b0;
+    wait_release();
+    wait_quiet();
+  endtask
+
+  function automatic void expect_passed(int id, string what);
+    if (!rsp_seen.exists(id)) fail($sformatf("%s: snoop %h not answered without waiting", what, id));
+    else if (rsp_word[id][18]) fail($sformatf("%s: snoop %h answered with waited set", what, id));
+  endfunction
+
+  function automatic void expect_held(int id, string what);
+    if (rsp_seen.exists(id)) fail($sformatf("%s: snoop %h answered at cycle %0d before its writeback completed",
+                                             what, id, rsp_seen[id]));
+  endfunction
+
+  function automatic void expect_waited(int id, logic [3:0] sectors, string what);
+    if (!rsp_seen.exists(id)) fail($sformatf("%s: snoop %h not answered after its writeback completed", what, id));
+    else if (!rsp_word[id][18] || rsp_word[id][17:14] != sectors) begin
+      fail($sformatf("%s: snoop %h answered %h, expected waited with sectors %h", what, id, rsp_word[id], sectors));
+    end
+  endfunction
+
+  function automatic void expect_before(int first, int second, string what);
+    if (rsp_seen.exists(first) && rsp_seen.exists(second) && rsp_seen[second] <= rsp_seen[first]) begin
+      fail($sformatf("%s: snoop %h answered ahead of older snoop %h", what, second, first));
+    end
+  endfunction
+
+  // Shared snoops of sectors that an eviction or a recall leaves clean
+  task automatic eco_pass(logic [13:0] base);
+    logic [33:0] line;
+    logic [33:0] other;
+    int wb;
+    int id;
+    int prior;
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int sector = 1; sector < 4; sector++) begin
+        line = make_addr(base, 9'h0E0, 4 * bank + sector, bank);
+        eco_evict_held(line, {96'h0, 32'hFFFF_FFFF}, wb);
+        id = eco_snoop(line, 2'd0, 2'(sector));
+        wait_cycles(ECO_SETTLE);
+        expect_passed(id, "clean sector behind an eviction");
+        complete_now(wb);
+        eco_release_held();
+      end
+
+      line = make_addr(base, 9'h0E1, 20 + bank, bank);
+      eco_evict_held(line, '0, wb);
+      id = eco_snoop(line, 2'd0, 2'(bank));
+      wait_cycles(ECO_SETTLE);
+      expect_passed(id, "behind a clean eviction");
+      complete_now(wb);
+      eco_release_held();
+
+      line  = make_addr(base, 9'h0E2, 28 + bank, bank);
+      other = make_addr(base, 9'h0E3, 28 + bank, bank);
+      send_update(line, OP_FILL_SHARED);
+      wait_quiet();
+      cpl_hold = 1'b1;
+      prior    = acc_wb;
+      send_update(other, OP_FILL_SHARED);
+      wait_wb(prior);
+      wb = last_wb_id;
+      id = eco_snoop(line, 2'd0, 2'(3 - bank));
+      wait_cycles(ECO_SETTLE);
+      expect_passed(id, "behind the recall of a shared line");
+      complete_now(wb);
+      eco_release_held();
+      send_update(other, OP_EVICT);
+      wait_quiet();
+    end
+  endtask
+
+  // Invalidating snoops and snoops of a dirty sector still wait
+  task automatic eco_wait(logic [13:0] base);
+    logic [33:0] line;
+    int wb;
+    int id;
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        line = make_addr(base, 9'h0E4, 40 + 2 * bank + kind, bank);
+        eco_evict_held(line, {96'h0, 32'hFFFF_FFFF}, wb);
+        id = eco_snoop(line, 2'(kind), kind ? 2'(1 + bank % 3) : 2'd0);
+        wait_cycles(ECO_SETTLE);
+        expect_held(id, kind ? "invalidating snoop behind an eviction" : "dirty sector behind an eviction");
+        complete_now(wb);
+        eco_release_held();
+        expect_waited(id, 4'b0001, kind ? "invalidating snoop" : "dirty sector");
+      end
+    end
+  endtask
+
+  // A shared snoop behind an older snoop that waits on the writeback
+  task automatic eco_blocked(logic [13:0] base);
+    logic [33:0] line;
+    int wb;
+    int older;
+    int id;
+    for (int gap = 0; gap < 4; gap++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        line = make_addr(base, 9'h0E5, 56 + 2 * gap + kind, gap);
+        eco_evict_held(line, {96'h0, 32'hFFFF_FFFF}, wb);
+        older = eco_snoop(line, 2'(kind), 2'd0);
+        wait_cycles(gap);
+        id = eco_snoop(line, 2'd0, 2'(1 + gap % 3));
+        wait_cycles(ECO_SETTLE);
+        expect_held(older, "older snoop");
+        expect_held(id, kind ? "behind a waiting invalidating snoop" : "behind a waiting shared snoop");
+        complete_now(wb);
+        eco_release_held();
+        expect_waited(older, 4'b0001, "older snoop");
+        expect_waited(id, 4'b0001, "snoop behind a waiting snoop");
+        expect_before(older, id, "two snoops of one line");
+      end
+    end
+  endtask
+
+  // Two snoops of one line keep their port order
+  task automatic eco_order(logic [13:0] base);
+    logic [33:0] line;
+    int wb;
+    int first;
+    int second;
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int variant = 0; variant < 2; variant++) begin
+        line = make_addr(base, 9'h0E6, 72 + 2 * bank + variant, bank);
+        eco_evict_held(line, {96'h0, 32'hFFFF_FFFF}, wb);
+        first  = eco_snoop(line, 2'd0, 2'd1);
+        second = eco_snoop(line, 2'd0, variant ? 2'd0 : 2'd2);
+        wait_cycles(ECO_SETTLE);
+        expect_passed(first, "first of two snoops");
+        if (variant) expect_held(second, "second snoop of a dirty sector");
+        else expect_passed(second, "second of two snoops");
+        expect_before(first, second, "two snoops of one line");
+        complete_now(wb);
+        eco_release_held();
+        if (variant) expect_waited(second, 4'b0001, "second snoop of a dirty sector");
+      end
+    end
+  endtask
+
+  // Two evictions of one line: each snoop waits only for the one that holds
+  // its sector, and reports only that one's sectors
+  task automatic eco_two_writebacks(logic [13:0] base);
+    logic [33:0] line;
+    int first_wb;
+    int second_wb;
+    int prior;
+    int passing;
+    int waiting;
+    for (int bank = 0; bank < 4; bank++) begin
+      line = make_addr(base, 9'h0E7, 88 + bank, bank);
+      eco_evict_held(line, {96'h0, 32'hFFFF_FFFF}, first_wb);
+      send_update(line, OP_FILL_OWNED);
+      send_update(line, OP_WRITE, SECTOR2_MASK);
+      prior = acc_wb;
+      send_update(line, OP_EVICT);
+      wait_wb(prior);
+      second_wb = last_wb_id;
+      passing = eco_snoop(line, 2'd0, 2'd1);
+      waiting = eco_snoop(line, 2'd0, 2'd2);
+      wait_cycles(ECO_SETTLE);
+      expect_passed(passing, "clean sector behind two evictions");
+      expect_held(waiting, "dirty sector of the second eviction");
+      complete_now(second_wb);
+      wait_cycles(ECO_SETTLE);
+      expect_waited(waiting, 4'b0100, "dirty sector of the second eviction");
+      complete_now(first_wb);
+      eco_release_held();
+    end
+  endtask
+
+  // A released line: a shared snoop passes the release writeback and waits
+  // for its own downgrade
+  task automatic eco_own_writeback(logic [13:0] base);
+    logic [33:0] line;
+    int release_wb;
+    int downgrade_wb;
+    int prior;
+    int id;
+    for (int bank = 0; bank < 4; bank++) begin
+      line = make_addr(base, 9'h0E8, 96 + bank, bank);
+      send_update(line, OP_FILL_OWNED);
+      send_update(line, OP_WRITE, {96'h0, 32'hFFFF_FFFF});
+      wait_quiet();
+      cpl_hold = 1'b1;
+      prior    = acc_wb;
+      start_release(line, 6'd0);
+      wait_wb(prior);
+      release_wb = last_wb_id;
+      prior      = acc_wb;
+      id         = eco_snoop(line, 2'd0, 2'd3);
+      wait_wb(prior);
+      downgrade_wb = last_wb_id;
+      wait_cycles(ECO_SETTLE);
+      expect_held(id, "snoop behind its own downgrade");
+      complete_now(downgrade_wb);
+      wait_cycles(ECO_SETTLE);
+      expect_waited(id, 4'hF, "snoop behind its own downgrade");
+      complete_now(release_wb);
+      eco_release_held();
+    end
+  endtask
+
+  // Protocol model counterexamples of the ECO revision, on lines A and C of
+  // one slot and B beside A in its state word
+  task automatic eco_model_cases(logic [13:0] base);
+    logic [33:0] line_a;
+    logic [33:0] line_b;
+    logic [33:0] line_c;
+    int wb;
+    int older;
+    int id;
+    int prior;
+    for (int bank = 0; bank < 4; bank++) begin
+      line_a = make_addr(base, 9'h0F0, 104 + bank, bank);
+      line_b = make_addr(base, 9'h0F0, (104 + bank) ^ 1, bank);
+      line_c = make_addr(base, 9'h0F1, 104 + bank, bank);
+
+      // Shared snoop behind an older invalidating snoop of a shared line
+      send_update(line_a, OP_FILL_SHARED);
+      wait_quiet();
+      cpl_hold = 1'b1;
+      prior    = acc_wb;
+      older    = eco_snoop(line_a, 2'd1, 2'd0);
+      id       = eco_snoop(line_a, 2'd0, 2'(bank));
+      wait_wb(prior);
+      wb = last_wb_id;
+      wait_cycles(ECO_SETTLE);
+      expect_held(id, "shared snoop behind an invalidating snoop");
+      complete_now(wb);
+      eco_release_held();
+      expect_waited(older, 4'b0000, "invalidating snoop");
+      expect_waited(id, 4'b0000, "shared snoop behind an invalidating snoop");
+      expect_before(older, id, "two snoops of one line");
+
+      // The same with the recall held in the command port, a release of the
+      // line between the snoops, and the response port stalled
+      send_update(line_a, OP_FILL_SHARED);
+      wait_quiet();
+      wb_hold_low  = 1'b1;
+      rsp_hold_low = 1'b1;
+      prior        = acc_wb;
+      older        = eco_snoop(line_a, 2'd1, 2'd0);
+      start_release(line_a, 6'd0);
+      id           = eco_snoop(line_a, 2'd0, 2'(bank));
+      wait_cycles(12);
+      rsp_hold_low = 1'b0;
+      wait_cycles(ECO_SETTLE);
+      expect_held(older, "invalidating snoop with its recall held");
+      expect_held(id, "shared snoop behind a held recall");
+      cpl_hold    = 1'b1;
+      wb_hold_low = 1'b0;
+      wait_wb(prior);
+      complete_now(last_wb_id);
+      eco_release_held();
+      expect_waited(older, 4'b0000, "invalidating snoop with its recall held");
+      expect_waited(id, 4'b0000, "shared snoop behind a held recall");
+      expect_before(older, id, "two snoops of one line");
+
+      // The same with the fill and the invalidating snoop accepted in one
+      // cycle, behind a dropped write to the other line of the state word
+      send_update(line_b, OP_WRITE, {96'h0, 32'hFFFF_FFFF});
+      wait_quiet();
+      cpl_hold = 1'b1;
+      prior    = acc_wb;
+      send_update(line_a, OP_FILL_SHARED);
+      older    = eco_snoop(line_a, 2'd1, 2'd0);
+      wait_wb(prior);
+      wb = last_wb_id;
+      id = eco_snoop(line_a, 2'd0, 2'(bank));
+      wait_cycles(ECO_SETTLE);
+      expect_held(id, "shared snoop behind a fill and an invalidating snoop");
+      complete_now(wb);
+      eco_release_held();
+      expect_waited(older, 4'b0000, "invalidating snoop beside a fill");
+      expect_waited(id, 4'b0000, "shared snoop behind a fill and an invalidating snoop");
+      expect_before(older, id, "two snoops of one line");
+
+      // Shared snoop behind a full-line recall
+      send_update(line_a, OP_FILL_OWNED);
+      wait_quiet();
+      cpl_hold = 1'b1;
+      prior    = acc_wb;
+      send_update(line_c, OP_FILL_SHARED);
+      wait_wb(prior);
+      wb = last_wb_id;
+      id = eco_snoop(line_a, 2'd0, 2'(3 - bank));
+      wait_cycles(ECO_SETTLE);
+      expect_held(id, "shared snoop behind a full-line recall");
+      complete_now(wb);
+      eco_release_held();
+      expect_waited(id, 4'hF, "shared snoop behind a full-line recall");
+      send_update(line_c, OP_EVICT);
+      wait_quiet();
+
+      // The same with both fills owned and a write of A behind the fill of C
+      send_update(line_a, OP_FILL_OWNED);
+      wait_quiet();
+      cpl_hold = 1'b1;
+      prior    = acc_wb;
+      send_update(line_c, OP_FILL_OWNED);
+      send_update(line_a, OP_WRITE, {96'h0, 32'hFFFF_FFFF});
+      wait_wb(prior);
+      wb = last_wb_id;
+      id = eco_snoop(line_a, 2'd0, 2'(1 + bank % 3));
+      wait_cycles(ECO_SETTLE);
+      expect_held(id, "shared snoop behind a full-line recall and a late write");
+      complete_now(wb);
+      eco_release_held();
+      expect_waited(id, 4'hF, "shared snoop behind a full-line recall and a late write");
+      send_update(line_c, OP_EVICT);
+      wait_quiet();
+    end
+  endtask
+
+  // Sector of line i whose dirty bit equals value, from a start that turns
+  // with i
+  function automatic logic [1:0] sweep_sector(logic [3:0] dirty, int i, bit value);
+    for (int step = 0; step < 4; step++) begin
+      if (dirty[(i + step) % 4] == value) return 2'((i + step) % 4);
+    end
+    return 2'(i % 4);
+  endfunction
+
+  // Dirty sectors of line i in each pass of the table sweep. The first pass
+  // takes every pattern but 0000. The other four set a single sector that
+  // turns with the pass, so each entry meets every snooped sector both dirty
+  // and clean beside each other dirty sector.
+  localparam int SWEEP_PASSES = 5;
+
+  function automatic logic [3:0] sweep_dirty(int i, int pass);
+    if (pass == 0) return 4'(i % 15 + 1);
+    return 4'b0001 << ((i + pass) % 4);
+  endfunction
+
+  // Sectors of each entry seen waiting while dirty, and the dirty sectors
+  // beside which each sector was seen passing, over every pass
+  logic [3:0] sweep_waited[TABLE_ENTRIES];
+  logic [3:0] sweep_passed[TABLE_ENTRIES][4];
+
+  // A dirty-sector wait in every PWT entry. Entries are granted lowest free
+  // first, and a bank takes a snoop only while it holds a granted entry, so
+  // a full table takes no snoop. The first 44 evictions are parked, which
+  // leaves the top four entries granted to the banks, and lines 0 to 23 are
+  // snooped. Once those complete, the last four evictions take the top
+  // entries and lines 24 to 47 are snooped. A waiting snoop holds a queue
+  // row and a full queue stops every lookup, so half the table is snooped
+  // at a time.
+  task automatic eco_every_entry(logic [13:0] base, int pass);
+    logic [33:0]  lines[TABLE_ENTRIES];
+    logic [3:0]   dirty[TABLE_ENTRIES];
+    logic [1:0]   need[TABLE_ENTRIES];
+    int           entry[TABLE_ENTRIES];
+    int           serial[TABLE_ENTRIES];
+    int           owner[TABLE_ENTRIES];
+    int           passing[TABLE_ENTRIES][4];
+    int           waiting[TABLE_ENTRIES];
+    logic [127:0] mask;
+
+    // Dirty lines
+    for (int i = 0; i < TABLE_ENTRIES; i++) begin
+      lines[i] = make_addr(base, 9'h0F2, 112 + i / 4, i % 4);
+      dirty[i] = sweep_dirty(i, pass);
+      need[i]  = sweep_sector(dirty[i], i, 1'b1);
+      mask     = '0;
+      for (int s = 0; s < 4; s++) if (dirty[i][s]) mask[32*s +: 32] = 32'hFFFF_FFFF;
+      send_update(lines[i], OP_FILL_OWNED);
+      send_update(lines[i], OP_WRITE, mask);
+    end
+    wait_quiet();
+    foreach (lines[i]) entry[i] = -1;
+    foreach (owner[e]) owner[e] = -1;
+
+    for (int half = 0; half < 2; half++) begin
+      int first;
+      int last;
+      int evict_first;
+      int evict_last;
+      first       = half * TABLE_ENTRIES / 2;
+      last        = first + TABLE_ENTRIES / 2 - 1;
+      evict_first = half ? TABLE_ENTRIES - 4 : 0;
+      evict_last  = half ? TABLE_ENTRIES - 1 : TABLE_ENTRIES - 5;
+
+      // Evictions parked
+      cpl_park_new = 1'b1;
+      for (int i = evict_first; i <= evict_last; i++) send_update(lines[i], OP_EVICT);
+      wait_settled();
+      cpl_park_new = 1'b0;
+
+      // Entry of each eviction, by its wb_id
+      for (int i = evict_first; i <= evict_last; i++) begin
+        foreach (id_open[id]) begin
+          if (id < TABLE_ENTRIES && id_open[id] >= 0 && obs_addr[id_open[id]] == lines[i]) begin
+            entry[i]  = id;
+            serial[i] = id_open[id];
+            owner[id] = i;
+          end
+        end
+        if (entry[i] < 0) fail($sformatf("table sweep: no writeback open for line %h", lines[i]));
+      end
+      if (half == 0) expect_in_use(TABLE_ENTRIES - 4, 0, "with 44 evictions parked");
+
+      // Every clean sector of each line, then one dirty sector. The clean
+      // ones go first, because behind the dirty one's row they would wait as
+      // well.
+      for (int i = first; i <= last; i++) begin
+        for (int step = 0; step < 4; step++) begin
+          int s;
+          s             = (i + step) % 4;
+          passing[i][s] = -1;
+          if (!dirty[i][s]) passing[i][s] = eco_snoop(lines[i], 2'd0, 2'(s));
+        end
+        waiting[i] = eco_snoop(lines[i], 2'd0, need[i]);
+      end
+      wait_settled(ECO_SETTLE);
+      for (int i = first; i <= last; i++) begin
+        for (int s = 0; s < 4; s++) begin
+          if (passing[i][s] < 0) continue;
+          expect_passed(passing[i][s], $sformatf("clean sector %0d beside dirty sectors %b in entry %0d",
+                                                 s, dirty[i], entry[i]));
+          if (entry[i] >= 0) sweep_passed[entry[i]][s] |= dirty[i];
+        end
+        expect_held(waiting[i], $sformatf("dirty sector %0d of %b in entry %0d", need[i], dirty[i], entry[i]));
+      end
+
+      // Completions of this half, in the order they fall due
+      for (int i = first; i <= last; i++) if (entry[i] >= 0) cpl_parked[entry[i]] = 1'b0;
+      wait_settled(ECO_SETTLE);
+      for (int i = first; i <= last; i++) begin
+        expect_waited(waiting[i], dirty[i], $sformatf("dirty sector %0d of %b in entry %0d",
+                                                      need[i], dirty[i], entry[i]));
+        if (entry[i] >= 0) sweep_waited[entry[i]][need[i]] = 1'b1;
+        if (entry[i] >= 0 && rsp_seen.exists(waiting[i]) &&
+            (obs_cpl_cycle[serial[i]] < 0 || rsp_seen[waiting[i]] <= obs_cpl_cycle[serial[i]])) begin
+          fail($sformatf("dirty sector in entry %0d: snoop %h answered at cycle %0d, its completion at cycle %0d",
+                         entry[i], waiting[i], rsp_seen[waiting[i]], obs_cpl_cycle[serial[i]]));
+        end
+      end
+    end
+    foreach (owner[e]) if (owner[e] < 0) fail($sformatf("table sweep: entry %0d held no eviction", e));
+    wait_quiet();
+  endtask
+
+  task automatic eco_table_sweep(logic [13:0] base);
+    foreach (sweep_waited[e]) sweep_waited[e] = '0;
+    foreach (sweep_passed[e, s]) sweep_passed[e][s] = '0;
+    for (int pass = 0; pass < SWEEP_PASSES; pass++) eco_every_entry(base, pass);
+
+    // Every sector of every entry, dirty and beside each other dirty sector
+    foreach (sweep_waited[e]) begin
+      for (int s = 0; s < 4; s++) begin
+        if (!sweep_waited[e][s]) fail($sformatf("table sweep: entry %0d held no snoop of dirty sector %0d", e, s));
+        if ((sweep_passed[e][s] | 4'(1 << s)) != 4'hF) begin
+          fail($sformatf("table sweep: entry %0d passed sector %0d beside dirty sectors %b only",
+                         e, s, sweep_passed[e][s]));
+        end
+      end
+    end
+  endtask
+
+  // test_protocol ends with these cases, with its window still in force,
+  // because WINDOW can't be written while tracking is enabled.
+  task automatic test_eco();
+    logic [13:0] base;
+    if (!m_enable) configure(14'h0E9);
+    base    = m_base;
+    cpl_min = 20;
+    cpl_max = 40;
+    eco_pass(base);
+    eco_wait(base);
+    eco_blocked(base);
+    eco_order(base);
+    eco_two_writebacks(base);
+    eco_own_writeback(base);
+    eco_model_cases(base);
+    eco_table_sweep(base);
+    check_registers("after ECO cases");
+    $display("FIGURE passed_snoops %0d", passed_count);
   endtask
 
   // ==========================================================================
@@ -3759,6 +4304,7 @@
     $display("bench: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     start_design();
     case (test_name)
+      "eco":      test_eco();
       "workload": test_workload();
       "latency":  test_latency();
       "resets":   test_resets();
diff -ruN a/tb/ot_tb_pkg.sv b/tb/ot_tb_pkg.sv
--- a/tb/ot_tb_pkg.sv
+++ b/tb/ot_tb_pkg.sv
@@ -149,6 +149,7 @@
     bit         may_wait;
     int         own_seq;
     int         deps[$];
+    int         passed[$];
 
     function bit same(snoop_expect other);
       if (state != other.state || maybe_clean != other.maybe_clean) return 0;
@@ -158,13 +159,15 @@
       if (must_wait != other.must_wait || may_wait != other.may_wait) return 0;
       if (deps.size() != other.deps.size()) return 0;
       foreach (deps[i]) if (deps[i] != other.deps[i]) return 0;
+      if (passed.size() != other.passed.size()) return 0;
+      foreach (passed[i]) if (passed[i] != other.passed[i]) return 0;
       return 1;
     endfunction
 
     function string show();
-      return $sformatf("state %0d%s sectors %h..%h wait %0d/%0d deps %0d",
+      return $sformatf("state %0d%s sectors %h..%h wait %0d/%0d deps %0d passed %0d",
                        state, maybe_clean ? " or 2" : "", sector_min, sector_max,
-                       must_wait, may_wait, deps.size());
+                       must_wait, may_wait, deps.size(), passed.size());
     endfunction
   endclass
 
@@ -347,7 +350,7 @@
     endfunction
 
     // Snoop lookup
-    function void snoop(int id, logic [8:0] line_tag, bit invalidating);
+    function void snoop(int id, logic [8:0] line_tag, bit invalidating, logic [1:0] need);
       snoop_expect expect_rsp;
       bit   hit;
       int   own;
@@ -362,9 +365,13 @@
       expect_rsp.sector_min  = '0;
       expect_rsp.sector_max  = '0;
 
+      // A shared snoop may pass a writeback whose sector bits miss its
+      // sector. Whether an older snoop of the line waits on that writeback is
+      // left to the line order check, which answers this snoop after it.
       foreach (wbs[i]) begin
         if (wbs[i].tag == line_tag && !entry_freed(wbs[i], key)) begin
-          expect_rsp.deps.push_back(wbs[i].seq);
+          if (!invalidating && !wbs[i].sector[need]) expect_rsp.passed.push_back(wbs[i].seq);
+          else expect_rsp.deps.push_back(wbs[i].seq);
           expect_rsp.sector_max |= wbs[i].sector;
         end
       end
@@ -390,7 +397,7 @@
       expect_rsp.own_seq     = own;
       expect_rsp.sector_max |= expect_rsp.sector_min;
       expect_rsp.must_wait   = own >= 0;
-      expect_rsp.may_wait    = expect_rsp.deps.size() > 0;
+      expect_rsp.may_wait    = expect_rsp.deps.size() + expect_rsp.passed.size() > 0;
       snoops[id] = expect_rsp;
     endfunction
 
@@ -549,9 +556,9 @@
       return flags;
     endfunction
 
-    function void snoop(int id, logic [8:0] line_tag, bit invalidating);
+    function void snoop(int id, logic [8:0] line_tag, bit invalidating, logic [1:0] need);
       touch();
-      foreach (cands[i]) cands[i].snoop(id, line_tag, invalidating);
+      foreach (cands[i]) cands[i].snoop(id, line_tag, invalidating, need);
       dedupe();
     endfunction
 
