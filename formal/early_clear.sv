// ---------------------------------------------------------------------------
// early_clear.sv    PWT entry against its early-clear mutant
// ---------------------------------------------------------------------------
module early_clear (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        reserve,
  input  logic        allocate,
  input  logic [5:0]  alloc_id,
  input  logic [1:0]  alloc_bank,
  input  logic [17:0] alloc_line,
  input  logic [3:0]  alloc_sector,
  input  logic        alloc_release,
  input  logic        cpl_valid,
  input  logic [5:0]  cpl_id,
  input  logic        held_alloc,
  input  logic [1:0]  search_bank,
  input  logic [17:0] search_line,
  input  logic        blocked,
  input  logic        notice_accept
);

  localparam int INDEX = 39;

  logic [30:0] out_rtl;
  logic [30:0] out_mutant;

  ot_order_pwt_entry #(
    .INDEX (INDEX)
  ) u_rtl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .reserve        (reserve),
    .allocate       (allocate),
    .alloc_id       (alloc_id),
    .alloc_bank     (alloc_bank),
    .alloc_line     (alloc_line),
    .alloc_sector   (alloc_sector),
    .alloc_release  (alloc_release),
    .allocating     (out_rtl[0]),
    .cpl_valid      (cpl_valid),
    .cpl_id         (cpl_id),
    .held_alloc     (held_alloc),
    .completing     (out_rtl[1]),
    .search_bank    (search_bank),
    .search_line    (search_line),
    .match          (out_rtl[2]),
    .blocked        (blocked),
    .notice_accept  (notice_accept),
    .is_free        (out_rtl[3]),
    .is_allocated   (out_rtl[4]),
    .is_completed   (out_rtl[5]),
    .notice_pending (out_rtl[6]),
    .bank           (out_rtl[8:7]),
    .line           (out_rtl[26:9]),
    .sector         (out_rtl[30:27])
  );

  ot_order_pwt_entry_mutant #(
    .INDEX (INDEX)
  ) u_mutant (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .reserve        (reserve),
    .allocate       (allocate),
    .alloc_id       (alloc_id),
    .alloc_bank     (alloc_bank),
    .alloc_line     (alloc_line),
    .alloc_sector   (alloc_sector),
    .alloc_release  (alloc_release),
    .allocating     (out_mutant[0]),
    .cpl_valid      (cpl_valid),
    .cpl_id         (cpl_id),
    .held_alloc     (held_alloc),
    .completing     (out_mutant[1]),
    .search_bank    (search_bank),
    .search_line    (search_line),
    .match          (out_mutant[2]),
    .blocked        (blocked),
    .notice_accept  (notice_accept),
    .is_free        (out_mutant[3]),
    .is_allocated   (out_mutant[4]),
    .is_completed   (out_mutant[5]),
    .notice_pending (out_mutant[6]),
    .bank           (out_mutant[8:7]),
    .line           (out_mutant[26:9]),
    .sector         (out_mutant[30:27])
  );

  always_comb begin
    assert (out_rtl == out_mutant);
  end

endmodule
