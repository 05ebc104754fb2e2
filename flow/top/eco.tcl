# ---------------------------------------------------------------------------
# eco.tcl    One round of top repair on extracted parasitics
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl

set max_layer $::env(MAX_LAYER)
set round     $::env(ECO_ROUND)
set stage     eco_round$round

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

# The parasitics are read before the constraints. The SDC takes each port's
# reference register as the one nearest the mean clock arrival when it is
# read: with the stage's wire estimates in place of the routed parasitics,
# run S8 took a register 32 ps earlier at the slow corner than sign-off did,
# which reads the parasitics first, so that this repair saw port inputs
# 32 ps early (hold buffers that sign-off did not need, and a setup miss of
# 30.7 ps that the repair reported as met). In this order a trial on the S8
# final database with the slow corner alone loaded, as sign-off loads it,
# gave sign-off's worst setup and hold (-30.68 and -13.83 ps); with both
# corners loaded, as here, setup read 1.6 ps better.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_parasitics $::env(ECO_INPUT_SPEF)
source $::env(FLOW_DIR)/common/timing.tcl
free_scan_enable
clock_wire_estimate
report_stage ${stage}_before

# Figures of the round's input, which the loop compares from round to round.
# The score is the sum of the worst setup and hold slacks below zero, in ps,
# less one for each pin over its slew or capacitance limit.
proc violators {check} {
    utl::redirectStringBegin
    report_check_types $check -violators
    set text [utl::redirectStringEnd]
    return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}
