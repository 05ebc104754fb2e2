# ---------------------------------------------------------------------------
# ot_top_eco.mk    Top of the ECO revision and its checks
# ---------------------------------------------------------------------------

ECO_TOP  = $(BUILD_DIR)/eco/ot_top
BASE_TOP = $(BUILD_DIR)/ot_top

# The top is the base's final layout. Its database is read again from the
# base's DEF with the ECO partition's abstract, and its GDS is merged with
# the ECO partition's layout; no top cell, pin or wire changes.
ECO_TOP_LEF = $(BUILD_DIR)/ot_bank/views/ot_bank.lef $(ECO_ORDER)/views/ot_order.lef
ECO_TOP_GDS = $(BUILD_DIR)/ot_bank/final.gds $(ECO_ORDER)/final.gds

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------

$(ECO_TOP)/stamps/gds: $(BASE_TOP)/final.odb $(ECO_ORDER)/final.gds $(ECO_ORDER)/views/final \
                       $(BUILD_DIR)/ot_bank/final.gds FORCE
	@$(STAMP) $@ $(BASE_TOP)/final.def $(BACKEND_DIR)/gds.py $(ECO_TOP_GDS) $(ECO_TOP_LEF)

$(ECO_TOP)/stamps/odb: $(BASE_TOP)/final.odb $(ECO_ORDER)/views/final FORCE
	@$(STAMP) $@ $(BASE_TOP)/final.def $(ECO_FLOW)/top_db.tcl $(FLOW_DIR)/common/kit.tcl $(ECO_TOP_LEF)

$(ECO_TOP)/stamps/scan_shift: $(BASE_TOP)/final.odb $(ECO_ORDER)/final.odb $(BUILD_DIR)/ot_bank/final.odb FORCE
	@$(STAMP) $@ $(BASE_TOP)/final.v $(BASE_TOP)/reports/scan_chains.rpt scripts/scan_shift.py \
	    $(BUILD_DIR)/ot_bank/final.v $(BUILD_DIR)/ot_bank/reports/scan_chains.rpt \
	    $(ECO_ORDER)/final.v $(ECO_ORDER)/reports/scan_chains.rpt

