// ---------------------------------------------------------------------------
// notice_skid.sv    Bank 0 notice transport register against its mutant
// ---------------------------------------------------------------------------
module notice_skid (
  input  logic         clk,
  input  logic         rst_next,
  input  logic [47:0]  pending_next,
  input  logic [95:0]  entry_bank_next,
  input  logic [863:0] entry_line_next,
  input  logic [2:0]   other_ready_next,
  input  logic         req_valid_next,
  input  logic [1:0]   req_cmd_next,
  input  logic [2:0]   req_op_next,
  input  logic [17:0]  req_line_next,
  input  logic [127:0] req_mask_next,
  input  logic [3:0]   req_range_next,
  input  logic         lkp_valid_next,
  input  logic [17:0]  lkp_line_next,
  input  logic [11:0]  lkp_id_next,
  input  logic         lkp_inv_next,
  input  logic [1:0]   lkp_sector_next,
  input  logic         evt_ready_next,
  input  logic         wb_ready_next,
  input  logic         gnt_valid_next,
  input  logic [5:0]   gnt_id_next
);

  // Inputs
  // Every input is taken through a flop, because in the design each one
  // changes only after a clock edge and the clock gates sample in the low
  // phase.
  logic         rst;
  logic [47:0]  pending;
  logic [95:0]  entry_bank;
  logic [863:0] entry_line;
  logic [2:0]   other_ready;
  logic         req_valid;
  logic [1:0]   req_cmd;
  logic [2:0]   req_op;
  logic [17:0]  req_line;
  logic [127:0] req_mask;
  logic [3:0]   req_range;
  logic         lkp_valid;
  logic [17:0]  lkp_line;
  logic [11:0]  lkp_id;
  logic         lkp_inv;
  logic [1:0]   lkp_sector;
  logic         evt_ready;
  logic         wb_ready;
  logic         gnt_valid;
  logic [5:0]   gnt_id;

  always_ff @(posedge clk) begin
    rst         <= rst_next;
    pending     <= pending_next;
    entry_bank  <= entry_bank_next;
    entry_line  <= entry_line_next;
    other_ready <= other_ready_next;
    req_valid   <= req_valid_next;
    req_cmd     <= req_cmd_next;
    req_op      <= req_op_next;
    req_line    <= req_line_next;
    req_mask    <= req_mask_next;
    req_range   <= req_range_next;
    lkp_valid   <= lkp_valid_next;
    lkp_line    <= lkp_line_next;
    lkp_id      <= lkp_id_next;
    lkp_inv     <= lkp_inv_next;
    lkp_sector  <= lkp_sector_next;
    evt_ready   <= evt_ready_next;
    wb_ready    <= wb_ready_next;
    gnt_valid   <= gnt_valid_next;
    gnt_id      <= gnt_id_next;
  end

  // Resets
  // The top's reset registers for bank 0, ot_order and the transport
  // registers switch together. Bank and ordering partition each register
  // it once more.
  logic partition_rst;

  always_ff @(posedge clk) begin
    partition_rst <= rst;
  end

  // No bank 0 notice from the bank's reset until its clear walk ends. In the
  // top this follows from order_notice_source (a pending entry names a bank
  // heard since reset) and bank_invariants (no event in a clear walk).
  logic init_busy;
  logic in_walk;

  always_ff @(posedge clk) begin
    in_walk <= partition_rst | (in_walk & init_busy);
  end

`ifndef OPEN_START
  always_comb begin
    for (int e = 0; e < 48; e++) begin
      assume (!(pending[e] && entry_bank[2*e +: 2] == 2'd0 && in_walk));
    end
  end
`endif

  // Notice source, transport registers and bank
  logic [47:0] notice_accept;
  logic [3:0]  ntc_valid;
  logic [71:0] ntc_line;
  logic        in_ready [2];
  logic        out_valid [2];
  logic [17:0] out_data [2];
  logic        bank_ready;

  ot_order_notice #(
    .ENTRIES (48)
  ) u_notice (
    .clk            (clk),
    .rst            (partition_rst),
    .notice_pending (pending),
    .entry_bank     (entry_bank),
    .entry_line     (entry_line),
    .notice_accept  (notice_accept),
    .ntc_valid      (ntc_valid),
    .ntc_ready      ({other_ready, in_ready[0]}),
    .ntc_line       (ntc_line)
  );

  ot_skid #(
    .WIDTH (18)
  ) u_skid_rtl (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .scan_en   (1'b0),
    .in_valid  (ntc_valid[0]),
    .in_ready  (in_ready[0]),
    .in_data   (ntc_line[17:0]),
    .out_valid (out_valid[0]),
    .out_ready (bank_ready),
    .out_data  (out_data[0])
  );

  ot_skid_mutant #(
    .WIDTH (18)
  ) u_skid_mutant (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .scan_en   (1'b0),
    .in_valid  (ntc_valid[0]),
    .in_ready  (in_ready[1]),
    .in_data   (ntc_line[17:0]),
    .out_valid (out_valid[1]),
    .out_ready (bank_ready),
    .out_data  (out_data[1])
  );

  // The bank is fed from the RTL copy, which is sound while the copies agree
  ot_bank u_bank (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (),
    .req_valid      (req_valid),
    .req_ready      (),
    .req_cmd        (req_cmd),
    .req_op         (req_op),
    .req_line       (req_line),
    .req_mask       (req_mask),
    .req_range      (req_range),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (),
    .lkp_line       (lkp_line),
    .lkp_id         (lkp_id),
    .lkp_inv        (lkp_inv),
    .lkp_sector     (lkp_sector),
    .evt_valid      (),
    .evt_ready      (evt_ready),
    .evt_kind       (),
    .evt_line       (),
    .evt_wb         (),
    .evt_id         (),
    .evt_sector     (),
    .evt_release    (),
    .evt_snp_id     (),
    .evt_snp_inv    (),
    .evt_snp_sector (),
    .evt_state      (),
    .wb_valid       (),
    .wb_ready       (wb_ready),
    .wb_line        (),
    .wb_mask        (),
    .wb_id          (),
    .wb_sector      (),
    .wb_cause       (),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (),
    .gnt_id         (gnt_id),
    .ntc_valid      (out_valid[0]),
    .ntc_ready      (bank_ready),
    .ntc_line       (out_data[0]),
    .init_busy      (init_busy),
    .err_proto      (),
    .late_write     ()
  );

  always_comb begin
    assert (in_ready[0] == in_ready[1]);
    assert (out_valid[0] == out_valid[1]);
    assert (out_data[0] == out_data[1]);
  end

endmodule
