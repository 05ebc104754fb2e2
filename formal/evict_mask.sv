// ---------------------------------------------------------------------------
// evict_mask.sv    Bank with the eviction mask mutant against the RTL
// ---------------------------------------------------------------------------
module evict_mask
  import ot_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         req_valid,
  input  logic [1:0]   req_cmd,
  input  logic [2:0]   req_op,
  input  logic [17:0]  req_line,
  input  logic [127:0] req_mask,
  input  logic [3:0]   req_range,
  input  logic         lkp_valid,
  input  logic [17:0]  lkp_line,
  input  logic [11:0]  lkp_id,
  input  logic         lkp_inv,
  input  logic [1:0]   lkp_sector,
  input  logic         evt_ready,
  input  logic         wb_ready,
  input  logic         gnt_valid,
  input  logic [5:0]   gnt_id,
  input  logic         ntc_valid,
  input  logic [17:0]  ntc_line,
  input  logic [31:0]  state_free,
  input  logic [127:0] mask0_free,
  input  logic [127:0] mask1_free,
  input  logic [8:0]   watch_in
);

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------
  logic         req_ready [2];
  logic         lkp_ready [2];
  logic         evt_valid [2];
  logic [1:0]   evt_kind [2];
  logic [17:0]  evt_line [2];
  logic         evt_wb [2];
  logic [5:0]   evt_id [2];
  logic [3:0]   evt_sector [2];
  logic         evt_release [2];
  logic [11:0]  evt_snp_id [2];
  logic         evt_snp_inv [2];
  logic [1:0]   evt_snp_sector [2];
  logic [1:0]   evt_state [2];
  logic         wb_valid [2];
  logic [17:0]  wb_line [2];
  logic [127:0] wb_mask [2];
  logic [5:0]   wb_id [2];
  logic [3:0]   wb_sector [2];
  logic [1:0]   wb_cause [2];
  logic         gnt_ready [2];
  logic         ntc_ready [2];
  logic         init_busy [2];
  logic         err_proto [2];
  logic         late_write [2];

  ot_bank u_rtl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (),
    .req_valid      (req_valid),
    .req_ready      (req_ready[0]),
    .req_cmd        (req_cmd),
    .req_op         (req_op),
    .req_line       (req_line),
    .req_mask       (req_mask),
    .req_range      (req_range),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready[0]),
    .lkp_line       (lkp_line),
    .lkp_id         (lkp_id),
    .lkp_inv        (lkp_inv),
    .lkp_sector     (lkp_sector),
    .evt_valid      (evt_valid[0]),
    .evt_ready      (evt_ready),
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
    .wb_valid       (wb_valid[0]),
    .wb_ready       (wb_ready),
    .wb_line        (wb_line[0]),
    .wb_mask        (wb_mask[0]),
    .wb_id          (wb_id[0]),
    .wb_sector      (wb_sector[0]),
    .wb_cause       (wb_cause[0]),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready[0]),
    .gnt_id         (gnt_id),
    .ntc_valid      (ntc_valid),
    .ntc_ready      (ntc_ready[0]),
    .ntc_line       (ntc_line),
    .init_busy      (init_busy[0]),
    .err_proto      (err_proto[0]),
    .late_write     (late_write[0])
  );

  ot_bank_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (),
    .req_valid      (req_valid),
    .req_ready      (req_ready[1]),
    .req_cmd        (req_cmd),
    .req_op         (req_op),
    .req_line       (req_line),
    .req_mask       (req_mask),
    .req_range      (req_range),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready[1]),
    .lkp_line       (lkp_line),
    .lkp_id         (lkp_id),
    .lkp_inv        (lkp_inv),
    .lkp_sector     (lkp_sector),
    .evt_valid      (evt_valid[1]),
    .evt_ready      (evt_ready),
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
    .wb_valid       (wb_valid[1]),
    .wb_ready       (wb_ready),
    .wb_line        (wb_line[1]),
    .wb_mask        (wb_mask[1]),
    .wb_id          (wb_id[1]),
    .wb_sector      (wb_sector[1]),
    .wb_cause       (wb_cause[1]),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready[1]),
    .gnt_id         (gnt_id),
    .ntc_valid      (ntc_valid),
    .ntc_ready      (ntc_ready[1]),
    .ntc_line       (ntc_line),
    .init_busy      (init_busy[1]),
    .err_proto      (err_proto[1]),
    .late_write     (late_write[1])
  );

  // -------------------------------------------------------------------------
  // Watched slot
  // -------------------------------------------------------------------------
  // The watched slot is taken from watch_in at the first edge and held.
  // Reads of any other slot return free data, the same in both banks.
  logic       watch_set;
  logic [8:0] watch_hold;
  logic [8:0] watch;
  logic [7:0] watch_addr;
  logic       watch_half;

  always_ff @(posedge clk) begin
    if (~watch_set) begin
      watch_hold <= watch_in;
    end
    watch_set <= 1'b1;
  end

  assign watch      = watch_set ? watch_hold : watch_in;
  assign watch_addr = watch[8:1];
  assign watch_half = watch[0];

  // -------------------------------------------------------------------------
  // State memory
  // -------------------------------------------------------------------------
  // One memory serves both banks, which is sound while their state pins
  // agree, and that is asserted below. A read returns the word from before
  // the write of the same edge. The script connects the read data to the
  // SRAM outputs of both banks.
  logic        state_ce;
  logic        state_we;
  logic [7:0]  sram_addr;
  logic [31:0] state_wdata;
  logic [31:0] state_word;
  logic [31:0] state_read_word;
  logic        state_read_watch;
  logic [31:0] state_rdata;

  assign state_ce    = u_rtl.state_ce;
  assign state_we    = u_rtl.state_we;
  assign sram_addr   = u_rtl.sram_addr;
  assign state_wdata = u_rtl.state_wdata;

  always_ff @(posedge clk) begin
    state_read_word  <= state_word;
    state_read_watch <= state_ce & (sram_addr == watch_addr);
    if (state_ce & state_we & (sram_addr == watch_addr)) begin
      state_word <= state_wdata;
    end
  end

  assign state_rdata = state_read_watch ? state_read_word : state_free;

  // -------------------------------------------------------------------------
  // Mask memories
  // -------------------------------------------------------------------------
  // Each bank keeps its own copy of the watched slot's mask.
  logic         rtl_mask_ce;
  logic         rtl_mask_we;
  logic [127:0] rtl_mask_word;
  logic [127:0] rtl_mask_read_word;
  logic         rtl_mask_read_watch;
  logic [127:0] rtl_mask0_rdata;
  logic [127:0] rtl_mask1_rdata;
  logic         mutant_mask_ce;
  logic         mutant_mask_we;
  logic [127:0] mutant_mask_word;
  logic [127:0] mutant_mask_read_word;
  logic         mutant_mask_read_watch;
  logic [127:0] mutant_mask0_rdata;
  logic [127:0] mutant_mask1_rdata;

  assign rtl_mask_ce    = (watch_half ? u_rtl.mask_ce[1] : u_rtl.mask_ce[0]) & (sram_addr == watch_addr);
  assign rtl_mask_we    = watch_half ? u_rtl.mask_we[1] : u_rtl.mask_we[0];
  assign mutant_mask_ce = (watch_half ? u_mutant.mask_ce[1] : u_mutant.mask_ce[0]) & (sram_addr == watch_addr);
  assign mutant_mask_we = watch_half ? u_mutant.mask_we[1] : u_mutant.mask_we[0];

  always_ff @(posedge clk) begin
    rtl_mask_read_word     <= rtl_mask_word;
    rtl_mask_read_watch    <= rtl_mask_ce;
    mutant_mask_read_word  <= mutant_mask_word;
    mutant_mask_read_watch <= mutant_mask_ce;
    if (rtl_mask_ce & rtl_mask_we) begin
      rtl_mask_word <= u_rtl.mask_wdata;
    end
    if (mutant_mask_ce & mutant_mask_we) begin
      mutant_mask_word <= u_mutant.mask_wdata;
    end
  end

  assign rtl_mask0_rdata    = (~watch_half & rtl_mask_read_watch) ? rtl_mask_read_word : mask0_free;
  assign rtl_mask1_rdata    = (watch_half & rtl_mask_read_watch) ? rtl_mask_read_word : mask1_free;
  assign mutant_mask0_rdata = (~watch_half & mutant_mask_read_watch) ? mutant_mask_read_word : mask0_free;
  assign mutant_mask1_rdata = (watch_half & mutant_mask_read_watch) ? mutant_mask_read_word : mask1_free;

  // -------------------------------------------------------------------------
  // Invariant
  // -------------------------------------------------------------------------
  // While the watched slot is valid, both banks hold the same mask for it.
  // A slot becomes valid only by a fill or an upgrade miss, which write
  // the mask at the same edge as the state.
  logic [15:0] watch_entry;
  logic        watch_agree;

  assign watch_entry = watch_half ? state_word[31:16] : state_word[15:0];
  assign watch_agree = (watch_entry[10:9] == ST_INVALID) | (rtl_mask_word == mutant_mask_word);

  // Mask data is taken only after a read of that memory and address
  logic       lookup_mask;
  logic       lookup_half;
  logic [7:0] lookup_addr;
  logic [1:0] mask_read_done;
  logic [7:0] mask_read_addr;

  assign lookup_mask = u_rtl.u_pipe.lookup_cycle & reads_mask(u_rtl.u_pipe.access_op.kind);
  assign lookup_half = u_rtl.u_pipe.access_op.line[0];
  assign lookup_addr = u_rtl.u_pipe.access_op.line[8:1];

  always_ff @(posedge clk) begin
    mask_read_done <= u_rtl.mask_ce & ~u_rtl.mask_we;
    mask_read_addr <= sram_addr;
  end

  logic read_agree;

  assign read_agree = ~lookup_mask
                    | ((lookup_half ? mask_read_done[1] : mask_read_done[0])
                       & (mask_read_addr == lookup_addr));

  // -------------------------------------------------------------------------
  // Ports and state pins
  // -------------------------------------------------------------------------
  // One assertion, so that the proof engine works on a single property
  logic pins_agree;
  logic ports_agree;

  assign pins_agree  = (u_mutant.state_ce == state_ce)
                     & (u_mutant.state_we == state_we)
                     & (u_mutant.sram_addr == sram_addr)
                     & (u_mutant.state_wdata == state_wdata);

  assign ports_agree = (req_ready[0] == req_ready[1])
                     & (lkp_ready[0] == lkp_ready[1])
                     & (evt_valid[0] == evt_valid[1])
                     & (evt_kind[0] == evt_kind[1])
                     & (evt_line[0] == evt_line[1])
                     & (evt_wb[0] == evt_wb[1])
                     & (evt_id[0] == evt_id[1])
                     & (evt_sector[0] == evt_sector[1])
                     & (evt_release[0] == evt_release[1])
                     & (evt_snp_id[0] == evt_snp_id[1])
                     & (evt_snp_inv[0] == evt_snp_inv[1])
                     & (evt_snp_sector[0] == evt_snp_sector[1])
                     & (evt_state[0] == evt_state[1])
                     & (wb_valid[0] == wb_valid[1])
                     & (wb_line[0] == wb_line[1])
                     & (wb_mask[0] == wb_mask[1])
                     & (wb_id[0] == wb_id[1])
                     & (wb_sector[0] == wb_sector[1])
                     & (wb_cause[0] == wb_cause[1])
                     & (gnt_ready[0] == gnt_ready[1])
                     & (ntc_ready[0] == ntc_ready[1])
                     & (init_busy[0] == init_busy[1])
                     & (err_proto[0] == err_proto[1])
                     & (late_write[0] == late_write[1]);

  always_comb begin
    assert (pins_agree & ports_agree & watch_agree & read_agree);
  end

endmodule
