# ---------------------------------------------------------------------------
# slew.tcl    Top: buffers on the nets left over the slew limit
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl

set max_layer $::env(MAX_LAYER)
set stage     eco_slew
set buffer_master BUFx4f_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

# Parasitics ahead of the constraints, as in a repair round
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_parasitics $::env(ECO_INPUT_SPEF)
source $::env(FLOW_DIR)/common/timing.tcl
free_scan_enable
clock_wire_estimate
report_stage ${stage}_before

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
    if {[llength $pins] != $lines} { utl::error FLW 90 "unparsed line in the slew report" }
    return [lsort -unique $pins]
}

# The timer prints hierarchical names plain, the database keeps the
# brackets of flattened names escaped
proc find_pin {block pin} {
    set term [$block findITerm $pin]
    if {$term ne "NULL"} { return $term }
    set split [string last / $pin]
    set inst  [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]
    return [$block findITerm $inst[string range $pin $split end]]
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
    return [list $setup $hold $pins]
}

set summary [open $reports/${stage}.rpt w]
lassign [figures input] setup_in hold_in pins_in

# Nets are chosen with a margin under the SDC's limit, since the route
# that follows moves other nets' slews too: in S23 the whole signal route
# after this step's buffers took u_bank3/scan_out[1] from 134.0 to 150.3 ps
# and wire6899/A from 137.4 to 153.9 ps at SS, and left 5 pins over the
# limit that had been under it. With a margin of 20 ps, round 1 of S22 had
# 131 such nets, 39 of them from partition outputs, 32 from AO222x2 gates
# and 31 from SDFHx1 flops.
set slew_margin 20.0
set sdc_text [exec cat $::env(SDC)]
if {![regexp -line {^set_max_transition\s+([\d.]+)\s+\[current_design\]} $sdc_text -> slew_limit]} {
    utl::error FLW 100 "no design slew limit in $::env(SDC)"
}
set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
set pins_chosen [violating_pins]
set_max_transition $slew_limit [current_design]
if {[llength [violating_pins]] != [llength $pins_in]} {
    utl::error FLW 101 "slew limit not restored after the choice of nets"
}
puts $summary [format "chosen   slew over %.1f ps: %d pins" [expr {$slew_limit - $slew_margin}] \
    [llength $pins_chosen]]

# After this step's route only the threshold swaps (swap.tcl) act on a pin
# over the limit, and they change only a logic driver below SLVT: a
# partition pin, a register (registers are RVT) or an SLVT cell has no
# stronger variant of the same footprint. Nets with such a driver are
# therefore chosen with twice the margin above, 40 ps: the route that
# follows this step can raise a pin's slew by nearly the 20 ps margin
# itself (16.5 ps in run S23), and a pin with no later remedy needs more.
set fixed_margin 40.0
proc fixed_driver {net} {
    if {[$net getBTerms] ne ""} { return 0 }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set master [[$term getInst] getMaster]
        return [expr {[$master isBlock] || [$master isSequential]
                      || [string match *_ASAP7_75t_SL [$master getName]]}]
    }
    return 0
}
set_max_transition [expr {$slew_limit - $fixed_margin}] [current_design]
set pins_wide [violating_pins]
set_max_transition $slew_limit [current_design]
if {[llength [violating_pins]] != [llength $pins_in]} {
    utl::error FLW 101 "slew limit not restored after the choice of nets with fixed drivers"
}
set pins_fixed {}
foreach pin $pins_wide {
    if {[lsearch -exact $pins_chosen $pin] >= 0} continue
    # A port's net is left to the port's own buffer
    if {[$block findBTerm $pin] ne "NULL"} continue
    set term [find_pin $block $pin]
    if {$term eq "NULL"} { utl::error FLW 91 "no pin $pin" }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[fixed_driver $net]} { lappend pins_fixed $pin }
}
set pins_chosen [lsort -unique [concat $pins_chosen $pins_fixed]]
puts $summary [format "chosen   slew over %.1f ps with a partition, register or SLVT driver: %d pins more" \
    [expr {$slew_limit - $fixed_margin}] [llength $pins_fixed]]

