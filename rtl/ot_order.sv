// ---------------------------------------------------------------------------
// ot_order.sv    Ordering partition top
// ---------------------------------------------------------------------------
module ot_order #(
  parameter int PWT_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Bank events
  input  logic [3:0]  evt_valid,
  output logic [3:0]  evt_ready,
  input  logic [7:0]  evt_kind,
  input  logic [71:0] evt_line,
  input  logic [3:0]  evt_wb,
  input  logic [23:0] evt_id,
  input  logic [15:0] evt_sector,
  input  logic [3:0]  evt_release,
  input  logic [47:0] evt_snp_id,
  input  logic [3:0]  evt_snp_inv,
  input  logic [7:0]  evt_snp_sector,
  input  logic [7:0]  evt_state,

  // Identifier grants
  output logic [3:0]  gnt_valid,
  input  logic [3:0]  gnt_ready,
  output logic [23:0] gnt_id,

  // Completion notices
  output logic [3:0]  ntc_valid,
  input  logic [3:0]  ntc_ready,
  output logic [71:0] ntc_line,

  // Completions
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [5:0]  cpl_id,

  // Responses
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [19:0] rsp_data,

  // Tracking and status
  output logic        rel_done,
  output logic        flush_done,
  output logic        err_cpl,
  output logic [5:0]  pwt_used,
  output logic [4:0]  cq_used
);

  localparam int CQ_ENTRIES  = 24;
  localparam int EVENT_BITS  = 49;
  localparam int ROW_PAYLOAD = 18;

  localparam logic [1:0] KIND_LOOKUP  = 2'd0;
  localparam logic [1:0] KIND_ALLOC   = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;
  localparam logic [1:0] KIND_FLUSH   = 2'd3;

  // ==========================================================================
  // Reset
  // ==========================================================================
  // The reset is registered once more here, so that its tree to about 3,800
  // flops has a whole cycle rather than what is left of the port budget.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // ==========================================================================
  // Event input
  // ==========================================================================
  logic [4*EVENT_BITS-1:0] event_in;
  logic [4*EVENT_BITS-1:0] held_data;
  logic [3:0]              held_valid;
  logic [3:0]              held_lookup;
  logic [3:0]              take;
  logic                    lookup_ok;
  logic [3:0]              held_wb;
  logic [5:0]              held_id [4];
  logic [PWT_ENTRIES-1:0]  held_alloc;
  logic [3:0]              lookup_held;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign event_in[b*EVENT_BITS +: EVENT_BITS] = {
      evt_state[2*b +: 2],
      evt_snp_sector[2*b +: 2],
      evt_snp_inv[b],
      evt_snp_id[12*b +: 12],
      evt_release[b],
      evt_sector[4*b +: 4],
      evt_id[6*b +: 6],
      evt_wb[b],
      evt_line[18*b +: 18],
      evt_kind[2*b +: 2]
    };

    ot_order_event_input #(
      .WIDTH (EVENT_BITS)
    ) u_input (
      .clk       (clk),
      .rst       (rst_local),
      .scan_en   (scan_en),
      .in_valid  (evt_valid[b]),
      .in_ready  (evt_ready[b]),
      .in_data   (event_in[b*EVENT_BITS +: EVENT_BITS]),
      .out_valid (held_valid[b]),
      .out_take  (take[b]),
      .out_data  (held_data[b*EVENT_BITS +: EVENT_BITS])
    );

    assign held_lookup[b] = (held_data[b*EVENT_BITS +: 2] == KIND_LOOKUP);
    assign held_wb[b]     = held_valid[b] & held_data[b*EVENT_BITS + 20];
    assign held_id[b]     = held_data[b*EVENT_BITS + 21 +: 6];
  end

  // Identifiers whose allocation event waits in an input register
  always_comb begin
    held_alloc = '0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < PWT_ENTRIES; e++) begin
        if (held_wb[b] & (held_id[b] == e[5:0])) begin
          held_alloc[e] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Event select
  // ==========================================================================
  logic                  sel_valid;
  logic [1:0]            sel_bank;
  logic [EVENT_BITS-1:0] sel_data;
  logic [1:0]            sel_kind;
  logic [17:0]           sel_line;
  logic                  sel_wb;
  logic [5:0]            sel_id;
  logic [3:0]            sel_sector;
  logic                  sel_release;
  logic [11:0]           sel_snp_id;
  // The ECO revision's dependency term reads the snoop type and sector of
  // the selected event. Nothing in the base reads them, so they are kept
  // here to stop synthesis removing their input registers.
  (* keep *) logic       sel_snp_inv;
  (* keep *) logic [1:0] sel_snp_sector;
  logic [1:0]            sel_state;
  logic                  lookup;
  logic                  lookup_waiting;
  logic                  allocate;
  logic                  release_event;
  logic                  flush_event;

  ot_order_event_select #(
    .WIDTH (EVENT_BITS)
  ) u_select (
    .clk            (clk),
    .rst            (rst_local),
    .held_valid     (held_valid),
    .held_lookup    (held_lookup),
    .held_data      (held_data),
    .lookup_ok      (lookup_ok),
    .take           (take),
    .sel_valid      (sel_valid),
    .sel_lookup     (lookup),
    .lookup_waiting (lookup_waiting),
    .sel_bank       (sel_bank),
    .sel_data       (sel_data)
  );

  // Lookups that wait in their input register in this cycle
  assign lookup_held = held_valid & held_lookup & ~take;

  assign {sel_state, sel_snp_sector, sel_snp_inv, sel_snp_id, sel_release,
          sel_sector, sel_id, sel_wb, sel_line, sel_kind} = sel_data;

  assign allocate      = sel_valid & ((sel_kind == KIND_ALLOC) | (lookup & sel_wb));
  assign release_event = sel_valid & (sel_kind == KIND_RELEASE);
  assign flush_event   = sel_valid & (sel_kind == KIND_FLUSH);

  // ==========================================================================
  // Pending-writeback table
  // ==========================================================================
  logic [PWT_ENTRIES-1:0]    reserve;
  logic [PWT_ENTRIES-1:0]    allocating;
  logic [PWT_ENTRIES-1:0]    match;
  logic [PWT_ENTRIES-1:0]    blocked;
  logic [PWT_ENTRIES-1:0]    notice_accept;
  logic [PWT_ENTRIES-1:0]    completing;
  logic [PWT_ENTRIES-1:0]    is_free;
  logic [PWT_ENTRIES-1:0]    is_allocated;
  logic [PWT_ENTRIES-1:0]    is_completed;
  logic [PWT_ENTRIES-1:0]    notice_pending;
  logic [PWT_ENTRIES-1:0]    blocking;
  logic [PWT_ENTRIES-1:0]    held;
  logic [2*PWT_ENTRIES-1:0]  entry_bank;
  logic [18*PWT_ENTRIES-1:0] entry_line;
  logic [4*PWT_ENTRIES-1:0]  entry_sector;

  ot_order_pwt #(
    .ENTRIES (PWT_ENTRIES)
  ) u_pwt (
    .clk            (clk),
    .rst            (rst_local),
    .scan_en        (scan_en),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_id         (cpl_id),
    .held_alloc     (held_alloc),
    .err_cpl        (err_cpl),
    .reserve        (reserve),
    .allocate       (allocate),
    .alloc_id       (sel_id),
    .alloc_bank     (sel_bank),
    .alloc_line     (sel_line),
    .alloc_sector   (sel_sector),
    .alloc_release  (sel_release),
    .allocating     (allocating),
    .search_bank    (sel_bank),
    .search_line    (sel_line),
    .match          (match),
    .blocked        (held),
    .notice_accept  (notice_accept),
    .completing     (completing),
    .is_free        (is_free),
    .is_allocated   (is_allocated),
    .is_completed   (is_completed),
    .notice_pending (notice_pending),
    .entry_bank     (entry_bank),
    .entry_line     (entry_line),
    .entry_sector   (entry_sector)
  );

  assign blocking = is_allocated & ~completing;

  // A completed entry matched by the lookup taken in this cycle is kept.
  // The new row only shows in blocked one cycle later, and the entry would
  // otherwise be freed under it.
  // While a lookup waits in its bank's event input, no completed entry of
  // that bank is freed. A bank's events enter in order through that one
  // register, so no entry of the lookup's bank and line is allocated while it
  // waits, and the search when the lookup is taken finds every entry of its
  // bank and line that was allocated or completed when it arrived.
  always_comb begin
    held = blocked | (match & {PWT_ENTRIES{lookup}});
    for (int e = 0; e < PWT_ENTRIES; e++) begin
      if (lookup_held[entry_bank[2*e +: 2]]) begin
        held[e] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lookup decision and conflict queue
  // ==========================================================================
  logic                   answer_now;
  logic                   queue_row;
  logic [PWT_ENTRIES-1:0] dep_set;
  logic                   dep_clear;
  logic [3:0]             row_sectors;
  logic                   cq_full;
  logic                   pick_enable;
  logic                   pick_valid;
  logic [ROW_PAYLOAD-1:0] pick_payload;
  logic [CQ_ENTRIES-1:0]  row_valid;
  logic                   answer_room;

  ot_order_lookup #(
    .ENTRIES (PWT_ENTRIES)
  ) u_lookup (
    .lookup       (lookup),
    .wb           (sel_wb),
    .own_sector   (sel_sector),
    .own_entry    (allocating),
    .match        (match),
    .is_allocated (is_allocated),
    .completing   (completing),
    .entry_sector (entry_sector),
    .answer_now   (answer_now),
    .queue_row    (queue_row),
    .dep_set      (dep_set),
    .dep_clear    (dep_clear),
    .row_sectors  (row_sectors)
  );

  ot_order_cq #(
    .ROWS    (CQ_ENTRIES),
    .ENTRIES (PWT_ENTRIES),
    .PAYLOAD (ROW_PAYLOAD)
  ) u_cq (
    .clk          (clk),
    .rst          (rst_local),
    .scan_en      (scan_en),
    .load_enable  (lookup_waiting),
    .lookup       (lookup),
    .queue_row    (queue_row),
    .dep_set      (dep_set),
    .dep_clear    (dep_clear),
    .payload_in   ({row_sectors, sel_state, sel_snp_id}),
    .full         (cq_full),
    .blocking     (blocking),
    .pick_enable  (pick_enable),
    .pick_valid   (pick_valid),
    .pick_payload (pick_payload),
    .blocked      (blocked),
    .row_valid    (row_valid)
  );

  assign lookup_ok = ~cq_full & answer_room;

  // ==========================================================================
  // Response stream
  // ==========================================================================
  ot_order_response #(
    .DEPTH (4)
  ) u_response (
    .clk          (clk),
    .rst          (rst_local),
    .pick_valid   (pick_valid),
    .pick_payload (pick_payload),
    .answer_valid (answer_now),
    .answer_id    (sel_snp_id),
    .answer_state (sel_state),
    .pick_room    (pick_enable),
    .answer_room  (answer_room),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data)
  );

  // ==========================================================================
  // Grants, notices and tracking
  // ==========================================================================
  ot_order_grant #(
    .ENTRIES (PWT_ENTRIES)
  ) u_grant (
    .clk       (clk),
    .rst       (rst_local),
    .is_free   (is_free),
    .used      (take & {4{allocate}}),
    .reserve   (reserve),
    .gnt_valid (gnt_valid),
    .gnt_ready (gnt_ready),
    .gnt_id    (gnt_id)
  );

  ot_order_notice #(
    .ENTRIES (PWT_ENTRIES)
  ) u_notice (
    .clk            (clk),
    .rst            (rst_local),
    .notice_pending (notice_pending),
    .entry_bank     (entry_bank),
    .entry_line     (entry_line),
    .notice_accept  (notice_accept),
    .ntc_valid      (ntc_valid),
    .ntc_ready      (ntc_ready),
    .ntc_line       (ntc_line)
  );

  ot_order_track #(
    .ENTRIES (PWT_ENTRIES),
    .ROWS    (CQ_ENTRIES)
  ) u_track (
    .clk            (clk),
    .rst            (rst_local),
    .release_event  (release_event),
    .flush_event    (flush_event),
    .is_allocated   (is_allocated),
    .is_completed   (is_completed),
    .held_alloc     (held_alloc),
    .notice_pending (notice_pending),
    .row_valid      (row_valid),
    .rel_done       (rel_done),
    .flush_done     (flush_done),
    .pwt_used       (pwt_used),
    .cq_used        (cq_used)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
