# ---------------------------------------------------------------------------
# eco.tcl    Functional patch, legalization and reroute on the base
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl
read_stage base

set block      [ord::get_db_block]
set db         [ord::get_db]
set max_layer  $::env(MAX_LAYER)
set cell_limit $::env(ECO_CELL_LIMIT)

# ---------------------------------------------------------------------------
# Edit commands
# ---------------------------------------------------------------------------

proc eco_find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 300 "eco: no cell $name" }
    return $inst
}

proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 301 "eco: no net $name" }
    return $net
}

proc eco_cell {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { utl::error FLW 302 "eco: no master $master" }
    if {[odb::dbInst_create $::block $cell $name] eq "NULL"} { utl::error FLW 303 "eco: cannot create $name" }
}

proc eco_net {name} {
    if {[odb::dbNet_create $::block $name] eq "NULL"} { utl::error FLW 304 "eco: cannot create net $name" }
}

proc eco_connect {inst pin net} {
    set term [[eco_find_cell $inst] findITerm $pin]
    if {$term eq "NULL"} { utl::error FLW 305 "eco: $inst has no pin $pin" }
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect [eco_find_net $net]
}

proc eco_disconnect {inst pin} {
    set term [[eco_find_cell $inst] findITerm $pin]
    if {$term eq "NULL"} { utl::error FLW 305 "eco: $inst has no pin $pin" }
    $term disconnect
}

proc eco_remove {inst} {
    odb::dbInst_destroy [eco_find_cell $inst]
}

proc eco_remove_net {net} {
    odb::dbNet_destroy [eco_find_net $net]
}

proc eco_place {inst x y} {
    set cell [eco_find_cell $inst]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/reroute.tcl
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_route -start_incremental

source $build/patch.tcl

# ---------------------------------------------------------------------------
# Electrical repair of the new logic
# ---------------------------------------------------------------------------

# New loads can overload a base driver: in a trial, a select output that the
# base leaves nearly unread took 79 new loads and a 954 ps slew. Nets are
# buffered and new cells sized with every base cell held, and the buffers
# count as added cells.
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design

# The term lies on the path from the issue select through the lookup to the
# response registers, which the base meets by 11.3 ps. Unsized, its cells
# missed that path by 240.9 ps (S14). They are sized here, with the base
# still held; buffering is left out, since each buffer counts against the
# cell limit, and the routed stage then swaps thresholds on extracted wires.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
report_stage eco_sized

# Sized alone, the patch still missed by 75.4 ps at placement, and after
# routing and threshold swaps by 3.5 ps (S15), on a path whose base select
# gate (u_select/_274_, AO221x1) drives the new term at a 100 ps slew. The
# base cells on paths through new cells below the margin are now sized too,
# with the rest of the base still held. Resized base cells that legalization
# moves are counted with the added cells against the limit.
set margin_sta [sta::time_ui_sta $::env(ECO_SETUP_MARGIN_PS)]
set free_base [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max $margin_sta] {
    set cells {}
    set through 0
    foreach pin [[$end path] pins] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} continue
        set inst [$term getInst]
        if {![info exists before([$inst getName])]} { set through 1; continue }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        if {[regexp {^(ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} continue
        if {[[$term getNet] getSigType] eq "CLOCK"} continue
        lappend cells $inst
    }
    if {$through} { foreach inst $cells { dict set free_base [$inst getName] $inst } }
}
utl::info FLW 319 "eco: [dict size $free_base] base cells on paths through the patch below the margin"
dict for {name inst} $free_base { $inst setDoNotTouch 0 }
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
report_stage eco_base_sized
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])]} { $inst setDoNotTouch 0 }
}

# ---------------------------------------------------------------------------
# Legalization of new cells
# ---------------------------------------------------------------------------

# Every cell of the base is locked but the resized ones, so that only new
# and resized cells move. A resized base cell that no longer fits its place
# moves to the nearest free one and counts against the cell limit; taking
# such cells back to their base size (a trial of this stage) left the
# placement estimate at -36.8 ps against +4.3 ps with them, since the select
# gates that drive the term were among them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
report_stage eco_legal
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Cell count
# ---------------------------------------------------------------------------

