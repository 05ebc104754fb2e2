# ---------------------------------------------------------------------------
# swap.tcl    Top: threshold swaps for slew and input paths
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl

set stage eco_swap

# Parasitics ahead of the constraints, as in a repair round. The database is
# not extracted here, so the router's patches stay in what is written.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_parasitics $::env(ECO_INPUT_SPEF)
source $::env(FLOW_DIR)/common/timing.tcl
free_scan_enable
clock_wire_estimate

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
    if {[llength $pins] != $lines} { utl::error FLW 100 "unparsed line in the slew report" }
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
    return [list $setup $hold $pins]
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

proc lower_threshold {master} {
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} next]} { return $next }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} next]} { return $next }
    return ""
}

# Pins within 5 ps of the limit are taken too: the sign-off command
# extracts the final database again, and the ECO revision's top reads the
# same wires with the ECO ordering partition's pin loads.
set slew_guard 5.0
set sdc_text [exec cat $::env(SDC)]
if {![regexp -line {^set_max_transition\s+([\d.]+)\s+\[current_design\]} $sdc_text -> slew_limit]} {
    utl::error FLW 116 "no design slew limit in $::env(SDC)"
}
proc guard_pins {} {
    set_max_transition [expr {$::slew_limit - $::slew_guard}] [current_design]
    set pins [violating_pins]
    set_max_transition $::slew_limit [current_design]
    return $pins
}

set summary [open $reports/${stage}.rpt w]
lassign [figures input] setup_in hold_in pins_in
set guard_in [guard_pins]
if {[llength [violating_pins]] != [llength $pins_in]} {
    utl::error FLW 117 "slew limit not restored after the guard's choice"
}
puts $summary [format "input    slew over %.1f ps: %d pins" [expr {$slew_limit - $slew_guard}] [llength $guard_in]]

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# About 80 pins of the S15 top lie within 10 ps of the limit, so a reroute
# nearby can push one over. The driver of each net still over the limit
# takes the next lower threshold, which drives harder with the same
# footprint and pins, so no wire changes. Logic may be LVT or SLVT.
set swapped {}
set pins $guard_in
for {set pass 1} {$pass <= 2 && [llength $pins]} {incr pass} {
    set drivers [dict create]
    foreach pin $pins {
        set port [$block findBTerm $pin]
        if {$port ne "NULL"} {
            set net [$port getNet]
        } else {
            set term [find_pin $block $pin]
            if {$term eq "NULL"} { utl::error FLW 101 "no pin $pin" }
            set net [$term getNet]
        }
        # Clock buffers stay RVT; the slew step buffers a clock net instead
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst   [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            set next [lower_threshold [$master getName]]
            if {$next ne ""} { dict set drivers [$inst getName] $next }
        }
    }
    if {![dict size $drivers]} break
    dict for {name next} $drivers {
        replace_cell $name $next
        lappend swapped $name
        puts $summary "pass $pass: $name to $next"
    }
    lassign [figures "pass $pass"] setup hold
    set pins [guard_pins]
}

# ---------------------------------------------------------------------------
# Input paths
# ---------------------------------------------------------------------------

# Flat timing counts the port budgets from the mean clock arrival over every
# register, and at SS the partitions' registers come after the top's (by
# 19.5 ps on the mean in S15), so an input path that the top meets by less
# than that misses there. In S15 upd_attr[2] to u_decode.drop_update met by
# 10.5 ps here and missed flat by 8.3 ps, through nine hold buffers with
# 64.9 ps of hold left at FF. Hold buffers on input paths below the margin
# take the next lower threshold while every path through them keeps the
# hold margin.
set input_margin 25.0
set hold_margin  $::env(ECO_HOLD_MARGIN)

proc input_path_buffers {margin} {
    set buffers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $margin] {
        set start [get_property $path startpoint]
        if {![llength [get_ports -quiet [get_full_name $start]]]} continue
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[string match hold* [get_full_name $cell]]} {
                lappend buffers [get_full_name $cell]
            }
        }
    }
    return [lsort -unique $buffers]
}

proc hold_through {cell} {
    set worst Inf
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
        set worst [expr {min($worst, [sta::time_sta_ui [get_property $pin slack_min]])}]
    }
    return $worst
}

set input_swaps {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set changed 0
    foreach name [input_path_buffers $input_margin] {
        set master [get_property [get_cells $name] ref_name]
        set next [lower_threshold $master]
        if {$next eq ""} continue
        replace_cell $name $next
        if {[hold_through $name] < $hold_margin} {
            replace_cell $name $master
            continue
        }
        lappend input_swaps $name
        lappend swapped $name
        incr changed
        puts $summary "input pass $pass: $name to $next"
    }
    lassign [figures "input $pass"] setup hold pins
    if {!$changed} break
}
puts $summary [format "%-20s %d" input_swaps [llength $input_swaps]]

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

lassign [figures output] setup_out hold_out pins_out
set guard_out [guard_pins]
puts $summary [format "output   slew over %.1f ps: %d pins" [expr {$slew_limit - $slew_guard}] [llength $guard_out]]
set kept input
set fewer_pins  [expr {[llength $pins_out] < [llength $pins_in]
                       || ([llength $pins_out] == [llength $pins_in] && [llength $guard_out] < [llength $guard_in])}]
set input_gain  [expr {[llength $input_swaps] && [llength $pins_out] <= [llength $pins_in]}]
if {($fewer_pins || $input_gain)
    && $setup_out >= min(0.0, $setup_in) && $hold_out >= min(0.0, $hold_in)} {
    set kept output
}
puts $summary [format "%-20s %d" cells_swapped [llength $swapped]]
puts $summary "kept: $kept"
close $summary
if {$kept eq "output"} {
    write_db $build/eco.odb
} else {
    file copy -force $::env(ECO_INPUT) $build/eco.odb
}
