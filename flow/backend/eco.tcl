# ---------------------------------------------------------------------------
# eco.tcl    Timing repair on extracted parasitics after detailed route
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl
read_stage route

set block     [ord::get_db_block]
set max_layer $::env(MAX_LAYER)

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

read_parasitics $build/route.spef
report_stage eco_before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/reroute.tcl
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_route -start_incremental

# Every switching input gets a buffer ahead of its logic. The scan inputs
# are connected only by the scan stage, after placement has buffered the
# ports, and once the chains were restitched at the tree stage the bank's
# scan_in[2] reached its first flop with no buffer between (S12 sign-off);
# before, a hold buffer had stood there by chance. The buffer stands beside
# its loads: set beside the pin, among the clock, reset and scan pins, it
# left the bank's reroute 97 markers there.
set port_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND CLOCK}} continue
    if {[$port getName] in {clk}} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach term [$net getITerms] {
        if {![string match BUF* [[[$term getInst] getMaster] getName]]} { lappend sinks $term }
    }
    if {![llength $sinks]} continue
    set name [string map {[ _ ] _} [$port getName]]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$name]
    set out    [odb::dbNet_create $block port_buffer_${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach term $sinks {
        $term disconnect
        $term connect $out
    }
    set sx 0
    set sy 0
    foreach term $sinks {
        lassign [$term getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    $buffer setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
    utl::info FLW 67 "port buffer on [$port getName], [llength $sinks] sinks"
}
global_connect

# Setup is mended by sizing and threshold swaps alone. Buffering on a routed
# net stops the resizer (RSZ-0074), and removed buffers and swapped pins
# would leave changed nets that no new or resized cell points to.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10

# ---------------------------------------------------------------------------
# Legalization of new and resized cells
# ---------------------------------------------------------------------------

# Every other cell is locked, so that only the repair's own cells move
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
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set anchors [changed_cells $block before]
set touched [neighbour_nets $block $anchors 1.0]
utl::info FLW 60 "eco: [llength $changed] cells added or resized, [llength $anchors] added, resized, moved or reconnected, [dict size $touched] nets to reroute"

utl::redirectStringBegin
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt \
    -allow_congestion -verbose
set text [utl::redirectStringEnd]
puts $text
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $text -> overflow]} {
    utl::error FLW 61 "no overflow total in the incremental global route"
}
if {$overflow} { utl::error FLW 62 "incremental global route overflow $overflow" }

# Only the nets on changed cells and on cells within 1 um of them are routed
# again, as at the top. In S11 the full reroute that stood here took 70
# minutes for 46 changed cells of the ordering partition. The router can stop
# on DRT-1231 (a pin without access point) at a cell that was not touched:
# in S12 the bank's did so at the scan enable pin of a flop on a neighbour's
# scan_en net. The nets of that cell and of the cells beside it then lose
# their wires too, up to three times. Should it still fail or leave a marker,
# every wire is routed again.
proc marker_count {file} {
    if {![file exists $file]} { utl::error FLW 84 "no router report $file" }
    return [regexp -all -line {^\s*violation type:} [exec cat $file]]
}
# A level can be routed in full at once. The ordering partition's partial
# reroute stopped on DRT-1231 twice in S12, at D and SI pins of untouched
# flops, and the full reroute in the same session then kept 442 markers
# through 64 passes, against none when routed in full from the start (S11).
set failed 1
set message "full reroute set for this level"
if {$::env(ECO_REROUTE) eq "full"} { set attempt 4 } else { set attempt 1 }
for {} {$attempt <= 3 && $failed} {incr attempt} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
    set text [utl::redirectStringEnd]
    puts $text
    if {!$failed} {
        if {[marker_count $reports/eco_drc.rpt]} {
            set failed 1
            set message "[marker_count $reports/eco_drc.rpt] markers"
        }
        break
    }
    if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $text -> name]
        || [set inst [$block findInst $name]] eq "NULL"} break
    set extra [neighbour_nets $block [list $inst] 1.0]
    utl::info FLW 68 "partial route $attempt stopped at [$inst getName], [dict size $extra] nets beside it added"
    set touched [dict merge $touched $extra]
}
set rerouted [dict size $touched]
if {$failed} {
    utl::warn FLW 65 "routing every net again: $message"
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr rerouted
    }
    detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set markers [marker_count $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

set summary [open $reports/eco_checks.rpt w]
puts $summary [format "%-20s %d" port_buffers $port_buffers]
puts $summary [format "%-20s %d" cells_changed [llength $changed]]
puts $summary [format "%-20s %d" nets_rerouted $rerouted]
puts $summary [format "%-20s %d" router_markers $markers]
puts $summary [format "%-20s %d" antenna_violations $antennas]
puts $summary [format "%-20s %d" unrouted_nets $unrouted]
close $summary
puts [exec cat $reports/eco_checks.rpt]

write_db $build/eco.odb
if {$unrouted} { utl::error FLW 63 "$unrouted nets have no wire" }
