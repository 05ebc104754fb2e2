# ---------------------------------------------------------------------------
# test_detour.tcl    Cases of the slew step's path round the partitions
# ---------------------------------------------------------------------------

# Run by `make flow-test` in tclsh: tclsh flow/top/test_detour.tcl [DETOUR_FILE]
# The boxes are the top's S23 floorplan in nm (one unit is 1 nm here): the
# four banks and the ordering partition with their 2.16 um halo, and the
# keep-out north of the ordering partition. Prints DETOUR PASS or fails.

set file [expr {$argc ? [lindex $argv 0] : [file join [file dirname [info script]] detour.tcl]}]
source $file

proc um {value} { return [expr {int(round($value * 1000))}] }
proc halo_box {x1 y1 x2 y2} {
    set h 2.16
    return [list [um [expr {$x1 - $h}]] [um [expr {$y1 - $h}]] [um [expr {$x2 + $h}]] [um [expr {$y2 + $h}]]]
}

set boxes [list \
    [halo_box   1.8 38.9  66.0 180.4] \
    [halo_box  72.4 38.9 136.6 180.4] \
    [halo_box 143.0 38.9 207.1 180.4] \
    [halo_box 213.8 38.9 278.0 180.4] \
    [halo_box 289.0 38.9 371.2 121.2] \
    [list [um 315.1] [um 125.5] [um 345.1] [um 155.5]]]
set margin [um 1.0]

set failures 0
proc check {name condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "DETOUR FAIL $name: $text"
        incr ::failures
    }
}

# Every leg of a path is clear of the boxes along one of its L's, and every
# point set on it lies outside them
proc check_path {name path} {
    check $name {[llength $path] >= 2} "no path"
    for {set i 1} {$i < [llength $path]} {incr i} {
        set p [lindex $path [expr {$i - 1}]]
        set q [lindex $path $i]
        set ok [expr {[detour_link $::boxes $p $q] ne ""}]
        if {!$ok && $i == 1} {
            # the leg out of a box from a pin on its edge
            set ok [expr {[lindex $p 0] == [lindex $q 0] || [lindex $p 1] == [lindex $q 1]}]
        }
        if {!$ok && $i == [llength $path] - 1} {
            set ok [expr {[lindex $p 0] == [lindex $q 0] || [lindex $p 1] == [lindex $q 1]}]
        }
        check $name {$ok} "leg $p to $q crosses a box"
    }
}

# 1. The S23 case: a driver in the channel between u_bank2 and u_bank3,
# loads in the channel between u_bank3 and u_order. The straight line
# crosses u_bank3; the path runs round its south end, about 134 um.
set a [list [um 210.0] [um 65.0]]
set b [list [um 283.0] [um 67.0]]
set path [detour_path $boxes $a $b $margin]
check_path round_bank3 $path
set length [detour_length $path]
check round_bank3 {$length >= [um 130.0] && $length <= [um 138.0]} \
    "length [expr {$length / 1000.0}] um, expected 130 to 138"
foreach s [list [um 12.0] [um 45.0] [um 67.0] [um 90.0] [um 120.0]] {
    lassign [detour_point $boxes $path $s] x y
    check round_bank3 {![detour_blocked $boxes $x $y]} "point at [expr {$s / 1000.0}] um is on a box"
}
lassign [detour_point $boxes $path [um 67.0]] x y
check round_bank3 {$y < [um 36.74]} "half-way point at y [expr {$y / 1000.0}] um, not south of u_bank3"

# 2. A clear path along the south strip: its length is the distance, and
# its points lie on the straight line
set a [list [um 100.0] [um 20.0]]
set b [list [um 300.0] [um 30.0]]
set path [detour_path $boxes $a $b $margin]
check_path strip $path
check strip {[detour_length $path] == [um 210.0]} "length [expr {[detour_length $path] / 1000.0}] um, expected 210"
lassign [detour_point $boxes $path [um 105.0]] x y
check strip {$x == [um 200.0] && $y == [um 25.0]} "mid point [expr {$x / 1000.0}] [expr {$y / 1000.0}], expected 200 25"

# 3. A pin on u_bank3's east edge to a pin on u_order's west edge: both
# leave their halo, 11 um in all
set a [list [um 278.0] [um 100.0]]
set b [list [um 289.0] [um 100.0]]
set path [detour_path $boxes $a $b $margin]
check_path pins $path
check pins {[detour_length $path] == [um 11.0]} "length [expr {[detour_length $path] / 1000.0}] um, expected 11"

# 4. From the channel between u_bank0 and u_bank1 high up to the north edge
# of u_order: north of the banks, then down the channel west of u_order,
# since the keep-out lies over the middle of its north edge (about 337 um)
set a [list [um 69.2] [um 170.0]]
set b [list [um 330.0] [um 121.2]]
set path [detour_path $boxes $a $b $margin]
check_path north $path
set length [detour_length $path]
check north {$length >= [um 330.0] && $length <= [um 345.0]} \
    "length [expr {$length / 1000.0}] um, expected 330 to 345"
set top [tcl::mathfunc::max {*}[lmap point $path { lindex $point 1 }]]
check north {$top > [um 182.56]} "highest point at y [expr {$top / 1000.0}] um, not north of the banks"

# 5. A point in a hole closed by boxes has no path
set ring [list [list 0 0 [um 100.0] [um 40.0]] [list 0 [um 60.0] [um 100.0] [um 100.0]] \
               [list 0 [um 40.0] [um 40.0] [um 60.0]] [list [um 60.0] [um 40.0] [um 100.0] [um 60.0]]]
check enclosed {[detour_path $ring [list [um 50.0] [um 50.0]] [list [um 150.0] [um 50.0]] $margin] eq ""} \
    "a path was found out of a closed hole"

if {$failures} {
    puts "DETOUR FAIL: $failures checks failed"
    exit 1
}
puts "DETOUR PASS: 5 cases"
