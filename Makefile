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
include eco/ot_order_eco.mk
include eco/ot_top_eco.mk

.PHONY: ci lock-check rtl-check bench-check early-check place-check model-test flow-test xcheck
.PHONY: bench trace signoff views clean

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: lock-check rtl-check model-test flow-test xcheck place-check early-check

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

# The top slew step's path round the partitions, on the floorplan's boxes
flow-test:
	tclsh flow/top/test_detour.tcl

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
	$(PYTHON) model/check_trace.py --log build/tb/workload.trace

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

# The ECO revision's ordering partition and top are judged in the same run,
# each with a configuration of its own.
SIGNOFF_RUNS := $(LEVELS) ot_order_eco ot_top_eco

signoff: $(addprefix signoff-,$(LEVELS)) signoff-eco-ot_order signoff-eco-ot_top
	@status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  rc=$$(cat build/signoff/$$run.rc 2>/dev/null || echo none); \
	  echo "sign-off run $$run: exit code $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks own-checks-eco || status=1; \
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
# Top clock wire estimate
# ---------------------------------------------------------------------------

# Register clock arrivals on each estimate against a global route of the
# top's tree database
.PHONY: clock-estimate-fit
clock-estimate-fit: $(BUILD_DIR)/ot_top/cts.odb
	@mkdir -p $(BUILD_DIR)/clock_fit
	@FLOW_DIR=$(FLOW_DIR) DESIGN=ot_top BUILD=$(BUILD_DIR)/ot_top SDC=constraints/ot_top_func.sdc \
	    MAX_LAYER=$(MAX_LAYER_ot_top) PARTITION_VIEWS="$(PARTITION_VIEWS_ot_top)" THREADS=8 \
	    OUT=$(BUILD_DIR)/clock_fit/fit.txt openroad -threads 8 -no_init -no_splash -exit \
	    scripts/clock_estimate_fit.tcl > $(BUILD_DIR)/clock_fit/fit.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/clock_fit/fit.log; exit 1; }
	@cat $(BUILD_DIR)/clock_fit/fit.txt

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
LOOP_INPUT       = scripts/loop_slack.tcl $(FLOW_DIR)/partition/ot_order_paths.tcl $(SDC_ot_order)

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

# GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC
# by mode, for each level and revision in a folder of its own, and a manifest
# of every file. The banks have one revision. The ECO top is the base top's
# database, netlist and parasitics with the ECO ordering partition's views
# and GDS. RUN names the run that made the views (make views RUN=S13).
HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_SETS    := base-ot_bank base-ot_order base-ot_top eco-ot_order eco-ot_top
HANDOFF_CORNERS := slow typical fast

SDC_ot_bank  := constraints/common.sdc constraints/ot_bank_func.sdc constraints/ot_bank_shift.sdc \
                constraints/ot_bank_ports.sdc
SDC_ot_order := constraints/common.sdc constraints/ot_order_func.sdc constraints/ot_order_shift.sdc \
                constraints/ot_order_ports.sdc
SDC_ot_top   := constraints/ot_top_func.sdc constraints/ot_top_shift.sdc

