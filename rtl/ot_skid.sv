// ---------------------------------------------------------------------------
// ot_skid.sv    Two-entry skid buffer, registered ready
// ---------------------------------------------------------------------------
module ot_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  // One edge ahead of rst: the ready is cleared at this edge, so that no
  // transfer is taken at the edge at which rst clears the registers
  input  logic             stop,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Main and spare registers
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             give;
  logic             stuck;
  logic             load_main;
  logic             load_spare;
  logic             main_clk;
  logic             spare_clk;

  assign take  = in_valid & in_ready;
  assign give  = out_valid & out_ready;
  assign stuck = out_valid & ~out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (spare_valid) begin
        if (give) begin
          out_valid   <= 1'b1;
          spare_valid <= 1'b0;
          in_ready    <= 1'b1;
        end
      end else if (take) begin
        if (stuck) begin
          spare_valid <= 1'b1;
          in_ready    <= 1'b0;
        end else begin
          out_valid <= 1'b1;
        end
      end else if (give) begin
        out_valid <= 1'b0;
      end
      if (~spare_valid & ~take) begin
        in_ready <= 1'b1;
      end
      if (stop) begin
        in_ready <= 1'b0;
      end
    end
  end

  // Gated data registers
  assign load_main  = (~spare_valid & take & ~stuck) | (spare_valid & give);
  assign load_spare = ~spare_valid & take & stuck;

  ot_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main | rst),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  ot_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare | rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
