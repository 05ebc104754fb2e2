# ---------------------------------------------------------------------------
# eco.tcl    Top repair on extracted parasitics after detailed route
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl
# The back-end setup sets 4 threads; the repair and its reroute run at the
# count that the flow gives for the top
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

set max_layer $::env(MAX_LAYER)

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
read_db $build/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_parasitics $build/route.spef
source $::env(FLOW_DIR)/common/timing.tcl
free_scan_enable
clock_wire_estimate
report_stage eco_before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Each cell's master, location and the nets on its pins
proc pin_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend nets [[$term getMTerm] getName]=[$net getName]
    }
    return $nets
}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
global_route -start_incremental

# Clock leaves that reach registers far from their driver get a buffer at
# each far group's centre. At the rebuilt top's global route, leaves of the
# g_stage[3] clocks reached registers 60 to 80 um from their buffer and the
# register clock pins saw up to 197 ps of slew at TT, against sign-off's
# 60 ps for this kit; with a BUFx6f at each group of registers more than
# 25 um away, no register clock pin was over 45 ps on placement estimates.
proc repair_clock_leaves {limit_um group_um master_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    set reach [expr {$group_um * $dbu}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 70 "no master $master_name" }
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict set nets [$net getName] $net
    }
    set added 0
    set moved_sinks 0
    dict for {name net} $nets {
        set driver NULL
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            lappend sinks $iterm
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
        lassign [$driver getAvgXY] ok dx dy
        if {!$ok} continue
        set far {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            if {abs($x - $dx) + abs($y - $dy) > $limit} { lappend far [list $iterm $x $y] }
        }
        # Greedy groups: the farthest sink left and every far sink near it
        while {[llength $far]} {
            set far [lsort -integer -decreasing -command [list apply {{dx dy a b} {
                set da [expr {abs([lindex $a 1]-$dx)+abs([lindex $a 2]-$dy)}]
                set db [expr {abs([lindex $b 1]-$dx)+abs([lindex $b 2]-$dy)}]
                expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
            }} $dx $dy] $far]
            set seed [lindex $far end]
            set group {}
            set rest {}
            foreach item $far {
                if {abs([lindex $item 1]-[lindex $seed 1]) + abs([lindex $item 2]-[lindex $seed 2]) <= $reach} {
                    lappend group $item
                } else {
                    lappend rest $item
                }
            }
            set far $rest
            set sx 0; set sy 0
            foreach item $group { set sx [expr {$sx + [lindex $item 1]}]; set sy [expr {$sy + [lindex $item 2]}] }
            set cx [expr {int($sx / [llength $group])}]
            set cy [expr {int($sy / [llength $group])}]
            set index 0
            while {[$block findInst clock_leaf_repeater_$index] ne "NULL"} { incr index }
            set inst [odb::dbInst_create $block $master clock_leaf_repeater_$index]
            set leaf [odb::dbNet_create $block clock_leaf_repeater_${index}_out]
            $leaf setSigType CLOCK
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL"} { $leaf setNonDefaultRule $rule }
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} { $term connect $net } else { $term connect $leaf }
            }
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $leaf
                incr moved_sinks
            }
            incr added
            utl::info FLW 71 "clock leaf [$net getName]: [llength $group] sinks moved to clock_leaf_repeater_$index at [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] um"
        }
    }
    utl::info FLW 72 "clock leaves: $added repeaters, $moved_sinks sinks moved, [dict size $nets] leaf nets read"
    return $added
}

set clock_repeaters [repair_clock_leaves 25 20 BUFx6f_ASAP7_75t_R]

# Registers on port paths: the endpoints of paths from data inputs and the
# startpoints of paths to outputs
proc port_registers {} {
    set regs [dict create]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk pclk}} { lappend inputs $port }
    }
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$end pin]
        if {![$pin is_top_level_port]} { dict set regs [get_full_name [$pin instance]] 1 }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        set pin [get_property $end startpoint]
        if {![$pin is_top_level_port]} { dict set regs [get_full_name [$pin instance]] 1 }
    }
    return $regs
}

