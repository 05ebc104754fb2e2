====================================================================
Run Record: S24, Every Level Rebuilt From an Empty Build Folder
====================================================================

1. Setting
==========

The machine was replaced before run S24, so its build folder started empty and every level was
built again from the committed files, at the pinned thread counts (``ot_bank`` 6, ``ot_order``
8, ``ot_top`` 12, ECO stage 6). The top's slew step was changed first (section 2), so that the
top's repair stage takes the new step when it reaches it. The partitions were built side by
side (``make gds-LEVEL final-views-LEVEL scan-shift-LEVEL``), then the top
(``make gds-ot_top final-views-ot_top scan-shift-ot_top``), the ECO ordering partition
(``make eco-layout-ot_order``) and the partitions' sign-off runs together, up to about 22
threads on 15 cores, so wall times are upper bounds. The CI run of section 7 overlapped them.

2. Slew Step Along the Path Round the Partitions
================================================

In S23 the slew step left two pins over the top's 150 ps limit, on two nets from BUFx12f repair
buffers at x 210 um, in the channel between ``u_bank2`` and ``u_bank3``, to loads at x 283 um,
east of ``u_bank3``. The step set each buffer on the straight line to the loads, whose half-way
point lay on ``u_bank3``; legalization moved it to the partition's east edge, and the driver's
wire ran about 130 um round the partition's south end (186.6 and 180.7 ps at SS).

The step now sets its buffers along the shortest rectilinear path from the driver to its far
loads round the partitions (with their 2.16 um halo) and the keep-out (commit f2a346e,
``flow/top/detour.tcl``, sourced by ``flow/top/slew.tcl``): Dijkstra over the two ends and the
boxes' corners set 1 um outside them, a leg being usable where one of its two L shapes crosses
no box. Within a leg a buffer lies on the straight line between the leg's ends, as before,
unless that point is on a box. Other changes of the step:

* a strong driver's first buffer is set half way and within 45 um (a BUFx12f driving 79 um
  reached 156 ps in S23); the weak driver's 12 um and the 45 um spacing are unchanged;
* each buffer's move by legalization, from its planned centre, is written to the step's
  report, with a warning (``FLW-0105``) over 10 um; a net with no path is warned of
  (``FLW-0104``) and buffered on the straight line;
* ``flow/top/eco_loop.sh`` puts ``detour.tcl`` in the step's stamp, and ``flow/backend.mk`` in
  the repair stage's.

``flow/top/test_detour.tcl`` (``make flow-test``, part of ``make ci``) runs five cases on the
S23 floorplan's boxes: the two nets' geometry (a path of 133.5 um south of ``u_bank3``, its
points off every box), a clear path along the south strip (its length the distance, its mid
point on the straight line), two partition pins facing each other across a channel (11 um), a
path from the channel between ``u_bank0`` and ``u_bank1`` to the north edge of ``u_order``
(north of the banks, then down the channel west of ``u_order``, since the keep-out covers the
middle of that edge), and a point in a closed hole (no path). It prints ``DETOUR PASS: 5
cases``. With the box test of ``detour_segment_clear`` taken out (a copy in ``/tmp``), the same
cases print eight ``DETOUR FAIL`` lines and exit 1.

The step was also run in a scratch folder on the S24 top's routed database
(``build/ot_top/route.odb`` with ``route.spef``, before the repair rounds, 2 threads), with its
``detailed_route`` replaced by a stop, so that every part of the step up to the route ran on a
real top. From its report:

.. code-block:: text

   input    setup_wns 10.4 hold_wns -10.4 slew_pins 292
   chosen   slew over 130.0 ps: 674 pins
   335 nets, 522 buffers; legalization moves 0.97 um on average, 4.2 um at most
   net net3426   strong loads 1 far 1 reach 104.8 um path 165.6 um buffers at 225.8 35.7, 270.8 35.7, 281.1 70.3
   net net3424   strong loads 1 far 1 reach 104.1 um path 168.2 um buffers at 223.6 35.7, 268.6 35.7, 280.6 68.8
   net net3384   strong loads 1 far 1 reach 103.0 um path 161.7 um buffers at 226.3 35.7, 271.3 35.7, 280.6 71.5

The nets of S23's two pins run from the same drivers, and their buffers now lie on the path
south of ``u_bank3`` (y 35.7 um) and up the channel east of it. No cell was moved off a
partition before legalization (``FLW-0080``: 0), and the incremental global route had no
overflow. This probe is not the flow's step: the step runs on the kept repair round's database,
which has fewer pins over the limit.

3. Partitions
=============

