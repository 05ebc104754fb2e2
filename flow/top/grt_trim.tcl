# ---------------------------------------------------------------------------
# grt_trim.tcl    Top clock tree trim on a global route
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl
read_stage cts

set max_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
report_stage grt_before_trim

# ---------------------------------------------------------------------------
# Trim
# ---------------------------------------------------------------------------

# The tree stage balanced the registers on a route without congestion
# passes. With them, clock nets near the partitions' edges run longer: in
# S13 the g_stage and update-port spare_clk branches came 77 ps after the
# mean here (hold -47.9 ps on shift links into them), against 10 to 25 ps
# at the tree stage. Late registers lose delay buffers and early leaves
# gain them, on incremental routes of the changed nets. The target is the
# median, not the tree stage's upper quantile, so that the mean stays where
# the partitions' clock pins were balanced to it.
source $::env(FLOW_DIR)/backend/partition_clock.tcl

# The tree stage's delay buffers hold the trim's names, so buffers added
# here get a suffix of their own
proc place_buffer {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_grt]
    if {$inst eq "NULL"} { utl::error FLW 35 "cannot create ${name}_grt" }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_grt_net]
    if {$net eq "NULL"} { utl::error FLW 36 "cannot create ${name}_grt_net" }
    $net setSigType CLOCK
    return $net
}

global_route -start_incremental
set ::routed_arrivals 1
set trim [trim_register_tree 20.0 100.0 0.5 40]
end_routed_arrivals
set file [open $reports/grt_trim.rpt w]
foreach line $trim { puts $file $line }
close $file
puts [join $trim \n]
global_connect
write_db $build/grt_trim.odb
