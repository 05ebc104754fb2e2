# ---------------------------------------------------------------------------
# ot_order_eco.mk    Physical ECO of the ordering partition
# ---------------------------------------------------------------------------

ECO_ORDER       = $(BUILD_DIR)/eco/ot_order
ECO_RTL_DIR     = $(BUILD_DIR)/eco/rtl
ECO_TB_DIR      = $(BUILD_DIR)/eco/tb
ECO_PATCHED     = $(BUILD_DIR)/eco/stamps/patched
ECO_FLOW        = $(FLOW_DIR)/eco
ECO_BASE        = $(BUILD_DIR)/ot_order

# The specification allows 250 cells added or moved in all
ECO_CELL_LIMIT := 250

# Six threads. The full reroute at four, beside the top's runs, took over
# two and a half hours in S13 without ending. In S16 the route at six threads
# (clock nets routed again) ended clean in 4 h 58 min, and the route at eight
# threads with the clock wires kept had not ended after 5 h; both worked for
# hours on the region where legalization had packed the new cells. With the
# new cells spread by flow/eco/patch.py, the S18 route at six threads ended
# clean in 1 h 36 min.
ECO_THREADS    := 6
ECO_OPENROAD    = openroad -threads $(ECO_THREADS) -no_init -no_splash -exit
ECO_OPENROAD_PY = openroad -threads $(ECO_THREADS) -no_init -no_splash -exit -python

# Setup margins: the new cells are sized on placement parasitics ahead of
# routing, and thresholds are swapped on the routed database's extraction
ECO_SETUP_MARGIN_PS := 60
ECO_SWAP_MARGIN_PS  := 15

# Every net is routed again, as in the base's repair of this partition. In
# S13 the partial reroute of the 3,284 nets around the patch stopped on
# DRT-1231 in the router's second pass twice, each time at a scan input of
# an untouched flop and after about 75 minutes at 4 threads.
ECO_ORDER_REROUTE := full

# The clock tree's cells and sinks are frozen; its wires are routed again with
# every other net (0). With 1 the full reroute keeps every clock net's base
# wiring: in S16 that route stayed at 1 to 4 markers (M3 spacing to a VDD
# strap beside a new net) for hours and did not end. With the clock nets
# routed again, S15's worst register clock pin was 60.5 ps at TT (base
# 57.8 ps, leaf net length unchanged) and S16's 57.5 ps.
ECO_KEEP_CLOCK_WIRES := 0

eco_env = FLOW_DIR=$(FLOW_DIR) DESIGN=ot_order BUILD=$(ECO_ORDER) SDC=constraints/ot_order_func.sdc \
          MAX_LAYER=$(MAX_LAYER_ot_order) THREADS=$(ECO_THREADS) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
          ECO_REROUTE=$(ECO_ORDER_REROUTE) ECO_KEEP_CLOCK_WIRES=$(ECO_KEEP_CLOCK_WIRES)

# A stage's log is kept, and its tail is shown when it fails
eco_run = mkdir -p $(ECO_ORDER)/logs && \
          ( $(2) > $(ECO_ORDER)/logs/$(1).log 2>&1 || \
            ( tail -n 30 $(ECO_ORDER)/logs/$(1).log; rm -f $@; exit 1 ) )

ECO_SHARED_RTL  = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(SHARED_RTL))
ECO_BACKEND     = $(BACKEND_DIR)/setup.tcl $(FLOW_DIR)/common/kit.tcl $(FLOW_DIR)/common/timing.tcl \
                  $(BACKEND_SDC_ot_order) threads=$(ECO_THREADS)

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------

# The patched copy is made by eco/eco.mk, so its sources and the RTL patch
# stand in for the copy, which does not exist when make reads this file. The
# bench and model patches change no netlist.
$(ECO_ORDER)/stamps/synth: $(ECO_PATCHED) $(ECO_BASE)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOW_DIR)/synth/synth.tcl $(FLOW_DIR)/common/kit.tcl $(RTL_ot_order) \
	    eco/ot_order.patch $(ECO_FLOW)/reuse.py $(ECO_BASE)/1_synth.v \
	    keep=$(SYNTH_KEEP_ot_order) period=$(SYNTH_PERIOD_PS)

$(ECO_ORDER)/stamps/netlist: $(ECO_ORDER)/1_synth.v FORCE
	@$(STAMP) $@ $< $(ECO_FLOW)/netlist.tcl $(FLOW_DIR)/common/setup.tcl $(FLOW_DIR)/common/kit.tcl