# Port registers whose clock arrives more than early_ps before the mean of
# all registers at the slow corner get a delay buffer in front of them, one
# for each clock net that they share. Sign-off allows port registers 62.5 ps
# from the mean; in run S8 the gated branches of u_cpl_port and
# u_rsp_merge.u_port reached their registers 65 to 71 ps early.
proc delay_early_port_registers {clock corner early_ps master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 73 "no master $master_name" }
    set mean  [mean_clock_arrival $clock $corner]
    set ports [port_registers]
    set all   [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} { utl::error FLW 74 "no register latencies for $clock" }
    set groups [dict create]
    set ranked 0
    dict for {pin corners} [dict get $all $clock] {
        if {![dict exists $ports [get_full_name [$pin instance]]]} continue
        if {![dict exists $corners $corner]} { utl::error FLW 75 "no $corner latency at [get_full_name $pin]" }
        incr ranked
        set offset [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
        if {$offset >= -$early_ps} continue
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [[$iterm getNet] getName] [list $iterm $offset]
    }
    set added 0
    dict for {name members} $groups {
        set net [$block findNet $name]
        set sx 0; set sy 0
        foreach member $members {
            lassign [[lindex $member 0] getAvgXY] ok x y
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
        }
        set index 0
        while {[$block findInst port_clock_delay_$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $master port_clock_delay_$index]
        set out  [odb::dbNet_create $block port_clock_delay_${index}_out]
        $out setSigType CLOCK
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} { $out setNonDefaultRule $rule }
        $inst setLocation [expr {int($sx / [llength $members])}] [expr {int($sy / [llength $members])}]
        $inst setPlacementStatus PLACED
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { $term connect $net } else { $term connect $out }
        }
        set worst 0
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $out
            set worst [expr {min($worst, [lindex $member 1])}]
        }
        incr added
        utl::info FLW 76 "port registers on $name: [llength $members] moved behind port_clock_delay_$index, the earliest [format %.1f $worst] ps from the mean"
    }
    utl::info FLW 77 "port registers: $ranked read at $corner, $added delay buffers, mean [format %.1f $mean] ps"
    return $added
}

set port_delays [delay_early_port_registers clk slow 50 BUFx2_ASAP7_75t_R]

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
move_off_partitions
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Nets on every cell within reach_um of an anchor cell, anchors included
proc neighbour_nets {block anchors reach_um} {
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {int($reach_um * $dbu)}]
    set cell  [expr {5 * $dbu}]
    set grid  [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set bb [$inst getBBox]
        for {set gx [expr {[$bb xMin] / $cell}]} {$gx <= [$bb xMax] / $cell} {incr gx} {
            for {set gy [expr {[$bb yMin] / $cell}]} {$gy <= [$bb yMax] / $cell} {incr gy} {
                dict lappend grid $gx,$gy $inst
            }
        }
    }
    set near [dict create]
    foreach anchor $anchors {
        set ab [$anchor getBBox]
        set x0 [expr {[$ab xMin] - $reach}]
        set x1 [expr {[$ab xMax] + $reach}]
        set y0 [expr {[$ab yMin] - $reach}]
        set y1 [expr {[$ab yMax] + $reach}]
        for {set gx [expr {$x0 / $cell}]} {$gx <= $x1 / $cell} {incr gx} {
            for {set gy [expr {$y0 / $cell}]} {$gy <= $y1 / $cell} {incr gy} {
                if {![dict exists $grid $gx,$gy]} continue
                foreach inst [dict get $grid $gx,$gy] {
                    set bb [$inst getBBox]
                    if {[$bb xMax] < $x0 || [$bb xMin] > $x1 || [$bb yMax] < $y0 || [$bb yMin] > $y1} continue
                    dict set near [$inst getName] $inst
                }
            }
        }
    }
    set nets [dict create]
    dict for {name inst} $near {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Nets on every added, resized or moved cell, and on every cell within 1 um
# of one, lose their wires. With only the changed cells' own nets rerouted,
# the router stopped on DRT-1231 at an untouched register beside a new hold
# buffer (a trial on the bank's routed database, 247 buffers); with the
# neighbours' nets as well, the same trial routed to no marker.
# Cells whose pins changed nets count too, so that a net merged by a
# removed buffer is routed again
set anchors {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 1] eq [$inst getLocation]
        && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [lindex $before($name) 2] eq [pin_nets $inst]} continue
    lappend anchors $inst
}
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
set failed [catch {global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt \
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
    global_route -congestion_report_file $reports/eco_congestion.rpt -allow_congestion -verbose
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
if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
    utl::warn FLW 65 "partial detailed route failed ($message), routing every net again"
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

# The routed database is kept before the markers are worked on: in run S9
# a Tcl error after the repair's 44-minute route lost it.
write_db $build/eco_routed.odb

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
    global block reports drc_report markers blockages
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
        set drc_report $reports/eco_drc_retry$retry.rpt
        detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
        foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
        set blockages {}
        set markers [read_markers $drc_report]
    }
}

# A failure here is reported with its trace, and the markers of the last
# report stand
set drc_report $reports/eco_drc.rpt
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
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

set summary [open $reports/eco_checks.rpt w]
puts $summary [format "%-20s %d" clock_repeaters $clock_repeaters]
puts $summary [format "%-20s %d" cells_changed [llength $changed]]
puts $summary [format "%-20s %d" nets_rerouted $rerouted]
puts $summary [format "%-20s %d" port_clock_delays $port_delays]
puts $summary [format "%-20s %d" cells_removed $removed]
puts $summary [format "%-20s %d" router_markers $markers]
puts $summary [format "%-20s %d" antenna_violations $antennas]
puts $summary [format "%-20s %d" unrouted_nets $unrouted]
close $summary
puts [exec cat $reports/eco_checks.rpt]

write_db $build/eco.odb
if {$unrouted} { utl::error FLW 63 "$unrouted nets have no wire" }
if {$markers} { utl::error FLW 66 "$markers router markers after the repair" }
