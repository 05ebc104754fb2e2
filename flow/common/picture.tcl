# ---------------------------------------------------------------------------
# picture.tcl    Instance boxes of a database for its picture
# ---------------------------------------------------------------------------

set build $::env(BUILD)
set stage placed
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
read_db $build/$stage.odb
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Cells added by repair carry the tool's own names and are drawn as one group
set repair_names {rebuffer* wire* split* max_cap* max_length* input* output* clone* place*}

proc box_um {box} {
    global scale
    return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $scale}] \
        [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

set table [open $build/reports/placed_boxes.tsv w]
puts $table "die\t-\t[box_um [$block getDieArea]]"
puts $table "core\t-\t[box_um [$block getCoreArea]]"

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $master]} {
        set kind tap
    } elseif {[[$inst getMaster] isFiller] || [string match DECAP* $master]} {
        continue
    } else {
        set kind cell
    }
    # Flat netlists keep the module path only in register names
    if {![regexp {^([^/.]+)[/.]} $name -> group]} {
        set group logic
        foreach pattern $repair_names {
            if {[string match $pattern $name]} { set group repair }
        }
    }
    puts $table "$kind\t$group\t[box_um [$inst getBBox]]"
}

foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        puts $table "pin\t[$term getName]\t[box_um [$pin getBBox]]"
    }
}
close $table
