# ---------------------------------------------------------------------------
# partition_clock.tcl    Top register tree trim and partition clock pins
# ---------------------------------------------------------------------------

# Middle of the min and max clock tree path of a partition's slow view, in ps
proc partition_insertion {master} {
    foreach folder $::partition_views {
        set path $folder/${master}_slow.lib
        if {![file exists $path]} continue
        set text [read [set file [open $path]]]
        close $file
        set values {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \x7b\s*values\("([0-9.]+)"\)}]
            if {![regexp $pattern $text -> value]} {
                utl::error FLW 30 "no $kind in $path"
            }
            lappend values $value
        }
        return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    utl::error FLW 31 "no slow view of $master in $::partition_views"
}

# Rising clock arrival at an instance pin at the slow corner, in ps
proc slow_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 32 "no pin $name" }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} { utl::error FLW 33 "no clk arrival at $name" }
    return [expr {[dict get $times clk slow] * 1e12}]
}

# The top's clock wires are timed with twice the capacitance of the shared
# estimate in setup.tcl, which was fitted to the ordering partition's short
# tree. On S13's tree, register arrivals on the placement estimate were
# compared with those on a global route of the same database: with the shared
# estimate they came out 137.7 ps early on average and 35.6 ps apart (rms,
# mean removed), with 2.75 times its resistance (the value until S12) 75.9
# and 32.2 ps, and with twice its capacitance 37.1 and 26.8 ps, the best of
# 16 pairs tried. This holds for the repair of the clock-tree stage. The
# tree itself is balanced on global routes (below).
proc clock_wire_estimate {} {
    set_wire_rc -clock -resistance 0.0193 -capacitance 0.24
}
clock_wire_estimate

# While the tree is balanced, arrivals are read on global routes, which are
# made again for the changed nets after each edit. On S13's tree the
# placement estimate was 27 to 37 ps (rms) off the global route's arrivals
# for every wire resistance and capacitance tried, and clock nets that run
# around the partitions came out up to 51 ps slower a stage. The trim then
# raised gated g_stage branches that were already late. The route makes no
# congestion passes: ahead of the repair, scan_en still reaches 2,731 pins,
# and the stock 50 passes had not ended after 20 minutes.
set ::routed_arrivals 0

proc start_routed_arrivals {} {
    set layer $::env(MAX_LAYER)
    set_routing_layers -signal M2-$layer -clock M4-$layer
    set_global_routing_layer_adjustment M2-$layer 0.25
    global_connect
    global_route -congestion_iterations 0 -allow_congestion
    global_route -start_incremental
    set ::routed_arrivals 1
}

proc end_routed_arrivals {} {
    global_connect
    global_route -end_incremental -allow_congestion
    set ::routed_arrivals 0
}

proc update_arrivals {} {
    if {$::routed_arrivals} {
        global_connect
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
    sta::worst_slack_cmd max
}

proc place_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net never takes the name of the buffer that drives it, because Verilog
# keeps instances and nets in one name space: the final netlist of the first
# full pass failed to compile for the scan shift simulation.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

# Puts a buffer between load pins and the net that they share
proc insert_before {terms master name x y} {
    set net [[lindex $terms 0] getNet]
    set buffer [place_buffer $master $name $x $y]
    set output [new_net $name]
    foreach term $terms {
        $term disconnect
        $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $buffer
}

# Registers and clock-gate pins below a clock net
proc clock_sinks_below {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
        } else {
            if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"} {
                lappend sinks [$inst getName]/CLK
            }
            continue
        }
        if {$output ne "NULL"} { lappend sinks {*}[clock_sinks_below $output] }
    }
    return $sinks
}

# The tree builder's delay buffers on the path from the root to a pin,
# nearest the pin first
proc delay_buffers_above {pin_name} {
    set buffers {}
    set term [[ord::get_db_block] findITerm $pin_name]
    while {$term ne "NULL"} {
        set net [$term getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match delaybuf_* $name] || [string match *_skew_delay_* $name]} {
            lappend buffers $inst
        }
        set term [$inst findITerm A]
        if {$term eq "NULL"} { set term [$inst findITerm CLK] }
    }
    return $buffers
}

