# ---------------------------------------------------------------------------
# timing.tcl    Threshold swaps on the routed ECO
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl
read_stage routed

set block     [ord::get_db_block]
set margin_ps $::env(ECO_SETUP_MARGIN_PS)

proc slack_ps {scene kind} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]]
}

set log [open $reports/eco_timing.rpt w]
proc figures {tag} {
    set line [format "%-24s setup slow %7.1f (tns %9.1f) fast %7.1f   hold slow %6.1f fast %6.1f" $tag \
        [slack_ps slow max] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
        [slack_ps fast max] [slack_ps slow min] [slack_ps fast min]]
    puts $::log $line
    flush $::log
    puts $line
}

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

read_extracted $build/routed.spef
report_stage eco_routed
figures entry
set hold_entry [expr {min([slack_ps slow min], [slack_ps fast min])}]

# ---------------------------------------------------------------------------
# Threshold swaps
# ---------------------------------------------------------------------------

# Each pass takes every logic cell on a path below the margin at the slow
# corner one threshold lower (RVT to LVT, LVT to SLVT). A swap keeps the
# footprint, pins and wires, so nothing moves or is routed again. Flops and
# clock cells keep RVT, as the specification's power section requires.
proc lower_threshold {master} {
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} next]} { return $next }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} next]} { return $next }
    return ""
}

proc swap_candidates {margin_ps} {
    set cells [dict create]
    foreach end [find_timing_paths -path_delay max -scene slow -group_path_count 5000 \
                     -endpoint_path_count 1 -slack_max [sta::time_ui_sta $margin_ps]] {
        foreach pin [[$end path] pins] {
            set term [sta::sta_to_db_pin $pin]
            if {$term eq "NULL"} continue
            set inst   [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            if {[regexp {^(ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
            if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} continue
            if {[[$term getNet] getSigType] eq "CLOCK"} continue
            set next [lower_threshold [$master getName]]
            if {$next ne ""} { dict set cells [$inst getName] $next }
        }
    }
    return $cells
}

set swaps [dict create]
for {set pass 1} {$pass <= 30 && [slack_ps slow max] < $margin_ps} {incr pass} {
    set cells [swap_candidates $margin_ps]
    if {![dict size $cells]} break
    dict for {name next} $cells {
        replace_cell $name $next
        dict set swaps $name $next
    }
    figures "pass $pass: [dict size $cells] swaps"
}
set swap_count [dict size $swaps]
puts $log [format "%-20s %d" cells_swapped $swap_count]
close $log

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

# Extraction dropped the router's patches from this session's database, so
# the swaps go into a fresh copy of the routed one. The final stage extracts
# again and reports what sign-off judges.
report_stage eco_swapped
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/routed.odb
set routed_block [[$routed getChip] getBlock]
dict for {name next} $swaps {
    set inst [$routed_block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 332 "eco timing: no cell $name in the routed database" }
    $inst swapMaster [$routed findMaster $next]
}
odb::write_db $routed $build/eco.odb
# A miss left here is reported and judged by sign-off, as at every stage
set setup_exit [expr {min([slack_ps slow max], [slack_ps fast max])}]
set hold_exit  [expr {min([slack_ps slow min], [slack_ps fast min])}]
if {$setup_exit < 0.0} {
    utl::warn FLW 330 "eco timing: setup misses by [format %.1f $setup_exit] ps after $swap_count swaps"
}
if {$hold_exit < min(0.0, $hold_entry)} {
    utl::warn FLW 331 "eco timing: hold [format %.1f $hold_exit] ps after swaps, [format %.1f $hold_entry] ps before"
}
