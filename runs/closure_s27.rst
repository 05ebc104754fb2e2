=====================================================================================================
Run Record: S27, Top With No Pin Over the Slew Limit; a Hold Step After the Slew Step
=====================================================================================================

1. Setting
==========

Run S27 continues run S26 (runs/closure_s26.rst) in the same build folder on the same machine,
at the same pinned thread counts (``ot_top`` 12, ECO stage 6 at lower priority). It started at
commit b22d1b9 (the slew step of commit 5027f21) at 21:02 UTC on 2026-12-31, and its top's
final database was made with commit 6b1509b (section 3).

No input of a partition changed, so every partition stage was taken from its S26 stamp. The
top's netlist was synthesized again from the new checkout to the same content, so the top's
stages up to the route stage were taken from S26 too, and the top went on from S26's routed
database (route stage 17:28 to 18:35 UTC; setup -9.8 ps, hold -2.9 ps, 298 pins over the
slew limit).

The question for this run is whether the slew step of commit 5027f21, which chooses nets with
a partition, register or SLVT driver at 110 ps, leaves the top with no pin over the 150 ps
slew limit. The clean ``make signoff`` at commit 3c4a3b5 had found ``u_order/evt_line[61]``
at 154.6 ps (base) and 154.7 ps (ECO) at SS.

2. Repair Round and Slew Step (commit b22d1b9)
==============================================

From ``build/ot_top/reports/eco_checks.rpt``, ``eco_slew.rpt`` and the router's reports:

.. list-table:: Top repair and slew step, S27
   :header-rows: 1
   :widths: 34 66

   * - Step (wall, UTC)
     - Result
   * - Repair round 1 (21:02 to 22:20)
     - input, on the route stage's parasitics: setup +21.9 ps, hold -2.9 ps, 298 pins over
       the slew limit; 1,133 cells changed, 15,009 nets routed again, no marker; output:
       setup +11.1 ps, hold +9.4 ps, 26 pins over the limit (kept, one round by default)
   * - Slew step (22:21 to 00:28)
     - 265 pins chosen over 130 ps and 325 more over 110 ps with a partition, register or
       SLVT driver; no clock net; 293 buffers; every signal net routed again (17,524 nets);
       markers 210, 49, 19, 2 and 1 at passes 5, 10, 15, 20 and 25, then none
   * - Slew step output
     - setup +13.5 ps at SS, hold -1.4 ps at FF, **no pin over the slew limit**
   * - Slew step's rule
     - kept its input: the output had a hold miss, at one endpoint
       (``u_wb_merge.u_port.out_valid`` to ``u_wb_merge.u_port.out_data[117]/SI``, a shift
       path), which the input had not
   * - Threshold swaps on the kept input
     - 51 pins over 145 ps; 14 drivers and 8 input-path hold buffers to a lower threshold
       (22 cells); 21 pins left over the limit
   * - Final database from that (00:30)
     - setup -3.3 ps at SS, hold +9.4 ps at FF, 21 pins over the limit, worst ``wire6666/A``
       at 227.4 ps, then ``_10763_/C2`` at 200.3 ps and ``u_bank2/wb_line[1]`` at 182.6 ps
       (``final_electrical.rpt``). It was not carried on: its views were stopped and no
       sign-off run was made of it

So the wider choice did what it was for: on the slew step's own route no pin was over the
limit, ``u_order/evt_line[61]`` included. The step's rule then threw that result away for
1.4 ps of hold on one shift path, which a hold buffer mends.

3. Hold Step (commit 6b1509b)
=============================

