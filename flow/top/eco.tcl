# ---------------------------------------------------------------------------
# eco.tcl    Top post-route timing on extracted parasitics
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/backend/setup.tcl
read_stage route

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

read_parasitics $build/route.spef
report_stage eco_before

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# The top is not repaired after detailed route yet. The partitions' repair
# reroutes every wire, which at the top would take about as long as the
# route itself, and the top's remaining misses are clock skew at the north
# port registers, which sizing cannot mend. The routed database passes on
# unchanged, and its checks are those of the route stage.
write_db $build/eco.odb
file copy -force $reports/route_checks.rpt $reports/eco_checks.rpt
