// ---------------------------------------------------------------------------
// ot_top_release.sv    Release port register and handshake
// ---------------------------------------------------------------------------
module ot_top_release (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stop,
  input  logic        hold,

  // Release port
  input  logic        rel_valid,
  output logic        rel_ready,
  input  logic [33:0] rel_addr,
  input  logic [5:0]  rel_attr,

  // Configuration
  input  logic        enable,
  input  logic        flushing,
  input  logic [13:0] base,

  // Update bus
  output logic        rel_request,
  output logic [17:0] rel_line,
  output logic [3:0]  rel_range,
  output logic [3:0]  rel_banks,
  input  logic        rel_ack,

  // Ordering partition
  input  logic        rel_done,

  // Status
  output logic        running,
  output logic        err_release
);

  logic        sample_valid;
  logic        discard;
  logic [33:0] sample_addr;
  logic [5:0]  sample_attr;
  logic        payload_clk;
  logic        start;
  logic        undefined;
  logic        tracked;
  logic        window;
  logic        wait_flush;

  // Port register
  ot_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (rel_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    sample_addr <= rel_addr;
    sample_attr <= rel_attr;
  end

  // The sample taken in the cycle of rel_ready still shows the finished
  // release, so it is discarded.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      discard      <= 1'b0;
    end else begin
      sample_valid <= rel_valid;
      discard      <= rel_ready;
    end
  end

  // Classify
  // A well-formed release of the window waits while a flush runs, since the
  // flush may still hold dirty bytes of its range, and then completes as for
  // a disabled tracker once the flush has ended.
  assign undefined  = (sample_attr[3:0] > 4'd11) | (|sample_attr[5:4]);
  assign window     = sample_addr[33:20] == base;
  assign tracked    = enable & window;
  assign wait_flush = flushing & window & ~undefined;
  assign start      = sample_valid & ~discard & ~running & ~rel_ready & ~hold & ~wait_flush;

  assign rel_line  = sample_addr[19:2];
  assign rel_range = sample_attr[3:0];

  // Banks holding a line of the range
  // A range of one or two lines lies in one or two banks only.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rel_banks[b] = (sample_attr[3:0] >= 4'd2)
                   | ((sample_attr[3:0] == 4'd1) & (sample_addr[1] == b[1]))
                   | (sample_addr[1:0] == 2'(b));
    end
  end

  // Handshake
  // The ready is cleared one edge before rst reaches this register.
  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      rel_request <= 1'b0;
      rel_ready   <= 1'b0;
      err_release <= 1'b0;
    end else begin
      rel_ready   <= ~stop & ((start & (undefined | ~tracked)) | (running & rel_done));
      err_release <= start & undefined;
      if (start & ~undefined & tracked) begin
        running     <= 1'b1;
        rel_request <= 1'b1;
      end else begin
        if (rel_ack) begin
          rel_request <= 1'b0;
        end
        if (rel_done) begin
          running <= 1'b0;
        end
      end
    end
  end

endmodule
