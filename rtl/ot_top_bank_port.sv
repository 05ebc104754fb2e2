// ---------------------------------------------------------------------------
// ot_top_bank_port.sv    Bank input stage for update and snoop buses
// ---------------------------------------------------------------------------
module ot_top_bank_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Dispatch side
  input  logic         push,
  output logic         push_ready,
  input  logic         push_req,
  input  logic [1:0]   push_cmd,
  input  logic [3:0]   push_info,
  input  logic [17:0]  push_line,
  input  logic [127:0] push_mask,
  input  logic         push_lkp,
  input  logic [17:0]  push_lkp_line,
  input  logic [11:0]  push_lkp_id,
  input  logic         push_lkp_inv,
  input  logic [1:0]   push_lkp_sector,

  // Bank update bus
  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_cmd,
  output logic [2:0]   req_op,
  output logic [17:0]  req_line,
  output logic [127:0] req_mask,
  output logic [3:0]   req_range,

  // Bank snoop bus
  output logic         lkp_valid,
  input  logic         lkp_ready,
  output logic [17:0]  lkp_line,
  output logic [11:0]  lkp_id,
  output logic         lkp_inv,
  output logic [1:0]   lkp_sector
);

  logic       head_valid;
  logic       head_ready;
  logic       head_req;
  logic       head_lkp;
  logic [3:0] head_info;

  // Request and lookup halves
  // Each entry holds what one dispatch cycle sent to this bank. A request
  // and a lookup in one entry leave together, with the request older, and
  // entries leave in dispatch order, so the bank sees port order.
  ot_skid #(
    .WIDTH (187)
  ) u_stage (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .scan_en   (scan_en),
    .in_valid  (push),
    .in_ready  (push_ready),
    .in_data   ({push_req, push_cmd, push_info, push_line, push_mask,
                 push_lkp, push_lkp_line, push_lkp_id, push_lkp_inv, push_lkp_sector}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_req, req_cmd, head_info, req_line, req_mask,
                 head_lkp, lkp_line, lkp_id, lkp_inv, lkp_sector})
  );

  // The bank drives req_ready and lkp_ready from one flop, so a full entry
  // is never taken in part.
  assign head_ready = (~head_req | req_ready) & (~head_lkp | lkp_ready);

  // Update bus
  // The opcode of an update and the range of a release share one field.
  assign req_valid = head_valid & head_req;
  assign req_op    = head_info[2:0];
  assign req_range = head_info;

  // Snoop bus
  assign lkp_valid = head_valid & head_lkp;

endmodule
