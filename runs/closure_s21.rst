=================================================================
Run Record: S21, Flush-Order Repair and the Top on Every Repair
=================================================================

1. Setting
==========

Run S21 starts from S20's build folder. One more RTL repair went in first (e7e7c55): the top's
dispatch now holds a flush start until every update accepted before the write of CTRL that
started it has left the update port. The top was then laid out again from synthesis, with every
repair, in one run. The partitions' stage stamps were unchanged, so their layouts of S19 and S20
stand. Thread counts are the pinned ones: ``ot_top`` 12, sign-off runs 2 and 3 jobs. The runs
shared 15 cores with bench builds, so wall times are upper bounds.

2. Flush-Order Repair
=====================

Before the repair, the flush start waited only while the update at the head of the update port
was tracked. An undefined update at the head let the flush go to the banks ahead of a tracked
update behind it in the port register, so a line filled by that update stayed tracked and owned
after the flush. The flush now counts the updates present when it starts, as the release start
does, and goes when they have left the port. Updates accepted later are decoded with tracking
off and are not counted.

The bench test ``flush_order`` (end of the flush run, and alone with ``+test=flush_order``)
holds the response path so that an undefined update and the update of line M wait behind two
snoops when CTRL is cleared. It runs three forms (a fill of a line not held, a write of a
dirty-owned line, an eviction of a shared line), each in two banks and in slots 0 and 1. On the
RTL before the repair every case fails; the first line is:

.. code-block:: text

   BENCH FAIL cycle 32812: FILL_OWNED of a line not held, bank 0 slot 0: STATUS.FLUSH read 0 at cycle 32812 with no recall of 02a778000

The write form fails on LATE_COUNT and the eviction form on an unexpected recall with an empty
mask and PROTO_COUNT. On the repaired RTL the flush run passes (60 us simulated, 4.2 s at
``-O0``), and so do all twelve runs.

Port traces against 939d392 (``scripts/compare_traces.sh 939d392`` in a worktree of e7e7c55,
entered in the RTL Changes record): the workload run matches, 24,861 lines, and the flush run
of the same binaries matches too, 24,567 lines. The repair does not touch ``ot_order``, so the
issue-select loop is as in S19 and S20.

Function checks of the top on the repaired RTL with the new test
(``signoff run signoff/ot_top.toml --only design,bench,coverage,mutants -j 2``, run
``s21_ot_top_function``): all four pass, figures throughput 112%, 17 writebacks per 100 cycles,
latency 9 and 5 cycles, with the survivors of S19 and S20 (4, 5, 7, 17 and control 90).

3. Top
======

.. list-table:: Top, S21 against S20
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S20
     - S21
   * - Synthesis cells
     - not read
     - 8,494
   * - Global route, setup at SS
     - -33.1 ps
     - +9.2 ps
   * - Global route, hold at FF
     - -10.2 ps
     - +6.1 ps
   * - Global route, overflow
     - 0
     - 0
   * - Detailed route, passes to no marker
     - 12 (1 h 1 min)
     - 13 (1 h 0 min)
   * - Routed, before repair, setup at SS / hold at FF
     - -46.5 / -6.2 ps
     - +10.7 / -3.1 ps (15,740 cells)
   * - Routed, pins over the slew limit
     - 313
     - 280

The global-route stage spread 2,852 of 3,325 changed cells, at most 25.6 um. Markers of the
detailed route by pass: 7,905, 2,025, 1,948, 355, 140, 102, 82, 28, 28, 3, 1, 1, 0. The
cause of the better setup against S20 was not traced; the clock-tree stage does not repeat
from equal inputs (S18, section 4), and the netlist changed.

Repair rounds (``reports/eco_checks.rpt``):

.. code-block:: text

   round 1 setup_wns 20.0 hold_wns -3.1 slew_pins 280 cap_pins 0 score -283.1
   round 1  cells_changed        947
   round 1  nets_rerouted        14869
   round 1  router_markers       0
   round 2 setup_wns 21.0 hold_wns 11.1 slew_pins 18 cap_pins 0 score -18.0
   round 2  cells_changed        301
   round 2  nets_rerouted        8483
   round 2  router_markers       0
   round 3 setup_wns 17.5 hold_wns 12.7 slew_pins 18 cap_pins 0 score -18.0
   round 3  cells_changed        76
   round 3  nets_rerouted        3952
   round 3  router_markers       0
   stop: round 2 gained nothing (-18.0 to -18.0)
   kept: build/ot_top/eco_round1.odb (score -18.0)

Each line gives the figures of a round's input, that is of the previous round's result.
Round 1 (816 buffers on 785 nets, 129 hold buffers, 502 of 947 changed cells spread) rerouted
clean after 17 passes: 13,252, 1,835, 1,186, 408, 218, 164, 126, 119, 50, 50, 26, 17, 17, 4,
3, 3, 0. It left 18 pins over the slew limit. Round 2 (301 cells) rerouted clean after 14
passes (13,536, 1,913, 1,241, 425, 245, 159, 156, 117, 112, 82, 10, 2, 2, 0) but still left 18,
so the loop stopped and kept round 1's database. Round 3's repair had run before the loop read
that, and its result is not used. The corner of the update port that held S20's first round no
longer stopped the router. Which 18 pins stay over the limit was not read. The top's slew stage
(``flow/top/slew.tcl``, ``logs/eco_slew.log``) took the kept database, added 10 buffers and
was in its first routing pass over 1,364 nets when the session's runs stopped.

4. Verdicts
===========

.. list-table:: S21 sign-off runs
   :header-rows: 1
   :widths: 24 76

   * - Level
     - Verdict
   * - ``ot_top``, function checks
     - ``s21_ot_top_function``: PASS design, bench, coverage, mutants (section 2)
   * - ``ot_order`` (ECO), with the ECO bench's sector passes
     - ``make signoff-eco-ot_order JOBS=3 SIGNOFF_FLAGS=--record`` had passed lock, placement,
       size, structure, equiv, frozen, design, crossings, grid and lvs when the session's runs
       stopped; no verdict
   * - ``ot_bank``, ``ot_order`` (base)
     - not run again; their inputs are unchanged since their S19 SIGNOFF PASS
   * - ``ot_top``, base and ECO
     - not run; the top's layout had not ended

5. What Failed or Went Unchecked
================================

* Neither top has a final database, views, scan shift or sign-off on the repaired RTL. The
  repair rounds end with 18 pins over the slew limit, which two rounds did not mend. The slew
  stage, the final stages, ``make signoff-ot_top``, ``make eco-layout-ot_top``,
  ``make signoff-eco-ot_top``, flat timing and the layout checks are left to a later session,
  which continues from the stamps in build/.
* The ECO revision's sign-off run with the sector passes did not end.
* The mutant survivors of the top (4, 5, 7, 17) are unchanged; survivor 7 has no proof.
* The new test does not check that the flush waits while the responses are held, since a flush
  may legally end before snoops of other lines are answered.
* The clean ``make signoff`` from a clean checkout was not run.
