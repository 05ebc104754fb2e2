// ---------------------------------------------------------------------------
// release_payload.sv    Release port and dispatch against the mutant
// ---------------------------------------------------------------------------
module release_payload (
  input  logic        clk,
  input  logic        rst_next,
  input  logic        stop_next,
  input  logic        hold_next,
  input  logic        rel_valid_next,
  input  logic [33:0] rel_addr_next,
  input  logic [5:0]  rel_attr_next,
  input  logic        enable_next,
  input  logic        flushing_next,
  input  logic [13:0] base_next,
  input  logic        rel_done_next,
  input  logic        upd_take_next,
  input  logic        snp_take_next,
  input  logic        upd_valid_next,
  input  logic        upd_track_next,
  input  logic [1:0]  upd_bank_next,
  input  logic [2:0]  upd_op_next,
  input  logic [17:0] upd_line_next,
  input  logic        snp_valid_next,
  input  logic        snp_track_next,
  input  logic        snp_guard_next,
  input  logic        snp_undefined_next,
  input  logic [1:0]  snp_bank_next,
  input  logic [11:0] snp_id_next,
  input  logic        flush_start_next,
  input  logic [3:0]  stage_ready_next,
  input  logic        answer_ready_next,
  input  logic        order_response_next
);

  // Inputs
  // Every input is taken through a flop, because in the design each one
  // changes only after a clock edge and the clock gate samples in the low
  // phase.
  logic        rst;
  logic        stop;
  logic        hold;
  logic        rel_valid;
  logic [33:0] rel_addr;
  logic [5:0]  rel_attr;
  logic        enable;
  logic        flushing;
  logic [13:0] base;
  logic        rel_done;
  logic        upd_take;
  logic        snp_take;
  logic        upd_valid;
  logic        upd_track;
  logic [1:0]  upd_bank;
  logic [2:0]  upd_op;
  logic [17:0] upd_line;
  logic        snp_valid;
  logic        snp_track;
  logic        snp_guard;
  logic        snp_undefined;
  logic [1:0]  snp_bank;
  logic [11:0] snp_id;
  logic        flush_start;
  logic [3:0]  stage_ready;
  logic        answer_ready;
  logic        order_response;

  always_ff @(posedge clk) begin
    rst            <= rst_next;
    stop           <= stop_next;
    hold           <= hold_next;
    rel_valid      <= rel_valid_next;
    rel_addr       <= rel_addr_next;
    rel_attr       <= rel_attr_next;
    enable         <= enable_next;
    flushing       <= flushing_next;
    base           <= base_next;
    rel_done       <= rel_done_next;
    upd_take       <= upd_take_next;
    snp_take       <= snp_take_next;
    upd_valid      <= upd_valid_next;
    upd_track      <= upd_track_next;
    upd_bank       <= upd_bank_next;
    upd_op         <= upd_op_next;
    upd_line       <= upd_line_next;
    snp_valid      <= snp_valid_next;
    snp_track      <= snp_track_next;
    snp_guard      <= snp_guard_next;
    snp_undefined  <= snp_undefined_next;
    snp_bank       <= snp_bank_next;
    snp_id         <= snp_id_next;
    flush_start    <= flush_start_next;
    stage_ready    <= stage_ready_next;
    answer_ready   <= answer_ready_next;
    order_response <= order_response_next;
  end

  // Design copies
  logic        rel_ready [2];
  logic        rel_request [2];
  logic [17:0] rel_line [2];
  logic [3:0]  rel_range [2];
  logic [3:0]  rel_banks [2];
  logic        rel_ack [2];
  logic        running [2];
  logic        err_release [2];
  logic        upd_pop [2];
  logic        snp_pop [2];
  logic [3:0]  stage_push [2];
  logic [3:0]  push_req [2];
  logic [1:0]  push_cmd [2];
  logic [15:0] push_info [2];
  logic [17:0] push_line [2];
  logic [3:0]  push_lkp [2];
  logic        answer_valid [2];
  logic [13:0] answer_data [2];

  // Release handshake of the port document: outside a reset the requester
  // holds rel_valid and its payload until rel_ready
  always_comb begin
    assume (!(rel_valid && !rel_ready[0] && !rst) || (rel_valid_next && rel_addr_next == rel_addr && rel_attr_next == rel_attr));
  end

  // The ordering partition reports a release done only after the fourth
  // walk-done event, and the banks walk only once the dispatch has sent the
  // release start, so rel_done never meets a request still waiting for it
  always_comb begin
    assume (!(rel_done && rel_request[0]));
  end

  ot_top_release u_release_rtl (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .stop        (stop),
    .hold        (hold),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready[0]),
    .rel_addr    (rel_addr),
    .rel_attr    (rel_attr),
    .enable      (enable),
    .flushing    (flushing),
    .base        (base),
    .rel_request (rel_request[0]),
    .rel_line    (rel_line[0]),
    .rel_range   (rel_range[0]),
    .rel_banks   (rel_banks[0]),
    .rel_ack     (rel_ack[0]),
    .rel_done    (rel_done),
    .running     (running[0]),
    .err_release (err_release[0])
  );

  ot_top_release_mutant u_release_mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .stop        (stop),
    .hold        (hold),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready[1]),
    .rel_addr    (rel_addr),
    .rel_attr    (rel_attr),
    .enable      (enable),
    .flushing    (flushing),
    .base        (base),
    .rel_request (rel_request[1]),
    .rel_line    (rel_line[1]),
    .rel_range   (rel_range[1]),
    .rel_banks   (rel_banks[1]),
    .rel_ack     (rel_ack[1]),
    .rel_done    (rel_done),
    .running     (running[1]),
    .err_release (err_release[1])
  );

  for (genvar c = 0; c < 2; c++) begin : g_dispatch
    ot_top_dispatch u_dispatch (
      .clk            (clk),
      .rst            (rst),
      .upd_take       (upd_take),
      .snp_take       (snp_take),
      .upd_valid      (upd_valid),
      .upd_pop        (upd_pop[c]),
      .upd_track      (upd_track),
      .upd_bank       (upd_bank),
      .upd_op         (upd_op),
      .upd_line       (upd_line),
      .snp_valid      (snp_valid),
      .snp_pop        (snp_pop[c]),
      .snp_track      (snp_track),
      .snp_guard      (snp_guard),
      .snp_undefined  (snp_undefined),
      .snp_bank       (snp_bank),
      .snp_id         (snp_id),
      .flush_start    (flush_start),
      .rel_request    (rel_request[c]),
      .rel_line       (rel_line[c]),
      .rel_range      (rel_range[c]),
      .rel_banks      (rel_banks[c]),
      .rel_ack        (rel_ack[c]),
      .stage_ready    (stage_ready),
      .stage_push     (stage_push[c]),
      .push_req       (push_req[c]),
      .push_cmd       (push_cmd[c]),
      .push_info      (push_info[c]),
      .push_line      (push_line[c]),
      .push_lkp       (push_lkp[c]),
      .answer_valid   (answer_valid[c]),
      .answer_ready   (answer_ready),
      .answer_data    (answer_data[c]),
      .order_response (order_response)
    );
  end

  // Everything the rest of the top reads from the two blocks
  always_comb begin
    assert (rel_ready[0] == rel_ready[1]);
    assert (running[0] == running[1]);
    assert (err_release[0] == err_release[1]);
    assert (rel_request[0] == rel_request[1]);
    assert (upd_pop[0] == upd_pop[1]);
    assert (snp_pop[0] == snp_pop[1]);
    assert (stage_push[0] == stage_push[1]);
    assert (push_req[0] == push_req[1]);
    assert (push_cmd[0] == push_cmd[1]);
    assert (push_info[0] == push_info[1]);
    assert (push_line[0] == push_line[1]);
    assert (push_lkp[0] == push_lkp[1]);
    assert (answer_valid[0] == answer_valid[1]);
    assert (answer_data[0] == answer_data[1]);
  end

endmodule
