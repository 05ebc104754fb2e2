# ---------------------------------------------------------------------------
# netlist.tcl    Patched netlist linked for the cone copy
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [kit_sram_lefs]] { read_lef $lef }
read_verilog $build/1_synth.v
link_design $design

write_db $build/patched.odb
