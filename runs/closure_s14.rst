=====================================================
Run Record: S14, Partition Clock Pins and the ECO Top
=====================================================

1. Setting
==========

Run S14 repeats the top's repair after route from the S13 detailed route (``route.odb``), with
the partitions' clock pins hung again in each round, and lays out the ECO revision of the
ordering partition on the S12 base. The partitions, the top's synthesis, placement, clock tree,
global route and detailed route are those of S12 and S13 and were not run again. Thread counts
are the pinned ones: top 12, ECO stage 8 (raised from 4, see section 5).

2. Partition Clock Pins
=======================

2.1 Cause
---------

S13's flat timing missed hold at the typical and fast corners on the top's input ports into the
update and snoop port spare registers, while the top's own sign-off, which reads the partitions
as views, met the same paths with +8.8 ps. Both take each port's reference from the register
nearest the mean clock arrival (``at_mean_arrival``), but flat timing takes that mean over the
partitions' registers too. A session on the S13 final databases, flat in ``sta`` with every
SPEF, read the chosen reference and each group's mean arrival (midway between early and late,
as the reference is chosen):

.. list-table:: S13 final databases, flat, register clock arrivals in ps
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Group
     - pin, SS
     - registers, SS
     - from pin, SS
     - pin, FF
     - registers, FF
     - from pin, FF
   * - ``u_bank0``
     - 252.6
     - 505.0
     - 252.4
     - 151.4
     - 287.9
     - 136.5
   * - ``u_bank1``
     - 255.7
     - 508.0
     - 252.3
     - 143.5
     - 279.9
     - 136.4
   * - ``u_bank2``
     - 276.1
     - 528.6
     - 252.5
     - 145.4
     - 281.9
     - 136.6
   * - ``u_bank3``
     - 266.4
     - 520.5
     - 254.0
     - 144.5
     - 282.4
     - 137.9
   * - ``u_order``
     - 263.0
     - 521.0
     - 258.0
     - 146.9
     - 292.3
     - 145.4
   * - top registers
     -
     - 542.8
     -
     -
     - 311.8
     -

