# ---------------------------------------------------------------------------
# ot_order_outline.tcl    Ordering die and core outline
# ---------------------------------------------------------------------------

# The core gives the specified 52% utilization on about 3,330 um2 of final
# cell area, S11's 3,445 um2 less the hold buffers that restitched chains
# and the input hold budget should save (53.7% on S11's area)
set core_margin 1.08
set core_width  80.028
set core_height 80.19

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