# Clock nets are chosen with a margin of their own. The route that follows
# keeps their wires, so their slews move only with their neighbours'; and a
# buffer on a clock net moves the clock of every register below it, so a
# clock net is buffered only where a pin is near or over the limit. No
# earlier step mends a clock net: the tree's wire repair sets its buffers
# by distance, and a wire between two of them can be routed round a
# partition.
set clock_margin 5.0
set_max_transition [expr {$slew_limit - $clock_margin}] [current_design]
set clock_nets [dict create]
foreach pin [violating_pins] {
    if {[$block findBTerm $pin] ne "NULL"} continue
    set term [find_pin $block $pin]
    if {$term eq "NULL"} { utl::error FLW 91 "no pin $pin" }
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] $net }
}
set_max_transition $slew_limit [current_design]
if {[llength [violating_pins]] != [llength $pins_in]} {
    utl::error FLW 101 "slew limit not restored after the choice of clock nets"
}
puts $summary [format "chosen   clock nets with slew over %.1f ps: %d" [expr {$slew_limit - $clock_margin}] \
    [dict size $clock_nets]]

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

# The repair rounds buffer a long net on the straight line between its ends.
# Where that line crosses a partition the legalizer moves the buffer off it,
# and the net is then routed round the partition on M2 to M4: in S14 two
# nets from BUFx12f drivers in the channel west of u_bank3 ran 136 um round
# its south edge (4.3 kohm, 167 ps at SS at their load), and in S23 this
# step's buffers of two such nets, set on the straight line, were moved to
# u_bank3's east edge and left 186.6 and 180.7 ps. Each chosen net gets
# buffers for its far loads, set along the shortest path round the
# partitions and the keep-out from its driver to them (detour.tcl), so that
# each part is buffered for the length that it is routed.
source $::env(FLOW_DIR)/top/detour.tcl
source $::env(FLOW_DIR)/top/legalize.tcl
proc term_point {term} {
    if {[[[$term getInst] getMaster] isBlock]} {
        set box [$term getBBox]
    } else {
        set box [[$term getInst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set nets [dict create]
foreach pin $pins_chosen {
    if {[$block findBTerm $pin] ne "NULL"} continue
    set term [find_pin $block $pin]
    if {$term eq "NULL"} { utl::error FLW 91 "no pin $pin" }
    set net [$term getNet]
    if {$net eq "NULL"} continue
    dict set nets [$net getName] $net
}

source $::env(FLOW_DIR)/backend/reroute.tcl
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
global_route -start_incremental

set master [[ord::get_db] findMaster $buffer_master]
set dbu_um [expr {double($dbu)}]
set buffer_w [$master getWidth]
set buffer_h [$master getHeight]
set boxes [top_blocked_boxes]
set detour_margin [expr {int(1.0 * $dbu)}]
set added {}
set planned [dict create]
dict for {name net} $nets {
    if {[$net getSigType] eq "CLOCK"} {
        if {![dict exists $clock_nets $name]} {
            utl::warn FLW 102 "slew: clock net $name is under the clock nets' choice, left as it is"
        }
        continue
    }
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term } elseif {[$term isInputSignal]} { lappend loads $term }
    }
    if {$driver eq "" || [$net getBTerms] ne ""} {
        utl::warn FLW 92 "slew: net $name has no cell driver or has a port, left as it is"
        continue
    }
    set origin [term_point $driver]
    set reach 0
    foreach term $loads { set reach [expr {max($reach, [distance $origin [term_point $term]])}] }
    set far [lmap term $loads {
        if {[distance $origin [term_point $term]] <= $reach / 2} continue
        set term
    }]
    if {![llength $far]} {
        utl::warn FLW 103 "slew: net $name has no far load, left as it is"
        continue
    }
    set x 0
    set y 0
    foreach term $far {
        lassign [term_point $term] lx ly
        set x [expr {$x + $lx}]
        set y [expr {$y + $ly}]
    }
    set target [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
    set path [detour_path $boxes $origin $target $detour_margin]
    if {$path eq ""} {
        utl::warn FLW 104 "slew: net $name has no path round the partitions, buffered on the straight line"
        set path [list $origin $target]
    }
    set span [detour_length $path]

    # A weak driver (a partition pin, a flop, a gate or a buffer below
    # BUFx4f) gets its buffer within 12 um; in S22 a flop's QN (SDFHx1)
    # reached 155 ps over 28 um, and a partition output 150 ps over 86 um.
    # A strong one gets it half way, and within 45 um. Further buffers
    # follow every 45 um while more than 45 um is left to the far loads,
    # three at most: in S23 a BUFx12f driving 79 um of wire reached 156 ps.
    set driver_master [[$driver getInst] getMaster]
    set strong [expr {![$driver_master isBlock]
                      && [regexp {^BUFx(4f|5|6f|8|10|12|12f|16f|24)_} [$driver_master getName]]}]
    set first [expr {min($span / 2.0, 45.0 * $dbu_um)}]
    if {!$strong} { set first [expr {min($first, 12.0 * $dbu_um)}] }
    set stops [list $first]
    while {$span - [lindex $stops end] > 45.0 * $dbu_um && [llength $stops] < 3} {
        lappend stops [expr {[lindex $stops end] + 45.0 * $dbu_um}]
    }

    set input $net
    set places {}
    foreach stop $stops {
        lassign [detour_point $boxes $path [expr {int($stop)}]] x y
        set index  [expr {[llength $added] + 1}]
        set buffer [odb::dbInst_create $block $master slew_buffer_$index]
        set output [odb::dbNet_create $block slew_buffer_${index}_net]
        $buffer setLocation [expr {$x - $buffer_w / 2}] [expr {$y - $buffer_h / 2}]
        dict set planned slew_buffer_$index [list $x $y]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        lappend added $buffer
        lappend places [format "%.1f %.1f" [expr {$x / $dbu_um}] [expr {$y / $dbu_um}]]
        set input $output
    }
    foreach term $far {
        $term disconnect
        $term connect $input
    }
    puts $summary [format "net %-24s %s loads %d far %d reach %.1f um path %.1f um buffers at %s" $name \
        [expr {$strong ? "strong" : "weak"}] [llength $loads] [llength $far] [expr {$reach / $dbu_um}] \
        [expr {$span / $dbu_um}] [join $places ", "]]
}

# ---------------------------------------------------------------------------
# Buffers on clock nets
# ---------------------------------------------------------------------------

# The pins below a clock net where its clock ends: registers, clock gates'
# outputs followed, partition clock pins and macro clock pins
proc clock_sink_terms {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
        }
        if {$output eq ""} {
            lappend sinks [$inst getName]/[[$term getMTerm] getName]
        } elseif {$output ne "NULL"} {
            lappend sinks {*}[clock_sink_terms $output]
        }
    }
    return $sinks
}

# Rising clock arrival at each pin by clock and corner, in ps
proc sink_arrivals {names} {
    sta::worst_slack_cmd max
    set result [dict create]
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { set pin [sta::find_pin [string map {\\[ [ \\] ]} $name]] }
        if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 106 "slew: no timing pin $name" }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict size $times]} { utl::error FLW 107 "slew: no clock arrival at $name" }
        dict for {clock corners} $times {
            dict for {corner time} $corners {
                dict set result $name "$clock $corner" [expr {$time * 1e12}]
            }
        }
    }
    return $result
}

