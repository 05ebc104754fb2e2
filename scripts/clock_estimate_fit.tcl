# ---------------------------------------------------------------------------
# clock_estimate_fit.tcl    Top clock wire estimate against a global route
# ---------------------------------------------------------------------------

# Run as: make clock-estimate-fit, which reads the top's tree database. Each
# line gives one clock wire resistance and capacitance (per um), and how far
# the register clock arrivals at the slow corner on that placement estimate
# lie from those on a global route of the same database: the mean error,
# the rms error, and the rms error with the mean removed.

source $::env(FLOW_DIR)/backend/setup.tcl
read_stage cts

proc arrivals {} {
    set result [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        if {![dict exists $corners slow]} continue
        dict set result [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
    if {![dict size $result]} { utl::error FLW 90 "no register clock arrivals" }
    return $result
}

# Reference
set layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$layer -clock M4-$layer
set_global_routing_layer_adjustment M2-$layer 0.25
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
set routed [arrivals]

# Estimates
set out [open $::env(OUT) w]
puts $out [format "%-10s %-8s %6s %9s %8s %12s %9s %9s" resistance capacitance registers \
    mean_err rms rms_centred max_route max_est]
foreach resistance {0.0193 0.0531 0.08 0.11} {
    foreach capacitance {0.12 0.16 0.20 0.24} {
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance
        estimate_parasitics -placement
        set estimate [arrivals]
        set count 0
        set sum 0.0
        set squares 0.0
        set max_route 0.0
        set max_estimate 0.0
        dict for {pin ps} $routed {
            if {![dict exists $estimate $pin]} { utl::error FLW 91 "no estimated arrival at $pin" }
            set error [expr {[dict get $estimate $pin] - $ps}]
            incr count
            set sum [expr {$sum + $error}]
            set squares [expr {$squares + $error * $error}]
            set max_route [expr {max($max_route, $ps)}]
            set max_estimate [expr {max($max_estimate, [dict get $estimate $pin])}]
        }
        set mean [expr {$sum / $count}]
        puts $out [format "%-10.4f %-8.2f %6d %9.1f %8.1f %12.1f %9.1f %9.1f" $resistance $capacitance \
            $count $mean [expr {sqrt($squares / $count)}] [expr {sqrt($squares / $count - $mean * $mean)}] \
            $max_route $max_estimate]
        flush $out
    }
}
close $out
