# Carrizozo-OT ownership tracker

Carrizozo-OT tracks the ownership state of the 2,048 lines of one 256 KB GPU L2 slice toward the
host CPU's directory. It takes L2 updates and host snoops, issues masked writebacks to the L2 data
path, and answers each snoop only after every writeback of that line that was in flight when the
snoop arrived. It is built in ASAP7 for 800 MHz at the slow corner, as four tracker banks
(`ot_bank`, three SRAMs each), one ordering partition (`ot_order`) and the top (`ot_top`).

![Top level, final database of run S25, before the slew-step change of commit 5027f21; not signed off](runs/images/ot_top_final_s25.png)

The design is **not signed off**, and release 1.0 has not been made. Five RTL repairs
(0332052, b5f1909, 221221f, 88080a3, e7e7c55) change `ot_order` and `ot_top`, and no top
layout with them has passed sign-off. The last layouts of both tops that passed sign-off (and
their release runs) are those of run S17, at commit 98d4ab8 (runs/closure_s17.rst), on the RTL
before the repairs: the four faults that the repairs to `ot_top` mend (a release during a flush
completing before its recall, a flush start overtaking an update queued behind an undefined
one, port transfers taken at the edge of the port reset, and an APB read torn by a core reset)
are in them.

State of each level on the repaired RTL:

- `ot_bank`: SIGNOFF PASS (run S26; the same layout and figures as S19, S24 and S25),
  10,005 cells, setup +4.9 ps at SS, hold +8.1 ps at FF.
- `ot_order` (base): SIGNOFF PASS (run S25), 22,100 cells, setup +6.5 ps at SS, hold +5.1 ps.
  Its own bench alone catches 26 of 30 mutants, the release bar (S20).
- `ot_order` (ECO): SIGNOFF PASS (run S25), 218 cells added and one base cell moved against the
  limit of 250, setup +6.0 ps at SS, hold +3.5 ps; its own bench alone catches 26 of its 30
  mutants, the release bar.
- `ot_top` and the ECO top: **not signed off; one listed miss.** The clean `make signoff` from
  a clean checkout of commit 3c4a3b5 failed on the `electrical` check of both tops, at SS in
  both modes: `u_order/evt_line[61]` at 154.6 ps (base) and 154.7 ps (ECO) against the 150 ps
  slew limit. The pin's net runs from a `u_bank3` output with no top cell between, and the
  threshold swaps, the only step after the slew step's route, cannot change a partition
  driver. Since commit 5027f21 the slew step chooses nets with such drivers (partition pins,
  registers, SLVT cells) at 110 ps rather than 130 ps, and the swaps take pins over 145 ps.
  That flow has not yet been run to a final top: run S26 (runs/closure_s26.rst) stopped in the
  top's first repair round, and a probe of the new slew step on its routed database (before
  repair) set 662 buffers with no overflow and no pin over the limit at the global-route
  estimate, which is not the sign-off's reading. Until a final top with this change passes,
  the miss stands with the figures above.
  - S23 (runs/closure_s23.rst): the base top's sign-off run passed every check but
    `electrical`, with setup +21.2 ps at SS, hold +3.4 ps at FF, port skew 42.5 ps at FF,
    IR drop 1.20% and 26 of 30 mutants.
  - The top's clock-tree stage does not repeat from equal inputs (runs/closure_s18.rst,
    section 4), so the pins near the slew limit differ from run to run.

