# ---------------------------------------------------------------------------
# formal.mk    Proofs of surviving mutants
# ---------------------------------------------------------------------------

# The .sby files name their changed copies under build/formal, so this
# folder does not follow BUILD_DIR.
FORMAL_DIR    := build/formal
FORMAL_MUTATE := formal/mutate.sh
FORMAL_PROOFS := early_clear bank_invariants order_allocate order_notice_source notice_skid \
                 response_stale release_payload

.PHONY: formal $(addprefix formal-,$(FORMAL_PROOFS))

# Every .sby file has a proof task and one or more control tasks. A control
# runs the same check on a changed copy that must fail, and sby exits with
# an error unless the proof passes and every control fails.
formal: $(addprefix formal-,$(FORMAL_PROOFS))

# ot_order survivor: entry 39 clears early on allocation only
formal-early_clear:
	$(FORMAL_MUTATE) rtl/ot_order_pwt_entry.sv $(FORMAL_DIR)/early_clear_mutant.sv 78 \
	    "allocating | is_free" "allocating | 1'b0" ot_order_pwt_entry
	$(FORMAL_MUTATE) rtl/ot_order_pwt_entry.sv $(FORMAL_DIR)/early_clear_control.sv 81 \
	    "early <= 1'b1;" "early <= 1'b0;" ot_order_pwt_entry
	sby -f -j 2 --prefix $(FORMAL_DIR)/early_clear formal/early_clear.sby

# ot_top survivors: bank 2's queue test for a release operation, the bank
# half of entry 0's allocation term, and no bank event in a clear walk
formal-bank_invariants:
	$(FORMAL_MUTATE) rtl/ot_bank.sv $(FORMAL_DIR)/bank_kind_control.sv 86 \
	    "OP_REL_START" "OP_RELEASE"
	$(FORMAL_MUTATE) rtl/ot_bank_pipe.sv $(FORMAL_DIR)/bank_event_control.sv 237 \
	    "event_out.wb   = lookup_writeback;" "event_out.wb   = lookup_writeback | is_walk_done(access_op.kind);"
	$(FORMAL_MUTATE) rtl/ot_bank_event.sv $(FORMAL_DIR)/bank_walk_control.sv 24 \
	    "evt_valid <= 1'b0;" "evt_valid <= evt_valid;"
	sby -f -j 2 --prefix $(FORMAL_DIR)/bank_invariants formal/bank_invariants.sby

# ot_top survivor: entry 0's allocation term reads sel_wb alone
formal-order_allocate:
	sby -f -j 2 --prefix $(FORMAL_DIR)/order_allocate formal/order_allocate.sby

# ot_top survivor: the bank 0 notice transport register keeps in_ready high.
# Its proof assumes that no notice for bank 0 is pending during the bank's
# clear walk, which order_notice_source and bank_invariants give.
formal-order_notice_source:
	$(FORMAL_MUTATE) rtl/ot_order_pwt_entry.sv $(FORMAL_DIR)/order_notice_source_control.sv 103 \
	    "notice_pending <= 1'b0;" "notice_pending <= notice_pending;"
	sby -f -j 2 --prefix $(FORMAL_DIR)/order_notice_source formal/order_notice_source.sby

formal-notice_skid:
	$(FORMAL_MUTATE) rtl/ot_skid.sv $(FORMAL_DIR)/notice_skid_mutant.sv 58 \
	    "if (~spare_valid & ~take) begin" "if (1'b1) begin" ot_skid
	$(FORMAL_MUTATE) rtl/ot_bank_notice.sv $(FORMAL_DIR)/notice_skid_control.sv 28 \
	    "ntc_ready <= ~init_busy & ~held_next;" "ntc_ready <= ~init_busy & ~held_next & ~held;"
	sby -f -j 2 --prefix $(FORMAL_DIR)/notice_skid formal/notice_skid.sby

# ot_top survivor: a stale bit of the last response slot
formal-response_stale:
	$(FORMAL_MUTATE) rtl/ot_order_response.sv $(FORMAL_DIR)/response_stale_mutant.sv 62 \
	    "shifted[DEPTH-1] = slot[DEPTH-1];" "shifted[DEPTH-1] = slot[DEPTH-1] & ~19'h00200;" ot_order_response
	$(FORMAL_MUTATE) rtl/ot_order_response.sv $(FORMAL_DIR)/response_stale_control.sv 99 \
	    "{1'b0, slot[0]}" "{1'b0, slot[0] & ~19'h00200}" ot_order_response
	sby -f -j 2 --prefix $(FORMAL_DIR)/response_stale formal/response_stale.sby

# ot_top survivor: the release payload clock gate opens outside reset
formal-release_payload:
	$(FORMAL_MUTATE) rtl/ot_top_release.sv $(FORMAL_DIR)/release_payload_mutant.sv 51 \
	    "(rel_valid | rst)" "(rel_valid | ~rst)" ot_top_release
	$(FORMAL_MUTATE) rtl/ot_top_release.sv $(FORMAL_DIR)/release_payload_control.sv 51 \
	    "(rel_valid | rst)" "(rst)" ot_top_release
	sby -f -j 2 --prefix $(FORMAL_DIR)/release_payload formal/release_payload.sby

# ot_bank survivor: an eviction leaves the mask of the slot it frees. The
# mutant's bank and pipe copies only rename the modules they instantiate.
# The control also stops a fill from writing the mask. This target is kept
# out of FORMAL_PROOFS because neither task has finished yet.
formal-evict_mask:
	$(FORMAL_MUTATE) rtl/ot_bank_update.sv $(FORMAL_DIR)/evict_mask_update.sv 85 \
	    "mask_write  = owned;" "mask_write  = 1'b0;" ot_bank_update
	$(FORMAL_MUTATE) rtl/ot_bank_pipe.sv $(FORMAL_DIR)/evict_mask_pipe.sv 330 \
	    "ot_bank_update u_update" "ot_bank_update_mutant u_update" ot_bank_pipe
	$(FORMAL_MUTATE) rtl/ot_bank.sv $(FORMAL_DIR)/evict_mask_bank.sv 211 \
	    "ot_bank_pipe u_pipe" "ot_bank_pipe_mutant u_pipe" ot_bank
	$(FORMAL_MUTATE) $(FORMAL_DIR)/evict_mask_update.sv $(FORMAL_DIR)/evict_mask_control.sv 57 \
	    "mask_write  = 1'b1;" "mask_write  = 1'b0;"
	sby -f -j 1 --prefix $(FORMAL_DIR)/evict_mask formal/evict_mask.sby
