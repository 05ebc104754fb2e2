# ---------------------------------------------------------------------------
# Makefile    Carrizozo-OT build, test and sign-off targets
# ---------------------------------------------------------------------------

SHELL     := /bin/bash
LEVELS    := ot_bank ot_order ot_top
JOBS      ?= 4
PYTHON    ?= python3
SIGNOFF   ?= signoff

include flow/flow.mk
include flow/top.mk
include flow/backend.mk
include model/model.mk
include tb/bench.mk
include formal/formal.mk
include eco/eco.mk

.PHONY: ci lock-check rtl-check bench-check early-check place-check model-test xcheck
.PHONY: bench trace signoff views clean

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: lock-check rtl-check model-test xcheck place-check early-check

lock-check:
	$(SIGNOFF) lock

# Testbench, design, coverage and mutants at every level
rtl-check:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	      --out build/signoff/ci_$$level || exit 1; \
	done

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

xcheck:
	bash tb/xcheck.sh

# Flow through global placement of the ordering partition, then its
# floorplan targets
place-check: ci-place-ot_order
	openroad -threads 1 -no_splash -exit -python scripts/check_floorplan.py \
	    --level ot_order --placement build/ot_order/global_place.odb

# Constraints of every level before routing
early-check: build/ot_order/global_place.odb synth-ot_bank top-synth
	$(SIGNOFF) run signoff/ot_order.toml --early build/ot_order/global_place.odb \
	    --out build/signoff/early_ot_order
	$(SIGNOFF) run signoff/ot_bank.toml --early build/ot_bank/1_synth.v \
	    --out build/signoff/early_ot_bank
	$(SIGNOFF) run signoff/ot_top.toml --early build/ot_top/1_synth.v \
	    --out build/signoff/early_ot_top

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

bench:
	bash tb/run.sh

trace:
	bash tb/run.sh +test=workload +seed=1 +trace > build/tb/workload.trace
	$(PYTHON) model/check_trace.py build/tb/workload.trace

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every level is built to GDS, views and scan shift, and each level's sign-off
# run starts as soon as its own level is built, so that under make -j the
# partitions are judged while the top is laid out. Each run's exit code is
# kept in build/signoff/LEVEL.rc; the target then runs the project's own
# checks and fails if any run or check failed, or left no exit code.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS       ?=
SIGNOFF_JOBS_ot_top ?= 12
signoff_jobs         = $(or $(SIGNOFF_JOBS_$*),$(JOBS))

.PHONY: $(addprefix signoff-,$(LEVELS))

signoff: $(addprefix signoff-,$(LEVELS))
	@status=0; \
	for level in $(LEVELS); do \
	  rc=$$(cat build/signoff/$$level.rc 2>/dev/null || echo none); \
	  echo "sign-off run $$level: exit code $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

$(addprefix signoff-,$(LEVELS)): signoff-%: gds-% final-views-% scan-shift-%
	@mkdir -p build/signoff
	@rm -f build/signoff/$*.rc
	@$(SIGNOFF) run signoff/$*.toml -j $(signoff_jobs) $(SIGNOFF_FLAGS) --out build/signoff/$*; \
	echo $$? > build/signoff/$*.rc

# ---------------------------------------------------------------------------
# Own checks on the final layouts
# ---------------------------------------------------------------------------

.PHONY: own-checks layout-check flat-timing hold-report

# Hold buffers of each level's final database by the endpoint class served
hold-report:
	@set -o pipefail; for level in $(LEVELS); do \
	  openroad -threads 1 -no_init -no_splash -exit -python scripts/hold_buffers.py \
	      $(BUILD_DIR)/$$level/final.odb | grep -v '^\[' || exit 1; \
	done

own-checks: layout-check flat-timing formal

# Utilization, pin sides, orientations, channels, keep-out, routing layers
# and SLVT share, on each level's final database
layout-check:
	@status=0; \
	for level in $(LEVELS); do \
	  openroad -threads 1 -no_splash -exit -python scripts/check_floorplan.py \
	      --level $$level $(BUILD_DIR)/$$level/final.odb || status=1; \
	done; \
	exit $$status

# Flat timing of all levels' final netlists and parasitics, in each mode at
# each corner, one sta session each
FLAT_DIR   := $(BUILD_DIR)/flat_timing
FLAT_RUNS  := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
FLAT_INPUT := $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.v $(BUILD_DIR)/$(level)/final.spef) \
              constraints/ot_top_func.sdc constraints/ot_top_shift.sdc scripts/flat_timing.tcl

flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix .pass,$(FLAT_RUNS)))

$(FLAT_DIR)/%.pass: $(FLAT_INPUT)
	@mkdir -p $(FLAT_DIR)
	@rm -f $@
	@BUILD=$(BUILD_DIR) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    OUT=$(FLAT_DIR) sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$*.log 2>&1; \
	tail -n 3 $(FLAT_DIR)/$*.log; \
	tail -n 1 $(FLAT_DIR)/$*.log | grep -q ' PASS$$' && touch $@

# ---------------------------------------------------------------------------
# Issue-select loop slack
# ---------------------------------------------------------------------------