set setup_wns Inf
set hold_wns  Inf
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup_wns [expr {min($setup_wns, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    set hold_wns  [expr {min($hold_wns, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
}
set slews [violators -max_slew]
set caps  [violators -max_capacitance]
set score [expr {min(0.0, $setup_wns) + min(0.0, $hold_wns) - $slews - $caps}]
set figures [open $reports/${stage}_figures.txt w]
puts $figures [format "round %d setup_wns %.1f hold_wns %.1f slew_pins %d cap_pins %d score %.1f" \
    $round $setup_wns $hold_wns $slews $caps $score]
close $figures
puts [exec cat $reports/${stage}_figures.txt]
if {$score >= 0.0 || $::env(ECO_MEASURE_ONLY)} {
    utl::info FLW 86 "round $round: input measured only"
    exit 0
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/reroute.tcl

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# Each partition's registers are to be clocked at the mean arrival of the
# top's registers: the pin's arrival plus the partition's own register mean
# from its clk pin (written with its views). The tree stage hangs the pins
# on placement-stage figures. In S13 the global-route trim then raised the
# top's mean, the routes shortened the feeds, and the view's clock tree
# paths overstate the bank's register mean by 7 ps, so that flat timing of
# the final databases found every partition's registers early, by 14 to
# 38 ps at the slow corner and 20 to 32 ps at the fast one. Flat timing
# takes its port reference from the mean over all registers, so the top's
# input ports then missed hold there (-7.1 ps at the fast corner) while the
# top's own timing met it. Buffers go between a partition's pin buffer and
# its pin, where the nets are short, so that no long extracted net loses its
# parasitics, while they lower the larger of the two corners' errors on the
# round's extracted arrivals. Later rounds add to the chain only where that
# still gains.
proc partition_register_mean {master corner} {
    foreach folder $::partition_views {
        set path $folder/${master}_${corner}_clock.txt
        if {![file exists $path]} continue
        if {![regexp {register_mean_ps ([-0-9.]+)} [exec cat $path] -> value]} {
            utl::error FLW 90 "no register mean in $path"
        }
        return $value
    }
    utl::error FLW 91 "no clock figures of $master at $corner in $::partition_views"
}

proc partition_clock_errors {inst} {
    sta::worst_slack_cmd max
    set name [$inst getName]
    set pin [sta::find_pin $name/clk]
    if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 92 "no pin $name/clk" }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set errors {}
    foreach corner [sta::scenes] {
        if {![dict exists $times clk $corner]} { utl::error FLW 93 "no clk arrival at $name/clk ($corner)" }
        set arrival [expr {[dict get $times clk $corner] * 1e12}]
        set mean [partition_register_mean [[$inst getMaster] getName] $corner]
        dict set errors $corner [expr {$arrival + $mean - [mean_clock_arrival clk $corner]}]
    }
    return $errors
}

proc worst_error {errors} {
    set worst 0.0
    dict for {corner error} $errors { set worst [expr {max($worst, abs($error))}] }
    return $worst
}

# A chain of buffers between a partition's pin and its net, each on a net
# of its own, placed at the pin buffer. A net never takes its driver's name,
# since Verilog keeps both in one name space.
proc insert_clock_chain {inst masters tag} {
    set block [ord::get_db_block]
    set term  [$inst findITerm clk]
    lassign [[$block findInst [$inst getName]_clock_drive] getLocation] x y
    set buffers {}
    foreach master $masters {
        set name [$inst getName]_clock_${tag}_[expr {[llength $buffers] + 1}]
        set source [$term getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $term disconnect
        $term connect $output
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        lappend buffers $buffer
    }
    return $buffers
}

proc remove_clock_chain {inst buffers} {
    if {![llength $buffers]} return
    set term [$inst findITerm clk]
    set source [[[lindex $buffers 0] findITerm A] getNet]
    $term disconnect
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    $term connect $source
}

# The chain is chosen by trial ahead of the incremental global route, one
# buffer at a time from a few sizes and thresholds, since a buffer's delay
# grows from the fast to the slow corner by another factor than the top's
# tree does: a BUFx2 (RVT) took 38 ps at the slow corner and 18 at the fast
# one, while the top's mean is 1.74 times longer at the slow one.
set partition_delay_masters {
    BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
    BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
}

proc plan_partition_pins {} {
    set plan {}
    set start [clock seconds]
    set report [open $::reports/${::stage}_partition_clocks.rpt w]
    puts $report "partition clock pins: register mean of each partition against the top registers' mean, ps"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni {ot_bank ot_order}} continue
        set before [partition_clock_errors $inst]
        set errors $before
        set chosen {}
        while {[llength $chosen] < 4} {
            set best {}
            foreach master $::partition_delay_masters {
                set trial [concat $chosen $master]
                set buffers [insert_clock_chain $inst $trial trial]
                set trial_errors [partition_clock_errors $inst]
                remove_clock_chain $inst $buffers
                if {$best eq "" || [worst_error $trial_errors] < [worst_error [lindex $best 1]]} {
                    set best [list $master $trial_errors]
                }
            }
            if {[worst_error [lindex $best 1]] >= [worst_error $errors]} break
            lappend chosen [lindex $best 0]
            set errors [lindex $best 1]
        }
        dict set plan [$inst getName] $chosen
        set line [format "%-8s %d added" [$inst getName] [llength $chosen]]
        dict for {corner error} $before {
            append line [format "  %s %6.1f to %6.1f" $corner $error [dict get $errors $corner]]
        }
        puts $report "$line  [join $chosen { }]"
    }
    puts $report "chosen in [expr {[clock seconds] - $start}] s"
    close $report
    puts [exec cat $::reports/${::stage}_partition_clocks.rpt]
    return $plan
}

set partition_plan [plan_partition_pins]

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
global_route -start_incremental
dict for {name masters} $partition_plan {
    insert_clock_chain [$block findInst $name] $masters eco_r$round
}

# Slews over the limit on extracted wires: the first top sign-off found 213
# pins over 150 ps at SS, partition inputs among them. A failed repair is
# reported and the stage goes on, since its edits are rerouted below.
# A net longer than 70 um is buffered as well: in run S8 nets of 95 to
# 135 um between the repairs' buffers reached 200 to 255 ps at SS once
# routed around the partitions. The repair sizes its new buffers on
# wire-load figures, since a routed net has no estimate, and in S8 left
# BUFx2 cells driving 60 to 90 um of wire (up to 190 ps at SS), so the
# buffers below BUFx4f are kept from it here. (Swapping them afterwards by
# odb stopped the timer on GRT-0703, since the incremental global route
# still held the old pin positions.)
set small_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_*}]
set_dont_use $small_buffers
if {[catch {repair_design -max_wire_length 70} message]} {
    utl::warn FLW 67 "repair_design stopped: $message"
}
unset_dont_use $small_buffers


# Setup is repaired by sizing, threshold swaps and buffer removal. In S8
# the update and response inputs fed both port registers, whose clocks are
# late, and the clock gates of the port blocks, whose clocks come 190 ps
# before theirs; the hold buffers sat ahead of the split and cost the gates
# 30 ps of setup. Removing them lets the hold repair below put its buffers
# at the loads that need them. (Taking them out with remove_buffers, outside
# the repair, stopped the timer on GRT-0703: the incremental global route
# still held the merged nets' old pins.)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10

# ---------------------------------------------------------------------------
# Legalization of new and resized cells
# ---------------------------------------------------------------------------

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
source $::env(FLOW_DIR)/top/legalize.tcl
source $::env(FLOW_DIR)/top/spread.tcl
move_off_partitions
spread_changed_cells $changed
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Nets on every added, resized or moved cell, and on every cell within 1 um
# of one, lose their wires. With only the changed cells' own nets rerouted,
# the router stopped on DRT-1231 at an untouched register beside a new hold
# buffer (a trial on the bank's routed database, 247 buffers); with the
# neighbours' nets as well, the same trial routed to no marker.
# Cells whose pins changed nets count too, so that a net merged by a
# removed buffer is routed again
set anchors [changed_cells $block before]
# A partition whose pins changed nets has not moved, and the nets that
# changed are on the new or reconnected cells beside it. As an anchor it
# would add every net of its pins and of the cells along its outline.
set anchors [lmap inst $anchors { if {[[$inst getMaster] isBlock]} continue; set inst }]
set removed 0
foreach name [array names before] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set moved [llength $anchors]
set touched [neighbour_nets $block $anchors 1.0]
utl::info FLW 60 "eco: [llength $changed] cells added or resized, $removed removed, $moved added, resized, moved or reconnected, [dict size $touched] nets to reroute"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

proc overflow_of {text} {
    if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $text -> overflow]} {
        utl::error FLW 61 "no overflow total in the global route"
    }
    return $overflow
}