``flow/top/slew_hold.tcl`` (new) runs in the repair loop (``flow/top/eco_loop.sh``) when the
slew step's output has fewer pins over the limit than its input but was not kept. It repairs
hold on that output's extracted parasitics up to the hold slack of the slew step's input (here
9.4 ps; at most the repair rounds' 15 ps margin), so only endpoints that the step made worse
than its input's worst are repaired; it legalizes the new cells as a repair round does, routes
the nets within 1 um of them again, and keeps the result by the slew step's rule, judged
against the slew step's input. Any marker or unrouted net fails it, and the slew step's choice
then stands. It has a stamp of its own, so the repair round and the slew step above were
taken from their stamps when the loop ran again. Its check of the slew report was seen to fail
(``FLW-0118``) on an empty report.

.. list-table:: Hold step and final database, S27
   :header-rows: 1
   :widths: 34 66

   * - Step (wall, UTC)
     - Result
   * - Hold step (00:37 to 01:18)
     - 6 hold buffers (``BUFx2_ASAP7_75t_R``); 193 nets routed again, markers 429, 163, 171,
       6, 2, 2, then none (37 min of detailed route); setup +13.3 ps, hold +9.9 ps, no pin
       over the limit; kept
   * - Threshold swaps (to 01:19)
     - no pin over 145 ps; 9 input-path hold buffers to LVT; setup +13.3 ps, hold +9.9 ps
   * - Final database (01:20), GDS, views, scan shift (01:27)
     - 17,181 cells, SLVT 1.8%; no pin over any slew, capacitance or fanout limit
       (``final_electrical.rpt`` is empty); 24 chains, 14,783 flops, shift clean
   * - Final stage's timing (``final_timing.rpt``)
     - setup -1.7 ps at SS (total -1.9 ps), hold +9.9 ps at FF; see below

The final stage reads the constraints before its parasitics (``flow/backend/final.tcl`` reads
the database with ``read_stage``), so the SDC's port budgets take their reference registers on
the estimated clock wires, where every repair step and the sign-off command read the extracted
parasitics first. On this database the worst path, ``snp_valid`` to
``u_decode.u_snp_port.u_main_gate.u_icg/ENA``, launches from the reference register
``g_stage[2].u_stage.u_stage.out_data[74]`` at 630.2 ps in the final report and at 606.2 ps in
the hold step's report; that 24 ps is the difference between +13.3 ps and -1.7 ps. The sign-off
run below met setup. The final report's order was not changed in this run.

.. figure:: images/ot_top_final_s27.png

   The top's final database, S27 (``make -o build/ot_top/final.odb top-final-image``).

4. ECO Revision
===============

``make eco-layout-ot_order`` (21:02 to about 01:05, at lower priority beside the top) repeated
its S25 result: 218 cells added, 1 moved, 21,482 nets routed again to no marker, 51 threshold
swaps, setup +6.0 ps at SS, hold +3.5 ps at FF, 22,318 cells, shift clean.

``make eco-layout-ot_top`` started ``ot_bank``'s stages again: first from synthesis to the
start of its detailed route (each stage's output equal in content to the one before, so no
stamp changed), and, started again, at once at its detailed route, although no ``ot_bank``
stamp had changed and its routed database was newer than its stamp. Both were stopped before
the detailed route wrote anything; ``ot_bank``'s routed database and every later output were
left as they were. The ECO top was then built with the same targets and ``make -o`` on its
finished inputs::

    make -o build/ot_top/final.odb -o build/eco/ot_order/final.gds -o build/eco/ot_order/views/final \
         -o build/ot_bank/final.gds -o build/eco/ot_order/final.odb -o build/ot_bank/final.odb \
         -o build/eco/stamps/patched \
         build/eco/ot_top/final.odb build/eco/ot_top/final.gds build/eco/ot_top/scan_shift/pass \
         build/eco/ot_top/design.json

which wrote its database, GDS and scan shift (24 chains, 14,783 flops, clean). Why make took
``ot_bank``'s stages as out of date was not traced; it is the cascade seen in S22
(runs/closure_s22.rst, section 6).

5. Sign-off Runs
================

Each level's sign-off run, with ``--record`` (``runs/signoff.csv`` changed only in the two tops'
rows):

