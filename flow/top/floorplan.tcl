# ---------------------------------------------------------------------------
# floorplan.tcl    Top outline, partitions, keep-out, pins and taps
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $partition_masters { read_lef [partition_view $master .lef] }
read_verilog $::env(NETLIST)
link_design $design
read_top_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_h [ord::dbu_to_microns [$site getHeight]]

foreach master $partition_masters {
    set cell [$db findMaster $master]
    set width($master)  [ord::dbu_to_microns [$cell getWidth]]
    set height($master) [ord::dbu_to_microns [$cell getHeight]]
}

# The row of partitions sets the width, and the banks with both strips the
# height. The outer bound is then stretched to the aspect ratio.
set banks [instances_of ot_bank]
set core_width_min [expr {[llength $banks] * $width(ot_bank) + ([llength $banks] - 1) * $channel_um
                          + $order_channel_um + $width(ot_order) + $east_strip_um}]
set core_height_min [expr {$south_strip_um + $height(ot_bank) + $north_strip_um}]

set die_height [expr {max($core_height_min + 2 * $core_margin,
                          ($core_width_min + 2 * $core_margin) / $aspect_ratio)}]
set die_height [expr {ceil($die_height / (2 * $row_h) - 1e-6) * 2 * $row_h}]
set die_width  [expr {$aspect_ratio * $die_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site_name
source $kit_dir/openRoad/make_tracks.tcl

utl::info FLW 2 [format "outline %.2f x %.2f um, row of partitions %.2f um, banks with strips %.2f um" \
    $die_width $die_height $core_width_min $core_height_min]

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# A partition's signal pins stay on the top's tracks only at offsets that are
# a multiple of every pin layer's pitch and of the site, in dbu.
proc placement_step {master axis} {
    set site_size [expr {$axis eq "x" ? [$::site getWidth] : [$::site getHeight]}]
    set step $site_size
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
                if {$vertical != ($axis eq "x")} continue
                set pitch [$layer getPitch]
                set a $step
                set b $pitch
                while {$b} { lassign [list $b [expr {$a % $b}]] a b }
                set step [expr {$step / $a * $pitch}]
            }
        }
    }
    return $step
}

proc on_step {microns step} {
    set dbu [ord::microns_to_dbu $microns]
    return [ord::dbu_to_microns [expr {(($dbu + $step - 1) / $step) * $step}]]
}

foreach master $partition_masters {
    set cell [$db findMaster $master]
    set step_x($master) [placement_step $cell x]
    set step_y($master) [placement_step $cell y]
}

set row_y [on_step [expr {$core_margin + $south_strip_um}] $step_y(ot_bank)]
set x     $core_margin
foreach bank $banks {
    set x [on_step $x $step_x(ot_bank)]
    place_macro -macro_name [$bank getName] -orientation R0 -location [list $x $row_y]
    set x [expr {$x + $width(ot_bank) + $channel_um}]
}
set x [expr {$x - $channel_um + $order_channel_um}]

set order [lindex [instances_of ot_order] 0]
place_macro -macro_name [$order getName] -orientation R0 \
    -location [list [on_step $x $step_x(ot_order)] [on_step $row_y $step_y(ot_order)]]