Both partitions repeat their S19 layouts: the same cell counts, the same final-database
figures and the same sign-off figures. Their RTL and scripts are unchanged since S19, and
their stages ran at their pinned thread counts.

.. list-table:: Partitions, S24 (started 03:44 UTC)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``ot_bank``
     - ``ot_order``
   * - Layout to scan shift (make, wall)
     - 03:44 to 04:15 UTC
     - 03:44 to 05:12 UTC (detailed route 03:56 to about 04:40)
   * - Placed cells, final database (``final_timing.rpt``)
     - 10,005, SLVT 0.9%
     - 22,100, SLVT 1.0%
   * - Final database, setup at SS / hold at FF
     - +0.5 / +8.1 ps
     - +6.5 / +5.1 ps
   * - Scan shift
     - 4 chains, 1,951 flops, clean
     - 4 chains, 4,249 flops, clean
   * - Sign-off (``make signoff-LEVEL JOBS=2 SIGNOFF_FLAGS=--record``)
     - SIGNOFF PASS, 28 passed (04:16 to 04:48 UTC)
     - SIGNOFF PASS, 27 passed (05:13 to 05:58 UTC)
   * - Sign-off setup at SS / hold
     - +4.944 / +8.143 ps
     - +6.482 / +5.135 ps

Both record runs wrote the same figures that ``runs/signoff.csv`` held, so the file did not
change.

4. ECO Ordering Partition
=========================

``make eco-layout-ot_order`` (05:13 to about 07:05 UTC, 6 threads) patched the rebuilt base as
in S20: the patch needed 205 cells by the cone copy, the layout stage added 218 cells and moved
one base cell (``u_lookup/_459_``), against the limit of 250, and rerouted 21,482 nets to no
marker, antenna violation or unrouted net. The final database equals S20's figures: 22,318
cells, SLVT 2.1%, setup +6.0 ps at SS, hold +3.5 ps at FF; scan shift clean (4 chains, 4,249
flops).

``make signoff-eco-ot_order JOBS=3 SIGNOFF_FLAGS=--record`` (07:10 to 08:00 UTC)::

    SIGNOFF PASS ot_order-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its figures equal S22's: setup +5.95 ps at SS, hold +3.477 ps, 219 ECO cells, 26 of 30
mutants by the ECO bench alone (survivor 22, the early-clear mutant, among the four), control
95.0%, line and branch coverage 100%. ``runs/signoff.csv`` did not change.

5. Top
======

The top's stages ran from 05:12 UTC on, at 12 threads (synthesis at 03:44, 8,494 cells, as in
S21). The clock-tree stage does not repeat from equal inputs (S18, section 4), so the top's
figures differ from S21's although its inputs are the same:

.. list-table:: Top, S21 against S24
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S21
     - S24
   * - Clock tree, setup at SS / hold at FF (``cts_timing.rpt``)
     - not read
     - +15.5 / +3.1 ps, 15,076 cells
   * - Global route, setup at SS / hold at FF
     - +9.2 / +6.1 ps
     - -6.1 / -8.2 ps, 15,877 cells, overflow 0
   * - Detailed route, passes to no marker
     - 13 (1 h 0 min)
     - 12 (48 min 28 s)
   * - Routed, before repair, setup at SS / hold at FF
     - +10.7 / -3.1 ps (15,740 cells)
     - +10.4 / -10.4 ps (15,877 cells)
   * - Routed, pins over the slew limit
     - 280
     - 292

At global route the worst setup path ran from the input ``snp_valid`` to the enable of the
snoop port's spare clock gate (-6.1 ps), which the repair rounds take up. Markers of the
detailed route by pass: 8,689, 2,218, 1,888, 320, 96, 52, 51, 51, 1, 1, 1, 0.

.. figure:: images/ot_top_route_s24.png

   The top after detailed route, S24 (``STAGE=route`` with ``flow/top/picture.tcl`` and
   ``flow/top/picture.py``).