# A chosen clock net gets buffers of the tree's own kind along the path
# round the partitions to its far loads, evenly spaced, one for each 100 um
# of path beyond the first (one at least). A BUFx12f took 184.3 ps over the
# S25 net's route and a clock wire's slew grows with the square of its
# length, so halves of up to 100 um stay well inside the limit. The new net
# is a clock net with the old net's routing rule, and both are routed again.
set clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set clock_w [$clock_master getWidth]
set clock_h [$clock_master getHeight]
set clock_touched [dict create]
set clock_sinks [dict create]
set clock_before [dict create]
set clock_index 0
dict for {name net} $clock_nets {
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term } elseif {[$term isInputSignal]} { lappend loads $term }
    }
    if {$driver eq "" || [$net getBTerms] ne ""} {
        utl::warn FLW 92 "slew: clock net $name has no cell driver or has a port, left as it is"
        continue
    }
    set origin [term_point $driver]
    set reach 0
    foreach term $loads { set reach [expr {max($reach, [distance $origin [term_point $term]])}] }
    set far [lmap term $loads {
        if {[distance $origin [term_point $term]] <= $reach / 2} continue
        set term
    }]
    if {![llength $far]} {
        utl::warn FLW 103 "slew: clock net $name has no far load, left as it is"
        continue
    }
    set x 0
    set y 0
    foreach term $far {
        lassign [term_point $term] lx ly
        set x [expr {$x + $lx}]
        set y [expr {$y + $ly}]
    }
    set target [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
    set path [detour_path $boxes $origin $target $detour_margin]
    if {$path eq ""} {
        utl::warn FLW 104 "slew: clock net $name has no path round the partitions, buffered on the straight line"
        set path [list $origin $target]
    }
    set span [detour_length $path]
    set count [expr {max(1, int(ceil($span / (100.0 * $dbu_um))) - 1)}]

    set sinks [clock_sink_terms $net]
    if {![llength $sinks]} { utl::error FLW 109 "slew: clock net $name reaches no clock pin" }
    dict set clock_sinks $name $sinks
    dict set clock_before $name [sink_arrivals $sinks]

    set rule  [$net getNonDefaultRule]
    set input $net
    set places {}
    dict set clock_touched $name $net
    for {set i 1} {$i <= $count} {incr i} {
        lassign [detour_point $boxes $path [expr {int($span * $i / ($count + 1))}]] x y
        incr clock_index
        while {[$block findInst clock_slew_buffer_$clock_index] ne "NULL"} { incr clock_index }
        set buffer_name clock_slew_buffer_$clock_index
        set buffer [odb::dbInst_create $block $clock_master $buffer_name]
        set output [odb::dbNet_create $block ${buffer_name}_net]
        $output setSigType CLOCK
        if {$rule ne "NULL"} { $output setNonDefaultRule $rule }
        $buffer setLocation [expr {$x - $clock_w / 2}] [expr {$y - $clock_h / 2}]
        dict set planned $buffer_name [list $x $y]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        lappend added $buffer
        lappend places [format "%.1f %.1f" [expr {$x / $dbu_um}] [expr {$y / $dbu_um}]]
        dict set clock_touched [$output getName] $output
        set input $output
    }
    foreach term $far {
        $term disconnect
        $term connect $input
    }
    puts $summary [format "clock net %-24s loads %d far %d reach %.1f um path %.1f um sinks %d buffers at %s" \
        $name [llength $loads] [llength $far] [expr {$reach / $dbu_um}] [expr {$span / $dbu_um}] \
        [llength $sinks] [join $places ", "]]
}

