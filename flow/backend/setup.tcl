# ---------------------------------------------------------------------------
# setup.tcl    Back-end session: corners, libraries and constraints
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/kit.tcl

set design  $::env(DESIGN)
set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports

# The flow gives each level its own fixed count
set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Repair sees both corners. A view is written with one corner loaded, since
# with both the fast model took the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
if {[llength $corners] > 1} { define_corners {*}$corners }

set partition_views {}
if {[info exists ::env(PARTITION_VIEWS)]} { set partition_views $::env(PARTITION_VIEWS) }

# The kit's tables hold arcs from outputs and differ in arcs between
# corners, and the SRAM views are shared by both corners
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111

foreach corner $corners {
    set libs [concat [kit_cell_libs $corner] [kit_sram_libs]]
    foreach folder $partition_views {
        lappend libs {*}[glob -nocomplain $folder/*_$corner.lib]
    }
    foreach lib $libs {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

# ---------------------------------------------------------------------------
# Database and constraints
# ---------------------------------------------------------------------------

proc read_stage {stage} {
    read_db $::build/$stage.odb
    if {$stage ne "scan"} { set ::clock_tree_built 1 }
    uplevel #0 [list source $::env(FLOW_DIR)/common/timing.tcl]
    free_scan_enable
    clock_wire_estimate
}

# The M5 figures put the routed ordering tree at 296 ps of mean latency at
# the slow corner, against 269 ps extracted from its detailed route. Its
# clock wires run on M4 to M6 with more space than a signal's, and this
# capacitance matched the extracted mean within 2 ps.
proc clock_wire_estimate {} {
    set_wire_rc -clock -resistance 0.0193 -capacitance 0.12
}

# extract_parasitics fills the database only. The timer sees the result
# once it is read back, for each corner that is loaded. Extraction also
# drops the router's patches, so a routed database is written before it.
proc read_extracted {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    read_parasitics $spef
}

proc read_parasitics {spef} {
    if {[llength $::corners] > 1} {
        foreach corner $::corners { read_spef -corner $corner $spef }
    } else {
        read_spef $spef
    }
}

# The flow times shift paths at the functional period with scan_en left
# free, so that hold repair covers them. Sign-off holds scan_en constant in
# each mode, so no path from it is ever timed and the flow drops them too.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Worst setup and hold slack and total negative slack at each corner
proc report_stage {stage} {
    set summary [open $::reports/${stage}_timing.rpt w]
    puts $summary [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        set setup [sta::worst_slack_scene $scene max]
        set hold  [sta::worst_slack_scene $scene min]
        set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
        set hold_tns  [sta::total_negative_slack_scene_cmd $scene min]
        puts $summary [format "%-8s %10.1f %10.1f %10.1f %10.1f" $name \
            [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] \
            [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
    }
    array set flavour {RVT 0 LVT 0 SLVT 0}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        switch -glob [$master getName] {
            *_SL    { incr flavour(SLVT) }
            *_L     { incr flavour(LVT) }
            default { incr flavour(RVT) }
        }
    }
    puts $summary [format "%-8s %d, SLVT %.1f %%, LVT %.1f %%" cells $cells \
        [expr {100.0 * $flavour(SLVT) / max(1, $cells)}] [expr {100.0 * $flavour(LVT) / max(1, $cells)}]]
    if {[info exists ::clock_tree_built]} {
        # Register clock arrivals, gated branches included
        set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            if {![dict exists $arrivals $name]} continue
            foreach scene [sta::scenes] {
                set times {}
                dict for {pin corners} [dict get $arrivals $name] {
                    if {[dict exists $corners $scene]} { lappend times [dict get $corners $scene] }
                }
                set times [lsort -real $times]
                puts $summary [format "%-8s %-5s registers %d latency min %.1f mean %.1f max %.1f" \
                    $name $scene [llength $times] [sta::time_sta_ui [lindex $times 0]] \
                    [mean_clock_arrival $name $scene] [sta::time_sta_ui [lindex $times end]]]
            }
        }
    }
    close $summary
    puts [exec cat $::reports/${stage}_timing.rpt]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $::reports/${stage}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $::reports/${stage}_hold_paths.rpt
    report_clock_skew -digits 1 > $::reports/${stage}_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::reports/${stage}_electrical.rpt
}
