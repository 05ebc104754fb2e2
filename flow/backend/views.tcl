# ---------------------------------------------------------------------------
# views.tcl    Abstract and timing views of the routed partition
# ---------------------------------------------------------------------------

# Views are written without the port driver, which write_timing_model would
# add to every arc of the model. One corner is loaded in each session.
set ::timing_view 1

source $::env(FLOW_DIR)/backend/setup.tcl
read_stage final

set views $build/views
file mkdir $views

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# The final stage's extracted parasitics, and scan_en free, so that the
# model carries the scan ports' arcs for the top's shift mode
if {$::env(VIEW) eq "lib"} {
    set corner [lindex $corners 0]
    read_parasitics $build/final.spef
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

    # The mean clock latency of the registers from the clk pin. The top hangs
    # the partition's pin so that this mean meets the top registers' mean.
    # The view's own clock tree paths serve it badly: in S13 the middle of the
    # bank's minimum and maximum path was 259.6 ps at the slow corner and its
    # registers' mean 252.4 ps from the pin, read by flat timing.
    set file [open $views/${design}_${corner}_clock.txt w]
    puts $file [format "register_mean_ps %.2f" [mean_clock_arrival clk]]
    close $file
}
