# Carrizozo-OT ownership tracker

Carrizozo-OT tracks the ownership state of the 2,048 lines of one 256 KB GPU L2 slice toward the
host CPU's directory. It takes L2 updates and host snoops, issues masked writebacks to the L2 data
path, and answers each snoop only after every writeback of that line that was in flight when the
snoop arrived. It is built in ASAP7 for 800 MHz at the slow corner, as four tracker banks
(`ot_bank`, three SRAMs each), one ordering partition (`ot_order`) and the top (`ot_top`).

![Top level, final database of run S27](runs/images/ot_top_final_s27.png)

Every level of both revisions passes the sign-off command (SIGNOFF PASS) on the repaired RTL,
in run S27 (runs/closure_s27.rst): each level's own sign-off run, on layouts built from the
committed flow of commit 6b1509b. Release 1.0 has not been made: no run with `--release`, and
no clean `make signoff` from a clean checkout, has been made of these layouts. The top's
clock-tree stage does not repeat from equal inputs (runs/closure_s18.rst, section 4), so a
clean `make signoff` lays out another top, which that run judges again.

Five RTL repairs (0332052, b5f1909, 221221f, 88080a3, e7e7c55) change `ot_order` and `ot_top`.
The layouts of S27 contain all five. The layouts of run S17, at commit 98d4ab8
(runs/closure_s17.rst), and their release runs are of the RTL before the repairs.

State of each level:

- `ot_bank`: SIGNOFF PASS (the sign-off run of S26, on the layout that S27 uses; the same
  figures as S19, S24 and S25), 10,005 cells, setup +4.9 ps at SS, hold +8.1 ps at FF.
- `ot_order` (base): SIGNOFF PASS (S27), 22,100 cells, setup +6.5 ps at SS, hold +5.1 ps.
  Its own bench alone catches 26 of 30 mutants, the release bar (S20).
- `ot_order` (ECO): SIGNOFF PASS (S27), 218 cells added and one base cell moved against the
  limit of 250, setup +6.0 ps at SS, hold +3.5 ps; its own bench alone catches 26 of its 30
  mutants, the release bar.
- `ot_top`: SIGNOFF PASS (S27), 17,181 cells, setup +13.3 ps at SS, hold +9.9 ps at FF, no pin
  over the slew limit, port skew 30.1 ps at SS, IR drop 1.20%, 26 of 30 mutants.
- ECO `ot_top`: SIGNOFF PASS (S27), the base top's layout with the ECO `ot_order`, setup
  +13.3 ps at SS, hold +9.8 ps at FF, no pin over the slew limit, 26 of 30 mutants.

The slew step chooses nets whose driver has no lower threshold (partition pins, registers, SLVT
cells) at 110 ps, and other nets at 130 ps, under the 150 ps limit; a hold step repairs the slew
step's routed output where that output has fewer pins over the limit but a new timing miss
(`flow/top/slew_hold.tcl`). In S27 the slew step's route left no pin over the limit and the
hold step set six hold buffers, so the final top has no pin over any slew, capacitance or
fanout limit; the worst slew that the sign-off runs read is 144.3 ps at SS (`_11067_/B`). The clean `make signoff` at commit 3c4a3b5, before these steps, had failed on
`u_order/evt_line[61]` at 154.6 ps (base) and 154.7 ps (ECO) at SS.

The final stage's own timing report reads setup -1.7 ps at SS on the S27 top, where the
sign-off run meets setup: that stage reads the constraints before its parasitics, so the port
budgets take other reference registers (runs/closure_s27.rst, section 3).

The repaired RTL passes every bench run, the ordering partition's bench, the four-state check,
the formal proofs and the mutant checks at every level (26 of 30 at the top, with a new
throughput test). `make eco-layout-ot_top` and `make views` started partition stages that no
changed input called for, in S22 (runs/closure_s22.rst, section 6) and in S27
(runs/closure_s27.rst, sections 4 and 6); the cause was not traced, and in S27 the ECO top and the
hand-off views were made with `make -o` on their finished inputs.

The RTL was frozen at commit d5cef7a. Five repairs followed, each with a bench test that fails on
the RTL before it: a lookup that waits in the ordering partition's event input is searched
against the entries present at its arrival (0332052), a release of the window waits while a
flush runs (b5f1909), every port ready is cleared one edge before its port register is reset
(221221f), the APB handshake is kept out of `rst_n` (88080a3), and a flush start waits for
every update accepted before the write of CTRL that starts it (e7e7c55). Later RTL changes need a
reason from a report, a review or a failing test, and coverage runs in CI. The ECO revision is a
patch of a copy of the RTL and leaves `rtl/` as it is.
Every RTL change after the first placement, the ECO and the repairs included, is listed in
runs/rtl_changes.rst with its workload port-trace comparison against the RTL before it: seven are
cycle-exact, and each of the others has its first differing cycle and its cause.

