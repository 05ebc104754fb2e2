# ---------------------------------------------------------------------------
# reroute.tcl    Changed cells and the nets around them
# ---------------------------------------------------------------------------

# Each cell's master, location and the nets on its pins
proc pin_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend nets [[$term getMTerm] getName]=[$net getName]
    }
    return $nets
}
# Nets on every cell within reach_um of an anchor cell, anchors included
proc neighbour_nets {block anchors reach_um} {
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {int($reach_um * $dbu)}]
    set cell  [expr {5 * $dbu}]
    set grid  [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set bb [$inst getBBox]
        for {set gx [expr {[$bb xMin] / $cell}]} {$gx <= [$bb xMax] / $cell} {incr gx} {
            for {set gy [expr {[$bb yMin] / $cell}]} {$gy <= [$bb yMax] / $cell} {incr gy} {
                dict lappend grid $gx,$gy $inst
            }
        }
    }
    set near [dict create]
    foreach anchor $anchors {
        set ab [$anchor getBBox]
        set x0 [expr {[$ab xMin] - $reach}]
        set x1 [expr {[$ab xMax] + $reach}]
        set y0 [expr {[$ab yMin] - $reach}]
        set y1 [expr {[$ab yMax] + $reach}]
        for {set gx [expr {$x0 / $cell}]} {$gx <= $x1 / $cell} {incr gx} {
            for {set gy [expr {$y0 / $cell}]} {$gy <= $y1 / $cell} {incr gy} {
                if {![dict exists $grid $gx,$gy]} continue
                foreach inst [dict get $grid $gx,$gy] {
                    set bb [$inst getBBox]
                    if {[$bb xMax] < $x0 || [$bb xMin] > $x1 || [$bb yMax] < $y0 || [$bb yMin] > $y1} continue
                    dict set near [$inst getName] $inst
                }
            }
        }
    }
    set nets [dict create]
    dict for {name inst} $near {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Cells added, resized, moved or reconnected since the before array was
# taken (master, location and pin nets of each cell by name)
proc changed_cells {block before_name} {
    upvar #0 $before_name before
    set anchors {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && [lindex $before($name) 1] eq [$inst getLocation]
            && [lindex $before($name) 0] eq [[$inst getMaster] getName]
            && [lindex $before($name) 2] eq [pin_nets $inst]} continue
        lappend anchors $inst
    }
    return $anchors
}
