===================================================================
Run Record: S22, The Repaired Top to Its Final Layout and Sign-Off
===================================================================

1. Setting
==========

Run S22 continues S21 from its build folder. The top's repair rounds of S21 were taken from
their stamps, so the top's stages started at its slew step. Thread counts are the pinned ones:
``ot_top`` 12, sign-off runs 3 jobs for the partitions and the ECO top, 12 for the base top.
Runs overlapped on the 15 cores, so wall times are upper bounds.

2. ECO Ordering Partition, with the Sector Passes
=================================================

``make signoff-eco-ot_order JOBS=3 SIGNOFF_FLAGS=--record`` (inputs as in S21, the ECO bench
with its sector passes) gave::

    SIGNOFF PASS ot_order-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with setup +5.95 ps at SS, hold +3.5 ps, 219 ECO cells, and mutants 86.7% by the revision's own
bench alone (26 of 30, the release bar; survivor 22, the early-clear mutant proved equivalent
by ``make formal-early_clear``). The figures written to ``runs/signoff.csv`` equal S20's.

3. Partitions of the Base
=========================

The first sign-off run of the top failed its ``levels`` check: the partitions' S19 reports
predate ``rtl/ot_top_dispatch.sv`` (e7e7c55), which their sign-off inputs list. Their layouts
are unchanged, so the runs were made again on them (``make signoff-ot_bank JOBS=3
SIGNOFF_FLAGS=--record``, the same for ``ot_order``)::

    SIGNOFF PASS ot_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ot_order: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Their figures equal S19's (``ot_bank`` +4.9 ps setup, +8.1 ps hold; ``ot_order`` +6.5 ps,
+5.1 ps), and ``runs/signoff.csv`` did not change.

4. Top: The Slew Step
=====================

S21 ended with the repair rounds' kept database (round 1, 18 pins over the 150 ps slew limit of
``constraints/ot_top_func.sdc``) and the slew step (``flow/top/slew.tcl``) in its route. Taken
up again in S22 with a retry on DRT-1231, that step placed the same 10 buffers and routed the
nets on every cell within 1 um of a changed cell, 1,364 nets. Its first route stopped on
DRT-1231 after ten minutes at the scan enable pin of
``g_stage[2].u_stage.u_stage.spare_data[112]``, an untouched flop. With 81 nets beside it
added, the second route held 4,003 markers at its fifth pass and 3,899 at its tenth, 1,455
of them in the 20 um square from x 160 um, y 20 um, in the channel south of the banks, with
clock tree roots among the nets. It was stopped after about 1 h 15 min. The loop then kept
round 1, and the threshold swaps (``flow/top/swap.tcl``) took the 18 pins to 10:

.. code-block:: text

   swap  input    setup_wns 21.0 hold_wns 11.1 slew_pins 18
   swap  pass 1   setup_wns 21.0 hold_wns 11.1 slew_pins 10
   swap  output   setup_wns 23.6 hold_wns 11.1 slew_pins 10
   swap  kept: output

The final database, GDS, views and scan shift followed from that (``make gds-ot_top
final-views-ot_top scan-shift-ot_top``)::

    PASS scan_shift ot_top: 24 chains, 14783 flops, each shifted 200 bits through with its inversions

The 10 pins lie on six nets, read from the database and the parasitics of round 1:

.. list-table:: Pins over the slew limit after the swaps (slow corner)
   :header-rows: 1
   :widths: 28 40 32

   * - Net
     - Driver and loads
     - Worst slew
   * - ``_00565_``, ``_00569_``
     - ``u_decode.u_upd_port.spare_data[109]`` and ``[105]`` (SDFHx1, QN) to the next flop's SI
       beside them and to a NAND2 28 um south
     - 155.0 and 153.9 ps (three pins on each)
   * - ``bank_wb_mask[288]``, ``[373]``
     - ``u_bank2`` outputs at x 187 and 197 um to AO222x2 gates at x 139 um, routed 48 and
       58 um (17.3 fF)
     - 152.1 and 150.3 ps
   * - ``bank_wb_mask[133]``
     - ``u_bank1`` output at x 113 um to an AO222x2 at x 162 um (15.3 fF)
     - 150.0 ps
   * - ``net1091``
     - ``wire1309`` (BUFx12f, SLVT after the swaps) to two loads beside it and to ``wire1308``
       67 um west (28.2 fF)
     - 151.4 ps

