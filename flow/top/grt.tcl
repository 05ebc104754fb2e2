# ---------------------------------------------------------------------------
# grt.tcl    Top global route, repair and a second route
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl

# The clock tree is trimmed on a global route in a session of its own. In
# this session, the repair after the trim stopped on EST-0104, with or
# without a full route between them.
if {[catch {exec openroad -threads $threads -no_init -no_splash -exit \
        $::env(FLOW_DIR)/top/grt_trim.tcl >@ stdout 2>@ stderr} message]} {
    utl::error FLW 37 "clock tree trim failed: $message"
}
read_stage grt_trim

set max_layer    $::env(MAX_LAYER)
set setup_margin $::env(SETUP_MARGIN)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# Overflow is allowed here so that the run ends with its congestion report
# and its count. The stage then fails on any overflow.
proc route_overflow {log} {
    set text [utl::redirectStringEnd]
    puts $text
    set file [open $log w]
    puts $file $text
    close $file
    if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $text -> total]} {
        utl::error FLW 30 "no overflow total in $log"
    }
    return $total
}

utl::redirectStringBegin
global_route -congestion_report_file $reports/grt_congestion.rpt \
    -congestion_iterations 50 -allow_congestion -verbose
set overflow [route_overflow $reports/grt_route.log]

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage grt_before_repair

# Repair runs on that route's parasitics, and the design is then routed
# again in full. In incremental mode, repair_timing stopped twice on the top
# with an edge usage of 65535 (GRT-0228, GRT-0229). Hold is repaired here
# too since S13, whose trimmed tree left 27 ps to repair at the fast corner.
# Before the trim, with 129 ps at the north port registers, the repair of
# 1,144 endpoints had not ended after 50 minutes.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
source $::env(FLOW_DIR)/top/legalize.tcl
source $::env(FLOW_DIR)/top/spread.tcl
move_off_partitions
spread_changed_cells [buffers_in_full_bins]
detailed_placement
check_placement -verbose
utl::redirectStringBegin
global_route -congestion_report_file $reports/grt_incremental_congestion.rpt \
    -congestion_iterations 50 -allow_congestion -verbose
set overflow [route_overflow $reports/grt_incremental.log]

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit has no antenna rules and no diode, so any finding stops the run
set antennas [check_antennas -report_file $reports/grt_antennas.rpt]
if {$antennas} { utl::error FLW 31 "$antennas antenna violations after global route" }

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage grt
set summary [open $reports/grt_timing.rpt a]
puts $summary [format "%-8s %d" overflow $overflow]
close $summary

if {$overflow} {
    write_db $build/grt_overflow.odb
    utl::error FLW 32 "global route overflow $overflow: see $reports/grt_congestion.rpt"
}
write_db $build/grt.odb