.. list-table:: Sign-off runs, S27
   :header-rows: 1
   :widths: 22 78

   * - Level (command)
     - Result
   * - ``ot_order`` (``make signoff-ot_order JOBS=2 SIGNOFF_FLAGS=--record``)
     - SIGNOFF PASS, 27 passed; setup +6.482 ps, hold +5.135 ps; port skew 13.6 ps at SS,
       clock slew 52.6 ps at TT; IR drop 0.18% (VDD) and 0.18% (VSS) with ideal supplies;
       mutants 29 of 30 (one proved equivalent). The S25 figures
   * - ECO ``ot_order`` (``make signoff-eco-ot_order JOBS=3 SIGNOFF_FLAGS=--record``)
     - SIGNOFF PASS, 28 passed; setup +5.95 ps, hold +3.48 ps; port skew 14.1 ps at SS, clock
       slew 51.9 ps at TT; IR drop 0.19% and 0.19%; mutants 29 of 30. The S25 figures
   * - ``ot_top`` (``make signoff-ot_top SIGNOFF_FLAGS=--record SIGNOFF_JOBS_ot_top=8``,
       01:27 to 02:04)
     - SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt, faults, record);
       ``electrical`` 13 of 13, no pin over the slew limit at any corner in either mode (worst ``_11067_/B``
       at 144.3 ps at SS);
       setup +13.287 ps, hold +9.905 ps; port skew 30.1 ps at SS, 27.4 ps at TT, 25.9 ps at
       FF (limit 62.5 ps); clock slew 30.0 ps at TT (limit 60 ps); IR drop 1.20% (VDD) and
       1.03% (VSS) at the bump feed points; mutants 26 of 30 (survivors 4, 5, 7 and 17, as in
       S23), control 19 of 20 (survivor 90); DRC passed on 156 of the die's 780 windows
   * - ECO ``ot_top`` (``signoff run signoff/ot_top_eco.toml -j 6 --record --out
       build/signoff/ot_top_eco``, the command of ``make signoff-eco-ot_top``)
     - SIGNOFF PASS, 30 passed (not applicable: antenna, rebuilt, faults, record); ``electrical``
       passed, no pin over the slew limit; setup +13.287 ps, hold +9.796 ps; port skew and
       clock slew as the base top's; IR drop 1.20% and 1.03%; mutants 26 of 30, control 19 of
       20 (the same survivors)

``ot_bank`` was not run again: its S26 sign-off run (SIGNOFF PASS, setup +4.944 ps, hold
+8.143 ps) is of the same layout, since no input of it changed.

The project's own checks on the final layouts, all passing:

* ``make flat-timing`` and ``make flat-timing-eco``: both modes at every corner met; func slow
  setup +8.9 ps (ECO +8.4 ps), func fast hold +3.1 ps (ECO +3.1 ps), shift fast hold +8.2 ps
  (ECO +6.3 ps), no unannotated net;
* ``make layout-check`` and ``make layout-check-eco``: 0 failures; top SLVT 1.8%, channels
  11.02 um, signals up to M7;
* ``make formal``: every proof passed.

``make views RUN=S27`` (with ``make -o`` on its finished inputs, section 4) wrote both
revisions' hand-off folders: 61 files of run S27 in ``build/handoff/manifest.txt``.

6. What Failed or Went Unchecked
================================

* No clean ``make signoff`` from a clean checkout was run of this flow; each level's
  sign-off run was made on its own, in a build folder continued from S26. Since the top's
  clock-tree stage does not repeat from equal inputs, a clean run lays out another top. The
  hold step runs there only if that top's slew step output has a new timing miss.
* No release run (``--release``) was made, and release 1.0 has not been made.
* The final stage's own timing report reads setup -1.7 ps at SS where the sign-off run reads
  +13.3 ps (section 3); its read order was not changed.
* ``make eco-layout-ot_top`` and ``make views`` started partition stages whose inputs had not
  changed; ``make -d`` (with ``SHELL=/bin/true``, so that nothing ran) reported
  ``build/ot_order/stamps/synth`` older than ``build/ot_order/1_synth.v`` and still
  remade the latter. The cause was not traced. A clean ``make signoff`` builds every stage
  once anyway, but may run some again.
* Carried: the top's survivor 7 has no proof; both partitions meet the mutant release bar with
  no margin; the flush-order test does not check that the flush waits while responses are
  held; the locked ``cells`` limits of the levels are about twice the measured sizes.
