// ---------------------------------------------------------------------------
// ot_top_reset.sv    Reset synchronizers and registered distribution
// ---------------------------------------------------------------------------
module ot_top_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,

  // Core clock domain
  output logic [3:0] rst_bank,
  output logic       rst_order,
  output logic       rst_core,
  output logic       rst_core_link,
  output logic       port_stop,

  // APB clock domain
  output logic       rst_apb,
  output logic       rst_apb_link,
  output logic       core_in_reset
);

  logic core_sync;
  logic apb_in_core;
  logic apb_sync;
  logic core_in_apb;

  // Synchronizers
  ot_reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (core_sync)
  );

  ot_reset_sync u_apb_in_core (
    .clk         (clk),
    .rst_n_async (presetn),
    .rst         (apb_in_core)
  );

  ot_reset_sync u_apb_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (apb_sync)
  );

  ot_reset_sync u_core_in_apb (
    .clk         (pclk),
    .rst_n_async (rst_n),
    .rst         (core_in_apb)
  );

  // Core domain distribution
  // Every partition gets its own register so that all of them leave reset
  // in the same cycle. The synchronizer output itself closes the input
  // ports one edge before these registers reset the logic behind them.
  // The core half of the APB handshake is reset by presetn alone, so that
  // a reset of the core domain never changes an answer under the APB side.
  always_ff @(posedge clk) begin
    rst_bank      <= {4{core_sync}};
    rst_order     <= core_sync;
    rst_core      <= core_sync;
    rst_core_link <= apb_in_core;
  end

  assign port_stop = core_sync;

  // APB domain distribution
  always_ff @(posedge pclk) begin
    rst_apb       <= apb_sync;
    rst_apb_link  <= apb_sync;
    core_in_reset <= core_in_apb;
  end

endmodule
