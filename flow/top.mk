# ---------------------------------------------------------------------------
# top.mk    Top flow from netlist to detailed placement
# ---------------------------------------------------------------------------

TOP_BUILD    ?= build/ot_top
TOP_NETLIST  ?= $(TOP_BUILD)/1_synth.v
TOP_RTL      ?= $(sort $(wildcard rtl/ot_top*.sv rtl/ot_apb*.sv)) $(SHARED_RTL)
TOP_BOXES    := ot_bank ot_order
TOP_BOX_RTL  := $(sort $(RTL_ot_bank) $(RTL_ot_order))
# A routed partition's views come first, and its placement views serve
# until they exist
TOP_VIEWS    ?= build/ot_bank/views build/ot_order/views \
                build/ot_bank/views_placed build/ot_order/views_placed
TOP_SDC      ?= constraints/ot_top_func.sdc
TOP_SCRIPTS  := flow/top
TOP_OPENROAD := openroad -threads 4 -no_init -no_splash -exit

TOP_ENV = FLOW_DIR=flow DESIGN=ot_top BUILD=$(TOP_BUILD) CORNER=slow \
          NETLIST=$(TOP_NETLIST) PARTITION_VIEWS="$(TOP_VIEWS)" SDC=$(TOP_SDC)

# A stage's log is kept, and its tail is shown when it fails
top_run = $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || \
          (tail -n 30 $(TOP_BUILD)/logs/$(1).log; rm -f $@; exit 1)

TOP_COMMON = $(TOP_SCRIPTS)/setup.tcl $(TOP_SCRIPTS)/settings.tcl \
             flow/common/setup.tcl flow/common/kit.tcl flow/common/timing.tcl $(TOP_SDC) \
             $(wildcard $(addsuffix /*.lef,$(TOP_VIEWS)) $(addsuffix /*.lib,$(TOP_VIEWS)))

.PHONY: top-synth top-floorplan top-pdn top-place top-timing top-sources top-image top-final-image top-check

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_BOX_RTL) $(TOP_SCRIPTS)/synth.tcl flow/synth/synth.tcl \
                        flow/synth/keep_registers.tcl flow/common/kit.tcl
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	DESIGN=ot_top BUILD=$(TOP_BUILD) FLOW_DIR=flow RTL_FILES="$(TOP_RTL)" SYNTH_KEEP="" \
	    BLACK_BOXES="$(TOP_BOXES)" BLACK_BOX_RTL="$(TOP_BOX_RTL)" SYNTH_PERIOD_PS=1250 \
	    SYNTH_KEEP_REGISTERS=ot_top_reset \
	    TMPDIR=/tmp yosys -c $(TOP_SCRIPTS)/synth.tcl > $(TOP_BUILD)/logs/synth.log 2>&1 || \
	    (tail -n 30 $(TOP_BUILD)/logs/synth.log; exit 1)
	python3 flow/common/cell_count.py $@ ot_top > $(TOP_BUILD)/reports/synth_cells.rpt
	cat $(TOP_BUILD)/reports/synth_cells.rpt

# The top is built on the partitions' routed views, which the floorplan
# reads first: it waits for them, so that make signoff can start from an
# empty build folder. TOP_PARTITIONS= on the command line lays the top out
# on whatever views there are (placement views serve until routed ones exist).
TOP_PARTITIONS ?= build/ot_bank/views/final build/ot_order/views/final

# A stage is redone when its inputs' content changes. The view markers are
# empty files, so the views themselves (in TOP_COMMON, expanded when the
# recipe runs) stand for them in the stamp.
$(TOP_BUILD)/stamps/floorplan: $(TOP_NETLIST) $(TOP_PARTITIONS) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_COMMON)

$(TOP_BUILD)/stamps/pdn: $(TOP_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_SCRIPTS)/pdn.tcl $(TOP_COMMON)

$(TOP_BUILD)/stamps/placed: $(TOP_BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $< $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/legalize.tcl $(TOP_COMMON)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	mkdir -p $(TOP_BUILD)/logs
	$(call top_run,floorplan)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(call top_run,pdn)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/stamps/placed
	$(call top_run,place)

.SECONDARY: $(addprefix $(TOP_BUILD)/stamps/,floorplan pdn placed)

# Placed timing at the slow corner for setup and the fast corner for hold,
# each in a session of its own with that corner's partition views
$(TOP_BUILD)/reports/placed_%_summary.rpt: $(TOP_BUILD)/placed.odb $(TOP_SCRIPTS)/timing.tcl $(TOP_COMMON)
	$(TOP_ENV) CORNER=$* STAGE=placed $(TOP_OPENROAD) $(TOP_SCRIPTS)/timing.tcl \
	    > $(TOP_BUILD)/logs/timing_$*.log 2>&1 || (tail -n 30 $(TOP_BUILD)/logs/timing_$*.log; exit 1)

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn:       $(TOP_BUILD)/pdn.odb
top-place:     $(TOP_BUILD)/placed.odb
top-timing:    $(TOP_BUILD)/reports/placed_slow_summary.rpt $(TOP_BUILD)/reports/placed_fast_summary.rpt

# ---------------------------------------------------------------------------
# Supply feed points, picture and floorplan check
# ---------------------------------------------------------------------------

# The feed points follow the grid, so they are written again from its database
$(TOP_SCRIPTS)/power_sources.toml: $(TOP_BUILD)/pdn.odb $(TOP_SCRIPTS)/bumps.py $(TOP_SCRIPTS)/settings.tcl
	openroad -threads 1 -no_splash -exit -python $(TOP_SCRIPTS)/bumps.py \
	    $(TOP_BUILD)/pdn.odb $(TOP_SCRIPTS)/settings.tcl $@

top-sources: $(TOP_SCRIPTS)/power_sources.toml

# The shared picture leaves out the keep-out, so the top draws its own
top-image: $(TOP_BUILD)/placed.odb
	mkdir -p $(TOP_BUILD)/reports
	FLOW_DIR=flow BUILD=$(TOP_BUILD) openroad -threads 1 -no_init -no_splash -exit $(TOP_SCRIPTS)/picture.tcl \
	    > $(TOP_BUILD)/logs/picture.log 2>&1 || (tail -n 30 $(TOP_BUILD)/logs/picture.log; exit 1)
	BUILD=$(TOP_BUILD) DESIGN=ot_top $(PYTHON_EXE) $(TOP_SCRIPTS)/picture.py

# The same picture of the final database
top-final-image: $(TOP_BUILD)/final.odb
	FLOW_DIR=flow BUILD=$(TOP_BUILD) STAGE=final openroad -threads 1 -no_init -no_splash -exit \
	    $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/logs/picture_final.log 2>&1 || \
	    (tail -n 30 $(TOP_BUILD)/logs/picture_final.log; exit 1)
	BUILD=$(TOP_BUILD) DESIGN=ot_top STAGE=final $(PYTHON_EXE) $(TOP_SCRIPTS)/picture.py

top-check: $(TOP_BUILD)/placed.odb
	openroad -threads 1 -no_splash -exit -python scripts/check_floorplan.py \
	    --level ot_top --settings $(TOP_SCRIPTS)/settings.tcl $(TOP_BUILD)/placed.odb
