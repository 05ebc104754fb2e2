# Carrizozo-OT ownership tracker

Carrizozo-OT tracks the ownership state of the 2,048 lines of one 256 KB GPU L2 slice toward the
host CPU's directory. It takes L2 updates and host snoops, issues masked writebacks to the L2 data
path, and answers each snoop only after every writeback of that line that was in flight when the
snoop arrived. It is built in ASAP7 for 800 MHz at the slow corner, as four tracker banks
(`ot_bank`, three SRAMs each), one ordering partition (`ot_order`) and the top (`ot_top`).

![Final top level, run S11 (the top was not rebuilt in S12)](runs/images/ot_top_final_s11.png)

The design is **not signed off**. In run S12 (runs/closure_s12.rst) both partitions were rebuilt
with scan chains restitched by clock leaf after the tree, a partition input hold budget derived
from the launching flops, and outlines sized for the specified utilization. `ot_bank` is SIGNOFF
PASS on 28 checks at 53.8% utilization with half of S11's hold buffers, and `ot_order` is SIGNOFF
PASS on 27 checks at 51.7% with 566 hold buffers against S11's 2,419. The
top was not rebuilt in S12: its flow now keeps one reset register per partition below the
partition's reset pin, balances the clock leaves and port registers at the tree stage and repairs
after route in rounds. In S12 it was laid out through detailed route (no marker, 41 minutes at 12
threads) but not repaired or signed off, so the top's figures below are S11's, and its open items
(clock port skew, hold, slew) and flat timing stand in `tb/pending`.

The RTL is frozen at commit d5cef7a. Later RTL changes need a reason from a report, a review or a
failing test, and coverage runs in CI.

## Targets and results

The targets of the specification are listed against the measured results below. The SRAMs have a
typical view only, so every routed figure that includes them is an estimate.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, slow corner, sign-off | 800 MHz | ot_bank +4.9 ps setup, +8.1 ps hold (fast); ot_order +11.3 ps setup, +4.7 ps hold (fast); ot_top (S11) +5.4 ps setup, hold missed: -11.1 ps (slow, 1 endpoint), -2.3 ps (typical), -4.7 ps (fast, 5 endpoints) | sign-off runs S12 (partitions) and S11 (top) |
| Flat timing across the hierarchy | met in both modes | shift met at every corner; func missed (slow -15.9 ps setup, 3 endpoints, and -11.1 ps hold, 1 endpoint; typical -2.3 ps hold; fast -4.7 ps hold, 5 endpoints) | `make flat-timing`, S11 |
| Issue-select loop slack | positive | after detailed route: setup at SS +207.0 ps (clear), +289.8 ps (pick), +774.3 ps (entry free); hold at FF +122.7, +121.5, +66.7 ps. Final database: setup +206.8, +275.2, +774.1 ps; hold +124.4, +121.8, +67.4 ps. Sign-off parasitics: the same as on the final database | `make loop-slack`, ot_order S12 |
| Throughput, updates plus snoops | at least 100% of one a cycle | 112% | bench run `test=workload,seed=1` |
| Unblocked snoop latency | 10 cycles | 9 | bench run `test=latency,seed=2` |
| Blocked snoop latency after completion | 7 cycles | 5 | bench run `test=latency,seed=2` |
| Mutants caught, all modules | 26 of 30 | ot_bank 30, ot_order 29, ot_top 26; survivors 97 (ot_bank, proof undecided) and 22 (ot_top) listed in runs/mutants.rst | sign-off mutant runs, S12 |
| Line and branch coverage | 90% | ot_bank 100%, 100%; passes at every level | sign-off runs |
| SLVT share | at most 28% of cells | ot_bank 0.9%, ot_order 1.2%, ot_top 2.1% (S11) | `make layout-check`, S12 partitions, S11 top |
| Utilization | bank 54%, ordering 52%, one point | 53.8%, 51.7% | `make layout-check` on the S12 final databases |
| Channels between partitions | at most 12 um | 11.07 um | `make layout-check`, S11 |
| Cells, placed | about 81,000 (Sizes, corrected from 119,000) | about 81,000 (4 x 10,005 + 22,038 + 18,864 of S11's top) | S12 final reports (partitions), S11 (top) |
| Routing layers | partitions M6, top M7 | met at every level | `make layout-check` |
| Static IR drop | 2.5% (0.5% per partition, 2.0% top) | ot_bank 0.31%, ot_order 0.20%, ot_top VDD 1.25%, VSS 1.23% (S10), worst 1.25% (S11) | sign-off runs S1, S5, S11 (partitions), S10 and S11 (top) |
| Scan shift, 50 MHz | all chains | every level shifts clean (top: 24 chains, 14,777 flops) | `make scan-shift-LEVEL`, S11 |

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
| `make signoff` | Builds every level to GDS, views and scan shift from whatever the build folder holds (an empty one too), runs the sign-off command on each level once that level is built, then `make own-checks`; fails if any run or check failed. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. S11 took `-j3` |
| `make own-checks` | The project's own checks on the final layouts: `layout-check` (utilization, pin sides, orientations, channels, keep-out, routing layers, SLVT share), `flat-timing` (both modes at the slow, typical and fast corners, in `sta`, with the clock arrivals and port-register offsets), and `formal` (the SBY proofs of equivalent mutants) |
| `make hold-report` | Hold buffers of each level's final database by the class of pin served |
| `make loop-slack` | The issue-select loop's slack after detailed route, on the final database and on the sign-off parasitics |
| `make bench-order` | The ordering partition's own bench |
| `make eco-rtl eco-bench eco-model eco-synth` | The ECO revision's patched RTL, bench, Murphi models and synthesis delta, in `build/eco` |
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
