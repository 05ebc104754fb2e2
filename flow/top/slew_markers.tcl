# ---------------------------------------------------------------------------
# slew_markers.tcl    Top: router markers left by the slew step
# ---------------------------------------------------------------------------

# The slew step (slew.tcl) routes again only the nets of its new buffers.
# In S22 its route kept 538 markers from its fifth pass to its sixtieth,
# where a new wire met the wires of nets that were not routed again. This
# step takes the slew step's routed database. In its first retry every
# signal net loses its wire and is routed again on the global route's
# guides, as in the route stage, clock nets only where a marker names them.
# In S22 the nets at each marker and on every cell within 1 um of it
# (9,402 nets) took 41 passes and 2 h 32 min to reach one marker, which
# stayed from pass 37 on, between M3 wires and the supply straps in the
# buffer cluster south of u_bank2 (x 174 um, y 33 um); the route stage
# routed every net of the same placement, less ten buffers, to no marker
# in an hour. A second retry routes again the nets at each marker left and
# on every cell within 1 um of it, as after a repair round
# (flow/top/eco.tcl, reroute_markers). The result is judged as the slew
# step judges its own: it is kept only with no marker, fewer pins over the
# slew limit and no new timing miss.

source $::env(FLOW_DIR)/backend/setup.tcl

set max_layer $::env(MAX_LAYER)
set stage     eco_slew

# The slew step's input figures, from its report
set summary_in [exec cat $reports/${stage}.rpt]
if {![regexp -line {^input\s+setup_wns (\S+) hold_wns (\S+) slew_pins (\d+)$} $summary_in -> \
        setup_in hold_in pins_in]} {
    utl::error FLW 110 "no input figures in $reports/${stage}.rpt"
}

read_db $build/${stage}_routed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/backend/reroute.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Markers in a router report: {type sources layer x0 y0 x1 y1}, in um
proc read_markers {file} {
    if {![file exists $file]} { utl::error FLW 111 "no router report $file" }
    set text [exec cat $file]
    set found {}
    foreach {all type srcs x0 y0 x1 y1 layer} [regexp -all -inline -line \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        lappend found [list $type $srcs $layer $x0 $y0 $x1 $y1]
    }
    if {[llength $found] != [regexp -all -line {^\s*violation type:} $text]} {
        utl::error FLW 112 "unparsed markers in $file"
    }
    return $found
}

# A marker against a partition gets a blockage over its gap, 0.1 um wider
# on each side, while the nets at it are routed again; the blockages are
# removed once routed.
set markers [read_markers $reports/${stage}_drc.rpt]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/${stage}_markers.rpt w]
puts $summary [format "%-20s %d" markers_in [llength $markers]]
for {set retry 1} {$retry <= 2 && [llength $markers]} {incr retry} {
    set blockages {}
    set nets [dict create]
    set anchors {}
    foreach marker $markers {
        lassign $marker type srcs layer x0 y0 x1 y1
        set box [lmap v [list [expr {$x0 - 0.1}] [expr {$y0 - 0.1}] [expr {$x1 + 0.1}] [expr {$y1 + 0.1}]] {
            expr {int(round($v * $dbu))}
        }]
        foreach src $srcs {
            if {[regexp {^inst:(.+)$} $src -> name]} {
                set inst [$block findInst $name]
                if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                    set tech_layer [[ord::get_db_tech] findLayer $layer]
                    lappend blockages [odb::dbObstruction_create $block $tech_layer {*}$box]
                } elseif {$inst ne "NULL"} {
                    lappend anchors $inst
                }
            } elseif {[regexp {^net:(.+)$} $src -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL"} { dict set nets $name $net }
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set bb [$inst getBBox]
            if {[$bb xMax] < [lindex $box 0] - $dbu || [$bb xMin] > [lindex $box 2] + $dbu} continue
            if {[$bb yMax] < [lindex $box 1] - $dbu || [$bb yMin] > [lindex $box 3] + $dbu} continue
            lappend anchors $inst
        }
    }
    if {$retry == 1} {
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    } elseif {[llength $anchors]} {
        dict for {name net} [neighbour_nets $block $anchors 0] { dict set nets $name $net }
    }
    set rerouted 0
    dict for {name net} $nets {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    utl::info FLW 113 "slew markers $retry: [llength $markers] markers, [llength $blockages] blockages, $rerouted nets rerouted"
    set report $reports/${stage}_drc_retry$retry.rpt
    detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    set markers [read_markers $report]
    puts $summary [format "%-20s %d nets rerouted, %d markers left" "retry $retry" $rerouted [llength $markers]]
    flush $summary
}
write_db $build/${stage}_markers_routed.odb

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set antennas [check_antennas -report_file $reports/${stage}_markers_antennas.rpt]
puts $summary [format "%-20s %d" router_markers [llength $markers]]
puts $summary [format "%-20s %d" antenna_violations $antennas]
puts $summary [format "%-20s %d" unrouted_nets $unrouted]
if {[llength $markers] || $unrouted} {
    close $summary
    utl::error FLW 114 "slew markers: [llength $markers] markers, $unrouted unrouted nets"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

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
    if {[llength $pins] != $lines} { utl::error FLW 115 "unparsed line in the slew report" }
    return [lsort -unique $pins]
}

read_extracted $build/${stage}.spef
source $::env(FLOW_DIR)/common/timing.tcl
free_scan_enable
clock_wire_estimate
report_stage ${stage}_markers
set setup Inf
set hold  Inf
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    set hold  [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
}
set pins [violating_pins]
puts $summary [format "%-8s setup_wns %.1f hold_wns %.1f slew_pins %d" output $setup $hold [llength $pins]]
set kept input
if {[llength $pins] < $pins_in && $setup >= min(0.0, $setup_in) && $hold >= min(0.0, $hold_in)} {
    set kept output
}
puts $summary "kept: $kept"
close $summary
