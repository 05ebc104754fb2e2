// ---------------------------------------------------------------------------
// response_stale.sv    Response stream and top merge against the mutant
// ---------------------------------------------------------------------------
module response_stale (
  input  logic        clk,
  input  logic        rst_next,
  input  logic        pick_valid_next,
  input  logic [17:0] pick_payload_next,
  input  logic        answer_valid_next,
  input  logic [11:0] answer_id_next,
  input  logic [1:0]  answer_state_next,
  input  logic        own_valid_next,
  input  logic [13:0] own_data_next,
  input  logic        rsp_ready_next
);

  // Inputs
  // Every input is taken through a flop, because in the design each one
  // changes only after a clock edge and the clock gates sample in the low
  // phase.
  logic        rst;
  logic        pick_request;
  logic        pick_valid;
  logic [17:0] pick_payload;
  logic        answer_request;
  logic        answer_valid;
  logic [11:0] answer_id;
  logic [1:0]  answer_state;
  logic        own_valid;
  logic [13:0] own_data;
  logic        rsp_ready;

  always_ff @(posedge clk) begin
    rst          <= rst_next;
    pick_request   <= pick_valid_next;
    pick_payload   <= pick_payload_next;
    answer_request <= answer_valid_next;
    answer_id    <= answer_id_next;
    answer_state <= answer_state_next;
    own_valid    <= own_valid_next;
    own_data     <= own_data_next;
    rsp_ready    <= rsp_ready_next;
  end

  // Resets
  // ot_order registers its reset once more, so the response stream leaves
  // reset one cycle after the merge. A reset lasts at least three cycles
  // here; the specification sets sixteen.
  logic       rst_order;
  logic [1:0] rst_cycles;

  always_ff @(posedge clk) begin
    rst_order  <= rst;
    rst_cycles <= !rst ? 2'd0 : rst_cycles == 2'd3 ? 2'd3 : rst_cycles + 2'd1;
  end

  always_comb begin
    assume (rst_next || !rst || rst_cycles == 2'd3);
  end

  // Design copies
  logic        pick_room [2];
  logic        answer_room [2];

  // ot_order writes a pick or an answer only while the stream has room
  assign pick_valid   = pick_request & pick_room[0];
  assign answer_valid = answer_request & answer_room[0];

  logic        order_valid [2];
  logic        order_ready [2];
  logic [19:0] order_data [2];
  logic        own_ready [2];
  logic        port_valid [2];
  logic [19:0] port_data [2];

  ot_order_response #(
    .DEPTH (4)
  ) u_response_rtl (
    .clk          (clk),
    .rst          (rst_order),
    .pick_valid   (pick_valid),
    .pick_payload (pick_payload),
    .answer_valid (answer_valid),
    .answer_id    (answer_id),
    .answer_state (answer_state),
    .pick_room    (pick_room[0]),
    .answer_room  (answer_room[0]),
    .rsp_valid    (order_valid[0]),
    .rsp_ready    (order_ready[0]),
    .rsp_data     (order_data[0])
  );

  ot_order_response_mutant #(
    .DEPTH (4)
  ) u_response_mutant (
    .clk          (clk),
    .rst          (rst_order),
    .pick_valid   (pick_valid),
    .pick_payload (pick_payload),
    .answer_valid (answer_valid),
    .answer_id    (answer_id),
    .answer_state (answer_state),
    .pick_room    (pick_room[1]),
    .answer_room  (answer_room[1]),
    .rsp_valid    (order_valid[1]),
    .rsp_ready    (order_ready[1]),
    .rsp_data     (order_data[1])
  );

  for (genvar c = 0; c < 2; c++) begin : g_merge
    ot_top_rsp_merge u_merge (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .order_valid  (order_valid[c]),
      .order_ready  (order_ready[c]),
      .order_data   (order_data[c]),
      .answer_valid (own_valid),
      .answer_ready (own_ready[c]),
      .answer_data  (own_data),
      .rsp_valid    (port_valid[c]),
      .rsp_ready    (rsp_ready),
      .rsp_data     (port_data[c])
    );
  end

  // Every handshake agrees in every cycle, and the response port data
  // whenever the top is out of reset
  always_comb begin
    assert (pick_room[0] == pick_room[1]);
    assert (answer_room[0] == answer_room[1]);
    assert (order_valid[0] == order_valid[1]);
    assert (order_ready[0] == order_ready[1]);
    assert (own_ready[0] == own_ready[1]);
    assert (port_valid[0] == port_valid[1]);
    assert (rst || port_data[0] == port_data[1]);
  end

endmodule