set added {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend added $name
    } elseif {[lindex $before($name) 1] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set summary [open $reports/eco_cells.rpt w]
puts $summary [format "%-20s %d" cells_added [llength $added]]
puts $summary [format "%-20s %d" cells_moved [llength $moved]]
puts $summary [format "%-20s %d" cells_removed [llength $eco_removed_cells]]
puts $summary [format "%-20s %d" cell_limit $cell_limit]
foreach name $moved { puts $summary "moved $name" }
close $summary
puts [exec cat $reports/eco_cells.rpt]
if {[llength $added] + [llength $moved] > $cell_limit} {
    utl::error FLW 310 "eco: [llength $added] cells added and [llength $moved] moved, more than $cell_limit"
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The nets of changed cells and of cells within 1 um of them are routed
# again, as in the base's repair. Nets that only lost a pin to a removed
# cell are added, since no remaining cell on them changed.
set anchors [changed_cells $block before]
set touched [neighbour_nets $block $anchors 1.0]
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
utl::info FLW 311 "eco: [llength $added] cells added, [llength $anchors] added, moved or reconnected, [dict size $touched] nets to reroute"

utl::redirectStringBegin
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt \
    -allow_congestion -verbose
set text [utl::redirectStringEnd]
puts $text
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $text -> overflow]} {
    utl::error FLW 312 "no overflow total in the incremental global route"
}
if {$overflow} { utl::error FLW 313 "incremental global route overflow $overflow" }

# Should the router stop on DRT-1231 (a pin without access point) at a cell
# that was not touched, the nets of that cell and of the cells within 1 um
# of it lose their wires too, up to three times, as in the base's repair.
# Markers, or a fourth stop, route every wire again. A level whose repair
# routes every net at once (ECO_REROUTE full) does so here from the start:
# after a partial route had failed, the ordering partition's full reroute in
# the same session kept 442 markers.
proc marker_count {file} {
    if {![file exists $file]} { utl::error FLW 314 "no router report $file" }
    return [regexp -all -line {^\s*violation type:} [exec cat $file]]
}

proc destroy_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

proc route_changed {} {
    utl::redirectStringBegin
    set failed [catch {
        detailed_route -output_drc $::reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
    } message]
    set text [utl::redirectStringEnd]
    puts $text
    set pin ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin
    return [list $failed $message $pin]
}

set failed 1
set message "full reroute set for this level"
if {$::env(ECO_REROUTE) ne "full"} {
    destroy_wires $touched
    set rerouted [dict size $touched]
    for {set attempt 1} {1} {incr attempt} {
        lassign [route_changed] failed message pin
        if {!$failed && [marker_count $reports/eco_drc.rpt]} {
            set failed 1
            set message "[marker_count $reports/eco_drc.rpt] markers"
        }
        if {!$failed || $pin eq "" || $attempt > 3} break
        set cell [eco_find_cell [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set more [neighbour_nets $block [list $cell] 1.0]
        utl::warn FLW 318 "eco: $pin has no access point, routing [dict size $more] more nets again"
        destroy_wires $more
        incr rerouted [dict size $more]
    }
}
if {$failed} {
    utl::warn FLW 315 "routing every net again: $message"
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {$::env(ECO_KEEP_CLOCK_WIRES) && [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr rerouted
    }
    detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set markers [marker_count $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

set summary [open $reports/eco_checks.rpt w]
puts $summary [format "%-20s %d" cells_added [llength $added]]
puts $summary [format "%-20s %d" cells_moved [llength $moved]]
puts $summary [format "%-20s %d" nets_rerouted $rerouted]
puts $summary [format "%-20s %d" router_markers $markers]
puts $summary [format "%-20s %d" antenna_violations $antennas]
puts $summary [format "%-20s %d" unrouted_nets $unrouted]
close $summary
puts [exec cat $reports/eco_checks.rpt]

write_db $build/routed.odb
if {$unrouted} { utl::error FLW 316 "$unrouted nets have no wire" }
if {$markers} { utl::error FLW 317 "$markers router markers remain" }
