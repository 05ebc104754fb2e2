========================================================
Run Record: S11, make signoff from an Empty Build Folder
========================================================

1. Setting
==========

Run S11 is the first run of ``make signoff`` as one command: every level built from the committed
files into an empty ``build/`` folder, on a machine that held none of the earlier runs' databases,
then the sign-off command at every level and the project's own checks. Command::

    make -j3 signoff SIGNOFF_FLAGS=--record

The flow is that of commit 9a226ab; the RTL is the frozen RTL of d5cef7a. The command stopped
twice within its first minutes, each time on a gap in the makefiles that only an empty build
folder shows, and each gap was closed before the run that this record describes:

.. list-table:: Starts of make signoff
   :header-rows: 1
   :widths: 12 48 40

   * - Commit
     - Stop
     - Change
   * - 34b9742
     - ``No rule to make target 'build/ot_top/stamps/scan_shift'``, at once: the top's scan shift
       reads the partitions' ``final.v``, which had no rule of its own
     - The final stage's netlist, parasitics and DEF have a rule from its database
       (``flow/backend.mk``)
   * - df47b15
     - ``FLW-0001 no view ot_bank_slow.lib`` in the top's floorplan, since nothing made it wait
       for the partitions' views
     - The top's floorplan waits for both partitions' routed views (``flow/top.mk``,
       ``TOP_PARTITIONS``)

In the same change, ``make signoff`` starts each level's sign-off run as soon as that level is
built, so that under ``-j3`` the partitions are judged while the top is laid out. Each run's exit
code is kept in ``build/signoff/LEVEL.rc``, and the target fails if any run or own check failed.

2. Time Line
============

.. list-table:: S11 wall times (log times)
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Time
   * - Synthesis, all levels
     - 12:45 to 12:51 (during the stopped starts; the stamps kept them)
   * - ``ot_bank``, floorplan to scan shift
     - 12:51 to 13:31 (40 minutes; detailed route 17 minutes, repair and full reroute 19)
   * - ``ot_bank`` sign-off
     - 13:31 to 13:48
   * - ``ot_order``, floorplan to scan shift
     - 12:51 to 15:09 (2 hours 18 minutes; detailed route 59 minutes, repair and full reroute
       70 minutes)
   * - ``ot_order`` sign-off
     - 15:09 to 15:33
   * - ``ot_top``, floorplan to scan shift
     - 15:08 to 18:01 (detailed route 1 hour 40 minutes at 4 threads, repair and partial
       reroute 1 hour 2 minutes at 12)
   * - ``ot_top`` sign-off
     - 18:01 to 18:20
   * - Own checks
     - 18:02 to 18:10 by hand beside the top's sign-off (same make targets), then again by
       ``make signoff`` after it

3. Partitions
=============

Both partitions repeat run S8 exactly: the same cell counts, stage slacks, register clock
latencies, repair counts and sign-off figures. ``--record`` left their rows of
``runs/signoff.csv`` unchanged.

.. list-table:: S11 partitions
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ot_bank
     - ot_order
   * - Cells (final database)
     - 11,134 (SLVT 0.8%)
     - 23,827 (SLVT 0.6%)
   * - ``final_timing.rpt``, slow: setup / hold
     - +5.1 / +12.1 ps
     - +9.8 / +30.2 ps
   * - ``final_timing.rpt``, fast: hold
     - +2.3 ps
     - +5.5 ps
   * - Register clock, slow, min / mean / max
     - 251.8 / 270.5 / 292.3 ps
     - 258.1 / 278.1 / 299.3 ps
   * - Repair: cells changed; nets rerouted
     - 9; 11,503
     - 46; 23,604
   * - Router markers, antenna, unrouted after repair
     - 0, 0, 0
     - 0, 0, 0
   * - Scan shift
     - 4 chains, 1,951 flops, PASS
     - 4 chains, 4,249 flops, PASS
   * - Sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 26 checks
   * - Sign-off setup / hold slack
     - +5.979 / +2.36 ps
     - +17.347 / +5.512 ps

4. Top
======

The top was laid out on the S11 partitions' routed views. Floorplan, grid, placement, scan and
clock tree ran from 15:08 to 15:13, global route to 15:15, detailed route to 16:55 (1 hour
40 minutes at 4 threads), the repair to 17:58, and fill, GDS, views and scan
shift to 18:01.