# The top's incremental route stopped on GRT-0228 and GRT-0229 at the global
# route stage, and in run S8 it left an overflow of 1, since it routes only
# the changed nets around the others. Either falls back to a full global
# route, whose overflow must then be nil.
utl::redirectStringBegin
set failed [catch {global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt \
    -allow_congestion -verbose} message]
set text [utl::redirectStringEnd]
puts $text
if {!$failed && [overflow_of $text]} {
    set failed 1
    set message "overflow [overflow_of $text]"
}
# The fallback drops the 25% layer adjustment: in S8 the rerouted nets kept
# one overflow on M3 at a gcell beside a partition's pins, where the
# adjustment left a capacity of 1 (GRT-0704), and the detailed router works
# on the real tracks.
if {$failed} {
    utl::warn FLW 64 "incremental global route failed ($message), routing globally in full"
    set_global_routing_layer_adjustment M2-$max_layer 0
    utl::redirectStringBegin
    global_route -congestion_report_file $reports/${stage}_congestion.rpt -allow_congestion -verbose
    set text [utl::redirectStringEnd]
    puts $text
}
set overflow [overflow_of $text]
if {$overflow} { utl::error FLW 62 "global route overflow $overflow after the repair" }

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set rerouted [dict size $touched]

# Should the partial reroute still stop on DRT-1231 (a pin without access
# point), every wire is routed again
if {[catch {detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
    utl::warn FLW 65 "partial detailed route failed ($message), routing every net again"
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr rerouted
    }
    detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1
}

# The routed database is kept before the markers are worked on: in run S9
# a Tcl error after the repair's 44-minute route lost it.
write_db $build/${stage}_routed.odb

# Markers in a router report: {type sources layer x0 y0 x1 y1}, in um
proc read_markers {file} {
    set found {}
    # The router writes the report, empty when clean, at the end of every run
    if {![file exists $file]} { utl::error FLW 84 "no router report $file" }
    set text [exec cat $file]
    foreach {all type srcs x0 y0 x1 y1 layer} [regexp -all -inline -line \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        lappend found [list $type $srcs $layer $x0 $y0 $x1 $y1]
    }
    if {[llength $found] != [regexp -all -line {^\s*violation type:} $text]} {
        utl::error FLW 82 "unparsed markers in $file"
    }
    return $found
}

# Markers left after the partial reroute are routed again, up to twice. A
# marker against a partition gets a blockage over its gap, 0.1 um wider on
# each side, while the nets at it lose their wires: in S8 the router kept
# one M2 spacing marker between a rerouted net and u_bank2's obstruction for
# its last 33 passes, in the 1.08 um strip that the partition's abstract
# leaves free along its edge. The blockages are removed once routed.
proc reroute_markers {} {
    global block reports drc_report markers blockages stage
    set dbu [$block getDbUnitsPerMicron]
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
            # Cells within 1 um of the marker
            set reach [expr {$dbu}]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} continue
                set bb [$inst getBBox]
                if {[$bb xMax] < [lindex $box 0] - $reach || [$bb xMin] > [lindex $box 2] + $reach} continue
                if {[$bb yMax] < [lindex $box 1] - $reach || [$bb yMin] > [lindex $box 3] + $reach} continue
                lappend anchors $inst
            }
        }
        if {[llength $anchors]} {
            dict for {name net} [neighbour_nets $block $anchors 0] { dict set nets $name $net }
        }
        dict for {name net} $nets {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        utl::info FLW 83 "reroute $retry: [llength $markers] markers, [llength $blockages] blockages, [dict size $nets] nets rerouted"
        set drc_report $reports/${stage}_drc_retry$retry.rpt
        detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
        foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
        set blockages {}
        set markers [read_markers $drc_report]
    }
}

# A failure here is reported with its trace, and the markers of the last
# report stand
set drc_report $reports/${stage}_drc.rpt
set markers [read_markers $drc_report]
set blockages {}
if {[catch reroute_markers message]} {
    utl::warn FLW 85 "marker reroute failed: $message\n$::errorInfo"
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    set markers [read_markers $drc_report]
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set markers [llength $markers]
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

set summary [open $reports/${stage}_checks.rpt w]
puts $summary [format "%-20s %d" cells_changed [llength $changed]]
puts $summary [format "%-20s %d" nets_rerouted $rerouted]
puts $summary [format "%-20s %d" cells_removed $removed]
puts $summary [format "%-20s %d" router_markers $markers]
puts $summary [format "%-20s %d" antenna_violations $antennas]
puts $summary [format "%-20s %d" unrouted_nets $unrouted]
close $summary
puts [exec cat $reports/${stage}_checks.rpt]

if {$unrouted} { utl::error FLW 63 "$unrouted nets have no wire" }
if {$markers} { utl::error FLW 66 "$markers router markers after the repair" }

# The next round reads this database and its extraction
write_db $build/$stage.odb
read_extracted $build/$stage.spef