ifneq ($(filter views,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error make views needs RUN, the name of the run that makes the views, as in make views RUN=S13)
endif
endif

# ---------------------------------------------------------------------------
# Top timing views of each revision
# ---------------------------------------------------------------------------

# The top's timing views are written by scripts/top_views.tcl, which keeps
# the port driver out of the model, on the revision's partition views. The
# base top's views/ folder is still made for its abstract.
TOP_VIEWS_base           := $(BUILD_DIR)/ot_top/views_handoff
TOP_VIEWS_eco            := $(BUILD_DIR)/eco/ot_top/views
TOP_PARTITION_VIEWS_base := $(BUILD_DIR)/ot_bank/views $(BUILD_DIR)/ot_order/views
TOP_PARTITION_VIEWS_eco  := $(BUILD_DIR)/ot_bank/views $(ECO_ORDER)/views
TOP_VIEW_THREADS         := 4
TOP_VIEW_INPUT           := scripts/top_views.tcl $(BACKEND_DIR)/setup.tcl $(FLOW_DIR)/common/kit.tcl \
                            $(FLOW_DIR)/common/timing.tcl constraints/ot_top_func.sdc

# Stamp of a revision's top views
top_views_stamp = $(STAMP) $@ $(BUILD_DIR)/ot_top/final.odb $(BUILD_DIR)/ot_top/final.spef $(TOP_VIEW_INPUT) \
                  $(wildcard $(addsuffix /*.lib,$(TOP_PARTITION_VIEWS_$(1))))

# A revision's top views, one session a corner
top_views = rm -f $@ $(TOP_VIEWS_$(1))/*.lib && mkdir -p $(TOP_VIEWS_$(1))/logs && \
    for corner in $(HANDOFF_CORNERS); do \
      echo "top views $(1) $$corner"; \
      FLOW_DIR=$(FLOW_DIR) DESIGN=ot_top BUILD=$(BUILD_DIR)/ot_top SDC=constraints/ot_top_func.sdc \
          PARTITION_VIEWS="$(TOP_PARTITION_VIEWS_$(1))" THREADS=$(TOP_VIEW_THREADS) CORNERS=$$corner \
          VIEWS=$(TOP_VIEWS_$(1)) openroad -threads $(TOP_VIEW_THREADS) -no_init -no_splash -exit \
          scripts/top_views.tcl > $(TOP_VIEWS_$(1))/logs/$$corner.log 2>&1 \
          || { tail -n 30 $(TOP_VIEWS_$(1))/logs/$$corner.log; exit 1; }; \
    done && touch $@

$(TOP_VIEWS_base)/stamp: $(BUILD_DIR)/ot_top/final.odb $(BUILD_DIR)/ot_bank/views/final \
                         $(BUILD_DIR)/ot_order/views/final FORCE
	@$(call top_views_stamp,base)

$(TOP_VIEWS_eco)/stamp: $(BUILD_DIR)/ot_top/final.odb $(BUILD_DIR)/ot_bank/views/final \
                        $(ECO_ORDER)/views/final FORCE
	@$(call top_views_stamp,eco)

$(TOP_VIEWS_base)/final: $(TOP_VIEWS_base)/stamp
	@$(call top_views,base)

$(TOP_VIEWS_eco)/final: $(TOP_VIEWS_eco)/stamp
	@$(call top_views,eco)

.SECONDARY: $(TOP_VIEWS_base)/stamp $(TOP_VIEWS_eco)/stamp $(TOP_VIEWS_base)/final $(TOP_VIEWS_eco)/final

# ---------------------------------------------------------------------------
# Hand-off folders
# ---------------------------------------------------------------------------

# GDS. The ECO top's GDS merges the top's DEF with the ECO partition's GDS.
HANDOFF_GDS_base-ot_bank  := $(BUILD_DIR)/ot_bank/final.gds
HANDOFF_GDS_base-ot_order := $(BUILD_DIR)/ot_order/final.gds
HANDOFF_GDS_base-ot_top   := $(BUILD_DIR)/ot_top/final.gds
HANDOFF_GDS_eco-ot_order  := $(ECO_ORDER)/final.gds
HANDOFF_GDS_eco-ot_top    := $(BUILD_DIR)/eco/ot_top/final.gds

# Abstract. Both top revisions have the base top's, from the one database.
HANDOFF_LEF_base-ot_bank  := $(BUILD_DIR)/ot_bank/views/ot_bank.lef
HANDOFF_LEF_base-ot_order := $(BUILD_DIR)/ot_order/views/ot_order.lef
HANDOFF_LEF_base-ot_top   := $(BUILD_DIR)/ot_top/views/ot_top.lef
HANDOFF_LEF_eco-ot_order  := $(ECO_ORDER)/views/ot_order.lef
HANDOFF_LEF_eco-ot_top    := $(BUILD_DIR)/ot_top/views/ot_top.lef

# Timing views, LEVEL_CORNER.lib
HANDOFF_LIB_base-ot_bank  := $(BUILD_DIR)/ot_bank/views
HANDOFF_LIB_base-ot_order := $(BUILD_DIR)/ot_order/views
HANDOFF_LIB_base-ot_top   := $(TOP_VIEWS_base)
HANDOFF_LIB_eco-ot_order  := $(ECO_ORDER)/views
HANDOFF_LIB_eco-ot_top    := $(TOP_VIEWS_eco)

# Netlist and parasitics, final.v and final.spef
HANDOFF_DATABASE_base-ot_bank  := $(BUILD_DIR)/ot_bank
HANDOFF_DATABASE_base-ot_order := $(BUILD_DIR)/ot_order
HANDOFF_DATABASE_base-ot_top   := $(BUILD_DIR)/ot_top
HANDOFF_DATABASE_eco-ot_order  := $(ECO_ORDER)
HANDOFF_DATABASE_eco-ot_top    := $(BUILD_DIR)/ot_top

# Targets that make them
HANDOFF_READY_base-ot_bank  := $(addprefix $(BUILD_DIR)/ot_bank/,final.gds views/final final.v final.spef)
HANDOFF_READY_base-ot_order := $(addprefix $(BUILD_DIR)/ot_order/,final.gds views/final final.v final.spef)
HANDOFF_READY_base-ot_top   := $(addprefix $(BUILD_DIR)/ot_top/,final.gds views/final final.v final.spef) \
                               $(TOP_VIEWS_base)/final
HANDOFF_READY_eco-ot_order  := $(addprefix $(ECO_ORDER)/,final.gds views/final final.v final.spef)
HANDOFF_READY_eco-ot_top    := $(BUILD_DIR)/eco/ot_top/final.gds \
                               $(addprefix $(BUILD_DIR)/ot_top/,views/final final.v final.spef) \
                               $(TOP_VIEWS_eco)/final

# Set (REVISION-LEVEL): its level, folder and files
handoff_level  = $(lastword $(subst -, ,$(1)))
handoff_folder = $(HANDOFF_DIR)/$(subst -,/,$(1))
handoff_files  = $(addprefix $(call handoff_folder,$(1))/, \
    $(addprefix $(call handoff_level,$(1)),.gds .lef .v \
        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
    $(addprefix constraints/,$(notdir $(SDC_$(call handoff_level,$(1))))))

.PHONY: $(addprefix views-,$(HANDOFF_SETS))

views: $(addprefix views-,$(HANDOFF_SETS))
	@$(PYTHON) scripts/manifest.py --root $(HANDOFF_DIR) --run "$(RUN)" --out $(HANDOFF_DIR)/manifest.txt \
	    $(foreach set,$(HANDOFF_SETS),$(call handoff_files,$(set)))

# The one extraction is copied under each corner's name. The SDC files keep
# their constraints/ folder, which the partitions' mode files source from.
$(addprefix views-,$(HANDOFF_SETS)): views-%: $$(HANDOFF_READY_$$*)
	@echo "hand-off $(subst -, ,$*)"
	@rm -rf $(call handoff_folder,$*) $(HANDOFF_DIR)/manifest.txt
	@mkdir -p $(call handoff_folder,$*)/constraints
	@cp $(HANDOFF_GDS_$*) $(call handoff_folder,$*)/$(call handoff_level,$*).gds
	@cp $(HANDOFF_LEF_$*) $(call handoff_folder,$*)/$(call handoff_level,$*).lef
	@cp $(HANDOFF_DATABASE_$*)/final.v $(call handoff_folder,$*)/$(call handoff_level,$*).v
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_LIB_$*)/$(call handoff_level,$*)_$$corner.lib $(call handoff_folder,$*)/ || exit 1; \
	  cp $(HANDOFF_DATABASE_$*)/final.spef \
	      $(call handoff_folder,$*)/$(call handoff_level,$*)_$$corner.spef || exit 1; \
	done
	@cp $(SDC_$(call handoff_level,$*)) $(call handoff_folder,$*)/constraints/

clean:
	rm -rf build/*