Flops stay RVT (the Plan's power section), so the swaps do not reach the two flop-driven
nets, and the bank outputs' slew is set by their wire. Each needs a buffer.

The slew step was changed (commit dbb7662): it routes again only the signal nets on its new
buffers and reconnected loads; on DRT-1231 it adds the signal nets of the cell named and of
the cells within 0.5 um, up to three times; and a route that ends with markers, every net
routed, goes to a new marker step (``flow/top/slew_markers.tcl``), which routes the nets at the
markers and on the cells within 1 um of them again, as after a repair round, and judges the
result as the slew step does. ``flow/top/eco_loop.sh`` gives the marker step a stamp of its own.

The changed step was run outside the build tree, in a scratch folder, on
``build/ot_top/eco_round1.odb`` and its parasitics with the committed scripts at 12 threads,
so that its outputs can be installed as the stage's with the stamps that the loop computes.
It placed the same 10 buffers and routed 20 nets. Its first route stopped on DRT-1231 at the
same flop after 17.5 minutes; the second, with 38 nets beside it added, went 1,347, 861, 844,
564, 545, 540, then 538 markers from its seventh pass to its sixty-fourth. The result section of
the marker step, run alone on that database (with its markers), read 1 pin over the limit,
setup +20.5 ps at SS and hold +12.1 ps. The marker step routed 9,402 nets again; its markers by
pass were 11,326, 1,803, 1,111, 404, 247, 171, 160, 99, 99, 30, 30, 22, 22, 12, 12, 12, 10, 10,
9, 9 (twenty passes, 1 h 50 min), then down to 1 marker at its forty-first pass (2 h 32 min),
and it had not ended when the record was written. None of it is in the build
tree: the top's final database is the one above, with 10 pins over the limit.

5. Top: Sign-Off
================

``make signoff-ot_top`` on that final database (12 jobs) gave::

    SIGNOFF FAIL ot_top (not signed off): 28 passed; failed: electrical, levels; not applicable: frozen, antenna, rebuilt, faults

with ``electrical`` failing on the 10 pins above in both modes at SS (worst ``_07508_/B``,
0.155 ns against 0.15), and ``levels`` on the partitions' S19 reports (section 3, since run
again and passing). Every other check passed: setup +23.6 ps at SS, hold +11.2 ps at FF
(+35.0 ps at SS), port skew 39.3 ps, clock slew 27.4 ps at TT, static IR drop 1.20% of the
worst rail at the bump feed points, no DRC violation on the 156 windows read, LVS traced,
mutants 86.7% (survivors 4, 5, 7, 17 as in S21), 16,686 placed cells, SLVT 1.9%. The run
was not recorded (no ``--record``).

The ECO top (section 6) on the same layout, ``signoff run signoff/ot_top_eco.toml -j 3``:

.. code-block:: text

   SIGNOFF FAIL ot_top-eco (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

on the same 10 pins, with the same timing and clock figures as the base top, ``levels`` and
``frozen`` passing, and mutants 86.7% (26 of 30; survivors 4, 5, 7, 17).

Flat timing and the layout checks on these final databases (commands of ``make flat-timing``,
``flat-timing-eco``, ``layout-check``, ``layout-check-eco``):
every run passes.

.. list-table:: Flat timing, S22 (``build/flat_timing``, ``build/eco/flat_timing``)
   :header-rows: 1
   :widths: 30 35 35

   * - Mode and corner
     - Base
     - ECO
   * - func, slow: setup / hold
     - +9.3 / +30.6 ps
     - +8.7 / +30.6 ps
   * - func, fast: hold
     - +5.8 ps
     - +4.1 ps
   * - shift, slow / fast: hold
     - +45.8 / +10.7 ps
     - +46.4 / +9.7 ps

The layout checks pass at every level (utilization, pin sides, orientations, channels 11.02 um,
keep-out, layers up to M7, SLVT 1.9% at the top).

.. figure:: images/ot_top_final_s22.png
   :width: 100%

   The top's final database of S22: partitions grey, the top's cells by module, keep-out red.

6. Make Stopped by Hand
=======================

``make signoff-eco-ot_top`` was started twice in this session. The first time it began to
rebuild ``ot_bank`` from its floorplan (its placement databases were not in the build folder) and had started the partition's clock-tree stage when it was
stopped; the second time (with ``-o`` on the partitions' final databases) it began the base
``ot_order`` synthesis, and was stopped. The rebuilt ``ot_bank`` scan database has the content
of the one that its clock-tree stamp was made from (the stamp's hash is unchanged), and no
final database, GDS, netlist, parasitics or view of either partition was written. Why make
took those stages as out of date was not traced. The ECO top's database, GDS, scan shift and
bench description were then made by the commands of their make recipes, run by hand
(``eco/ot_top_eco.mk``), and its sign-off by ``signoff run signoff/ot_top_eco.toml -j 3``.

7. What Failed or Went Unchecked
================================

* Neither top is signed off. Both fail ``electrical`` on the 10 pins over the slew limit; the
  changed slew step and its marker step did not end inside the session. The next step is to
  let the marker step end in the scratch folder (or run ``make gds-ot_top`` again, which reruns
  the slew step and the marker step in the build tree, about two hours), then the swaps, final
  stages and both tops' sign-off runs.
* The marker step's markers lie where the slew step's buffers for ``net6343``,
  ``bank_wb_mask[373]`` and ``u_wb_merge.mask[11]`` were placed (x 160 to 180 um, y 30 to
  40 um), among the port registers south of ``u_bank2``; the step does not avoid dense places.
* ``make signoff-eco-ot_top`` started partition stages that its inputs did not call for
  (section 6). Until the cause is found, ``make signoff`` from this build folder is not to be
  trusted to run only what changed.
* The top's survivor 7 has no proof; both partitions meet the mutant release bar with no
  margin; the flush-order test does not check that the flush waits while responses are held;
  the top's clock-tree stage does not repeat from equal inputs; the clean ``make signoff`` was
  not run.
