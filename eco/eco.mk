# ---------------------------------------------------------------------------
# eco.mk    ECO revision: patched copies, benches, models and synthesis
# ---------------------------------------------------------------------------

BUILD_DIR   ?= build
PYTHON      ?= python3
ECO_BUILD   := $(BUILD_DIR)/eco
ECO_PATCHES := eco/ot_order.patch eco/tb.patch eco/model.patch
ECO_RUN     := +test=eco +seed=9

# The bench is compiled without optimization. Its largest generated file
# takes about 30 minutes at the default -Os and one minute at -O0, and the
# runs are short either way. Make variables given in MAKEFLAGS override those
# of the generated makefile.
ECO_CC_FLAGS := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
ECO_LIMIT    := 3600

eco_bench = MAKEFLAGS="$(ECO_CC_FLAGS)" OT_TB_OUT=$(1) OT_TB_DESIGN=$(2) timeout $(ECO_LIMIT) \
            bash $(ECO_BUILD)/tb/run.sh

.PHONY: eco-rtl eco-bench eco-bench-base eco-bench-bad eco-model eco-synth

# ---------------------------------------------------------------------------
# Patched copies
# ---------------------------------------------------------------------------

# rtl/, tb/ and model/ are copied whole and patched in the copy. A hunk that
# needs fuzz fails, so a patch that no longer fits its base stops here.
ECO_SOURCES := $(wildcard rtl/* tb/* tb/models/* model/*)

eco-rtl: $(ECO_BUILD)/stamps/patched

$(ECO_BUILD)/stamps/patched: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/model $@
	@mkdir -p $(ECO_BUILD)/stamps
	@cp -r rtl tb model $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	  log=$(ECO_BUILD)/stamps/$$(basename $$patch .patch).log; \
	  if ! patch -d $(ECO_BUILD) -p1 -F0 -N --no-backup-if-mismatch -r - < $$patch > $$log 2>&1; then \
	    cat $$log; echo "eco-rtl: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	  echo "eco-rtl: $$patch applied"; \
	done
	@touch $@

# ---------------------------------------------------------------------------
# ECO bench
# ---------------------------------------------------------------------------

# Every run of the patched bench on the patched RTL, the ECO cases inside the
# protocol run, then the workload's port trace against the patched model
eco-bench: $(ECO_BUILD)/stamps/patched
	@mkdir -p $(ECO_BUILD)/bench
	@$(PYTHON) eco/bench_design.py designs/ot_top.json $(ECO_BUILD)/bench/design.json \
	    --rtl $(ECO_BUILD)/rtl --tb $(ECO_BUILD)/tb
	@$(call eco_bench,$(ECO_BUILD)/bench,$(ECO_BUILD)/bench/design.json)
	@timeout $(ECO_LIMIT) $(ECO_BUILD)/bench/obj/ot_tb +test=workload +seed=1 +trace +period_ns=1.25 \
	    > $(ECO_BUILD)/bench/workload.trace
	@$(PYTHON) $(ECO_BUILD)/model/check_trace.py --log $(ECO_BUILD)/bench/workload.trace

# The base bench and model unchanged on the patched RTL. Runs may fail here,
# because the base bench holds every snoop to the strict rule. The target
# fails only when a run ends without a verdict.
eco-bench-base: $(ECO_BUILD)/stamps/patched
	@mkdir -p $(ECO_BUILD)/bench_base
	@$(PYTHON) eco/bench_design.py designs/ot_top.json $(ECO_BUILD)/bench_base/design.json \
	    --rtl $(ECO_BUILD)/rtl
	@$(call eco_bench,$(ECO_BUILD)/bench_base,$(ECO_BUILD)/bench_base/design.json) \
	    | tee $(ECO_BUILD)/bench_base/summary.txt; true
	@grep -q ' passed, ' $(ECO_BUILD)/bench_base/summary.txt
	@for log in $(ECO_BUILD)/bench_base/test=*.log; do \
	  grep -q -e '^BENCH PASS' -e '^BENCH FAIL' $$log || { echo "no verdict in $$log"; exit 1; }; \
	done
	@timeout $(ECO_LIMIT) $(ECO_BUILD)/bench_base/obj/ot_tb +test=workload +seed=1 +trace +period_ns=1.25 \
	    > $(ECO_BUILD)/bench_base/workload.trace
	@$(PYTHON) model/check_trace.py --log $(ECO_BUILD)/bench_base/workload.trace \
	    | tee $(ECO_BUILD)/bench_base/trace.txt; true
	@grep -q '^TRACE ' $(ECO_BUILD)/bench_base/trace.txt

# ---------------------------------------------------------------------------
# Checks of the ECO bench on faulty RTL
# ---------------------------------------------------------------------------

# Each faulty design must fail the ECO run with every message named for it
# (separated by |). base is the unpatched RTL, and every other one is a
# patch of eco/bad/ on top of the ECO RTL. A build that fails, or a run that
# fails without the messages, fails the target.
ECO_BAD := base type sector blocked dependency

ECO_BAD_EXPECT_base       := not answered without waiting|not answered after its writeback completed
ECO_BAD_EXPECT_type       := invalidating snoop behind an eviction: snoop
ECO_BAD_EXPECT_sector     := dirty sector behind an eviction: snoop
ECO_BAD_EXPECT_blocked    := out of line order|answered ahead of older snoop|behind a held recall|behind a fill and an invalidating snoop
ECO_BAD_EXPECT_dependency := answered with waited set|expected waited with sectors 4

eco-bench-bad: $(addprefix $(ECO_BUILD)/bad/,$(addsuffix .result,$(ECO_BAD)))
	@cat $^

$(ECO_BUILD)/bad/%.result: $(ECO_BUILD)/stamps/patched $(wildcard eco/bad/*.patch)
	@rm -rf $(ECO_BUILD)/bad/$* $@
	@mkdir -p $(ECO_BUILD)/bad/$*
	@if [ $* = base ]; then \
	  rtl=rtl; \
	else \
	  rtl=$(ECO_BUILD)/bad/$*/rtl; \
	  cp -r $(ECO_BUILD)/rtl $$rtl; \
	  patch -d $(ECO_BUILD)/bad/$* -p1 -F0 -N --no-backup-if-mismatch -r - < eco/bad/$*.patch \
	    > $(ECO_BUILD)/bad/$*/patch.log 2>&1 || { cat $(ECO_BUILD)/bad/$*/patch.log; exit 1; }; \
	fi; \
	$(PYTHON) eco/bench_design.py designs/ot_top.json $(ECO_BUILD)/bad/$*/design.json \
	    --rtl $$rtl --tb $(ECO_BUILD)/tb
	@$(call eco_bench,$(ECO_BUILD)/bad/$*,$(ECO_BUILD)/bad/$*/design.json) $(ECO_RUN) \
	    > $(ECO_BUILD)/bad/$*/eco.log 2>&1; true
	@log=$(ECO_BUILD)/bad/$*/eco.log; \
	if grep -q '^BENCH PASS' $$log || ! grep -q 'BENCH FAIL' $$log; then \
	  tail -n 5 $$log; echo "eco-bench-bad: $* was not caught"; exit 1; \
	fi; \
	list='$(ECO_BAD_EXPECT_$*)'; IFS='|'; for message in $$list; do \
	  grep -q -F "$$message" $$log || { echo "eco-bench-bad: $* did not fail with '$$message'"; exit 1; }; \
	  printf '%-11s %s\n' $* "$$(grep -m1 -F "$$message" $$log)" >> $@.part; \
	done; \
	unset IFS; \
	mv $@.part $@

# ---------------------------------------------------------------------------
# Protocol models of the ECO rule
# ---------------------------------------------------------------------------

# The ECO runs of the protocol model check, on the patched models, with the
# settings and limits of model/model.mk. A run that must fail may name more
# than one message (separated by +). The verifier runs on two threads, so it
# reports whichever violation of the removed rule it reaches first.
ECO_MODEL_RUNS := \
  messages_eco:ot_messages:ECO=true,QDEPTH=1,LIVENESS=off:pass \
  messages_eco_open:ot_messages:ECO=true,QDEPTH=1,SKIP_ONLY_UNBLOCKED=false,LIVENESS=off:response_overtakes \
  messages_eco_sectors:ot_messages:ECO=true,QDEPTH=1,FULL_LINE_SECTORS=false,LIVENESS=off:no_second_owner+dirty_sector_neither \
  pipeline_eco:ot_pipeline:ECO=true,QDEPTH=1,LIVENESS=off:pass \
  pipeline_eco_open:ot_pipeline:ECO=true,QDEPTH=1,SKIP_ONLY_UNBLOCKED=false,LIVENESS=off:response_overtakes

ECO_MODEL_BUILD := $(ECO_BUILD)/murphi

eco-model: $(foreach run,$(ECO_MODEL_RUNS),$(ECO_MODEL_BUILD)/$(call model_name,$(run)).result)
	@cat $^

define eco_model_rule
$(ECO_MODEL_BUILD)/$(call model_name,$(1)).result: $(ECO_BUILD)/stamps/patched | model-tools
	@mkdir -p $(ECO_MODEL_BUILD)
	@echo "model $(call model_name,$(1))"
	@cp $(ECO_BUILD)/model/$(call model_source,$(1)).m $(ECO_MODEL_BUILD)/$(call model_name,$(1)).m
	@for setting in $(call model_settings,$(1)); do \
	  key=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  if [ "$$$$key" = LIVENESS ]; then \
	    sed -i '/^liveness/,+1d' $(ECO_MODEL_BUILD)/$(call model_name,$(1)).m; \
	  else \
	    grep -q "^  $$$$key  *: " $(ECO_MODEL_BUILD)/$(call model_name,$(1)).m || exit 1; \
	    sed -i "s/^\(  $$$$key  *: \)[a-z0-9]*;/\1$$$$value;/" $(ECO_MODEL_BUILD)/$(call model_name,$(1)).m; \
	  fi; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(ECO_MODEL_BUILD)/$(call model_name,$(1)).c $(ECO_MODEL_BUILD)/$(call model_name,$(1)).m
	@cc -O2 -mcx16 -o $(ECO_MODEL_BUILD)/$(call model_name,$(1)) $(ECO_MODEL_BUILD)/$(call model_name,$(1)).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_LIMIT) $(ECO_MODEL_BUILD)/$(call model_name,$(1)) > $(ECO_MODEL_BUILD)/$(call model_name,$(1)).log 2>&1; \
	status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '^[[:space:]]*[0-9]* states' $(ECO_MODEL_BUILD)/$(call model_name,$(1)).log | tail -1 | tr -dc 0-9); \
	if [ $$$$status -eq 124 ]; then \
	  echo "$(call model_name,$(1)): FAIL time limit of $(MODEL_LIMIT) s"; exit 1; \
	elif [ "$(call model_expect,$(1))" = pass ]; then \
	  grep -q 'No error found' $(ECO_MODEL_BUILD)/$(call model_name,$(1)).log && [ $$$$status -eq 0 ] \
	    || { echo "$(call model_name,$(1)): FAIL, see $(ECO_MODEL_BUILD)/$(call model_name,$(1)).log"; exit 1; }; \
	else \
	  found=; list='$(call model_expect,$(1))'; IFS='+'; \
	  for message in $$$$list; do \
	    grep -q "$$$$message" $(ECO_MODEL_BUILD)/$(call model_name,$(1)).log && found=1; \
	  done; \
	  unset IFS; \
	  [ -n "$$$$found" ] || { echo "$(call model_name,$(1)): FAIL, expected counterexample not found"; exit 1; }; \
	fi; \
	printf '%-24s %-9s %10s states %5s s\n' $(call model_name,$(1)) \
	  $$$$([ "$(call model_expect,$(1))" = pass ] && echo pass || echo expected) \
	  "$$$$states" "$$$$seconds" > $$@
