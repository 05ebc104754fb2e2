# Carrizozo-OT ownership tracker

Carrizozo-OT tracks the ownership state of the 2,048 lines of one 256 KB GPU L2 slice toward the
host CPU's directory. It takes L2 updates and host snoops, issues masked writebacks to the L2 data
path, and answers each snoop only after every writeback of that line that was in flight when the
snoop arrived. It is built in ASAP7 for 800 MHz at the slow corner, as four tracker banks
(`ot_bank`, three SRAMs each), one ordering partition (`ot_order`) and the top (`ot_top`).

![Final top level, run S10](runs/images/ot_top_final_s10.png)

The design is **not signed off**. `make signoff` has built every level from an empty build folder
as one command (run S11, runs/rebuild_s11.rst): the partitions to GDS, views, scan shift and
sign-off, where both repeat run S8 to the last figure and pass the sign-off command in full
(SIGNOFF PASS), and the top through its detailed route and post-route repair, which had not
ended when the session's time ran out (section 4 of that record). The top's latest sign-off is
therefore still that of run S10 (runs/top_closure_s10.rst), built from its floorplan on the same
partitions without a hand step: SIGNOFF OPEN on two checks, slack (-10.7 ps setup at one
endpoint, -3.8 ps hold at the fast corner on five scan inputs) and slew (30 pins over 150 ps at
SS), with routing, static IR drop and clock port skew passing.
The open items stand in `tb/pending`.

The RTL is frozen at commit d5cef7a. Later RTL changes need a reason from a report, a review or a
failing test, and coverage runs in CI.

## Targets and results

The targets of the specification are listed against the measured results below. The SRAMs have a
typical view only, so every routed figure that includes them is an estimate.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, slow corner, sign-off | 800 MHz | ot_bank +6.0 ps setup, +2.4 ps hold (fast); ot_order +17.3 ps setup, +5.5 ps hold (fast); ot_top -10.7 ps setup (one endpoint), -3.8 ps hold (fast), hold met at slow and typical | sign-off runs S11 (partitions, same figures as S1, S5, S8) and S10 (top) |
| Flat timing across the hierarchy | met in both modes | shift met at every corner; func missed (slow -14.1 ps setup, 5 endpoints; fast -3.8 ps hold, 5 endpoints); func typical met | `make flat-timing` on the S10 top and S8 partitions |
| Issue-select loop slack, placed | positive | +277.0 ps (clear), +393.0 ps (pick) | ot_order placement, PWT_ENTRIES 48 |
| Throughput, updates plus snoops | at least 100% of one a cycle | 112% | bench run `test=workload,seed=1` |
| Unblocked snoop latency | 10 cycles | 9 | bench run `test=latency,seed=2` |
| Blocked snoop latency after completion | 7 cycles | 5 | bench run `test=latency,seed=2` |
| Mutants caught, all modules | 26 of 30 | ot_bank 29, ot_order 26, ot_top 26 | sign-off runs |
| Line and branch coverage | 90% | ot_bank 100%, 100%; passes at every level | sign-off runs |
| SLVT share | at most 28% of cells | ot_bank 0.8%, ot_order 0.6%, ot_top 1.9% | `make layout-check` on the S11 partitions and the S10 top |
| Utilization | bank 54%, ordering 52% | 56.8%, 57.7% (missed, hold buffers) | `make layout-check` on the S11 final databases |
| Channels between partitions | at most 12 um | 11.07 um | `make layout-check`, S10 |
| Cells, placed | about 119,000 | about 87,500 (4 x 11,134 + 23,827 + 19,076; the 102,200 given before S8 counted the top twice) | S11 (partitions) and S10 (top) final reports; see below |
| Routing layers | partitions M6, top M7 | met at every level | `make layout-check` |
| Static IR drop | 2.5% (0.5% per partition, 2.0% top) | ot_bank 0.31%, ot_order 0.20%, ot_top VDD 1.25%, VSS 1.23% | sign-off runs S1, S5, S11 (partitions), S10 (top) |
| Scan shift, 50 MHz | all chains | every level shifts clean (top: 24 chains, 14,777 flops) | `make scan-shift-LEVEL`, S11 (partitions), S10 (top) |

The cell count falls well short of the planned 119,000. The banks map to about 11,100 placed cells
against an estimate of 22,000, and PWT_ENTRIES, already at its maximum of 48, cannot close the
gap. The planned size should be corrected to the measured one, and nothing was added to reach it.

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
| `make signoff` | Builds every level to GDS, views and scan shift from whatever the build folder holds (an empty one too), runs the sign-off command on each level once that level is built, then `make own-checks`; fails if any run or check failed. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. S11 took `-j3` |
| `make own-checks` | The project's own checks on the final layouts: `layout-check` (utilization, pin sides, orientations, channels, keep-out, routing layers, SLVT share) and `flat-timing` (both modes at the slow, typical and fast corners, in `sta`) |
| `make views` | Collects the hand-off views of every level in `build/handoff` |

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