$(ECO_TOP)/stamps/design: $(ECO_PATCHED) FORCE
	@$(STAMP) $@ designs/ot_top.json eco/bench_design.py $(wildcard eco/*.patch)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(ECO_TOP)/final.odb: $(ECO_TOP)/stamps/odb
	@echo "eco database ot_top"
	@mkdir -p $(ECO_TOP)/logs
	@$(call eco_top_run,odb,FLOW_DIR=$(FLOW_DIR) PARTITION_LEFS="$(ECO_TOP_LEF)" \
	    BASE_DEF=$(BASE_TOP)/final.def OUT=$@ openroad -threads 1 -no_init -no_splash -exit $(ECO_FLOW)/top_db.tcl)
	@tail -n 1 $(ECO_TOP)/logs/odb.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/stamps/gds
	@echo "eco gds ot_top"
	@mkdir -p $(ECO_TOP)/logs
	@$(call eco_top_run,gds,$(PYTHON_EXE) $(BACKEND_DIR)/gds.py --design ot_top \
	    --def $(BASE_TOP)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	          $(addprefix $(KIT_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	              asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	              fakeram_256x128.lef fakeram7_256x32.lef) $(ECO_TOP_LEF) \
	    --gds $(addprefix $(KIT_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds \
	              asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds) \
	          $(ECO_TOP_GDS) \
	    --out $@)
	@tail -n 2 $(ECO_TOP)/logs/gds.log

$(ECO_TOP)/scan_shift/pass: $(ECO_TOP)/stamps/scan_shift
	@echo "eco scan shift ot_top"
	@rm -f $@
	@mkdir -p $(ECO_TOP)/logs
	@$(call eco_top_run,scan_shift,$(PYTHON) scripts/scan_shift.py --top ot_top \
	    --netlist $(BASE_TOP)/final.v $(BUILD_DIR)/ot_bank/final.v $(ECO_ORDER)/final.v \
	    --chains ot_top=$(BASE_TOP)/reports/scan_chains.rpt \
	             ot_bank=$(BUILD_DIR)/ot_bank/reports/scan_chains.rpt \
	             ot_order=$(ECO_ORDER)/reports/scan_chains.rpt \
	    --out $(ECO_TOP)/scan_shift)
	@tail -n 1 $(ECO_TOP)/logs/scan_shift.log
	@touch $@

# The patched bench runs the ECO cases at the end of its protocol run, and
# sign-off takes twelve runs at most, which the top's bench already has, so
# no run of their own is added
$(ECO_TOP)/design.json: $(ECO_TOP)/stamps/design
	@$(PYTHON) eco/bench_design.py designs/ot_top.json $@ \
	    --rtl $(ECO_RTL_DIR) --tb $(ECO_TB_DIR)

eco_top_run = ( $(2) > $(ECO_TOP)/logs/$(1).log 2>&1 || \
                ( tail -n 30 $(ECO_TOP)/logs/$(1).log; rm -f $@; exit 1 ) )

.SECONDARY: $(addprefix $(ECO_TOP)/, final.odb final.gds scan_shift/pass design.json \
    $(addprefix stamps/,odb gds scan_shift design))

# ---------------------------------------------------------------------------
# Own checks of the revision
# ---------------------------------------------------------------------------

# Flat timing with the ECO ordering partition, and the layout check of its
# final database. The top and the banks are the base's.
FLAT_ECO_DIR   := $(BUILD_DIR)/eco/flat_timing
FLAT_ECO_RUNS  := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
FLAT_ECO_INPUT := $(BUILD_DIR)/ot_bank/final.v $(BUILD_DIR)/ot_bank/final.spef \
                  $(ECO_ORDER)/final.v $(ECO_ORDER)/final.spef $(BASE_TOP)/final.v $(BASE_TOP)/final.spef \
                  constraints/ot_top_func.sdc constraints/ot_top_shift.sdc scripts/flat_timing.tcl

.PHONY: eco-layout-ot_top signoff-eco-ot_top flat-timing-eco layout-check-eco own-checks-eco

flat-timing-eco: $(addprefix $(FLAT_ECO_DIR)/,$(addsuffix .pass,$(FLAT_ECO_RUNS)))

$(FLAT_ECO_DIR)/%.pass: $(FLAT_ECO_INPUT)
	@mkdir -p $(FLAT_ECO_DIR)
	@rm -f $@
	@BUILD=$(BUILD_DIR) ORDER_DIR=$(ECO_ORDER) MODE=$(word 1,$(subst _, ,$*)) \
	    CORNER=$(word 2,$(subst _, ,$*)) OUT=$(FLAT_ECO_DIR) \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_ECO_DIR)/$*.log 2>&1; \
	tail -n 3 $(FLAT_ECO_DIR)/$*.log; \
	tail -n 1 $(FLAT_ECO_DIR)/$*.log | grep -q ' PASS$$' && touch $@

layout-check-eco: $(ECO_ORDER)/final.odb
	@openroad -threads 1 -no_splash -exit -python scripts/check_floorplan.py \
	    --level ot_order $(ECO_ORDER)/final.odb

own-checks-eco: layout-check-eco flat-timing-eco

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

eco-layout-ot_top: $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds $(ECO_TOP)/scan_shift/pass $(ECO_TOP)/design.json

signoff-eco-ot_top: eco-layout-ot_top eco-layout-ot_order
	@mkdir -p build/signoff
	@rm -f build/signoff/ot_top_eco.rc
	@$(SIGNOFF) run signoff/ot_top_eco.toml -j $(SIGNOFF_JOBS_ot_top) $(SIGNOFF_FLAGS) \
	    --out build/signoff/ot_top_eco; \
	echo $$? > build/signoff/ot_top_eco.rc
