# ---------------------------------------------------------------------------
# ot_bank_outline.tcl    Bank die and core outline
# ---------------------------------------------------------------------------

# The core top edge is a multiple of the M4 pitch (0.048 um) above the die
# origin, so that SRAMs flush with it have their M4 pins on track. The
# height holds the west SRAM column (126 um) and a strip of rows below it.
# The width gives the specified 54% utilization on the final cell area that
# the fewer hold buffers of restitched chains should leave (about
# 4,610 um2), and 54.8% on S11's 4,730 um2.
set core_margin 1.08
set core_width  61.992
set core_height 139.32

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