Repair rounds (``reports/eco_checks.rpt``; each line gives the figures of a round's input):

.. code-block:: text

   round 1 setup_wns 10.4 hold_wns -10.4 slew_pins 292 cap_pins 0 score -302.4
   round 1  cells_changed        1175
   round 1  nets_rerouted        15401
   round 1  router_markers       0
   round 2 setup_wns 4.3 hold_wns 9.9 slew_pins 35 cap_pins 0 score -35.0
   round 2  cells_changed        317
   round 2  nets_rerouted        8816
   round 2  router_markers       0
   round 3 setup_wns 9.6 hold_wns 11.4 slew_pins 11 cap_pins 0 score -11.0
   round 3  cells_changed        87
   round 3  nets_rerouted        4896
   round 3  router_markers       0
   round 4 setup_wns 17.9 hold_wns 11.4 slew_pins 6 cap_pins 0 score -6.0
   stop: 3 rounds done
   kept: build/ot_top/eco_round3.odb (score -6.0)

Each round gained, unlike S21's (18 pins after round 1, and round 2 gained nothing), so all
three ran, and the loop kept round 3's result: setup +17.9 ps at SS, hold +11.4 ps at FF, 6 pins
over the slew limit. The rounds ended at about 08:39 UTC.

The slew step then started on that database with the committed scripts. Its report, before its
route:

.. code-block:: text

   input    setup_wns 17.9 hold_wns 11.4 slew_pins 6
   chosen   slew over 130.0 ps: 253 pins
   103 nets, 121 buffers; legalization moves 1.9 um on average, 6.2 um at most
   net net3426   strong loads 1 far 1 reach 74.6 um path 136.0 um buffers at 225.0 35.7, 270.0 35.7, 280.6 70.1
   net net3424   strong loads 1 far 1 reach 74.4 um path 138.5 um buffers at 223.6 35.7, 268.6 35.7, 280.6 68.8
   net net3384   strong loads 1 far 1 reach 76.2 um path 134.9 um buffers at 226.3 35.7, 271.3 35.7

The nets of S23's two pins (``net3424``, ``net3384``) and a third beside them are again the
ones that run round ``u_bank3``, and their buffers lie on that path. No cell was moved off a
partition before legalization, and one clock net was left as it was (``FLW-0102``,
``u_bank0_clock_repeat_1_net``). Its route of 17,897 nets took 37 min 53 s of detailed routing
(``DRT-0267``; markers 314 at pass 5, 71 at pass 10, then 0), and its result, from
``build/ot_top/reports/eco_slew.rpt``:

.. code-block:: text

   buffers_added        121
   nets_rerouted        17897
   router_markers       0
   antenna_violations   0
   unrouted_nets        0
   output   setup_wns 18.1 hold_wns 2.7 slew_pins 0
   kept: output

No pin is left over the 150 ps limit at any corner that the step reads. The threshold swaps
then changed 13 cells (setup +26.9 ps, hold +2.7 ps, no slew pin), and
``make gds-ot_top final-views-ot_top scan-shift-ot_top`` wrote the final database, GDS, views
and scan shift (about 09:15 UTC)::

    PASS scan_shift ot_top: 24 chains, 14783 flops, each shifted 200 bits through with its inversions

The final database (``final_timing.rpt``) has 17,574 cells (SLVT 1.8%), setup +4.2 ps at SS
and hold +2.7 ps at FF; why its setup figure is 22.7 ps under the swap step's was not read.
The fast-corner hold, +2.7 ps, is the lowest of the top's runs and is not traced either.

.. figure:: images/ot_top_final_s24.png

   The top's final database, S24, with the slew step's 121 buffers.

The full sign-off runs of this layout (base and ECO top), flat timing and the layout checks
were not run in S24. A run of the sign-off command's ``electrical`` check alone (``signoff run
signoff/ot_top.toml --only electrical -j 8``, signoff 1.6d) ended after this record was first
written: ``electrical`` passed, 13 of 13 items, so no pin of the final layout is over the
top's slew limit by the sign-off command's reading either. Its output folder was lost with the
machine before run S25, which lays the top out again (runs/closure_s25.rst).

6. What Failed or Went Unchecked
================================

* Neither top is signed off. The base top has a final database, GDS, views and scan shift
  with no pin over the slew limit by the flow's own reading; the ECO top's database, both
  tops' sign-off runs, flat timing and the layout check are still to be run on it.
* The final database's setup (+4.2 ps at SS) is 22.7 ps under the swap step's figure, and its
  fast hold (+2.7 ps) is small; neither was traced.
* The top's global-route setup was -6.1 ps (S21: +9.2 ps) with the same inputs; the clock-tree
  stage does not repeat from equal inputs, and the cause was not traced further.
* Weaknesses carried from S23: the full route of S23's slew step lowered the top's fast-corner
  hold from +11.1 to +3.4 ps on one scan path (not traced); the top's survivor 7 has no proof;
  both partitions meet the mutant release bar with no margin; the flush-order test does not
  check that the flush waits while responses are held; the clean ``make signoff`` was not run
  (S24 ran the same stages by their targets, not through ``make signoff``); why
  ``make signoff-eco-ot_top`` started partition stages in S22 was not traced.

7. Continuous Integration
=========================

``.ci/run`` passed on a clean clone of f2a346e with an empty home folder, in 31 min 39 s; it
printed ``DETOUR PASS: 5 cases``.
