// ---------------------------------------------------------------------------
// ot_apb_pclk.sv    APB port and transfer register, pclk side
// ---------------------------------------------------------------------------
module ot_apb_pclk (
  input  logic        pclk,
  input  logic        rst,
  input  logic        rst_link,
  input  logic        core_in_reset,
  input  logic        scan_en,

  // APB port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // Write data above the widest register field is not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the core clock
  output logic        req_toggle,
  output logic        xfer_write,
  output logic [11:0] xfer_addr,
  output logic [13:0] xfer_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic active;
  logic sent;
  logic setup;
  logic send;
  logic ack_seen;
  logic answered;
  logic finish;
  logic xfer_clk;
  logic rdata_clk;

  assign setup = apb_psel & ~apb_penable & ~active;

  // Transfer register
  ot_clock_gate u_xfer_gate (
    .clk         (pclk),
    .enable      (setup | rst),
    .test_enable (scan_en),
    .gated_clk   (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_write <= apb_pwrite;
    xfer_addr  <= apb_paddr;
    xfer_wdata <= apb_pwdata[13:0];
  end

  // Handshake half
  ot_sync u_ack_sync (
    .clk (pclk),
    .rst (rst_link),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // Neither half of the handshake is reset by rst_n, so a request that was
  // sent is always answered by the core half: with its data when it arrived
  // before a core reset, with the error bit during one. A request is not
  // sent while the core domain is in reset.
  assign send     = active & ~sent & ~core_in_reset;
  assign answered = sent & (ack_seen == req_toggle);
  assign finish   = answered;

  always_ff @(posedge pclk) begin
    if (rst_link) begin
      req_toggle <= 1'b0;
    end else if (send) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Transfer state
  // The master may start a transfer in the first cycle after presetn rises,
  // while the synchronized reset is still asserted. The transfer is kept
  // through that reset as long as PSEL stays high, and is sent once the
  // handshake half is out of reset. A master in reset holds PSEL low.
  always_ff @(posedge pclk) begin
    if (setup) begin
      active <= 1'b1;
    end else if (finish | (rst & ~apb_psel)) begin
      active <= 1'b0;
    end
  end

  // The answer registers of the core half are held from the acknowledge
  // toggle until the next request, so they are read here at finish.
  always_ff @(posedge pclk) begin
    if (rst) begin
      sent        <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= finish;
      apb_pslverr <= finish & rsp_error;
      if (finish) begin
        sent <= 1'b0;
      end else if (send) begin
        sent <= 1'b1;
      end
    end
  end

  // Read data register
  ot_clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (finish | rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= rsp_rdata;
    end
  end

endmodule
