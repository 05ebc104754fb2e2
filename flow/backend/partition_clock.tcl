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

# The top's clock wires are timed with more resistance than the shared
# estimate in setup.tcl, which was fitted to the ordering partition's short
# tree. On the top's S4 clock tree, register arrivals on that estimate came
# out 88.7 ps (rms) from those on its global route (mean 466.0 against
# 552.2 ps, max 502.7 against 659.6 ps), and the trim below balanced the
# wrong figures. With 2.5 and 3 times the resistance the error was 17.5
# and 19.0 ps. This holds for the rest of the clock-tree stage, its repair
# included, and the global route stage times on its own routes.
proc clock_wire_estimate {} {
    set_wire_rc -clock -resistance 0.0531 -capacitance 0.12
}
clock_wire_estimate

proc update_arrivals {} {
    estimate_parasitics -placement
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
        if {[string match delaybuf_* [$inst getName]]} { lappend buffers $inst }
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
proc trim_register_tree {limit floor quantile} {
    set block [ord::get_db_block]
    set delay [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set report {}

    set removed 0
    while {$removed < 8} {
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

# Each partition's registers should see the clock at the mean arrival of the
# top's own registers. Every partition is fed from the end of the clock trunk,
# where the top's tree branches, by repeaters every 80 um and a buffer beside
# its pin. Fed from the port instead, the partitions shared no clock path with
# the top's registers and the top's latency rose to 628 ps. Where
# the latest partition would still be late, delay buffers go in at the root
# of the top's tree, and delay buffers ahead of each pin buffer then take up
# the rest.
proc balance_partition_clocks {partition_clocks} {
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
    global_connect
    estimate_parasitics -placement
}
