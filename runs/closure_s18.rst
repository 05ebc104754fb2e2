==========================================================================
Run Record: S18, ECO Cells Spread Before Legalization, and the Clean Build
==========================================================================

1. Setting
==========

Run S18 has two parts.

* The ECO stage of the ordering partition places its new cells by local density
  (``flow/eco/patch.py``). The stage, its sign-off, the ECO top and the ECO own checks were
  run again in the build tree on the S17 base databases.
* ``make`` was started from a clean clone of commit 3dcf7e0 into an empty build folder, for
  the base levels' layouts (``gds``, ``final-views`` and ``scan-shift`` of ``ot_bank``,
  ``ot_order`` and ``ot_top``, ``make -j3``). This is the first part of the clean
  ``make signoff`` run. The session ends before the top's repair does, so the run continues
  in a later session from its stage stamps. The sign-off runs of the base levels were not
  started from this build in S18. The clone stays at 3dcf7e0 while it runs; before the run
  goes on, the clone moves to the commit with the ECO spreading, whose changes touch no input
  of a base stage (the base stamps show it).

Thread counts are the pinned ones: ``ot_bank`` 6, ``ot_order`` 8, ``ot_top`` 12, ECO stage 6.
The ECO stage ran beside the clean build's partitions, with 20 threads on 15 cores, so its
wall times are upper bounds.

2. ECO Stage: Placement of the New Cells
========================================

2.1 Cause
---------

The S16 full reroute of the ECO revision took 4 h 58 min at 6 threads. The base's own full
reroute of the same partition (its repair stage) takes 34 min at 8 threads and converges in
four passes. The ECO route's markers by pass were 9,855, 2,047, 1,855, 516, 256, 177, 152, 135,
129, 128, 19, then 15 to 0 over twenty more passes. Passes 4 to 10 took 10 to 15 minutes each
with a CPU time equal to their wall time, so one worker box held them up.

The markers of the S16 route's fifth pass (``reports/eco_drc.rpt-5.rpt`` of that run, 177
markers) all lie in one box, from (27.5, 27.0) to (39.4, 34.6) um. Cell area and signal pins
per 4 um square there, from the final databases (a script outside the flow, 1 thread):

.. list-table:: Density at the patch, 4 um squares, S17 revision against the base
   :header-rows: 1
   :widths: 30 35 35

   * - Square (lower left)
     - Base: area, signal pins
     - S17 revision: area, signal pins
   * - (28, 28) um
     - 59%, 223
     - 91%, 388
   * - (32, 28) um
     - 69%, 200
     - 84%, 293
   * - (28, 24) um
     - 56%, 189
     - 80%, 321
   * - (32, 24) um
     - 66%, 211
     - 79%, 290
   * - (36, 28) um
     - 60%, 199
     - 74%, 291

``patch.py`` placed each new cell at the mean of its loads. The 48 new terms share the select
and entry nets, so those means lie close together, and legalization packed the cells into the
free sites nearest to them (at most 3.4 um from their targets, 1.3 um on average).

2.2 Fix
-------

``patch.py`` now moves each new cell from the mean of its loads to the nearest bin of 2.16 um
(eight rows) whose signal pins and cell area stay, with the cell, within the 95th percentile of
the base's bins. The caps are computed from the base at each run and written to the stage's
patch report:

.. code-block:: text

   spread  bin                  2.16 um
   spread  pin cap              75
   spread  area cap             0.713
   spread  cells moved          187 of 206
   spread  largest move         8.42 um

The 99th and 90th percentiles were also computed on the same base, by the same script with the
percentile changed. Their caps were 91 pins and 96% area (mean move 1.2 um, largest 4.1 um), and
71 pins and 64% area (mean 6.7 um, largest 12.8 um). The 99th lets a region fill to about the
density of the slow S16 region, 97 pins for each 2.16 um bin. The 90th spreads the cells over a
region about 26 um across. Neither was routed.

2.3 Results
-----------

