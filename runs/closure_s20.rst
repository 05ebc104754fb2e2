==================================================================
Run Record: S20, ECO Revision on the Repaired Base, Top Corner
==================================================================

1. Setting
==========

Run S20 continues S19 from its stage stamps in the same build folder. The ECO stage of
``ot_order`` ran again from its start, since it saves no database before its route ends, and
the top's repair rounds again from the routed database of S19. The first round did not
converge at the update port's corner, and the top was routed again from its global-route stage
with the buffers there spread (section 4). Thread counts are the pinned ones: ECO stage 6,
``ot_top`` 12, sign-off runs 2 to 4 jobs. The runs shared 15 cores with bench builds, up to
about 20 threads, so wall times are upper bounds.

2. ECO Revision on the Repaired Base
====================================

The stage took the S19 cone copy (205 cells) and placed, sized and routed it from 01:55 to
05:12 UTC. Its full reroute ended clean after eight passes, in 3 h 8 min:

.. list-table:: Router markers of the ECO stage's full reroute, by pass
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Markers after each pass
   * - S18
     - 9,196, 1,892, 1,269, 13, 4, 4, 0
   * - S19 (stopped)
     - 9,245, 1,829, 1,394, 104, 18, 5
   * - S20
     - 9,245, 1,829, 1,394, 104, 18, 5, 5, 0

The first six passes repeat S19's exactly. The router's two guide-tile passes (the sixth and
seventh) took 17 and 14 minutes, each on one thread, on five markers in a box of about 1.3 by
1.5 um at (38, 33) um among the new cells of the PWT, and its stubborn-tile pass cleared them in
23 minutes. The stage's reports:

.. code-block:: text

   cells_added          218
   cells_moved          1
   nets_rerouted        21482
   router_markers       0
   entry                    setup slow   -30.1 (tns    -152.4) fast   170.7   hold slow   13.6 fast    3.5
   pass 1: 51 swaps         setup slow     6.0 (tns       0.0) fast   170.5   hold slow   13.6 fast    3.5

