#!/usr/bin/env python3
"""Writes a probe of the top's slew step (flow/top/slew.tcl) that stops after
the step's incremental global route: the detailed route and the rest are left
out, and every net's parasitics are then estimated from the global route, so
the probe reads which pins the step chooses, how many buffers it sets, the
global route's overflow and the pins over the limit at that estimate. Clock
nets are estimated too, so its timing is not a reading of the layout.

    python3 flow/top/probe_slew.py OUT.tcl [--fixed-margin PS]
    FLOW_DIR=flow DESIGN=ot_top BUILD=SCRATCH SDC=constraints/ot_top_func.sdc \
        MAX_LAYER=M7 PARTITION_VIEWS="build/ot_bank/views build/ot_order/views" \
        ECO_INPUT=build/ot_top/route.odb ECO_INPUT_SPEF=build/ot_top/route.spef \
        openroad -threads N -no_init -no_splash -exit OUT.tcl

BUILD must be a scratch folder: the probe writes its reports there.
"""
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--fixed-margin", type=float, help="replaces the step's fixed_margin (ps)")
args = parser.parse_args()

text = (pathlib.Path(__file__).parent / "slew.tcl").read_text()
cut = text.find("# The router can stop on DRT-1231")
if cut < 0:
    sys.exit("probe_slew: the detailed route section was not found in slew.tcl")
body = text[:cut]
if args.fixed_margin is not None:
    line = "set fixed_margin 40.0\n"
    if body.count(line) != 1:
        sys.exit("probe_slew: fixed_margin line not found in slew.tcl")
    body = body.replace(line, f"set fixed_margin {args.fixed_margin}\n")
body += """
estimate_parasitics -global_routing
lassign [figures grt_estimate] setup_g hold_g pins_g
puts "PROBE buffers [llength $added] nets_rerouted [dict size $touched] pins_in [llength $pins_in] chosen [llength $pins_chosen] fixed [llength $pins_fixed] clock_nets [dict size $clock_nets] pins_over [llength $pins_g] setup [format %.1f $setup_g] hold [format %.1f $hold_g]"
foreach pin $pins_g { puts "PROBE over $pin" }
report_checks -path_delay min -group_path_count 5 -format end -corner fast
close $summary
"""
pathlib.Path(args.out).write_text(body)