# The loop of the ordering partition after detailed route, on the final
# database and on the sign-off command's parasitics of that database, setup
# at the slow corner and hold at the fast one. The sign-off parasitics are
# left by make signoff-ot_order.
LOOP_DIR        := $(BUILD_DIR)/ot_order/loop
LOOP_PARASITICS := build/signoff/ot_order/parasitics
LOOP_CHECKS     := setup_slow hold_fast
LOOP_INPUT      := scripts/loop_slack.tcl $(FLOW_DIR)/partition/ot_order_paths.tcl $(SDC_ot_order)

.PHONY: loop-slack loop-slack-route loop-slack-final loop-slack-signoff

loop-slack: loop-slack-route loop-slack-final loop-slack-signoff
loop-slack-route:   $(addprefix $(LOOP_DIR)/route_,$(addsuffix .pass,$(LOOP_CHECKS)))
loop-slack-final:   $(addprefix $(LOOP_DIR)/final_,$(addsuffix .pass,$(LOOP_CHECKS)))
loop-slack-signoff: $(addprefix $(LOOP_DIR)/signoff_,$(addsuffix .pass,$(LOOP_CHECKS)))

# The route stage writes its parasitics with its database, but no netlist
$(BUILD_DIR)/ot_order/route.spef: $(BUILD_DIR)/ot_order/route.odb ;

$(BUILD_DIR)/ot_order/route.v: $(BUILD_DIR)/ot_order/route.odb
	printf 'read_db %s\nwrite_verilog -remove_cells TAPCELL_ASAP7_75t_R %s\n' $< $@ | \
	    openroad -threads 1 -no_init -no_splash -exit /dev/stdin

# Database, check and corner, netlist, parasitics
loop_slack = mkdir -p $(LOOP_DIR) && rm -f $@ && \
    FLOW_DIR=$(FLOW_DIR) NETLIST=$(3) SPEF=$(4) CHECK=$(word 1,$(subst _, ,$(2))) \
    CORNER=$(word 2,$(subst _, ,$(2))) OUT=$(LOOP_DIR)/$(1)_$(2).rpt \
    sta -no_init -no_splash -exit scripts/loop_slack.tcl > $(LOOP_DIR)/$(1)_$(2).log 2>&1; \
    tail -n 6 $(LOOP_DIR)/$(1)_$(2).log; \
    tail -n 1 $(LOOP_DIR)/$(1)_$(2).log | grep -q ' PASS$$' && touch $@

$(LOOP_DIR)/route_%.pass: $(BUILD_DIR)/ot_order/route.v $(BUILD_DIR)/ot_order/route.spef $(LOOP_INPUT)
	@$(call loop_slack,route,$*,$(word 1,$^),$(word 2,$^))

$(LOOP_DIR)/final_%.pass: $(BUILD_DIR)/ot_order/final.v $(BUILD_DIR)/ot_order/final.spef $(LOOP_INPUT)
	@$(call loop_slack,final,$*,$(word 1,$^),$(word 2,$^))

$(LOOP_DIR)/signoff_setup_slow.pass: $(BUILD_DIR)/ot_order/final.v $(LOOP_PARASITICS)/SS.spef $(LOOP_INPUT)
	@$(call loop_slack,signoff,setup_slow,$(word 1,$^),$(word 2,$^))

$(LOOP_DIR)/signoff_hold_fast.pass: $(BUILD_DIR)/ot_order/final.v $(LOOP_PARASITICS)/FF.spef $(LOOP_INPUT)
	@$(call loop_slack,signoff,hold_fast,$(word 1,$^),$(word 2,$^))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of every level
HANDOFF_DIR := $(BUILD_DIR)/handoff
SDC_ot_bank  := constraints/common.sdc constraints/ot_bank_func.sdc constraints/ot_bank_shift.sdc \
                constraints/ot_bank_ports.sdc
SDC_ot_order := constraints/common.sdc constraints/ot_order_func.sdc constraints/ot_order_shift.sdc \
                constraints/ot_order_ports.sdc
SDC_ot_top   := constraints/ot_top_func.sdc constraints/ot_top_shift.sdc

.PHONY: $(addprefix views-final-,$(LEVELS))

views: $(addprefix views-final-,$(LEVELS))

$(addprefix views-final-,$(LEVELS)): views-final-%: $(BUILD_DIR)/%/final.gds $(BUILD_DIR)/%/views/final
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*
	cp $(BUILD_DIR)/$*/final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(BUILD_DIR)/$*/views/$*.lef $(HANDOFF_DIR)/$*/
	cp $(BUILD_DIR)/$*/views/$*_slow.lib $(BUILD_DIR)/$*/views/$*_typical.lib \
	   $(BUILD_DIR)/$*/views/$*_fast.lib $(HANDOFF_DIR)/$*/
	cp $(BUILD_DIR)/$*/final.v $(HANDOFF_DIR)/$*/$*.v
	cp $(BUILD_DIR)/$*/final.spef $(HANDOFF_DIR)/$*/$*.spef
	cp $(SDC_$*) $(HANDOFF_DIR)/$*/

clean:
	rm -rf build/*
