=====================================================================
Run Record: S17, ECO Revision Signed Off and the Top's Input Paths
=====================================================================

1. Setting
==========

Run S17 makes the S16 trial of the ECO stage the revision of the ordering partition, signs off
both ECO levels, writes the hand-off views of both revisions, and closes the top's last flat
timing miss with threshold swaps on its input paths. The partitions of the base (S12) were not
rebuilt. Thread counts are the pinned ones: ECO stage 6, top 12, ECO picture and views 4 to 6.

2. ECO Revision
===============

2.1 Stage Outputs
-----------------

The stage's settings are now those of the S16 trial (``eco/ot_order_eco.mk``): every net is
routed again, the clock nets too (``ECO_KEEP_CLOCK_WIRES := 0``), at 6 threads. The trial had
run the committed scripts on the stage's own inputs. Its base database and patch are the
stage's (same sha256), the stage's stamp of ``flow/eco/eco.tcl`` and the scripts it sources was
unchanged from the S16 stage's start, and its log equals the stage's line for line up to the
route, but for the thread count. The trial's routed, swapped and final databases, parasitics,
reports and logs were installed as the stage's outputs, the stage stamps were written by their
own commands in chain order, and the keep-out check of the final recipe was run on the final
database. ``make eco-layout-ot_order`` then made the GDS, the views (one session a corner) and
the scan shift::

    PASS scan_shift ot_order: 4 chains, 4249 flops, each shifted 200 bits through with its inversions

The stage was not run again in the build tree at the new settings; that would take about five
hours of routing. At the end of S17 a real ``make eco-layout-ot_order eco-layout-ot_top`` ran no
stage, so the installed outputs stand under the committed settings' stamps.

2.2 Sign-off
------------

``signoff run signoff/ot_order_eco.toml -j 8 --record`` gave::

    SIGNOFF PASS ot_order-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The sign-off figures of the revision are compared with S15's below.

