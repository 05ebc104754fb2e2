// ---------------------------------------------------------------------------
// ot_top_rsp_merge.sv    Snoop response merge and port register
// ---------------------------------------------------------------------------
module ot_top_rsp_merge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Ordering partition stream
  input  logic        order_valid,
  output logic        order_ready,
  input  logic [19:0] order_data,

  // Top's own answers: guard, error, snoop id
  input  logic        answer_valid,
  output logic        answer_ready,
  input  logic [13:0] answer_data,

  // Response port
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [19:0] rsp_data
);

  logic        own_valid;
  logic        own_ready;
  logic [13:0] own_data;
  logic [1:0]  guarded;
  logic        order_eligible;
  logic        pick_own;
  logic        last_own;
  logic        port_ready;
  logic        take;

  // Answer register
  ot_skid #(
    .WIDTH (14)
  ) u_answer (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .scan_en   (scan_en),
    .in_valid  (answer_valid),
    .in_ready  (answer_ready),
    .in_data   (answer_data),
    .out_valid (own_valid),
    .out_ready (own_ready),
    .out_data  (own_data)
  );

  // Ordered answers held here
  always_ff @(posedge clk) begin
    if (rst) begin
      guarded <= 2'd0;
    end else begin
      guarded <= guarded + {1'b0, answer_valid & answer_ready & answer_data[13]}
                         - {1'b0, own_valid & own_ready & own_data[13]};
    end
  end

  // Round robin
  // The ordering stream waits while an ordered answer of the top is held,
  // because every response it could carry is for a younger snoop.
  assign order_eligible = order_valid & (guarded == 2'd0);
  assign pick_own       = own_valid & (~order_eligible | ~last_own);
  assign take           = port_ready & (own_valid | order_eligible);
  assign own_ready      = port_ready & pick_own;
  assign order_ready    = port_ready & ~pick_own & order_eligible;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_own <= 1'b0;
    end else if (take) begin
      last_own <= pick_own;
    end
  end

  // Port register
  ot_skid #(
    .WIDTH (20)
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .scan_en   (scan_en),
    .in_valid  (take),
    .in_ready  (port_ready),
    .in_data   (pick_own ? {own_data[12], 7'b0, own_data[11:0]} : order_data),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (rsp_data)
  );

endmodule
