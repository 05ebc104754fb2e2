# ---------------------------------------------------------------------------
# clock_tree.tcl    Top clock leaves and port registers after the tree
# ---------------------------------------------------------------------------

# Sourced by the back end's tree stage once the tree is built and the
# partitions' clock pins are hung on it, ahead of the timing repair, so that
# the repair and the router see the tree as it is signed off.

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
# 62.5 ps, since the repair and the route still move the mean a little. The
# clock leaves got their repeaters ahead of the register tree's trim, and
# arrivals are read on global routes (partition_clock.tcl).
set clock_repeaters $::clock_leaf_repeaters
start_routed_arrivals
update_arrivals
set port_delays [delay_early_port_registers clk slow 40 BUFx2_ASAP7_75t_R]
update_arrivals
set port_lifts  [lift_late_port_registers clk slow 40]
end_routed_arrivals
estimate_parasitics -placement
utl::info FLW 81 "clock tree: $clock_repeaters leaf repeaters, $port_delays port delay buffers, $port_lifts port registers lifted"
