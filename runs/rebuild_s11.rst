=======================================================
Run Record: S11, make signoff from an Empty Build Folder
=======================================================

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
     - TOP_TIMES
   * - ``ot_top`` sign-off
     - TOP_SIGNOFF_TIME
   * - Own checks
     - OWN_TIME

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
40 minutes at 4 threads), and the repair from 16:55.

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

Detailed route markers by pass: 9,029, 2,728, 2,615, 716, 291, 165, 130, 117, 92, 92, 44, 13, 3,
3, then 1 for the last 38 passes.

.. list-table:: S11 repair (``build/ot_top/logs/eco.log``), as far as it ran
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
     - still routing when the session ended (markers by pass: 14,222, 2,452, 1,659, 815, ...)

5. Not Run, and Open
====================

- The top's repair was still routing when the session's time ran out, and the run was stopped
  with it: S11 has no final top database, GDS, views, scan shift or top sign-off, and the own
  checks of ``make signoff`` did not run. The top's latest sign-off stays that of S10
  (``runs/top_closure_s10.rst``): SIGNOFF OPEN on slack and electrical.
- ``make signoff`` as one command has thus run every stage of the partitions and of the top up
  to its repair from an empty build folder, but has not yet run to its end.
- Why S10's global route differed from S11's on the same clock tree report was not traced.
- The bank's timing view does hold the reset input's setup arc (``ot_bank_slow.lib``, pin
  ``rst``: setup -95.6 ps rise, -92.1 ps fall, against ``clk``), so run S10's record is wrong to
  say that the view does not show the path from ``u_reset.rst_core`` to the bank. How the top's
  sign-off times that path through the view, against flat timing's -14.1 ps in S10, was not
  read.
