// ---------------------------------------------------------------------------
// order_notice_source.sv    Notices only for banks heard since reset
// ---------------------------------------------------------------------------
module order_notice_source #(
  parameter int ENTRIES = 48
) (
  input  logic                 clk,
  input  logic                 rst_local,
  input  logic                 scan_en,
  input  logic [3:0]           evt_valid,
  input  logic [3:0]           evt_ready,
  input  logic [3:0]           held_valid,
  input  logic [ENTRIES-1:0]   is_allocated,
  input  logic [ENTRIES-1:0]   is_completed,
  input  logic [ENTRIES-1:0]   notice_pending,
  input  logic [2*ENTRIES-1:0] entry_bank,
  input  logic [3:0]           ntc_valid
);

  // Functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Banks whose events were accepted since the partition's own reset
  logic [3:0] heard;

  always_ff @(posedge clk) begin
    heard <= rst_local ? 4'b0 : heard | (evt_valid & evt_ready);
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      assert (!held_valid[b] || heard[b]);
      assert (!ntc_valid[b] || heard[b]);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      assert (!(is_allocated[e] || is_completed[e] || notice_pending[e]) || heard[entry_bank[2*e +: 2]]);
    end
  end

endmodule

bind ot_order order_notice_source u_notice_source (
  .clk            (clk),
  .rst_local      (rst_local),
  .scan_en        (scan_en),
  .evt_valid      (evt_valid),
  .evt_ready      (evt_ready),
  .held_valid     (held_valid),
  .is_allocated   (is_allocated),
  .is_completed   (is_completed),
  .notice_pending (notice_pending),
  .entry_bank     (entry_bank),
  .ntc_valid      (ntc_valid)
);