(The pin column is the output of each partition's pin buffer.) Every partition's registers were
early: by 14 to 38 ps at the slow corner and 20 to 32 ps at the fast one. At the fast corner the
flat mean fell to 290.9 ps and the chosen reference was a register of the ordering partition
(``u_order/u_cq/g_row[17].u_row/dep[21]``), while the port registers are clocked at 353.7 ps, so
the inputs' minimum delay of 0 counted from 63 ps before their capture clock.

Three things put the partitions early. The tree stage hung the pins on placement-stage
arrivals with a target of 526.6 ps; the global-route trim then raised the top's mean to
542.8 ps without hanging the pins again; and the routes shortened the feeds of ``u_bank0``,
``u_bank1``, ``u_bank3`` and ``u_order`` by 4 to 16 ps. The tree stage also took each
partition's insertion as the middle of its view's minimum and maximum clock tree path, 259.6 ps
for the bank at SS, where its registers' mean from the pin is 252.4 ps.

2.2 Fix
-------

- Each partition's view stage writes the mean clock latency of its registers from ``clk`` at
  its corner (``views/LEVEL_CORNER_clock.txt``), measured with one corner loaded, as the timing
  views are (``flow/backend/views.tcl``). The views themselves came out byte for byte the same.
  The figures are 246.0 ps (SS) and 133.1 ps (FF) for the bank, 249.1 and 140.9 ps for the
  ordering partition: 3 to 9 ps below the flat figures above. The flat figures count from the
  pin buffer's output, so they include the short net to the pin, and the view session gives the
  pin an ideal edge; which of the two makes the difference was not measured.
- Each round of the top's repair (``flow/top/eco.tcl``) first hangs the pins again on its
  extracted arrivals. For each partition it tries BUFx2 and BUFx4f cells of each threshold,
  one at a time, between the pin buffer and the pin, and keeps the one that most lowers the
  larger of the slow and fast errors, while any does. The short nets there are the only ones
  whose extraction the trials disturb. The buffers are chosen before the incremental global
  route starts, and put in once it has.
- The cells of a round that changed are anchors for the reroute, as before, but a partition
  whose pin moved to a new net is no longer one, since only the nets of the cells beside it
  changed.

2.3 Result
----------

The errors below are each partition's register mean, from its pin's extracted arrival and its
own figure, less the top registers' mean, at the start of each round (``eco_roundN_partition_clocks.rpt``)
and after the chosen buffers at round 1. Round 1 added seven buffers, round 2 two, round 3 none.

.. list-table:: Partition clock errors in the top's repair, S14, ps (slow / fast)
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Partition
     - round 1, before
     - round 1, chosen
     - round 2, before
     - round 3, before
   * - ``u_bank0``
     - -35.8 / -21.2
     - +2.6 / -3.2 (BUFx2 R)
     - +5.1 / -1.4
     - -3.4 / -5.0
   * - ``u_bank1``
     - -35.1 / -30.6
     - +8.9 / -7.8 (BUFx2 R, BUFx4f L)
     - +10.6 / -7.2
     - +11.3 / -7.0
   * - ``u_bank2``
     - -21.1 / -32.3
     - +16.9 / -14.5 (BUFx2 R)
     - +25.8 / -10.1
     - +30.6 / -4.5
   * - ``u_bank3``
     - -26.8 / -30.4
     - +12.7 / -9.6 (BUFx2 R, BUFx4f SL)
     - +16.2 / -7.7
     - +16.7 / -7.5
   * - ``u_order``
     - -22.4 / -17.4
     - +0.7 / -5.3 (BUFx4f L)
     - -0.9 / -6.6
     - +1.1 / -5.6

Round 2 put a BUFx4f (SLVT) after the chains of ``u_bank0`` and ``u_bank2``; each lowered its
worst error by less than 2 ps. ``u_bank2`` stays late at the slow corner and early at the fast
one. Its feed already holds the five BUFx2 (RVT) delay buffers of the tree stage, whose delay
grows more from the fast to the slow corner than the top's tree does, and a buffer added
behind them can only move both corners the same way. Swapping the threshold of the buffers
already in the chain would trade the corners; it was not tried in this run.

Flat timing of the S14 final databases (``make flat-timing``) gives the register arrivals
below (late arrivals, as ``func_CORNER.clock.rpt`` lists them), against S13's.

.. list-table:: Flat register clock arrival means, ps
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - S13 top
     - S13 partitions
     - S14 top
     - S14 partitions
   * - slow
     - 583.3
     - 557.5
     - 581.3
     - 601.5
   * - typical
     - not read
     - not read
     - 422.9
     - 428.2
   * - fast
     - 333.8
     - 307.1
     - 332.3
     - 329.5

3. Top Repair after Route
=========================

The loop (``make eco-ot_top``, 12 threads) ran from the S13 detailed route, beside the ECO
partition's reroute at 8 threads, from 09:39 to 12:15 UTC. Figures are the loop's own
(``eco_checks.rpt``); a round's line is the measure of its input.

.. list-table:: Repair rounds, S14
   :header-rows: 1
   :widths: 10 14 14 12 12 14 14

   * - Round
     - setup WNS
     - hold WNS
     - slew pins
     - score
     - cells changed
     - nets rerouted
   * - 1
     - -25.2
     - -3.2
     - 237
     - -265.4
     - 1,058
     - 14,415
   * - 2
     - -53.5
     - +10.3
     - 35
     - -88.5
     - 234
     - 6,748
   * - 3
     - +10.7
     - +8.1
     - 11
     - -11.0
     - 31
     - 2,570
   * - 4 (measure)
     - +9.5
     - +13.9
     - 11
     - -11.0
     -
     -

Every round routed to no marker, antenna violation or unrouted net. Round 3 gained nothing, so
the loop stopped and kept round 2's database. In S13 the same loop measured -265.4, -87.2 and
-10.0 (10 slew pins) over its first three inputs. Round 3's ``repair_design`` found 7 slew
violations on its own view of the parasitics and added 25 buffers, and the extracted count stayed
at 11. Leaving partitions out of the reroute anchors did not change the count of nets rerouted
in round 1 (14,415 against S13's 14,405), so the partitions were not what made that count large.

The top's final database: 17,104 cells, SLVT 1.8%, setup +3.1 ps and hold +8.1 ps in the final
stage's own report, register clocks 492.7 to 570.0 ps at SS (mean 540.8).

4. Top Sign-off and Flat Timing
===============================

``make signoff-ot_top SIGNOFF_FLAGS=--record``, S14: **SIGNOFF OPEN ot_top, 28 passed, open:
electrical.**

- Slack: setup +10.2 ps (``upd_attr[2]`` into ``u_decode.drop_update``), hold +8.1 ps.
- Clocks: port skew 48.1 ps (SS), 35.9 ps (TT), 34.7 ps (FF) against 62.5; clock slew 27.3 ps
  (TT) against 60.
- IR drop VDD 1.21%, VSS 1.18% against 2%. DRC (258 rules) and LVS pass.
- Electrical: 11 pins over 150 ps at SS, 2 at TT, 1 at FF. The worst two, ``wire7434/A``
  (167.0 ps) and ``wire7443/A`` (158.7 ps), are wire buffers in the channel east of
  ``u_bank3`` whose BUFx12f drivers stand 70 um west, across the bank, where the top can route
  only on M7. ``_10679_/B`` and ``_10831_/B`` end 37 and 48 um nets from AO222x2 gates south of
  the banks (158.3 and 156.9 ps). The other seven are within 2.1 ps of the limit. The row in ``tb/pending`` is updated.

``make flat-timing`` on the S14 databases:

.. list-table:: Flat timing, S14
   :header-rows: 1
   :widths: 12 12 16 16 16 28

   * - Mode
     - Corner
     - setup WNS, ps
     - hold WNS, ps
     - verdict
     - S13
   * - func
     - slow
     - -5.4 (1 endpoint)
     - +15.3
     - FAIL
     - pass (+11.6 / +11.7)
   * - func
     - typical
     - +175.3
     - +10.1
     - PASS
     - hold -1.1 (1 endpoint)
   * - func
     - fast
     - +270.7
     - +5.4
     - PASS
     - hold -7.1 (53 endpoints)
   * - shift
     - slow, typical, fast
     - met
     - +15.3, +10.1, +8.0
     - PASS
     - pass

The one miss is ``upd_attr[2]`` into ``u_decode.drop_update`` at the slow corner, the path that
also sets the top's own worst setup (+10.2 ps). It passes eight hold buffers that the fast
corner needs. Flat timing's reference there is 597.3 ps, later than the top's own, because the
partitions' registers are now 20 ps after the top's at SS. The row in ``tb/pending`` is
updated. The layout check passes at every level (top channels 11.02 um, SLVT 1.8%).

5. ECO Layout of the Ordering Partition
=======================================

``make eco-layout-ot_order`` ran the stage on the S12 base with 8 threads, beside the top's
loop at 12. ``ECO_THREADS`` is now 8 in ``eco/ot_order_eco.mk``: at 4 threads, beside the top's
runs, S13's full reroute had not ended after two and a half hours.

- Cone copy: 206 cells, as in S13; the stage's buffering adds 9, so 215 cells are added and
  none is moved (``eco_cells.rpt``), against the limit of 250.
- Full reroute of 21,582 nets from the incremental global route's guides: 15 passes, markers
  10,081, 2,314, 1,535, 435, 217, 142, 120, 100, 29, 21, 3, 3, 1, 1 and 0, in 2 h 30 min of
  the router's time. No antenna violation and no unrouted net (``eco_checks.rpt``).
- Final database: 22,253 cells, SLVT 1.2%, LVT 41.3%; setup **-240.9 ps** at SS (TNS
  -32,144.1 ps), hold +12.8 ps (SS) and +0.1 ps (FF); register clocks 265.6 to 319.8 ps at SS.
- Scan shift passes: 4 chains, 4,249 flops. The layout check passes (utilization 52.1%, the base 51.7%).

The setup miss and its cause are in the ECO document (Carrizozo-OT Ownership Tracker: ECO
Revision, section 7.2). In short, the skip term adds its gates after the entries' line match on
the path from the issue select through the lookup to the response registers, and the synthesized
term drives its 48 entries from one AND2x2. A trial on the final database (outside the flow, not
committed), with every base cell held and ``repair_timing`` allowed to size and swap the
thresholds of the new cells only, reached -130.8 ps with 115 cells resized. The stage was not
changed in this run, since sizing the new cells alone left the path 130.8 ps short.

6. ECO Top
==========

The ECO top is the base top's S14 database with the ECO partition's views and a GDS merged
with the ECO partition's layout (``make eco-layout-ot_top``). Its scan shift passes.

The first sign-off run of the ECO top (S14, ``--record``) was **SIGNOFF FAIL ot_top-eco, 25
passed; failed: design, mutants, frozen, electrical, levels**:

- slack passed (30 of 30): setup +10.2 ps and hold +8.1 ps, the base top's figures, since the
  ECO partition's view changes no path at its ports beyond them;
- frozen: sign-off refuses a frozen table whose start is the judged layout. A copy of the
  database in the revision's folder was refused the same way, so the configuration keeps no
  frozen table now (the ECO partition's own configuration keeps the base's);
- design: the design file added ``test=eco`` as a thirteenth run, against sign-off's twelve at
  most. The patched bench already runs the ECO cases at the end of its protocol run, so the
  extra run is gone;
- mutants: 25 of 30 caught (83.3% against 85%). The new survivor is mutant 26, the skip term's
  sector test (``~|(entry_sector & search_need)``) stuck at 1; the other survivors are those of
  the base top (runs/mutants.rst);
- electrical: the base top's 11 slew pins;
- levels: the ECO ordering partition's FAIL.

The ECO ordering partition's second run, with its slack miss listed in ``tb/pending``, is
**SIGNOFF OPEN ot_order-eco, 27 passed, open: slack** (setup -240.9 ps, hold +0.1 ps, 215 ECO
cells; frozen passes: no base cell moved or removed). The ECO top's second run, with no frozen
table, twelve bench runs and its slew pins listed in ``tb/pending``, is **SIGNOFF FAIL
ot_top-eco, 26 passed; failed: mutants, levels; open: electrical**:

- mutants: 25 of 30 caught again, with mutant 26 still alive. The ``sector`` faulty variant of
  ``make eco-bench-bad``, which removes the same test in every entry, fails the ECO cases, but
  with the mutant on, sign-off's own mutant bench run by hand passes both ``test=protocol`` and
  ``test=eco``. The mutant is likely one bit of the term in one entry, in which the ECO cases
  never hold a dirty-sector writeback (runs/mutants.rst, section 4.2). The design is not changed
  for it; the ECO cases need a dirty-sector wait in every entry.
- levels: "no run of its own has judged this GDS" for ``ot_order``. The ECO partition's run
  judged ``build/eco/ot_order/final.gds``; the patched RTL copies were written again by
  ``make eco-rtl`` while that run was going (same content), which may be why the check did not
  take it. Not traced. An OPEN partition leaves the top open in any case.

7. Verdicts
===========

.. list-table:: Sign-off verdicts, S14
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Verdict
   * - ``ot_bank``
     - SIGNOFF PASS from S12, not run again
   * - ``ot_order``
     - SIGNOFF PASS from S12, not run again
   * - ``ot_top``
     - SIGNOFF OPEN, 28 passed, open: electrical (11 slew pins)
   * - ``ot_order-eco``
     - SIGNOFF OPEN, 27 passed, open: slack (-240.9 ps)
   * - ``ot_top-eco``
     - SIGNOFF FAIL, 26 passed; failed: mutants (mutant 26), levels; open: electrical

Own checks: the layout check passes at every level and on the ECO partition. Flat timing
misses setup by 5.4 ps at the slow corner on one endpoint (``tb/pending``). Flat timing of the
ECO revision (``make flat-timing-eco``, with the final databases held by ``make -o``, section 8)
passes in shift mode at every corner and in functional mode at the typical (hold +10.1 ps) and
fast (hold +0.1 ps) corners, and misses setup at the slow corner by 240.9 ps on 239 endpoints,
the ECO partition's own miss. The layout check of the ECO partition passes (utilization
52.1%).

8. What Failed or Went Unchecked
================================

- The repair loop's third round gained nothing on the 11 slew pins; their class (long wires
  across a bank where only M7 is free, weak AO222x2 gates on 37 to 48 um) is named, not fixed.
