// ---------------------------------------------------------------------------
// ot_top_decode.sv    Update and snoop decode and port registers
// ---------------------------------------------------------------------------
module ot_top_decode (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Configuration
  input  logic         enable,
  input  logic         flushing,
  input  logic [13:0]  base,

  input  logic         port_rst,
  input  logic         port_stop,

  // L2 update
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [33:0]  upd_addr,
  input  logic [127:0] upd_mask,
  input  logic [15:0]  upd_attr,

  // Host snoop
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [33:0]  snp_addr,
  input  logic [1:0]   snp_sector,
  input  logic [13:0]  snp_attr,

  // Decoded update
  output logic         dec_upd_valid,
  input  logic         dec_upd_pop,
  output logic         dec_upd_track,
  output logic [1:0]   dec_upd_bank,
  output logic [2:0]   dec_upd_op,
  output logic [17:0]  dec_upd_line,
  output logic [127:0] dec_upd_mask,

  // Decoded snoop
  output logic         dec_snp_valid,
  input  logic         dec_snp_pop,
  output logic         dec_snp_track,
  output logic         dec_snp_guard,
  output logic         dec_snp_undefined,
  output logic [1:0]   dec_snp_bank,
  output logic [17:0]  dec_snp_line,
  output logic [11:0]  dec_snp_id,
  output logic         dec_snp_inv,
  output logic [1:0]   dec_snp_sector,

  // Count events
  output logic         err_update,
  output logic         err_snoop,
  output logic         drop_update
);

  // ==========================================================================
  // Update
  // ==========================================================================
  logic         upd_undefined;
  logic         upd_inside;
  logic         upd_track;

  assign upd_undefined = (upd_attr[2:0] > 3'd4) | (|upd_attr[15:3]);
  assign upd_inside    = upd_addr[33:20] == base;
  assign upd_track     = enable & ~upd_undefined & upd_inside;

  // Port register
  // The checks run in front of the port register, so that the dispatch
  // reads decoded fields and the long route carries no decode logic.
  ot_skid #(
    .WIDTH (152)
  ) u_upd_port (
    .clk       (clk),
    .rst       (port_rst),
    .stop      (port_stop),
    .scan_en   (scan_en),
    .in_valid  (upd_valid),
    .in_ready  (upd_ready),
    .in_data   ({upd_track, upd_addr[1:0], upd_attr[2:0], upd_addr[19:2], upd_mask}),
    .out_valid (dec_upd_valid),
    .out_ready (dec_upd_pop),
    .out_data  ({dec_upd_track, dec_upd_bank, dec_upd_op, dec_upd_line, dec_upd_mask})
  );

  // ==========================================================================
  // Snoop
  // ==========================================================================
  logic        snp_undefined;
  logic        snp_live;
  logic        snp_track;
  logic        snp_guard;

  // A guarded snoop is answered by the top in port order with the bank
  // answers of its line (tracking off, or an undefined type).
  assign snp_undefined = snp_attr[13];
  assign snp_live      = enable | flushing;
  assign snp_track     = snp_live & ~snp_undefined & (snp_addr[33:20] == base);
  assign snp_guard     = snp_undefined | ~snp_live;

  // Port register
  ot_skid #(
    .WIDTH (38)
  ) u_snp_port (
    .clk       (clk),
    .rst       (port_rst),
    .stop      (port_stop),
    .scan_en   (scan_en),
    .in_valid  (snp_valid),
    .in_ready  (snp_ready),
    .in_data   ({snp_track, snp_guard, snp_undefined, snp_addr[1:0], snp_addr[19:2],
                 snp_attr[11:0], snp_attr[12], snp_sector}),
    .out_valid (dec_snp_valid),
    .out_ready (dec_snp_pop),
    .out_data  ({dec_snp_track, dec_snp_guard, dec_snp_undefined, dec_snp_bank, dec_snp_line,
                 dec_snp_id, dec_snp_inv, dec_snp_sector})
  );

  // ==========================================================================
  // Count events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      err_update  <= 1'b0;
      err_snoop   <= 1'b0;
      drop_update <= 1'b0;
    end else begin
      err_update  <= upd_valid & upd_ready & upd_undefined;
      err_snoop   <= snp_valid & snp_ready & snp_undefined;
      drop_update <= upd_valid & upd_ready & enable & ~upd_undefined & ~upd_inside;
    end
  end

endmodule