The clock-tree report equals that of S10 to the last figure, but the global route does not
(S10: +1.4 ps setup, -46.6 / -45.0 ps hold, 17,420 cells; S11: -9.8 ps, -29.2 / -53.3 ps,
17,449 cells). The global route stage was run a second time on this machine from S11's own clock
tree database, in a folder of its own at the same 4 threads, and gave S11's report exactly, so
the stage repeats on one machine. What made S10 differ was not traced: S10's databases were on
the earlier machine and are gone. The detailed route then took 52 passes where S10 took 17, and
ended with one marker, an M2 spacing between ``net1270`` and ``u_bank2`` at (139.74, 74.90) um,
in the 1.08 um strip along the bank's west edge where S8 and S9 left theirs.

.. list-table:: S11 top, stage by stage (flow reports, slow corner unless named)
   :header-rows: 1
   :widths: 22 13 22 13 30

   * - Stage
     - Setup WNS
     - Hold WNS slow / fast
     - Cells
     - Register clock, slow, min / mean / max
   * - Clock tree (``cts_timing.rpt``)
     - -11.7 ps
     - -2.8 / -31.8 ps
     - 16,756
     - 523.3 / 542.8 / 619.9 ps
   * - Global route (``grt_timing.rpt``), overflow 0
     - -9.8 ps
     - -29.2 / -53.3 ps
     - 17,449
     - 512.3 / 559.4 / 613.1 ps
   * - Detailed route (``route_timing.rpt``), 1 marker
     - -27.9 ps
     - -35.2 / -50.8 ps
     - 17,449
     - 456.8 / 523.8 / 574.9 ps
   * - Repair, routed parasitics read first (``eco_before_timing.rpt``)
     - -27.9 ps
     - -35.2 / -32.6 ps
     - 17,449
     - as above
   * - Final database (``final_timing.rpt``), constraints read first
     - +16.2 ps
     - -11.1 / -4.7 ps
     - 18,864 (SLVT 2.1%)
     - 463.4 / 529.2 / 604.7 ps

Detailed route markers by pass: 9,029, 2,728, 2,615, 716, 291, 165, 130, 117, 92, 92, 44, 13, 3,
3, then 1 for the last 38 passes.

.. list-table:: S11 repair (``build/ot_top/logs/eco.log``, ``eco_checks.rpt``)
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Clock leaf buffers; port register delay buffers
     - 6 (20 register clock pins); 6, for 32 port registers 61.9 to 67.1 ps early (mean
       523.8 ps, 652 port registers read)
   * - ``repair_design -max_wire_length 70``
     - 600 buffers on 588 nets, 11 sizes
   * - Setup repair
     - 51 sizes and threshold swaps (49 threshold), worst +14.6 ps; no buffer removed
   * - Hold repair (15 ps margin)
     - 591 endpoints; 803 buffers, worst +15.0 ps
   * - Reroute
     - 1,476 cells added or resized, 468 moved off the partitions and closed channels before
       legalization; 17,413 nets rerouted
   * - Detailed route, 12 threads
     - 1 hour at 12 threads, 17 passes (14,222, 2,452, 1,659, 815, 584, 503, 283, 239, 194, 167,
       63, 23, 23, 3, 2, 2, 0); no marker, so the marker reroute did not run (the route stage's
       one marker was gone after the partial reroute); 0 antenna violations, 0 unrouted nets

