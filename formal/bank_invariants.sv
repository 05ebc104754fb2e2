// ---------------------------------------------------------------------------
// bank_invariants.sv    Queue kinds and events of a bank
// ---------------------------------------------------------------------------
module bank_invariants
  import ot_bank_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       init_busy,
  input  logic [3:0] req_kind,
  input  op_t        head_op,
  input  logic       evt_valid,
  input  logic [1:0] evt_kind,
  input  logic       evt_wb
);

  // No queue entry is a release walker operation
  always_comb begin
    assert (req_kind != OP_RELEASE);
    assert (head_op.kind != OP_RELEASE);
  end

  // A walk-done event never carries a writeback
  always_comb begin
    assert (!(evt_valid && (evt_kind == EVT_REL_DONE || evt_kind == EVT_FLUSH_DONE) && evt_wb));
  end

  // No event from the bank's registered reset until its clear walk ends
  logic in_walk;

  always_ff @(posedge clk) begin
    in_walk <= reset | (in_walk & init_busy);
  end

  always_comb begin
    assert (!(evt_valid && in_walk));
  end

endmodule

module queue_invariants
  import ot_bank_pkg::*;
(
  input  logic [3:0] entry_kind [8]
);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      assert (entry_kind[i] != OP_RELEASE);
    end
  end

endmodule

bind ot_bank bank_invariants u_invariants (
  .clk       (clk),
  .reset     (reset),
  .init_busy (init_busy),
  .req_kind  (req_kind),
  .head_op   (head_op),
  .evt_valid (evt_valid),
  .evt_kind  (evt_kind),
  .evt_wb    (evt_wb)
);

bind ot_bank_queue queue_invariants u_invariants (
  .entry_kind (entry_kind)
);