.. list-table:: ECO stage, S17 revision (S16 route) against S18 (``logs/eco.log``, stage reports)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S16 route, S17 revision
     - S18
   * - Cells added, base cells moved (``eco_cells.rpt``)
     - 215, 6
     - 219, 7
   * - Setup at SS after legalization (``eco_legal_timing.rpt``)
     - -9.9 ps
     - -14.8 ps
   * - Router markers by pass
     - 9,855, 2,047, 1,855, 516, 256, ... 0 after 33 passes
     - 9,196, 1,892, 1,269, 13, 4, 4, 0
   * - Detailed route, wall time
     - 4 h 58 min
     - 1 h 36 min (beside the clean build's partitions)
   * - Worst 4 um square at the patch: area, signal pins
     - 91%, 388
     - 77%, 300
   * - Routed, extracted: setup at SS
     - -57.9 ps
     - -67.3 ps
   * - After threshold swaps (final database): setup at SS, hold at FF
     - +0.6 ps, +0.1 ps
     - +1.2 ps, +3.9 ps
   * - SLVT share
     - 2.6%
     - 2.9%

Four more cells were added than in S17: the electrical repair of the new nets added 13 buffers
where it added 9. Legalization moved seven base cells that the stage had resized or given a
lower threshold; ``signoff/ot_order_eco.toml`` now lists those seven under the frozen table's
``except``. From their spread targets the new cells moved by 0.6 um on average and at most 1.7 um
in legalization.

3. ECO Sign-off and Own Checks
==============================

``make signoff-eco-ot_order SIGNOFF_FLAGS=--record`` (4 jobs) gave::

    SIGNOFF PASS ot_order-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table:: ECO revision at sign-off, S17 and S18 (``build/signoff/ot_order_eco/report.json``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S17
     - S18
   * - Setup at SS, functional
     - +0.6 ps
     - +1.168 ps (``g_bank[2].u_input/out_data[0]`` to ``u_response/slot[0][12]``)
   * - Hold at FF, functional
     - +0.127 ps
     - +3.918 ps (``u_cq/g_row[9].u_row/dep[28]`` to ``u_pwt/g_entry[47]...sector[0]/SI``)
   * - Hold at SS, functional (the worst corner in S18)
     - not read
     - +2.995 ps (``evt_id[19]`` to ``g_bank[3].u_input/out_data[22]``)
   * - Worst register clock pin slew at TT (limit 60 ps)
     - 57.5 ps
     - 58.472 ps (``u_pwt/g_entry[32].u_entry/release_flag``)
   * - Port skew at SS (limit 62.5 ps)
     - 20.3 ps
     - 19.5 ps
   * - Cells added plus moved (limit 250)
     - 221
     - 226
   * - Mutants caught
     - 29 of 30
     - 29 of 30 (one proved equivalent)
   * - Die area (goal at most 7,060 um2)
     - 6,768.2 um2
     - 6,768.2 um2

The clock pin at TT is now 1.5 ps under its limit. The stage changes no clock cell or clock
sink, and the pin is the one that sat at 60.5 ps in S15; its net was not read again in S18.

Issue-select loop of the revision (``make loop-slack-eco``), the same on the final database and
on the sign-off parasitics:

.. list-table:: Loop slack of the ECO revision, S17 and S18
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path
     - Setup SS, S17
     - Setup SS, S18
     - Hold FF, S17
     - Hold FF, S18
   * - clear
     - +212.9 ps
     - +220.8 ps
     - +128.1 ps
     - +124.2 ps
   * - pick
     - +278.2 ps
     - +274.9 ps
     - +118.4 ps
     - +119.1 ps
   * - entry free
     - +583.7 ps
     - +579.5 ps
     - +90.7 ps
     - +86.1 ps

``make own-checks-eco`` passed. The layout check gives 52.1% utilization (target 52, one
point), 639 of 22,257 cells SLVT (2.9%), pins, layers and outline as before. Flat timing of the
ECO top:

.. code-block:: text

   mode   corner    setup_wns  setup_tns  failing   hold_wns   hold_tns  failing  unannotated
   func   slow            3.4        0.0        0       15.3        0.0        0            0
   func   typical       172.6        0.0        0       10.2        0.0        0            0
   func   fast          268.7        0.0        0        3.9        0.0        0            0
   shift  slow        14629.9        0.0        0       15.3        0.0        0            0
   shift  typical     14738.9        0.0        0       10.2        0.0        0            0
   shift  fast        14801.9        0.0        0        6.7        0.0        0            0

S17 gave +3.0 ps setup at SS and +0.1 ps hold at FF in functional mode.

The ECO top was made again by ``make eco-layout-ot_top`` (database from the base top's DEF with
the new abstract, GDS, scan shift: 24 chains, 14,782 flops, PASS). Its sign-off is in section 5.
``make views RUN=S18`` then ran only the ECO top's timing views (one session a corner) and the
copies, and wrote the manifest of the 61 hand-off files (``build/handoff/manifest.txt``).

Picture: runs/images/ot_order_eco_final_s18.png (``make eco-picture-ot_order``; added cells
green, resized orange, moved red). The added cells now cover a region about 25 um across where
they formed a dense patch about 15 um across in S17.

4. Clean Build, First Part
==========================

The clean clone's ``ot_bank`` and ``ot_order`` repeat the build tree's exactly: their final
DEF and netlist have the same sha256, and so do their slow views and abstracts. The top's
synthesis, floorplan, placement and scan databases have the same sha256 as the build tree's.

The top's clock-tree database does not. Its log equals the build tree's line for line up to
``optimize_mirroring``, which mirrored 6,402 cells in the clean build and 6,403 in the build
tree, from the same HPWL (270,177.0 um) to 267,888.8 and 267,888.6 um. The two databases,
written as DEF, differ only in the orientation of 15 cells. The clock-tree report is the same
to the last figure, but the global route is not:

.. list-table:: Top global route from the two clock-tree databases (``grt_timing.rpt``)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Build tree (S15, used since)
     - Clean build (S18)
   * - Setup at SS
     - -21.8 ps
     - -49.7 ps
   * - Hold at SS, at FF
     - +9.4, +1.5 ps
     - +17.5, -6.8 ps (TNS -175.0 ps)
   * - Cells
     - 15,823
     - 16,062

``optimize_mirroring`` run alone on a database read from disk gave the same result each time:
twice at 1 thread and twice at 12 threads, both on the build tree's clock-tree database and on
that database with every cell set back to its row's orientation. So the step repeats in a
fresh process, and the difference arises inside the clock-tree stage's own process, after its
multithreaded steps. A likely cause, read but not proved: in OpenROAD's source
(``src/dpl/include/dpl/OptMirror.h``, in a public copy that need not be the installed build),
the mirroring keeps its net boxes in an ``unordered_map`` keyed by ``dbNet`` pointers, so the
order in which it takes candidates can follow the nets' addresses, which a process's earlier
allocations decide. OpenROAD's pull request 10573, "dpl: make optimize_mirroring deterministic",
was merged in June 2026; whether the installed build holds it was not checked. One fix, not yet
run, is to write the database before the mirroring and mirror in a process of its own, which
repeated in the four runs above; another is to leave the mirroring out at the top (it shortens
the top's wires by 0.8%). Either changes ``flow/backend/cts.tcl``, and with it every level's
clock-tree stamp, so it was not made while the clean build ran.

Since the clean build's top differs from the signed-off top from its global route on, the
clean run's top verdict will be its own. Its detailed route ended with no marker, antenna
violation or unrouted net after 47 min at 12 threads (the build tree's S15 route: 42 min).
Extracted, before the first repair round (``eco_round1_before_timing.rpt``):

.. list-table:: Top after detailed route, before repair
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Build tree (S15)
     - Clean build (S18)
   * - Setup at SS
     - -25.2 ps
     - +6.4 ps
   * - Hold at SS, at FF
     - +1.9, -3.2 ps
     - +9.3, -3.4 ps (TNS -6.7 ps)
   * - Register clock at SS, min / mean / max
     - 504.2 / 542.1 / 573.0 ps
     - 484.9 / 542.2 / 573.4 ps

The first repair round (``flow/top/eco.tcl``) started at about 10:05 UTC. Its reroute
converges more slowly than the build tree's first round did in S14:

.. list-table:: Router markers of the top's first repair round, by pass (``logs/eco_round1.log``)
   :header-rows: 1
   :widths: 24 76

   * - Build
     - Markers after each pass
   * - Build tree, S14
     - 13,417, 1,997, 1,338, 497, 429, 258, 249, 190, 154, 85, 10, 10, ...
   * - Clean build, S18
     - 14,819, 2,770, 1,768, 1,115, 1,025, 953, 855, 836, 781, 742, 468, 416, 272, 209 (at
       12:08 UTC, about 10 minutes a pass, beside the other runs); not ended

Of the 468 markers of the tenth pass (``reports/eco_round1_drc.rpt-10.rpt``), 457 lie in the
top's south-west corner, within 20 um of the west edge and 40 um of the south edge, and the net
named most often is the clock net ``clknet_0_u_decode.u_upd_port.main_clk`` (33), then VSS (30).
That is the update port's corner, where the round's buffers for the input paths go. The round
was still routing when the session's runs ended, so it is lost and runs again when the build
goes on. Where the round put its buffers, and how dense that corner became, was not read.

5. Verdicts
===========

.. list-table:: S18 sign-off runs
   :header-rows: 1
   :widths: 24 76

   * - Level
     - Verdict
   * - ``ot_order`` (ECO)
     - SIGNOFF PASS, 28 passed (``--record``)
   * - ``ot_top`` (ECO)
     - SIGNOFF PASS, 30 passed (``--record``): setup +16.659 ps, hold +8.331 ps, as the base
       top's, with the S18 ECO partition's abstract, views and GDS
   * - ``ot_order-eco``, release run
     - SIGNOFF PASS, 29 passed (``--release -j 4``, ``build/signoff/release_ot_order_eco``)
   * - ``ot_top-eco``, release run
     - SIGNOFF PASS, 31 passed (``--release -j 4``, ``build/signoff/release_ot_top_eco``)

The base levels' release runs were not repeated in S18; their databases are those of S17's
release runs.

6. What Failed or Went Unchecked
================================

* The clean ``make signoff`` has not ended. Its partitions and the top's stages up to the
  detailed route ran in S18. Its first repair round converged slowly, on markers in the update
  port's corner, and had not ended when the runs stopped (section 4). The top's repair, the ECO stage on the clean build, and all
  sign-off runs of that build are left to a later session.
* The top's clock-tree stage does not repeat from equal inputs (section 4). The cause was not
  traced, and the fix was not run.
* The bin size (2.16 um) and the percentile (95th) of the spreading were chosen from the
  densities in section 2, and only the 95th was routed. Whether the 99th would also have routed
  fast was not tried.
* The ECO revision's clock pin at TT is 58.5 ps against 60 ps. Its net was not read.
* The ECO top's sign-off reads the base top of S17; the clean build's top (section 4) has no
  ECO top yet.
