// ---------------------------------------------------------------------------
// ot_order_tb.sv    Self-checking testbench of ot_order at its ports
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ot_order_tb;
  import ot_tb_pkg::rng_seed;
  import ot_tb_pkg::rnd;
  import ot_tb_pkg::chance;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string test_name = "random";
  int    seed      = 1;
  real   period_ns = 1.25;

  initial begin
    string text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    rng_seed(seed);
  end

  localparam int BANKS         = 4;
  localparam int ENTRIES       = 48;
  localparam int ROWS          = 24;
  localparam int RESET_CYCLES  = 16;
  localparam int LINES_PER_BANK = 6;

  localparam logic [1:0] KIND_LOOKUP  = 2'd0;
  localparam logic [1:0] KIND_ALLOC   = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;
  localparam logic [1:0] KIND_FLUSH   = 2'd3;

  // ==========================================================================
  // Clock and design
  // ==========================================================================
  logic clk = 1'b0;

  initial begin
    #(0.001);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic        rst            = 1'b1;
  logic [3:0]  scan_out;
  logic [3:0]  evt_valid      = '0;
  logic [3:0]  evt_ready;
  logic [7:0]  evt_kind       = '0;
  logic [71:0] evt_line       = '0;
  logic [3:0]  evt_wb         = '0;
  logic [23:0] evt_id         = '0;
  logic [15:0] evt_sector     = '0;
  logic [3:0]  evt_release    = '0;
  logic [47:0] evt_snp_id     = '0;
  logic [3:0]  evt_snp_inv    = '0;
  logic [7:0]  evt_snp_sector = '0;
  logic [7:0]  evt_state      = '0;
  logic [3:0]  gnt_valid;
  logic [3:0]  gnt_ready      = '0;
  logic [23:0] gnt_id;
  logic [3:0]  ntc_valid;
  logic [3:0]  ntc_ready      = '0;
  logic [71:0] ntc_line;
  logic        cpl_valid      = 1'b0;
  logic        cpl_ready;
  logic [5:0]  cpl_id         = '0;
  logic        rsp_valid;
  logic        rsp_ready      = 1'b0;
  logic [19:0] rsp_data;
  logic        rel_done;
  logic        flush_done;
  logic        err_cpl;
  logic [5:0]  pwt_used;
  logic [4:0]  cq_used;

  ot_order dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_kind       (evt_kind),
    .evt_line       (evt_line),
    .evt_wb         (evt_wb),
    .evt_id         (evt_id),
    .evt_sector     (evt_sector),
    .evt_release    (evt_release),
    .evt_snp_id     (evt_snp_id),
    .evt_snp_inv    (evt_snp_inv),
    .evt_snp_sector (evt_snp_sector),
    .evt_state      (evt_state),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready),
    .gnt_id         (gnt_id),
    .ntc_valid      (ntc_valid),
    .ntc_ready      (ntc_ready),
    .ntc_line       (ntc_line),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_id         (cpl_id),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rel_done       (rel_done),
    .flush_done     (flush_done),
    .err_cpl        (err_cpl),
    .pwt_used       (pwt_used),
    .cq_used        (cq_used)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int cycle      = 0;
  int fail_count = 0;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= 20) $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================
  // A cycle field is -1 until its handshake or pulse is seen at the ports
  class wb_record;
    int  bank;
    int  line;
    int  id;
    int  sector;
    bit  release_wb;
    bit  parked;
    int  due;
    int  handshake = -1;
    int  taken     = -1;
    int  completed = -1;
    int  noticed   = -1;

    // First completed cycle
    function int done_cycle();
      if (completed < 0 || taken < 0) return -1;
      return (completed >= taken ? completed : taken - 1) + 2;
    endfunction

    // Matched by a search in cycle t
    function bit surely_matched(int t);
      int done;
      done = done_cycle();
      if (done < 0 || t <= done) return 1'b1;
      return release_wb && (noticed < 0 || t <= noticed + 2);
    endfunction

    function bit closed();
      return completed >= 0 && (!release_wb || noticed >= 0);
    endfunction
  endclass

  class lookup_record;
    int       snp_id;
    int       bank;
    int       line;
    int       state;
    wb_record own;
    int       handshake = -1;
    int       taken     = -1;
    int       shown     = -1;
    int       answered  = -1;
    bit       must_wait;
    bit       must_not_wait;
    int       must_sectors;
    int       may_sectors;
    wb_record older[$];
  endclass

  class event_item;
    logic [1:0]   kind;
    int           line;
    int           sector;
    bit           release_wb;
    bit           with_wb;
    bit           parked;
    int           state;
    bit           snp_inv;
    int           snp_sector;
    int           snp_id;
    wb_record     wb;
    lookup_record lookup;
  endclass

  // ==========================================================================
  // Model state
  // ==========================================================================
  wb_record     all_wbs[$];
  wb_record     counted_wbs[$];
  lookup_record open_lookups[int];
  wb_record     line_wbs[int][$];
  lookup_record line_lookups[int][$];
  lookup_record line_history[int][$];
  wb_record     id_wb[ENTRIES];
  int           reserved[BANKS];
  int           reserved_by[ENTRIES];

  event_item    bank_q[BANKS][$];
  event_item    presented[BANKS];
  event_item    in_register[BANKS];
  int           register_since[BANKS];
  int           rr_last = BANKS - 1;

  // Completion host
  wb_record     cpl_q[$];
  bit           cpl_cur_valid = 1'b0;
  wb_record     cpl_cur;
  int           cpl_cur_stray = -1;
  int           strays_sent   = 0;
  int           strays_seen   = 0;

  // Walk-done tracking
  int           release_takes = 0;
  int           flush_takes   = 0;
  bit           release_open  = 1'b0;
  int           release_take4 = -1;
  wb_record     release_set[$];
  int           releases_done = 0;
  bit           flush_open    = 1'b0;
  int           flushes_done  = 0;

  // Output protocol
  bit           rsp_waiting   = 1'b0;
  logic [19:0]  rsp_hold      = '0;
  int           rsp_first     = 0;
  bit           ntc_waiting[BANKS];
  logic [17:0]  ntc_hold[BANKS];
  bit           gnt_waiting[BANKS];
  logic [5:0]   gnt_hold[BANKS];

  // Reset
  int           reset_left    = RESET_CYCLES;
  bit           rst_seen[3]   = '{1'b0, 1'b0, 1'b0};
  bit           in_reset      = 1'b1;
  bit           live_last     = 1'b0;
  bit           stray_across  = 1'b0;

  // Traffic settings
  bit           gen_events    = 1'b0;
  int           lookup_pct    = 60;
  int           own_wb_pct    = 40;
  int           release_pct   = 30;
  int           park_pct      = 0;
  int           stray_pct     = 0;
  int           cpl_min       = 1;
  int           cpl_max       = 40;
  int           rsp_pct       = 100;
  int           ntc_pct       = 100;
  int           gnt_pct       = 100;
  int           evt_gap_pct   = 0;
  bit           rsp_hold_low  = 1'b0;
  bit           hold_parked   = 1'b1;
  bit [3:0]     ntc_hold_low  = '0;
  int           line_base     = 0;

  int           next_snp_id   = 0;
  int           last_progress = 0;
  int           lookups_done  = 0;
  int           notices_done  = 0;

  function automatic int line_key(int bank, int line);
    return bank * 262144 + line;
  endfunction

  function automatic void model_reset();
    all_wbs.delete();
    counted_wbs.delete();
    open_lookups.delete();
    line_wbs.delete();
    line_lookups.delete();
    line_history.delete();
    cpl_q.delete();
    for (int e = 0; e < ENTRIES; e++) begin
      id_wb[e]       = null;
      reserved_by[e] = -1;
    end
    for (int b = 0; b < BANKS; b++) begin
      reserved[b]       = -1;
      presented[b]      = null;
      in_register[b]    = null;
      ntc_waiting[b]    = 1'b0;
      gnt_waiting[b]    = 1'b0;
      bank_q[b].delete();
    end
    rr_last       = BANKS - 1;
    cpl_cur_valid = 1'b0;
    release_takes = 0;
    flush_takes   = 0;
    release_open  = 1'b0;
    flush_open    = 1'b0;
    release_set.delete();
    rsp_waiting   = 1'b0;
    strays_sent   = 0;
    strays_seen   = 0;
  endfunction

  // ==========================================================================
  // Event sources
  // ==========================================================================
  function automatic bit id_presented(int id);
    for (int b = 0; b < BANKS; b++) begin
      if (presented[b] != null && presented[b].kind == KIND_LOOKUP && presented[b].snp_id == id) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int take_snp_id();
    for (int tries = 0; tries < 4096; tries++) begin
      int id;
      id          = next_snp_id;
      next_snp_id = (next_snp_id + 1) % 4096;
      if (!open_lookups.exists(id) && !id_presented(id)) return id;
    end
    fail("no free snoop identifier");
    return 0;
  endfunction

  function automatic event_item new_item(logic [1:0] kind, int line);
    event_item item;
    item            = new();
    item.kind       = kind;
    item.line       = line;
    item.sector     = int'(rnd(16));
    item.state      = int'(rnd(4));
    item.snp_inv    = chance(40);
    item.snp_sector = int'(rnd(4));
    return item;
  endfunction

  function automatic void queue_lookup(int bank, int line, bit with_wb, bit parked = 1'b0);
    event_item item;
    item         = new_item(KIND_LOOKUP, line);
    item.with_wb = with_wb;
    item.parked  = parked;
    bank_q[bank].push_back(item);
  endfunction

  function automatic void queue_alloc(int bank, int line, bit release_wb, bit parked = 1'b0);
    event_item item;
    item            = new_item(KIND_ALLOC, line);
    item.with_wb    = 1'b1;
    item.release_wb = release_wb;
    item.parked     = parked;
    bank_q[bank].push_back(item);
  endfunction

  function automatic void queue_walk_done(int bank, logic [1:0] kind);
    bank_q[bank].push_back(new_item(kind, 0));
  endfunction

  // Notices name only the line, so the bench keeps one release writeback
  // of a line open at a time and can tell which entry each notice closes.
  function automatic bit release_open_on(int bank, int line);
    int key;
    key = line_key(bank, line);
    if (line_wbs.exists(key)) foreach (line_wbs[key][i]) if (line_wbs[key][i].release_wb && !line_wbs[key][i].closed()) return 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (presented[b] != null && b == bank && presented[b].line == line && presented[b].release_wb) return 1'b1;
      foreach (bank_q[b][i]) if (b == bank && bank_q[b][i].line == line && bank_q[b][i].release_wb) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic event_item random_item(int bank);
    int line;
    line = line_base + int'(rnd(LINES_PER_BANK)) * 4 + bank;
    if (chance(lookup_pct)) begin
      event_item item;
      item         = new_item(KIND_LOOKUP, line);
      item.with_wb = chance(own_wb_pct);
      item.parked  = item.with_wb && chance(park_pct);
      return item;
    end else begin
      event_item item;
      item            = new_item(KIND_ALLOC, line);
      item.with_wb    = 1'b1;
      item.release_wb = chance(release_pct) && !release_open_on(bank, line);
      item.parked     = chance(park_pct);
      return item;
    end
  endfunction

  // Next item of a bank
  function automatic void offer(int bank);
    event_item item;
    if (presented[bank] != null) return;
    if (bank_q[bank].size() == 0 && gen_events && !chance(evt_gap_pct)) bank_q[bank].push_back(random_item(bank));
    if (bank_q[bank].size() == 0) return;
    item = bank_q[bank][0];
    if (item.with_wb && reserved[bank] < 0) return;
    void'(bank_q[bank].pop_front());
    if (item.kind == KIND_LOOKUP) item.snp_id = take_snp_id();
    presented[bank] = item;
  endfunction

  // ==========================================================================
  // Model updates at the ports
  // ==========================================================================
  function automatic void accept_event(int bank, event_item item, int here);
    int key;
    key = line_key(bank, item.line);
    if (item.with_wb) begin
      wb_record w;
      w            = new();
      w.bank       = bank;
      w.line       = item.line;
      w.id         = reserved[bank];
      w.sector     = item.sector;
      w.release_wb = item.release_wb;
      w.parked     = item.parked;
      w.handshake  = here;
      w.due        = here + cpl_min + int'(rnd(cpl_max - cpl_min + 1));
      reserved_by[w.id] = -1;
      reserved[bank]    = -1;
      if (id_wb[w.id] != null && !id_wb[w.id].closed()) fail($sformatf("identifier %0d used while still open", w.id));
      id_wb[w.id] = w;
      item.wb     = w;
      all_wbs.push_back(w);
      counted_wbs.push_back(w);
      cpl_q.push_back(w);
    end
    if (item.kind == KIND_LOOKUP) begin
      lookup_record l;
      l           = new();
      l.snp_id    = item.snp_id;
      l.bank      = bank;
      l.line      = item.line;
      l.state     = item.state;
      l.own       = item.wb;
      l.handshake = here;
      foreach (line_wbs[key][i]) l.older.push_back(line_wbs[key][i]);
      open_lookups[l.snp_id] = l;
      line_lookups[key].push_back(l);
      line_history[key].push_back(l);
      item.lookup = l;
    end
    if (item.with_wb) line_wbs[key].push_back(item.wb);
  endfunction

  // The search runs in the take cycle t, but no completed entry of the bank
  // is freed while the lookup waits in its input register, so the decision
  // uses the table as it was in the lookup's first cycle there.
  function automatic void decide_lookup(lookup_record l, int t);
    bit all_free;
    int key;
    int arrived;
    key             = line_key(l.bank, l.line);
    arrived         = l.handshake + 1;
    l.taken         = t;
    l.must_wait     = l.own != null;
    l.must_sectors  = l.own != null ? l.own.sector : 0;
    l.may_sectors   = l.must_sectors;
    all_free        = l.own == null;
    foreach (l.older[i]) begin
      wb_record w;
      bit       free;
      w    = l.older[i];
      free = w.closed() && arrived >= w.done_cycle() + 3 + 2 && (!w.release_wb || arrived >= w.noticed + 3 + 2);
      // Rows of older lookups of the line keep the entry until they are answered
      foreach (line_history[key][j]) begin
        lookup_record other;
        other = line_history[key][j];
        if (other != l && other.taken >= 0 && other.taken < arrived && other.taken >= w.taken &&
            (other.shown < 0 || arrived < other.shown + 2)) free = 1'b0;
      end
      if (w.surely_matched(arrived)) begin
        l.must_wait    = 1'b1;
        l.must_sectors = l.must_sectors | w.sector;
      end
      if (!free) begin
        l.may_sectors = l.may_sectors | w.sector;
        all_free      = 1'b0;
      end
    end
    l.must_not_wait = all_free;
  endfunction

  function automatic void check_response(logic [19:0] data, int first, int here);
    lookup_record l;
    int id;
    int key;
    id = data[11:0];
    if (!open_lookups.exists(id)) begin
      fail($sformatf("response %h for no open lookup", data));
      return;
    end
    l = open_lookups[id];
    open_lookups.delete(id);
    l.answered = here;
    key = line_key(l.bank, l.line);
    if (line_lookups[key].size() == 0 || line_lookups[key][0] != l) begin
      fail($sformatf("response %h for bank %0d line %h out of line order", data, l.bank, l.line));
      foreach (line_lookups[key][i]) if (line_lookups[key][i] == l) line_lookups[key].delete(i);
    end else begin
      void'(line_lookups[key].pop_front());
    end
    if (l.taken < 0) fail($sformatf("response %h before its event was taken", data));
    if (data[19]) fail($sformatf("response %h has the error bit set", data));
    if (data[13:12] != 2'(l.state)) fail($sformatf("response %h state %0d, the lookup found %0d", data, data[13:12], l.state));
    if (l.own != null && (l.own.completed < 0 || l.own.completed >= first)) begin
      fail($sformatf("response %h presented before its own writeback (id %0d) completed", data, l.own.id));
    end
    foreach (l.older[i]) begin
      if (l.older[i].completed < 0 || l.older[i].completed >= first) begin
        fail($sformatf("response %h presented before writeback id %0d of its line completed", data, l.older[i].id));
      end
    end
    if (data[18]) begin
      if (l.must_not_wait) fail($sformatf("response %h waited with no writeback of its line in the table", data));
      if ((4'(l.must_sectors) & ~data[17:14]) != 0 || (data[17:14] & ~4'(l.may_sectors)) != 0) begin
        fail($sformatf("response %h sectors %b, expected at least %b and at most %b", data, data[17:14],
                       4'(l.must_sectors), 4'(l.may_sectors)));
      end
    end else begin
      if (l.must_wait) fail($sformatf("response %h did not wait for a writeback of its line", data));
      if (data[17:14] != 0) fail($sformatf("response %h reports sectors without waiting", data));
    end
    lookups_done++;
  endfunction

  function automatic void check_notice(int bank, logic [17:0] line, int here);
    wb_record found;
    found = null;
    foreach (all_wbs[i]) begin
      wb_record w;
      w = all_wbs[i];
      if (w.bank == bank && w.release_wb && w.completed >= 0 && w.noticed < 0 && 18'(w.line) == line &&
          (found == null || w.id < found.id)) found = w;
    end
    if (found == null) begin
      fail($sformatf("notice to bank %0d for line %h with no completed release writeback", bank, line));
      return;
    end
    found.noticed = here;
    notices_done++;
  endfunction

  function automatic void check_grant(int bank, int id);
    if (id >= ENTRIES) fail($sformatf("grant of identifier %0d beyond the table", id));
    else if (reserved[bank] >= 0) fail($sformatf("grant of %0d to bank %0d, which holds %0d", id, bank, reserved[bank]));
    else if (reserved_by[id] >= 0) fail($sformatf("identifier %0d granted to bank %0d while bank %0d holds it", id, bank, reserved_by[id]));
    else if (id_wb[id] != null && !id_wb[id].closed()) fail($sformatf("identifier %0d granted while its writeback is open", id));
    else begin
      reserved[bank]  = id;
      reserved_by[id] = bank;
    end
  endfunction

  // Completion or stray
  function automatic void complete(int id, int here);
    if (id_wb[id] != null && id_wb[id].completed < 0 && id_wb[id].handshake >= 0 && id_wb[id].handshake < here) begin
      id_wb[id].completed = here;
    end else begin
      strays_sent++;
    end
  endfunction

  // Release wait set
  function automatic void release_armed(int t);
    release_set.delete();
    foreach (all_wbs[i]) begin
      wb_record w;
      w = all_wbs[i];
      if (w.taken >= 0 && w.taken < t && (w.done_cycle() < 0 || t < w.done_cycle() ||
          (w.release_wb && (w.noticed < 0 || t <= w.noticed + 1)))) begin
        release_set.push_back(w);
      end
    end
    release_open  = 1'b1;
    release_take4 = t;
  endfunction

  function automatic void release_finished(int here);
    int latest;
    latest = release_take4;
    if (!release_open) begin
      fail("rel_done with no release walk done");
      return;
    end
    foreach (release_set[i]) begin
      wb_record w;
      int leave;
      w = release_set[i];
      if (!w.closed()) begin
        fail($sformatf("rel_done while writeback id %0d of the release set is open", w.id));
        continue;
      end
      // Cycle the entry leaves the set
      leave = w.release_wb ? w.noticed + 2 : w.done_cycle();
      if (here <= leave) fail($sformatf("rel_done before writeback id %0d of the release set closed", w.id));
      if (leave > latest) latest = leave;
    end
    if (here > latest + 6) fail($sformatf("rel_done %0d cycles after its last writeback closed", here - latest));
    release_open = 1'b0;
    releases_done++;
  endfunction

  function automatic void flush_finished(int here);
    if (!flush_open) begin
      fail("flush_done with no flush walk done");
      return;
    end
    foreach (all_wbs[i]) begin
      wb_record w;
      w = all_wbs[i];
      if (w.taken >= 0 && w.taken < here - 1) begin
        if (!w.closed()) fail($sformatf("flush_done while writeback id %0d is open", w.id));
        else if (w.done_cycle() + 2 > here || (w.release_wb && w.noticed + 4 > here)) begin
          fail($sformatf("flush_done in the cycle writeback id %0d left the table", w.id));
        end
      end
    end
    flush_open = 1'b0;
    flushes_done++;
  endfunction

  // A writeback is counted in pwt_used from its first cycle in the input
  // register, and pwt_used shows the count of the cycle before. The bench
  // cannot tell the cycle in which a completed entry is freed, so this checks
  // only the count of writebacks surely in the table.
  function automatic void check_occupancy(int here);
    int least;
    least = 0;
    for (int i = counted_wbs.size() - 1; i >= 0; i--) begin
      wb_record w;
      w = counted_wbs[i];
      if (!w.surely_matched(here - 1)) counted_wbs.delete(i);
      else if (w.handshake < here - 1) least++;
    end
    if (int'(pwt_used) < least) fail($sformatf("pwt_used %0d, expected at least %0d", pwt_used, least));
  endfunction

  // Takes of the input registers, from the rise of evt_ready that follows
  function automatic void find_takes(int here);
    int taken_bank;
    int t;
    bit any_other;
    t          = here - 1;
    taken_bank = -1;
    for (int b = 0; b < BANKS; b++) begin
      if (in_register[b] != null && register_since[b] <= t && evt_ready[b] === 1'b1) begin
        if (taken_bank >= 0) fail($sformatf("banks %0d and %0d taken in one cycle", taken_bank, b));
        taken_bank = b;
      end
    end

    // Round robin over the banks, for events that never wait
    if (taken_bank >= 0) begin
      for (int step = 1; step < BANKS; step++) begin
        int b;
        b = (rr_last + step) % BANKS;
        if (b == taken_bank) break;
        if (in_register[b] != null && register_since[b] <= t && in_register[b].kind != KIND_LOOKUP) begin
          fail($sformatf("bank %0d taken after bank %0d, ahead of bank %0d, out of round-robin order", taken_bank, rr_last, b));
        end
      end
    end else begin
      any_other = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (in_register[b] != null && register_since[b] <= t && in_register[b].kind != KIND_LOOKUP) any_other = 1'b1;
      end
      if (any_other) fail("an event that never waits was not taken");
    end

    if (taken_bank >= 0) begin
      event_item item;
      item    = in_register[taken_bank];
      rr_last = taken_bank;
      in_register[taken_bank] = null;
      if (item.wb != null) item.wb.taken = t;
      if (item.lookup != null) decide_lookup(item.lookup, t);
      if (item.kind == KIND_RELEASE) begin
        release_takes++;
        if (release_takes % 4 == 0) release_armed(t);
      end
      if (item.kind == KIND_FLUSH) begin
        flush_takes++;
        if (flush_takes % 4 == 0) flush_open = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Clock engine
  // ==========================================================================
  always @(posedge clk) begin : engine
    int here;
    bit evt_hs[BANKS];
    bit gnt_hs[BANKS];
    bit ntc_hs[BANKS];
    bit rsp_hs;
    bit cpl_hs;
    bit live;

    cycle = cycle + 1;
    here  = cycle;

    // Reset sequencing
    rst_seen[2] = rst_seen[1];
    rst_seen[1] = rst_seen[0];
    rst_seen[0] = rst;
    if (rst_seen[2]) begin
      if (evt_ready !== 4'b0) fail($sformatf("evt_ready %b during reset", evt_ready));
      if (gnt_valid !== 4'b0) fail($sformatf("gnt_valid %b during reset", gnt_valid));
      if (ntc_valid !== 4'b0) fail($sformatf("ntc_valid %b during reset", ntc_valid));
      if (cpl_ready !== 1'b0) fail("cpl_ready high during reset");
      if (rsp_valid !== 1'b0) fail("rsp_valid high during reset");
      if (rel_done !== 1'b0 || flush_done !== 1'b0 || err_cpl !== 1'b0) fail("status pulse during reset");
      if (pwt_used !== 6'd0 || cq_used !== 5'd0) fail("occupancy not zero during reset");
    end
    if (!rst_seen[2] && $isunknown({evt_ready, gnt_valid, ntc_valid, cpl_ready, rsp_valid, rel_done, flush_done, err_cpl})) begin
      fail("control output unknown");
    end
    live = !rst_seen[0] && !rst_seen[1] && !rst_seen[2] && here > 3;

    // Handshakes seen in this cycle
    rsp_hs = live && rsp_valid === 1'b1 && rsp_ready;
    cpl_hs = !rst_seen[0] && cpl_valid && cpl_ready === 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      evt_hs[b] = live && evt_valid[b] && evt_ready[b] === 1'b1;
      gnt_hs[b] = live && gnt_valid[b] === 1'b1 && gnt_ready[b];
      ntc_hs[b] = live && ntc_valid[b] === 1'b1 && ntc_ready[b];
    end

    // Output stability while waiting
    if (live) begin
      if (rsp_waiting && (rsp_valid !== 1'b1 || rsp_data !== rsp_hold)) fail("response changed or dropped while waiting");
      for (int b = 0; b < BANKS; b++) begin
        if (ntc_waiting[b] && (ntc_valid[b] !== 1'b1 || ntc_line[18*b +: 18] !== ntc_hold[b])) begin
          fail($sformatf("notice to bank %0d changed or dropped while waiting", b));
        end
        if (gnt_waiting[b] && (gnt_valid[b] !== 1'b1 || gnt_id[6*b +: 6] !== gnt_hold[b])) begin
          fail($sformatf("grant to bank %0d changed or dropped while waiting", b));
        end
        if (gnt_valid[b] === 1'b1 && reserved[b] >= 0) fail($sformatf("grant offered to bank %0d, which holds %0d", b, reserved[b]));
      end
      if (rsp_valid === 1'b1 && !rsp_waiting) begin
        rsp_first = here;
        rsp_hold  = rsp_data;
        if (open_lookups.exists(int'(rsp_data[11:0]))) open_lookups[int'(rsp_data[11:0])].shown = here;
      end
      rsp_waiting = rsp_valid === 1'b1 && !rsp_hs;
      for (int b = 0; b < BANKS; b++) begin
        ntc_waiting[b] = ntc_valid[b] === 1'b1 && !ntc_hs[b];
        ntc_hold[b]    = ntc_line[18*b +: 18];
        gnt_waiting[b] = gnt_valid[b] === 1'b1 && !gnt_hs[b];
        gnt_hold[b]    = gnt_id[6*b +: 6];
      end
    end

    // Scoreboard
    if (live) begin
      find_takes(here);
      for (int b = 0; b < BANKS; b++) begin
        if (gnt_hs[b]) check_grant(b, int'(gnt_id[6*b +: 6]));
        if (evt_hs[b]) begin
          accept_event(b, presented[b], here);
          in_register[b]    = presented[b];
          register_since[b] = here + 1;
          presented[b]      = null;
          last_progress     = here;
        end
        if (ntc_hs[b]) begin
          check_notice(b, ntc_line[18*b +: 18], here);
          last_progress = here;
        end
      end
      if (rsp_hs) begin
        check_response(rsp_data, rsp_first, here);
        last_progress = here;
      end
      if (rel_done === 1'b1) release_finished(here);
      if (flush_done === 1'b1) flush_finished(here);
      if (err_cpl === 1'b1) strays_seen++;
      check_occupancy(here);
    end
    if (cpl_hs) begin
      if (cpl_cur_stray >= 0) strays_sent++;
      else complete(cpl_cur.id, here);
      cpl_cur_valid = 1'b0;
      last_progress = here;
    end

    // Readies come back in the second cycle after rst falls, because the
    // partition registers its reset once more
    if (live && !live_last) begin
      if (cpl_ready !== 1'b1) fail("cpl_ready low in the second cycle after reset");
      if (evt_ready !== 4'hF) fail($sformatf("evt_ready %b in the second cycle after reset", evt_ready));
    end
    live_last = live;

    // Drivers
    if (reset_left > 0) begin
      reset_left--;
      rst       <= 1'b1;
      evt_valid <= '0;
      gnt_ready <= '0;
      ntc_ready <= '0;
      rsp_ready <= 1'b0;
      if (!in_reset) begin
        model_reset();
        cpl_cur_valid = stray_across;
        cpl_cur_stray = 40 + int'(rnd(8));
      end
      in_reset = 1'b1;
    end else begin
      rst <= 1'b0;
      if (in_reset && live) in_reset = 1'b0;
    end

    if (reset_left == 0 && !in_reset) begin
      for (int b = 0; b < BANKS; b++) begin
        offer(b);
        if (presented[b] != null) begin
          event_item item;
          item = presented[b];
          evt_valid[b]               <= 1'b1;
          evt_kind[2*b +: 2]         <= item.kind;
          evt_line[18*b +: 18]       <= 18'(item.line);
          evt_wb[b]                  <= item.with_wb;
          evt_id[6*b +: 6]           <= item.with_wb ? 6'(reserved[b]) : 6'(rnd(64));
          evt_sector[4*b +: 4]       <= 4'(item.sector);
          evt_release[b]             <= item.release_wb;
          evt_snp_id[12*b +: 12]     <= 12'(item.snp_id);
          evt_snp_inv[b]             <= item.snp_inv;
          evt_snp_sector[2*b +: 2]   <= 2'(item.snp_sector);
          evt_state[2*b +: 2]        <= 2'(item.state);
        end else begin
          evt_valid[b] <= 1'b0;
        end
        gnt_ready[b] <= chance(gnt_pct);
        ntc_ready[b] <= !ntc_hold_low[b] && chance(ntc_pct);
      end
      rsp_ready <= !rsp_hold_low && chance(rsp_pct);

      // Completions, earliest due first
      if (!cpl_cur_valid) begin
        int best;
        best = -1;
        foreach (cpl_q[i]) begin
          if (cpl_q[i].handshake < here && cpl_q[i].due <= here && !(cpl_q[i].parked && hold_parked) &&
              (best < 0 || cpl_q[i].due < cpl_q[best].due)) best = i;
        end
        if (stray_pct > 0 && chance(stray_pct)) begin
          cpl_cur_stray = int'(rnd(64));
          // A completion while the entry's event still waits in the input
          // register is taken as the writeback's own, however many arrive
          if (cpl_cur_stray < ENTRIES && (reserved_by[cpl_cur_stray] >= 0 ||
              (id_wb[cpl_cur_stray] != null && (id_wb[cpl_cur_stray].completed < 0 || id_wb[cpl_cur_stray].taken < 0)))) begin
            cpl_cur_stray = -1;
          end
          else cpl_cur_valid = 1'b1;
        end
        if (!cpl_cur_valid && best >= 0) begin
          cpl_cur       = cpl_q[best];
          cpl_cur_stray = -1;
          cpl_cur_valid = 1'b1;
          cpl_q.delete(best);
        end
      end
    end
    cpl_valid <= cpl_cur_valid;
    cpl_id    <= !cpl_cur_valid ? 6'd0 : cpl_cur_stray >= 0 ? 6'(cpl_cur_stray) : 6'(cpl_cur.id);

    // Watchdog
    if (!in_reset && here - last_progress > 4000 && busy()) begin
      fail("no progress for 4000 cycles");
      show_open();
      $display("BENCH FAIL: %0d errors, stopped by the progress watchdog", fail_count);
      $finish;
    end
  end

  function automatic bit busy();
    if (open_lookups.size() > 0 || cpl_q.size() > 0 || cpl_cur_valid) return 1'b1;
    for (int b = 0; b < BANKS; b++) if (presented[b] != null || bank_q[b].size() > 0) return 1'b1;
    foreach (all_wbs[i]) if (!all_wbs[i].closed()) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void show_open();
    int shown;
    shown = 0;
    foreach (open_lookups[id]) begin
      if (shown < 6) $display("  open lookup %h bank %0d line %h taken %0d", id, open_lookups[id].bank,
                              open_lookups[id].line, open_lookups[id].taken);
      shown++;
    end
    foreach (all_wbs[i]) begin
      if (!all_wbs[i].closed() && shown < 12) begin
        $display("  open writeback id %0d bank %0d line %h completed %0d noticed %0d", all_wbs[i].id,
                 all_wbs[i].bank, all_wbs[i].line, all_wbs[i].completed, all_wbs[i].noticed);
        shown++;
      end
    end
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_reset();
    reset_left = RESET_CYCLES;
    while (reset_left > 0 || in_reset) @(posedge clk);
  endtask

  // Ports quiet
  task automatic wait_quiet(bit parked_ok = 1'b0, int limit = 20000);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 16) begin
      bit idle;
      @(posedge clk);
      waited++;
      idle = open_lookups.size() == 0 && !cpl_cur_valid && rsp_valid !== 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (presented[b] != null || bank_q[b].size() > 0 || in_register[b] != null || ntc_valid[b] === 1'b1) idle = 1'b0;
      end
      foreach (cpl_q[i]) if (!(parked_ok && cpl_q[i].parked && hold_parked)) idle = 1'b0;
      if (!parked_ok) foreach (all_wbs[i]) if (!all_wbs[i].closed()) idle = 1'b0;
      calm = idle ? calm + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles", limit));
        show_open();
        return;
      end
    end
  endtask

  // Occupancy and stray count
  task automatic check_quiet(string where);
    int open_entries;
    open_entries = 0;
    foreach (all_wbs[i]) if (!all_wbs[i].closed()) open_entries++;
    if (open_lookups.size() == 0) begin
      if (pwt_used !== 6'(open_entries)) fail($sformatf("pwt_used %0d %s, expected %0d", pwt_used, where, open_entries));
      if (cq_used !== 5'd0) fail($sformatf("cq_used %0d %s, expected 0", cq_used, where));
    end
    if (strays_seen != strays_sent) fail($sformatf("%0d err_cpl pulses %s for %0d stray completions", strays_seen, where, strays_sent));
  endtask

  task automatic unpark_all();
    foreach (cpl_q[i]) cpl_q[i].parked = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (presented[b] != null) presented[b].parked = 1'b0;
      foreach (bank_q[b][i]) bank_q[b][i].parked = 1'b0;
    end
  endtask

  task automatic unpark_id(int id);
    foreach (cpl_q[i]) if (cpl_q[i].id == id) cpl_q[i].parked = 1'b0;
  endtask

  task automatic wait_reserved(int bank, int limit = 200);
    int waited;
    waited = 0;
    while (reserved[bank] < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (reserved[bank] < 0) fail($sformatf("bank %0d got no identifier", bank));
  endtask

  task automatic walk_done_all(logic [1:0] kind);
    for (int b = 0; b < BANKS; b++) queue_walk_done(b, kind);
  endtask

  task automatic wait_release_done(int limit = 5000);
    int waited;
    waited = 0;
    while ((release_open || release_takes % 4 != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (release_open || release_takes % 4 != 0) fail("release not done");
  endtask

  task automatic wait_flush_done(int limit = 5000);
    int waited;
    waited = 0;
    while ((flush_open || flush_takes % 4 != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (flush_open || flush_takes % 4 != 0) fail("flush not done");
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  task automatic test_random();
    rsp_pct     = 75;
    ntc_pct     = 60;
    gnt_pct     = 80;
    stray_pct   = 2;
    park_pct    = 8;
    for (int round = 0; round < 8; round++) begin
      line_base   = 64 * round;
      lookup_pct  = 40 + 10 * (round % 4);
      own_wb_pct  = 20 + 15 * (round % 3);
      cpl_min     = round % 2 ? 1 : 4;
      cpl_max     = round % 2 ? 12 : 60;
      evt_gap_pct = round % 3 == 0 ? 0 : 30;
      gen_events  = 1'b1;
      wait_cycles(600);

      // Release during traffic
      for (int b = 0; b < BANKS; b++) begin
        wait_cycles(int'(rnd(40)));
        queue_walk_done(b, KIND_RELEASE);
      end
      wait_cycles(300);
      if (round % 2) unpark_all();
      wait_release_done();

      // Response and notice stalls
      rsp_hold_low = round % 4 == 1;
      ntc_hold_low = round % 4 == 3 ? 4'b0101 : 4'b0000;
      wait_cycles(200);
      rsp_hold_low = 1'b0;
      ntc_hold_low = '0;
      gen_events   = 1'b0;
      unpark_all();
      wait_quiet();
      check_quiet($sformatf("after round %0d", round));
    end

    // Flush with writebacks still open
    stray_pct  = 0;
    gen_events = 1'b1;
    park_pct   = 30;
    wait_cycles(300);
    gen_events = 1'b0;
    walk_done_all(KIND_FLUSH);
    wait_cycles(200);
    unpark_all();
    wait_flush_done();
    wait_quiet();
    check_quiet("after the flush");
  endtask

  // ==========================================================================
  // Notice backlogs
  // ==========================================================================
  // A bank's notice channel is held low while a chosen set of its release
  // writebacks completes and is then opened, so that many entries wait for
  // it at once.
  int fresh_line = 4096;

  // With others_hold set, the other banks keep their identifiers unused, so
  // that every entry freed later returns to the chosen bank.
  task automatic fill_table(int bank, bit release_wb, bit others_hold = 1'b0);
    for (int i = 0; i < ENTRIES - BANKS + 1; i++) begin
      wait_reserved(bank);
      queue_alloc(bank, fresh_line + bank, release_wb, 1'b1);
      fresh_line += 4;
      while (presented[bank] != null || bank_q[bank].size() > 0) @(posedge clk);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (b != bank && !others_hold) begin
        wait_reserved(b);
        queue_alloc(b, fresh_line + b, release_wb, 1'b1);
      end
    end
    fresh_line += 4;
    wait_quiet(1'b1);
  endtask

  task automatic wait_closed(int id, bit noticed, int limit = 400);
    int waited;
    waited = 0;
    while ((id_wb[id] == null || id_wb[id].completed < 0 || (noticed && id_wb[id].noticed < 0)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("release writeback id %0d not %s", id, noticed ? "noticed" : "completed"));
  endtask

  // Every pair of the bank's entries waits for its notice channel together,
  // behind a third entry that holds the channel, so that the lowest-entry
  // choice sees each pair alone.
  task automatic pair_sweep(int bank);
    int mine[$];
    fill_table(bank, 1'b1, 1'b1);
    for (int e = 0; e < ENTRIES; e++) if (id_wb[e] != null && id_wb[e].bank == bank && !id_wb[e].closed()) mine.push_back(e);
    for (int i = 0; i < mine.size(); i++) begin
      for (int j = i + 1; j < mine.size(); j++) begin
        int trio[3];
        int top;
        top = mine.size() - 1;
        while (top == i || top == j) top--;
        trio[0] = mine[top];
        trio[1] = mine[i];
        trio[2] = mine[j];
        ntc_hold_low[bank] = 1'b1;
        foreach (trio[k]) begin
          unpark_id(trio[k]);
          wait_closed(trio[k], 1'b0);
          wait_cycles(k == 0 ? 3 : 1);
        end
        wait_cycles(2);
        ntc_hold_low[bank] = 1'b0;
        foreach (trio[k]) wait_closed(trio[k], 1'b1);
        foreach (trio[k]) begin
          wait_reserved(bank);
          queue_alloc(bank, fresh_line + bank, 1'b1, 1'b1);
          fresh_line += 4;
          while (presented[bank] != null || bank_q[bank].size() > 0) @(posedge clk);
        end
      end
    end
    unpark_all();
    wait_quiet();
    check_quiet($sformatf("after the pair sweep of bank %0d", bank));
  endtask

  task automatic backlog(int bank, int ids[$], int open_cycles);
    ntc_hold_low[bank] = 1'b1;
    foreach (ids[i]) begin
      unpark_id(ids[i]);
      wait_cycles(1 + int'(rnd(3)));
    end
    wait_cycles(20);
    ntc_hold_low[bank] = 1'b0;
    ntc_pct = 100;
    wait_cycles(open_cycles);
  endtask

  task automatic test_notices();
    int ids[$];
    cpl_min = 1;
    cpl_max = 2;
    ntc_pct = 100;
    pair_sweep(seed % BANKS);
    for (int pattern = 0; pattern < 10; pattern++) begin
      int bank;
      bank = pattern % BANKS;
      fill_table(bank, 1'b1);
      check_quiet($sformatf("with the table full, pattern %0d", pattern));
      ids.delete();
      case (pattern % 5)
        // Upper entries first, none of the lowest twelve
        0: begin
          for (int e = 44; e >= 20; e -= 8) ids.push_back(e);
          for (int e = 12; e < 20; e++) ids.push_back(e);
        end
        1: begin
          for (int e = 20; e < 48; e += 8) ids.push_back(e);
          for (int e = 19; e >= 12; e--) ids.push_back(e);
          for (int e = 36; e >= 21; e--) if (e % 8 != 4) ids.push_back(e);
        end
        2: for (int e = ENTRIES - 1; e >= 0; e--) ids.push_back(e);
        3: for (int e = 0; e < ENTRIES; e++) ids.push_back(e);
        default: begin
          for (int e = 0; e < ENTRIES; e++) ids.push_back(e);
          ids.shuffle();
        end
      endcase
      ntc_pct = pattern % 2 ? 50 : 100;
      backlog(bank, ids, 60);

      // A second backlog behind the first, then the rest
      ids.delete();
      for (int e = 0; e < ENTRIES; e++) ids.push_back(e);
      ids.shuffle();
      backlog((bank + 1) % BANKS, ids[0:11], 10);
      unpark_all();
      ntc_pct = 70;
      wait_quiet();
      check_quiet($sformatf("after notice pattern %0d", pattern));
    end

    // Every bank, two channels held
    fill_table(0, 1'b1);
    ntc_hold_low = 4'b0011;
    unpark_all();
    wait_cycles(200);
    ntc_hold_low = 4'b0000;
    wait_quiet();
    check_quiet("after notices of every bank");
  endtask

  // ==========================================================================
  // Resets in traffic
  // ==========================================================================
  task automatic test_resets();
    rsp_pct   = 80;
    ntc_pct   = 70;
    gnt_pct   = 90;
    park_pct  = 10;
    cpl_min   = 1;
    cpl_max   = 30;
    for (int round = 0; round < 12; round++) begin
      line_base  = 16 * round;
      gen_events = 1'b1;
      wait_cycles(100 + int'(rnd(300)));
      if (round % 3 == 0) queue_walk_done(round % BANKS, KIND_RELEASE);

      // With stray_across set, a stray completion is offered from the first
      // cycle of the reset and is taken when cpl_ready returns
      stray_across = round % 2;
      gen_events   = round % 4 == 1;
      pulse_reset();
      stray_across = 1'b0;
      gen_events   = 1'b0;
      while (cpl_cur_valid && cpl_cur_stray >= 0) @(posedge clk);
      if ((round % 2) && strays_sent != 1) fail("the completion offered across the reset was not taken once");
      unpark_all();
      wait_quiet();
      check_quiet($sformatf("after reset %0d", round));
    end
  endtask

  // ==========================================================================
  // Event order, early completions
  // ==========================================================================
  // Walk-done events from every bank at once, taken one a cycle in round
  // robin, then early completions: a lookup's writeback completes while
  // its event waits for room in the response stream, with the table held
  // up to a chosen identifier.
  task automatic early_round(int held);
    rsp_hold_low = 1'b1;
    for (int i = 0; i < 8; i++) queue_lookup(0, 500 + 4 * i, 1'b0);
    wait_cycles(40);
    for (int b = 1; b < BANKS; b++) queue_lookup(b, 600 + 4 * held + b, 1'b1);
    wait_cycles(40);
    rsp_hold_low = 1'b0;
    wait_cycles(40);
    rsp_hold_low = 1'b1;
    for (int b = 0; b < BANKS; b++) queue_lookup(b, 700 + 4 * held + b, 1'b0);
    for (int i = 0; i < 8; i++) queue_lookup(1, 800 + 4 * i + 1, 1'b0);
    wait_cycles(40);
    queue_lookup(0, 900 + 4 * held, 1'b1);
    for (int b = 2; b < BANKS; b++) queue_lookup(b, 900 + 4 * held + b, 1'b1);
    wait_cycles(40);
    rsp_hold_low = 1'b0;
    wait_quiet(1'b1);
  endtask

  task automatic test_order();
    rsp_pct = 100;
    ntc_pct = 100;
    gnt_pct = 100;
    for (int round = 0; round < 24; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (((round + b) % 5) != 0) begin
          for (int k = 0; k <= (round + b) % 3; k++) queue_walk_done(b, round % 2 ? KIND_RELEASE : KIND_FLUSH);
        end
      end
      wait_quiet();
    end
    while (release_takes % 4 != 0) begin
      queue_walk_done(0, KIND_RELEASE);
      wait_quiet();
    end
    while (flush_takes % 4 != 0) begin
      queue_walk_done(0, KIND_FLUSH);
      wait_quiet();
    end
    check_quiet("after walk-done events");

    cpl_min = 1;
    cpl_max = 3;
    for (int held = 0; held <= ENTRIES - BANKS; held += 4) begin
      for (int i = 0; i < held; i++) begin
        wait_reserved(i % BANKS);
        queue_alloc(i % BANKS, 300 + i, 1'b0, 1'b1);
        while (bank_q[i % BANKS].size() > 0 || presented[i % BANKS] != null) @(posedge clk);
      end
      wait_quiet(1'b1);
      check_quiet($sformatf("with %0d writebacks held", held));
      early_round(held);
      early_round(held + 1);
      check_quiet($sformatf("after early completions with %0d held", held));
      unpark_all();
      wait_quiet();
    end
    check_quiet("after early completions");
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  initial begin : run
    model_reset();
    #(0.5);
    $display("bench: ot_order test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    pulse_reset();
    wait_cycles(4);
    case (test_name)
      "random":  test_random();
      "notices": test_notices();
      "resets":  test_resets();
      "order":   test_order();
      default:   fail({"unknown test ", test_name});
    endcase
    wait_cycles(10);
    $display("ot_order %s: %0d lookups answered, %0d notices, %0d releases, %0d flushes, %0d strays, %0d cycles",
             test_name, lookups_done, notices_done, releases_done, flushes_done, strays_seen, cycle);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", fail_count);
    $finish;
  end

  initial begin : watchdog
    #(2000000.0);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
