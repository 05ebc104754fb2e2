# ---------------------------------------------------------------------------
# flat_timing.tcl    Flat timing of the routed hierarchy in sta
# ---------------------------------------------------------------------------

# Run as: sta -no_init -no_splash -exit scripts/flat_timing.tcl, with
# FLOW_HOME, BUILD (the build folder), MODE (func or shift), CORNER (slow,
# typical or fast) and OUT (report folder) in the environment, and ORDER_DIR
# (the ordering partition's folder) for the ECO revision. The last line is
# "flat timing MODE CORNER PASS" or "... FAIL". Any error before it ends the
# run without that line, which the caller counts as a failure.

set build  $::env(BUILD)
set mode   $::env(MODE)
set folders [dict create ot_bank $build/ot_bank ot_order $build/ot_order ot_top $build/ot_top]
if {[info exists ::env(ORDER_DIR)]} { dict set folders ot_order $::env(ORDER_DIR) }
set corner $::env(CORNER)
set out    $::env(OUT)
file mkdir $out

set ::env(FLOW_DIR) flow
source flow/common/kit.tcl

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

foreach lib [concat [kit_cell_libs $corner] [kit_sram_libs]] {
    read_liberty $lib
}

set partitions {
    u_bank0 ot_bank
    u_bank1 ot_bank
    u_bank2 ot_bank
    u_bank3 ot_bank
    u_order ot_order
}

dict for {level folder} $folders {
    foreach suffix {v spef} {
        if {![file exists $folder/final.$suffix]} {
            error "missing $folder/final.$suffix"
        }
    }
}
dict for {level folder} $folders {
    read_verilog $folder/final.v
}
link_design ot_top

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

read_spef [dict get $folders ot_top]/final.spef
foreach {instance level} $partitions {
    read_spef -path $instance [dict get $folders $level]/final.spef
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/ot_top_$mode.sdc

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set prefix $out/${mode}_$corner
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $prefix.electrical.rpt

# Every loaded net must carry parasitics
set annotation [read [set file [open $prefix.annotation.rpt]]]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report $prefix.annotation.rpt"
}
incr listed $partial

# A driver with no load has no wire to extract: the tree builder's dummy
# loads (clkload*) and unread input ports. Only loaded ones count, wholly
# or partly unannotated.
set unannotated 0
set unloaded 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    # Drivers stand one space in; the loads below a partial one, two
    if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} continue
    set name [string trim $name]
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set net [get_nets -quiet -of_objects $pins]
    } else {
        set ports [get_ports -quiet $name]
        if {![llength $ports]} { error "unannotated driver $name is neither a pin nor a port" }
        # A port's net takes the port's name; an unread input has none
        set net [get_nets -quiet $name]
    }
    set loads 0
    if {[llength $net]} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} { incr unannotated } else { incr unloaded }
}
if {$unannotated + $unloaded != $listed} {
    error "$listed unannotated drivers listed, $unannotated + $unloaded read"
}
set file [open $prefix.annotation.rpt a]
puts $file "$unannotated unannotated drivers have loads, $unloaded have none"
close $file

# ---------------------------------------------------------------------------
# Clock tree figures
# ---------------------------------------------------------------------------

# Arrivals at the top's own registers and at the partitions' registers, and
# the offset of the top's port registers from the top's mean, against the
# tree targets of the specification. These figures are reported only.
proc port_registers {} {
    set registers [dict create]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk pclk}} { lappend inputs $port }
    }
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [$end pin]
        if {![$pin is_top_level_port]} { dict set registers [get_full_name [$pin instance]] 1 }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        set pin [get_property $end startpoint]
        if {![$pin is_top_level_port]} { dict set registers [get_full_name [$pin instance]] 1 }
    }
    return $registers
}

set ports [port_registers]
set file [open $prefix.clock.rpt w]
puts $file [format "%-6s %-10s %8s %8s %8s %8s %8s %8s" clock registers count min mean max \
    early late]
foreach clock {clk pclk} {
    set top {}
    set inside {}
    set port_times {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string first / $name] >= 0} {
            lappend inside $time
        } else {
            lappend top $time
            if {[dict exists $ports $name]} { lappend port_times $time }
        }
    }
    foreach {label times} [list top $top partitions $inside] {
        if {![llength $times]} continue
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$label eq "top"} { set top_mean $mean }
        set early ""
        set late  ""
        if {$label eq "top" && [llength $port_times]} {
            set port_times [lsort -real $port_times]
            set early [format %.1f [expr {$mean - [lindex $port_times 0]}]]
            set late  [format %.1f [expr {[lindex $port_times end] - $mean}]]
        }
        puts $file [format "%-6s %-10s %8d %8.1f %8.1f %8.1f %8s %8s" $clock $label [llength $times] \
            [lindex $times 0] $mean [lindex $times end] $early $late]
    }
}
set worst 0.0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
}
puts $file [format "worst register clock pin slew %.1f ps" $worst]
puts $file "early and late: the top's port registers' earliest and latest arrival from the top's mean"
close $file
puts [exec cat $prefix.clock.rpt]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_ends [sta::endpoint_violation_count max]
set hold_ends  [sta::endpoint_violation_count min]

set summary [open $prefix.summary.rpt w]
puts $summary [format "%-6s %-8s %10s %10s %8s %10s %10s %8s %12s" mode corner \
    setup_wns setup_tns failing hold_wns hold_tns failing unannotated]
puts $summary [format "%-6s %-8s %10.1f %10.1f %8d %10.1f %10.1f %8d %12d" $mode $corner \
    $setup $setup_tns $setup_ends $hold $hold_tns $hold_ends $unannotated]
close $summary
puts [exec cat $prefix.summary.rpt]

if {$setup < 0 || $hold < 0 || $unannotated > 0} {
    puts "flat timing $mode $corner FAIL"
} else {
    puts "flat timing $mode $corner PASS"
}
