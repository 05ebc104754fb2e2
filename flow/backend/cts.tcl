# ---------------------------------------------------------------------------
# cts.tcl    Clock tree, timing repair and legalization
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl
read_stage scan

set block [ord::get_db_block]
set hold_margin  $::env(HOLD_MARGIN)
set setup_margin $::env(SETUP_MARGIN)

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins come off the net here and
# join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set term [$inst findITerm clk]
    lappend sram_clocks $inst [$term getNet]
    $term disconnect
}

# A partition's clock pin is hung on the tree by its own insertion delay
# once the tree is built (below). Left on the net, the tree builder balanced
# the top's registers against the partitions with 144 delay buffers and
# 1.2 ns of latency.
set partition_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $sram_masters} continue
    set term [$inst findITerm clk]
    lappend partition_clocks $inst [$term getNet]
    $term disconnect
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# A level may set its own tree options and steps around the tree builder
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} { set cts_args $::env(CTS_ARGS) }
if {[info exists ::env(CTS_BEFORE_TCL)] && $::env(CTS_BEFORE_TCL) ne ""} { source $::env(CTS_BEFORE_TCL) }

set root_buffer BUFx12_ASAP7_75t_R
clock_tree_synthesis \
    -buf_list         [list $root_buffer BUFx12f_ASAP7_75t_R] \
    -root_buf         $root_buffer \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets \
    {*}$cts_args

# Each SRAM gets a buffer beside its clock pin, fed from the net above the
# leaf whose buffer lies closest. Hung on that leaf itself, 30 to 118 um
# away, the bank's SRAMs were clocked 70 to 138 ps after the mean register
# at the slow corner. Buffered at the leaves' depth they trail by 39 to 60 ps.
proc leaf_nets {net} {
    set leaves {}
    set driven_flops 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend leaves {*}[leaf_nets $output] }
        } elseif {[string match SDF* $master]} {
            incr driven_flops
        }
    }
    if {$driven_flops} { lappend leaves $net }
    return $leaves
}

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set sram_gap    [ord::microns_to_dbu 1.0]
foreach {inst net} $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [leaf_nets $net] {
        foreach term [$leaf getITerms] {
            if {![$term isOutputSignal]} continue
            lassign [$term getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $term
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { utl::error FLW 20 "no register leaf for [$inst getName]" }
    set feed [[[$best getInst] findITerm A] getNet]

    set name   [$inst getName]
    set buffer [odb::dbInst_create $block $sram_buffer ${name}_clock_buffer]
    set clock  [odb::dbNet_create $block ${name}_clock]
    $clock setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock
    $pin connect $clock

    # Outside the macro edge that holds the pin, legalized with the repair
    set box [$inst getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $sram_gap - [$sram_buffer getWidth]}]
    } else {
        set x [expr {[$box xMax] + $sram_gap}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 21 [format "%s clock buffered from %s, leaf buffer %.1f um from its pin" \
        $name [$feed getName] [ord::dbu_to_microns $best_distance]]
}
global_connect

# ---------------------------------------------------------------------------
# Propagated clocks
# ---------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable

set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Partition clocks
# ---------------------------------------------------------------------------

# Each partition's registers should see the clock at the mean arrival of the
# top's own registers, with the partition's insertion delay taken as the
# middle of min and max clock tree path in its slow view
if {[llength $partition_clocks]} {
    source $::env(FLOW_DIR)/backend/partition_clock.tcl
    balance_partition_clocks $partition_clocks
}

if {[info exists ::env(CTS_AFTER_TCL)] && $::env(CTS_AFTER_TCL) ne ""} { source $::env(CTS_AFTER_TCL) }

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The chains and the scan_en net get their buffers in the repair below
source $::env(FLOW_DIR)/backend/restitch.tcl
restitch::run $::env(SCAN_CHAINS) $reports/scan_chains.rpt
estimate_parasitics -placement

report_stage cts_tree

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

write_db $build/cts.odb
estimate_parasitics -placement
report_stage cts