The final database (``final_timing.rpt``) has 22,318 cells, 2.1% of them SLVT, with setup +6.0 ps
at SS and hold +13.6 ps at SS and +3.5 ps at FF. Scan shift passes on its 4 chains of 4,249
flops. The one base cell that legalization moved (``u_lookup/_459_``) is the frozen table's only
exception now. With it, sign-off's frozen check passes
(``signoff run signoff/ot_order_eco.toml --only frozen``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 57 s
           note: placement: frozen.except allows 1 changes

Issue-select loop of the revision (``make loop-slack-eco``), the same on the final database and
on the sign-off parasitics:

.. list-table:: Loop slack of the ECO revision, S18 (RTL before the repairs) and S20
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path
     - Setup SS, S18
     - Setup SS, S20
     - Hold FF, S18
     - Hold FF, S20
   * - clear
     - +220.8 ps
     - +204.0 ps
     - +124.2 ps
     - +114.1 ps
   * - pick
     - +274.9 ps
     - +310.0 ps
     - +119.1 ps
     - +114.4 ps
   * - entry free
     - +579.5 ps
     - +504.7 ps
     - +86.1 ps
     - +98.7 ps

The entry-free path lost 74.8 ps of setup against S18, more than the base did between S12 and
S19 (20 ps). Its path was not read gate by gate.

Picture: runs/images/ot_order_eco_final_s20.png (final database: 21,988 base cells, 218 added,
111 resized, 1 moved).

3. Bench Tests for Mutants
==========================

3.1 Survivor 17 of the Ordering Partition
-----------------------------------------

Survivor 17 of ``ot_order``'s draw (Mutant Survivors, section 7) puts entry 28 in the completed
state at an early completion, without its allocation. In the early run the snoop whose recall
completes early waits on nothing else, so its answer, the identifier's reuse and STATUS come out
as in the design. The new test ``early_hold`` (at the end of the early run, and alone with
``+test=early_hold``) keeps an older eviction of the snoop's line parked, so that the snoop stays
unanswered after its recall completed. STATUS must then count the recall's entry, and the bank's
next eviction must not take its identifier (Ports, sections 5.1 and 8.1). Rounds of 0 to 43
parked evictions walk the recall over all 48 identifiers, and the test fails if one is missed.

On a bench built from the sign-off command's mutated netlist, mutant 17 fails the early run on
every seed tried (1 to 5, 7, 11, 12):

.. code-block:: text

   BENCH FAIL cycle 78571: STATUS shows 26 entries and 1 rows with recall 28 completed and eviction 21 parked, expected 27 and 1

The same fault put on any one of the 48 entries of a copy of the RTL fails the test too: STATUS
catches all 48, and the reuse check 34 of them. The design passes every run of the bench. The
early run's CPU time grew from 1.3 to 1.75 s on that build.

3.2 ECO Bench
-------------

The revision's draw in its sign-off run (section 5) catches 25 of 30 mutants with the design's
own bench alone, one under the release bar. Its mutant 0 (the needed-sector bit 2 inverted in
the skip term of entry 46) was caught only by the partition's bench: the ECO bench's every-entry
case gave line ``i`` the one dirty pattern ``i % 15 + 1``, so the top four entries never held
sector 2 dirty. The case now runs five passes, four of them with a single dirty sector per line,
snoops every clean sector, and fails unless every entry has held each sector dirty and passed
each sector beside each other dirty sector (doc/eco.rst, section 6, commit efd8ab1). On a bench
built from the sign-off run's mutated netlist, mutant 0 fails the ECO run and the protocol run:

.. code-block:: text

   BENCH FAIL cycle 12698: clean sector 0 beside dirty sectors 0100 in entry 46: snoop 000003ed not answered without waiting

All twelve runs and the ECO run pass on the ECO RTL. With four passes in place of five the
coverage check fails (``table sweep: entry 0 passed sector 2 beside dirty sectors 1010 only``).
The protocol run's CPU time grew from 1.6 to 2.0 s at ``-O0``. Mutants 8, 12 and 30 of the draw
still pass every run of the ECO bench.

4. Top
======

4.1 A Repair Round That Did Not Converge
----------------------------------------

The top's first repair round started again from the S19 routed database at 01:57 UTC. Its input
read -23.4 ps setup at SS, -0.4 ps hold at FF and 316 pins over their slew limit, as in S19. The
round buffered 777 nets (817 buffers, for 189 slew misses and 707 wires over 70 um), added 184
hold buffers, changed 1,011 cells and rerouted 14,353 nets. Its reroute did not converge:

.. list-table:: Router markers of the top's first repair round, by pass (``logs/eco_round1.log``)
   :header-rows: 1
   :widths: 30 70

   * - Round 1
     - Markers after each pass
   * - S18 clean build (stopped)
     - 14,819, 2,770, 1,768, 1,115, 1,025, 953, 855, 836, 781, 742, 468, 416, 272, 209
   * - S20, flow of S19 (stopped at 03:54 UTC)
     - 13,949, 2,591, 1,672, 773, 586, 348, 333, 293, 241, 219, 163, 157, 157, 157, 157
   * - S20, round cells spread (stopped at 05:05 UTC)
     - 14,033, 2,343, 1,567, 893, 596, 500

From its twelfth pass on, each pass of the first run took 3 to 5 minutes on one thread. All 163
markers of its tenth pass (``reports/eco_round1_drc.rpt-10.rpt``) lie within 10 um of the west
edge and between 10 and 20 um above the south edge: 59 shorts, 54 end-of-line keep-outs, 23
metal spacings, 15 cut spacings and 12 end-of-line spacings, on M2 to M4 and V3 and V4. That is
where the update port's 120 input pins sit. On the routed database of S19, the box from 0 to
12 um across and 8 to 22 um up holds 1,170 cells, 833 of them BUFx2 (input buffers and hold
chains), on 68% of its area, and its bins of 2.5 um along the edge are filled up to 112%. The
clock-tree stage of the top had added 634 hold buffers and the global-route stage 169.

4.2 Fixes
---------

Two changes went into the flow, one after the other (``flow/top/spread.tcl``):

* Each repair round moves every cell that it adds or resizes to the nearest bin of 8 rows
  (2.16 um) whose cell area stays within 70% and whose signal pins within 75, as the ECO stage
  of ``ot_order`` does (commit e1e9043). The round then spread 514 of its 1,011 cells, at most
  12.2 um, but its reroute still had 467 of the 500 markers of its fifth pass in the same box
  (third row of the table). The round reroutes the nets there in any case, so the base's own
  density decides.
* The global-route stage, after its repair, moves buffers and inverters that are off the clock
  nets out of bins over 70% area by the same rule (commit 0055822). It moved 3,323 of 3,864
  such cells, at most 25.7 um. The box above then holds 922 cells, 581 of them BUFx2, on 57% of
  its area.

The global route after the change (``grt_timing.rpt``), against S19's:

.. list-table:: Top at global route, S19 against S20
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S19
     - S20 (buffers spread)
   * - Setup at SS, WNS / TNS
     - -8.4 / -16.5 ps
     - -33.1 / -117.9 ps
   * - Hold at FF, WNS / TNS
     - -7.7 / -47.2 ps
     - -10.2 / -130.7 ps
   * - Register clock at SS, min / mean / max
     - 561.0 / 596.4 / 645.4 ps
     - 565.4 / 588.2 / 626.5 ps
   * - Overflow
     - 0
     - 0

Setup is worse by 24.7 ps, on the path that also leads the round's input (``upd_attr[0]``
through its hold chain into ``u_decode.drop_update`` and ``u_decode.u_upd_port.out_data[151]``).
The cause of the difference was not traced: the input's reference clock arrival, which the SDC
takes from the register nearest the mean arrival, and the spread chains both change it. The S18
clean build reached detailed routing from -49.7 ps, and the repair rounds are made for such
misses, so the detailed route was started. The global-route stage ran twice on the same input,
at 05:07 and 05:37 UTC, with equal figures.

