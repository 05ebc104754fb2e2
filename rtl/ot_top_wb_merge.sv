// ---------------------------------------------------------------------------
// ot_top_wb_merge.sv    Writeback command merge and port register
// ---------------------------------------------------------------------------
module ot_top_wb_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [13:0]  base,

  // Bank commands, bank b in bits [b*W +: W]
  input  logic [3:0]   bank_valid,
  output logic [3:0]   bank_ready,
  input  logic [71:0]  bank_line,
  input  logic [511:0] bank_mask,
  input  logic [23:0]  bank_id,
  input  logic [15:0]  bank_sector,
  input  logic [7:0]   bank_cause,

  // Writeback port
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [33:0]  wb_addr,
  output logic [127:0] wb_mask,
  output logic [5:0]   wb_id,
  output logic [3:0]   wb_sector,
  output logic [1:0]   wb_cause
);

  logic         port_ready;
  logic [3:0]   grant;
  logic [1:0]   grant_bank;
  logic [1:0]   last;
  logic         take;
  logic [17:0]  line;
  logic [127:0] mask;
  logic [5:0]   id;
  logic [3:0]   sector;
  logic [1:0]   cause;

  // Round robin
  always_comb begin
    logic       found;
    logic [1:0] bank;
    grant      = 4'b0;
    grant_bank = last;
    found      = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      bank = last + 2'(step);
      if (~found & bank_valid[bank]) begin
        grant[bank] = 1'b1;
        grant_bank  = bank;
        found       = 1'b1;
      end
    end
  end

  assign take       = port_ready & (|bank_valid);
  assign bank_ready = grant & {4{port_ready}};

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 2'd3;
    end else if (take) begin
      last <= grant_bank;
    end
  end

  // Command select
  always_comb begin
    line   = '0;
    mask   = '0;
    id     = '0;
    sector = '0;
    cause  = '0;
    for (int b = 0; b < 4; b++) begin
      line   |= bank_line[18*b +: 18]   & {18{grant[b]}};
      mask   |= bank_mask[128*b +: 128] & {128{grant[b]}};
      id     |= bank_id[6*b +: 6]       & {6{grant[b]}};
      sector |= bank_sector[4*b +: 4]   & {4{grant[b]}};
      cause  |= bank_cause[2*b +: 2]    & {2{grant[b]}};
    end
  end

  // Port register
  ot_skid #(
    .WIDTH (174)
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .stop      (1'b0),
    .scan_en   (scan_en),
    .in_valid  (take),
    .in_ready  (port_ready),
    .in_data   ({base, line, grant_bank, mask, id, sector, cause}),
    .out_valid (wb_valid),
    .out_ready (wb_ready),
    .out_data  ({wb_addr, wb_mask, wb_id, wb_sector, wb_cause})
  );

endmodule
