# Carrizozo-OT ownership tracker

Carrizozo-OT tracks the ownership state of the 2,048 lines of one 256 KB GPU L2 slice toward the
host CPU's directory. It takes L2 updates and host snoops, issues masked writebacks to the L2 data
path, and answers each snoop only after every writeback of that line that was in flight when the
snoop arrived. It is built in ASAP7 for 800 MHz at the slow corner, as four tracker banks
(`ot_bank`, three SRAMs each), one ordering partition (`ot_order`) and the top (`ot_top`).

![Final top level, run S17](runs/images/ot_top_final_s17.png)

In runs S17 (runs/closure_s17.rst) and S18 (runs/closure_s18.rst) every level of both revisions
has a SIGNOFF PASS from its own sign-off run, and every own check passes:

- `ot_bank` and `ot_order` (base): SIGNOFF PASS, run S12. The S18 clean build repeated both
  exactly (same final DEF and netlist).
- `ot_top` (base): SIGNOFF PASS, run S17. Its repair's last step now gives the hold buffers on
  input paths below 25 ps of setup a lower threshold. That cleared the flat timing miss on
  `upd_attr[2]` into `u_decode.drop_update` (-8.3 ps in S15).
- `ot_order` (ECO): SIGNOFF PASS, run S18. The ECO stage now spreads its new cells by local
  density before legalization, and its full reroute took 1 h 36 min where it took 4 h 58 min.
  Setup at SS is met by 1.2 ps and hold by 3.0 ps (at SS; 3.9 ps at FF, where S17 had
  0.1 ps), with 226 of the 250 cells allowed.
- `ot_top` (ECO): SIGNOFF PASS, run S18, judged on the base top with the ECO partition's abstract,
  views and GDS.
- Flat timing passes in both modes at every corner for both revisions, and so does the layout
  check at every level.

The design is still **not signed off** as a whole, and release 1.0 has not been made. The levels
were judged in separate runs on databases of different runs (S12 partitions, S17 top, S18 ECO
partition), not built and judged by one `make signoff` from a clean checkout. That run was
started in S18 from a clean clone, and its partitions and the top's stages up to the detailed
route ran; it continues in a later session from its stage stamps. Its top differs from the
signed-off top from the clock-tree stage on, since that stage does not repeat from equal inputs
(runs/closure_s18.rst, section 4). Every level also passes `signoff run --release` on the
present databases: the base levels in S17 (runs/closure_s17.rst, section 6) and the ECO levels
in S18. The hand-off views of both revisions and their manifest were made in S17
and again in S18 (`make views RUN=S18`, with the S18 ECO partition) and are described in
doc/integration.rst.

The RTL is frozen at commit d5cef7a. Later RTL changes need a reason from a report, a review or a
failing test, and coverage runs in CI. The ECO revision is a patch of a copy of the RTL and
leaves `rtl/` as it is.
Every RTL change after the first placement, the ECO included, is listed in runs/rtl_changes.rst
with its workload port-trace comparison against the RTL before it: three are cycle-exact, and
each of the others has its first differing cycle and its cause.

## Targets and results

The targets of the specification are listed against the measured results below. The SRAMs have a
typical view only, so every routed figure that includes them is an estimate.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, slow corner, sign-off | 800 MHz | ot_bank +4.9 ps setup, +8.1 ps hold (fast); ot_order +11.3 ps setup, +4.7 ps hold (fast); ot_top +16.7 ps setup, +8.3 ps hold; ECO ot_order +1.2 ps setup, +3.0 ps hold (SS; +3.9 ps at FF); ECO ot_top as the base top | sign-off runs S12 (partitions), S17 (top) and S18 (ECO levels) |
| Top clock, sign-off | port skew 62.5 ps, clock slew 60 ps | port skew 48.1 ps (SS), 35.8 ps (TT), 34.5 ps (FF); clock slew 27.3 ps (TT); register mean 541.6 ps at SS; ECO ot_order clock slew 58.5 ps (TT) | sign-off runs S17 (top) and S18 (ECO ot_order) |
| Flat timing across the hierarchy | met in both modes | met in both modes at every corner; func slow setup +5.1 ps (ECO +3.4 ps), func fast hold +5.4 ps (ECO +3.9 ps) | `make flat-timing`, S17; `make flat-timing-eco`, S18 |
| Issue-select loop slack | positive | after detailed route: setup at SS +207.0 ps (clear), +289.8 ps (pick), +774.3 ps (entry free); hold at FF +122.7, +121.5, +66.7 ps. Final database: setup +206.8, +275.2, +774.1 ps; hold +124.4, +121.8, +67.4 ps. Sign-off parasitics: the same as on the final database. ECO revision, final database and sign-off parasitics: setup +220.8, +274.9, +579.5 ps; hold +124.2, +119.1, +86.1 ps | `make loop-slack`, ot_order S12; `make loop-slack-eco`, S18 |
| Throughput, updates plus snoops | at least 100% of one a cycle | 112% | bench run `test=workload,seed=1` |
| Unblocked snoop latency | 10 cycles | 9 | bench run `test=latency,seed=2` |
| Blocked snoop latency after completion | 7 cycles | 5 | bench run `test=latency,seed=2` |
| Mutants caught, all modules | 26 of 30 | ot_bank 30, ot_order 29, ot_top 26, ECO ot_order 29 (one proved equivalent); survivors 97 (ot_bank, proof undecided) and 22 (ot_top, a starvation fault for which the specification gives no bound at the top's ports) listed in runs/mutants.rst | sign-off mutant runs, S12, S13 (top), S17 (ECO top, top) and S18 (ECO ot_order) |
| Line and branch coverage | 90% | ot_bank 100%, 100%; passes at every level | sign-off runs |
| SLVT share | at most 28% of cells | ot_bank 0.9%, ot_order 1.2%, ot_top 1.8%, ECO ot_order 2.9% | `make layout-check`, S12 partitions and S17 top; `make layout-check-eco`, S18 |
| Utilization | bank 54%, ordering 52%, one point | 53.8%, 51.7%; ECO ot_order 52.1% | `make layout-check` on the S12 final databases, `make layout-check-eco` on the S18 ECO database |
| Channels between partitions | at most 12 um | 11.02 um | `make layout-check`, S17 |
| Cells, placed | about 81,000 (Sizes, corrected from 119,000) | about 79,000 (4 x 10,005 + 22,038 + 17,111); ECO ot_order 22,257 | S12 final reports (partitions), S17 (top), S18 (ECO partition) |
| Routing layers | partitions M6, top M7 | met at every level | `make layout-check` |
| Static IR drop | 2.5% (0.5% per partition, 2.0% top) | ot_bank 0.31%, ot_order 0.20%, ot_top VDD 1.21%, VSS 1.03% at the feed points of the present grid | sign-off runs S1 and S5 (partitions), S17 (top) |
| Scan shift, 50 MHz | all chains | every level shifts clean (top: 24 chains, 14,782 flops; ECO ordering partition: 4 chains, 4,249 flops) | `make scan-shift-LEVEL`, S12 partitions, S17 top; ECO levels S18 |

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
| `make eco-layout-ot_order eco-layout-ot_top` | The ECO revision's layout stage on the base's routed database (6 threads; the full reroute took 1 h 36 min in S18, 4 h 58 min in S16 before the new cells were spread), and the ECO top's database, GDS and scan shift, in `build/eco` |
| `make eco-picture-ot_order loop-slack-eco` | The ECO database's picture with its added, moved and resized cells, and the ECO revision's issue-select loop slack |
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