4.3 Detailed Route
------------------

The detailed route of the new global-route database started at 05:53 UTC and ended at 06:55 UTC
with no marker, antenna violation or unrouted net, after 1 h 1 min of routing (S19: 2 h 11 min,
of which 21 min suspended):

.. list-table:: Router markers of the top's detailed route, by pass (``logs/route.log``)
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Markers after each pass
   * - S19
     - 8,564, 2,750, 2,710, 676, 408, 301, 294, 293, 293, 226, 219, 176, 125, 103, 70, 70, 6, 6,
       6, 4, 2, 2, 1, 1, 1, 1, 1, 0
   * - S20, buffers spread
     - 8,157, 2,385, 2,406, 347, 137, 15, 12, 8, 8, 1, 1, 0

Of the 15 markers of the fifth pass (``reports/route_drc.rpt-5.rpt``), 7 lie at the corner
(x 6 to 12 um, y 12 to 15 um) and 8 at (168, 31) um. Extracted, before the first repair round
(``eco_round1_before_timing.rpt``):

.. code-block:: text

   corner    setup_wns  setup_tns   hold_wns   hold_tns
   slow          -46.5     -108.9       17.3        0.0
   fast          249.2        0.0       -6.2       -6.2
   clk      slow  registers 2670 latency min 514.4 mean 556.6 max 593.5

