# Carrizozo-OT ownership tracker

Carrizozo-OT tracks the ownership state of the 2,048 lines of one 256 KB GPU L2 slice toward the
host CPU's directory. It takes L2 updates and host snoops, issues masked writebacks to the L2 data
path, and answers each snoop only after every writeback of that line that was in flight when the
snoop arrived. It is built in ASAP7 for 800 MHz at the slow corner, as four tracker banks
(`ot_bank`, three SRAMs each), one ordering partition (`ot_order`) and the top (`ot_top`).

![Final top level, run S15](runs/images/ot_top_final_s15.png)

The design is **not signed off** as a whole, and release 1.0 has not been made. In run S15
(runs/closure_s15.rst) the top's repair after route gained a step that buffers each net still
over the slew limit at a legal site, and a step that gives the driver of a net left over it a
lower threshold. The top is **SIGNOFF PASS** (sign-off run S15, 29 passed): setup +10.5 ps, hold
+8.3 ps, no pin over the slew limit, and clocks, LVS, DRC and IR drop pass. `ot_bank` and
`ot_order` are SIGNOFF PASS from run S12 and were not rebuilt. Flat timing passes in shift mode at
every corner and in functional mode at the typical and fast corners, and misses setup by 8.3 ps
on one top input at the slow corner, open in `tb/pending`.

In run S16 (runs/closure_s16.rst) the ECO stage also sizes the base cells on the new term's
paths before its full reroute, which took the placement estimate from -75.2 ps to -9.9 ps, and
keeps the clock nets' base wires. That route had not ended when the session's runs stopped (one
to four router markers left). A trial copy of the stage outside the build tree, with the clock
nets routed again at 6 threads, ended its route with no marker, and after 111 threshold swaps
its final database meets setup at SS by 0.6 ps, holds the worst clock pin to 57.5 ps at TT and
meets hold at FF by 0.1 ps, by the flow's own reports; no sign-off run read it. The sign-off
figures below are still S15's. The
ECO top's database is now read from the base top's DEF with the ECO partition's abstract, and
keeps a frozen table from the base top; a trial of sign-off's macros and frozen checks on it
passed. The cause of the flat timing miss was measured: the partitions' views give their register
latency at an ideal clock transition, about 20 to 27 ps short of what the top's tree gives them,
and the top's tree placed the partition pins from 25 ps early to 12.5 ps late.

The ECO revision of `ot_order` (doc/eco.rst) was laid out again in S15: 215 cells added and
none moved (of 250 allowed), the new cells sized before the full reroute, and 320 cells on the
failing paths taken to a lower threshold on the routed database. Setup at the slow corner went
from -240.9 ps (S14) to -3.5 ps on one endpoint, where every logic cell is now SLVT; closing it
needs another route of the partition (doc/eco.rst, section 7.2). Its sign-off run (S15) fails on
one register clock pin at 60.5 ps against 60 ps at the typical corner, after the full reroute,
with the slack miss open; both are listed in `tb/pending`. A new ECO bench case holds a
dirty-sector wait in every PWT entry, and catches the entry-41 fault that survived S14's
mutation test. The ECO top's sign-off run (S15) passes mutants, and fails on levels (the ECO partition's run)
and on macros, since it was judged on the base top's database, built on the base partition's
abstract (fixed in S16 as above, not yet in a full run). Hand-off views were made for the base revision only
(`make views-base-ot_bank views-base-ot_order views-base-ot_top`).

The RTL is frozen at commit d5cef7a. Later RTL changes need a reason from a report, a review or a
failing test, and coverage runs in CI. The ECO revision is a patch of a copy of the RTL and
leaves `rtl/` as it is.

## Targets and results