## Targets and results

The targets of the specification are listed against the measured results below. The SRAMs have a
typical view only, so every routed figure that includes them is an estimate.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, slow corner, sign-off | 800 MHz | ot_bank +4.9 ps setup, +8.1 ps hold (fast); ot_order +6.5 ps setup, +5.1 ps hold; ECO ot_order +6.0 ps setup, +3.5 ps hold; ot_top +13.3 ps setup, +9.9 ps hold; ECO ot_top +13.3 ps setup, +9.8 ps hold | sign-off runs S26 (ot_bank), S27 (ot_order, ECO ot_order, ot_top, ECO ot_top) |
| Top clock, sign-off | port skew 62.5 ps, clock slew 60 ps | ECO ot_order: port skew 14.1 ps at SS, clock slew 51.9 ps at TT; ot_top: port skew 30.1 ps at SS (27.4 at TT, 25.9 at FF), clock slew 30.0 ps at TT; ECO ot_top the same | sign-off runs S27 |
| Flat timing across the hierarchy | met in both modes | met in both modes at every corner; func slow setup +8.9 ps, ECO +8.4 ps; func fast hold +3.1 ps, ECO +3.1 ps | commands of `make flat-timing` and `make flat-timing-eco`, S27 |
| Issue-select loop slack | positive | ot_order after detailed route: setup at SS +208.1 ps (clear), +311.5 ps (pick), +751.8 ps (entry free); hold at FF +113.2, +116.5, +87.9 ps. Final database and sign-off parasitics: setup +207.7, +314.3, +754.3 ps; hold +113.4, +116.2, +87.4 ps. ECO revision on the repaired base, final database and sign-off parasitics alike: setup +204.0, +310.0, +504.7 ps; hold +114.1, +114.4, +98.7 ps | `make loop-slack`, ot_order S19; `make loop-slack-eco`, S20 |
| Throughput, updates plus snoops | at least 100% of one a cycle | 112% | bench run `test=workload,seed=1` |
| Unblocked snoop latency | 10 cycles | 9 | bench run `test=latency,seed=2` |
| Blocked snoop latency after completion | 7 cycles | 5 | bench run `test=latency,seed=2` |
| Mutants caught, all modules | 26 of 30 | ot_bank 30 (one proved equivalent, two set aside), ot_order 29 (one proved equivalent; survivor 21, proved equivalent by `make formal-early_clear`; 26 by its own bench alone), ot_top 26 (survivors 4, 5, 7 and 17, read as equivalent at the top's ports; S23 the same), ECO ot_order 29 (survivor 22, the same early-clear mutant; 26 by its own bench alone, in its S22 sign-off run with the ECO bench's sector passes); ECO top 26 (the same four survivors); all listed in runs/mutants.rst | sign-off mutant checks of S19 and S20 (ot_bank, ot_order own bench), S22 (ECO ot_order own bench), S27 (ot_order, ECO ot_order, ot_top, ECO ot_top) |
| Line and branch coverage | 90% | ot_bank 100%, 100%; passes at every level | sign-off runs |
| SLVT share | at most 28% of cells | ot_bank 0.9%, ot_order 1.0%, ECO ot_order 2.1%, ot_top 1.8% | `make layout-check` and `make layout-check-eco` on the final databases, S27 |
| Utilization | bank 54%, ordering 52%, one point | 53.8%, 51.8% | layout check on the S19 final databases |
| Channels between partitions | at most 12 um | 11.02 um | `make layout-check`, S27 |
| Cells, placed | about 81,000 (Sizes, corrected from 119,000) | partitions 4 x 10,005 + 22,100; top 17,181; 79,301 in all | final reports of S27 (the partitions' the same as S19, S24 and S25) |
| Routing layers | partitions M6, top M7 | met at every level | `make layout-check`, S27 |
| Static IR drop | 2.5% (0.5% per partition, 2.0% top) | ot_bank VDD 0.44%, VSS 0.46%; ot_order VDD 0.18%, VSS 0.18%; ECO ot_order VDD 0.19%, VSS 0.19% (partitions with ideal supplies at the pins); ot_top VDD 1.20%, VSS 1.03% at the bump feed points | sign-off runs S19 (ot_bank), S27 (ot_order, ECO ot_order, ot_top) |
| Scan shift, 50 MHz | all chains | ot_bank 4 chains, 1,951 flops, and ot_order 4 chains, 4,249 flops, shift clean; the top's 24 chains (14,783 flops, the partitions' included) shift clean in both revisions | `make scan-shift-LEVEL` and the ECO top's scan shift, S26 (partitions) and S27 (both tops) |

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
| `make ci` | Lock, design, testbench and mutants at every level, the reference-model tests, the top slew step's path cases (`make flow-test`), the four-state run, `ot_order` through global placement with its checks, the early constraint check at every level, and the floorplan check |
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