.. list-table:: ECO revision at sign-off, S15 and S17 (``build/signoff/ot_order_eco/report.json``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S15
     - S17
   * - Setup at SS, functional
     - -3.5 ps (open)
     - +0.6 ps
   * - Hold at FF, functional (``g_entry[40]...line[11]`` to ``g_entry[6]...sector[2]/SI``)
     - +1.1 ps
     - +0.1 ps
   * - Worst register clock pin slew at TT
     - 60.5 ps (fail)
     - 57.5 ps (``g_entry[32]...release_flag``)
   * - Port skew at SS, of 62.5 ps
     - 20.1 ps
     - 20.3 ps
   * - Cells added plus moved
     - 215
     - 221 of 250 (215 added, 6 moved)
   * - Frozen pins, outline, clock tree, placement
     - 0 changes
     - 0 changes
   * - Mutants caught (one more proved equivalent)
     - 29 of 30
     - 29 of 30
   * - Die area
     - 6,768.2 um2
     - 6,768.2 um2 of 7,060
   * - Verdict
     - FAIL (clocks), slack open
     - PASS

The pending rows ``ot_order-eco:slack`` and ``ot_order-eco:clocks`` were removed before the
run. Hold at FF is met by 0.127 ps on a scan input, which leaves the revision no margin there.

The issue-select loop of the revision (``make loop-slack-eco``, new in S17) is given below, on
the final database's parasitics and on the sign-off run's.

.. list-table:: Issue-select loop of the ECO revision, ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Parasitics
     - Check
     - Clear
     - Pick
     - Entry free
   * - Final database
     - setup SS
     - +212.9
     - +278.2
     - +583.7
   * - Final database
     - hold FF
     - +128.1
     - +118.4
     - +90.7
   * - Sign-off (SS, FF)
     - setup SS
     - +212.9
     - +278.2
     - +583.7
   * - Sign-off (SS, FF)
     - hold FF
     - +128.1
     - +118.4
     - +90.7

2.3 Picture
-----------

``make eco-picture-ot_order`` draws the final database with the changed cells apart from the
base's (``flow/eco/boxes.py``, then the shared picture script). The 215 added cells sit round
the lookup west of the centre, and most of the 203 resized base cells (sized or swapped) at the
response slots in the south-east corner.

.. image:: images/ot_order_eco_final_s17.png
   :width: 60%

The box script stops when a moved cell is missing from the final database or no cell was added.
Run with the base database in place of the final one, it stopped with "boxes: moved cells not in
the database ([]) or no added cell" and exit code 1.

3. ECO Top
==========

The ECO top's database was read again from the base top's DEF with the S17 ECO abstract, and its
GDS merged and its scan shift run, by the recipe commands of ``make eco-layout-ot_top`` (as
``make -n`` lists them)::

    [INFO FLW-0342] top db: u_order is ot_order from ot_order, 731741 cells
    PASS scan_shift ot_top: 24 chains, 14782 flops, each shifted 200 bits through with its inversions

With the ECO partition signed off, the pending row ``ot_top-eco:levels`` was removed, and the
first ECO top run on the S15 base top gave::

    SIGNOFF PASS ot_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +10.5 ps and hold +8.3 ps, the base top's figures, since the partitions are timed by their
Liberty views. The ECO top was judged again on the S17 base top (section 4.3).

4. Top Input Paths
==================

4.1 Cause
---------

Flat timing of the S15 databases missed setup at SS on one endpoint, ``upd_attr[2]`` into
``u_decode.drop_update``, by 8.3 ps (5.7 ps with the ECO partition), where the top's own
sign-off meets it by 10.5 ps. The path was read in a flat session of its own (the flat script's
loading steps with a report of this endpoint):

.. code-block:: text

                          598.2  598.2   clock network delay (propagated)
                          500.0 1098.2 v input external delay
         1    2.8   21.9   39.8 1146.1 v hold5179/Y (BUFx2_ASAP7_75t_R)
         ...
         1    0.6   11.0   24.8 1649.0 ^ hold5527/Y (BUFx2_ASAP7_75t_R)
                          466.3 1716.3   clock network delay (propagated)
                                  -5.7   slack (VIOLATED)

The port's launch counts from the flat mean (598.2 ps), which the partitions' later registers
raise (section 4 of the S16 record), while ``drop_update`` is clocked at 466.3 ps. Ten RVT hold
buffers on the path take about 320 ps at SS. At FF the endpoint keeps 64.9 ps of hold, and the
buffers nearest it carry that slack, so the path has more hold delay than it needs. In a trial
in the same flat session (not committed), each hold buffer taken to SLVT gained about 9 ps of
setup at SS and lost about 3 ps of hold at FF; after the first, the endpoint passed.

4.2 Fix
-------

``flow/top/swap.tcl``, the top repair's last step, now also swaps thresholds on input paths.
Every hold buffer on an input path below 25 ps of setup at SS takes the next lower threshold,
and is put back where a path through it would keep less than the hold margin (15 ps). The 25 ps
cover the 19.5 ps by which the partitions' registers raised the flat mean in S15. The step
keeps its result when it gained and setup and hold are not worse. The partitions' late clock
arrival, its cause, is not changed (section 7).

The top's rounds and its slew step were taken from their last runs by their stamps, so only the
swap step and the stages after it ran (the recipe commands of the top's repair, final, GDS, views
and scan shift, as ``make -n`` lists them)::

    swap  input    setup_wns 10.0 hold_wns 8.3 slew_pins 1
    swap  pass 1: _10812_ to AO222x2_ASAP7_75t_L
    swap  input pass 1: hold4191 to BUFx2_ASAP7_75t_L
    ...
    swap  input 1  setup_wns 16.7 hold_wns 8.3 slew_pins 0
    swap  input_swaps          10
    swap  kept: output

The ten buffers went to LVT in the first pass, which took the path above the margin, so no
second pass swapped. The top's final report gives setup +15.3 ps at SS and hold +8.3 ps at FF.

.. image:: images/ot_top_final_s17.png
   :width: 100%

4.3 Flat Timing
---------------

Flat timing (the recipe commands of ``make flat-timing`` and ``make flat-timing-eco``) on the
S17 top passes in both modes at every corner, for both revisions. The figures are given below
(worst slack in ps, no failing endpoint and no unannotated net in any run).

.. list-table:: Flat timing, S17
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Mode
     - Corner
     - Base setup
     - Base hold
     - ECO setup
     - ECO hold
   * - func
     - slow
     - +5.1
     - +15.3
     - +3.0
     - +15.3
   * - func
     - typical
     - +173.5
     - +10.2
     - +172.1
     - +10.2
   * - func
     - fast
     - +269.1
     - +5.4
     - +269.7
     - +0.1
   * - shift
     - slow
     - +14,629.9
     - +15.3
     - +14,629.9
     - +15.3
   * - shift
     - typical
     - +14,738.9
     - +10.2
     - +14,738.9
     - +10.2
   * - shift
     - fast
     - +14,801.9
     - +8.0
     - +14,801.9
     - +6.5

The worst base endpoint at SS is now ``snp_valid`` into the clock gate of
``u_decode.u_snp_port.u_spare_gate`` (+5.1 ps), an input path without hold buffers. The ECO's
worst is inside ``u_order`` (+3.0 ps), and its hold at FF (+0.1 ps) is the ECO partition's own
scan-input path. Before the fix, S17's flat timing of the S15 top with the ECO partition gave
-5.7 ps at SS on ``drop_update`` and passed the other five runs.

The layout check passes at every level (``make layout-check``) and on the ECO partition (the
recipe command of ``make layout-check-eco``): utilization 53.8% (bank), 51.7% (ordering), 52.1%
(ECO ordering), channels 11.02 um, SLVT 1.8% at the top.

5. Hand-off Views
=================

The recipe commands of ``make views RUN=S17`` (as ``make -n`` lists them) were run twice, on the
S15 top and then on the S17 top, and the second set stands. Each of the five folders of
``build/handoff`` holds GDS, LEF, the netlist, Liberty and SPEF at the slow, typical and fast
corners, and the SDC files of its level. The top's Liberty views of each revision were written
one corner a session on its revision's partition views. The manifest script wrote::

    manifest: 61 files of run S17 in build/handoff/manifest.txt

.. list-table:: Hand-off files by folder, S17
   :header-rows: 1
   :widths: 40 20 40

   * - Folder
     - Files
     - Database
   * - ``base/ot_bank``
     - 13
     - S12
   * - ``base/ot_order``
     - 13
     - S12
   * - ``base/ot_top``
     - 11
     - S17
   * - ``eco/ot_order``
     - 13
     - S16 route, S17 GDS and views
   * - ``eco/ot_top``
     - 11
     - S17 top, ECO partition's views and GDS

``make views`` itself did not run, since make could then have rebuilt the top's floorplan (section
7); the recipe's commands are the same.