The targets of the specification are listed against the measured results below. The SRAMs have a
typical view only, so every routed figure that includes them is an estimate.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, slow corner, sign-off | 800 MHz | ot_bank +4.9 ps setup, +8.1 ps hold (fast); ot_order +11.3 ps setup, +4.7 ps hold (fast); ot_top +10.5 ps setup, +8.3 ps hold | sign-off runs S12 (partitions) and S15 (top) |
| Top clock, sign-off | port skew 62.5 ps, clock slew 60 ps | port skew 48.1 ps (SS), 35.8 ps (TT), 34.5 ps (FF); clock slew 27.3 ps (TT); register mean 541.6 ps at SS | sign-off run S15 (top) |
| Flat timing across the hierarchy | met in both modes | shift met at every corner; func met at typical (hold +10.2 ps) and fast (hold +5.4 ps), missed setup at slow (-8.3 ps, 1 endpoint, `upd_attr[2]` into `u_decode.drop_update`) | `make flat-timing` commands, S15 |
| Issue-select loop slack | positive | after detailed route: setup at SS +207.0 ps (clear), +289.8 ps (pick), +774.3 ps (entry free); hold at FF +122.7, +121.5, +66.7 ps. Final database: setup +206.8, +275.2, +774.1 ps; hold +124.4, +121.8, +67.4 ps. Sign-off parasitics: the same as on the final database | `make loop-slack`, ot_order S12 |
| Throughput, updates plus snoops | at least 100% of one a cycle | 112% | bench run `test=workload,seed=1` |
| Unblocked snoop latency | 10 cycles | 9 | bench run `test=latency,seed=2` |
| Blocked snoop latency after completion | 7 cycles | 5 | bench run `test=latency,seed=2` |
| Mutants caught, all modules | 26 of 30 | ot_bank 30, ot_order 29, ot_top 26; survivors 97 (ot_bank, proof undecided) and 22 (ot_top, a starvation fault for which the specification gives no bound at the top's ports) listed in runs/mutants.rst | sign-off mutant runs, S12 and S13 (top) |
| Line and branch coverage | 90% | ot_bank 100%, 100%; passes at every level | sign-off runs |
| SLVT share | at most 28% of cells | ot_bank 0.9%, ot_order 1.2%, ot_top 1.8% | `make layout-check`, S12 partitions, S15 top |
| Utilization | bank 54%, ordering 52%, one point | 53.8%, 51.7% | `make layout-check` on the S12 final databases |
| Channels between partitions | at most 12 um | 11.02 um | `make layout-check`, S15 |
| Cells, placed | about 81,000 (Sizes, corrected from 119,000) | about 79,000 (4 x 10,005 + 22,038 + 17,111) | S12 final reports (partitions), S15 (top) |
| Routing layers | partitions M6, top M7 | met at every level | `make layout-check` |
| Static IR drop | 2.5% (0.5% per partition, 2.0% top) | ot_bank 0.31%, ot_order 0.20%, ot_top VDD 1.21%, VSS 1.03% at the feed points of the present grid | sign-off runs S1 and S5 (partitions), S15 (top) |
| Scan shift, 50 MHz | all chains | every level shifts clean (top: 24 chains, 14,782 flops; ECO ordering partition: 4 chains, 4,249 flops) | `make scan-shift-LEVEL`, S12 partitions, S15 top and ECO partition |

The planned size is corrected in the specification (Sizes) to the measured one. The banks map to
about 10,000 placed cells against the first estimate of 22,000, and PWT_ENTRIES, already at its
maximum of 48, cannot close the gap. Nothing was added to reach a size.

The top's SDC limits the slew of every net, clock nets included, to 150 ps with
`set_max_transition` on the design (not `-clock_path`). The sign-off command's electrical check
holds every pin to it at each corner and mode, and its clocks check holds clock pins to 60 ps at
the typical corner, so the project has no script of its own for clock slew.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS
counts as signed off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3.11
with pytest, KLayout's Python module (`$PYTHON_EXE`), and the ASAP7 platform under `$FLOW_HOME`.
`make model` also uses `rumur`, which it installs from Debian's packages.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` after installing pytest |
| `make ci` | Lock, design, testbench and mutants at every level, the reference-model tests, the four-state run, `ot_order` through global placement with its checks, the early constraint check at every level, and the floorplan check |
| `make bench` | Builds the testbench and runs every run |
| `make trace` | Checks the workload's port trace against the Python reference model |
| `make model` | Runs the Murphi protocol models |
| `make place-ot_bank place-ot_order top-place` | The flow through detailed placement |
| `make gds-ot_bank gds-ot_order gds-ot_top` | The flow to GDS (scan, clock tree, routing, repair, fill) |
| `make signoff` | Builds every level to GDS, views and scan shift from whatever the build folder holds (an empty one too), runs the sign-off command on each level and on both levels of the ECO revision once each is built, then `make own-checks own-checks-eco`; fails if any run or check failed. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. S11 took `-j3` |
| `make own-checks` | The project's own checks on the final layouts: `layout-check` (utilization, pin sides, orientations, channels, keep-out, routing layers, SLVT share), `flat-timing` (both modes at the slow, typical and fast corners, in `sta`, with the clock arrivals and port-register offsets), and `formal` (the SBY proofs of equivalent mutants) |
| `make hold-report` | Hold buffers of each level's final database by the class of pin served |
| `make loop-slack` | The issue-select loop's slack after detailed route, on the final database and on the sign-off parasitics |
| `make bench-order` | The ordering partition's own bench |
| `make eco-rtl eco-bench eco-model eco-synth` | The ECO revision's patched RTL, bench, Murphi models and synthesis delta, in `build/eco` |
| `make eco-layout-ot_order eco-layout-ot_top` | The ECO revision's layout stage on the base's routed database (8 threads; S15's full reroute took 3 h 7 min beside the top's runs, and S16's had not ended after about five hours), and the ECO top's database, GDS and scan shift, in `build/eco` |
| `make signoff-eco-ot_order signoff-eco-ot_top` | The ECO revision's sign-off runs, which `make signoff` runs too |
| `make own-checks-eco` | Flat timing and the layout check with the ECO ordering partition |
| `make views RUN=NAME` | Builds both revisions' hand-off views into `build/handoff/REVISION/LEVEL`, with a manifest naming the run |
| `make clock-estimate-fit` | The top's register clock arrivals on 16 wire estimates against a global route of its tree database |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, SRAM and clock-gate models, four-state run |
| `model/` | Python reference model and trace checker, Murphi protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | Synthesis, floorplan, grid, placement, clock tree, routing and view scripts |
| `signoff/` | Sign-off configuration and locked limits of each level, open items |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification, ports, integration notes, review log, protocol model |
| `runs/` | Run table and run records |
| `tests/cases/` | Traces and cases written for the project's own tests |