# ---------------------------------------------------------------------------
# Legalization of the new buffers
# ---------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
move_off_partitions
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
# Each buffer's move by legalization, from its planned centre; a long move
# undoes the path's purpose and is warned of
foreach buffer $added {
    lassign [$buffer getLocation] x y
    set x [expr {$x + $buffer_w / 2}]
    set y [expr {$y + $buffer_h / 2}]
    set move [expr {[distance [list $x $y] [dict get $planned [$buffer getName]]] / $dbu_um}]
    puts $summary [format "%-16s placed at %.1f %.1f moved %.1f um" [$buffer getName] [expr {$x / $dbu_um}] \
        [expr {$y / $dbu_um}] $move]
    if {$move > 10.0} {
        utl::warn FLW 105 [format "slew: %s moved %.1f um by legalization" [$buffer getName] $move]
    }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Every signal net loses its wire and is routed again on the global
# route's guides, as in the route stage; clock nets keep their wires, since
# no register moves. With only the new buffers' nets routed again, S22's
# route kept 538 markers from its fifth pass to its sixty-fourth, where new
# wires met wires that were not routed again; with the nets of every cell
# within 1 um as well (S21, 1,364 nets, clock roots among them), 3,899 at
# its tenth. With every signal net, S23's marker step (slew_markers.tcl)
# routed the same ten buffers to no marker in 1 h 4 min of detailed route.
proc signal_nets {nets} {
    dict filter $nets script {name net} { expr {[$net getSigType] ne "CLOCK"} }
}
set touched [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    dict set touched [$net getName] $net
}
set touched [dict merge $touched $clock_touched]
flush $summary
utl::info FLW 93 "slew: [llength $added] buffers, [dict size $touched] nets to reroute"

utl::redirectStringBegin
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt \
    -allow_congestion -verbose
set text [utl::redirectStringEnd]
puts $text
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $text -> overflow]} {
    utl::error FLW 94 "no overflow total in the global route"
}
if {$overflow} { utl::error FLW 95 "global route overflow $overflow" }

