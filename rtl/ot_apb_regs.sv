// ---------------------------------------------------------------------------
// ot_apb_regs.sv    APB registers and handshake, core clock side
// ---------------------------------------------------------------------------
module ot_apb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_link,
  input  logic        scan_en,

  // Crossing from the APB clock
  input  logic        req_toggle,
  input  logic        xfer_write,
  input  logic [11:0] xfer_addr,
  input  logic [13:0] xfer_wdata,
  output logic        ack_toggle,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // Status
  input  logic        init,
  input  logic        release_running,
  input  logic [5:0]  pwt_used,
  input  logic [4:0]  cq_used,
  input  logic        flush_done,

  // Count events
  input  logic        err_update,
  input  logic        err_snoop,
  input  logic        err_release,
  input  logic        drop_update,
  input  logic [3:0]  err_proto,
  input  logic [3:0]  late_write,
  input  logic        err_cpl,

  // Configuration
  output logic        enable,
  output logic        flushing,
  output logic [13:0] base,
  output logic        flush_start
);

  localparam logic [9:0]  ADDR_CTRL   = 10'h000;
  localparam logic [9:0]  ADDR_WINDOW = 10'h001;
  localparam logic [9:0]  ADDR_STATUS = 10'h002;
  localparam logic [9:0]  ADDR_ERR    = 10'h003;
  localparam logic [9:0]  ADDR_PROTO  = 10'h004;
  localparam logic [9:0]  ADDR_CPL    = 10'h005;
  localparam logic [9:0]  ADDR_DROP   = 10'h006;
  localparam logic [9:0]  ADDR_LATE   = 10'h007;
  localparam logic [9:0]  ADDR_ID     = 10'h008;
  localparam logic [31:0] ID_VALUE    = 32'h4F54_0100;

  // ==========================================================================
  // Handshake half
  // ==========================================================================
  logic req_seen;
  logic access;
  logic answer;

  ot_sync u_req_sync (
    .clk (clk),
    .rst (rst_link),
    .d   (req_toggle),
    .q   (req_seen)
  );

  assign access = req_seen ^ ack_toggle;
  assign answer = access & ~rst_link;

  always_ff @(posedge clk) begin
    if (rst_link) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  // The transfer register is held by the APB side from the request toggle
  // until the acknowledge returns, so it is read here without a synchronizer.
  logic        aligned;
  logic [9:0]  index;
  logic        is_ctrl;
  logic        is_window;
  logic        is_counter;
  logic        is_status_id;
  logic        listed;
  logic        refused;
  logic        error;
  logic        writing;
  logic [15:0] err_count;
  logic [15:0] proto_count;
  logic [15:0] cpl_count;
  logic [15:0] drop_count;
  logic [15:0] late_count;
  logic [31:0] read_value;

  assign aligned      = xfer_addr[1:0] == 2'b00;
  assign index        = xfer_addr[11:2];
  assign is_ctrl      = aligned & (index == ADDR_CTRL);
  assign is_window    = aligned & (index == ADDR_WINDOW);
  assign is_status_id = aligned & ((index == ADDR_STATUS) | (index == ADDR_ID));
  assign is_counter   = aligned & (index >= ADDR_ERR) & (index <= ADDR_LATE);
  assign listed       = is_ctrl | is_window | is_status_id | is_counter;

  assign refused = (is_ctrl & xfer_wdata[0] & flushing)
                 | (is_window & (enable | flushing))
                 | is_status_id;
  assign error   = ~listed | (xfer_write & refused);
  assign writing = access & xfer_write & ~error;

  always_comb begin
    read_value = 32'd0;
    if (aligned) begin
      case (index)
        ADDR_CTRL:   read_value = {31'd0, enable};
        ADDR_WINDOW: read_value = {18'd0, base};
        ADDR_STATUS: read_value = {17'd0, cq_used, pwt_used, release_running, flushing, init, enable};
        ADDR_ERR:    read_value = {16'd0, err_count};
        ADDR_PROTO:  read_value = {16'd0, proto_count};
        ADDR_CPL:    read_value = {16'd0, cpl_count};
        ADDR_DROP:   read_value = {16'd0, drop_count};
        ADDR_LATE:   read_value = {16'd0, late_count};
        ADDR_ID:     read_value = ID_VALUE;
        default:     read_value = 32'd0;
      endcase
    end
  end

  // ==========================================================================
  // Answer registers
  // ==========================================================================
  // The answer is loaded only in the cycle in which the acknowledge toggles,
  // and has no reset of its own, so that it stays as it is until the next
  // request whatever resets run. This half of the
  // handshake is reset by presetn alone (rst_link). An access while the core
  // domain is in reset is answered with the error bit.
  logic rdata_clk;

  ot_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst | xfer_write | error) begin
      rsp_rdata <= 32'd0;
    end else begin
      rsp_rdata <= read_value;
    end
    rsp_error <= rst | error;
  end

  // The pclk side takes the answer without a synchronizer once it sees the
  // acknowledge toggle, so the answer may change only with that toggle.
  // Icarus, which runs the four-state check, cannot parse the implication.
`ifndef __ICARUS__
  answer_held: assert property (@(posedge clk) 1 |=>
      (rsp_rdata == $past(rsp_rdata) && rsp_error == $past(rsp_error)) || ack_toggle != $past(ack_toggle))
    else $error("APB answer changed without an acknowledge toggle");
`endif

  // ==========================================================================
  // Control registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      enable      <= 1'b0;
      flushing    <= 1'b0;
      base        <= 14'd0;
      flush_start <= 1'b0;
    end else begin
      flush_start <= writing & is_ctrl & ~xfer_wdata[0] & enable;
      if (writing & is_ctrl) begin
        enable <= xfer_wdata[0];
      end
      if (writing & is_ctrl & ~xfer_wdata[0] & enable) begin
        flushing <= 1'b1;
      end else if (flush_done) begin
        flushing <= 1'b0;
      end
      if (writing & is_window) begin
        base <= xfer_wdata[13:0];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic clear_err;
  logic clear_proto;
  logic clear_cpl;
  logic clear_drop;
  logic clear_late;

  assign clear_err   = writing & (index == ADDR_ERR);
  assign clear_proto = writing & (index == ADDR_PROTO);
  assign clear_cpl   = writing & (index == ADDR_CPL);
  assign clear_drop  = writing & (index == ADDR_DROP);
  assign clear_late  = writing & (index == ADDR_LATE);

  ot_apb_counter #(
    .STEP_BITS (2)
  ) u_err_count (
    .clk   (clk),
    .rst   (rst),
    .clear (clear_err),
    .step  (2'(err_update) + 2'(err_snoop) + 2'(err_release)),
    .count (err_count)
  );

  ot_apb_counter #(
    .STEP_BITS (3)
  ) u_proto_count (
    .clk   (clk),
    .rst   (rst),
    .clear (clear_proto),
    .step  (3'(err_proto[0]) + 3'(err_proto[1]) + 3'(err_proto[2]) + 3'(err_proto[3])),
    .count (proto_count)
  );

  ot_apb_counter #(
    .STEP_BITS (1)
  ) u_cpl_count (
    .clk   (clk),
    .rst   (rst),
    .clear (clear_cpl),
    .step  (err_cpl),
    .count (cpl_count)
  );

  ot_apb_counter #(
    .STEP_BITS (1)
  ) u_drop_count (
    .clk   (clk),
    .rst   (rst),
    .clear (clear_drop),
    .step  (drop_update),
    .count (drop_count)
  );

  ot_apb_counter #(
    .STEP_BITS (3)
  ) u_late_count (
    .clk   (clk),
    .rst   (rst),
    .clear (clear_late),
    .step  (3'(late_write[0]) + 3'(late_write[1]) + 3'(late_write[2]) + 3'(late_write[3])),
    .count (late_count)
  );

endmodule