.. list-table:: S11 top, final checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Keep-out (``keepout.py``)
     - pass, clear of cells and of signal wires up to M7
   * - GDS
     - ``build/ot_top/final.gds``, 228 cells
   * - Scan shift
     - PASS: 24 chains, 14,777 flops, each shifted 200 bits through
   * - ``make own-checks`` (run by hand beside the top's sign-off, same targets), layout
     - ot_top 0 failures (ports on their edges, channels at most 11.07 um, keep-out, M7, SLVT
       2.1%); ot_bank and ot_order fail on utilization only (56.8% and 57.7%), as in S8
   * - ``make flat-timing``, func
     - slow: setup -15.9 ps (TNS -35.2, 3 endpoints), hold -11.1 ps (1 endpoint); typical:
       setup +167.3 ps, hold -2.3 ps (1 endpoint); fast: setup +257.4 ps, hold -4.7 ps (TNS
       -11.2, 5 endpoints); no driver unannotated
   * - ``make flat-timing``, shift
     - pass at every corner (hold +45.0, +23.8 and +9.8 ps)

The flat setup misses: ``u_reset.rst_core`` into the reset registers of ``u_bank0`` (-15.9 ps)
and ``u_bank1`` (-14.2 ps), which end inside the banks, and ``upd_attr[0]`` into
``u_decode.drop_update`` (-5.1 ps). The flat hold misses: ``u_wb_merge.u_port.in_ready`` to
``u_wb_merge.u_port.out_data[13]`` (-11.1 ps slow, -2.3 ps typical, -1.4 ps fast), and at the
fast corner four ``g_stage[3]`` ``spare_data`` registers fed from ``g_stage[2]`` (-4.7 to
-0.3 ps). S10 had no slow hold miss.

The picture of the final top is ``runs/images/ot_top_final_s11.png``.

The final report reads the constraints before the parasitics, as S10's did, so its setup figure
for port paths is not sign-off's.

5. S11 Top Sign-off
===================

``make signoff`` started the top's run (``signoff run signoff/ot_top.toml -j 12 --record --out
build/signoff/ot_top``) at 18:01, with the pending rows that S10 had left. Its results, as the
command printed them:

.. list-table:: ot_top sign-off, S10 against S11
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - S10
     - S11
   * - slack
     - setup -10.7 ps (SS, 1 endpoint); hold -3.8 ps (FF, 5 endpoints); SS and TT hold met
     - setup met (+5.4 ps); hold -11.1 ps (SS, 1 endpoint: ``u_wb_merge.u_port.in_ready`` to the scan
       input of ``out_data[13]``), -2.3 ps (TT, the same), -4.7 ps (FF, 5 endpoints, the
       ``g_stage[3]`` ``spare_data`` scan inputs from ``g_stage[2]``), in both modes
   * - electrical
     - 30 pins over 150 ps at SS (14 at TT and FF), worst 216.6 ps
     - 20 pins over 150 ps at SS (11 at TT and FF), worst ``wire4407/A`` 231.6 ps, then
       ``wire8357/A`` 230.0 ps
   * - clocks
     - pass: port skew 50.1 ps at SS
     - **fail**: port skew 62.87 ps at SS and 62.64 ps at TT against 62.5, one of 650 port
       registers (``u_decode.u_upd_port.spare_valid``, 592.1 ps against a mean of 529.2 ps);
       no pending row named it
   * - routing, ir, and the rest
     - pass
     - pass: routing (no marker), ir (worst drop 1.25%), drc, lvs, power, gatesim, mutants and
       the rest

The run ended **SIGNOFF FAIL ot_top (not signed off): 26 passed; failed: clocks; open: slack,
electrical** (18:01 to 18:20), and ``make signoff`` reported exit code 0 for both partitions'
runs and 1 for the top's. It then ran its own checks again, with the same figures as the run by
hand (layout-check fails on the partitions' utilization; flat timing fails in func at every
corner), and ended at 18:21 with an error, as it should on these results. Figures written to ``runs/signoff.csv``: setup +0.005418 ns, hold
-0.011095 ns, power 73.07 mW, cell area 2,652.5 um2, wire length 349,777 um, port skew
0.0629 ns. The clocks failure has a pending row now (``ot_top:clocks``), and the slack,
electrical and flat timing rows carry the S11 figures; no run has been made with them.

6. Not Run, and Open
====================

- No post-route ECO was run on the S11 top for its last misses: one slow hold endpoint at
  ``u_wb_merge`` (its cause was not read), five fast hold endpoints on scan inputs, 20 slew pins and one port register 0.4 ps over the port skew limit. These, with the
  causes read in S10 (new clock nets timed with no wire in the repair, long-net buffers moved
  off the partitions after placement), are the next work.
- The top's figures differ from S10's from the global route on (below), so S11 does not repeat
  S10, although the partitions repeat S8.
- Why S10's global route differed from S11's on the same clock tree report was not traced.
- The bank's timing view does hold the reset input's setup arc (``ot_bank_slow.lib``, pin
  ``rst``: setup -95.6 ps rise, -92.1 ps fall, against ``clk``), so run S10's record is wrong to
  say that the view does not show the path from ``u_reset.rst_core`` to the bank. How the top's
  sign-off times that path through the view, against flat timing's figure, was not read.