The repaired RTL passes every bench run, the ordering partition's bench, the four-state check,
the formal proofs and the mutant checks at every level (26 of 30 at the top, with a new
throughput test). In S22 `make signoff-eco-ot_top` started partition stages that its inputs did
not call for (runs/closure_s22.rst, section 6), and the cause was not traced. The hand-off views
and release runs of S17 and S18 are of the RTL before the repairs.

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
| Core clock, slow corner, sign-off | 800 MHz | ot_bank +4.9 ps setup, +8.1 ps hold (fast); ot_order +6.5 ps setup, +5.1 ps hold; ECO ot_order +6.0 ps setup, +3.5 ps hold; ot_top +21.2 ps setup, +3.4 ps hold, in a run that failed on slew (not signed off) | sign-off runs S19, S22, S24, S25 and S26 (ot_bank), S19, S22, S24 and S25 (ot_order), S20, S22, S24 and S25 (ECO ot_order), S23 (ot_top; no later top was signed off) |
| Top clock, sign-off | port skew 62.5 ps, clock slew 60 ps | ECO ot_order: port skew 14.1 ps at SS, clock slew 51.9 ps at TT; ot_top: port skew 42.5 ps at FF, clock slew 27.5 ps at TT | sign-off runs S20 (ECO ot_order), S23 (ot_top) |
| Flat timing across the hierarchy | met in both modes | met in both modes at every corner; func slow setup +9.3 ps, ECO +8.7 ps; func fast hold +3.4 ps, ECO +3.4 ps (both tops with 2 pins over the slew limit) | commands of `make flat-timing` and `make flat-timing-eco`, S23 |
| Issue-select loop slack | positive | ot_order after detailed route: setup at SS +208.1 ps (clear), +311.5 ps (pick), +751.8 ps (entry free); hold at FF +113.2, +116.5, +87.9 ps. Final database and sign-off parasitics: setup +207.7, +314.3, +754.3 ps; hold +113.4, +116.2, +87.4 ps. ECO revision on the repaired base, final database and sign-off parasitics alike: setup +204.0, +310.0, +504.7 ps; hold +114.1, +114.4, +98.7 ps | `make loop-slack`, ot_order S19; `make loop-slack-eco`, S20 |
| Throughput, updates plus snoops | at least 100% of one a cycle | 112% | bench run `test=workload,seed=1` |
| Unblocked snoop latency | 10 cycles | 9 | bench run `test=latency,seed=2` |
| Blocked snoop latency after completion | 7 cycles | 5 | bench run `test=latency,seed=2` |
| Mutants caught, all modules | 26 of 30 | ot_bank 30 (one proved equivalent, two set aside), ot_order 29 (one proved equivalent; survivor 21, proved equivalent by `make formal-early_clear`; 26 by its own bench alone), ot_top 26 (survivors 4, 5, 7 and 17, read as equivalent at the top's ports; S23 the same), ECO ot_order 29 (survivor 22, the same early-clear mutant; 26 by its own bench alone, in its S22 sign-off run with the ECO bench's sector passes); ECO top 26 (the same four survivors); all listed in runs/mutants.rst | sign-off mutant checks of S19, S20 (ot_order with the new test), S22 (ot_top, ECO ot_order) |
| Line and branch coverage | 90% | ot_bank 100%, 100%; passes at every level | sign-off runs |
| SLVT share | at most 28% of cells | ot_bank 0.9%, ot_order 1.0%, ECO ot_order 2.1%, ot_top 1.9% | `make layout-check` and the ECO revision's layout check on the final databases, S22 (ot_top S23) |
| Utilization | bank 54%, ordering 52%, one point | 53.8%, 51.8% | layout check on the S19 final databases |
| Channels between partitions | at most 12 um | 11.02 um | `make layout-check`, S23 |
| Cells, placed | about 81,000 (Sizes, corrected from 119,000) | partitions 4 x 10,005 + 22,100; top 16,834; 78,954 in all. The S25 top's final report counts 17,641 cells | S19, S24 and S25 final reports (partitions), S23 layout check (top), S25 final report |
| Routing layers | partitions M6, top M7 | met at every level | `make layout-check`, S23 |
| Static IR drop | 2.5% (0.5% per partition, 2.0% top) | ot_bank VDD 0.44%, VSS 0.46%; ot_order VDD 0.18%, VSS 0.18% (both with ideal supplies at the pins); ot_top 1.20% of the worst rail at the bump feed points | sign-off runs S19 (partitions), S23 (top) |
| Scan shift, 50 MHz | all chains | ot_bank 4 chains, 1,951 flops, and ot_order 4 chains, 4,249 flops, shift clean; the top's 24 chains (14,783 flops, the partitions' included) shift clean | `make scan-shift-LEVEL`, S19, S25 and S26 partitions; S23 and S25 top |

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