- The partition pins cannot meet both corners with buffers added behind the tree stage's
  BUFx2 delays: ``u_bank2`` ends +30.6 ps at SS and -4.5 ps at FF. A trial on the S14 round-2
  database (outside the flow, not committed) that swapped the threshold of buffers already in
  each chain brought every partition within 11 ps at both corners (``u_bank2`` +9.9 / -11.0,
  ``u_bank3`` +9.9 / -9.7). By the register counts this would move flat timing's reference about
  3.7 ps earlier at SS and 1.2 ps earlier at FF, not enough alone for the slow-corner miss. The
  objective that flat timing needs is the mean over all registers, weighted by each partition's
  count, at each corner; neither change was run through the loop.
- The ECO revision misses setup by 240.9 ps; the patch's form is the cause (ECO Revision,
  section 7.2). No new form was written.
- While the ECO top's checks were started, ``make`` rebuilt stages of ``ot_bank`` from its
  synthesis (``1_synth.v`` through ``scan.odb``) and of the top (floorplan and grid) twice, for
  reasons that ``make -d`` gave as "unknown": a stage stamp older than one of its inputs makes
  GNU make 4.4 remake the target behind it even when the stamp's content is unchanged. Each was
  stopped; every stamp was checked against the content of its inputs and matched, the bank's
  tree database was made again and matched its global-route stamp byte for byte, and the
  remaining checks were run with the final databases held (``make -o``) or by the sign-off
  command directly. No result of this record comes from a rebuilt stage, but a later ``make``
  may redo these stages once (with the same content). The stamp scheme's weakness is not fixed.
- ``make views RUN=S14`` was not run: the base sets were made (``make views-base-ot_bank
  views-base-ot_order views-base-ot_top``), the ECO sets and the manifest were not, since the
  ECO revision is not signed off.
- Release 1.0 is not made and v1.0 is not tagged.
