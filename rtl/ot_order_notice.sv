// ---------------------------------------------------------------------------
// ot_order_notice.sv    Completion notices of release writebacks
// ---------------------------------------------------------------------------
module ot_order_notice #(
  parameter int ENTRIES = 40
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [ENTRIES-1:0]    notice_pending,
  input  logic [2*ENTRIES-1:0]  entry_bank,
  input  logic [18*ENTRIES-1:0] entry_line,
  output logic [ENTRIES-1:0]    notice_accept,
  output logic [3:0]            ntc_valid,
  input  logic [3:0]            ntc_ready,
  output logic [71:0]           ntc_line
);

  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] chosen;
  logic [1:0]         chosen_bank;
  logic [17:0]        chosen_line;
  logic [3:0]         load;
  logic [3:0]         accepted;
  logic [3:0]         accepted_reg;
  logic [ENTRIES-1:0] in_flight;

  // A bank's channel takes a new notice only once the last one is gone.
  // The entry in flight stays masked until its acceptance has reached it.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      candidate[e] = notice_pending[e] & ~in_flight[e] & ~ntc_valid[entry_bank[2*e +: 2]];
    end
  end

  // Lowest candidate, one a cycle
  ot_order_first #(
    .WIDTH (ENTRIES)
  ) u_first (
    .request (candidate),
    .first   (chosen)
  );

  always_comb begin
    chosen_bank = '0;
    chosen_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      chosen_bank = chosen_bank | (entry_bank[2*e +: 2] & {2{chosen[e]}});
      chosen_line = chosen_line | (entry_line[18*e +: 18] & {18{chosen[e]}});
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      load[b] = (|chosen) & (chosen_bank == b[1:0]);
    end
  end

  // Channel registers
  assign accepted = ntc_valid & ntc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ntc_valid <= '0;
    end else begin
      ntc_valid <= load | (ntc_valid & ~accepted);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        ntc_line[18*b +: 18] <= '0;
      end else if (load[b]) begin
        ntc_line[18*b +: 18] <= chosen_line;
      end
    end
  end

  // Accepted notice back to its entry, one cycle late. ntc_ready arrives
  // late from the bank, and the entries are too many to reach in the same
  // cycle. A bank has at most one entry in flight, so the flag and the
  // bank name it.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_reg <= '0;
    end else begin
      accepted_reg <= accepted;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      notice_accept[e] = in_flight[e] & accepted_reg[entry_bank[2*e +: 2]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= chosen | (in_flight & ~notice_accept);
    end
  end

endmodule
