# ---------------------------------------------------------------------------
# swap.tcl    Top: lower thresholds on drivers still over the slew limit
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

set summary [open $reports/${stage}.rpt w]
lassign [figures input] setup_in hold_in pins_in

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# About 80 pins of the S15 top lie within 10 ps of the limit, so a reroute
# nearby can push one over. The driver of each net still over the limit
# takes the next lower threshold, which drives harder with the same
# footprint and pins, so no wire changes. Logic may be LVT or SLVT.
set swapped {}
set pins $pins_in
for {set pass 1} {$pass <= 2 && [llength $pins]} {incr pass} {
    set drivers [dict create]
    foreach pin $pins {
        set term [find_pin $block $pin]
        if {$term eq "NULL"} { utl::error FLW 101 "no pin $pin" }
        foreach driver [[$term getNet] getITerms] {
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
    lassign [figures "pass $pass"] setup hold pins
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

lassign [figures output] setup_out hold_out pins_out
set kept input
if {[llength $swapped] && [llength $pins_out] < [llength $pins_in]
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
