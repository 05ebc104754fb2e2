# Carrizozo-OT ownership tracker

Carrizozo-OT tracks the ownership state of the 2,048 lines of one 256 KB GPU L2 slice toward the
host CPU's directory. It takes L2 updates and host snoops, issues masked writebacks to the L2 data
path, and answers each snoop only after every writeback of that line that was in flight when the
snoop arrived. It is built in ASAP7 for 800 MHz at the slow corner, as four tracker banks
(`ot_bank`, three SRAMs each), one ordering partition (`ot_order`) and the top (`ot_top`).

![Placed top level](runs/images/ot_top_placed.png)

The design is **not signed off**. It is placed at full size at every level, with placed timing
met at the slow corner, and the bank has been routed to GDS. The sign-off command has not
yet been run in full at any level. The RTL is not frozen.

## Targets and results

The targets of the specification are listed against the measured results below. Placement
figures use ideal clocks and placement parasitics, so they are estimates of the routed result.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, slow corner, placed | 800 MHz | ot_bank worst slack +22.9 ps, ot_order +10.0 ps, ot_top +212.6 ps | runs/bank_queue_gates.rst, runs/partition_placement.rst, runs/top_placement.rst |
| Core clock, routed, extracted | 800 MHz | ot_bank +5.1 ps setup, +2.3 ps hold (fast), GDS; ot_order -53.8 ps after detailed route (input path from ntc_ready), repair under way | runs/bank_route.rst, runs/backend_first.rst |
| Issue-select loop slack, placed | positive | +277.0 ps (clear), +393.0 ps (pick) | ot_order placement, PWT_ENTRIES 48 |
| Throughput, updates plus snoops | at least 100% of one a cycle | 111% | bench run `test=workload,seed=1` |
| Unblocked snoop latency | 10 cycles | 9 | bench run `test=latency,seed=2` |
| Blocked snoop latency after completion | 7 cycles | 5 | bench run `test=latency,seed=2` |
| Mutants caught, all modules | 26 of 30 | ot_bank 29, ot_top 26, ot_order 25 (open) | sign-off mutant runs, tb/pending |
| Line and branch coverage | 90% | passes at every level | sign-off coverage runs |
| SLVT share | at most 28% of cells | ot_bank 5.7%, ot_order 0.5% | placement |
| Utilization | bank 54%, ordering 52% | 53.4%, 52.2% | placement |
| Channels between partitions | at most 12 um | 11.07 um | top placement, scripts/check_floorplan.py |
| Cells, placed | about 119,000 | about 65,500 (4 x 8,444 + 20,600 + 11,317) | placement; see below |
| Routing layers | partitions M6, top M7 | M6 on the routed ot_order; top not routed | runs/backend_first.rst |
| Static IR drop | 2.5% (0.5% per partition, 2.0% top) | not run | |
| Scan shift, 50 MHz | all chains | ot_bank's four chains shift clean; ot_order's did on its 40-entry netlist; top not yet | runs/bank_route.rst |

The cell count falls well short of the planned 119,000. The banks map to about 8,400 placed cells
against an estimate of 22,000, and PWT_ENTRIES, already at its maximum of 48, cannot close the
gap. The planned size should be corrected to the measured one, and nothing was added to reach it.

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
| `make signoff` | Builds every level to GDS, views and scan shift, runs the sign-off command at every level, then `make own-checks` |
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
