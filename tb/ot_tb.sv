// ---------------------------------------------------------------------------
// ot_tb.sv    Self-checking testbench of ot_top
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ot_tb;
  import ot_tb_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string test_name = "workload";
  int    seed      = 1;
  real   period_ns = 1.25;
  bit    trace     = 1'b0;

  // Slightly off 10 ns, so that the phase to clk drifts through every value
  real   pclk_period_ns = 9.97;
  real   pclk_phase_ns  = 0.0;

  function automatic real plus_real(string name, real fallback);
    string text;
    if ($value$plusargs({name, "=%s"}, text)) return text.atoreal();
    return fallback;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    period_ns     = plus_real("period_ns", 1.25);
    trace         = $test$plusargs("trace");
    pclk_phase_ns = 0.31 + 0.713 * (seed % 11);
    rng_seed(seed);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #(0.001);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(pclk_phase_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic          rst_n       = 1'b0;
  logic          presetn     = 1'b0;
  logic          scan_en     = 1'b0;
  logic [23:0]   scan_in     = '0;
  logic [23:0]   scan_out;

  logic          upd_valid   = 1'b0;
  logic          upd_ready;
  logic [33:0]   upd_addr    = '0;
  logic [127:0]  upd_mask    = '0;
  logic [15:0]   upd_attr    = '0;

  logic          snp_valid   = 1'b0;
  logic          snp_ready;
  logic [33:0]   snp_addr    = '0;
  logic [1:0]    snp_sector  = '0;
  logic [13:0]   snp_attr    = '0;

  logic          rsp_valid;
  logic          rsp_ready   = 1'b0;
  logic [19:0]   rsp_data;

  logic          wb_valid;
  logic          wb_ready    = 1'b0;
  logic [33:0]   wb_addr;
  logic [127:0]  wb_mask;
  logic [5:0]    wb_id;
  logic [3:0]    wb_sector;
  logic [1:0]    wb_cause;

  logic          cpl_valid   = 1'b0;
  logic          cpl_ready;
  logic [5:0]    cpl_id      = '0;

  logic          rel_valid   = 1'b0;
  logic          rel_ready;
  logic [33:0]   rel_addr    = '0;
  logic [5:0]    rel_attr    = '0;

  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [11:0]   apb_paddr   = '0;
  logic [31:0]   apb_pwdata  = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  ot_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_addr    (upd_addr),
    .upd_mask    (upd_mask),
    .upd_attr    (upd_attr),
    .snp_valid   (snp_valid),
    .snp_ready   (snp_ready),
    .snp_addr    (snp_addr),
    .snp_sector  (snp_sector),
    .snp_attr    (snp_attr),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_addr     (wb_addr),
    .wb_mask     (wb_mask),
    .wb_id       (wb_id),
    .wb_sector   (wb_sector),
    .wb_cause    (wb_cause),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_id      (cpl_id),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready),
    .rel_addr    (rel_addr),
    .rel_attr    (rel_attr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_CTRL      = 12'h000;
  localparam logic [11:0] REG_WINDOW    = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_ERR       = 12'h00C;
  localparam logic [11:0] REG_PROTO     = 12'h010;
  localparam logic [11:0] REG_CPL       = 12'h014;
  localparam logic [11:0] REG_DROP      = 12'h018;
  localparam logic [11:0] REG_LATE      = 12'h01C;
  localparam logic [11:0] REG_ID        = 12'h020;
  localparam logic [31:0] ID_VALUE      = 32'h4F54_0100;

  localparam int CLEAR_WALK_CYCLES = 256;
  localparam int RESET_CLK_EDGES   = 16;
  localparam int RESET_PCLK_EDGES  = 4;
  localparam int UNBLOCKED_LIMIT   = 10;
  localparam int BLOCKED_LIMIT     = 7;
  localparam int TABLE_ENTRIES     = 48;
  localparam int FIRST_BOGUS_ID    = TABLE_ENTRIES;
  localparam int DRAIN_SLACK       = 16;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int fail_count = 0;

  function automatic void fail(string text);
    fail_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    if (trace) $display("NOTE %0d %s", cycle, text);
  endfunction

  // ==========================================================================
  // Model state at the ports
  // ==========================================================================
  int cycle = -1;

  bit          m_enable = 1'b0;
  bit          m_flush  = 1'b0;
  logic [13:0] m_base   = '0;
  int          m_err    = 0;
  int          m_proto  = 0;
  int          m_cpl    = 0;
  int          m_drop   = 0;
  int          m_late   = 0;

  slot_model   slots[int];

  typedef struct {
    logic [33:0] addr;
    int          key;        // line key, -1 when answered by the top
    int          accepted;
    bit          error;
    logic [19:0] top_data;
  } snoop_record_t;

  snoop_record_t snp_open[int];
  int            line_order[longint][$];
  bit            id_queued[4096];
  int            id_open[64];
  int            next_snoop_id = 0;

  int walk_counter     = 0;
  int walk_start_cycle = 0;

  function automatic int count16(int value);
    return value >= 16'hFFFF ? 16'hFFFF : value + 1;
  endfunction

  function automatic slot_model get_slot(int bank, int slot);
    int index;
    index = bank * 512 + slot;
    if (!slots.exists(index)) slots[index] = new(bank, slot);
    return slots[index];
  endfunction

  function automatic logic [33:0] make_addr(logic [13:0] window, logic [8:0] tag, int slot, int bank);
    return {window, tag, slot[8:0], bank[1:0]};
  endfunction

  function automatic void model_reset();
    slots.delete();
    snp_open.delete();
    line_order.delete();
    line_open.delete();
    line_last_answer.delete();
    foreach (id_queued[i]) id_queued[i] = 1'b0;
    foreach (id_open[i]) id_open[i] = -1;
    walk_serial = 0;
    m_enable    = 1'b0;
    m_flush     = 1'b0;
    m_base      = '0;
    m_err       = 0;
    m_proto     = 0;
    m_cpl       = 0;
    m_drop      = 0;
    m_late      = 0;
  endfunction

  initial begin
    foreach (id_open[i]) id_open[i] = -1;
  end

  // ==========================================================================
  // Stimulus queues and channel settings
  // ==========================================================================
  typedef struct {
    logic [33:0]  addr;
    logic [127:0] mask;
    logic [15:0]  attr;
  } upd_item_t;

  typedef struct {
    logic [33:0] addr;
    logic [1:0]  sector;
    logic [13:0] attr;
  } snp_item_t;

  typedef struct {
    int         due;
    logic [5:0] id;
    int         serial;
  } cpl_item_t;

  upd_item_t upd_q[$];
  snp_item_t snp_q[$];
  cpl_item_t cpl_q[$];

  // Generators and pacing
  bit gen_updates   = 1'b0;
  bit gen_snoops    = 1'b0;
  int upd_gap_pct   = 0;
  int snp_gap_pct   = 0;

  // Ready patterns: 0 always, 1 random, 2 long stalls
  int rsp_mode      = 0;
  int wb_mode       = 0;
  int ready_pct     = 70;
  int rsp_stall     = 0;
  int wb_stall      = 0;
  bit rsp_hold_low  = 1'b0;
  bit wb_hold_low   = 1'b0;

  // Completion model
  int cpl_min       = 90;
  int cpl_max       = 102;
  bit cpl_hold      = 1'b0;
  int cpl_only      = -1;
  int bogus_pct     = 0;
  cpl_item_t cpl_cur;
  bit        cpl_cur_valid = 1'b0;
  bit        cpl_park_new  = 1'b0;
  bit        cpl_parked[64];
  bit        id_touched[64];

  // Release requester
  bit          rel_req          = 1'b0;
  logic [33:0] rel_req_addr     = '0;
  logic [5:0]  rel_req_attr     = '0;
  bit          rel_started      = 1'b0;
  bit          rel_tracked      = 1'b0;
  int          rel_start        = 0;
  int          rel_done_count   = 0;
  int          rel_longest      = 0;
  int          rel_last_end     = 0;
  bit          rel_ready_last   = 1'b0;
  bit          rel_behind_flush = 1'b0;

  // Generator address space
  logic [13:0] gen_window     = 14'h0155;
  int          gen_slot_base  = 0;
  int          gen_slot_count = 64;
  logic [8:0]  gen_tags[$];
  int          gen_held_pct   = 10;
  int          gen_inv_pct    = 40;
  int          gen_bank_mask  = 4'hF;
  int          gen_odd_pct    = 0;
  int          gen_write_pct  = 82;
  int          gen_stay_pct   = 75;
  int          last_wb_id     = -1;
  int          last_wb_cycle  = -1;

  // Counters for the figures
  int acc_upd        = 0;
  int acc_snp        = 0;
  int acc_wb         = 0;
  int acc_rsp        = 0;
  int last_progress  = 0;
  int last_cpl_cycle = -1;
  int worst_unblocked = 0;
  int worst_blocked   = 0;
  bit measure_latency = 1'b0;

  // Reset tracking
  bit in_reset       = 1'b1;
  int reset_edge     = 0;
  int release_edge   = -1;
  bit rst_n_last     = 1'b0;
  bit presetn_last   = 1'b0;
  bit offer_in_reset = 1'b0;
  bit rdy_seen_upd   = 1'b0;
  bit rdy_seen_snp   = 1'b0;
  bit rdy_seen_cpl   = 1'b0;

  // Inputs are left as the test drives them through a reset
  bit hold_inputs_in_reset = 1'b0;

  // Output protocol
  bit          rsp_pending   = 1'b0;
  int          rsp_first     = 0;
  logic [19:0] rsp_hold_data = '0;
  bit          wb_pending    = 1'b0;
  logic [173:0] wb_hold_data = '0;

  string apb_trace_q[$];

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  function automatic int take_snoop_id();
    for (int tries = 0; tries < 4096; tries++) begin
      int id;
      id            = next_snoop_id;
      next_snoop_id = (next_snoop_id + 1) % 4096;
      if (!id_queued[id] && !snp_open.exists(id)) begin
        id_queued[id] = 1'b1;
        return id;
      end
    end
    fail("no free snoop identifier");
    return 0;
  endfunction

  function automatic void send_update(logic [33:0] addr, logic [2:0] op, logic [127:0] mask = '0,
                                      logic [12:0] reserved = '0);
    upd_item_t item;
    item.addr = addr;
    item.mask = mask;
    item.attr = {reserved, op};
    upd_q.push_back(item);
  endfunction

  function automatic int send_snoop(logic [33:0] addr, logic [1:0] kind, logic [1:0] sector = '0);
    snp_item_t item;
    int id;
    id          = take_snoop_id();
    item.addr   = addr;
    item.sector = sector;
    item.attr   = {kind, id[11:0]};
    snp_q.push_back(item);
    return id;
  endfunction

  function automatic void peek_slot(int bank, int slot, output bit valid, output logic [8:0] tag,
                                    output logic [1:0] state);
    int index;
    index = bank * 512 + slot;
    valid = 1'b0;
    tag   = '0;
    state = ST_INVALID;
    if (slots.exists(index)) begin
      valid = slots[index].cands[0].valid;
      tag   = slots[index].cands[0].tag;
      state = slots[index].cands[0].state;
    end
  endfunction

  function automatic int pick_bank();
    int bank;
    for (int tries = 0; tries < 16; tries++) begin
      bank = int'(rnd(4));
      if (gen_bank_mask[bank]) return bank;
    end
    for (int b = 0; b < 4; b++) if (gen_bank_mask[b]) return b;
    return 0;
  endfunction

  function automatic upd_item_t gen_update();
    upd_item_t   item;
    int          bank;
    int          slot;
    logic [8:0]  tag;
    bit          valid;
    logic [8:0]  held_tag;
    logic [1:0]  state;
    int          roll;
    logic [2:0]  op;
    bank = pick_bank();
    slot = gen_slot_base + int'(rnd(gen_slot_count));
    tag  = gen_tags[rnd(gen_tags.size())];
    peek_slot(bank, slot, valid, held_tag, state);
    if (valid && held_tag != tag && chance(gen_stay_pct)) tag = held_tag;
    roll = int'(rnd(100));
    if (!(valid && held_tag == tag)) begin
      op = roll < 55 ? OP_FILL_OWNED : roll < 88 ? OP_FILL_SHARED : roll < 95 ? OP_WRITE :
           roll < 98 ? OP_UPGRADE : OP_EVICT;
    end else if (state == ST_SHARED) begin
      op = roll < 35 ? OP_UPGRADE : roll < 70 ? OP_EVICT : roll < 95 ? OP_WRITE : OP_FILL_OWNED;
    end else begin
      op = roll < gen_write_pct ? OP_WRITE : roll < 96 ? OP_EVICT : roll < 98 ? OP_UPGRADE : OP_FILL_SHARED;
    end
    item.addr = make_addr(gen_window, tag, slot, bank);
    item.mask = op == OP_WRITE ? rnd_mask() : (chance(20) ? rnd_mask() : '0);
    item.attr = {13'h0, op};
    if (chance(gen_odd_pct)) begin
      roll = int'(rnd(3));
      if (roll == 0) item.addr[33:20] = gen_window ^ 14'h2A5;
      else if (roll == 1) item.attr[2:0] = 3'd5 + 3'(rnd(3));
      else item.attr[15:3] = 13'(rnd(8191)) + 13'd1;
    end
    return item;
  endfunction

  function automatic snp_item_t gen_snoop();
    snp_item_t   item;
    int          bank;
    int          slot;
    logic [8:0]  tag;
    bit          valid;
    logic [8:0]  held_tag;
    logic [1:0]  state;
    int          id;
    bank = pick_bank();
    slot = gen_slot_base + int'(rnd(gen_slot_count));
    tag  = gen_tags[rnd(gen_tags.size())];
    peek_slot(bank, slot, valid, held_tag, state);
    if (chance(gen_held_pct)) begin
      if (valid) tag = held_tag;
    end else if (valid && held_tag == tag) begin
      tag = tag ^ 9'h100;
    end
    id          = take_snoop_id();
    item.addr   = make_addr(gen_window, tag, slot, bank);
    item.sector = 2'(rnd(4));
    item.attr   = {chance(gen_inv_pct) ? 2'd1 : 2'd0, id[11:0]};
    if (chance(gen_odd_pct)) begin
      if (chance(50)) item.addr[33:20] = gen_window ^ 14'h2A5;
      else item.attr[13:12] = 2'd2 + 2'(rnd(2));
    end
    return item;
  endfunction

  function automatic bit release_defined(logic [5:0] attr);
    return attr[3:0] <= 4'd11 && attr[5:4] == 2'b00;
  endfunction

  // ==========================================================================
  // Port events into the model
  // ==========================================================================
  function automatic void model_update(logic [33:0] addr, logic [127:0] mask, logic [15:0] attr);
    logic [1:0] flags;
    slot_model  model;
    if (!m_enable) return;
    if (attr[15:3] != 0 || attr[2:0] > OP_EVICT) begin
      m_err = count16(m_err);
      return;
    end
    if (addr[33:20] != m_base) begin
      m_drop = count16(m_drop);
      return;
    end
    model = get_slot(addr[1:0], addr[10:2]);
    flags = model.update(attr[2:0], addr[19:11], mask);
    if (flags[0]) m_proto = count16(m_proto);
    if (flags[1]) m_late  = count16(m_late);
  endfunction

  function automatic void model_snoop(logic [33:0] addr, logic [1:0] sector, logic [13:0] attr);
    snoop_record_t record;
    int id;
    slot_model model;
    id              = attr[11:0];
    id_queued[id]   = 1'b0;
    record.addr     = addr;
    record.key      = -1;
    record.accepted = cycle;
    record.error    = attr[13:12] > 2'd1;
    record.top_data = {2'b00, 4'h0, 2'b00, attr[11:0]};
    if (snp_open.exists(id)) fail($sformatf("bench reused snoop id %h", id));
    if (record.error) begin
      record.top_data[19] = 1'b1;
      m_err = count16(m_err);
    end else if ((m_enable || m_flush) && addr[33:20] == m_base) begin
      model      = get_slot(addr[1:0], addr[10:2]);
      record.key = line_key(addr[1:0], addr[10:2], addr[19:11]);
      model.snoop(id, addr[19:11], attr[12]);
      if (!line_open.exists(record.key)) line_open[record.key] = 0;
      line_open[record.key]++;
    end
    if (!record.error) line_order[longint'(addr)].push_back(id);
    snp_open[id] = record;
  endfunction

  function automatic void model_wb(logic [33:0] addr, logic [127:0] mask, logic [5:0] id,
                                   logic [3:0] sector, logic [1:0] cause);
    int        serial;
    int        index;
    string     text;
    cpl_item_t item;
    serial = obs_cpl_cycle.size();
    obs_cpl_cycle.push_back(-1);
    obs_seen_cycle.push_back(cycle);
    if (id >= FIRST_BOGUS_ID) fail($sformatf("wb_id %0d beyond the table", id));
    else if (id_open[id] >= 0) fail($sformatf("wb_id %0d issued again before its completion", id));
    else id_open[id] = serial;
    if (addr[33:20] != m_base) fail($sformatf("writeback %h outside the window %h", addr, m_base));
    index = addr[1:0] * 512 + addr[10:2];
    if (!slots.exists(index)) begin
      fail($sformatf("unexpected writeback %h cause %0d mask %h sector %h", addr, cause, mask, sector));
    end else begin
      text = slots[index].take_wb(serial, addr[19:11], mask, sector, cause);
      if (text != "") begin
        fail($sformatf("writeback %h cause %0d sector %h mask %h not expected; %s",
                       addr, cause, sector, mask, text));
      end
    end
    last_wb_id    = id;
    last_wb_cycle = cycle;
    id_touched[id] = 1'b1;
    if (cpl_park_new) cpl_parked[id] = 1'b1;
    item.due    = cycle + cpl_min + int'(rnd(cpl_max - cpl_min + 1));
    item.id     = id;
    item.serial = serial;
    cpl_q.push_back(item);
  endfunction

  function automatic void model_rsp(logic [19:0] data, int first_seen);
    snoop_record_t record;
    int            id;
    string         text;
    int            index;
    int            latency;
    longint        line;
    id = data[11:0];
    if (!snp_open.exists(id)) begin
      fail($sformatf("response %h for no open snoop", data));
      return;
    end
    record = snp_open[id];
    snp_open.delete(id);
    if (!record.error) begin
      line = longint'(record.addr);
      if (line_order[line].size() == 0 || line_order[line][0] != id) begin
        fail($sformatf("response %h for %h out of line order (next expected id %h)",
                       data, record.addr, line_order[line].size() ? line_order[line][0] : -1));
        foreach (line_order[line][i]) if (line_order[line][i] == id) line_order[line].delete(i);
      end else begin
        void'(line_order[line].pop_front());
      end
    end
    if (record.key < 0) begin
      if (data != record.top_data) begin
        fail($sformatf("response %h for %h, expected %h", data, record.addr, record.top_data));
      end
    end else begin
      index = record.addr[1:0] * 512 + record.addr[10:2];
      text  = slots[index].take_rsp(id, data, first_seen);
      if (text != "") fail($sformatf("response %h for %h not expected; %s", data, record.addr, text));
      line_open[record.key]--;
      line_last_answer[record.key] = cycle;
    end
    if (measure_latency) begin
      if (data[18]) begin
        latency = first_seen - last_cpl_cycle;
        if (latency > worst_blocked) worst_blocked = latency;
        note($sformatf("blocked latency %0d", latency));
      end else begin
        latency = first_seen - record.accepted;
        if (latency > worst_unblocked) worst_unblocked = latency;
        note($sformatf("unblocked latency %0d", latency));
      end
    end
  endfunction

  function automatic void model_cpl(cpl_item_t item);
    last_cpl_cycle = cycle;
    if (item.serial < 0) begin
      m_cpl = count16(m_cpl);
      return;
    end
    obs_cpl_cycle[item.serial] = cycle;
    if (id_open[item.id] == item.serial) id_open[item.id] = -1;
  endfunction

  function automatic void walk_begin(bit flush, logic [33:0] addr, int range);
    walk_counter++;
    walk_serial      = walk_counter;
    walk_is_flush    = flush;
    walk_line        = addr[19:0];
    walk_range       = range;
    walk_start_cycle = cycle;
  endfunction

  function automatic void walk_finish(string what);
    string text;
    foreach (slots[i]) begin
      text = slots[i].end_walk(walk_serial, walk_start_cycle);
      if (text != "") fail($sformatf("%s ended while its writebacks were open; %s", what, text));
    end
    walk_end_cycle[walk_serial] = cycle;
    walk_serial = 0;
  endfunction

  function automatic void model_relstart(logic [33:0] addr, logic [5:0] attr);
    rel_start        = cycle;
    rel_tracked      = 1'b0;
    rel_behind_flush = m_flush && release_defined(attr) && addr[33:20] == m_base;
    if (!release_defined(attr)) m_err = count16(m_err);
    else if (m_enable && addr[33:20] == m_base) rel_tracked = 1'b1;
    if (rel_tracked) walk_begin(1'b0, addr, attr[3:0]);
  endfunction

  function automatic void model_rel();
    int length;
    length = cycle - rel_start;
    if (rel_tracked) begin
      walk_finish("release");
      if (length > rel_longest) rel_longest = length;
    end else if (length > 64 && !rel_behind_flush) begin
      fail($sformatf("untracked release took %0d cycles", length));
    end
    rel_done_count++;
    rel_last_end = cycle;
  endfunction

  // ==========================================================================
  // Clock engine: monitors, scoreboard calls and drivers
  // ==========================================================================
  always @(posedge clk) begin : monitor
    bit upd_hs, snp_hs, rsp_hs, wb_hs, cpl_hs, rel_hs, relstart;
    bit checks_ready;
    bit live;
    int here;

    if (cycle >= 0 || rst_n) cycle = cycle + 1;
    here = cycle;
    now  = here;

    // Resets
    if (!rst_n && !in_reset) begin
      in_reset     = 1'b1;
      reset_edge   = here;
      release_edge = -1;
      model_reset();
      upd_q.delete();
      snp_q.delete();
      cpl_q.delete();
      cpl_cur_valid = 1'b0;
      foreach (cpl_parked[i]) cpl_parked[i] = 1'b0;
      rel_req       = 1'b0;
      rel_started   = 1'b0;
      rsp_pending   = 1'b0;
      wb_pending    = 1'b0;
      rdy_seen_upd  = 1'b0;
      rdy_seen_snp  = 1'b0;
      rdy_seen_cpl  = 1'b0;
      if (!hold_inputs_in_reset) begin
        upd_valid <= 1'b0;
        snp_valid <= 1'b0;
        cpl_valid <= 1'b0;
        rel_valid <= 1'b0;
      end
    end
    if (rst_n && !rst_n_last) begin
      release_edge = here;
      if (trace) $display("TRACE %0d reset rst_n", here);
    end
    if (presetn && !presetn_last && trace) $display("TRACE %0d reset presetn", here);
    rst_n_last   = rst_n;
    presetn_last = presetn;

    if (in_reset) begin
      checks_ready = here >= reset_edge + 5;
      if (checks_ready) begin
        if (upd_ready === 1'b1 && !rdy_seen_upd) begin
          if (release_edge < 0 || here < release_edge + CLEAR_WALK_CYCLES) begin
            fail($sformatf("upd_ready high during reset or clear walk (%0d after release)", here - release_edge));
          end
          rdy_seen_upd = 1'b1;
        end
        if (snp_ready === 1'b1 && !rdy_seen_snp) begin
          if (release_edge < 0 || here < release_edge + CLEAR_WALK_CYCLES) begin
            fail($sformatf("snp_ready high during reset or clear walk (%0d after release)", here - release_edge));
          end
          rdy_seen_snp = 1'b1;
        end
        if (cpl_ready === 1'b1 && !rdy_seen_cpl) begin
          if (release_edge < 0 || here < release_edge + CLEAR_WALK_CYCLES) begin
            fail($sformatf("cpl_ready high during reset or clear walk (%0d after release)", here - release_edge));
          end
          rdy_seen_cpl = 1'b1;
        end
        if (rel_ready === 1'b1) fail("rel_ready high during reset or clear walk");
        if (wb_valid === 1'b1) fail("wb_valid high during reset or clear walk");
        if (rsp_valid === 1'b1) fail("rsp_valid high during reset or clear walk");
        if (release_edge >= 0 && here > release_edge + CLEAR_WALK_CYCLES + 40) begin
          fail("readies still low 40 cycles after the clear walk");
          rdy_seen_upd = 1'b1;
          rdy_seen_snp = 1'b1;
          rdy_seen_cpl = 1'b1;
        end
        if (rdy_seen_upd && rdy_seen_snp && rdy_seen_cpl) begin
          in_reset      = 1'b0;
          last_progress = here;
        end
      end
    end

    // Handshakes
    // Handshakes count from a few cycles into a reset, so that one taken in
    // the clear walk is both flagged and modelled.
    live     = !in_reset || (release_edge >= 0 && here >= reset_edge + 5);
    upd_hs   = live && upd_valid && upd_ready === 1'b1;
    snp_hs   = live && snp_valid && snp_ready === 1'b1;
    rsp_hs   = live && rsp_valid === 1'b1 && rsp_ready;
    wb_hs    = live && wb_valid === 1'b1 && wb_ready;
    cpl_hs   = live && cpl_valid && cpl_ready === 1'b1;
    rel_hs   = live && rel_valid && rel_ready === 1'b1;
    relstart = live && rel_valid && !rel_started;

    if (!in_reset) begin
      if (rel_ready === 1'b1 && !rel_valid) fail("rel_ready high with no release presented");
      if (rel_ready === 1'b1 && rel_ready_last) fail("rel_ready high for two cycles");
      if (rsp_valid === 1'b1 && !rsp_pending) begin
        rsp_pending   = 1'b1;
        rsp_first     = here;
        rsp_hold_data = rsp_data;
      end else if (rsp_pending) begin
        if (rsp_valid !== 1'b1) fail("rsp_valid dropped before its handshake");
        else if (rsp_data !== rsp_hold_data) fail("rsp_data changed while waiting");
      end
      if (wb_valid === 1'b1 && !wb_pending) begin
        wb_pending   = 1'b1;
        wb_hold_data = {wb_addr, wb_mask, wb_id, wb_sector, wb_cause};
      end else if (wb_pending) begin
        if (wb_valid !== 1'b1) fail("wb_valid dropped before its handshake");
        else if ({wb_addr, wb_mask, wb_id, wb_sector, wb_cause} !== wb_hold_data) fail("wb payload changed while waiting");
      end
      if (rsp_valid === 1'b1 && $isunknown(rsp_data)) fail("rsp_data unknown");
      if (wb_valid === 1'b1 && $isunknown({wb_addr, wb_mask, wb_id, wb_sector, wb_cause})) fail("wb payload unknown");
      if ($isunknown({upd_ready, snp_ready, rsp_valid, wb_valid, cpl_ready, rel_ready})) fail("control output unknown");
    end
    rel_ready_last = !in_reset && rel_ready === 1'b1;

    // Trace
    if (trace) begin
      if (upd_hs) $display("TRACE %0d upd %0h %0h %0h", here, upd_addr, upd_mask, upd_attr);
      if (snp_hs) $display("TRACE %0d snp %0h %0h %0h", here, snp_addr, snp_sector, snp_attr);
      if (relstart) $display("TRACE %0d relstart %0h %0h", here, rel_addr, rel_attr);
      if (rel_hs) $display("TRACE %0d rel %0h %0h", here, rel_addr, rel_attr);
      if (cpl_hs) $display("TRACE %0d cpl %0h", here, cpl_id);
      if (wb_hs) $display("TRACE %0d wb %0h %0h %0h %0h %0h", here, wb_addr, wb_mask, wb_id, wb_sector, wb_cause);
      if (rsp_hs) $display("TRACE %0d rsp %0h", here, rsp_data);
      while (apb_trace_q.size() > 0) $display("TRACE %0d %s", here, apb_trace_q.pop_front());
    end else begin
      apb_trace_q.delete();
    end

    // Scoreboard
    if (relstart) begin
      rel_started = 1'b1;
      model_relstart(rel_addr, rel_attr);
    end
    if (upd_hs) begin
      acc_upd++;
      model_update(upd_addr, upd_mask, upd_attr);
      void'(upd_q.pop_front());
    end
    if (snp_hs) begin
      acc_snp++;
      model_snoop(snp_addr, snp_sector, snp_attr);
      void'(snp_q.pop_front());
    end
    if (wb_hs) begin
      acc_wb++;
      wb_pending    = 1'b0;
      last_progress = here;
      model_wb(wb_addr, wb_mask, wb_id, wb_sector, wb_cause);
    end
    if (rsp_hs) begin
      acc_rsp++;
      rsp_pending   = 1'b0;
      last_progress = here;
      model_rsp(rsp_data, rsp_first);
    end
    if (cpl_hs) begin
      cpl_cur_valid = 1'b0;
      last_progress = here;
      model_cpl(cpl_cur);
    end
    if (rel_hs) begin
      last_progress = here;
      model_rel();
      rel_req     = 1'b0;
      rel_started = 1'b0;
    end

    // Drivers
    if (!in_reset || (offer_in_reset && here >= reset_edge + 5)) begin
      if (gen_updates && upd_q.size() == 0 && !(upd_valid && !upd_hs) && !chance(upd_gap_pct)) begin
        upd_q.push_back(gen_update());
      end
      if (gen_snoops && snp_q.size() == 0 && !(snp_valid && !snp_hs) && !chance(snp_gap_pct)) begin
        snp_q.push_back(gen_snoop());
      end
      if (!(upd_valid && !upd_hs)) begin
        upd_valid <= upd_q.size() > 0;
        if (upd_q.size() > 0) begin
          upd_addr <= upd_q[0].addr;
          upd_mask <= upd_q[0].mask;
          upd_attr <= upd_q[0].attr;
        end
      end
      if (!(snp_valid && !snp_hs)) begin
        snp_valid <= snp_q.size() > 0;
        if (snp_q.size() > 0) begin
          snp_addr   <= snp_q[0].addr;
          snp_sector <= snp_q[0].sector;
          snp_attr   <= snp_q[0].attr;
        end
      end
      if (!in_reset) begin
        rel_valid <= rel_req && !rel_hs;
        rel_addr  <= rel_req_addr;
        rel_attr  <= rel_req_attr;
      end

      // Completions: earliest due first, plus stray identifiers
      if (!in_reset && !cpl_cur_valid) begin
        int best;
        best = -1;
        if (bogus_pct > 0 && chance(bogus_pct)) begin
          cpl_item_t stray;
          stray.due    = here;
          stray.id     = 6'(FIRST_BOGUS_ID + int'(rnd(64 - FIRST_BOGUS_ID)));
          stray.serial = -1;
          cpl_q.push_front(stray);
        end
        foreach (cpl_q[i]) begin
          if ((!cpl_hold || cpl_q[i].id == cpl_only) && !cpl_parked[cpl_q[i].id] && cpl_q[i].due <= here + 1 &&
              (best < 0 || cpl_q[i].due < cpl_q[best].due)) best = i;
        end
        if (best >= 0) begin
          cpl_cur       = cpl_q[best];
          cpl_cur_valid = 1'b1;
          cpl_q.delete(best);
        end
      end
      cpl_valid <= cpl_cur_valid;
      cpl_id    <= cpl_cur_valid ? cpl_cur.id : 6'h0;
    end

    // Ready patterns
    rsp_ready <= drive_ready(rsp_mode, rsp_stall, rsp_hold_low);
    wb_ready  <= drive_ready(wb_mode, wb_stall, wb_hold_low);

    // Watchdog
    if (!in_reset && here - last_progress > 6000 && outstanding()) begin
      fail("no progress for 6000 cycles");
      show_outstanding();
      $display("BENCH FAIL: %0d errors, stopped by the progress watchdog", fail_count + error_count);
      $finish;
    end
  end

  function automatic bit drive_ready(int mode, inout int stall, input bit hold_low);
    if (hold_low) return 1'b0;
    case (mode)
      1: return chance(ready_pct);
      2: begin
        if (stall > 0) begin
          stall--;
          return 1'b0;
        end
        if (chance(3)) stall = int'(rnd(120)) + 8;
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit outstanding();
    if (snp_open.size() > 0 || cpl_q.size() > 0 || cpl_cur_valid) return 1'b1;
    foreach (id_open[i]) if (id_open[i] >= 0) return 1'b1;
    foreach (slots[i]) if (!slots[i].idle()) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void show_outstanding();
    int shown;
    shown = 0;
    foreach (snp_open[id]) begin
      if (shown < 8) $display("  open snoop id %h addr %h accepted %0d", id, snp_open[id].addr, snp_open[id].accepted);
      shown++;
    end
    shown = 0;
    foreach (slots[i]) begin
      if (!slots[i].idle() && shown < 8) begin
        $display("  %s", slots[i].describe());
        shown++;
      end
    end
    foreach (id_open[i]) if (id_open[i] >= 0) $display("  wb_id %0d open", i);
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    bit          expect_err;
  } apb_item_t;

  apb_item_t apb_q[$];
  apb_item_t apb_done[$];
  int        apb_state       = 0;
  int        apb_wait        = 0;
  int        pclk_reset_edges = 0;
  int        apb_start_cycle = 0;

  function automatic bit apb_refused(apb_item_t item);
    if (!item.write) begin
      return !(item.addr inside {REG_CTRL, REG_WINDOW, REG_STATUS, REG_ERR, REG_PROTO,
                                 REG_CPL, REG_DROP, REG_LATE, REG_ID});
    end
    case (item.addr)
      REG_CTRL:   return item.wdata[0] && m_flush;
      REG_WINDOW: return m_enable || m_flush;
      REG_ERR, REG_PROTO, REG_CPL, REG_DROP, REG_LATE: return 1'b0;
      default:    return 1'b1;
    endcase
  endfunction

  // Configuration takes effect in the model when the transfer starts,
  // because the bench offers no traffic until it ends.
  function automatic void apb_model_write(apb_item_t item);
    if (apb_refused(item)) return;
    case (item.addr)
      REG_CTRL: begin
        if (m_enable && !item.wdata[0]) begin
          m_enable = 1'b0;
          m_flush  = 1'b1;
          walk_begin(1'b1, '0, 0);
        end else if (item.wdata[0]) begin
          m_enable = 1'b1;
        end
      end
      REG_WINDOW: m_base  = item.wdata[13:0];
      REG_ERR:    m_err   = 0;
      REG_PROTO:  m_proto = 0;
      REG_CPL:    m_cpl   = 0;
      REG_DROP:   m_drop  = 0;
      REG_LATE:   m_late  = 0;
      default: ;
    endcase
  endfunction

  always @(posedge pclk) begin : apb_master
    if (!presetn) begin
      pclk_reset_edges++;
      // The pclk reset takes three edges through its synchronizer.
      if (pclk_reset_edges > RESET_PCLK_EDGES && apb_pready === 1'b1) fail("apb_pready high during presetn");
      if (apb_state != 0) begin
        apb_item_t cut;
        cut         = apb_q.pop_front();
        cut.aborted = 1'b1;
        apb_done.push_back(cut);
      end
      apb_state   = 0;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      pclk_reset_edges = 0;
      case (apb_state)
        0: if (apb_q.size() > 0) begin
          apb_item_t item;
          item = apb_q[0];
          item.expect_err = apb_refused(item);
          apb_q[0] = item;
          if (item.write) apb_model_write(item);
          apb_psel        <= 1'b1;
          apb_penable     <= 1'b0;
          apb_pwrite      <= item.write;
          apb_paddr       <= item.addr;
          apb_pwdata      <= item.write ? item.wdata : 32'h0;
          apb_state        = 1;
          apb_wait         = 0;
          apb_start_cycle  = cycle;
        end
        1: begin
          apb_penable <= 1'b1;
          apb_state    = 2;
        end
        default: begin
          if (apb_pready === 1'b1) begin
            apb_item_t item;
            // A transfer that reached the clk side before its reset may still
            // end without error, because the acknowledge crosses back later.
            if (in_reset && !rst_n && apb_start_cycle >= reset_edge + 5 && apb_pslverr !== 1'b1) begin
              fail($sformatf("APB transfer to %h started in the clk reset and completed without error", apb_paddr));
            end
            item        = apb_q.pop_front();
            item.rdata  = apb_prdata;
            item.slverr = apb_pslverr;
            item.aborted = 1'b0;
            apb_done.push_back(item);
            apb_trace_q.push_back($sformatf("apb %0h %0h %0h %0h", item.write, item.addr,
                                            item.write ? item.wdata : apb_prdata, apb_pslverr));
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            apb_state    = 0;
          end else begin
            apb_wait++;
            if (apb_wait == 400) begin
              apb_item_t item;
              fail($sformatf("APB transfer to %h waited 400 pclk cycles", apb_paddr));
              item         = apb_q.pop_front();
              item.aborted = 1'b1;
              apb_done.push_back(item);
              apb_psel    <= 1'b0;
              apb_penable <= 1'b0;
              apb_state    = 0;
            end
          end
        end
      endcase
    end
  end

  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output apb_item_t result);
    apb_item_t item;
    item.write      = write;
    item.addr       = addr;
    item.wdata      = wdata;
    item.rdata      = '0;
    item.slverr     = 1'b0;
    item.aborted    = 1'b0;
    item.expect_err = 1'b0;
    apb_q.push_back(item);
    while (apb_done.size() == 0) @(posedge pclk);
    result = apb_done.pop_front();
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    apb_item_t result;
    apb_transfer(1'b1, addr, data, result);
    if (result.aborted) return;
    if (result.slverr !== result.expect_err) begin
      fail($sformatf("APB write %h = %h: pslverr %b, expected %b", addr, data, result.slverr, result.expect_err));
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    apb_item_t result;
    apb_transfer(1'b0, addr, 32'h0, result);
    data = result.rdata;
    if (result.aborted) return;
    if (result.slverr !== result.expect_err) begin
      fail($sformatf("APB read %h: pslverr %b, expected %b", addr, result.slverr, result.expect_err));
    end
    if (result.slverr && result.rdata !== 32'h0) fail($sformatf("APB read %h with error returned %h", addr, result.rdata));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Hold a reset for exactly 16 clk and 4 pclk edges, whichever ends later.
  task automatic pulse_reset(bit core, bit apb);
    int clk_edges;
    int pclk_edges;
    clk_edges  = 0;
    pclk_edges = 0;
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    fork
      begin
        while (clk_edges < RESET_CLK_EDGES) begin
          @(posedge clk);
          clk_edges++;
        end
      end
      begin
        while (pclk_edges < RESET_PCLK_EDGES) begin
          @(posedge pclk);
          pclk_edges++;
        end
      end
    join
    #(0.05);
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  task automatic wait_ready_after_reset();
    int limit;
    limit = 0;
    while (in_reset) begin
      @(posedge clk);
      limit++;
      if (limit > 2000) begin
        fail("design did not leave reset");
        return;
      end
    end
  endtask

  task automatic start_design();
    #(1.0);
    pulse_reset(1'b1, 1'b1);
    wait_ready_after_reset();
  endtask

  task automatic configure(logic [13:0] base);
    apb_write(REG_WINDOW, {18'h0, base});
    apb_write(REG_CTRL, 32'h1);
    gen_window = base;
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 24) begin
      @(posedge clk);
      waited++;
      if (upd_q.size() == 0 && snp_q.size() == 0 && !upd_valid && !snp_valid && !rel_req &&
          !rsp_valid && !wb_valid && !outstanding()) calm++;
      else calm = 0;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles", limit));
        show_outstanding();
        return;
      end
    end
  endtask

  function automatic logic [31:0] expected_status();
    return {17'h0, 5'h0, 6'h0, 1'b0, m_flush, 1'b0, m_enable};
  endfunction

  task automatic check_registers(string where);
    apb_expect(REG_CTRL,   {31'h0, m_enable},    {where, " CTRL"});
    apb_expect(REG_WINDOW, {18'h0, m_base},      {where, " WINDOW"});
    apb_expect(REG_STATUS, expected_status(),    {where, " STATUS"});
    apb_expect(REG_ERR,    32'(m_err),           {where, " ERR_COUNT"});
    apb_expect(REG_PROTO,  32'(m_proto),         {where, " PROTO_COUNT"});
    apb_expect(REG_CPL,    32'(m_cpl),           {where, " CPL_COUNT"});
    apb_expect(REG_DROP,   32'(m_drop),          {where, " DROP_COUNT"});
    apb_expect(REG_LATE,   32'(m_late),          {where, " LATE_COUNT"});
    apb_expect(REG_ID,     ID_VALUE,             {where, " ID"});
  endtask

  task automatic start_release(logic [33:0] addr, logic [5:0] attr);
    while (rel_req) @(posedge clk);
    rel_req_addr = addr;
    rel_req_attr = attr;
    rel_req      = 1'b1;
  endtask

  task automatic wait_release(int limit = 20000);
    int waited;
    waited = 0;
    while (rel_req) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("release open after %0d cycles", limit));
        show_outstanding();
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    gen_updates = 1'b0;
    gen_snoops  = 1'b0;
  endtask

  task automatic use_tags(int count, logic [8:0] first);
    gen_tags.delete();
    for (int i = 0; i < count; i++) gen_tags.push_back(first + 9'(37 * i));
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  task automatic test_workload();
    int first;
    int cycles;
    int updates;
    int snoops;
    int writebacks;
    int releases;
    int length;
    int throughput;
    logic [13:0] base;
    length = 12000;
    base   = 14'h0A5 + 14'(seed);
    configure(base);
    use_tags(3, 9'h011 + 9'(seed));
    gen_slot_base  = 64;
    gen_slot_count = 64;
    gen_held_pct   = 12;
    gen_inv_pct    = 40;
    cpl_min        = 90;
    cpl_max        = 102;

    gen_updates = 1'b1;
    gen_snoops  = 1'b1;
    wait_cycles(200);

    first      = cycle;
    updates    = acc_upd;
    snoops     = acc_snp;
    writebacks = acc_wb;
    releases   = rel_done_count;
    fork
      begin
        wait_cycles(length);
      end
      begin
        int round;
        round = 0;
        while (cycle - first < length - 2500) begin
          wait_cycles(400 + int'(rnd(400)));
          start_release(make_addr(base, gen_tags[round % gen_tags.size()], gen_slot_base, 0), 6'd8);
          wait_release(8000);
          round++;
        end
      end
    join
    cycles     = cycle - first;
    updates    = acc_upd - updates;
    snoops     = acc_snp - snoops;
    writebacks = acc_wb - writebacks;
    releases   = rel_done_count - releases;
    stop_traffic();
    wait_release();
    wait_quiet();
    check_registers("after workload");

    throughput = (100 * (updates + snoops)) / cycles;
    $display("workload: %0d updates, %0d snoops, %0d writebacks, %0d releases in %0d cycles (longest release %0d)",
             updates, snoops, writebacks, releases, cycles, rel_longest);
    $display("FIGURE throughput_pct %0d", throughput);
    $display("FIGURE wb_per_100_cycles %0d", (100 * writebacks) / cycles);
    $display("FIGURE cycles %0d", cycles);
    if (throughput < 100) fail($sformatf("accepted %0d updates and snoops per 100 cycles, below one a cycle", throughput));
    if (releases == 0) fail("no release completed during the workload");
    if (rel_longest > 4000) fail($sformatf("release took %0d cycles", rel_longest));
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================
  task automatic snoop_alone(logic [33:0] addr, logic [1:0] kind, int hold_cpl);
    int id;
    cpl_min = hold_cpl;
    cpl_max = hold_cpl;
    id = send_snoop(addr, kind);
    wait_quiet();
  endtask

  task automatic test_latency();
    logic [13:0] base;
    logic [33:0] line;
    base = 14'h2C3;
    configure(base);
    wait_quiet();
    measure_latency = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int phase = 0; phase < 2; phase++) begin
        int slot;
        slot = 16 + 2 * bank + phase;

        // Unblocked: not held, shared, outside the window
        wait_cycles(phase);
        snoop_alone(make_addr(base, 9'h033, slot, bank), 2'd0, 20);
        wait_cycles(phase);
        snoop_alone(make_addr(base, 9'h034, slot, bank), 2'd1, 20);
        wait_cycles(phase);
        snoop_alone(make_addr(base ^ 14'h1, 9'h033, slot, bank), 2'd0, 20);
        line = make_addr(base, 9'h035, slot, bank);
        send_update(line, OP_FILL_SHARED);
        wait_quiet();
        wait_cycles(phase);
        snoop_alone(line, 2'd0, 20);

        // Blocked: own downgrade, own recall, behind an eviction
        line = make_addr(base, 9'h036, slot + 64, bank);
        send_update(line, OP_FILL_OWNED);
        send_update(line, OP_WRITE, rnd_mask());
        wait_quiet();
        wait_cycles(phase);
        snoop_alone(line, 2'd0, 30 + 3 * phase);
        wait_cycles(phase);
        snoop_alone(line, 2'd1, 25 + phase);
        line = make_addr(base, 9'h037, slot + 128, bank);
        send_update(line, OP_FILL_OWNED);
        send_update(line, OP_WRITE, rnd_mask());
        wait_quiet();
        cpl_min = 40;
        cpl_max = 40;
        send_update(line, OP_EVICT);
        wait_cycles(12 + phase);
        snoop_alone(line, 2'd0, 40);
      end
    end
    measure_latency = 1'b0;
    check_registers("after latency");
    $display("FIGURE snoop_latency_cycles %0d", worst_unblocked);
    $display("FIGURE blocked_latency_cycles %0d", worst_blocked);
    if (worst_unblocked > UNBLOCKED_LIMIT) fail($sformatf("unblocked snoop took %0d cycles", worst_unblocked));
    if (worst_blocked > BLOCKED_LIMIT) fail($sformatf("blocked snoop took %0d cycles after its completion", worst_blocked));

    core_reset(1'b0);
    test_fairness();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic check_config(logic [13:0] base, bit enable, string where);
    apb_expect(REG_CTRL,   {31'h0, enable}, {where, " CTRL"});
    apb_expect(REG_WINDOW, {18'h0, base},   {where, " WINDOW"});
  endtask

  task automatic traffic_on();
    gen_updates = 1'b1;
    gen_snoops  = 1'b1;
  endtask

  // A reset of rst_n ends the L2 and host side too, so the bench starts over
  // with defaults and keeps offering traffic through the reset.
  task automatic core_reset(bit apb_too);
    offer_in_reset = 1'b1;
    pulse_reset(1'b1, apb_too);
    wait_ready_after_reset();
    offer_in_reset = 1'b0;
  endtask

  task automatic test_resets();
    logic [13:0] base;
    apb_item_t   result;
    base = 14'h1E7;
    configure(base);
    use_tags(3, 9'h051);
    gen_slot_base  = 128;
    gen_slot_count = 64;
    cpl_min        = 30;
    cpl_max        = 60;

    // presetn alone in traffic, with a read cut short
    traffic_on();
    wait_cycles(600 + int'(rnd(400)));
    fork
      apb_transfer(1'b0, REG_STATUS, 32'h0, result);
      begin
        @(posedge pclk);
        @(posedge pclk);
        pulse_reset(1'b0, 1'b1);
      end
    join
    if (!result.aborted) fail("read cut by presetn was not abandoned");
    check_config(base, 1'b1, "after presetn");
    wait_cycles(400);
    stop_traffic();
    wait_quiet();
    check_registers("after presetn");

    // rst_n alone in traffic
    traffic_on();
    wait_cycles(500 + int'(rnd(500)));
    core_reset(1'b0);
    wait_cycles(100);
    stop_traffic();
    wait_quiet();
    check_registers("after rst_n");
    configure(base);
    traffic_on();
    wait_cycles(500 + int'(rnd(300)));

    // Both together in traffic
    core_reset(1'b1);
    wait_cycles(50);
    stop_traffic();
    wait_quiet();
    check_registers("after both resets");

    // APB transfers that start while the clk domain is in reset wait for it
    for (int delay = 6; delay < 40; delay += 7) begin
      fork
        core_reset(1'b0);
        begin
          wait_cycles(delay);
          apb_expect(REG_ID, ID_VALUE, "read started in the clk reset");
        end
      join
    end
    configure(base);

    // Each reset across each cycle of an APB transfer, from a random state
    for (int offset = 0; offset < 48; offset += 2) begin
      for (int kind = 0; kind < 3; kind++) begin
        bit core;
        bit apb;
        core = kind != 0;
        apb  = kind != 1;
        if (!m_enable) configure(base);
        traffic_on();
        wait_cycles(20 + int'(rnd(200)));
        fork
          apb_transfer(offset % 4 == 0 ? 1'b0 : 1'b1, offset % 4 == 0 ? REG_WINDOW : REG_CTRL,
                       32'h1, result);
          begin
            while (apb_state == 0) @(posedge clk);
            wait_cycles(offset);
            if (core) offer_in_reset = 1'b1;
            pulse_reset(core, apb);
          end
        join
        if (core) begin
          wait_ready_after_reset();
          offer_in_reset = 1'b0;
        end
        if (!result.aborted && result.slverr && !result.write && result.rdata !== 32'h0) begin
          fail("transfer cut by a reset returned data with its error");
        end
        apb_expect(REG_ID, ID_VALUE, "first access after a reset");
        stop_traffic();
        wait_quiet();
        if (core) check_config(14'h0, 1'b0, "after rst_n in a transfer");
        else check_config(base, 1'b1, "after presetn in a transfer");
      end
    end
    check_registers("after reset sweep");

    core_reset(1'b0);
    test_reset_ports();
    test_apb_reset();
  endtask

  // ==========================================================================
  // Stress: backpressure, full tables, stray and undefined inputs
  // ==========================================================================
  task automatic test_stress();
    logic [13:0] base;
    logic [31:0] data;
    base = 14'h33C;
    configure(base);
    use_tags(4, 9'h0A2);
    gen_slot_base  = 256;
    gen_slot_count = 32;
    gen_held_pct   = 25;
    traffic_on();

    // Random and stalling readies, stray completions
    rsp_mode  = 1;
    wb_mode   = 1;
    ready_pct = 55;
    bogus_pct = 2;
    wait_cycles(1500);
    rsp_mode = 2;
    wb_mode  = 2;
    wait_cycles(1500);

    // Full bank queues behind a stopped writeback port
    rsp_mode    = 0;
    wb_mode     = 0;
    wb_hold_low = 1'b1;
    wait_cycles(600);
    if (upd_ready !== 1'b0 || snp_ready !== 1'b0) fail("ports still ready with the writeback port stopped");
    wb_hold_low = 1'b0;
    wait_cycles(400);

    // Full conflict queue with evictions going on, short completions
    bogus_pct    = 0;
    wait_cycles(20);
    apb_read(REG_CPL, data);
    if (data !== 32'(m_cpl)) fail($sformatf("CPL_COUNT %0d before the full conflict queue, expected %0d", data, m_cpl));
    cpl_min      = 1;
    cpl_max      = 8;
    gen_held_pct = 70;
    rsp_hold_low = 1'b1;
    wait_cycles(1200);
    rsp_hold_low = 1'b0;
    gen_held_pct = 25;
    wait_cycles(600);
    apb_read(REG_CPL, data);
    if (data !== 32'(m_cpl)) fail($sformatf("CPL_COUNT %0d after the full conflict queue, expected %0d", data, m_cpl));
    bogus_pct    = 2;

    // Full table with slow completions
    cpl_min = 400;
    cpl_max = 700;
    wait_cycles(1500);
    cpl_min = 20;
    cpl_max = 120;

    // Undefined codes, addresses outside the window, releases of every kind
    gen_odd_pct = 6;
    fork
      wait_cycles(2500);
      begin
        logic [5:0] attrs[6];
        attrs = '{6'd12, 6'd15, 6'h13, 6'h21, 6'd3, 6'd0};
        foreach (attrs[i]) begin
          start_release(make_addr(i == 4 ? base ^ 14'h11 : base, gen_tags[i % 4], gen_slot_base, 0),
                        attrs[i]);
          wait_release();
          wait_cycles(50);
        end
      end
    join
    gen_odd_pct = 0;
    bogus_pct   = 0;
    start_release(make_addr(base, gen_tags[1], gen_slot_base, 0), 6'd9);
    wait_release();
    stop_traffic();
    wait_quiet();
    check_registers("after stress");

    // Completions for identifiers that are not allocated
    for (int id = 0; id < 64; id += 3) begin
      cpl_item_t stray;
      stray.due    = cycle;
      stray.id     = 6'(id);
      stray.serial = -1;
      cpl_q.push_back(stray);
      wait_cycles(3);
    end
    wait_quiet();
    check_registers("after stray completions");

    // Any write clears a counter
    apb_write(REG_ERR, 32'h0);
    apb_write(REG_PROTO, 32'h5);
    apb_write(REG_CPL, 32'hFFFF_FFFF);
    apb_write(REG_DROP, 32'h1);
    apb_write(REG_LATE, 32'h8000_0000);
    apb_write(REG_STATUS, 32'h1);
    apb_write(REG_ID, 32'h1);
    apb_write(12'h024, 32'h1);
    apb_write(12'hFFC, 32'h1);
    apb_read(12'h040, data);
    check_registers("after clearing the counters");
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================
  localparam int OPS_PAIRED = 9;   // five updates, two snoops, walker, notice

  task automatic wait_wb(int count_before, int limit = 2000);
    int waited;
    waited = 0;
    while (acc_wb <= count_before && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (acc_wb <= count_before) fail("expected writeback did not appear");
  endtask

  task automatic complete_now(int id);
    int prior;
    prior   = last_cpl_cycle;
    cpl_only = id;
    foreach (cpl_q[i]) if (cpl_q[i].id == id) cpl_q[i].due = cycle;
    while (last_cpl_cycle == prior || cpl_cur_valid) @(posedge clk);
    cpl_only = -1;
  endtask

  task automatic make_dirty(logic [33:0] line);
    send_update(line, OP_FILL_OWNED);
    send_update(line, OP_WRITE, rnd_mask());
  endtask

  // One operation of the pair, on line
  task automatic paired_op(int op, logic [33:0] line, logic [33:0] other_tag_line);
    int id;
    case (op)
      0: send_update(other_tag_line, OP_FILL_SHARED);
      1: send_update(other_tag_line, OP_FILL_OWNED);
      2: send_update(line, OP_UPGRADE);
      3: send_update(line, OP_WRITE, rnd_mask());
      4: send_update(line, OP_EVICT);
      5: id = send_snoop(line, 2'd0);
      6: id = send_snoop(line, 2'd1);
      7: start_release(line, 6'd0);
      default: ;
    endcase
  endtask

  // Both lines of one state word, back to back, in every pair of operations
  task automatic case_state_word(logic [13:0] base);
    int count;
    count = 0;
    cpl_min = 8;
    cpl_max = 16;
    for (int prep = 0; prep < 2; prep++) begin
      for (int first = 0; first < OPS_PAIRED; first++) begin
        for (int second = 0; second < 7; second++) begin
          for (int order = 0; order < 2; order++) begin
            logic [33:0] line_a;
            logic [33:0] line_b;
            logic [33:0] alt_a;
            logic [33:0] alt_b;
            int slot;
            int bank;
            int prior;
            bank   = count % 4;
            slot   = 2 * (count % 32);
            line_a = make_addr(base, 9'h040, slot + order, bank);
            line_b = make_addr(base, 9'h040, slot + 1 - order, bank);
            alt_a  = make_addr(base, 9'h041, slot + order, bank);
            alt_b  = make_addr(base, 9'h041, slot + 1 - order, bank);
            count++;

            if (prep == 0) begin
              make_dirty(line_a);
              make_dirty(line_b);
            end else begin
              send_update(line_a, OP_FILL_SHARED);
              send_update(line_b, OP_FILL_SHARED);
              if (first >= 7) send_update(line_a, OP_UPGRADE);
              if (first >= 7) send_update(line_a, OP_WRITE, rnd_mask());
            end
            wait_quiet();

            if (first == 8) begin
              // Notice: the release writeback of A completes next to B's operation
              cpl_hold = 1'b1;
              prior   = acc_wb;
              start_release(line_a, 6'd0);
              wait_wb(prior);
              paired_op(second, line_b, alt_b);
              complete_now(last_wb_id);
              cpl_hold = 1'b0;
            end else begin
              paired_op(first, line_a, alt_a);
              if ((first >= 5) != (second >= 5) && count % 2 == 0) wait_cycles(1);
              paired_op(second, line_b, alt_b);
            end
            wait_release();
            wait_quiet();

            // Expose both lines
            send_update(line_a, OP_EVICT);
            send_update(line_b, OP_EVICT);
            send_update(alt_a, OP_EVICT);
            send_update(alt_b, OP_EVICT);
            wait_quiet();
          end
        end
      end
    end
  endtask

  // Release, shared snoop, completion, second snoop, eviction
  task automatic case_notice_after_downgrade(logic [13:0] base);
    logic [33:0] line;
    int release_id;
    int downgrade_id;
    int prior;
    int id;
    for (int gap = 0; gap < 12; gap += 3) begin
      line = make_addr(base, 9'h050, 40 + gap, gap % 4);
      make_dirty(line);
      wait_quiet();
      cpl_hold = 1'b1;
      prior   = acc_wb;
      start_release(line, 6'd2);
      wait_wb(prior);
      release_id = last_wb_id;
      prior     = acc_wb;
      id         = send_snoop(line, 2'd0);
      wait_wb(prior);
      downgrade_id = last_wb_id;
      complete_now(release_id);
      wait_cycles(gap);
      id = send_snoop(line, 2'd0);
      wait_cycles(gap);
      complete_now(downgrade_id);
      cpl_hold = 1'b0;
      send_update(line, OP_EVICT);
      wait_release();
      wait_quiet();
    end
  endtask

  // Three snoops to one line around a completion
  task automatic case_three_snoops(logic [13:0] base);
    logic [33:0] line;
    int id;
    int prior;
    int wb;
    for (int offset = -4; offset <= 8; offset++) begin
      line = make_addr(base, 9'h060, 80 + (offset & 15), (offset + 4) % 4);
      make_dirty(line);
      wait_quiet();
      cpl_hold = 1'b1;
      prior   = acc_wb;
      id       = send_snoop(line, 2'd0);
      wait_wb(prior);
      wb = last_wb_id;
      id = send_snoop(line, 2'd0);
      wait_cycles(6);
      if (offset < 0) begin
        id = send_snoop(line, offset % 2 ? 2'd1 : 2'd0);
        wait_cycles(-offset);
        complete_now(wb);
      end else begin
        complete_now(wb);
        wait_cycles(offset);
        id = send_snoop(line, offset % 2 ? 2'd1 : 2'd0);
      end
      cpl_hold = 1'b0;
      wait_quiet();
    end
  endtask

  // Completions aimed at one bank while its queue is full
  task automatic case_one_bank(logic [13:0] base);
    int length;
    cpl_min = 90;
    cpl_max = 102;
    for (int slot = 0; slot < 128; slot++) make_dirty(make_addr(base, 9'h070, slot, 0));
    wait_quiet();
    use_tags(1, 9'h070);
    gen_bank_mask  = 4'h1;
    gen_slot_base  = 0;
    gen_slot_count = 256;
    gen_held_pct   = 5;
    traffic_on();
    wait_cycles(100);
    start_release(make_addr(base, 9'h070, 0, 0), 6'd9);
    wait_release(6000);
    length = rel_last_end - rel_start;
    $display("release of 128 dirty lines in one busy bank took %0d cycles", length);
    if (length > 3000) fail($sformatf("release in one busy bank took %0d cycles", length));
    stop_traffic();
    gen_bank_mask = 4'hF;
    wait_quiet();
  endtask

  // Writes next to an invalidating or shared snoop of a dirty line
  task automatic case_late_write(logic [13:0] base);
    logic [33:0] line;
    int id;
    for (int variant = 0; variant < 6; variant++) begin
      line = make_addr(base, 9'h080, 200 + variant, variant % 4);
      make_dirty(line);
      wait_quiet();
      id = send_snoop(line, variant % 2 ? 2'd0 : 2'd1);
      if (variant < 4) wait_cycles(1);
      send_update(line, OP_WRITE, rnd_mask());
      wait_quiet();
    end
  endtask

  // Releases behind a queued write and just after an eviction
  task automatic case_release_order(logic [13:0] base);
    logic [33:0] line;
    for (int variant = 0; variant < 4; variant++) begin
      line = make_addr(base, 9'h090, 300 + variant, variant);
      send_update(line, OP_FILL_OWNED);
      if (variant >= 2) make_dirty(make_addr(base, 9'h090, 300 + variant + 8, variant));
      wait_quiet();
      send_update(line, OP_WRITE, rnd_mask());
      if (variant % 2) @(posedge clk);
      start_release(line, variant >= 2 ? 6'd4 : 6'd0);
      wait_release();
      wait_quiet();
    end
    for (int variant = 0; variant < 4; variant++) begin
      line = make_addr(base, 9'h091, 320 + variant, variant);
      make_dirty(line);
      wait_quiet();
      cpl_min = 200;
      cpl_max = 200;
      send_update(line, OP_EVICT);
      if (variant % 2) @(posedge clk);
      start_release(line, variant >= 2 ? 6'd5 : 6'd0);
      wait_release();
      cpl_min = 20;
      cpl_max = 40;
      wait_quiet();
    end
  endtask

  // Fill into a slot that holds another line
  task automatic case_fill_recall(logic [13:0] base);
    logic [33:0] old_line;
    logic [33:0] new_line;
    int id;
    for (int variant = 0; variant < 8; variant++) begin
      old_line = make_addr(base, 9'h0A0, 360 + variant, variant % 4);
      new_line = make_addr(base, 9'h0A1, 360 + variant, variant % 4);
      if (variant % 4 == 0) send_update(old_line, OP_FILL_SHARED);
      else if (variant % 4 == 1) send_update(old_line, OP_FILL_OWNED);
      else make_dirty(old_line);
      if (variant % 4 == 3) wait_quiet();
      send_update(new_line, variant < 4 ? OP_FILL_OWNED : OP_FILL_SHARED);
      send_update(new_line, OP_WRITE, rnd_mask());
      id = send_snoop(old_line, 2'd0);
      id = send_snoop(new_line, 2'd1);
      wait_quiet();
    end
  endtask

  // Snoops whose own writeback completes within a few cycles
  task automatic case_short_completion(logic [13:0] base);
    logic [33:0] line;
    int id;
    for (int latency = 1; latency <= 12; latency++) begin
      for (int held = 0; held < 2; held++) begin
        line = make_addr(base, 9'h0B0, 400 + latency, (latency + held) % 4);
        make_dirty(line);
        wait_quiet();
        cpl_min      = latency;
        cpl_max      = latency;
        rsp_hold_low = held;
        id = send_snoop(line, latency % 2 ? 2'd1 : 2'd0);
        wait_cycles(60);
        rsp_hold_low = 1'b0;
        wait_quiet(2000);
      end
    end
    cpl_min = 20;
    cpl_max = 40;
  endtask

  task automatic test_directed();
    logic [13:0] base;
    base = 14'h0C9;
    configure(base);
    cpl_min = 20;
    cpl_max = 40;
    case_short_completion(base);
    case_late_write(base);
    case_release_order(base);
    case_fill_recall(base);
    case_notice_after_downgrade(base);
    case_three_snoops(base);
    check_registers("after directed cases");
    case_state_word(base);
    check_registers("after state word pairs");
    case_one_bank(base);
    check_registers("after one-bank release");

    core_reset(1'b0);
    test_lookup_wait();
  endtask

  // ==========================================================================
  // Flush and window change
  // ==========================================================================
  task automatic wait_flush_end();
    logic [31:0] data;
    int polls;
    polls = 0;
    while (m_flush) begin
      wait_cycles(40);
      apb_read(REG_STATUS, data);
      if (data[0]) fail("STATUS shows ENABLE during the flush");
      if (!data[2]) begin
        walk_finish("flush");
        m_flush = 1'b0;
      end
      polls++;
      if (polls > 200) begin
        fail("flush did not end");
        return;
      end
    end
  endtask

  task automatic test_flush();
    logic [13:0] base;
    logic [13:0] next_base;
    logic [31:0] data;
    base      = 14'h2F1;
    next_base = 14'h0D4;
    configure(base);
    use_tags(3, 9'h0B3);
    gen_slot_base  = 0;
    gen_slot_count = 128;
    cpl_min        = 90;
    cpl_max        = 102;

    for (int round = 0; round < 3; round++) begin
      traffic_on();
      wait_cycles(1500);
      stop_traffic();
      wait_release();
      wait_cycles(round * 20);

      // Disable: flush with snoops still arriving, refused writes. Queued
      // updates drain first, because the model applies the write when the
      // transfer starts.
      while (upd_q.size() > 0 || upd_valid) @(posedge clk);
      apb_write(REG_CTRL, 32'h0);
      gen_snoops = 1'b1;
      apb_write(REG_WINDOW, {18'h0, next_base});
      apb_write(REG_CTRL, 32'h1);
      wait_cycles(300);
      gen_snoops = 1'b0;
      wait_flush_end();
      wait_quiet();
      check_registers("after flush");

      // Disabled: ignored updates, top answers, releases at once
      traffic_on();
      wait_cycles(200);
      stop_traffic();
      start_release(make_addr(base, gen_tags[0], 0, 0), 6'd8);
      wait_release();
      wait_quiet();

      // New window over the same slots
      apb_write(REG_WINDOW, {18'h0, next_base});
      apb_write(REG_CTRL, 32'h1);
      apb_write(REG_WINDOW, {18'h0, base});
      gen_window = next_base;
      traffic_on();
      wait_cycles(800);
      gen_window = base;
      wait_cycles(100);
      gen_window = next_base;
      wait_cycles(300);
      stop_traffic();
      wait_quiet();
      check_registers("after window change");
      next_base = base;
      base      = gen_window;
    end

    core_reset(1'b0);
    test_flush_release();
    test_flush_order();
  endtask

  // ==========================================================================
  // Parked completions and chosen identifiers
  // ==========================================================================
  function automatic void unpark_all();
    foreach (cpl_parked[i]) cpl_parked[i] = 1'b0;
  endfunction

  function automatic int parked_count();
    int count;
    count = 0;
    foreach (cpl_q[i]) if (cpl_parked[cpl_q[i].id]) count++;
    return count;
  endfunction

  function automatic void unpark_next();
    foreach (cpl_q[i]) begin
      if (cpl_parked[cpl_q[i].id]) begin
        cpl_parked[cpl_q[i].id] = 1'b0;
        return;
      end
    end
  endfunction

  function automatic bit completion_waiting();
    if (cpl_cur_valid) return 1'b1;
    foreach (cpl_q[i]) if (!cpl_parked[cpl_q[i].id]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void send_snoop_id(logic [33:0] addr, logic [1:0] kind, logic [11:0] id);
    snp_item_t item;
    if (id_queued[id] || snp_open.exists(id)) begin
      fail($sformatf("bench chose snoop id %h while it is open", id));
      return;
    end
    id_queued[id] = 1'b1;
    item.addr     = addr;
    item.sector   = 2'(rnd(4));
    item.attr     = {kind, id};
    snp_q.push_back(item);
  endfunction

  function automatic void send_stray(int id);
    cpl_item_t stray;
    stray.due    = cycle;
    stray.id     = 6'(id);
    stray.serial = -1;
    cpl_q.push_back(stray);
  endfunction

  // Ports idle apart from parked completions
  task automatic wait_settled(int extra = 24, int limit = 5000);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < extra) begin
      @(posedge clk);
      waited++;
      if (upd_q.size() == 0 && snp_q.size() == 0 && !upd_valid && !snp_valid && !rel_req &&
          !wb_valid && (!rsp_valid || rsp_hold_low) && !completion_waiting()) calm++;
      else calm = 0;
      if (waited > limit) begin
        fail($sformatf("ports still busy after %0d cycles", limit));
        show_outstanding();
        return;
      end
    end
  endtask

  task automatic wait_accepted(int count_before, int limit = 2000);
    int waited;
    waited = 0;
    while (acc_upd <= count_before && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (acc_upd <= count_before) fail("update not accepted");
  endtask

  task automatic expect_cpl_count(string where);
    logic [31:0] data;
    apb_read(REG_CPL, data);
    if (data !== 32'(m_cpl)) fail($sformatf("CPL_COUNT %0d %s, expected %0d", data, where, m_cpl));
  endtask

  // STATUS occupancy while every open writeback is parked
  task automatic expect_in_use(int entries, int rows, string where);
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    if (data[9:4] !== 6'(entries) || data[14:10] !== 5'(rows)) begin
      fail($sformatf("STATUS shows %0d entries and %0d rows %s, expected %0d and %0d",
                     data[9:4], data[14:10], where, entries, rows));
    end
  endtask

  function automatic int open_writebacks();
    int count;
    count = 0;
    foreach (id_open[i]) if (id_open[i] >= 0) count++;
    return count;
  endfunction

  // A completion for every identifier that has no writeback open, reserved
  // ones included
  task automatic stray_sweep(string where);
    for (int id = 0; id < 64; id++) begin
      if (id_open[id] < 0 && !cpl_parked[id]) send_stray(id);
    end
    wait_settled();
    expect_cpl_count(where);
  endtask

  // Evictions of clean-owned lines over every bank, with their completions
  // parked, so that the identifiers granted next are higher ones
  task automatic park_evictions(logic [13:0] base, int count, logic [8:0] tag);
    for (int i = 0; i < count; i++) send_update(make_addr(base, tag, 448 + i / 4, i % 4), OP_FILL_OWNED);
    wait_settled();
    cpl_park_new = 1'b1;
    for (int i = 0; i < count; i++) send_update(make_addr(base, tag, 448 + i / 4, i % 4), OP_EVICT);
    wait_settled();
    cpl_park_new = 1'b0;
    expect_in_use(open_writebacks(), 0, "with evictions parked");
  endtask

  // ==========================================================================
  // Early completions, stray completions, row age
  // ==========================================================================
  // Completions return within 1 to 3 cycles of their command while the
  // snoop's event still waits for room in the response stream. With
  // use_spare set, one bank evicts a line meanwhile instead, so it takes
  // the next free identifier.
  task automatic early_round(logic [13:0] base, int round, bit use_spare);
    logic [33:0] lines[4];
    logic [33:0] spare;
    int filler_bank;
    int spare_bank;
    int id;
    filler_bank = round % 4;
    spare_bank  = use_spare ? (filler_bank + 1 + (round / 4) % 3) % 4 : 4;
    spare       = make_addr(base, 9'h0E0 + 9'(round), 416 + round % 32, spare_bank);
    for (int b = 0; b < 4; b++) begin
      lines[b] = make_addr(base, 9'h0E0 + 9'(round), 384 + round % 32, b);
      if (b != spare_bank) make_dirty(lines[b]);
    end
    if (use_spare) send_update(spare, OP_FILL_OWNED);
    wait_settled();

    foreach (id_touched[i]) id_touched[i] = 1'b0;
    rsp_hold_low = 1'b1;
    for (int i = 0; i < 10; i++) id = send_snoop(make_addr(base, 9'h1F0, 320 + i, filler_bank), 2'd0);
    wait_cycles(60);
    for (int b = 0; b < 4; b++) begin
      if (b != filler_bank && b != spare_bank) id = send_snoop(lines[b], 2'(b % 2));
    end
    wait_cycles(80);
    if (use_spare) send_update(spare, OP_EVICT);
    id = send_snoop(lines[filler_bank], 2'd1);
    wait_cycles(20 + int'(rnd(20)));

    // Stray completions while allocation events wait. Reserved identifiers
    // whose commands have not appeared must still be counted.
    for (int i = 0; i < 64; i++) begin
      if (id_open[i] < 0 && !cpl_parked[i] && !id_touched[i]) send_stray(i);
    end
    while (completion_waiting()) @(posedge clk);
    rsp_hold_low = 1'b0;
    wait_settled();
    for (int b = 0; b < 4; b++) begin
      if (b != spare_bank) send_update(lines[b], OP_EVICT);
    end
    wait_settled();
  endtask

  // Snoops with their writebacks parked hold the lowest rows, then two
  // snoops of one line become ready together. With swap set, one parked row
  // is freed between them, so that the younger snoop takes a lower row.
  task automatic age_round(logic [13:0] base, int rows, bit swap);
    logic [33:0] pair_line;
    logic [8:0]  tag;
    int id;
    int freed_id;
    int pair_id;
    tag = 9'h120 + 9'(rows) + (swap ? 9'h40 : 9'h0);
    for (int i = 0; i < rows; i++) send_update(make_addr(base, tag, 160 + i / 4, i % 4), OP_FILL_OWNED);
    pair_line = make_addr(base, tag, 176, rows % 4);
    make_dirty(pair_line);
    wait_settled();

    cpl_park_new = 1'b1;
    for (int i = 0; i < rows; i++) id = send_snoop(make_addr(base, tag, 160 + i / 4, i % 4), 2'd0);
    wait_settled();
    cpl_park_new = 1'b0;
    expect_in_use(rows, rows, "with snoops parked");
    freed_id = last_wb_id;
    cpl_min  = 6;
    cpl_max  = 6;
    if (swap) begin
      cpl_park_new = 1'b1;
      id = send_snoop(pair_line, 2'd0);
      wait_settled();
      cpl_park_new = 1'b0;
      pair_id      = last_wb_id;
      if (rows > 0) begin
        cpl_parked[freed_id] = 1'b0;
        wait_settled();
      end
      id = send_snoop(pair_line, 2'd0);
      wait_settled();
      cpl_parked[pair_id] = 1'b0;
    end else begin
      id = send_snoop(pair_line, 2'd0);
      id = send_snoop(pair_line, 2'd0);
    end
    wait_settled();
    unpark_all();
    wait_quiet();

    for (int i = 0; i < rows; i++) send_update(make_addr(base, tag, 160 + i / 4, i % 4), OP_EVICT);
    send_update(pair_line, OP_EVICT);
    wait_quiet();
  endtask

  // Two snoops of one line in rows four apart, with parked snoops in every
  // row below and between them, become ready in the same cycle
  task automatic age_gap(logic [13:0] base, int older_row);
    logic [33:0] pair_line;
    logic [8:0]  tag;
    int younger_row;
    int pair_wb;
    int id;
    younger_row = older_row + 4;
    tag         = 9'h160 + 9'(older_row);
    for (int i = 0; i < younger_row; i++) send_update(make_addr(base, tag, 160 + i / 4, i % 4), OP_FILL_OWNED);
    pair_line = make_addr(base, tag, 176, older_row % 4);
    make_dirty(pair_line);
    wait_settled();

    cpl_park_new = 1'b1;
    pair_wb      = -1;
    for (int i = 0; i < younger_row; i++) begin
      if (i == older_row) begin
        id = send_snoop(pair_line, 2'd0);
        wait_settled(8);
        pair_wb = last_wb_id;
      end else begin
        id = send_snoop(make_addr(base, tag, 160 + i / 4, i % 4), 2'd0);
        wait_settled(8);
      end
    end
    cpl_park_new = 1'b0;
    id = send_snoop(pair_line, 2'd0);
    wait_settled();
    expect_in_use(younger_row, younger_row + 1, "with a row pair parked");

    cpl_min = 6;
    cpl_max = 6;
    if (pair_wb >= 0) cpl_parked[pair_wb] = 1'b0;
    wait_settled();
    unpark_all();
    wait_quiet();

    for (int i = 0; i < younger_row; i++) send_update(make_addr(base, tag, 160 + i / 4, i % 4), OP_EVICT);
    send_update(pair_line, OP_EVICT);
    wait_quiet();
  endtask

  task automatic test_early();
    logic [13:0] base;
    base = 14'h1A9;
    configure(base);
    cpl_min = 1;
    cpl_max = 3;

    // Stray completions after single writebacks, bank by bank
    for (int round = 0; round < 12; round++) begin
      logic [33:0] line;
      line = make_addr(base, 9'h0C0 + 9'(round), 300 + round, (round * 3) % 4);
      send_update(line, OP_FILL_OWNED);
      send_update(line, OP_EVICT);
      wait_quiet();
      stray_sweep("after one eviction");
    end

    // Early completions with the lower identifiers held
    for (int held = 0; held <= 44; held += 4) begin
      park_evictions(base, held, 9'h0D0 + 9'(held));
      stray_sweep($sformatf("with %0d writebacks parked", held));
      cpl_min = 1;
      cpl_max = 3;
      for (int filler = 0; filler < 4; filler++) begin
        early_round(base, held + filler, 1'b0);
        early_round(base, held + filler, 1'b1);
      end
      expect_cpl_count("after early completions");
      unpark_all();
      wait_quiet();
    end
    check_registers("after early completions");

    // Pairs of snoops of one line behind every count of parked rows
    for (int rows = 0; rows <= 24; rows++) begin
      age_round(base, rows, 1'b0);
      age_round(base, rows, 1'b1);
    end
    for (int row = 0; row < 20; row++) age_gap(base, row);
    cpl_min = 1;
    cpl_max = 3;
    wait_quiet();
    check_registers("after row age");

    // Fills that must recall a line while no identifier is left, next to
    // writes and upgrades that need none
    for (int b = 0; b < 4; b++) begin
      send_update(make_addr(base, 9'h150, 470, b), OP_FILL_OWNED);
      send_update(make_addr(base, 9'h150, 471, b), OP_FILL_SHARED);
    end
    wait_quiet();
    park_evictions(base, TABLE_ENTRIES, 9'h151);
    if (open_writebacks() != TABLE_ENTRIES) begin
      fail($sformatf("%0d writebacks open with %0d demanded and none completed", open_writebacks(), TABLE_ENTRIES));
    end
    for (int b = 0; b < 4; b++) begin
      send_update(make_addr(base, 9'h152, 470, b), b % 2 ? OP_FILL_SHARED : OP_FILL_OWNED);
      send_update(make_addr(base, 9'h150, 471, b), OP_UPGRADE);
      send_update(make_addr(base, 9'h150, 471, b), OP_WRITE, rnd_mask());
    end
    wait_settled(200);
    unpark_all();
    wait_quiet();
    for (int b = 0; b < 4; b++) begin
      send_update(make_addr(base, 9'h152, 470, b), OP_EVICT);
      send_update(make_addr(base, 9'h150, 471, b), OP_EVICT);
    end
    wait_quiet();
    check_registers("after a full table");

    // The sweep's parked counts assume grants from entry 0 up, as after a reset
    core_reset(1'b0);
    test_early_hold();
  endtask

  // ==========================================================================
  // Releases, notices and release ranges
  // ==========================================================================
  // Sixteen dirty lines in each bank, one aligned block of 64 lines
  task automatic release_block(logic [13:0] base, logic [8:0] tag, int park_cycles, int busy);
    logic [33:0] first;
    int prior;
    int id;
    for (int i = 0; i < 16; i++) begin
      for (int b = 0; b < 4; b++) make_dirty(make_addr(base, tag, 128 + i, b));
    end
    wait_quiet();

    if (busy > 0) begin
      use_tags(2, tag ^ 9'h055);
      gen_slot_base  = 256;
      gen_slot_count = 48;
      gen_held_pct   = 20;
      traffic_on();
      if (busy > 1) wb_mode = 2;
    end
    cpl_min      = 20;
    cpl_max      = 90;
    cpl_park_new = park_cycles > 0;
    first        = make_addr(base, tag, 128, 0);
    start_release(first, 6'd6);
    wait_cycles(park_cycles);
    cpl_park_new = 1'b0;
    if (busy > 1) wb_hold_low = 1'b1;
    unpark_all();
    wait_cycles(busy > 1 ? 60 : 0);
    wb_hold_low = 1'b0;
    wait_release(8000);
    stop_traffic();
    wb_mode = 0;
    wait_quiet();

    // Every released line must now be clean-owned
    for (int i = 0; i < 16; i++) begin
      for (int b = 0; b < 4; b++) id = send_snoop(make_addr(base, tag, 128 + i, b), 2'd0);
    end
    wait_quiet();
    for (int i = 0; i < 16; i++) begin
      for (int b = 0; b < 4; b++) send_update(make_addr(base, tag, 128 + i, b), OP_EVICT);
    end
    wait_quiet();
  endtask

  // Releases of one and two lines next to dirty lines with the same A[19:2]
  // in the other banks
  task automatic small_releases(logic [13:0] base);
    for (int size = 0; size < 2; size++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [8:0] tag;
        int slot;
        tag  = 9'h0F0 + 9'(8 * size + bank);
        slot = 200 + 2 * bank + size;
        if (bank % 2) tag[8] = 1'b1;
        for (int b = 0; b < 4; b++) make_dirty(make_addr(base, tag, slot, b));
        wait_quiet();
        start_release(make_addr(base, tag, slot, bank), 6'(size));
        wait_release();
        wait_quiet();
        for (int b = 0; b < 4; b++) send_update(make_addr(base, tag, slot, b), OP_EVICT);
        wait_quiet();
      end
    end
  endtask

  // A write accepted a few cycles before the release is first presented
  task automatic release_after_write(logic [13:0] base);
    for (int offset = 0; offset < 4; offset++) begin
      for (int ahead = 0; ahead < 3; ahead++) begin
        logic [33:0] line;
        int bank;
        int prior;
        bank = (offset + ahead) % 4;
        line = make_addr(base, 9'h130 + 9'(ahead), 230 + offset, bank);
        send_update(line, OP_FILL_OWNED);
        for (int i = 0; i < ahead; i++) send_update(make_addr(base, 9'h138, 240 + i, bank), OP_FILL_SHARED);
        wait_quiet();
        for (int i = 0; i < ahead; i++) send_update(make_addr(base, 9'h138, 240 + i, bank), OP_EVICT);
        prior = acc_upd + ahead;
        send_update(line, OP_WRITE, rnd_mask());
        wait_accepted(prior);
        wait_cycles(offset);
        start_release(line, 6'(offset % 2));
        wait_release();
        wait_quiet();
        send_update(line, OP_EVICT);
        wait_quiet();
      end
    end
  endtask

  // A write held in the top behind a snoop whose answer cannot leave, then
  // a release of its line. The release must wait for the write.
  task automatic release_behind_snoop(logic [13:0] base);
    for (int ahead = 2; ahead < 12; ahead++) begin
      logic [33:0] line;
      int id;
      line = make_addr(base, 9'h13C, 250 + ahead, ahead % 4);
      send_update(line, OP_FILL_OWNED);
      wait_quiet();

      rsp_hold_low = 1'b1;
      for (int i = 0; i < ahead; i++) id = send_snoop(make_addr(base ^ 14'h40, 9'h0, 260 + i, i % 4), 2'd0);
      wait_cycles(20);
      send_update(line, OP_WRITE, rnd_mask());
      wait_cycles(ahead % 3);
      start_release(line, 6'd0);
      wait_cycles(30);
      rsp_hold_low = 1'b0;
      wait_release();
      wait_quiet();
      send_update(line, OP_EVICT);
      wait_quiet();
    end
  endtask

  task automatic wait_wb_stopped(int calm_cycles = 64);
    int prior;
    int calm;
    calm  = 0;
    prior = acc_wb;
    while (calm < calm_cycles) begin
      @(posedge clk);
      if (acc_wb == prior && !wb_valid) calm++;
      else calm = 0;
      prior = acc_wb;
    end
  endtask

  // Release writebacks of one bank in every identifier. With in_order set
  // they complete one a cycle, twice as fast as the bank takes notices, so
  // most entries complete while earlier notices of the bank still wait.
  task automatic notice_backlog(logic [13:0] base, int bank, bit in_order);
    logic [8:0] tag;
    int id;
    tag = 9'h1D0 + 9'(2 * bank) + 9'(in_order);
    for (int i = 0; i < 48; i++) make_dirty(make_addr(base, tag, i, bank));
    wait_quiet();

    cpl_min      = in_order ? 30 : 20;
    cpl_max      = in_order ? 30 : 90;
    cpl_park_new = 1'b1;
    start_release(make_addr(base, tag, 0, bank), 6'd8);
    wait_wb_stopped();
    cpl_park_new = 1'b0;
    cpl_min      = 1;
    cpl_max      = 3;
    if (in_order) begin
      unpark_all();
    end else begin
      // Completions in pairs at spacings of both parities, so that some
      // second notices meet a bank whose notice register is still full
      for (int pair = 0; parked_count() > 0; pair++) begin
        unpark_next();
        unpark_next();
        wait_cycles(6 + pair % 3);
      end
      unpark_all();
    end
    wait_release();

    // Every released line must be clean-owned from the cycle after rel_ready
    cpl_min = 20;
    cpl_max = 40;
    for (int i = 47; i >= 0; i--) id = send_snoop(make_addr(base, tag, i, bank), 2'd0);
    wait_quiet();
    for (int i = 0; i < 48; i++) send_update(make_addr(base, tag, i, bank), OP_EVICT);
    wait_quiet();
  endtask

  // Release writebacks held back until the walk has ended, then completed
  // one a cycle. A bank takes a waiting notice in its next slot pair, ahead
  // of all other work, so the notices of a single bank must drain at one
  // per two cycles. With several banks only the released lines are checked.
  task automatic notice_drain(logic [13:0] base, int bank_mask, int count);
    logic [8:0] tag;
    int banks;
    int prior;
    int first_cpl;
    int length;
    int limit;
    int id;
    tag   = 9'h1E0 + 9'(bank_mask);
    banks = 0;
    for (int b = 0; b < 4; b++) begin
      if (bank_mask[b]) begin
        banks++;
        for (int i = 0; i < count; i++) make_dirty(make_addr(base, tag, 256 + i, b));
      end
    end
    wait_quiet();

    cpl_min      = 1;
    cpl_max      = 1;
    cpl_park_new = 1'b1;
    prior        = acc_wb;
    start_release(make_addr(base, tag, 256, 0), 6'd8);
    wait_wb_stopped();
    cpl_park_new = 1'b0;
    if (acc_wb - prior != banks * count) begin
      fail($sformatf("release of %0d dirty lines issued %0d writebacks", banks * count, acc_wb - prior));
    end

    prior = last_cpl_cycle;
    unpark_all();
    while (last_cpl_cycle == prior) @(posedge clk);
    first_cpl = last_cpl_cycle;
    wait_release();
    length = rel_last_end - first_cpl;
    limit  = 2 * count + DRAIN_SLACK;
    $display("notices of %0d release writebacks in banks %b drained in %0d cycles", banks * count,
             4'(bank_mask), length);
    if (banks == 1 && length > limit) begin
      fail($sformatf("notices of %0d release writebacks in banks %b took %0d cycles, limit %0d",
                     banks * count, 4'(bank_mask), length, limit));
    end

    // Every released line is clean-owned
    cpl_min = 20;
    cpl_max = 40;
    for (int b = 0; b < 4; b++) begin
      if (bank_mask[b]) begin
        for (int i = 0; i < count; i++) id = send_snoop(make_addr(base, tag, 256 + i, b), 2'd0);
      end
    end
    wait_quiet();
    for (int b = 0; b < 4; b++) begin
      if (bank_mask[b]) begin
        for (int i = 0; i < count; i++) send_update(make_addr(base, tag, 256 + i, b), OP_EVICT);
      end
    end
    wait_quiet();
  endtask

  task automatic test_notices();
    logic [13:0] base;
    base = 14'h26B;
    configure(base);
    cpl_min = 20;
    cpl_max = 40;
    for (int bank = 0; bank < 4; bank++) begin
      notice_backlog(base, bank, 1'b1);
      notice_backlog(base, bank, 1'b0);
    end
    check_registers("after notice backlogs");
    for (int bank = 0; bank < 4; bank++) notice_drain(base, 1 << bank, 40);
    notice_drain(base, 4'hF, 10);
    notice_drain(base, 4'hC, 16);
    check_registers("after notice drains");
    cpl_min = 20;
    cpl_max = 40;
    small_releases(base);
    release_after_write(base);
    release_behind_snoop(base);
    check_registers("after small releases");
    release_block(base, 9'h041, 0, 0);
    release_block(base, 9'h1C2, 400, 1);
    release_block(base, 9'h143, 900, 2);
    release_block(base, 9'h044, 250, 2);
    check_registers("after release blocks");
  endtask

  // ==========================================================================
  // Corners: response fill, flush timing, reset in a flush
  // ==========================================================================
  // Responses with every identifier bit set wait behind a low rsp_ready
  task automatic full_id_responses(logic [13:0] base);
    logic [11:0] ids[16];
    logic [33:0] dirty_line;
    ids = '{12'hFFF, 12'h7FF, 12'hBFF, 12'hDFF, 12'hEFF, 12'hF7F, 12'hFBF, 12'hFDF,
            12'hFEF, 12'hFF7, 12'hFFB, 12'hFFD, 12'hFFE, 12'h3FF, 12'h5FF, 12'h9FF};
    for (int round = 0; round < 4; round++) begin
      dirty_line = make_addr(base, 9'h1A0, 20 + round, round);
      make_dirty(dirty_line);
      wait_quiet();
      rsp_hold_low = 1'b1;
      cpl_min = 10;
      cpl_max = 12;
      send_snoop_id(dirty_line, 2'd0, 12'hE3C ^ 12'(round));
      foreach (ids[i]) begin
        case ((i + round) % 4)
          0: send_snoop_id(make_addr(base ^ 14'h1, 9'h0, 30 + i, i % 4), 2'd0, ids[i]);
          1: send_snoop_id(make_addr(base, 9'h1B0, 30 + i, i % 4), 2'd2 + 2'(i % 2), ids[i]);
          default: send_snoop_id(make_addr(base, 9'h1B1, 30 + i, i % 4), 2'(i % 2), ids[i]);
        endcase
      end
      wait_cycles(150);
      rsp_hold_low = 1'b0;
      wait_quiet();
      send_update(dirty_line, OP_EVICT);
      wait_quiet();
    end
  endtask

  // Dirty lines in the last words of every bank, so that the flush walk
  // reaches them only at its end
  task automatic fill_walk_end(logic [13:0] base, logic [8:0] tag);
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 4; b++) begin
        if ((i + b) % 2) make_dirty(make_addr(base, tag, 508 + i, b));
        else send_update(make_addr(base, tag, 508 + i, b), OP_FILL_SHARED);
      end
    end
    wait_quiet();
  endtask

  task automatic late_flush(logic [13:0] base, logic [8:0] tag, bit snoops);
    int id;
    fill_walk_end(base, tag);
    cpl_min = 90;
    cpl_max = 102;
    apb_write(REG_CTRL, 32'h0);
    if (snoops) begin
      for (int i = 0; i < 4; i++) id = send_snoop(make_addr(base, tag, 508 + i, i), 2'(i % 2));
    end
    wait_flush_end();
    wait_quiet();
    check_registers("after a flush of the last words");
  endtask

  task automatic test_corners();
    logic [13:0] base;
    base = 14'h3A4;

    // Flush right after reset
    configure(base);
    late_flush(base, 9'h061, 1'b0);
    configure(base);
    late_flush(base, 9'h162, 1'b1);

    // Reset in the middle of a flush, then a flush again
    for (int delay = 100; delay <= 700; delay += 300) begin
      configure(base);
      fill_walk_end(base, 9'h063);
      cpl_min = 90;
      cpl_max = 102;
      apb_write(REG_CTRL, 32'h0);
      wait_cycles(delay);
      core_reset(1'b0);
      check_registers("after rst_n in a flush");
      configure(base);
      late_flush(base, 9'h064, 1'b1);
    end

    configure(base);
    full_id_responses(base);
    check_registers("after full responses");
  endtask

  // ==========================================================================
  // Protocol model counterexamples
  // ==========================================================================
  // Lines of the cases, with window base 0: A and C share slot 0 of bank 0,
  // B is slot 1 of bank 0, D is slot 0 of bank 1.
  localparam logic [33:0] LINE_A = 34'h000;
  localparam logic [33:0] LINE_B = 34'h004;
  localparam logic [33:0] LINE_C = 34'h800;
  localparam logic [33:0] LINE_D = 34'h001;
  localparam logic [127:0] SECTOR0_MASK = {96'h0, 32'hFFFF_FFFF};
  localparam logic [127:0] SECTOR1_MASK = {64'h0, 32'hFFFF_FFFF, 32'h0};

  task automatic clear_case_lines();
    send_update(LINE_A, OP_EVICT);
    send_update(LINE_B, OP_EVICT);
    send_update(LINE_C, OP_EVICT);
    send_update(LINE_D, OP_EVICT);
    wait_quiet();
    apb_write(REG_PROTO, 32'h0);
  endtask

  // Command held while its event waits for the response stream
  task automatic murphi_command_early();
    int prior;
    rsp_hold_low = 1'b1;
    send_snoop_id(LINE_A, 2'd1, 12'h000);
    send_update(LINE_A, OP_FILL_SHARED);
    send_snoop_id(LINE_A, 2'd1, 12'h001);
    wait_cycles(40);
    rsp_hold_low = 1'b0;
    wait_quiet();
    expect_cpl_count("after murphi_command_early");
  endtask

  // Shared snoop behind a full-line recall
  task automatic murphi_eco_full_line();
    send_update(LINE_A, OP_FILL_OWNED);
    send_update(LINE_C, OP_FILL_SHARED);
    cpl_min = 60;
    cpl_max = 60;
    send_snoop_id(LINE_A, 2'd0, 12'h000);
    wait_quiet();
  endtask

  // Shared snoop behind an older invalidating snoop
  task automatic murphi_eco_overtake();
    send_update(LINE_A, OP_FILL_SHARED);
    wait_quiet();
    cpl_min = 50;
    cpl_max = 50;
    send_snoop_id(LINE_A, 2'd1, 12'h000);
    send_snoop_id(LINE_A, 2'd0, 12'h001);
    wait_quiet();
  endtask

  // Fill into a slot held by a clean-owned line
  task automatic murphi_fill_recall();
    send_update(LINE_A, OP_FILL_OWNED);
    send_update(LINE_C, OP_FILL_SHARED);
    wait_quiet();
    send_snoop_id(LINE_A, 2'd1, 12'h000);
    wait_quiet();
  endtask

  // Back-to-back operations on one state word
  task automatic murphi_forward_word();
    send_update(LINE_A, OP_FILL_OWNED);
    send_update(LINE_B, OP_FILL_OWNED);
    send_update(LINE_A, OP_WRITE, SECTOR0_MASK);
    send_update(LINE_B, OP_FILL_SHARED);
    send_update(LINE_A, OP_EVICT);
    send_update(LINE_B, OP_EVICT);
    wait_quiet();
  endtask

  // Snoop after a completion must not overtake older snoops of its line
  task automatic murphi_free_early(int gap);
    int prior;
    send_update(LINE_A, OP_FILL_OWNED);
    wait_quiet();
    cpl_hold = 1'b1;
    prior    = acc_wb;
    send_snoop_id(LINE_A, 2'd0, 12'h000);
    send_snoop_id(LINE_A, 2'd0, 12'h001);
    wait_wb(prior);
    rsp_hold_low = 1'b1;
    wait_cycles(10);
    complete_now(last_wb_id);
    cpl_hold = 1'b0;
    wait_cycles(gap);
    send_snoop_id(LINE_A, 2'd0, 12'h002);
    wait_cycles(20);
    rsp_hold_low = 1'b0;
    wait_quiet();
  endtask

  // Notice after a downgrade of a released line
  task automatic murphi_notice();
    int release_id;
    int downgrade_id;
    int prior;
    send_update(LINE_A, OP_FILL_OWNED);
    send_update(LINE_A, OP_WRITE, SECTOR0_MASK);
    wait_quiet();
    cpl_hold = 1'b1;
    prior    = acc_wb;
    start_release(LINE_A, 6'd0);
    wait_wb(prior);
    release_id = last_wb_id;
    prior      = acc_wb;
    send_snoop_id(LINE_A, 2'd0, 12'h000);
    wait_wb(prior);
    downgrade_id = last_wb_id;
    complete_now(release_id);
    complete_now(downgrade_id);
    cpl_hold = 1'b0;
    wait_release();
    send_snoop_id(LINE_A, 2'd1, 12'h001);
    wait_quiet();
  endtask

  // Immediate answer overtaking a ready queued snoop of the same line
  task automatic murphi_ready_row(int offset);
    int d_id;
    int prior;
    send_update(LINE_D, OP_FILL_OWNED);
    wait_quiet();
    cpl_hold = 1'b1;
    prior    = acc_wb;
    send_snoop_id(LINE_D, 2'd0, 12'h010);
    send_snoop_id(LINE_D, 2'd0, 12'h011);
    wait_wb(prior);
    d_id               = last_wb_id;
    cpl_parked[d_id]   = 1'b1;
    cpl_hold           = 1'b0;
    cpl_min            = 4;
    cpl_max            = 4;
    send_update(LINE_A, OP_FILL_SHARED);
    send_update(LINE_C, OP_FILL_SHARED);
    wait_settled(8);
    send_snoop_id(LINE_A, 2'd0, 12'h000);
    wait_cycles(offset);
    foreach (cpl_q[i]) if (cpl_q[i].id == d_id) cpl_q[i].due = cycle;
    cpl_parked[d_id] = 1'b0;
    send_snoop_id(LINE_A, 2'd0, 12'h001);
    wait_quiet();
  endtask

  // Release behind an unfinished recall in its range
  task automatic murphi_release_wait();
    send_update(LINE_A, OP_FILL_OWNED);
    send_update(LINE_A, OP_WRITE, SECTOR0_MASK);
    wait_quiet();
    cpl_min = 150;
    cpl_max = 150;
    send_update(LINE_C, OP_FILL_SHARED);
    wait_wb(acc_wb);
    start_release(LINE_A, 6'd0);
    wait_release();
    wait_quiet();
  endtask

  // Write accepted behind an invalidating snoop
  task automatic murphi_snoop_mask();
    send_update(LINE_A, OP_FILL_OWNED);
    wait_quiet();
    send_snoop_id(LINE_A, 2'd1, 12'h000);
    send_update(LINE_A, OP_WRITE, SECTOR1_MASK);
    wait_quiet();
  endtask

  // Upgrade presented behind a fill that recalls its line
  task automatic murphi_upgrade_race();
    send_update(LINE_A, OP_FILL_SHARED);
    send_update(LINE_C, OP_FILL_SHARED);
    send_update(LINE_A, OP_UPGRADE);
    send_update(LINE_A, OP_WRITE, SECTOR0_MASK);
    wait_quiet();
    send_update(LINE_A, OP_EVICT);
    wait_quiet();
  endtask

  task automatic test_protocol();
    configure(14'h0);
    cpl_min = 20;
    cpl_max = 40;
    murphi_command_early();
    clear_case_lines();
    murphi_eco_full_line();
    clear_case_lines();
    murphi_eco_overtake();
    clear_case_lines();
    murphi_fill_recall();
    clear_case_lines();
    murphi_forward_word();
    clear_case_lines();
    for (int gap = 0; gap < 6; gap++) begin
      murphi_free_early(gap);
      clear_case_lines();
    end
    murphi_notice();
    clear_case_lines();
    for (int offset = 0; offset < 12; offset++) begin
      murphi_ready_row(offset);
      clear_case_lines();
    end
    murphi_release_wait();
    clear_case_lines();
    murphi_snoop_mask();
    clear_case_lines();
    murphi_upgrade_race();
    clear_case_lines();
    check_registers("after protocol cases");
  endtask

  // ==========================================================================
  // Identifier reuse
  // ==========================================================================
  // One bank evicts line by line. Each identifier that it used is completed
  // at once, and the next bank then issues a recall, so that its new
  // reservation is normally that identifier. A stray completion for it while
  // it is only reserved must be counted. The next bank then spends it on an
  // eviction that is held back, so the first bank's identifiers climb
  // through the table.
  task automatic handover_ladder(logic [13:0] base, int bank, int steps);
    logic [8:0] tag;
    int other;
    int prior;
    int used;
    int reused;
    int id;
    other  = (bank + 1) % 4;
    tag    = 9'h0C0 + 9'(bank);
    reused = 0;
    for (int i = 0; i < steps; i++) begin
      send_update(make_addr(base, tag, i, bank), OP_FILL_OWNED);
      send_update(make_addr(base, tag, 64 + i, other), OP_FILL_OWNED);
      send_update(make_addr(base, tag, 128 + i, other), OP_FILL_OWNED);
    end
    wait_quiet();
    cpl_min = 4;
    cpl_max = 12;

    for (int i = 0; i < steps; i++) begin
      // Eviction held back, then completed
      cpl_park_new = 1'b1;
      prior        = acc_wb;
      send_update(make_addr(base, tag, i, bank), OP_EVICT);
      wait_wb(prior);
      cpl_park_new = 1'b0;
      used         = last_wb_id;
      wait_settled();
      cpl_parked[used] = 1'b0;
      wait_settled();

      // The next bank recalls a line and is granted a new identifier
      id = send_snoop(make_addr(base, tag, 64 + i, other), 2'd1);
      wait_settled();
      stray_sweep($sformatf("after identifier %0d left bank %0d", used, bank));

      cpl_park_new = 1'b1;
      prior        = acc_wb;
      send_update(make_addr(base, tag, 128 + i, other), OP_EVICT);
      wait_wb(prior);
      cpl_park_new = 1'b0;
      if (last_wb_id == used) reused++;
      wait_settled();
    end
    $display("reuse: %0d of %0d evictions in bank %0d took the identifier last used by bank %0d",
             reused, steps, other, bank);
    unpark_all();
    wait_quiet();
  endtask

  // A stray completion offered from the start of a core reset is taken in
  // the first cycle that cpl_ready is high again, and counted once.
  task automatic completion_across_reset(bit apb_too, int id);
    fork
      core_reset(apb_too);
      begin
        wait_cycles(2);
        cpl_cur.due    = cycle;
        cpl_cur.id     = 6'(id);
        cpl_cur.serial = -1;
        cpl_cur_valid  = 1'b1;
      end
    join
    while (cpl_cur_valid) @(posedge clk);
    wait_quiet();
    check_registers("after a completion across a reset");
  endtask

  task automatic test_reuse();
    logic [13:0] base;
    base = 14'h17D;
    configure(base);
    for (int bank = 0; bank < 4; bank++) handover_ladder(base, bank, 40);
    check_registers("after identifier reuse");
    completion_across_reset(1'b0, 18);
    completion_across_reset(1'b1, 47);
  endtask

  // ==========================================================================
  // Notice slots and the last identifiers
  // ==========================================================================
  // Release completions return three to six cycles apart, so that the
  // queue empties between notices, while snoops of idle lines arrive at
  // other spacings and reach an empty queue in every phase of a notice,
  // some in the read slot that the notice takes. The notice must still
  // mark its line clean-owned.
  task automatic snoops_beside_notices(logic [13:0] base, int bank, int count);
    logic [8:0] tag;
    int prior;
    int id;
    tag = 9'h1A0 + 9'(bank);
    for (int i = 0; i < count; i++) make_dirty(make_addr(base, tag, 256 + i, bank));
    wait_quiet();

    cpl_min      = 1;
    cpl_max      = 1;
    cpl_park_new = 1'b1;
    prior        = acc_wb;
    start_release(make_addr(base, tag, 256, 0), 6'd8);
    wait_wb_stopped();
    cpl_park_new = 1'b0;
    if (acc_wb - prior != count) fail($sformatf("release of %0d dirty lines issued %0d writebacks", count, acc_wb - prior));

    fork
      for (int k = 0; parked_count() > 0; k++) begin
        unpark_next();
        wait_cycles(3 + k % 4);
      end
      for (int k = 0; k < count; k++) begin
        wait_cycles(5 + k % 5);
        id = send_snoop(make_addr(base, 9'h1B8, 320 + k % 64, bank), 2'(k % 2));
      end
    join
    wait_release();
    wait_quiet();

    // Every released line is clean-owned
    cpl_min = 20;
    cpl_max = 40;
    for (int i = 0; i < count; i++) id = send_snoop(make_addr(base, tag, 256 + i, bank), 2'd0);
    wait_quiet();
    for (int i = 0; i < count; i++) send_update(make_addr(base, tag, 256 + i, bank), OP_EVICT);
    wait_quiet();
  endtask

  // Lower identifiers parked, so that the banks hold the last four. Each
  // round fills the response path from one bank and lets the other three
  // snoop dirty lines, whose completions return while their events wait.
  // The filling bank keeps its identifier for the next round, so every one
  // of the last four completes early at least once.
  task automatic early_on_last(logic [13:0] base, int parked);
    park_evictions(base, parked, 9'h0F4);
    cpl_min = 1;
    cpl_max = 3;
    for (int round = 0; round < 8; round++) begin
      logic [33:0] lines[4];
      int filler;
      int id;
      filler = round % 4;
      for (int b = 0; b < 4; b++) begin
        lines[b] = make_addr(base, 9'h0F5 + 9'(round), 360 + round, b);
        if (b != filler) make_dirty(lines[b]);
      end
      wait_settled();

      rsp_hold_low = 1'b1;
      for (int i = 0; i < 10; i++) id = send_snoop(make_addr(base, 9'h1F4, 400 + i, filler), 2'd0);
      wait_cycles(60);
      for (int b = 0; b < 4; b++) begin
        if (b != filler) id = send_snoop(lines[b], 2'(b % 2));
      end
      wait_cycles(40 + int'(rnd(20)));
      while (completion_waiting()) @(posedge clk);
      rsp_hold_low = 1'b0;
      wait_settled();
      for (int b = 0; b < 4; b++) begin
        if (b != filler) send_update(lines[b], OP_EVICT);
      end
      wait_settled();
    end
    expect_cpl_count($sformatf("after early completions with %0d parked", parked));
    unpark_all();
    wait_quiet();
  endtask

  task automatic test_windows();
    logic [13:0] base;
    base = 14'h2E1;
    configure(base);
    for (int bank = 0; bank < 4; bank++) snoops_beside_notices(base, bank, 40);
    check_registers("after snoops beside notices");
    early_on_last(base, TABLE_ENTRIES - 4);
    early_on_last(base, TABLE_ENTRIES - 8);
    check_registers("after early completions on the last entries");
  endtask

  // ==========================================================================
  // Answers by snoop id, identifier reuse
  // ==========================================================================
  logic [19:0] answer_word[int];

  always @(posedge clk) begin : answer_log
    if (rsp_valid === 1'b1 && rsp_ready) answer_word[int'(rsp_data[11:0])] = rsp_data;
  end

  // Identifier that must not appear on wb while a snoop that waits on it is
  // unanswered. The answer may be presented only after the reuse, so the
  // test ends the watch before it lets the snoop's last writeback complete.
  int reuse_id    = -1;
  int reuse_snoop = -1;

  always @(posedge clk) begin : reuse_watch
    if (reuse_id >= 0 && wb_valid === 1'b1 && wb_ready && int'(wb_id) == reuse_id) begin
      fail($sformatf("wb_id %0d issued again for %h while snoop %h, which waits on it, is unanswered",
                     reuse_id, wb_addr, reuse_snoop));
    end
  end

  function automatic void expect_answer(int id, logic [1:0] state, logic [3:0] sectors, string what);
    logic [19:0] word;
    if (!answer_word.exists(id)) begin
      fail($sformatf("%s: snoop %h was not answered", what, id));
      return;
    end
    word = answer_word[id];
    if (word[13:12] !== state || word[17:14] !== sectors || word[18] !== 1'b1 || word[19] !== 1'b0) begin
      fail($sformatf("%s: snoop %h answered state %0d sectors %h waited %0d error %0d, expected state %0d sectors %h waited 1",
                     what, id, word[13:12], word[17:14], word[18], word[19], state, sectors));
    end
  endfunction

  // ==========================================================================
  // Lookup behind a full response stream
  // ==========================================================================
  // The invalidating snoop's lookup waits at the ordering input while the
  // response stream is full, and the downgrade of its line completes
  // meanwhile. Its answer must still wait for that downgrade.
  task automatic lookup_behind_full_stream(logic [13:0] base, int bank);
    logic [33:0] line;
    logic [31:0] status;
    int shared_id;
    int invalidating_id;
    int downgrade_id;
    int recall_id;
    int prior;
    int id;
    line = make_addr(base, 9'h0D5, 96 + bank, bank);
    send_update(line, OP_FILL_OWNED);
    wait_quiet();

    // Downgrade held
    cpl_hold  = 1'b1;
    prior     = acc_wb;
    shared_id = send_snoop(line, 2'd0);
    answer_word.delete(shared_id);
    wait_wb(prior);
    downgrade_id = last_wb_id;

    // Response stream filled
    rsp_hold_low = 1'b1;
    for (int i = 0; i < 5; i++) id = send_snoop(make_addr(base, 9'h0D6, 104 + i, (bank + i) % 4), 2'd0);
    wait_cycles(40);

    // Recall of the shared line
    prior           = acc_wb;
    invalidating_id = send_snoop(line, 2'd1);
    answer_word.delete(invalidating_id);
    wait_wb(prior);
    recall_id = last_wb_id;
    wait_cycles(50);
    apb_read(REG_STATUS, status);
    if (status[9:4] < 6'd2) begin
      fail($sformatf("STATUS shows %0d PWT entries in use with downgrade %0d and recall %0d outstanding",
                     status[9:4], downgrade_id, recall_id));
    end

    complete_now(downgrade_id);
    wait_cycles(20);
    complete_now(recall_id);
    cpl_hold = 1'b0;
    wait_cycles(60);
    rsp_hold_low = 1'b0;
    wait_quiet();

    expect_answer(shared_id, ST_CLEAN, 4'hF, "shared snoop behind its downgrade");
    expect_answer(invalidating_id, ST_SHARED, 4'hF, "invalidating snoop behind a waiting lookup");
  endtask

  // Every conflict-queue row is held when the second snoop's lookup arrives,
  // so the lookup waits at the ordering input while the first snoop's
  // downgrade completes and frees its row. Evictions in the other banks,
  // with parked completions, contend for the ordering input from lead cycles
  // before that completion and then take every free identifier. The first
  // downgrade's identifier must not be among them while the second snoop is
  // unanswered.
  task automatic lookup_behind_full_queue(logic [13:0] base, int bank, int lead);
    logic [33:0] line;
    logic [8:0]  tag;
    int first_id;
    int second_id;
    int downgrade_id;
    int second_downgrade_id;
    int prior;
    int id;
    tag  = 9'h0DA + 9'(lead);
    line = make_addr(base, tag, 48, bank);
    for (int i = 0; i < 23; i++) send_update(make_addr(base, tag, 32 + i / 4, i % 4), OP_FILL_OWNED);
    for (int i = 0; i < 27; i++) send_update(make_addr(base, tag, 64 + i / 3, (bank + 1 + i % 3) % 4), OP_FILL_OWNED);
    send_update(line, OP_FILL_OWNED);
    wait_settled();

    // Every row held
    cpl_park_new = 1'b1;
    for (int i = 0; i < 23; i++) id = send_snoop(make_addr(base, tag, 32 + i / 4, i % 4), 2'd0);
    wait_settled();
    prior    = acc_wb;
    first_id = send_snoop(line, 2'd0);
    answer_word.delete(first_id);
    wait_wb(prior);
    downgrade_id = last_wb_id;
    wait_settled();
    expect_in_use(24, 24, "with every row held");

    // Second snoop waits for a row
    send_update(line, OP_FILL_OWNED);
    prior     = acc_wb;
    second_id = send_snoop(line, 2'd0);
    answer_word.delete(second_id);
    wait_wb(prior);
    second_downgrade_id = last_wb_id;
    wait_cycles(10);

    // Evictions, then the first completion
    for (int i = 0; i < 27; i++) send_update(make_addr(base, tag, 64 + i / 3, (bank + 1 + i % 3) % 4), OP_EVICT);
    wait_cycles(lead);
    reuse_id    = downgrade_id;
    reuse_snoop = second_id;
    foreach (cpl_q[i]) if (cpl_q[i].id == downgrade_id) cpl_q[i].due = cycle;
    cpl_parked[downgrade_id] = 1'b0;
    wait_cycles(300);

    reuse_id     = -1;
    cpl_park_new = 1'b0;
    foreach (cpl_q[i]) if (cpl_q[i].id == second_downgrade_id) cpl_q[i].due = cycle;
    cpl_parked[second_downgrade_id] = 1'b0;
    wait_cycles(100);
    unpark_all();
    wait_quiet();
    expect_answer(first_id, ST_CLEAN, 4'hF, "first snoop with every row held");
    expect_answer(second_id, ST_CLEAN, 4'hF, "second snoop behind a full conflict queue");

    for (int i = 0; i < 23; i++) send_update(make_addr(base, tag, 32 + i / 4, i % 4), OP_EVICT);
    send_update(line, OP_EVICT);
    wait_quiet();
  endtask

  task automatic test_lookup_wait();
    logic [13:0] base;
    base = 14'h1C6;
    configure(base);
    cpl_min = 20;
    cpl_max = 40;
    for (int bank = 0; bank < 4; bank++) lookup_behind_full_stream(base, bank);
    for (int lead = 0; lead < 24; lead++) lookup_behind_full_queue(base, lead % 4, lead);
    check_registers("after lookups behind a full response stream");
  endtask

  // ==========================================================================
  // Early completion behind a parked eviction
  // ==========================================================================
  // An invalidating snoop's recall completes while its lookup waits for room
  // in the response stream, and an eviction of its line from before the
  // snoop stays parked, so the snoop stays unanswered. The recall's
  // identifier must stay in use until the answer: STATUS counts it, and the
  // bank's next eviction, which takes the lowest free identifier, must not
  // get it. The snoop is invalidating because the ECO revision lets a shared
  // one pass an eviction with no dirty sector.
  bit early_hold_seen[TABLE_ENTRIES];

  task automatic early_behind_eviction(logic [13:0] base, int round);
    logic [33:0] line;
    logic [33:0] other;
    int bank;
    int filler;
    int eviction_id;
    int recall_id;
    int snoop_id;
    int prior;
    int id;
    bank   = round % 4;
    filler = (bank + 1 + (round / 4) % 3) % 4;
    line   = make_addr(base, 9'h1C0, 256 + round % 32, bank);
    other  = make_addr(base, 9'h1C1, 288 + round % 32, bank);
    send_update(line, OP_FILL_OWNED);
    send_update(other, OP_FILL_OWNED);
    wait_settled();

    // Eviction parked, line filled again
    cpl_park_new = 1'b1;
    prior        = acc_wb;
    send_update(line, OP_EVICT);
    wait_wb(prior);
    cpl_park_new = 1'b0;
    eviction_id  = last_wb_id;
    send_update(line, OP_FILL_OWNED);
    wait_settled();

    // Recall completes while the lookup waits
    rsp_hold_low = 1'b1;
    for (int i = 0; i < 10; i++) id = send_snoop(make_addr(base, 9'h1C2, 320 + i, filler), 2'd0);
    wait_cycles(60);
    prior    = acc_wb;
    snoop_id = send_snoop(line, 2'd1);
    answer_word.delete(snoop_id);
    wait_wb(prior);
    recall_id = last_wb_id;
    wait_cycles(8);
    while (completion_waiting()) @(posedge clk);
    rsp_hold_low = 1'b0;
    wait_settled();
    if (recall_id < TABLE_ENTRIES) early_hold_seen[recall_id] = 1'b1;
    expect_in_use(open_writebacks() + 1, 1,
                  $sformatf("with recall %0d completed and eviction %0d parked", recall_id, eviction_id));

    // Next eviction of the bank, which waits while the table is full
    reuse_id    = recall_id;
    reuse_snoop = snoop_id;
    send_update(other, OP_EVICT);
    wait_settled(40);
    reuse_id = -1;

    // Parked eviction completes, then the answer
    cpl_parked[eviction_id] = 1'b0;
    wait_settled();
    expect_answer(snoop_id, ST_CLEAN, 4'hF, "invalidating snoop behind a parked eviction");
  endtask

  // Entries are granted lowest free first, so the recall takes the lowest
  // identifier that no parked eviction or bank holds. Rising counts of
  // parked evictions walk it up to 43. The rounds at the top alternate with
  // rounds that park at most three while the banks still hold identifiers
  // from the top, which gives 0 to 3. Two rounds park 43, because the one
  // identifier left free is 47 in the first and 46 in the second.
  task automatic test_early_hold();
    int missed;
    if (!m_enable) configure(14'h1A9);
    cpl_min = 1;
    cpl_max = 3;
    foreach (early_hold_seen[i]) early_hold_seen[i] = 1'b0;
    for (int round = 0; round < 49; round++) begin
      int tail[8];
      int parked;
      tail   = '{0, 41, 1, 42, 2, 43, 43, 3};
      parked = round < 41 ? round : tail[round - 41];
      park_evictions(m_base, parked, 9'h1C4);
      early_behind_eviction(m_base, round);
      unpark_all();
      wait_quiet();
    end

    missed = 0;
    foreach (early_hold_seen[i]) if (!early_hold_seen[i]) missed++;
    $display("early hold: recalls completed early behind a parked eviction on %0d of %0d identifiers",
             TABLE_ENTRIES - missed, TABLE_ENTRIES);
    foreach (early_hold_seen[i]) if (!early_hold_seen[i]) fail($sformatf("no early recall took identifier %0d", i));
    check_registers("after early completions behind parked evictions");
  endtask

  // ==========================================================================
  // Releases during a flush
  // ==========================================================================
  // A well-formed release of the window waits until the flush has ended.
  task automatic release_behind_flush(logic [13:0] base, int index);
    logic [33:0] line;
    logic [5:0]  sizes[4];
    logic [5:0]  size;
    logic [31:0] status;
    int recall_id;
    int recall_done;
    int prior;
    int done_before;
    int read_start;
    int polls;
    sizes = '{6'd0, 6'd3, 6'd7, 6'd11};
    size  = sizes[index];
    line  = make_addr(base, 9'h0E7, 200 + 9 * index, index);
    send_update(line, OP_FILL_OWNED);
    send_update(line, OP_WRITE, FULL_MASK);
    wait_quiet();

    // Flush with the recall held
    cpl_hold = 1'b1;
    prior    = acc_wb;
    apb_write(REG_CTRL, 32'h0);
    wait_wb(prior);
    recall_id = last_wb_id;

    // Release held behind the recall
    done_before = rel_done_count;
    start_release(line ^ 34'((1 << size) - 1), size);
    wait_cycles(40);
    if (rel_done_count != done_before) begin
      fail($sformatf("release of size %0d ended at cycle %0d while recall %0d of its line was outstanding",
                     size, rel_last_end, recall_id));
    end

    // A STATUS read that starts after rel_ready must no longer show the flush.
    complete_now(recall_id);
    recall_done = last_cpl_cycle;
    cpl_hold    = 1'b0;
    polls       = 0;
    do begin
      wait_cycles(20);
      read_start = cycle;
      apb_read(REG_STATUS, status);
      if (status[2] && rel_done_count != done_before && rel_last_end < read_start) begin
        fail($sformatf("release of size %0d ended at cycle %0d, before a STATUS read from cycle %0d that shows the flush",
                       size, rel_last_end, read_start));
      end
      polls++;
    end while (status[2] && polls < 200);

    // Release ends with the flush
    wait_release(64);
    if (rel_last_end <= recall_done) begin
      fail($sformatf("release of size %0d ended at cycle %0d, before the recall completed at cycle %0d",
                     size, rel_last_end, recall_done));
    end
    wait_flush_end();
    wait_quiet();
    configure(base);
  endtask

  // Releases with an undefined size, a reserved bit or another window end at
  // once, also during a flush.
  task automatic release_beside_flush(logic [13:0] base, int index);
    logic [33:0] line;
    logic [33:0] addrs[3];
    logic [5:0]  attrs[3];
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int recall_id;
    int prior;
    line = make_addr(base, 9'h0E8, 240 + 9 * index, index);
    send_update(line, OP_FILL_OWNED);
    send_update(line, OP_WRITE, FULL_MASK);
    wait_quiet();
    apb_read(REG_ERR, errors_before);

    cpl_hold = 1'b1;
    prior    = acc_wb;
    apb_write(REG_CTRL, 32'h0);
    wait_wb(prior);
    recall_id = last_wb_id;

    addrs = '{line, line, make_addr(base ^ 14'h0A0, 9'h0E8, 240 + 9 * index, index)};
    attrs = '{6'd12 + 6'(index), 6'h10 << (index % 2) | 6'(index), 6'(3 * index)};
    foreach (attrs[i]) begin
      start_release(addrs[i], attrs[i]);
      wait_release(100);
      if (rel_last_end - rel_start != 2) begin
        fail($sformatf("release %h/%h during a flush ended %0d cycles after rel_valid, expected 2",
                       addrs[i], attrs[i], rel_last_end - rel_start));
      end
    end
    apb_read(REG_ERR, errors_after);
    if (errors_after !== errors_before + 32'd2) begin
      fail($sformatf("ERR_COUNT went from %0d to %0d over two undefined releases in a flush",
                     errors_before, errors_after));
    end

    complete_now(recall_id);
    cpl_hold = 1'b0;
    wait_flush_end();
    wait_quiet();
    configure(base);
  endtask

  task automatic test_flush_release();
    logic [13:0] base;
    base = 14'h2A7;
    configure(base);
    cpl_min = 20;
    cpl_max = 40;
    for (int index = 0; index < 4; index++) begin
      release_behind_flush(base, index);
      release_beside_flush(base, index);
    end
    check_registers("after releases during a flush");
  endtask

  // ==========================================================================
  // Updates waiting ahead of a flush
  // ==========================================================================
  // Held responses keep an undefined snoop at the head of the snoop port, so
  // an undefined update and the update of the line behind it are still in the
  // update port when CTRL is cleared. Both were accepted with tracking on, so
  // the line's update must take effect before the flush visits the line.
  logic [33:0]  watch_line   = '0;
  bit           watch_on     = 1'b0;
  int           watch_count  = 0;
  logic [127:0] watch_mask   = '0;
  logic [3:0]   watch_sector = '0;
  logic [1:0]   watch_cause  = '0;
  int           watch_id     = -1;
  int           watch_done   = -1;

  always @(posedge clk) begin : line_watch
    if (watch_on && wb_valid === 1'b1 && wb_ready && wb_addr == watch_line) begin
      watch_count++;
      watch_mask   = wb_mask;
      watch_sector = wb_sector;
      watch_cause  = wb_cause;
      watch_id     = int'(wb_id);
      watch_done   = -1;
    end
    if (watch_on && watch_id >= 0 && cpl_valid && cpl_ready === 1'b1 && int'(cpl_id) == watch_id) begin
      watch_done = cycle;
    end
  end

  task automatic flush_behind_updates(logic [13:0] base, int form, int bank, int slot);
    logic [33:0]  line;
    logic [127:0] write_mask;
    logic [31:0]  err_before;
    logic [31:0]  late_before;
    logic [31:0]  proto_before;
    logic [31:0]  err_after;
    logic [31:0]  late_after;
    logic [31:0]  proto_after;
    logic [31:0]  status;
    logic [19:0]  word;
    string        what;
    string        names[3];
    bit           recalled;
    int           prior_snoops;
    int           prior_updates;
    int           read_end;
    int           waited;
    int           polls;
    int           id;
    names      = '{"FILL_OWNED of a line not held", "WRITE of a dirty-owned line", "EVICT of a shared line"};
    what       = $sformatf("%s, bank %0d slot %0d", names[form], bank, slot);
    line       = make_addr(base, 9'h0F0 + 9'(form), slot, bank);
    write_mask = {32'h0, 32'hFFFF_FFFF, 64'h0};
    recalled   = form != 2;

    // Line state
    if (form == 1) begin
      send_update(line, OP_FILL_OWNED);
      send_update(line, OP_WRITE, {96'h0, 32'h0000_FFFF});
    end else if (form == 2) begin
      send_update(line, OP_FILL_SHARED);
    end
    wait_quiet();
    apb_read(REG_ERR, err_before);
    apb_read(REG_LATE, late_before);
    apb_read(REG_PROTO, proto_before);
    watch_line  = line;
    watch_count = 0;
    watch_id    = -1;
    watch_done  = -1;
    watch_on    = 1'b1;

    // Response path filled
    rsp_hold_low = 1'b1;
    prior_snoops = acc_snp;
    for (int i = 0; i < 8; i++) id = send_snoop(make_addr(base, 9'h0F8, 300 + i, i % 4), 2'd0);
    waited = 0;
    while (acc_snp < prior_snoops + 8 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);

    // Undefined snoop and a shared one behind it
    id = send_snoop(make_addr(base, 9'h0F9, 320, bank), 2'd3);
    id = send_snoop(make_addr(base, 9'h0F9, 321, (bank + 1) % 4), 2'd0);
    waited = 0;
    while (acc_snp < prior_snoops + 10 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (acc_snp < prior_snoops + 10) fail($sformatf("%s: %0d of 10 snoops accepted with rsp_ready held at 0",
                                                   what, acc_snp - prior_snoops));

    // Undefined update, then the update of the line
    prior_updates = acc_upd;
    send_update(line, 3'd5);
    case (form)
      0: send_update(line, OP_FILL_OWNED);
      1: send_update(line, OP_WRITE, write_mask);
      default: send_update(line, OP_EVICT);
    endcase
    waited = 0;
    while (acc_upd < prior_updates + 2 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (acc_upd < prior_updates + 2) fail($sformatf("%s: %0d of 2 updates accepted behind the snoops",
                                                   what, acc_upd - prior_updates));

    // Flush, then the responses
    wait_cycles(40);
    apb_write(REG_CTRL, 32'h0);
    wait_cycles(300);
    rsp_hold_low = 1'b0;

    // STATUS.FLUSH falls only after the recall of the line has completed
    polls = 0;
    do begin
      wait_cycles(20);
      apb_read(REG_STATUS, status);
      read_end = cycle;
      polls++;
    end while (status[2] && polls < 200);
    if (status[2]) fail($sformatf("%s: flush still running after %0d STATUS reads", what, polls));
    if (recalled && watch_count == 0) begin
      fail($sformatf("%s: STATUS.FLUSH read 0 at cycle %0d with no recall of %h", what, read_end, line));
    end else if (recalled && (watch_done < 0 || watch_done >= read_end)) begin
      fail($sformatf("%s: STATUS.FLUSH read 0 at cycle %0d before the recall of %h completed",
                     what, read_end, line));
    end
    wait_flush_end();
    wait_quiet();
    watch_on = 1'b0;

    // Writebacks of the line
    if (!recalled && watch_count != 0) begin
      fail($sformatf("%s: %0d writebacks of %h after its eviction, the last cause %0d mask %h",
                     what, watch_count, line, watch_cause, watch_mask));
    end else if (recalled && watch_count != 1) begin
      fail($sformatf("%s: %0d writebacks of %h, expected one recall", what, watch_count, line));
    end else if (recalled && (watch_cause !== CAUSE_RECALL || watch_mask !== FULL_MASK || watch_sector !== 4'hF)) begin
      fail($sformatf("%s: flush writeback of %h has cause %0d sector %h mask %h, expected a recall of every byte",
                     what, line, watch_cause, watch_sector, watch_mask));
    end

    // ERR_COUNT takes the undefined update and the undefined snoop
    apb_read(REG_ERR, err_after);
    apb_read(REG_LATE, late_after);
    apb_read(REG_PROTO, proto_after);
    if (err_after !== err_before + 32'd2) begin
      fail($sformatf("%s: ERR_COUNT went from %0d to %0d, expected 2 more", what, err_before, err_after));
    end
    if (late_after !== late_before) begin
      fail($sformatf("%s: LATE_COUNT went from %0d to %0d", what, late_before, late_after));
    end
    if (proto_after !== proto_before) begin
      fail($sformatf("%s: PROTO_COUNT went from %0d to %0d", what, proto_before, proto_after));
    end
    check_registers($sformatf("after a flush behind a %s", what));

    // Nothing left tracked
    configure(base);
    id = send_snoop(line, 2'd0);
    answer_word.delete(id);
    wait_quiet();
    word = {2'b00, 4'h0, 2'b00, 12'(id)};
    if (!answer_word.exists(id)) begin
      fail($sformatf("%s: snoop %h of %h after the flush was not answered", what, id, line));
    end else if (answer_word[id] !== word) begin
      fail($sformatf("%s: snoop of %h after the flush answered %h, expected %h (not held)",
                     what, line, answer_word[id], word));
    end
  endtask

  // Each form in two banks and in slots 0 and 1, which the walk visits first
  task automatic test_flush_order();
    if (!m_enable) configure(14'h2B8);
    cpl_min = 20;
    cpl_max = 40;
    for (int form = 0; form < 3; form++) begin
      for (int variant = 0; variant < 2; variant++) begin
        flush_behind_updates(m_base, form, (2 * form + variant) % 4, (form + variant) % 2);
      end
    end
    check_registers("after flushes behind waiting updates");
  endtask

  // ==========================================================================
  // Port readies at the fall of rst_n
  // ==========================================================================
  // Every input is offered from the fall of rst_n, with a release of another
  // window that would end at once. The synchronizer may let a ready stay 1
  // for three edges, and every ready must be 0 from the fourth.
  task automatic readies_at_fall(logic [13:0] base, int bank, real offset_ns, bit tracked);
    logic [33:0] line;
    line = make_addr(tracked ? base : base ^ 14'h005, 9'h0F9, 12, bank);
    if (tracked) configure(base);
    wait_quiet();

    @(posedge clk);
    #(offset_ns);
    hold_inputs_in_reset = 1'b1;
    upd_addr   = line;
    upd_mask   = FULL_MASK;
    upd_attr   = {13'h0, OP_FILL_OWNED};
    upd_valid  = 1'b1;
    snp_addr   = line;
    snp_sector = 2'd1;
    snp_attr   = {2'd1, 12'h5A5};
    snp_valid  = 1'b1;
    cpl_id     = 6'd5;
    cpl_valid  = 1'b1;
    rel_addr   = make_addr(base ^ 14'h009, 9'h0F9, 12, 0);
    rel_attr   = 6'd0;
    rel_valid  = 1'b1;
    rst_n      = 1'b0;

    // Readies as each edge takes them
    for (int edge_count = 1; edge_count <= 40; edge_count++) begin
      @(posedge clk);
      if (edge_count >= 4 && {upd_ready, snp_ready, cpl_ready, rel_ready} !== 4'b0000) begin
        fail($sformatf("readies upd %b snp %b cpl %b rel %b at clk edge %0d after rst_n fell %0.2f ns after an edge",
                       upd_ready, snp_ready, cpl_ready, rel_ready, edge_count, offset_ns));
      end
    end

    upd_valid  = 1'b0;
    snp_valid  = 1'b0;
    cpl_valid  = 1'b0;
    rel_valid  = 1'b0;
    #(0.05);
    rst_n = 1'b1;
    hold_inputs_in_reset = 1'b0;
    wait_ready_after_reset();
  endtask

  task automatic test_reset_ports();
    logic [13:0] base;
    base = 14'h3D2;
    for (int step = 0; step < 8; step++) begin
      readies_at_fall(base, step % 4, period_ns * (real'(step) + 0.5) / 8.0, 1'b0);
      readies_at_fall(base, step % 4, period_ns * (real'(step) + 0.5) / 8.0, 1'b1);
    end
    check_registers("after resets with every input offered");
  endtask

  // ==========================================================================
  // APB read across a core reset
  // ==========================================================================
  // Longest normal read, from the rise of PSEL to PREADY
  task automatic measure_read_span(output real span_ns);
    apb_item_t result;
    real       start_ns;
    span_ns = 0.0;
    for (int i = 0; i < 8; i++) begin
      fork
        apb_transfer(1'b0, REG_ID, 32'h0, result);
        begin
          @(posedge apb_psel);
          start_ns = $realtime;
          @(posedge apb_pready);
          if ($realtime - start_ns > span_ns) span_ns = $realtime - start_ns;
        end
      join
      if (result.slverr || result.rdata !== ID_VALUE) begin
        fail($sformatf("normal read of ID ended with PSLVERR %b and %h", result.slverr, result.rdata));
      end
    end
  endtask

  // rst_n falls delay_ns after PSEL rises for a read of ID. The ports do not
  // show whether the request reached the clk domain before the reset, so
  // either outcome is accepted, but never OKAY with other data. The CTRL
  // reads before it run the handshake toggles both ways at every delay and
  // leave an answer other than ID in place.
  task automatic read_across_core_reset(real delay_ns, int lead_reads, inout int okay_count, inout int error_count);
    apb_item_t   result;
    logic [31:0] data;
    repeat (lead_reads) apb_read(REG_CTRL, data);
    fork
      apb_transfer(1'b0, REG_ID, 32'h0, result);
      begin
        @(posedge apb_psel);
        #(delay_ns);
        pulse_reset(1'b1, 1'b0);
      end
    join
    wait_ready_after_reset();

    if (result.aborted) begin
      fail($sformatf("read of ID with rst_n %0.1f ns after PSEL did not end", delay_ns));
      return;
    end
    if (result.slverr && result.rdata !== 32'h0) begin
      fail($sformatf("read of ID with rst_n %0.1f ns after PSEL ended with PSLVERR and %h", delay_ns, result.rdata));
    end else if (!result.slverr && result.rdata !== ID_VALUE) begin
      fail($sformatf("read of ID with rst_n %0.1f ns after PSEL ended OKAY with %h, expected %h",
                     delay_ns, result.rdata, ID_VALUE));
    end
    if (result.slverr) error_count++;
    else okay_count++;
  endtask

  // The sweep runs 5 ns past the longest normal read, in 0.5 ns steps.
  task automatic test_apb_reset();
    real span_ns;
    int  steps;
    int  okay_count;
    int  error_count;
    okay_count  = 0;
    error_count = 0;
    measure_read_span(span_ns);
    steps = int'((span_ns + 5.0) / 0.5);
    $display("normal read of ID: PREADY %0.2f ns after PSEL", span_ns);

    for (int step = 0; step <= steps; step++) begin
      read_across_core_reset(0.5 * step, 1, okay_count, error_count);
      read_across_core_reset(0.5 * step, 2, okay_count, error_count);
    end
    $display("reads across a core reset: %0d ended OKAY, %0d with PSLVERR", okay_count, error_count);
    check_registers("after reads across a core reset");
  endtask

  // ==========================================================================
  // Fairness at the ordering input
  // ==========================================================================
  localparam int FAIR_SNOOPS = 480;
  localparam int FAIR_BOUND  = 64;

  // Shared snoops of shared lines go to banks 1, 2 and 3 in turn, one a
  // cycle, while evictions of bank 0 lines enter on the update port. Each
  // bank then looks up one snoop in three cycles, within its one in two, and
  // the ordering input takes one event a cycle, round robin over the banks,
  // so no event waits behind more than three events of other banks. The
  // load is then accepted at close to one snoop a cycle, and every answer
  // and eviction command leaves well within FAIR_BOUND, several times the
  // 10 cycles of an unblocked snoop and far below the length of the load.
  // A select that passes over one bank slows the whole stream, because that
  // bank's queue fills and holds the snoop port.
  task automatic test_fairness();
    logic [13:0] base;
    logic [33:0] victims[3];
    int          leads[3];
    int          accepted[3];
    int          presented[3];
    int          snoop_start[int];
    int          snoop_bank[int];
    int          worst[4];
    int          answered;
    int          first_snoop;
    int          last_snoop;
    int          load_end;
    int          edge_count;
    int          id;
    base  = 14'h1A9;
    leads = '{60, 201, 343};
    configure(base);
    cpl_min = 20;
    cpl_max = 30;

    // Shared lines in banks 1 to 3, owned lines in bank 0
    for (int bank = 1; bank < 4; bank++) begin
      for (int slot = 0; slot < 8; slot++) send_update(make_addr(base, 9'h0C4, 32 + slot, bank), OP_FILL_SHARED);
    end
    foreach (victims[i]) begin
      victims[i] = make_addr(base, 9'h0C5, 48 + i, 0);
      send_update(victims[i], OP_FILL_OWNED);
    end
    wait_quiet();

    // Snoop load
    for (int i = 0; i < FAIR_SNOOPS; i++) begin
      id = send_snoop(make_addr(base, 9'h0C4, 32 + (i / 3) % 8, 1 + i % 3), 2'd0);
    end

    // Load, evictions and answers
    foreach (accepted[i]) begin
      accepted[i]  = -1;
      presented[i] = -1;
    end
    foreach (worst[b]) worst[b] = 0;
    answered    = 0;
    first_snoop = -1;
    last_snoop  = -1;
    load_end    = -1;
    edge_count  = 0;
    while (edge_count < 3 * FAIR_SNOOPS + 600 && (answered < FAIR_SNOOPS || presented[2] < 0)) begin
      @(posedge clk);
      if (snp_valid && snp_ready === 1'b1) begin
        snoop_start[snp_attr[11:0]] = edge_count;
        snoop_bank[snp_attr[11:0]]  = snp_addr[1:0];
        if (first_snoop < 0) first_snoop = edge_count;
        last_snoop = edge_count;
      end
      if (rsp_valid === 1'b1 && snoop_start.exists(rsp_data[11:0])) begin
        int latency;
        latency = edge_count - snoop_start[rsp_data[11:0]];
        if (latency > worst[snoop_bank[rsp_data[11:0]]]) worst[snoop_bank[rsp_data[11:0]]] = latency;
        snoop_start.delete(rsp_data[11:0]);
        answered++;
      end
      foreach (victims[i]) begin
        if (edge_count == leads[i]) send_update(victims[i], OP_EVICT);
        if (accepted[i] < 0 && upd_valid && upd_ready === 1'b1 && upd_addr == victims[i]) accepted[i] = edge_count;
        if (presented[i] < 0 && wb_valid === 1'b1 && wb_addr == victims[i]) presented[i] = edge_count;
      end
      if (load_end < 0 && snp_q.size() == 0 && !snp_valid) load_end = edge_count;
      edge_count++;
    end

    // Load rate and answers
    $display("fairness: %0d snoops accepted in %0d cycles, longest answer %0d, %0d and %0d cycles in banks 1, 2 and 3",
             FAIR_SNOOPS, last_snoop - first_snoop + 1, worst[1], worst[2], worst[3]);
    if (answered < FAIR_SNOOPS) fail($sformatf("%0d of %0d snoops answered under load", answered, FAIR_SNOOPS));
    if (4 * (last_snoop - first_snoop + 1) > 5 * FAIR_SNOOPS) begin
      fail($sformatf("%0d snoops spread over banks 1 to 3 took %0d cycles to accept", FAIR_SNOOPS, last_snoop - first_snoop + 1));
    end
    for (int bank = 1; bank < 4; bank++) begin
      if (worst[bank] > FAIR_BOUND) fail($sformatf("snoop of bank %0d answered %0d cycles after acceptance under load, bound %0d",
                                                   bank, worst[bank], FAIR_BOUND));
    end

    // Evictions against the bound
    foreach (victims[i]) begin
      if (accepted[i] < 0 || presented[i] < 0) begin
        fail($sformatf("eviction of %h under load: accepted at %0d, on wb at %0d", victims[i], accepted[i], presented[i]));
        continue;
      end
      $display("fairness: eviction of %h on wb %0d cycles after acceptance", victims[i], presented[i] - accepted[i]);
      if (presented[i] - accepted[i] > FAIR_BOUND) begin
        fail($sformatf("eviction of bank 0 line %h reached wb %0d cycles after acceptance under load, bound %0d",
                       victims[i], presented[i] - accepted[i], FAIR_BOUND));
      end
      if (load_end <= accepted[i] + FAIR_BOUND) begin
        fail($sformatf("snoop load ended %0d cycles after the eviction of %h, within the bound", load_end - accepted[i], victims[i]));
      end
    end
    wait_quiet();
    check_registers("after fairness");
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  initial begin : run
    #(0.5);
    $display("bench: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_design();
    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "resets":   test_resets();
      "stress":   test_stress();
      "directed": test_directed();
      "flush":    test_flush();
      "early":    test_early();
      "notices":  test_notices();
      "corners":  test_corners();
      "protocol": test_protocol();
      "reuse":    test_reuse();
      "windows":  test_windows();
      "lookup_wait":   test_lookup_wait();
      "flush_release": test_flush_release();
      "reset_ports":   test_reset_ports();
      "apb_reset":     test_apb_reset();
      "fairness":      test_fairness();
      "early_hold":    test_early_hold();
      "flush_order":   test_flush_order();
      default:    fail({"unknown test ", test_name});
    endcase
    wait_cycles(10);
    if (fail_count == 0 && error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", fail_count + error_count);
    $finish;
  end

  // Watchdog on simulated time
  initial begin : watchdog
    #(400000.0);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
