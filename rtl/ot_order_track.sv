// ---------------------------------------------------------------------------
// ot_order_track.sv    Release, flush and occupancy tracking
// ---------------------------------------------------------------------------
module ot_order_track #(
  parameter int ENTRIES = 40,
  parameter int ROWS    = 24
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               release_event,
  input  logic               flush_event,
  input  logic [ENTRIES-1:0] is_allocated,
  input  logic [ENTRIES-1:0] is_completed,
  input  logic [ENTRIES-1:0] held_alloc,
  input  logic [ENTRIES-1:0] notice_pending,
  input  logic [ROWS-1:0]    row_valid,
  output logic               rel_done,
  output logic               flush_done,
  output logic [5:0]         pwt_used,
  output logic [4:0]         cq_used
);

  logic [1:0]         release_count;
  logic [1:0]         flush_count;
  logic               release_active;
  logic               flush_active;
  logic               release_last;
  logic               flush_last;
  logic [ENTRIES-1:0] open_entries;
  logic [ENTRIES-1:0] wait_set;
  logic [ENTRIES-1:0] wait_next;
  logic [ENTRIES-1:0] in_use;
  logic [ENTRIES-1:0] counted;
  logic               any_in_use;
  logic               flush_waiting;
  logic [5:0]         pwt_count;
  logic [4:0]         cq_count;

  assign open_entries = is_allocated | (is_completed & notice_pending);
  assign in_use       = is_allocated | is_completed;
  // A writeback whose allocation event waits in an input register has left
  // its bank, so it is counted as in use from then on.
  assign counted      = in_use | held_alloc;
  assign any_in_use   = |in_use;

  // Release wait set, taken at the fourth walk-done event
  assign release_last = release_event & (release_count == 2'd3);
  assign wait_next    = release_last ? open_entries : (wait_set & open_entries);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count  <= '0;
      release_active <= 1'b0;
      rel_done       <= 1'b0;
      wait_set       <= '0;
    end else begin
      if (release_event) begin
        release_count <= release_count + 2'd1;
      end
      release_active <= (release_last | release_active) & (|wait_next);
      rel_done       <= (release_last | release_active) & ~(|wait_next);
      wait_set       <= wait_next;
    end
  end

  // Flush
  assign flush_last    = flush_event & (flush_count == 2'd3);
  assign flush_waiting = flush_last | flush_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_count  <= '0;
      flush_active <= 1'b0;
      flush_done   <= 1'b0;
    end else begin
      if (flush_event) begin
        flush_count <= flush_count + 2'd1;
      end
      flush_active <= flush_waiting & any_in_use;
      flush_done   <= flush_waiting & ~any_in_use;
    end
  end

  // Occupancy, one cycle behind the state
  always_comb begin
    pwt_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pwt_count = pwt_count + 6'(counted[e]);
    end
    cq_count = '0;
    for (int i = 0; i < ROWS; i++) begin
      cq_count = cq_count + 5'(row_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pwt_used <= '0;
      cq_used  <= '0;
    end else begin
      pwt_used <= pwt_count;
      cq_used  <= cq_count;
    end
  end

endmodule