$(ECO_ORDER)/stamps/base: $(ECO_BASE)/eco.odb FORCE
	@$(STAMP) $@ $< $(ECO_BASE)/reports/scan_chains.rpt

$(ECO_ORDER)/stamps/patch: $(ECO_ORDER)/patched.odb $(ECO_ORDER)/base.odb FORCE
	@$(STAMP) $@ $(ECO_ORDER)/patched.odb $(ECO_ORDER)/base.odb $(ECO_BASE)/reports/scan_chains.rpt \
	    $(ECO_FLOW)/patch.py limit=$(ECO_CELL_LIMIT)

$(ECO_ORDER)/stamps/eco: $(ECO_ORDER)/patch.tcl FORCE
	@$(STAMP) $@ $< $(ECO_ORDER)/base.odb $(ECO_FLOW)/eco.tcl $(BACKEND_DIR)/reroute.tcl $(ECO_BACKEND) \
	    layer=$(MAX_LAYER_ot_order) limit=$(ECO_CELL_LIMIT) reroute=$(ECO_ORDER_REROUTE) \
	    margin=$(ECO_SETUP_MARGIN_PS) keep_clock=$(ECO_KEEP_CLOCK_WIRES)

$(ECO_ORDER)/stamps/timing: $(ECO_ORDER)/routed.odb FORCE
	@$(STAMP) $@ $< $(ECO_FLOW)/timing.tcl $(ECO_BACKEND) margin=$(ECO_SWAP_MARGIN_PS)

$(ECO_ORDER)/stamps/final: $(ECO_ORDER)/eco.odb FORCE
	@$(STAMP) $@ $< $(BACKEND_DIR)/final.tcl $(BACKEND_DIR)/keepout.py $(ECO_BACKEND)

$(ECO_ORDER)/stamps/gds: $(ECO_ORDER)/final.odb FORCE
	@$(STAMP) $@ $(ECO_ORDER)/final.def $(BACKEND_DIR)/gds.py

$(ECO_ORDER)/stamps/final_views: $(ECO_ORDER)/final.odb FORCE
	@$(STAMP) $@ $< $(BACKEND_DIR)/views.tcl $(ECO_BACKEND)

$(ECO_ORDER)/stamps/scan_shift: $(ECO_ORDER)/final.odb FORCE
	@$(STAMP) $@ $(ECO_ORDER)/final.v $(ECO_ORDER)/reports/scan_chains.rpt scripts/scan_shift.py

