# ---------------------------------------------------------------------------
# top_views.tcl    Top timing view of one hand-off revision
# ---------------------------------------------------------------------------

# Views are written without the port driver, on the partition views of the
# revision. One corner is loaded in each session.
set ::timing_view 1

# The top's SDC sets the port driver without looking at ::timing_view, and
# write_timing_model would add the driver's delay to every arc of the model.
# The command is therefore ignored while the constraints are read.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}

source $::env(FLOW_DIR)/backend/setup.tcl
read_stage final

rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell

# Partition views in use
foreach library [get_libs {ot_bank_* ot_order_*}] {
    puts "partition view [get_property $library filename]"
}

set views $::env(VIEWS)
file mkdir $views

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# The final stage's parasitics, and scan_en free as for the partitions
set corner [lindex $corners 0]
read_parasitics $build/final.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
