# ---------------------------------------------------------------------------
# detour.tcl    Top: shortest rectilinear path between two points round the
#               partitions, and points at a given length along it
# ---------------------------------------------------------------------------

# Plain Tcl on integer coordinates, so that flow/top/test_detour.tcl runs it
# in tclsh. A box is {x1 y1 x2 y2}; a point inside it (not on its edge) is
# blocked. The slew step (slew.tcl) sets its buffers along this path, since
# the router takes a net round a partition that lies across the straight
# line between its ends: in S23 two nets from BUFx12f drivers at x 210 um
# had their loads at x 283 um beyond u_bank3, the straight line's half-way
# point lay on u_bank3, the buffer was moved to its east edge, and the
# driver's wire ran about 130 um round the partition's south end to reach it
# (186.6 and 180.7 ps at SS against the limit of 150 ps).

proc detour_blocked {boxes x y} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 1 }
    }
    return 0
}

# An axis-parallel segment is clear when it crosses no box's interior
proc detour_segment_clear {boxes ax ay bx by} {
    if {$ax != $bx && $ay != $by} { error "detour: segment $ax $ay $bx $by is not axis-parallel" }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$ay == $by} {
            if {$ay > $y1 && $ay < $y2 && max($ax, $bx) > $x1 && min($ax, $bx) < $x2} { return 0 }
        } else {
            if {$ax > $x1 && $ax < $x2 && max($ay, $by) > $y1 && min($ay, $by) < $y2} { return 0 }
        }
    }
    return 1
}

# The corner of a clear L from p to q (horizontal leg first, then vertical
# first), or "" when neither is clear
proc detour_link {boxes p q} {
    lassign $p px py
    lassign $q qx qy
    foreach corner [list [list $qx $py] [list $px $qy]] {
        lassign $corner cx cy
        if {[detour_segment_clear $boxes $px $py $cx $cy] && [detour_segment_clear $boxes $cx $cy $qx $qy]} {
            return $corner
        }
    }
    return ""
}

proc detour_distance {p q} {
    return [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
}

# A point inside a box is moved straight out through the box's nearest
# edge, margin beyond it; a partition pin lies on its partition's edge,
# inside the halo
proc detour_escape {boxes point margin} {
    lassign $point x y
    for {set i 0} {$i <= [llength $boxes]} {incr i} {
        set inside ""
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set inside $box; break }
        }
        if {$inside eq ""} { return [list $x $y] }
        lassign $inside x1 y1 x2 y2
        set options [list \
            [list [expr {$x - $x1}] [expr {$x1 - $margin}] $y] \
            [list [expr {$x2 - $x}] [expr {$x2 + $margin}] $y] \
            [list [expr {$y - $y1}] $x [expr {$y1 - $margin}]] \
            [list [expr {$y2 - $y}] $x [expr {$y2 + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $options] 0] d x y
    }
    error "detour: point $point cannot leave the boxes"
}

# The path from a to b as a list of points: a, the point where a leaves its
# box, the corners passed, where b leaves its box, and b. Each leg between
# two of them has a clear L (detour_link), except the legs out of a box,
# which are straight. Dijkstra on those points and the boxes' corners set
# margin outside them. Returns "" when no path exists.
proc detour_path {boxes a b margin} {
    set start [detour_escape $boxes $a $margin]
    set end   [detour_escape $boxes $b $margin]
    set nodes [list $start $end]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach corner [list [list [expr {$x1 - $margin}] [expr {$y1 - $margin}]] \
                             [list [expr {$x2 + $margin}] [expr {$y1 - $margin}]] \
                             [list [expr {$x1 - $margin}] [expr {$y2 + $margin}]] \
                             [list [expr {$x2 + $margin}] [expr {$y2 + $margin}]]] {
            if {![detour_blocked $boxes {*}$corner]} { lappend nodes $corner }
        }
    }
    set n [llength $nodes]
    for {set i 0} {$i < $n} {incr i} {
        set dist($i) Inf
        set done($i) 0
        set from($i) -1
    }
    set dist(0) 0
    while 1 {
        set u -1
        for {set i 0} {$i < $n} {incr i} {
            if {!$done($i) && $dist($i) ne "Inf" && ($u < 0 || $dist($i) < $dist($u))} { set u $i }
        }
        if {$u < 0 || $u == 1} break
        set done($u) 1
        for {set v 0} {$v < $n} {incr v} {
            if {$done($v)} continue
            set d [expr {$dist($u) + [detour_distance [lindex $nodes $u] [lindex $nodes $v]]}]
            if {$dist($v) ne "Inf" && $d >= $dist($v)} continue
            if {[detour_link $boxes [lindex $nodes $u] [lindex $nodes $v]] eq ""} continue
            set dist($v) $d
            set from($v) $u
        }
    }
    if {$dist(1) eq "Inf"} { return "" }
    set chain {}
    for {set v 1} {$v >= 0} {set v $from($v)} { set chain [linsert $chain 0 [lindex $nodes $v]] }
    set path [list $a]
    if {$start ne $a} { lappend path $start }
    foreach point [lrange $chain 1 end] { lappend path $point }
    if {$end ne $b} { lappend path $b }
    return $path
}

proc detour_length {path} {
    set length 0
    for {set i 1} {$i < [llength $path]} {incr i} {
        incr length [detour_distance [lindex $path [expr {$i - 1}]] [lindex $path $i]]
    }
    return $length
}

# The point at length s along the path. Within a leg it lies on the
# straight line between the leg's ends, as the repair rounds set their
# buffers, unless that point is blocked; it then lies on the leg's L.
proc detour_point {boxes path s} {
    set s [expr {max(0, $s)}]
    for {set i 1} {$i < [llength $path]} {incr i} {
        set p [lindex $path [expr {$i - 1}]]
        set q [lindex $path $i]
        set leg [detour_distance $p $q]
        if {$s > $leg && $i < [llength $path] - 1} {
            set s [expr {$s - $leg}]
            continue
        }
        lassign $p px py
        lassign $q qx qy
        if {$leg == 0} { return [list $qx $qy] }
        set t [expr {min(1.0, double($s) / $leg)}]
        set x [expr {int(round($px + $t * ($qx - $px)))}]
        set y [expr {int(round($py + $t * ($qy - $py)))}]
        if {![detour_blocked $boxes $x $y]} { return [list $x $y] }
        set corner [detour_link $boxes $p $q]
        if {$corner eq ""} { set corner [list $qx $py] }
        lassign $corner cx cy
        set first [detour_distance $p $corner]
        if {$s <= $first} {
            set f [expr {$first ? double($s) / $first : 0.0}]
            return [list [expr {int(round($px + $f * ($cx - $px)))}] [expr {int(round($py + $f * ($cy - $py)))}]]
        }
        set second [expr {$leg - $first}]
        set f [expr {$second ? double($s - $first) / $second : 0.0}]
        return [list [expr {int(round($cx + $f * ($qx - $cx)))}] [expr {int(round($cy + $f * ($qy - $cy)))}]]
    }
    return [lindex $path end]
}
