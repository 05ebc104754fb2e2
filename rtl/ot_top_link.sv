// ---------------------------------------------------------------------------
// ot_top_link.sv    Grant and notice transport registers
// ---------------------------------------------------------------------------
module ot_top_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Grants, ot_order to bank
  input  logic        order_gnt_valid,
  output logic        order_gnt_ready,
  input  logic [5:0]  order_gnt_id,
  output logic        bank_gnt_valid,
  input  logic        bank_gnt_ready,
  output logic [5:0]  bank_gnt_id,

  // Notices, ot_order to bank
  input  logic        order_ntc_valid,
  output logic        order_ntc_ready,
  input  logic [17:0] order_ntc_line,
  output logic        bank_ntc_valid,
  input  logic        bank_ntc_ready,
  output logic [17:0] bank_ntc_line
);

  ot_skid #(
    .WIDTH (6)
  ) u_grant (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .scan_en   (scan_en),
    .in_valid  (order_gnt_valid),
    .in_ready  (order_gnt_ready),
    .in_data   (order_gnt_id),
    .out_valid (bank_gnt_valid),
    .out_ready (bank_gnt_ready),
    .out_data  (bank_gnt_id)
  );

  ot_skid #(
    .WIDTH (18)
  ) u_notice (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .scan_en   (scan_en),
    .in_valid  (order_ntc_valid),
    .in_ready  (order_ntc_ready),
    .in_data   (order_ntc_line),
    .out_valid (bank_ntc_valid),
    .out_ready (bank_ntc_ready),
    .out_data  (bank_ntc_line)
  );

endmodule