endef

$(foreach run,$(ECO_MODEL_RUNS),$(eval $(call eco_model_rule,$(run))))

# ---------------------------------------------------------------------------
# Synthesis of the ordering partition
# ---------------------------------------------------------------------------

# The base and the patched RTL through the project's synthesis script with
# the settings of flow/flow.mk, each into its own folder
ECO_SYNTH     := $(ECO_BUILD)/synth
ECO_SYNTH_RTL := ot_sram_256x32.sv ot_sram_256x128.sv ot_clock_gate.sv ot_sync.sv ot_reset_sync.sv ot_skid.sv

eco_synth_files = $(patsubst rtl/%,$(1)/%,$(sort $(wildcard rtl/ot_order*.sv))) $(addprefix $(1)/,$(ECO_SYNTH_RTL))

eco-synth: $(ECO_SYNTH)/base/1_synth.v $(ECO_SYNTH)/eco/1_synth.v
	@$(PYTHON) eco/synth_delta.py $(ECO_SYNTH)/base $(ECO_SYNTH)/eco | tee $(ECO_SYNTH)/delta.txt

$(ECO_SYNTH)/base/1_synth.v: $(call eco_synth_files,rtl) flow/synth/synth.tcl
$(ECO_SYNTH)/eco/1_synth.v: $(ECO_BUILD)/stamps/patched flow/synth/synth.tcl

$(ECO_SYNTH)/%/1_synth.v:
	@mkdir -p $(@D)/reports
	@echo "synth ot_order $*"
	@DESIGN=ot_order BUILD=$(@D) FLOW_DIR=flow SYNTH_KEEP="$(SYNTH_KEEP_ot_order)" \
	    SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) TMPDIR=/tmp \
	    RTL_FILES="$(call eco_synth_files,$(if $(filter base,$*),rtl,$(ECO_BUILD)/rtl))" \
	    timeout $(ECO_LIMIT) $(YOSYS) -c flow/synth/synth.tcl > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; rm -f $@; exit 1; }
	@$(PYTHON) flow/common/cell_count.py $@ ot_order > $(@D)/reports/synth_cells.rpt
