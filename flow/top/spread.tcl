# ---------------------------------------------------------------------------
# spread.tcl    Top: repair cells spread out of full bins
# ---------------------------------------------------------------------------

# The update port's input buffers and hold chains filled the strip along the
# west edge below bank 0 to about 100% of its area. The first repair round's
# reroute then had all 163 markers of its tenth pass within 10 um of the
# west edge and 20 um of the south edge, and stayed at 157 from its eleventh
# pass to its fourteenth (S18: 457, not ended). Buffers and inverters in
# full bins after the global-route stage's repair, and every cell that a
# repair round adds or resizes, go to the nearest bin of 8 rows whose cell
# area and signal pins stay, with the cell, within the caps below, as in
# the ordering partition's ECO stage.
set ::spread_area_cap 0.70
set ::spread_pin_cap  75
set ::spread_radius   12

proc signal_pin_count {inst} {
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { incr count }
    }
    return $count
}

proc spread_changed_cells {cells} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes [top_blocked_boxes]
    set bin   [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set bins_x [expr {[$core dx] / $bin}]
    set bins_y [expr {[$core dy] / $bin}]
    set area_cap [expr {$::spread_area_cap * $bin * $bin}]

    # Base cells by bin
    foreach inst $cells { set moving([$inst getName]) 1 }
    foreach inst [$block getInsts] {
        if {[info exists moving([$inst getName])]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set box [$inst getBBox]
        set key [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
        dict incr fill $key [expr {[$box getDX] * [$box getDY]}]
        dict incr pins $key [signal_pin_count $inst]
    }

    # Nearest bin with room
    set moved 0
    set stuck 0
    set largest 0
    foreach inst $cells {
        set box [$inst getBBox]
        set w  [$box getDX]
        set h  [$box getDY]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set area [expr {$w * $h}]
        set count [signal_pin_count $inst]
        set home_i [expr {($cx - [$core xMin]) / $bin}]
        set home_j [expr {($cy - [$core yMin]) / $bin}]
        set choice {}
        for {set i [expr {$home_i - $::spread_radius}]} {$i <= $home_i + $::spread_radius} {incr i} {
            if {$i < 0 || $i >= $bins_x} continue
            for {set j [expr {$home_j - $::spread_radius}]} {$j <= $home_j + $::spread_radius} {incr j} {
                if {$j < 0 || $j >= $bins_y} continue
                set key $i,$j
                if {[dict exists $fill $key] && [dict get $fill $key] + $area > $area_cap} continue
                if {[dict exists $pins $key] && [dict get $pins $key] + $count > $::spread_pin_cap} continue
                set lo_x [expr {[$core xMin] + $i * $bin + $w / 2}]
                set hi_x [expr {[$core xMin] + ($i + 1) * $bin - $w / 2}]
                set lo_y [expr {[$core yMin] + $j * $bin + $h / 2}]
                set hi_y [expr {[$core yMin] + ($j + 1) * $bin - $h / 2}]
                set px [expr {min(max($cx, $lo_x), $hi_x)}]
                set py [expr {min(max($cy, $lo_y), $hi_y)}]
                if {[top_point_blocked $boxes $px $py]} continue
                set distance [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$choice eq "" || $distance < [lindex $choice 0]} {
                    set choice [list $distance $px $py $key]
                }
            }
        }
        if {$choice eq ""} {
            incr stuck
            set key $home_i,$home_j
        } else {
            lassign $choice distance px py key
            if {$distance > 0} {
                $inst setLocation [expr {$px - $w / 2}] [expr {$py - $h / 2}]
                incr moved
                set largest [expr {max($largest, $distance)}]
            }
        }
        dict incr fill $key $area
        dict incr pins $key $count
    }
    utl::info FLW 87 [format "%d of %d changed cells spread, largest move %.2f um, %d without a bin with room" \
        $moved [llength $cells] [ord::dbu_to_microns $largest] $stuck]
    return $moved
}

# Buffers and inverters off the clock nets, in bins over the area cap. The
# global-route stage passes them to spread_changed_cells, which keeps each
# bin's first cells up to the cap and moves the rest: the clock-tree stage's
# hold repair leaves its chains for the update inputs in the west strip.
proc buffers_in_full_bins {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set bin   [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set area_cap [expr {$::spread_area_cap * $bin * $bin}]
    set fill [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set key [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
        dict incr fill $key [expr {[$box getDX] * [$box getDY]}]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
        set clock 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {!$clock} { dict lappend members $key $inst }
    }
    set cells {}
    dict for {key area} $fill {
        if {$area > $area_cap && [dict exists $members $key]} {
            lappend cells {*}[dict get $members $key]
        }
    }
    return $cells
}