$(ECO_ORDER)/stamps/design: $(ECO_PATCHED) FORCE
	@$(STAMP) $@ designs/ot_order.json eco/bench_design.py $(wildcard eco/*.patch) run="$(ECO_RUN)"

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Patched RTL through the base's synthesis script and settings. Every kept
# module whose RTL the patch leaves as it is then takes the base's mapping.
$(ECO_ORDER)/1_synth.v: $(ECO_ORDER)/stamps/synth
	@echo "eco synth ot_order"
	@mkdir -p $(ECO_ORDER)/reports
	@$(call eco_run,synth,DESIGN=ot_order BUILD=$(ECO_ORDER) FLOW_DIR=$(FLOW_DIR) \
	    RTL_FILES="$$(ls $(ECO_RTL_DIR)/ot_order*.sv | sort) $(ECO_SHARED_RTL)" \
	    SYNTH_KEEP="$(SYNTH_KEEP_ot_order)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	    TMPDIR=/tmp $(YOSYS) -c $(FLOW_DIR)/synth/synth.tcl)
	@$(PYTHON) $(ECO_FLOW)/reuse.py $@ $(ECO_BASE)/1_synth.v rtl $(ECO_RTL_DIR) \
	    $(ECO_ORDER)/reports/eco_reuse.rpt || { rm -f $@; exit 1; }
	@$(PYTHON) $(FLOW_DIR)/common/cell_count.py $@ ot_order > $(ECO_ORDER)/reports/synth_cells.rpt
	@cat $(ECO_ORDER)/reports/synth_cells.rpt

$(ECO_ORDER)/patched.odb: $(ECO_ORDER)/stamps/netlist
	@echo "eco patched netlist ot_order"
	@$(call eco_run,netlist,$(eco_env) $(ECO_OPENROAD) $(ECO_FLOW)/netlist.tcl)

# A copy, so that no step of the ECO can write into the base's folder
$(ECO_ORDER)/base.odb: $(ECO_ORDER)/stamps/base
	@echo "eco base database ot_order"
	@cp $(ECO_BASE)/eco.odb $@

$(ECO_ORDER)/patch.tcl: $(ECO_ORDER)/stamps/patch
	@echo "eco cone copy ot_order"
	@$(call eco_run,patch,BUILD=$(ECO_ORDER) BASE_CHAINS=$(ECO_BASE)/reports/scan_chains.rpt \
	    ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) $(ECO_OPENROAD_PY) $(ECO_FLOW)/patch.py)
	@tail -n 4 $(ECO_ORDER)/logs/patch.log

$(ECO_ORDER)/routed.odb: $(ECO_ORDER)/stamps/eco
	@echo "eco placement and reroute ot_order"
	@$(call eco_run,eco,$(eco_env) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) $(ECO_OPENROAD) $(ECO_FLOW)/eco.tcl)
	@cat $(ECO_ORDER)/reports/eco_checks.rpt

$(ECO_ORDER)/eco.odb: $(ECO_ORDER)/stamps/timing
	@echo "eco threshold swaps ot_order"
	@$(call eco_run,timing,$(eco_env) ECO_SETUP_MARGIN_PS=$(ECO_SWAP_MARGIN_PS) $(ECO_OPENROAD) $(ECO_FLOW)/timing.tcl)
	@cat $(ECO_ORDER)/reports/eco_timing.rpt

$(ECO_ORDER)/final.odb: $(ECO_ORDER)/stamps/final
	@echo "eco fill and final database ot_order"
	@$(call eco_run,final,$(eco_env) $(ECO_OPENROAD) $(BACKEND_DIR)/final.tcl)
	@$(call eco_run,keepout,$(ECO_OPENROAD_PY) $(BACKEND_DIR)/keepout.py $@)
	@tail -n 1 $(ECO_ORDER)/logs/keepout.log
	@cat $(ECO_ORDER)/reports/final_timing.rpt

$(ECO_ORDER)/final.v $(ECO_ORDER)/final.spef $(ECO_ORDER)/final.def: $(ECO_ORDER)/final.odb ;

$(ECO_ORDER)/final.gds: $(ECO_ORDER)/stamps/gds
	@echo "eco gds ot_order"
	@$(call eco_run,gds,$(PYTHON_EXE) $(BACKEND_DIR)/gds.py --design ot_order \
	    --def $(ECO_ORDER)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	          $(addprefix $(KIT_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	              asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	              fakeram_256x128.lef fakeram7_256x32.lef) \
	    --gds $(addprefix $(KIT_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds \
	              asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds) \
	    --out $@)
	@tail -n 2 $(ECO_ORDER)/logs/gds.log

# Abstract, then one timing view a session at each corner
$(ECO_ORDER)/views/final: $(ECO_ORDER)/stamps/final_views
	@echo "eco final views ot_order"
	@mkdir -p $(@D)
	@$(call eco_run,final_views_lef,$(eco_env) CORNERS=slow VIEW=lef $(ECO_OPENROAD) $(BACKEND_DIR)/views.tcl)
	@$(call eco_run,final_views_slow,$(eco_env) CORNERS=slow VIEW=lib $(ECO_OPENROAD) $(BACKEND_DIR)/views.tcl)
	@$(call eco_run,final_views_typical,$(eco_env) CORNERS=typical VIEW=lib $(ECO_OPENROAD) $(BACKEND_DIR)/views.tcl)
	@$(call eco_run,final_views_fast,$(eco_env) CORNERS=fast VIEW=lib $(ECO_OPENROAD) $(BACKEND_DIR)/views.tcl)
	@touch $@

$(ECO_ORDER)/scan_shift/pass: $(ECO_ORDER)/stamps/scan_shift
	@echo "eco scan shift ot_order"
	@rm -f $@
	@$(call eco_run,scan_shift,$(PYTHON) scripts/scan_shift.py --top ot_order \
	    --netlist $(ECO_ORDER)/final.v --chains ot_order=$(ECO_ORDER)/reports/scan_chains.rpt \
	    --out $(ECO_ORDER)/scan_shift)
	@tail -n 1 $(ECO_ORDER)/logs/scan_shift.log
	@touch $@

# Picture of the final layout, with added, moved and resized cells apart from
# the base's
$(ECO_ORDER)/picture/reports/placed.png: $(ECO_ORDER)/final.odb $(ECO_ORDER)/base.odb \
                                         $(ECO_FLOW)/boxes.py $(FLOW_DIR)/common/picture.py
	@echo "eco picture ot_order"
	@$(call eco_run,boxes,BUILD=$(ECO_ORDER) OUT=$(ECO_ORDER)/picture $(ECO_OPENROAD_PY) $(ECO_FLOW)/boxes.py)
	@$(call eco_run,picture,BUILD=$(ECO_ORDER)/picture DESIGN=ot_order $(PYTHON_EXE) $(FLOW_DIR)/common/picture.py)
	@tail -n 1 $(ECO_ORDER)/logs/picture.log

# Design file of the revision's sign-off: patched RTL and bench, with the
# ECO run added to the base's runs
$(ECO_ORDER)/design.json: $(ECO_ORDER)/stamps/design
	@$(PYTHON) eco/bench_design.py designs/ot_order.json $@ \
	    --rtl $(ECO_RTL_DIR) --tb $(ECO_TB_DIR) --run "$(ECO_RUN)"

.SECONDARY: $(addprefix $(ECO_ORDER)/, 1_synth.v patched.odb base.odb patch.tcl routed.odb eco.odb final.odb \
    final.gds views/final scan_shift/pass design.json \
    $(addprefix stamps/,synth netlist base patch eco timing final gds final_views scan_shift design))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: eco-layout-ot_order eco-picture-ot_order signoff-eco-ot_order

eco-picture-ot_order: $(ECO_ORDER)/picture/reports/placed.png

eco-layout-ot_order: $(ECO_ORDER)/final.gds $(ECO_ORDER)/views/final $(ECO_ORDER)/scan_shift/pass \
                     $(ECO_ORDER)/design.json

signoff-eco-ot_order: eco-layout-ot_order
	@mkdir -p build/signoff
	@rm -f build/signoff/ot_order_eco.rc
	@$(SIGNOFF) run signoff/ot_order_eco.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ot_order_eco; \
	echo $$? > build/signoff/ot_order_eco.rc

# ---------------------------------------------------------------------------
# Issue-select loop of the revision
# ---------------------------------------------------------------------------

# As make loop-slack, on the final database and on the parasitics that the
# revision's sign-off run leaves
ECO_LOOP_DIR        := $(ECO_ORDER)/loop
ECO_LOOP_PARASITICS := build/signoff/ot_order_eco/parasitics
ECO_LOOP_INPUT      := scripts/loop_slack.tcl $(FLOW_DIR)/partition/ot_order_paths.tcl constraints/common.sdc \
                       constraints/ot_order_func.sdc constraints/ot_order_shift.sdc constraints/ot_order_ports.sdc

eco_loop_slack = mkdir -p $(ECO_LOOP_DIR) && rm -f $@ && \
    FLOW_DIR=$(FLOW_DIR) NETLIST=$(3) SPEF=$(4) CHECK=$(word 1,$(subst _, ,$(2))) \
    CORNER=$(word 2,$(subst _, ,$(2))) OUT=$(ECO_LOOP_DIR)/$(1)_$(2).rpt \
    sta -no_init -no_splash -exit scripts/loop_slack.tcl > $(ECO_LOOP_DIR)/$(1)_$(2).log 2>&1; \
    tail -n 6 $(ECO_LOOP_DIR)/$(1)_$(2).log; \
    tail -n 1 $(ECO_LOOP_DIR)/$(1)_$(2).log | grep -q ' PASS$$' && touch $@

.PHONY: loop-slack-eco

loop-slack-eco: $(addprefix $(ECO_LOOP_DIR)/,final_setup_slow.pass final_hold_fast.pass \
                    signoff_setup_slow.pass signoff_hold_fast.pass)

$(ECO_LOOP_DIR)/final_%.pass: $(ECO_ORDER)/final.v $(ECO_ORDER)/final.spef $(ECO_LOOP_INPUT)
	@$(call eco_loop_slack,final,$*,$(word 1,$^),$(word 2,$^))

$(ECO_LOOP_DIR)/signoff_setup_slow.pass: $(ECO_ORDER)/final.v $(ECO_LOOP_PARASITICS)/SS.spef $(ECO_LOOP_INPUT)
	@$(call eco_loop_slack,signoff,setup_slow,$(word 1,$^),$(word 2,$^))

$(ECO_LOOP_DIR)/signoff_hold_fast.pass: $(ECO_ORDER)/final.v $(ECO_LOOP_PARASITICS)/FF.spef $(ECO_LOOP_INPUT)
	@$(call eco_loop_slack,signoff,hold_fast,$(word 1,$^),$(word 2,$^))
