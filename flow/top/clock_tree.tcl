# ---------------------------------------------------------------------------
# clock_tree.tcl    Top clock leaves and port registers after the tree
# ---------------------------------------------------------------------------

# Sourced by the back end's tree stage once the tree is built and the
# partitions' clock pins are hung on it, ahead of the timing repair, so that
# the repair and the router see the tree as it is signed off.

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

# Port registers whose clock arrives more than late_ps after the mean are
# hung on the net above their leaf buffer, one stage earlier. In S11 the
# post-route repair delayed only early port registers, and
# u_decode.u_upd_port.spare_valid ended 62.9 ps after the mean against
# sign-off's 62.5 ps.
proc lift_late_port_registers {clock corner late_ps} {
    set mean  [mean_clock_arrival $clock $corner]
    set ports [port_registers]
    set all   [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} { utl::error FLW 78 "no register latencies for $clock" }
    set lifted 0
    dict for {pin corners} [dict get $all $clock] {
        if {![dict exists $ports [get_full_name [$pin instance]]]} continue
        set offset [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
        if {$offset <= $late_ps} continue
        set iterm  [sta::sta_to_db_pin $pin]
        set driver ""
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            utl::warn FLW 79 "late port register [get_full_name $pin] is not behind a buffer"
            continue
        }
        set parent [[$driver findITerm A] getNet]
        $iterm disconnect
        $iterm connect $parent
        incr lifted
        utl::info FLW 80 [format "port register %s %.1f ps late, moved from %s to %s" \
            [get_full_name $pin] $offset [[[$driver findITerm Y] getNet] getName] [$parent getName]]
    }
    return $lifted
}

# ---------------------------------------------------------------------------
# Leaves and port registers
# ---------------------------------------------------------------------------

# Port registers are held within 40 ps of the mean here, inside sign-off's
# 62.5 ps, since the repair and the route still move the mean a little
set clock_repeaters [repair_clock_leaves 25 20 BUFx6f_ASAP7_75t_R]
estimate_parasitics -placement
set port_delays [delay_early_port_registers clk slow 40 BUFx2_ASAP7_75t_R]
set port_lifts  [lift_late_port_registers clk slow 40]
estimate_parasitics -placement
utl::info FLW 81 "clock tree: $clock_repeaters leaf repeaters, $port_delays port delay buffers, $port_lifts port registers lifted"
