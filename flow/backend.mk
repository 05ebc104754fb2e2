# ---------------------------------------------------------------------------
# backend.mk    Back end from placement to GDS and views
# ---------------------------------------------------------------------------

BACKEND_DIR    := $(FLOW_DIR)/backend
BACKEND_LEVELS := ot_bank ot_order ot_top
KIT_DIR         = $(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------------------
# Settings by level
# ---------------------------------------------------------------------------

# Hold margins in ps. Hold is repaired again on extracted parasitics after
# detailed route, where 5 ps is kept for the loss that flat timing across the
# hierarchy can show inside a partition.
BACKEND_HOLD_MARGIN  := 10
BACKEND_SETUP_MARGIN := 0
ECO_HOLD_MARGIN      := 5
ECO_SETUP_MARGIN     := 0

# The ordering partition's reroute after repair took about 10 ps from the
# repaired paths: with no margin one endpoint ended 1.95 ps short at sign-off
ECO_SETUP_MARGIN_ot_order := 10
eco_setup_margin = $(or $(ECO_SETUP_MARGIN_$*),$(ECO_SETUP_MARGIN))

# The top's repair reroutes the nets around every changed cell, clock
# leaves among them. In S8, scan inputs repaired to +5.3 ps of hold ended at
# -13.8 ps after the reroute, and an input path repaired to meet setup
# ended 30.7 ps short (the constraints were then read before the
# parasitics). The top keeps 15 ps for hold and 10 ps for setup.
ECO_HOLD_MARGIN_ot_top  := 15
ECO_SETUP_MARGIN_ot_top := 10
eco_hold_margin = $(or $(ECO_HOLD_MARGIN_$*),$(ECO_HOLD_MARGIN))

MAX_LAYER_ot_bank    := M6
MAX_LAYER_ot_order   := M6
MAX_LAYER_ot_top     := M7

# Scan port indices of each clock domain's chains
SCAN_CHAINS_ot_bank  := clk=0,1,2,3
SCAN_CHAINS_ot_order := clk=0,1,2,3
SCAN_CHAINS_ot_top   := clk=20,21,22 pclk=23
ASYNC_PORTS_ot_top   := rst_n presetn

BACKEND_SDC_ot_bank  := constraints/common.sdc constraints/ot_bank_func.sdc constraints/ot_bank_ports.sdc
BACKEND_SDC_ot_order := constraints/common.sdc constraints/ot_order_func.sdc constraints/ot_order_ports.sdc
BACKEND_SDC_ot_top   := constraints/ot_top_func.sdc

# The top hangs the partitions' clock pins on its tree, and has global
# route and post-route repair stages of its own
CTS_TCL_ot_top   := $(BACKEND_DIR)/partition_clock.tcl

# Tree options and steps of a level's own (none for the partitions)
CTS_ARGS_ot_top       :=
CTS_BEFORE_TCL_ot_top :=
CTS_AFTER_TCL_ot_top  := $(FLOW_DIR)/top/clock_tree.tcl
GRT_TCL_ot_bank  := $(BACKEND_DIR)/grt.tcl
GRT_TCL_ot_order := $(BACKEND_DIR)/grt.tcl
GRT_TCL_ot_top   := $(FLOW_DIR)/top/grt.tcl
GRT_SOURCES_ot_top := $(FLOW_DIR)/top/grt_trim.tcl $(FLOW_DIR)/top/spread.tcl $(BACKEND_DIR)/partition_clock.tcl
# How a partition's repair reroutes: the nets around changed cells, or all
ECO_REROUTE          := partial
ECO_REROUTE_ot_order := full
eco_reroute = $(or $(ECO_REROUTE_$*),$(ECO_REROUTE))

ECO_TCL_ot_bank  := $(BACKEND_DIR)/eco.tcl
ECO_TCL_ot_order := $(BACKEND_DIR)/eco.tcl
ECO_TCL_ot_top   := $(FLOW_DIR)/top/eco.tcl $(FLOW_DIR)/top/eco_loop.sh $(FLOW_DIR)/top/spread.tcl \
                    $(FLOW_DIR)/top/slew.tcl $(FLOW_DIR)/top/detour.tcl $(FLOW_DIR)/top/slew_markers.tcl \
                    $(FLOW_DIR)/top/slew_hold.tcl $(FLOW_DIR)/top/swap.tcl

# The top's repair runs in rounds, each in a session of its own
ECO_COMMAND_ot_top := sh $(FLOW_DIR)/top/eco_loop.sh
eco_command = $(or $(ECO_COMMAND_$*),$(route_openroad) $(ECO_TCL_$*))

PARTITION_VIEWS_ot_top := $(BUILD_DIR)/ot_bank/views $(BUILD_DIR)/ot_order/views
PARTITION_READY_ot_top := $(BUILD_DIR)/ot_bank/views/final $(BUILD_DIR)/ot_order/views/final
PARTITION_GDS_ot_top   := $(BUILD_DIR)/ot_bank/final.gds $(BUILD_DIR)/ot_order/final.gds
PARTITION_LEF_ot_top   := $(BUILD_DIR)/ot_bank/views/ot_bank.lef $(BUILD_DIR)/ot_order/views/ot_order.lef
SHIFT_NETLISTS_ot_top  := $(BUILD_DIR)/ot_bank/final.v $(BUILD_DIR)/ot_order/final.v
SHIFT_CHAINS_ot_top    := ot_bank=$(BUILD_DIR)/ot_bank/reports/scan_chains.rpt \
                          ot_order=$(BUILD_DIR)/ot_order/reports/scan_chains.rpt

BACKEND_TCL = threads=$(level_threads) $(BACKEND_DIR)/setup.tcl $(FLOW_DIR)/common/kit.tcl $(FLOW_DIR)/common/timing.tcl \
              $(BACKEND_SDC_$*) $(wildcard $(addsuffix /*.lib,$(PARTITION_VIEWS_$*)))

# Threads of every back-end stage, fixed per level, since a route and a
# repair repeat exactly only at a fixed count. The two partitions run side
# by side on the 15 cores, and the top runs alone once they are done.
THREADS_ot_bank  := 6
THREADS_ot_order := 8
THREADS_ot_top   := 12
level_threads = $(or $(THREADS_$*),4)

backend_env = FLOW_DIR=$(FLOW_DIR) DESIGN=$* BUILD=$(BUILD_DIR)/$* SDC=constraints/$*_func.sdc \
              MAX_LAYER=$(MAX_LAYER_$*) HOLD_MARGIN=$(BACKEND_HOLD_MARGIN) \
              SETUP_MARGIN=$(BACKEND_SETUP_MARGIN) PARTITION_VIEWS="$(PARTITION_VIEWS_$*)" \
              ECO_HOLD_MARGIN=$(eco_hold_margin) ECO_SETUP_MARGIN=$(eco_setup_margin) \
              SCAN_CHAINS="$(SCAN_CHAINS_$*)" THREADS=$(level_threads) CTS_ARGS="$(CTS_ARGS_$*)" \
              CTS_BEFORE_TCL=$(CTS_BEFORE_TCL_$*) CTS_AFTER_TCL=$(CTS_AFTER_TCL_$*) \
              ECO_REROUTE=$(eco_reroute)

BACKEND_OPENROAD    = openroad -threads $(level_threads) -no_init -no_splash -exit
BACKEND_OPENROAD_PY = openroad -threads $(level_threads) -no_init -no_splash -exit -python
route_openroad      = $(BACKEND_OPENROAD)

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------

# The top's stages wait for the partitions' routed views, GDS and netlists
.SECONDEXPANSION:

$(BUILD_DIR)/%/stamps/scan: $(BUILD_DIR)/%/placed.odb FORCE
	@$(STAMP) $@ $< $(BACKEND_DIR)/scan.py chains="$(SCAN_CHAINS_$*)" async="$(ASYNC_PORTS_$*)"

$(BUILD_DIR)/%/stamps/cts: $(BUILD_DIR)/%/scan.odb $$(PARTITION_READY_$$*) FORCE
	@$(STAMP) $@ $< $(BACKEND_DIR)/cts.tcl $(BACKEND_DIR)/restitch.tcl $(BACKEND_TCL) $(CTS_TCL_$*) \
	    $(CTS_BEFORE_TCL_$*) $(CTS_AFTER_TCL_$*) cts_args="$(CTS_ARGS_$*)" \
	    hold=$(BACKEND_HOLD_MARGIN) setup=$(BACKEND_SETUP_MARGIN) chains="$(SCAN_CHAINS_$*)"

$(BUILD_DIR)/%/stamps/grt: $(BUILD_DIR)/%/cts.odb FORCE
	@$(STAMP) $@ $< $(GRT_TCL_$*) $(GRT_SOURCES_$*) $(BACKEND_TCL) layer=$(MAX_LAYER_$*) \
	    hold=$(BACKEND_HOLD_MARGIN) setup=$(BACKEND_SETUP_MARGIN)

$(BUILD_DIR)/%/stamps/route: $(BUILD_DIR)/%/grt.odb FORCE
	@$(STAMP) $@ $< $(BACKEND_DIR)/route.tcl $(BACKEND_TCL) layer=$(MAX_LAYER_$*)

$(BUILD_DIR)/%/stamps/eco: $(BUILD_DIR)/%/route.odb FORCE
	@$(STAMP) $@ $< $(ECO_TCL_$*) $(BACKEND_DIR)/reroute.tcl $(BACKEND_TCL) layer=$(MAX_LAYER_$*) \
	    reroute=$(eco_reroute) \
	    hold=$(eco_hold_margin) setup=$(eco_setup_margin)

$(BUILD_DIR)/%/stamps/final: $(BUILD_DIR)/%/eco.odb FORCE
	@$(STAMP) $@ $< $(BACKEND_DIR)/final.tcl $(BACKEND_DIR)/keepout.py $(BACKEND_TCL)

$(BUILD_DIR)/%/stamps/gds: $(BUILD_DIR)/%/final.odb $$(PARTITION_GDS_$$*) FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$*/final.def $(BACKEND_DIR)/gds.py $(PARTITION_GDS_$*) \
	    $(PARTITION_LEF_$*)

$(BUILD_DIR)/%/stamps/final_views: $(BUILD_DIR)/%/final.odb FORCE
	@$(STAMP) $@ $< $(BACKEND_DIR)/views.tcl $(BACKEND_TCL)

$(BUILD_DIR)/%/stamps/scan_shift: $(BUILD_DIR)/%/final.odb $$(SHIFT_NETLISTS_$$*) FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$*/final.v $(BUILD_DIR)/$*/reports/scan_chains.rpt \
	    scripts/scan_shift.py $(SHIFT_NETLISTS_$*) $(subst =, ,$(SHIFT_CHAINS_$*))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(BUILD_DIR)/%/scan.odb: $(BUILD_DIR)/%/stamps/scan
	@echo "scan chains $*"
	@$(call run,scan,BUILD=$(BUILD_DIR)/$* DESIGN=$* SCAN_CHAINS="$(SCAN_CHAINS_$*)" \
	    ASYNC_PORTS="$(ASYNC_PORTS_$*)" $(BACKEND_OPENROAD_PY) $(BACKEND_DIR)/scan.py)
	@cat $(BUILD_DIR)/$*/reports/scan_chains.rpt

$(BUILD_DIR)/%/cts.odb: $(BUILD_DIR)/%/stamps/cts
	@echo "clock tree $*"
	@$(call run,cts,$(backend_env) $(BACKEND_OPENROAD) $(BACKEND_DIR)/cts.tcl)
	@cat $(BUILD_DIR)/$*/reports/cts_timing.rpt

$(BUILD_DIR)/%/grt.odb: $(BUILD_DIR)/%/stamps/grt
	@echo "global route $*"
	@$(call run,grt,$(backend_env) $(BACKEND_OPENROAD) $(GRT_TCL_$*))
	@cat $(BUILD_DIR)/$*/reports/grt_timing.rpt

$(BUILD_DIR)/%/route.odb: $(BUILD_DIR)/%/stamps/route
	@echo "detailed route $*"
	@$(call run,route,$(backend_env) $(route_openroad) $(BACKEND_DIR)/route.tcl)
	@cat $(BUILD_DIR)/$*/reports/route_checks.rpt

$(BUILD_DIR)/%/eco.odb: $(BUILD_DIR)/%/stamps/eco
	@echo "repair on extracted parasitics $*"
	@$(call run,eco,$(backend_env) $(eco_command))
	@cat $(BUILD_DIR)/$*/reports/eco_checks.rpt

$(BUILD_DIR)/%/final.odb: $(BUILD_DIR)/%/stamps/final
	@echo "fill and final database $*"
	@$(call run,final,$(backend_env) $(BACKEND_OPENROAD) $(BACKEND_DIR)/final.tcl)
	@$(call run,keepout,$(BACKEND_OPENROAD_PY) $(BACKEND_DIR)/keepout.py $@)
	@tail -n 1 $(BUILD_DIR)/$*/logs/keepout.log
	@cat $(BUILD_DIR)/$*/reports/final_timing.rpt

$(BUILD_DIR)/%/final.gds: $(BUILD_DIR)/%/stamps/gds
	@echo "gds $*"
	@$(call run,gds,$(PYTHON_EXE) $(BACKEND_DIR)/gds.py --design $* \
	    --def $(BUILD_DIR)/$*/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	          $(addprefix $(KIT_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	              asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	              fakeram_256x128.lef fakeram7_256x32.lef) $(PARTITION_LEF_$*) \
	    --gds $(addprefix $(KIT_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds \
	              asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds) \
	          $(PARTITION_GDS_$*) \
	    --out $@)
	@tail -n 2 $(BUILD_DIR)/$*/logs/gds.log

$(BUILD_DIR)/%/views/final: $(BUILD_DIR)/%/stamps/final_views
	@echo "final views $*"
	@mkdir -p $(@D)
	@$(call run,final_views_lef,$(backend_env) CORNERS=slow VIEW=lef \
	    $(BACKEND_OPENROAD) $(BACKEND_DIR)/views.tcl)
	@$(call run,final_views_slow,$(backend_env) CORNERS=slow VIEW=lib \
	    $(BACKEND_OPENROAD) $(BACKEND_DIR)/views.tcl)
	@$(call run,final_views_typical,$(backend_env) CORNERS=typical VIEW=lib \
	    $(BACKEND_OPENROAD) $(BACKEND_DIR)/views.tcl)
	@$(call run,final_views_fast,$(backend_env) CORNERS=fast VIEW=lib \
	    $(BACKEND_OPENROAD) $(BACKEND_DIR)/views.tcl)
	@touch $@

$(BUILD_DIR)/%/scan_shift/pass: $(BUILD_DIR)/%/stamps/scan_shift
	@echo "scan shift $*"
	@rm -f $@
	@$(call run,scan_shift,$(PYTHON) scripts/scan_shift.py --top $* \
	    --netlist $(BUILD_DIR)/$*/final.v $(SHIFT_NETLISTS_$*) \
	    --chains $*=$(BUILD_DIR)/$*/reports/scan_chains.rpt $(SHIFT_CHAINS_$*) \
	    --out $(BUILD_DIR)/$*/scan_shift)
	@tail -n 1 $(BUILD_DIR)/$*/logs/scan_shift.log
	@touch $@

# The netlist, parasitics and DEF are written by the final stage with its
# database. Without this rule, a build folder that holds none of them has no
# way to make the top's scan shift, which reads the partitions' netlists.
$(BUILD_DIR)/%/final.v $(BUILD_DIR)/%/final.spef $(BUILD_DIR)/%/final.def: $(BUILD_DIR)/%/final.odb ;

.SECONDARY: $(foreach name,$(BACKEND_LEVELS),$(addprefix $(BUILD_DIR)/$(name)/, \
    scan.odb cts.odb grt.odb route.odb eco.odb final.odb final.gds views/final scan_shift/pass \
    $(addprefix stamps/,scan cts grt route eco final gds final_views scan_shift)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

BACKEND_STAGES := scan cts grt route eco final gds final-views scan-shift
.PHONY: $(foreach stage,$(BACKEND_STAGES),$(addprefix $(stage)-,$(BACKEND_LEVELS)))

$(addprefix scan-,$(BACKEND_LEVELS)):        scan-%:        $(BUILD_DIR)/%/scan.odb
$(addprefix cts-,$(BACKEND_LEVELS)):         cts-%:         $(BUILD_DIR)/%/cts.odb
$(addprefix grt-,$(BACKEND_LEVELS)):         grt-%:         $(BUILD_DIR)/%/grt.odb
$(addprefix route-,$(BACKEND_LEVELS)):       route-%:       $(BUILD_DIR)/%/route.odb
$(addprefix eco-,$(BACKEND_LEVELS)):         eco-%:         $(BUILD_DIR)/%/eco.odb
$(addprefix final-,$(BACKEND_LEVELS)):       final-%:       $(BUILD_DIR)/%/final.odb
$(addprefix gds-,$(BACKEND_LEVELS)):         gds-%:         $(BUILD_DIR)/%/final.gds
$(addprefix final-views-,$(BACKEND_LEVELS)): final-views-%: $(BUILD_DIR)/%/views/final
$(addprefix scan-shift-,$(BACKEND_LEVELS)):  scan-shift-%:  $(BUILD_DIR)/%/scan_shift/pass