# A partition's abstract leaves its 1.08 um core margin free of obstruction,
# and the top's router used that strip: S8, S9 and S11 each kept one M2
# spacing marker there against u_bank2's obstruction, 38 of S11's 52
# detailed-route passes long. M1 to M3 are blocked over each partition's
# whole outline. Its pins are on M4 and M5 and are reached from outside.
foreach inst [concat $banks [list $order]] {
    set box [$inst getBBox]
    foreach name {M1 M2 M3} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# ---------------------------------------------------------------------------
# Thermal sensor keep-out
# ---------------------------------------------------------------------------

# North of the ordering partition and centred over it, away from the die
# centre. Signal routing is blocked up to M7, so only the M8 and M9 straps
# cross it.
set order_box [$order getBBox]
set keepout_x [expr {([ord::dbu_to_microns [$order_box xMin]] + [ord::dbu_to_microns [$order_box xMax]]
                      - $keepout_um) / 2}]
set keepout_y [expr {[ord::dbu_to_microns [$order_box yMax]] + $keepout_gap_um}]
set keepout [lmap value [list $keepout_x $keepout_y \
                            [expr {$keepout_x + $keepout_um}] [expr {$keepout_y + $keepout_um}]] \
                 { ord::microns_to_dbu $value }]

odb::dbBlockage_create $block {*}$keepout
foreach level {1 2 3 4 5 6 7} {
    odb::dbObstruction_create $block [$tech findLayer M$level] {*}$keepout
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

foreach side {west south east north} { set ports($side) {} }
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {prefix edge} $pin_sides {
        if {[string match $prefix* $name]} { set side $edge; break }
    }
    if {$side eq ""} { utl::error FLW 3 "port $name has no edge in pin_sides" }
    lappend ports($side) $name
}

proc ports_matching {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
    }
    return $found
}

# Update pins sit at the west end of the south strip, where the update bus
# starts. Host pins sit at its east end, so that the snoop bus runs straight
# along the strip. Completions enter under the ordering partition, and the
# writeback port is centred on the banks next to its merge. Release and APB
# pins face the channel between banks 1 and 2, down which release starts
# reach the dispatch.
set strip_top [ord::dbu_to_microns [[[lindex $banks 0] getBBox] yMin]]
set order_xl  [ord::dbu_to_microns [$order_box xMin]]
set order_xh  [ord::dbu_to_microns [$order_box xMax]]
set banks_mid [expr {$core_margin + ([llength $banks] * ($width(ot_bank) + $channel_um) - $channel_um) / 2}]
set south_xl  [expr {$banks_mid - $south_port_span_um / 2}]
set south_xh  [expr {$banks_mid + $south_port_span_um / 2}]
set north_xl  [expr {$banks_mid - $north_port_span_um / 2}]
set north_xh  [expr {$banks_mid + $north_port_span_um / 2}]