# The router can stop on DRT-1231 (a pin without access point) at a cell
# that was not touched: in S21 it did so after ten minutes at the scan
# enable pin of a flop beside a new buffer. The signal nets of that cell and
# of the cells within 0.5 um then lose their wires too, up to three times.
# Should it still fail, the step fails and the kept round stands.
set failed 1
for {set attempt 1} {$attempt <= 3 && $failed} {incr attempt} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 \
        -verbose 1} message]
    set text [utl::redirectStringEnd]
    puts $text
    if {!$failed} break
    if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} "$text\n$message" -> name]
        || [set inst [$block findInst $name]] eq "NULL"} break
    set extra [signal_nets [neighbour_nets $block [list $inst] 0.5]]
    utl::info FLW 98 "slew: route $attempt stopped at [$inst getName], [dict size $extra] nets beside it added"
    set touched [dict merge $touched $extra]
}
if {$failed} { utl::error FLW 99 "slew: partial route failed ($message)" }
write_db $build/${stage}_routed.odb

if {![file exists $reports/${stage}_drc.rpt]} { utl::error FLW 96 "no router report" }
set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/${stage}_drc.rpt]]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts $summary [format "%-20s %d" buffers_added [llength $added]]
puts $summary [format "%-20s %d" nets_rerouted [dict size $touched]]
puts $summary [format "%-20s %d" router_markers $markers]
puts $summary [format "%-20s %d" antenna_violations $antennas]
puts $summary [format "%-20s %d" unrouted_nets $unrouted]
if {$markers || $unrouted} {
    close $summary
    utl::error FLW 97 "slew: $markers markers, $unrouted unrouted nets"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# The buffered database is kept only when it has fewer pins over the limit
# and no new setup or hold miss
read_extracted $build/${stage}.spef
report_stage $stage
lassign [figures output] setup_out hold_out pins_out

# The clock arrival that the buffers moved at the registers and pins below
# each buffered clock net, by clock and corner
dict for {name sinks} $clock_sinks {
    set after  [sink_arrivals $sinks]
    set before [dict get $clock_before $name]
    set keys [dict keys [dict get $before [lindex $sinks 0]]]
    foreach key $keys {
        set shifts {}
        foreach sink $sinks {
            if {![dict exists $after $sink $key]} { utl::error FLW 108 "slew: no arrival at $sink ($key) after the route" }
            lappend shifts [expr {[dict get $after $sink $key] - [dict get $before $sink $key]}]
        }
        set shifts [lsort -real $shifts]
        set sum 0.0
        foreach shift $shifts { set sum [expr {$sum + $shift}] }
        set line [format "clock net %-24s %-12s sinks %d arrival moved min %+.1f mean %+.1f max %+.1f ps" \
            $name $key [llength $shifts] [lindex $shifts 0] [expr {$sum / [llength $shifts]}] [lindex $shifts end]]
        puts $summary $line
        puts $line
    }
}
set kept input
if {[llength $pins_out] < [llength $pins_in] && $setup_out >= min(0.0, $setup_in)
    && $hold_out >= min(0.0, $hold_in)} {
    set kept output
}
puts $summary "kept: $kept"
close $summary
if {$kept eq "output"} {
    file copy -force $build/${stage}_routed.odb $build/eco.odb
} else {
    file copy -force $::env(ECO_INPUT) $build/eco.odb
}
