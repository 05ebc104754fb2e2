# ---------------------------------------------------------------------------
# loop_slack.tcl    Issue-select loop slack of the ordering partition
# ---------------------------------------------------------------------------

# Run as: sta -no_init -no_splash -exit scripts/loop_slack.tcl, from the
# project's root, with FLOW_HOME, FLOW_DIR, NETLIST, SPEF, CORNER, CHECK and
# OUT in the environment. The last line is "loop slack CHECK CORNER PASS" or
# "... FAIL". Any error before it ends the run without that line, which the
# caller counts as a failure.

set netlist $::env(NETLIST)
set spef    $::env(SPEF)
set corner  $::env(CORNER)
set check   $::env(CHECK)
set out     $::env(OUT)
set paths   [file rootname $out]_paths[file extension $out]
file delete -force $out $paths
file mkdir [file dirname $out]

switch $check {
    setup   { set delay max }
    hold    { set delay min }
    default { error "CHECK is $check, not setup or hold" }
}

source $::env(FLOW_DIR)/common/kit.tcl

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Files
set libs [concat [kit_cell_libs $corner] [kit_sram_libs]]
set constraints {constraints/ot_order_func.sdc constraints/common.sdc constraints/ot_order_ports.sdc}
set path_groups $::env(FLOW_DIR)/partition/ot_order_paths.tcl
foreach file [concat $libs [list $netlist $spef $path_groups] $constraints] {
    if {![file exists $file]} { error "missing $file" }
}

# The kit's tables hold arcs from outputs
suppress_msg 1212

# Libraries, netlist and parasitics
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design ot_order
read_spef $spef

# Functional constraints, clocks propagated
set ::clock_tree_built 1
read_sdc constraints/ot_order_func.sdc

# ---------------------------------------------------------------------------
# Parasitic annotation
# ---------------------------------------------------------------------------

# A driver with no load has no wire to extract, such as the tree builder's
# dummy loads (clkload*) and outputs that nothing reads. Only loaded ones
# count, and none may be left unannotated.
set unannotated_limit 0

# Unannotated drivers

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report"
}

# Loads of each driver
set drivers 0
set unannotated 0
foreach line [split $annotation "\n"] {
    # Drivers stand one space in, the loads below a partial one two
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr drivers
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    # An unconnected pin gives the net NULL, an unread input port none
    if {$net in {"" NULL}} continue
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads} { incr unannotated }
}
if {$drivers != $listed + $partial} {
    error "[expr {$listed + $partial}] unannotated drivers listed, $drivers read"
}
puts "$unannotated loaded drivers unannotated of $drivers listed, limit $unannotated_limit"
if {$unannotated > $unannotated_limit} {
    error "$spef leaves $unannotated loaded nets unannotated, over the limit of $unannotated_limit"
}

# ---------------------------------------------------------------------------
# Loop paths
# ---------------------------------------------------------------------------

# Paths end at D. The scan chain links some of these registers Q to SI,
# and that link, the shortest hold path between them, is no part of the
# loop while scan_en is low.
proc register_pins {patterns role} {
    set pins {}
    foreach pattern $patterns {
        set clocks [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "is_register_clock == 1"]
        if {![llength $clocks]} { error "$pattern names no register" }
        if {$role eq "start"} {
            lappend pins {*}$clocks
        } else {
            lappend pins {*}[get_pins -of_objects [get_cells -of_objects $clocks] -filter "lib_pin_name == D"]
        }
    }
    return $pins
}

source $path_groups

# Worst path of each group
set lines [list [format "%-12s %10s  %-46s %s" path slack_ps startpoint endpoint]]
set reports [list "$check at $corner, $netlist with $spef"]
set worst Inf
foreach {label from to} $named_paths {
    set starts [register_pins $from start]
    set ends   [register_pins $to end]
    set path [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 1]
    if {![llength $path]} { error "$label has no timed $check path" }
    set path  [lindex $path 0]
    set slack [sta::time_sta_ui [$path slack]]
    set worst [expr {min($worst, $slack)}]
    lappend lines [format "%-12s %10.1f  %-46s %s" $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

    # Full path
    sta::redirect_string_begin
    report_checks -from $starts -to $ends -path_delay $delay -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
    lappend reports "$label\n[sta::redirect_string_end]"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set file [open $out w]
puts $file [join $lines "\n"]
close $file
set file [open $paths w]
puts $file [join $reports "\n\n"]
close $file

puts [join $lines "\n"]
if {$worst < 0} {
    puts "loop slack $check $corner FAIL"
} else {
    puts "loop slack $check $corner PASS"
}