Setup is 23.1 ps worse than S19's routed database (-23.4 ps), on the same input
(``upd_attr[0]`` to ``u_decode.u_upd_port.out_data[151]``, then ``u_decode.drop_update`` at
-30.1 ps). The path runs through seven hold buffers of the input's chains, three of them ahead
of the input buffer. The first repair round started at 06:56 UTC and had not ended when the
session's runs stopped; it runs again from the routed database.

5. Verdicts
===========

.. list-table:: S20 sign-off runs
   :header-rows: 1
   :widths: 24 76

   * - Level
     - Verdict
   * - ``ot_order`` (ECO)
     - SIGNOFF PASS, 28 passed (``make signoff-eco-ot_order SIGNOFF_FLAGS=--record``, 4 jobs):
       setup +5.950 ps at SS (``u_pwt/g_entry[13].u_entry/bank[0]`` to
       ``u_notice/ntc_valid[2]``), hold +3.477 ps at FF (``u_pwt/cpl_ready`` to the scan input of
       ``u_pwt/g_entry[41].u_entry/line[11]``), clock pin slew 51.9 ps at TT, port skew 14.1 ps at
       SS, IR drop 0.19% (VDD and VSS, ideal supplies at the pins), utilization 52.3%, 219 ECO
       cells against 250, mutants 29 of 30 and 20 of 20
   * - ``ot_order`` (base), function checks with the new test
     - ``--only design,bench,coverage,mutants`` (run ``s20_ot_order_function``, 3 jobs): all four
       pass, line and branch coverage 100%, mutants 29 of 30 and 20 of 20
   * - ``ot_order`` (ECO), function checks with the ECO bench's sector passes
     - ``--only design,bench,coverage,mutants`` (run ``s20_eco_function``, 3 jobs): all four
       pass, mutants 29 of 30 and 20 of 20, 26 of 30 (86.7%) by the design's own bench alone,
       with mutant 0 caught by ``test=eco,seed=9``
   * - ``ot_top``, function checks with the new test
     - ``--only lock,design,bench,coverage,mutants`` (run ``s20_ot_top_function``, 2 jobs): all
       five pass, mutants 26 of 30 and 19 of 20, with the survivors of S19 (4, 5, 7, 17 and
       control 90)

The revision's sign-off run counts 25 of 30 mutants by the design's own bench alone (83.3%),
under the 85% that binds at a release. Mutants 0, 8, 12 and 30 of its draw were caught only by
the partition's bench ``ot_order_tb``: a sector bit of the skip term's needed set, the first-one
search of the notices, the reset value of ``cpl_ready`` and a bank bit of the notice select.
With the ECO bench's sector passes (section 3.2) the design's own bench catches mutant 0 too,
26 of 30, which meets the bar with no margin. The sign-off run itself was not repeated.

6. What Failed or Went Unchecked
================================

* Neither top was laid out on the repaired RTL in S20. The first repair round of the S19 route
  did not converge twice (section 4.1). The route of the new global-route database ended
  clean, and its first repair round had not ended when the session's runs stopped. The repair
  rounds, views, scan shift, sign-off of both tops, flat timing and the layout checks are left
  to a later session.
* The spreading halved the top's detailed route, but whether the repair rounds now converge at
  the corner is not known until the first round has run. The routed top reads 46.5 ps of setup
  miss before repair, twice S19's, on an input path through its hold chains.
* The global route reads 24.7 ps worse setup than S19's; the cause was not traced (section 4.2).
* The ECO revision's sign-off run read the ECO bench before the sector passes of section 3.2,
  and was not repeated with them; only its function checks were (section 5). Both partitions
  now meet the release bar for mutants with no margin (26 of 30 by their own benches).
* The top's survivor 7 was read as equivalent, without a proof. Survivor 21 of ``ot_order`` (22
  in the ECO draw) is the early-clear mutant that ``make formal-early_clear`` proves equivalent
  (run in S20: the proof passes, its control fails).
* The clean ``make signoff`` from a clean checkout was not run. The top's clock-tree stage still
  does not repeat from equal inputs (S18, section 4).