6. Verdicts and Release Runs
============================

Each level has a sign-off run of its own, and each was also run with ``--release`` (the release
bars, with nothing open) on the same databases, each with its own output folder
(``build/signoff/release_NAME``). The verdicts are given below.

.. list-table:: Sign-off verdicts, S17
   :header-rows: 1
   :widths: 18 22 30 30

   * - Level
     - Database
     - Sign-off run
     - Release run (S17)
   * - ``ot_bank``
     - S12
     - SIGNOFF PASS (S12)
     - SIGNOFF PASS, 29 passed
   * - ``ot_order``
     - S12
     - SIGNOFF PASS (S12)
     - SIGNOFF PASS, 28 passed
   * - ``ot_top``
     - S17
     - SIGNOFF PASS (S17), 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``ot_order-eco``
     - S16 route, S17 outputs
     - SIGNOFF PASS (S17), 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``ot_top-eco``
     - S17
     - SIGNOFF PASS (S17), 30 passed
     - SIGNOFF PASS, 31 passed

``tb/pending`` is empty. Sign-off's figures of both tops and of the ECO partition were written to
``runs/signoff.csv`` (``--record``).

7. What Failed or Went Unchecked
================================

* No level was built and judged by one ``make signoff`` from a clean checkout. The partitions
  are S12's, the ECO partition's route is S16's, and the top's repair rounds and slew step were
  taken from their last runs (S14 and S15) by their stamps. Release 1.0 was therefore not made,
  and no tag was set.
* The ECO stage did not run in the build tree at its new settings. Its outputs are the S16 trial's,
  made by the committed scripts at those settings in a folder of their own (section 2.1).
* Hold at FF on the ECO partition is met by 0.127 ps, and flat timing of the ECO revision meets
  it by 0.1 ps, on a scan input inside the PWT.
* The partitions' registers are still clocked later than the top's at SS (section 4 of the S16
  record). The swap step gives the top's input paths the margin that this costs, and does not
  remove the cause. The views' register mean at the pin's transition and a rebuilt top tree were
  not run.
* The SRAM clock arrival in the banks, to be set from the slacks of the SRAM's input and read
  paths, was not worked on.
* The top's floorplan, grid and placement rules were dated, not stamped, and depended on the
  partitions' view markers, so a real run redid them whenever those markers were touched, as
  happened in S15. ``make -n`` cannot show this, since it takes each stamp's recipe as a change.
  The top's later stages, the ECO top and the views of this run were therefore run as the recipe
  commands that ``make -n`` lists, from the repair onwards; their stamps, recomputed afterwards
  into a scratch folder, equal the build's. At the end of S17 those three rules got stamps like
  every other stage (``flow/top.mk``). With the stamps written for the present databases, a real
  ``make build/ot_top/route.odb`` and ``make`` of the top's GDS, views and scan shift ran no stage.
* ``scripts/compare_traces.sh`` gives a false match on a tree older than ed8b46f
  (runs/rtl_changes.rst, section 6). Its results there were discarded.
