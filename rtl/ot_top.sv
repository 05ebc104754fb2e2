// ---------------------------------------------------------------------------
// ot_top.sv    Ownership tracker top level
// ---------------------------------------------------------------------------
module ot_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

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

  // Snoop response
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [19:0]  rsp_data,

  // Writeback command
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [33:0]  wb_addr,
  output logic [127:0] wb_mask,
  output logic [5:0]   wb_id,
  output logic [3:0]   wb_sector,
  output logic [1:0]   wb_cause,

  // Completion
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [5:0]   cpl_id,

  // Release
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [33:0]  rel_addr,
  input  logic [5:0]   rel_attr,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic [3:0] rst_bank;
  logic       rst_order;
  logic       rst_core;
  logic       rst_core_link;
  logic       port_stop;
  logic       rst_apb;
  logic       rst_apb_link;
  logic       core_in_reset;

  ot_top_reset u_reset (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .rst_bank      (rst_bank),
    .rst_order     (rst_order),
    .rst_core      (rst_core),
    .rst_core_link (rst_core_link),
    .port_stop     (port_stop),
    .rst_apb       (rst_apb),
    .rst_apb_link  (rst_apb_link),
    .core_in_reset (core_in_reset)
  );

  // ==========================================================================
  // Partition status
  // ==========================================================================
  logic [3:0] bank_init_busy;
  logic [3:0] bank_err_proto;
  logic [3:0] bank_late_write;
  logic       order_err_cpl;
  logic       order_rel_done;
  logic       order_flush_done;
  logic [5:0] order_pwt_used;
  logic [4:0] order_cq_used;
  logic       init;
  logic [3:0] err_proto;
  logic [3:0] late_write;
  logic       err_cpl;
  logic       rel_done;
  logic       flush_done;
  logic [5:0] pwt_used;
  logic [4:0] cq_used;
  logic       port_rst;

  ot_top_events u_events (
    .clk          (clk),
    .rst          (rst_core),
    .init_busy    (bank_init_busy),
    .err_proto    (bank_err_proto),
    .late_write   (bank_late_write),
    .err_cpl      (order_err_cpl),
    .rel_done     (order_rel_done),
    .flush_done   (order_flush_done),
    .pwt_used     (order_pwt_used),
    .cq_used      (order_cq_used),
    .init         (init),
    .err_proto_q  (err_proto),
    .late_write_q (late_write),
    .err_cpl_q    (err_cpl),
    .rel_done_q   (rel_done),
    .flush_done_q (flush_done),
    .pwt_used_q   (pwt_used),
    .cq_used_q    (cq_used)
  );

  // Input ports stay closed during reset and the bank clear walk
  assign port_rst = rst_core | init;

  // ==========================================================================
  // APB registers
  // ==========================================================================
  logic        req_toggle;
  logic        xfer_write;
  logic [11:0] xfer_addr;
  logic [13:0] xfer_wdata;
  logic        ack_toggle;
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic        enable;
  logic        flushing;
  logic [13:0] base;
  logic        flush_start;
  logic        release_running;
  logic        err_update;
  logic        err_snoop;
  logic        err_release;
  logic        drop_update;

  ot_apb_pclk u_apb_pclk (
    .pclk          (pclk),
    .rst           (rst_apb),
    .rst_link      (rst_apb_link),
    .core_in_reset (core_in_reset),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req_toggle    (req_toggle),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .ack_toggle    (ack_toggle),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error)
  );

  ot_apb_regs u_apb_regs (
    .clk             (clk),
    .rst             (rst_core),
    .rst_link        (rst_core_link),
    .scan_en         (scan_en),
    .req_toggle      (req_toggle),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .ack_toggle      (ack_toggle),
    .rsp_rdata       (rsp_rdata),
    .rsp_error       (rsp_error),
    .init            (init),
    .release_running (release_running),
    .pwt_used        (pwt_used),
    .cq_used         (cq_used),
    .flush_done      (flush_done),
    .err_update      (err_update),
    .err_snoop       (err_snoop),
    .err_release     (err_release),
    .drop_update     (drop_update),
    .err_proto       (err_proto),
    .late_write      (late_write),
    .err_cpl         (err_cpl),
    .enable          (enable),
    .flushing        (flushing),
    .base            (base),
    .flush_start     (flush_start)
  );

  // ==========================================================================
  // Completion port register
  // ==========================================================================
  logic         order_cpl_valid;
  logic         order_cpl_ready;
  logic [5:0]   order_cpl_id;

  ot_skid #(
    .WIDTH (6)
  ) u_cpl_port (
    .clk       (clk),
    .rst       (port_rst),
    .stop      (port_stop),
    .scan_en   (scan_en),
    .in_valid  (cpl_valid),
    .in_ready  (cpl_ready),
    .in_data   (cpl_id),
    .out_valid (order_cpl_valid),
    .out_ready (order_cpl_ready),
    .out_data  (order_cpl_id)
  );

  // ==========================================================================
  // Release port
  // ==========================================================================
  logic        rel_request;
  logic [17:0] rel_line;
  logic [3:0]  rel_range;
  logic [3:0]  rel_banks;
  logic        rel_ack;

  ot_top_release u_release (
    .clk         (clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .stop        (port_stop),
    .hold        (init),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready),
    .rel_addr    (rel_addr),
    .rel_attr    (rel_attr),
    .enable      (enable),
    .flushing    (flushing),
    .base        (base),
    .rel_request (rel_request),
    .rel_line    (rel_line),
    .rel_range   (rel_range),
    .rel_banks   (rel_banks),
    .rel_ack     (rel_ack),
    .rel_done    (rel_done),
    .running     (release_running),
    .err_release (err_release)
  );

  // ==========================================================================
  // Update and snoop port registers
  // ==========================================================================
  logic         dec_upd_valid;
  logic         dec_upd_pop;
  logic         dec_upd_track;
  logic [1:0]   dec_upd_bank;
  logic [2:0]   dec_upd_op;
  logic [17:0]  dec_upd_line;
  logic [127:0] dec_upd_mask;
  logic         dec_snp_valid;
  logic         dec_snp_pop;
  logic         dec_snp_track;
  logic         dec_snp_guard;
  logic         dec_snp_undefined;
  logic [1:0]   dec_snp_bank;
  logic [17:0]  dec_snp_line;
  logic [11:0]  dec_snp_id;
  logic         dec_snp_inv;
  logic [1:0]   dec_snp_sector;

  ot_top_decode u_decode (
    .clk               (clk),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .enable            (enable),
    .flushing          (flushing),
    .base              (base),
    .port_rst          (port_rst),
    .port_stop         (port_stop),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_addr          (upd_addr),
    .upd_mask          (upd_mask),
    .upd_attr          (upd_attr),
    .snp_valid         (snp_valid),
    .snp_ready         (snp_ready),
    .snp_addr          (snp_addr),
    .snp_sector        (snp_sector),
    .snp_attr          (snp_attr),
    .dec_upd_valid     (dec_upd_valid),
    .dec_upd_pop       (dec_upd_pop),
    .dec_upd_track     (dec_upd_track),
    .dec_upd_bank      (dec_upd_bank),
    .dec_upd_op        (dec_upd_op),
    .dec_upd_line      (dec_upd_line),
    .dec_upd_mask      (dec_upd_mask),
    .dec_snp_valid     (dec_snp_valid),
    .dec_snp_pop       (dec_snp_pop),
    .dec_snp_track     (dec_snp_track),
    .dec_snp_guard     (dec_snp_guard),
    .dec_snp_undefined (dec_snp_undefined),
    .dec_snp_bank      (dec_snp_bank),
    .dec_snp_line      (dec_snp_line),
    .dec_snp_id        (dec_snp_id),
    .dec_snp_inv       (dec_snp_inv),
    .dec_snp_sector    (dec_snp_sector),
    .err_update        (err_update),
    .err_snoop         (err_snoop),
    .drop_update       (drop_update)
  );

  // ==========================================================================
  // Dispatch onto the bank buses
  // ==========================================================================
  logic [3:0]   stage_ready;
  logic [3:0]   stage_push;
  logic [3:0]   push_req;
  logic [1:0]   push_cmd;
  logic [15:0]  push_info;
  logic [17:0]  push_line;
  logic [3:0]   push_lkp;
  logic         answer_valid;
  logic         answer_ready;
  logic [13:0]  answer_data;
  logic         order_rsp_valid;
  logic         order_rsp_ready;
  logic [19:0]  order_rsp_data;

  ot_top_dispatch u_dispatch (
    .clk            (clk),
    .rst            (rst_core),
    .upd_take       (upd_valid & upd_ready),
    .snp_take       (snp_valid & snp_ready),
    .upd_valid      (dec_upd_valid),
    .upd_pop        (dec_upd_pop),
    .upd_track      (dec_upd_track),
    .upd_bank       (dec_upd_bank),
    .upd_op         (dec_upd_op),
    .upd_line       (dec_upd_line),
    .snp_valid      (dec_snp_valid),
    .snp_pop        (dec_snp_pop),
    .snp_track      (dec_snp_track),
    .snp_guard      (dec_snp_guard),
    .snp_undefined  (dec_snp_undefined),
    .snp_bank       (dec_snp_bank),
    .snp_id         (dec_snp_id),
    .flush_start    (flush_start),
    .rel_request    (rel_request),
    .rel_line       (rel_line),
    .rel_range      (rel_range),
    .rel_banks      (rel_banks),
    .rel_ack        (rel_ack),
    .stage_ready    (stage_ready),
    .stage_push     (stage_push),
    .push_req       (push_req),
    .push_cmd       (push_cmd),
    .push_info      (push_info),
    .push_line      (push_line),
    .push_lkp       (push_lkp),
    .answer_valid   (answer_valid),
    .answer_ready   (answer_ready),
    .answer_data    (answer_data),
    .order_response (order_rsp_valid & order_rsp_ready)
  );

  // Bank input stages
  // A west bank's stage sits on the route from the dispatch, where it is
  // also the transport register from the east snoop port.
  logic         req_valid  [4];
  logic         req_ready  [4];
  logic [1:0]   req_cmd    [4];
  logic [2:0]   req_op     [4];
  logic [17:0]  req_line   [4];
  logic [127:0] req_mask   [4];
  logic [3:0]   req_range  [4];
  logic         lkp_valid  [4];
  logic         lkp_ready  [4];
  logic [17:0]  lkp_line   [4];
  logic [11:0]  lkp_id     [4];
  logic         lkp_inv    [4];
  logic [1:0]   lkp_sector [4];

  for (genvar b = 0; b < 4; b++) begin : g_stage
    ot_top_bank_port u_stage (
      .clk             (clk),
      .rst             (rst_core),
      .scan_en         (scan_en),
      .push            (stage_push[b]),
      .push_ready      (stage_ready[b]),
      .push_req        (push_req[b]),
      .push_cmd        (push_cmd),
      .push_info       (push_info[4*b +: 4]),
      .push_line       (push_line),
      .push_mask       (dec_upd_mask),
      .push_lkp        (push_lkp[b]),
      .push_lkp_line   (dec_snp_line),
      .push_lkp_id     (dec_snp_id),
      .push_lkp_inv    (dec_snp_inv),
      .push_lkp_sector (dec_snp_sector),
      .req_valid       (req_valid[b]),
      .req_ready       (req_ready[b]),
      .req_cmd         (req_cmd[b]),
      .req_op          (req_op[b]),
      .req_line        (req_line[b]),
      .req_mask        (req_mask[b]),
      .req_range       (req_range[b]),
      .lkp_valid       (lkp_valid[b]),
      .lkp_ready       (lkp_ready[b]),
      .lkp_line        (lkp_line[b]),
      .lkp_id          (lkp_id[b]),
      .lkp_inv         (lkp_inv[b]),
      .lkp_sector      (lkp_sector[b])
    );
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic         evt_valid      [4];
  logic         evt_ready      [4];
  logic [1:0]   evt_kind       [4];
  logic [17:0]  evt_line       [4];
  logic         evt_wb         [4];
  logic [5:0]   evt_id         [4];
  logic [3:0]   evt_sector     [4];
  logic         evt_release    [4];
  logic [11:0]  evt_snp_id     [4];
  logic         evt_snp_inv    [4];
  logic [1:0]   evt_snp_sector [4];
  logic [1:0]   evt_state      [4];
  logic         gnt_valid      [4];
  logic         gnt_ready      [4];
  logic [5:0]   gnt_id         [4];
  logic         ntc_valid      [4];
  logic         ntc_ready      [4];
  logic [17:0]  ntc_line       [4];
  logic [3:0]   bank_wb_valid;
  logic [3:0]   bank_wb_ready;
  logic [71:0]  bank_wb_line;
  logic [511:0] bank_wb_mask;
  logic [23:0]  bank_wb_id;
  logic [15:0]  bank_wb_sector;
  logic [7:0]   bank_wb_cause;

  ot_bank u_bank0 (
    .clk            (clk),
    .rst            (rst_bank[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_cmd        (req_cmd[0]),
    .req_op         (req_op[0]),
    .req_line       (req_line[0]),
    .req_mask       (req_mask[0]),
    .req_range      (req_range[0]),
    .lkp_valid      (lkp_valid[0]),
    .lkp_ready      (lkp_ready[0]),
    .lkp_line       (lkp_line[0]),
    .lkp_id         (lkp_id[0]),
    .lkp_inv        (lkp_inv[0]),
    .lkp_sector     (lkp_sector[0]),
    .evt_valid      (evt_valid[0]),
    .evt_ready      (evt_ready[0]),
    .evt_kind       (evt_kind[0]),
    .evt_line       (evt_line[0]),
    .evt_wb         (evt_wb[0]),
    .evt_id         (evt_id[0]),
    .evt_sector     (evt_sector[0]),
    .evt_release    (evt_release[0]),
    .evt_snp_id     (evt_snp_id[0]),
    .evt_snp_inv    (evt_snp_inv[0]),
    .evt_snp_sector (evt_snp_sector[0]),
    .evt_state      (evt_state[0]),
    .wb_valid       (bank_wb_valid[0]),
    .wb_ready       (bank_wb_ready[0]),
    .wb_line        (bank_wb_line[17:0]),
    .wb_mask        (bank_wb_mask[127:0]),
    .wb_id          (bank_wb_id[5:0]),
    .wb_sector      (bank_wb_sector[3:0]),
    .wb_cause       (bank_wb_cause[1:0]),
    .gnt_valid      (gnt_valid[0]),
    .gnt_ready      (gnt_ready[0]),
    .gnt_id         (gnt_id[0]),
    .ntc_valid      (ntc_valid[0]),
    .ntc_ready      (ntc_ready[0]),
    .ntc_line       (ntc_line[0]),
    .init_busy      (bank_init_busy[0]),
    .err_proto      (bank_err_proto[0]),
    .late_write     (bank_late_write[0])
  );

  ot_bank u_bank1 (
    .clk            (clk),
    .rst            (rst_bank[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_cmd        (req_cmd[1]),
    .req_op         (req_op[1]),
    .req_line       (req_line[1]),
    .req_mask       (req_mask[1]),
    .req_range      (req_range[1]),
    .lkp_valid      (lkp_valid[1]),
    .lkp_ready      (lkp_ready[1]),
    .lkp_line       (lkp_line[1]),
    .lkp_id         (lkp_id[1]),
    .lkp_inv        (lkp_inv[1]),
    .lkp_sector     (lkp_sector[1]),
    .evt_valid      (evt_valid[1]),
    .evt_ready      (evt_ready[1]),
    .evt_kind       (evt_kind[1]),
    .evt_line       (evt_line[1]),
    .evt_wb         (evt_wb[1]),
    .evt_id         (evt_id[1]),
    .evt_sector     (evt_sector[1]),
    .evt_release    (evt_release[1]),
    .evt_snp_id     (evt_snp_id[1]),
    .evt_snp_inv    (evt_snp_inv[1]),
    .evt_snp_sector (evt_snp_sector[1]),
    .evt_state      (evt_state[1]),
    .wb_valid       (bank_wb_valid[1]),
    .wb_ready       (bank_wb_ready[1]),
    .wb_line        (bank_wb_line[35:18]),
    .wb_mask        (bank_wb_mask[255:128]),
    .wb_id          (bank_wb_id[11:6]),
    .wb_sector      (bank_wb_sector[7:4]),
    .wb_cause       (bank_wb_cause[3:2]),
    .gnt_valid      (gnt_valid[1]),
    .gnt_ready      (gnt_ready[1]),
    .gnt_id         (gnt_id[1]),
    .ntc_valid      (ntc_valid[1]),
    .ntc_ready      (ntc_ready[1]),
    .ntc_line       (ntc_line[1]),
    .init_busy      (bank_init_busy[1]),
    .err_proto      (bank_err_proto[1]),
    .late_write     (bank_late_write[1])
  );

  ot_bank u_bank2 (
    .clk            (clk),
    .rst            (rst_bank[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_cmd        (req_cmd[2]),
    .req_op         (req_op[2]),
    .req_line       (req_line[2]),
    .req_mask       (req_mask[2]),
    .req_range      (req_range[2]),
    .lkp_valid      (lkp_valid[2]),
    .lkp_ready      (lkp_ready[2]),
    .lkp_line       (lkp_line[2]),
    .lkp_id         (lkp_id[2]),
    .lkp_inv        (lkp_inv[2]),
    .lkp_sector     (lkp_sector[2]),
    .evt_valid      (evt_valid[2]),
    .evt_ready      (evt_ready[2]),
    .evt_kind       (evt_kind[2]),
    .evt_line       (evt_line[2]),
    .evt_wb         (evt_wb[2]),
    .evt_id         (evt_id[2]),
    .evt_sector     (evt_sector[2]),
    .evt_release    (evt_release[2]),
    .evt_snp_id     (evt_snp_id[2]),
    .evt_snp_inv    (evt_snp_inv[2]),
    .evt_snp_sector (evt_snp_sector[2]),
    .evt_state      (evt_state[2]),
    .wb_valid       (bank_wb_valid[2]),
    .wb_ready       (bank_wb_ready[2]),
    .wb_line        (bank_wb_line[53:36]),
    .wb_mask        (bank_wb_mask[383:256]),
    .wb_id          (bank_wb_id[17:12]),
    .wb_sector      (bank_wb_sector[11:8]),
    .wb_cause       (bank_wb_cause[5:4]),
    .gnt_valid      (gnt_valid[2]),
    .gnt_ready      (gnt_ready[2]),
    .gnt_id         (gnt_id[2]),
    .ntc_valid      (ntc_valid[2]),
    .ntc_ready      (ntc_ready[2]),
    .ntc_line       (ntc_line[2]),
    .init_busy      (bank_init_busy[2]),
    .err_proto      (bank_err_proto[2]),
    .late_write     (bank_late_write[2])
  );

  ot_bank u_bank3 (
    .clk            (clk),
    .rst            (rst_bank[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_cmd        (req_cmd[3]),
    .req_op         (req_op[3]),
    .req_line       (req_line[3]),
    .req_mask       (req_mask[3]),
    .req_range      (req_range[3]),
    .lkp_valid      (lkp_valid[3]),
    .lkp_ready      (lkp_ready[3]),
    .lkp_line       (lkp_line[3]),
    .lkp_id         (lkp_id[3]),
    .lkp_inv        (lkp_inv[3]),
    .lkp_sector     (lkp_sector[3]),
    .evt_valid      (evt_valid[3]),
    .evt_ready      (evt_ready[3]),
    .evt_kind       (evt_kind[3]),
    .evt_line       (evt_line[3]),
    .evt_wb         (evt_wb[3]),
    .evt_id         (evt_id[3]),
    .evt_sector     (evt_sector[3]),
    .evt_release    (evt_release[3]),
    .evt_snp_id     (evt_snp_id[3]),
    .evt_snp_inv    (evt_snp_inv[3]),
    .evt_snp_sector (evt_snp_sector[3]),
    .evt_state      (evt_state[3]),
    .wb_valid       (bank_wb_valid[3]),
    .wb_ready       (bank_wb_ready[3]),
    .wb_line        (bank_wb_line[71:54]),
    .wb_mask        (bank_wb_mask[511:384]),
    .wb_id          (bank_wb_id[23:18]),
    .wb_sector      (bank_wb_sector[15:12]),
    .wb_cause       (bank_wb_cause[7:6]),
    .gnt_valid      (gnt_valid[3]),
    .gnt_ready      (gnt_ready[3]),
    .gnt_id         (gnt_id[3]),
    .ntc_valid      (ntc_valid[3]),
    .ntc_ready      (ntc_ready[3]),
    .ntc_line       (ntc_line[3]),
    .init_busy      (bank_init_busy[3]),
    .err_proto      (bank_err_proto[3]),
    .late_write     (bank_late_write[3])
  );

  // ==========================================================================
  // Bank to ot_order transport
  // ==========================================================================
  // Banks 0 and 1 are more than 350 um from ot_order and get a register on
  // every channel. Banks 2 and 3 connect directly.
  logic [3:0]  order_evt_valid;
  logic [3:0]  order_evt_ready;
  logic [48:0] order_evt_data [4];
  logic [3:0]  order_gnt_valid;
  logic [3:0]  order_gnt_ready;
  logic [23:0] order_gnt_id;
  logic [3:0]  order_ntc_valid;
  logic [3:0]  order_ntc_ready;
  logic [71:0] order_ntc_line;
  logic [7:0]  order_evt_kind;
  logic [71:0] order_evt_line;
  logic [3:0]  order_evt_wb;
  logic [23:0] order_evt_id;
  logic [15:0] order_evt_sector;
  logic [3:0]  order_evt_release;
  logic [47:0] order_evt_snp_id;
  logic [3:0]  order_evt_snp_inv;
  logic [7:0]  order_evt_snp_sector;
  logic [7:0]  order_evt_state;

  for (genvar b = 0; b < 4; b++) begin : g_link
    logic [48:0] bank_evt_data;

    assign bank_evt_data = {evt_kind[b], evt_line[b], evt_wb[b], evt_id[b], evt_sector[b],
                            evt_release[b], evt_snp_id[b], evt_snp_inv[b], evt_snp_sector[b],
                            evt_state[b]};

    assign {order_evt_kind[2*b +: 2], order_evt_line[18*b +: 18], order_evt_wb[b],
            order_evt_id[6*b +: 6], order_evt_sector[4*b +: 4], order_evt_release[b],
            order_evt_snp_id[12*b +: 12], order_evt_snp_inv[b], order_evt_snp_sector[2*b +: 2],
            order_evt_state[2*b +: 2]} = order_evt_data[b];

    // Events go straight to the ordering partition's input register, with no
    // transport register between. A writeback command leaves its bank once
    // the event is accepted, so that acceptance must be the one that records
    // the allocation, or a quick completion could arrive first.
    assign order_evt_valid[b] = evt_valid[b];
    assign evt_ready[b]       = order_evt_ready[b];
    assign order_evt_data[b]  = bank_evt_data;

    if (b < 2) begin : g_transport
      ot_top_link u_link (
        .clk             (clk),
        .rst             (rst_core),
        .scan_en         (scan_en),
        .order_gnt_valid (order_gnt_valid[b]),
        .order_gnt_ready (order_gnt_ready[b]),
        .order_gnt_id    (order_gnt_id[6*b +: 6]),
        .bank_gnt_valid  (gnt_valid[b]),
        .bank_gnt_ready  (gnt_ready[b]),
        .bank_gnt_id     (gnt_id[b]),
        .order_ntc_valid (order_ntc_valid[b]),
        .order_ntc_ready (order_ntc_ready[b]),
        .order_ntc_line  (order_ntc_line[18*b +: 18]),
        .bank_ntc_valid  (ntc_valid[b]),
        .bank_ntc_ready  (ntc_ready[b]),
        .bank_ntc_line   (ntc_line[b])
      );
    end else begin : g_direct
      assign gnt_valid[b]        = order_gnt_valid[b];
      assign order_gnt_ready[b]  = gnt_ready[b];
      assign gnt_id[b]           = order_gnt_id[6*b +: 6];
      assign ntc_valid[b]        = order_ntc_valid[b];
      assign order_ntc_ready[b]  = ntc_ready[b];
      assign ntc_line[b]         = order_ntc_line[18*b +: 18];
    end
  end

  // ==========================================================================
  // Ordering partition
  // ==========================================================================
  ot_order u_order (
    .clk            (clk),
    .rst            (rst_order),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .evt_valid      (order_evt_valid),
    .evt_ready      (order_evt_ready),
    .evt_kind       (order_evt_kind),
    .evt_line       (order_evt_line),
    .evt_wb         (order_evt_wb),
    .evt_id         (order_evt_id),
    .evt_sector     (order_evt_sector),
    .evt_release    (order_evt_release),
    .evt_snp_id     (order_evt_snp_id),
    .evt_snp_inv    (order_evt_snp_inv),
    .evt_snp_sector (order_evt_snp_sector),
    .evt_state      (order_evt_state),
    .gnt_valid      (order_gnt_valid),
    .gnt_ready      (order_gnt_ready),
    .gnt_id         (order_gnt_id),
    .ntc_valid      (order_ntc_valid),
    .ntc_ready      (order_ntc_ready),
    .ntc_line       (order_ntc_line),
    .cpl_valid      (order_cpl_valid),
    .cpl_ready      (order_cpl_ready),
    .cpl_id         (order_cpl_id),
    .rsp_valid      (order_rsp_valid),
    .rsp_ready      (order_rsp_ready),
    .rsp_data       (order_rsp_data),
    .rel_done       (order_rel_done),
    .flush_done     (order_flush_done),
    .err_cpl        (order_err_cpl),
    .pwt_used       (order_pwt_used),
    .cq_used        (order_cq_used)
  );

  // ==========================================================================
  // Output merges
  // ==========================================================================
  ot_top_wb_merge u_wb_merge (
    .clk         (clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .base        (base),
    .bank_valid  (bank_wb_valid),
    .bank_ready  (bank_wb_ready),
    .bank_line   (bank_wb_line),
    .bank_mask   (bank_wb_mask),
    .bank_id     (bank_wb_id),
    .bank_sector (bank_wb_sector),
    .bank_cause  (bank_wb_cause),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_addr     (wb_addr),
    .wb_mask     (wb_mask),
    .wb_id       (wb_id),
    .wb_sector   (wb_sector),
    .wb_cause    (wb_cause)
  );

  ot_top_rsp_merge u_rsp_merge (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .order_valid  (order_rsp_valid),
    .order_ready  (order_rsp_ready),
    .order_data   (order_rsp_data),
    .answer_valid (answer_valid),
    .answer_ready (answer_ready),
    .answer_data  (answer_data),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains (three on clk, one on pclk) are stitched after
  // placement, so their inputs are unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in     = scan_in[23:20];
  assign scan_out[23:20] = 4'b0;

endmodule
