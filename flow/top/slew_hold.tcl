# ---------------------------------------------------------------------------
# slew_hold.tcl    Top: hold repair on the slew step's routed output
# ---------------------------------------------------------------------------

# The slew step (slew.tcl) keeps its output only when it has fewer pins over
# the slew limit and no new setup or hold miss. In S27 its output had no pin
# over the limit (26 at its input) and setup +13.5 ps, but one shift path,
# u_wb_merge.u_port.out_valid to out_data[117]/SI, missed hold at FF by
# 1.4 ps, so the step kept its input and the threshold swaps left 21 pins
# over the limit. This step takes such an output: it repairs hold on the
# output's extracted parasitics, up to the hold slack that the slew step's
# input had (at most the repair rounds' margin), so that only endpoints
# that the step made worse than its input's worst are repaired. It then
# legalizes the new cells as a repair round does, routes the nets around
# them again, and judges the result by the slew step's rule against the
# slew step's input. It fails on any router marker or unrouted net, and the
# loop then keeps the slew step's choice.

source $::env(FLOW_DIR)/backend/setup.tcl
source $::env(FLOW_DIR)/backend/reroute.tcl

set max_layer $::env(MAX_LAYER)
set stage     eco_slew_hold

# The slew step's input figures, from its report
set slew_report [exec cat $::env(ECO_SLEW_REPORT)]
if {![regexp -line {^input\s+setup_wns ([-\d.]+) hold_wns ([-\d.]+) slew_pins (\d+)\s*$} $slew_report \
        -> setup_ref hold_ref pins_ref]} {
    utl::error FLW 118 "no input figures in $::env(ECO_SLEW_REPORT)"
}

# Parasitics ahead of the constraints, as in a repair round
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_parasitics $::env(ECO_INPUT_SPEF)
source $::env(FLOW_DIR)/common/timing.tcl
free_scan_enable
clock_wire_estimate
report_stage ${stage}_before

# As in slew.tcl and slew_markers.tcl
proc violating_pins {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -no_line_splits
    set text [utl::redirectStringEnd]
    set pins {}
    set lines 0
    foreach line [split $text "\n"] {
        if {![regexp {\(VIOLATED\)\s*$} $line]} continue
        incr lines
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != $lines} { utl::error FLW 119 "unparsed line in the slew report" }
    return [lsort -unique $pins]
}

proc figures {tag} {
    set setup Inf
    set hold  Inf
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
        set hold  [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    set pins [violating_pins]
    set line [format "%-8s setup_wns %.1f hold_wns %.1f slew_pins %d" $tag $setup $hold [llength $pins]]
    puts $::summary $line
    flush $::summary
    puts $line
    return [list $setup $hold [llength $pins]]
}

set summary [open $reports/${stage}.rpt w]
puts $summary [format "%-8s setup_wns %.1f hold_wns %.1f slew_pins %d" reference $setup_ref $hold_ref $pins_ref]
lassign [figures input] setup_in hold_in pins_in

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

set margin [expr {min(double($::env(ECO_HOLD_MARGIN)), max(0.0, $hold_ref))}]
puts $summary [format "%-8s hold margin %.1f ps" repair $margin]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
global_route -start_incremental
repair_timing -hold -hold_margin $margin -max_buffer_percent 1

# Legalization of new and resized cells, as in a repair round
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts $summary [format "%-20s %d" cells_changed [llength $changed]]
foreach inst $changed {
    puts $summary [format "cell     %-24s %s" [$inst getName] [[$inst getMaster] getName]]
}
if {![llength $changed]} {
    close $summary
    utl::error FLW 120 "slew hold: the repair changed no cell"
}
source $::env(FLOW_DIR)/top/legalize.tcl
source $::env(FLOW_DIR)/top/spread.tcl
move_off_partitions
spread_changed_cells $changed
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Nets on every changed cell and on every cell within 1 um of one
set anchors [changed_cells $block before]
set anchors [lmap inst $anchors { if {[[$inst getMaster] isBlock]} continue; set inst }]
set touched [neighbour_nets $block $anchors 1.0]
utl::info FLW 121 "slew hold: [llength $changed] cells added or resized, [llength $anchors] anchors, [dict size $touched] nets to reroute"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

utl::redirectStringBegin
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt \
    -allow_congestion -verbose
set text [utl::redirectStringEnd]
puts $text
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $text -> overflow]} {
    utl::error FLW 122 "no overflow total in the global route"
}
if {$overflow} { utl::error FLW 123 "global route overflow $overflow" }

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $build/${stage}_routed.odb

if {![file exists $reports/${stage}_drc.rpt]} { utl::error FLW 124 "no router report" }
set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/${stage}_drc.rpt]]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts $summary [format "%-20s %d" nets_rerouted [dict size $touched]]
puts $summary [format "%-20s %d" router_markers $markers]
puts $summary [format "%-20s %d" antenna_violations $antennas]
puts $summary [format "%-20s %d" unrouted_nets $unrouted]
if {$markers || $unrouted} {
    close $summary
    utl::error FLW 125 "slew hold: $markers markers, $unrouted unrouted nets"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# Parasitics ahead of the constraints again, as for the input
read_extracted $build/${stage}.spef
source $::env(FLOW_DIR)/common/timing.tcl
free_scan_enable
clock_wire_estimate
report_stage $stage
lassign [figures output] setup_out hold_out pins_out
set kept input
if {$pins_out < $pins_ref && $setup_out >= min(0.0, $setup_ref) && $hold_out >= min(0.0, $hold_ref)} {
    set kept output
}
puts $summary "kept: $kept"
close $summary
