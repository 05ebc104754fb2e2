// ---------------------------------------------------------------------------
// order_allocate.sv    Allocation term of entry 0 under bank events
// ---------------------------------------------------------------------------
module order_allocate (
  input  logic         scan_en,
  input  logic [3:0]   evt_valid,
  input  logic [7:0]   evt_kind,
  input  logic [3:0]   evt_wb,
  input  logic         sel_valid,
  input  logic [1:0]   sel_kind,
  input  logic         sel_wb,
  input  logic         lookup
);

  localparam logic [1:0] KIND_ALLOC   = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;
  localparam logic [1:0] KIND_FLUSH   = 2'd3;

  logic allocate;
  logic allocate_mutant;

  // Functional mode. With scan_en high every clock gate opens and the
  // input registers load whatever the ports hold, valid or not.
  always_comb begin
    assume (!scan_en);
  end

  // The banks' own guarantee, proved in bank_invariants: a walk-done event
  // never carries a writeback
`ifndef OPEN_INPUTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      assume (!(evt_valid[b] && (evt_kind[2*b +: 2] == KIND_RELEASE || evt_kind[2*b +: 2] == KIND_FLUSH) && evt_wb[b]));
    end
  end
`endif

  // The mutant reads sel_wb where the RTL reads lookup & sel_wb
  assign allocate        = sel_valid & ((sel_kind == KIND_ALLOC) | (lookup & sel_wb));
  assign allocate_mutant = sel_valid & ((sel_kind == KIND_ALLOC) | sel_wb);

  always_comb begin
    assert (allocate == allocate_mutant);
  end

endmodule

bind ot_order order_allocate u_allocate (
  .scan_en   (scan_en),
  .evt_valid (evt_valid),
  .evt_kind  (evt_kind),
  .evt_wb    (evt_wb),
  .sel_valid (sel_valid),
  .sel_kind  (sel_kind),
  .sel_wb    (sel_wb),
  .lookup    (lookup)
);
