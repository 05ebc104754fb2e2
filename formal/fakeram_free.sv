// ---------------------------------------------------------------------------
// fakeram_free.sv    SRAM macros with free read data for proofs
// ---------------------------------------------------------------------------
// The read data is left undriven and made a free input by the proof
// script, so a proof holds whatever the memories return.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
endmodule