set_io_pin_constraint -pin_names $ports(west) -region left:$core_margin-$strip_top
set_io_pin_constraint -pin_names $ports(east) -region right:$core_margin-$strip_top
set_io_pin_constraint -pin_names [ports_matching {wb_*}]  -region bottom:$south_xl-$south_xh
set_io_pin_constraint -pin_names [ports_matching {cpl_*}] -region bottom:$order_xl-$order_xh
set_io_pin_constraint -pin_names [ports_matching {rel_* apb_*}] -region top:$north_xl-$north_xh
# The top's own clk chains are stitched by location, each over an equal
# share of its flops from west to east, starting at the south-west corner of
# its share and ending at the south-east one. Their scan pins stand over
# those ends. Left to the pin placer, all four top chains' inputs sat at the
# north-east corner, and chain 22's input ran 560 um to its first flop at the
# south-west corner (-50 ps setup in capture at the S7 global route).
set chain_pins {}
foreach chain $top_scan_chains { lappend chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
set other_pins {}
foreach name [ports_matching {rst_n pclk presetn scan_*}] {
    if {[lsearch -exact $chain_pins [string map {\\ {}} $name]] < 0 &&
        [lsearch -exact $chain_pins $name] < 0} { lappend other_pins $name }
}
set_io_pin_constraint -pin_names $other_pins -region top:*
set share [expr {($die_width - 2 * $core_margin) / [llength $top_scan_chains]}]
set index 0
foreach chain $top_scan_chains {
    set x0 [expr {$core_margin + $index * $share}]
    set x1 [expr {$x0 + $share}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]"] -region top:$x0-[expr {$x0 + $scan_pin_span_um}]
    set_io_pin_constraint -pin_names [list "scan_out\[$chain\]"] -region top:[expr {$x1 - $scan_pin_span_um}]-$x1
    incr index
}

# The clock enters at the middle of the south strip, which holds most of the
# top's registers and every partition clock pin. Entering from the north
# edge, its trunk had to cross the banks, where the top has no horizontal
# routing layer, and took 240 um detours at global route.
set_io_pin_constraint -pin_names clk -region bottom:[expr {$banks_mid - 2}]-[expr {$banks_mid + 2}]

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

# The pin placer packed the 180 update pins into the top 17.2 um of the west
# edge, and the update port's registers, their input buffers and the pins'
# wiring then crowded a box of that height: the S4 and S6 detailed routes
# stalled there with 380 to 900 markers. The pins of each group in
# spread_pins are set out again, in their order and on their own layers, on
# tracks spaced evenly over the whole edge region, and the register box
# follows them. The release and APB pins had likewise gathered at the east
# end of their region, 10 to 40 um east of the open channel, and the
# wires from that channel to their boxes went round by the south strip.
proc spread_edge_pins {patterns horizontal lo_um hi_um} {
    set block $::block
    set by_layer {}
    foreach name [ports_matching $patterns] {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set along [expr {$horizontal ? [$box xMin] : [$box yMin]}]
                dict lappend by_layer [[$box getTechLayer] getName] \
                    [list $along $name $bpin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set lo [ord::microns_to_dbu $lo_um]
    set hi [ord::microns_to_dbu $hi_um]
    set moved 0
    dict for {layer_name pins} $by_layer {
        set layer [$::tech findLayer $layer_name]
        set grid  [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { utl::error FLW 8 "no track grid on $layer_name" }
        # Tracks near a pin of another port on the same layer stay free
        set spread_names [lmap pin $pins { lindex $pin 1 }]
        set taken {}
        set keep [expr {2 * [$layer getPitch]}]
        foreach bterm [$block getBTerms] {
            if {[$bterm getName] in $spread_names} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $layer_name} continue
                    lappend taken [expr {$horizontal ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        set tracks {}
        foreach position [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}] {
            if {$position < $lo || $position > $hi} continue
            set free 1
            foreach other $taken {
                if {abs($other - $position) <= $keep} { set free 0; break }
            }
            if {$free} { lappend tracks $position }
        }
        set pins [lsort -integer -index 0 $pins]
        set count [llength $pins]
        if {[llength $tracks] < $count} {
            utl::error FLW 9 "spread_pins: $count pins on $layer_name but [llength $tracks] tracks in range"
        }
        set step [expr {double([llength $tracks] - 1) / max(1, $count - 1)}]
        set index 0
        foreach pin $pins {
            lassign $pin along name bpin x1 y1 x2 y2
            set track [lindex $tracks [expr {int(round($index * $step))}]]
            set bterm [$block findBTerm $name]
            odb::dbBPin_destroy $bpin
            set new [odb::dbBPin_create $bterm]
            if {$horizontal} {
                set half [expr {($x2 - $x1) / 2}]
                odb::dbBox_create $new $layer [expr {$track - $half}] $y1 [expr {$track + $half}] $y2
            } else {
                set half [expr {($y2 - $y1) / 2}]
                odb::dbBox_create $new $layer $x1 [expr {$track - $half}] $x2 [expr {$track + $half}]
            }
            $new setPlacementStatus PLACED
            incr index
            incr moved
        }
    }
    return $moved
}

foreach {patterns side} $spread_pins {
    switch $side {
        west - east {
            set horizontal 0
            set lo [expr {$core_margin + $spread_pins_inset_um}]
            set hi [expr {$strip_top - $spread_pins_inset_um}]
        }
        north {
            set horizontal 1
            set lo [expr {$north_xl + $spread_pins_inset_um}]
            set hi [expr {$north_xh - $spread_pins_inset_um}]
        }
        default { utl::error FLW 10 "spread_pins: side $side is not west, east or north" }
    }
    set moved [spread_edge_pins $patterns $horizontal $lo $hi]
    if {!$moved} { utl::error FLW 11 "spread_pins: $patterns match no placed pin" }
    utl::info FLW 12 [format "spread %d %s pins over %.1f to %.1f um" $moved $side $lo $hi]
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Each port's registers are set out in a box along the edge behind its pins
# and held there (FIRM) through global placement, so that the placer cannot
# pull them toward the banks. Placement then frees them for repair and
# legalization. The box is as deep as their area needs at the box density.
# Placement regions are not used, because the global placer counted every
# tap of the die against each region and diverged (GPL-0304).

# The logic between an input port and its registers (window and code
# checks, skid muxes) goes into the box as well. Left free, the window
# compare followed the base register to the APB registers at the north
# edge, 300 um from the snoop pins.
proc input_cone {names} {
    set cone {}
    set nets {}
    foreach name $names {
        set net [[$::block findBTerm $name] getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp $::register_masters [$master getName]]} continue
            if {[dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $cone
}

# Logic that feeds only a box's members goes into the box too. Left free,
# the release port's compare against the window base was split between the
# north edge and the south strip in the S7 placement: its path from
# u_release.sample_addr to u_release.rel_request crossed the die three times
# and missed setup by 338 ps at global route.
proc exclusive_fanin {members} {
    set size -1
    while {$size != [dict size $members]} {
        set size [dict size $members]
        set members [exclusive_fanin_pass $members]
    }
    return $members
}

proc exclusive_fanin_pass {members} {
    set work [dict values $members]
    while {[llength $work]} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                set name [$driver getName]
                if {[dict exists $members $name]} continue
                set master [$driver getMaster]
                if {[$master isBlock] || [regexp $::register_masters [$master getName]]} continue
                set only 1
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    if {[llength [[$output getNet] getBTerms]]} { set only 0; break }
                    foreach sink [[$output getNet] getITerms] {
                        if {$sink eq $output} continue
                        if {![dict exists $members [[$sink getInst] getName]]} { set only 0; break }
                    }
                    if {!$only} break
                }
                if {$only} {
                    dict set members $name $driver
                    lappend work $driver
                }
            }
        }
    }
    return $members
}

set core_box [$block getCoreArea]
set site_w   [$site getWidth]
set site_h   [$site getHeight]
foreach {label side cells pins} $port_registers {
    set members [input_cone [ports_matching $pins]]
    foreach inst [$block getInsts] {
        foreach pattern $cells {
            if {[string match $pattern [$inst getName]]} {
                dict set members [$inst getName] $inst
                break
            }
        }
    }
    if {![dict size $members]} { utl::error FLW 4 "port registers $label match no instance" }
    if {$label in $port_box_fanin} {
        set members [exclusive_fanin $members]
    }
    set area 0.0
    dict for {name inst} $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }

    set xl Inf; set yl Inf; set xh -Inf; set yh -Inf
    foreach name [ports_matching $pins] {
        foreach bpin [[$block findBTerm $name] getBPins] {
            set box [$bpin getBBox]
            set xl [expr {min($xl, [$box xMin])}]
            set yl [expr {min($yl, [$box yMin])}]
            set xh [expr {max($xh, [$box xMax])}]
            set yh [expr {max($yh, [$box yMax])}]
        }
    }

    # A short row of pins still gets a box of the minimum length
    set min_span [ord::microns_to_dbu $port_box_min_um]
    if {$side in {west east}} {
        set grow [expr {max(0, $min_span - ($yh - $yl)) / 2}]
        set yl [expr {max([$core_box yMin], $yl - $grow)}]
        set yh [expr {min([$core_box yMax], $yh + $grow)}]
        set span [ord::dbu_to_microns [expr {$yh - $yl}]]
    } else {
        set grow [expr {max(0, $min_span - ($xh - $xl)) / 2}]
        set xl [expr {max([$core_box xMin], $xl - $grow)}]
        set xh [expr {min([$core_box xMax], $xh + $grow)}]
        set span [ord::dbu_to_microns [expr {$xh - $xl}]]
    }
    set depth [ord::microns_to_dbu [expr {max($port_box_min_um, $area / $port_box_density / $span)}]]
    switch $side {
        west  { lassign [list [$core_box xMin] $yl [expr {[$core_box xMin] + $depth}] $yh] x1 y1 x2 y2 }
        east  { lassign [list [expr {[$core_box xMax] - $depth}] $yl [$core_box xMax] $yh] x1 y1 x2 y2 }
        south { lassign [list $xl [$core_box yMin] $xh [expr {[$core_box yMin] + $depth}]] x1 y1 x2 y2 }
        north { lassign [list $xl [expr {[$core_box yMax] - $depth}] $xh [$core_box yMax]] x1 y1 x2 y2 }
    }

    # Registers in name order on a lattice of sites and rows, so that the
    # bits of one register stand together
    set names   [lsort -dictionary [dict keys $members]]
    set columns [expr {int(ceil(sqrt([llength $names] * double($x2 - $x1) / ($y2 - $y1))))}]
    set rows    [expr {int(ceil([llength $names] / double($columns)))}]
    set lattice_x [expr {($x2 - $x1) / $columns}]
    set lattice_y [expr {($y2 - $y1) / $rows}]
    set index 0
    foreach name $names {
        set inst [dict get $members $name]
        set x [expr {$x1 + ($index % $columns) * $lattice_x}]
        set y [expr {$y1 + ($index / $columns) * $lattice_y}]
        set x [expr {[$core_box xMin] + (($x - [$core_box xMin]) / $site_w) * $site_w}]
        set y [expr {[$core_box yMin] + (($y - [$core_box yMin]) / $site_h) * $site_h}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    utl::info FLW 5 [format "port registers %-4s %4d cells, %6.1f um2 in %.1f x %.1f um at (%.1f, %.1f)" \
        $label [llength $names] $area [ord::dbu_to_microns [expr {$x2 - $x1}]] \
        [ord::dbu_to_microns [expr {$y2 - $y1}]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}

# ---------------------------------------------------------------------------
# Configuration registers
# ---------------------------------------------------------------------------

# The clk half of the APB registers holds the window base, which the update
# decode at the west end of the south strip and the snoop decode at its east
# end compare every cycle. Left to the placer, it followed the APB crossing
# to the north edge, a bank's height and up to 250 um across from both, and
# missed setup by 415 ps at global route. It is set out in a box in the south
# strip east of the writeback port box, and only the crossing's paths, which
# are bounded to a whole cycle, run north.
set members {}
foreach inst [$block getInsts] {
    if {[string match u_apb_regs.* [$inst getName]]} { lappend members $inst }
}
if {![llength $members]} { utl::error FLW 6 "no configuration registers" }
set area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set config_height [ord::microns_to_dbu $config_box_height_um]
set config_width [ord::microns_to_dbu [expr {max($port_box_min_um, $area / $port_box_density / $config_box_height_um)}]]
set x1 [ord::microns_to_dbu [expr {$south_xh + $config_box_gap_um}]]
set y1 [expr {[$core_box yMin] + ([ord::microns_to_dbu $south_strip_um] - $config_height) / 2}]
set names   [lsort -dictionary [lmap inst $members { $inst getName }]]
set columns [expr {int(ceil(sqrt([llength $names] * double($config_width) / $config_height)))}]
set rows    [expr {int(ceil([llength $names] / double($columns)))}]
set index 0
foreach name $names {
    set inst [$block findInst $name]
    set x [expr {$x1 + ($index % $columns) * ($config_width / $columns)}]
    set y [expr {$y1 + ($index / $columns) * ($config_height / $rows)}]
    set x [expr {[$core_box xMin] + (($x - [$core_box xMin]) / $site_w) * $site_w}]
    set y [expr {[$core_box yMin] + (($y - [$core_box yMin]) / $site_h) * $site_h}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
}
utl::info FLW 7 [format "configuration registers %d cells, %.1f um2 in %.1f x %.1f um at (%.1f, %.1f)" \
    [llength $names] $area [ord::dbu_to_microns $config_width] $config_box_height_um \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]

# ---------------------------------------------------------------------------
# Partition reset registers
# ---------------------------------------------------------------------------

# Each partition's reset comes from a register of its own in the reset
# module, which is set just below the partition's reset pin and held there
# through global placement, with any inverter or buffer between them. Only
# the register's input then crosses the die. In S11 one merged register
# drove every partition, and its net reached the banks' pins 840 ps after
# the clock (-15.9 ps in flat timing).
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm rst]
    if {$pin eq "NULL"} continue
    set cells {}
    set net [$pin getNet]
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { utl::error FLW 8 "the reset pin of [$inst getName] has no driving cell" }
        lappend cells $driver
        set master [[$driver getMaster] getName]
        if {[regexp $::register_masters $master]} break
        if {![regexp {^(INV|BUF)} $master] || [llength $cells] > 4} {
            utl::error FLW 9 "the reset pin of [$inst getName] is not driven by a register"
        }
        set net [[$driver findITerm A] getNet]
    }
    if {[llength [[$pin getNet] getITerms]] != 2} {
        utl::error FLW 10 "the reset net of [$inst getName] drives more than its pin"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu [expr {$macro_halo_um + 1.0}]] - $site_h}]
    foreach cell $cells {
        set x [expr {[$core_box xMin] + (($x - [$core_box xMin]) / $site_w) * $site_w}]
        set y [expr {[$core_box yMin] + (($y - [$core_box yMin]) / $site_h) * $site_h}]
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        set y [expr {$y - $site_h}]
    }
    utl::info FLW 11 [format "reset of %s from %s at (%.1f, %.1f)" [$inst getName] \
        [[lindex $cells end] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Rows are split around the keep-out and every partition, each grown by the
# macro halo, before taps go in. The tap inserter left the row under each
# partition's south edge whole, and its M2 rail then ran through all five
# partitions' obstructions (ten shorts at the first sign-off). A row that
# ends on the halo's edge is split too: the grid's rail there gets no via
# to the M5 straps, which stop short of the halo, so in run S8 the cells of
# the row under the banks drew their ground along up to 65 um of M1 and M2
# rail to the next channel (VSS drop 3.27% at sign-off).
set halo [ord::microns_to_dbu $macro_halo_um]
set blocked [list $keepout]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach area $blocked {
        lassign $area x1 y1 x2 y2
        if {[$box yMax] < $y1 - $halo || [$box yMin] > $y2 + $halo} continue
        if {[$box xMax] <= $x1 - $halo || [$box xMin] >= $x2 + $halo} continue
        lappend cuts [list [expr {$x1 - $halo}] [expr {$x2 + $halo}]]
    }
    if {![llength $cuts]} continue
    set row_site [$row getSite]
    set step     [$row_site getWidth]
    set name     [$row getName]
    set orient   [$row getOrient]
    set row_x1   [$box xMin]
    set row_x2   [$box xMax]
    set row_y    [$box yMin]
    odb::dbRow_destroy $row

    set x     $row_x1
    set piece 0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_x1 cut_x2
        set sites [expr {($cut_x1 - $x) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$piece $row_site $x $row_y $orient HORIZONTAL $sites $step
            incr piece
        }
        set x [expr {max($x, $row_x1 + (($cut_x2 - $row_x1 + $step - 1) / $step) * $step)}]
    }
    set sites [expr {($row_x2 - $x) / $step}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_$piece $row_site $x $row_y $orient HORIZONTAL $sites $step
    }
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

write_db $build/floorplan.odb
