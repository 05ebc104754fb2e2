// ---------------------------------------------------------------------------
// ot_top_dispatch.sv    Port-order dispatch onto the bank buses
// ---------------------------------------------------------------------------
module ot_top_dispatch (
  input  logic         clk,
  input  logic         rst,

  // Port acceptance
  input  logic         upd_take,
  input  logic         snp_take,

  // Decoded update
  input  logic         upd_valid,
  output logic         upd_pop,
  input  logic         upd_track,
  input  logic [1:0]   upd_bank,
  input  logic [2:0]   upd_op,
  input  logic [17:0]  upd_line,

  // Decoded snoop
  input  logic         snp_valid,
  output logic         snp_pop,
  input  logic         snp_track,
  input  logic         snp_guard,
  input  logic         snp_undefined,
  input  logic [1:0]   snp_bank,
  input  logic [11:0]  snp_id,

  // Release and flush starts
  input  logic         flush_start,
  input  logic         rel_request,
  input  logic [17:0]  rel_line,
  input  logic [3:0]   rel_range,
  input  logic [3:0]   rel_banks,
  output logic         rel_ack,

  // Bank input stages
  input  logic [3:0]   stage_ready,
  output logic [3:0]   stage_push,
  output logic [3:0]   push_req,
  output logic [1:0]   push_cmd,
  output logic [15:0]  push_info,
  output logic [17:0]  push_line,
  output logic [3:0]   push_lkp,

  // Top's own snoop answers
  output logic         answer_valid,
  input  logic         answer_ready,
  output logic [13:0]  answer_data,

  // Responses leaving the ordering partition
  input  logic         order_response
);

  localparam logic [1:0] CMD_UPDATE  = 2'd0;
  localparam logic [1:0] CMD_RELEASE = 2'd1;
  localparam logic [1:0] CMD_FLUSH   = 2'd2;
  localparam logic [3:0] RANGE_NONE  = 4'd15;
  localparam int         RECORD      = 4;

  logic upd_go;
  logic snp_go;

  // ==========================================================================
  // Port order record
  // ==========================================================================
  // One tag per accepted item not yet dispatched, oldest first (0 update,
  // 1 snoop), an update ahead of a snoop taken in the same cycle. Items
  // taken in the last cycle enter through the registered take flags, so an
  // item can leave in its first cycle. Each port register holds its port's
  // oldest item, so the first tag says which head is older.
  logic              upd_take_q;
  logic              snp_take_q;
  logic [RECORD-1:0] record_tag;
  logic [2:0]        record_count;
  logic [1:0]        record_updates;
  logic [RECORD-1:0] view_tag;
  logic [2:0]        view_count;
  logic [1:0]        view_updates;
  logic              head_snoop;
  logic              drop_oldest;
  logic              drop_other;
  logic [RECORD:0]   leading;
  logic [RECORD+1:0] tag_wide;
  logic [RECORD-1:0] next_tag;
  logic [1:0]        next_updates;

  assign view_count   = record_count + 3'(upd_take_q) + 3'(snp_take_q);
  assign view_updates = record_updates + 2'(upd_take_q);

  always_comb begin
    for (int i = 0; i < RECORD; i++) begin
      if (i < int'(record_count)) begin
        view_tag[i] = record_tag[i];
      end else begin
        view_tag[i] = (i != int'(record_count)) | ~upd_take_q;
      end
    end
  end

  assign head_snoop  = view_tag[0];
  assign drop_oldest = head_snoop ? snp_go : upd_go;
  assign drop_other  = head_snoop ? upd_go : snp_go;
  assign tag_wide    = {2'b11, view_tag};

  // The leading run of equal tags holds the oldest item, and the other
  // port's head is the first tag after it. Dropping one tag of the run and
  // that first tag leaves the run shorter and closes the gap.
  always_comb begin
    leading[0]      = 1'b1;
    leading[RECORD] = 1'b0;
    for (int i = 1; i < RECORD; i++) begin
      leading[i] = leading[i-1] & (view_tag[i] == head_snoop);
    end
  end

  always_comb begin
    for (int k = 0; k < RECORD; k++) begin
      if (drop_oldest ? leading[k+1] : leading[k]) begin
        next_tag[k] = head_snoop;
      end else if (drop_oldest & drop_other) begin
        next_tag[k] = tag_wide[k+2];
      end else if (drop_oldest | drop_other) begin
        next_tag[k] = tag_wide[k+1];
      end else begin
        next_tag[k] = tag_wide[k];
      end
    end
  end

  assign next_updates = view_updates - 2'(upd_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_take_q     <= 1'b0;
      snp_take_q     <= 1'b0;
      record_count   <= 3'd0;
      record_updates <= 2'd0;
    end else begin
      upd_take_q     <= upd_take;
      snp_take_q     <= snp_take;
      record_count   <= view_count - 3'(drop_oldest) - 3'(drop_other);
      record_updates <= next_updates;
    end
  end

  always_ff @(posedge clk) begin
    record_tag <= next_tag;
  end

  // ==========================================================================
  // Release and flush starts
  // ==========================================================================
  // A release waits for the updates that were accepted when it was first
  // seen, then goes ahead of later ones. A flush waits for an armed release
  // and for every update accepted before the write of CTRL that started it,
  // counted in the same way, whatever the update at the port head is.
  // Updates accepted later are decoded with tracking off and are not
  // counted, so the count never goes below zero.
  logic       flush_pending;
  logic [1:0] flush_ahead;
  logic       rel_armed;
  logic [1:0] rel_ahead;
  logic       rel_due;
  logic       all_ready;
  logic       flush_turn;
  logic       flush_go;
  logic       rel_go;

  assign rel_due    = rel_armed & (rel_ahead == 2'd0);
  assign all_ready  = &stage_ready;
  assign flush_turn = flush_pending & ~rel_armed & (flush_ahead == 2'd0);
  assign flush_go   = flush_turn & all_ready;
  assign rel_go     = rel_due & all_ready;
  assign rel_ack    = rel_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      flush_ahead   <= 2'd0;
      rel_armed     <= 1'b0;
      rel_ahead     <= 2'd0;
    end else begin
      flush_pending <= (flush_pending & ~flush_go) | flush_start;
      if (flush_start) begin
        flush_ahead <= next_updates;
      end else if (flush_ahead != 2'd0) begin
        flush_ahead <= flush_ahead - 2'(upd_go);
      end
      if (rel_request & ~rel_armed) begin
        rel_armed <= 1'b1;
        rel_ahead <= next_updates;
      end else if (rel_armed) begin
        rel_armed <= ~rel_go;
        rel_ahead <= rel_ahead - 2'(upd_go);
      end
    end
  end

  // ==========================================================================
  // Outstanding bank snoops
  // ==========================================================================
  logic [6:0] outstanding;
  logic       outstanding_zero;
  logic       lookup_go;

  assign outstanding_zero = outstanding == 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 7'd0;
    end else begin
      outstanding <= outstanding + 7'(lookup_go) - 7'(order_response);
    end
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // The oldest head goes when its stage has room. The younger head may go
  // in the same cycle only when no item behind the older head is older than
  // it (its tag is second in the record), and then to another bank, or to
  // the same bank behind an update that goes too, because the bank takes a
  // request ahead of a lookup.
  logic upd_ok;
  logic snp_ok;
  logic adjacent;
  logic same_bank;
  logic update_go;

  assign upd_ok = upd_valid & ~rel_due & (~upd_track | stage_ready[upd_bank]);

  assign snp_ok = snp_valid
                & (snp_track ? stage_ready[snp_bank]
                             : answer_ready & (~snp_guard | outstanding_zero));

  assign adjacent  = view_tag[1] != view_tag[0];
  assign same_bank = upd_track & snp_track & (upd_bank == snp_bank);

  assign upd_go = upd_ok & (~snp_valid | ~head_snoop | (adjacent & ~same_bank));
  assign snp_go = snp_ok & (~upd_valid | head_snoop | (adjacent & (~same_bank | upd_ok)));
  assign update_go = upd_go & upd_track;
  assign lookup_go = snp_go & snp_track;
  assign upd_pop   = upd_go;
  assign snp_pop   = snp_go;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      push_req[b]   = flush_go | rel_go | (update_go & (upd_bank == 2'(b)));
      push_lkp[b]   = lookup_go & (snp_bank == 2'(b));
      stage_push[b] = push_req[b] | push_lkp[b];
    end
  end

  // Request payload
  // A bank without a line of the release range gets a range that walks no
  // line, because it must still send its walk-done event.
  assign push_cmd  = flush_turn ? CMD_FLUSH : rel_due ? CMD_RELEASE : CMD_UPDATE;
  assign push_line = rel_due ? rel_line : upd_line;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (rel_due) begin
        push_info[4*b +: 4] = rel_banks[b] ? rel_range : RANGE_NONE;
      end else begin
        push_info[4*b +: 4] = {1'b0, upd_op};
      end
    end
  end

  // Own answers
  assign answer_valid = snp_go & ~snp_track;
  assign answer_data  = {snp_guard, snp_undefined, snp_id};

endmodule