proc remove_clock_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} { lappend loads $term }
    }
    foreach term $loads {
        $term disconnect
        $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Slow arrival of every register clock pin, with the mean
proc register_arrivals {} {
    update_arrivals
    set rows {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        if {![dict exists $corners slow]} continue
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || $term eq ""} continue
        lappend rows [list [sta::time_sta_ui [dict get $corners slow]] \
            [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
    return [list [mean_clock_arrival clk slow] [lsort -real -index 0 $rows]]
}

# The tree builder gives the ungated registers a tree of their own behind
# five delay buffers, matched to the gated branches, and then buffers its
# long wires. The ungated registers, few and spread over the die, came out
# from 17 ps before to 78 ps after the mean at the slow corner, over the
# port skew limit. Delay buffers come off the latest register's path while
# it is late, and leaves whose registers are all early then get delay
# buffers ahead of their driver.
#
# Early is judged against the arrival that a given share of the registers
# reach (quantile), not against the mean. On S4's global route the gated
# update-port registers at the west edge, about 500 cells with no delay
# buffer above them, came 100 ps after the mean (fast corner); the hold
# repair then put five buffers on each of their inputs, and the detailed
# route did not converge in that corner (382 markers after 16 iterations).
# Raising the other leaves to them instead brings the port registers
# together.
proc trim_register_tree {limit floor quantile {max_removed 8}} {
    set block [ord::get_db_block]
    set delay [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set report {}

    set removed 0
    while {$removed < $max_removed} {
        lassign [register_arrivals] mean rows
        if {$removed == 0} {
            lappend report [format "registers before trim: %.1f to %.1f ps, mean %.1f ps" \
                [lindex $rows 0 0] [lindex $rows end 0] $mean]
        }
        set target [lindex $rows [expr {int($quantile * ([llength $rows] - 1))}] 0]
        set table [dict create]
        foreach row $rows { dict set table [lindex $row 1] [lindex $row 0] }

        # The latest register with a delay buffer that can go
        set chosen ""
        foreach row [lreverse $rows] {
            lassign $row ps pin
            if {$ps - $target <= $limit} break
            foreach buffer [delay_buffers_above $pin] {
                set name [$buffer getName]
                set step [expr {[slow_arrival $name/Y] - [slow_arrival $name/A]}]
                set earliest 1e9
                foreach sink [clock_sinks_below [[$buffer findITerm Y] getNet]] {
                    if {[dict exists $table $sink]} { set earliest [expr {min($earliest, [dict get $table $sink])}] }
                }
                if {$earliest - $step >= $target - $floor} {
                    set chosen $buffer
                    break
                }
            }
            if {$chosen ne ""} break
        }
        if {$chosen eq ""} break
        remove_clock_buffer $chosen
        incr removed
    }

    # Leaf drivers and the latest arrival among their registers
    set added 0
    for {set round 0} {$round < 8} {incr round} {
        lassign [register_arrivals] mean rows
        set target [lindex $rows [expr {int($quantile * ([llength $rows] - 1))}] 0]
        if {$round == 0} {
            lappend report [format "leaves raised toward %.1f ps (quantile %.2f), mean %.1f ps" \
                $target $quantile $mean]
        }
        set latest [dict create]
        foreach row $rows {
            lassign $row ps pin
            set net [[$block findITerm $pin] getNet]
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set driver [$term getInst]
                set key [$driver getName]
                if {![dict exists $latest $key] || [dict get $latest $key] < $ps} { dict set latest $key $ps }
            }
        }
        set early 0
        dict for {key ps} $latest {
            if {$ps >= $target - $limit} continue
            set driver [$block findInst $key]
            set input [$driver findITerm A]
            if {$input eq "NULL"} { set input [$driver findITerm CLK] }
            if {$input eq "NULL"} continue
            lassign [$driver getLocation] x y
            insert_before [list $input] $delay ${key}_skew_delay_$round $x $y
            incr early
            incr added
        }
        if {!$early} break
    }
    lassign [register_arrivals] mean rows
    lappend report [format "registers after trim: %.1f to %.1f ps, mean %.1f ps, %d delay buffers removed, %d added at leaves" \
        [lindex $rows 0 0] [lindex $rows end 0] $mean $removed $added]
    return $report
}

# Clock nets that reach registers or clock gates far from their driver get
# a buffer at each far group's centre. At the rebuilt top's global route,
# leaves of the g_stage[3] clocks reached registers 60 to 80 um from their
# buffer and the register clock pins saw up to 197 ps of slew at TT, against
# sign-off's 60 ps for this kit; with a BUFx6f at each group of registers
# more than 25 um away, no register clock pin was over 45 ps on placement
# estimates. In S11 the leaf clknet_leaf_0_clk fed clock gates 134 um
# apart, and its repair buffer wire4407 saw 231.6 ps at SS.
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
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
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

# Each partition's registers should see the clock at the mean arrival of the
# top's own registers. Every partition is fed from the end of the clock trunk,
# where the top's tree branches, by repeaters every 80 um and a buffer beside
# its pin. Fed from the port instead, the partitions shared no clock path with
# the top's registers and the top's latency rose to 628 ps. Where
# the latest partition would still be late, delay buffers go in at the root
# of the top's tree, and delay buffers ahead of each pin buffer then take up
# the rest.
proc balance_partition_clocks {partition_clocks} {
    # Leaf repeaters go in ahead of the trim, so that the trim balances the
    # branches that they delay. In S12 they went in after it: a repeater
    # ahead of a g_stage spare_clk clock gate added 50 to 60 ps to a branch
    # that the trim had already raised with three or four delay buffers, and
    # at global route those registers were clocked up to 165 ps after the
    # mean (hold -62.6 ps on shift links into them before repair).
    set ::clock_leaf_repeaters [repair_clock_leaves 25 20 BUFx6f_ASAP7_75t_R]
    start_routed_arrivals
    set trim [trim_register_tree 20.0 100.0 0.9]
    set db       [ord::get_db]
    set block    [ord::get_db_block]
    set drive    [$db findMaster BUFx12f_ASAP7_75t_R]
    set repeater [$db findMaster BUFx12f_ASAP7_75t_R]
    set delay    [$db findMaster BUFx2_ASAP7_75t_R]
    set gap      [ord::microns_to_dbu 1.0]
    set span     [ord::microns_to_dbu 80.0]

    # The trunk from the port to the first branch of the top's tree is shared
    set trunk [[$block findBTerm clk] getNet]
    while 1 {
        set tree_roots {}
        foreach term [$trunk getITerms] {
            if {![$term isOutputSignal]} { lappend tree_roots $term }
        }
        if {![llength $tree_roots]} { utl::error FLW 34 "clock trunk [$trunk getName] has no load" }
        set inst [[lindex $tree_roots 0] getInst]
        if {[llength $tree_roots] > 1 || ![string match BUF* [[$inst getMaster] getName]] \
                || [string match clkbuf_* [$inst getName]]} break
        set trunk [[$inst findITerm Y] getNet]
    }
    lassign [[lindex $tree_roots 0] getAvgXY] found trunk_x trunk_y

    # Pin buffers, and repeaters from the end of the trunk
    set partitions {}
    foreach {inst old_net} $partition_clocks {
        set name [$inst getName]
        set pin  [$inst findITerm clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        set x $pin_x
        set y $pin_y
        if {$pin_y <= [$box yMin] + $gap} {
            set y [expr {[$box yMin] - $gap - [$drive getHeight]}]
        } elseif {$pin_y >= [$box yMax] - $gap} {
            set y [expr {[$box yMax] + $gap}]
        } elseif {$pin_x <= [$box xMin] + $gap} {
            set x [expr {[$box xMin] - $gap - [$drive getWidth]}]
        } else {
            set x [expr {[$box xMax] + $gap}]
        }
        set feed [place_buffer $drive ${name}_clock_drive $x $y]
        set net  [new_net ${name}_clock]
        [$feed findITerm Y] connect $net
        $pin connect $net

        # The first repeater stands at the end of the trunk, so that the
        # trunk carries only short stubs. With the first one 80 um out, its
        # slew reached 174 ps at global route.
        set steps [expr {int((abs($trunk_x - $x) + abs($trunk_y - $y)) / $span) + 1}]
        set source $trunk
        for {set step 1} {$step <= $steps} {incr step} {
            set fraction [expr {double($step - 1) / $steps}]
            set repeat [place_buffer $repeater ${name}_clock_repeat_$step \
                [expr {$trunk_x + $fraction * ($x - $trunk_x)}] [expr {$trunk_y + $fraction * ($y - $trunk_y)}]]
            [$repeat findITerm A] connect $source
            set source [new_net ${name}_clock_repeat_$step]
            [$repeat findITerm Y] connect $source
        }
        [$feed findITerm A] connect $source
        lappend partitions [list $inst $feed [partition_insertion [[$inst getMaster] getName]] $steps]
    }

    # Delay at the root of the top's tree while the latest partition is late
    set root_delays 0
    while 1 {
        update_arrivals
        set target [mean_clock_arrival clk slow]
        set latest 0
        foreach partition $partitions {
            lassign $partition inst feed insertion
            set latest [expr {max($latest, [slow_arrival [$inst getName]/clk] + $insertion)}]
        }
        if {$latest - $target <= 8.0 || $root_delays >= 40} break
        incr root_delays
        set buffer [insert_before $tree_roots $delay clock_root_delay_$root_delays $trunk_x $trunk_y]
        set tree_roots [list [$buffer findITerm A]]
    }

    # Delay ahead of each pin buffer while a whole buffer still fits
    set report [open $::reports/partition_clocks.rpt w]
    foreach line $trim { puts $report $line }
    puts $report [format "%-8s %9s %9s %9s %9s %7s %6s" partition insertion pin_ps regs_ps error \
        repeats delays]
    foreach partition $partitions {
        lassign $partition inst feed insertion steps
        set name [$inst getName]
        lassign [$feed getLocation] x y
        set arrival [slow_arrival $name/clk]
        set delays 0
        set step_delay 30.0
        while {$target - $insertion - $arrival > $step_delay / 2 && $delays < 24} {
            incr delays
            insert_before [list [$feed findITerm A]] $delay ${name}_clock_delay_$delays $x $y
            update_arrivals
            set before $arrival
            set arrival [slow_arrival $name/clk]
            set step_delay [expr {max(5.0, $arrival - $before)}]
        }
        puts $report [format "%-8s %9.1f %9.1f %9.1f %9.1f %7d %6d" $name $insertion $arrival \
            [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $target}] $steps $delays]
    }
    update_arrivals
    puts $report [format "top registers: mean %.1f ps at the slow corner, %d delay buffers at the root" \
        [mean_clock_arrival clk slow] $root_delays]
    close $report
    puts [exec cat $::reports/partition_clocks.rpt]

    # The estimate is made again once the supplies are joined, or the
    # repair that follows stops with EST-0104
    end_routed_arrivals
    global_connect
    estimate_parasitics -placement
}
