# ---------------------------------------------------------------------------
# restitch.tcl    Scan chains restitched by clock leaf
# ---------------------------------------------------------------------------

# The placement order crossed from one clock leaf to another at three links
# in four, and every such link needed hold buffers, since its launch and
# capture clocks share only the upper tree and the derates then part them.
# Links within one leaf needed none. After the tree is built, each domain's
# flops are therefore chained leaf by leaf. Sorting the leaves by arrival
# gained nothing over this, because neighbours in that order arrive within
# a picosecond or two of each other and their links still need buffers,
# while the chains grew from 3 to 10 mm in the bank. The chain takes the
# nearest leaf next, and within a leaf the nearest flop.

namespace eval restitch {

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"
                  && ![[$inst getMaster] isBlock]}]
}

# The scan input pin fed by a net, through buffers that serve nothing else
proc next_scan_input {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_scan_flop $inst] && [[$term getMTerm] getName] eq "SI"} { return $term }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set found [next_scan_input [[$inst findITerm Y] getNet]]
        if {$found ne ""} { return $found }
    }
    return ""
}

# The pin that leads a chain's last net to its scan output port
proc output_sink {net port} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        foreach bterm [$out getBTerms] {
            if {[$bterm getName] eq $port} { return $term }
        }
    }
    utl::error FLW 90 "no buffer leads [$net getName] to $port"
}

# Flops of one chain from its scan input port, with the net that feeds the
# first and the pin that takes the last one's output
proc trace {block index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} { utl::error FLW 91 "no port scan_in\[$index\]" }
    set net [$port getNet]
    set head ""
    set flops {}
    while {1} {
        set term [next_scan_input $net]
        if {$term eq ""} break
        if {$head eq ""} { set head [$term getNet] }
        set inst [$term getInst]
        lappend flops $inst
        if {[llength $flops] > 5000} { utl::error FLW 92 "chain $index does not end" }
        set net [[$inst findITerm QN] getNet]
    }
    if {![llength $flops]} { utl::error FLW 93 "chain $index reaches no flop" }
    return [list $head $flops [output_sink $net "scan_out\[$index\]"]]
}

# Nearest-first walk through a leaf's flops from a point
proc walk {flops x y} {
    set order {}
    set left $flops
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set position 0
        foreach inst $left {
            lassign [centre $inst] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $inst
        lassign [centre $inst] x y
    }
    return $order
}

proc run {chain_spec report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Synchronizer first stages and the partition chains that the scan
    # stage listed stay as they are
    set first_stages {}
    set kept_lines {}
    set input [open $report r]
    foreach line [split [read $input] \n] {
        if {[regexp {^first_stage (\S+)$} $line -> name]} { lappend first_stages $name }
        if {[regexp {^(macro|first_stage) } $line]} { lappend kept_lines $line }
    }
    close $input

    set chains {}
    set moved_links 0
    set leaf_total 0
    foreach item $chain_spec {
        lassign [split $item =] domain indices
        set indices [lsort -integer [split $indices ,]]
        set heads {}
        set sinks {}
        set flops {}
        foreach index $indices {
            lassign [trace $block $index] head members sink
            lappend heads $head
            lappend sinks $sink
            lappend flops {*}$members
        }

        # Leaves in nearest-first order, each walked nearest-first
        set leaves [dict create]
        foreach inst $flops {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set centres [dict create]
        dict for {leaf members} $leaves {
            set sx 0.0
            set sy 0.0
            foreach inst $members {
                lassign [centre $inst] fx fy
                set sx [expr {$sx + $fx}]
                set sy [expr {$sy + $fy}]
            }
            dict set centres $leaf [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        }
        incr leaf_total [dict size $leaves]

        lassign [centre [lindex $flops 0]] x y
        set order {}
        while {[dict size $centres]} {
            set best ""
            set best_distance Inf
            dict for {leaf point} $centres {
                lassign $point lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            dict unset centres $best
            set walked [walk [dict get $leaves $best] $x $y]
            lappend order {*}$walked
            lassign [centre [lindex $walked end]] x y
        }

        # Equal shares, none ending on a synchronizer's first stage
        set count [llength $indices]
        for {set number 0} {$number < $count} {incr number} {
            set from [expr {$number * [llength $order] / $count}]
            set to   [expr {($number + 1) * [llength $order] / $count - 1}]
            set share [lrange $order $from $to]
            set position [expr {[llength $share] - 1}]
            while {$position > 0 && [[lindex $share end] getName] in $first_stages} {
                incr position -1
                set last [lindex $share end]
                lset share end [lindex $share $position]
                lset share $position $last
            }
            lappend chains [list [lindex $indices $number] $domain [lindex $heads $number] \
                                 [lindex $sinks $number] $share]
        }
    }

    # Stitching
    foreach chain $chains {
        foreach inst [lindex $chain 4] { [$inst findITerm SI] disconnect }
    }
    foreach chain $chains {
        lassign $chain index domain head sink share
        set previous $head
        foreach inst $share {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        $sink disconnect
        $sink connect $previous
    }

    # Report in the scan stage's form
    set output [open $report w]
    puts $output [format "# %-6s %-7s %6s %9s  first / last" chain domain flops wire_um]
    set cross 0
    foreach chain [lsort -integer -index 0 $chains] {
        lassign $chain index domain head sink share
        set length 0.0
        set previous ""
        foreach inst $share {
            lassign [centre $inst] x y
            if {$previous ne ""} {
                lassign [centre $previous] px py
                set length [expr {$length + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
                if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr cross }
            }
            set previous $inst
        }
        puts $output [format "chain %-6s %-7s %6d %9.0f  %s / %s" $index $domain [llength $share] \
            $length [[lindex $share 0] getName] [[lindex $share end] getName]]
    }
    foreach line $kept_lines { puts $output $line }
    close $output
    utl::info FLW 94 "scan chains restitched over $leaf_total clock leaves, $cross links between leaves"
}

}
