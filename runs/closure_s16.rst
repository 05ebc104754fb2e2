======================================================
Run Record: S16, ECO Base Sizing and the ECO Top Layout
======================================================

1. Setting
==========

Run S16 lays the ECO revision of the ordering partition out again, with the base cells
on the new term's paths sized before the full reroute, and rebuilds the ECO top's database on the ECO
partition's abstract. The base partitions (S12) and the base top (S15) were not rebuilt. The ECO
stage runs at its pinned 8 threads. A second copy of the stage ran beside it at 6 threads, in a
folder outside the build tree, with the clock nets routed again as in S15 (section 2.3); it is
a trial and is not what the flow builds.

2. ECO Revision
===============

2.1 Base Sizing
---------------

In S15 the new cells were sized with every base cell held, and the placement estimate stayed at
-75.4 ps. The last routed path (``g_bank[3].u_input/out_data[0]`` to ``u_response/slot[0][12]``)
ran through ``u_select/_274_``, an AO221x1 of the base that drives the new term at 101 ps of
slew. ``flow/eco/eco.tcl`` now frees the base cells that lie on a path through a new cell with
slack below the margin, and sizes again; the margin rose from 40 to 60 ps, since S15's routed
slack came 47.7 ps below its placement estimate.

.. list-table:: ECO stage before routing, SS, placement parasitics (S16, ``build/eco/ot_order/reports``)
   :header-rows: 1
   :widths: 50 16 16 18

   * - Step
     - WNS, ps
     - TNS, ps
     - Report
   * - New cells sized, base held (130 resized, 16 up)
     - -75.2
     - -1,834.5
     - ``eco_sized_timing.rpt``
   * - 120 base cells on the term's paths freed; 162 cells resized (17 up, 145 to a lower threshold)
     - +4.3
     - 0
     - ``eco_base_sized_timing.rpt``
   * - Legalized (6 base cells moved)
     - -9.9
     - -10.9
     - ``eco_legal_timing.rpt``

Six resized base cells no longer fitted their places and legalization moved them, by at most a
few microns: ``u_lookup/_457_``, ``u_lookup/_462_``, ``u_cq/place1013``, ``u_cq/place1014``,
``u_response/_0756_`` and ``u_response/place1004``. They count with the 215 added cells, 221 of
the 250 allowed, and ``signoff/ot_order_eco.toml`` lists them under the frozen table's
``except``. A first version of the step, stopped as its route began, instead gave such cells their
base master and place back; its estimate after legalization was -36.8 ps, since the reverted
cells included the select gates that drive the term (``u_select/_269_``, AO221x1, 154 ps of
slew).

2.2 Clock Wires
---------------

The S15 revision failed sign-off's clocks check on one pin: ``u_pwt/g_entry[32].u_entry/
release_flag`` at 60.5 ps against 60 ps at TT, where the base has 57.8 ps. The leaf net's
length was the same in both databases (124.2 and 124.0 um, about 85 um of it on M3, read from
the wires), so the difference lies in the route's shape or its neighbours, which were not read,
not in its length. The pin is the only one over 53 ps of the 4,325 CLK pins in both databases
(a report of every CLK pin's slew at TT from the sign-off parasitics, outside the flow). The
stage changes no clock cell and no clock sink, so the full reroute now keeps every clock net's
base wires (``ECO_KEEP_CLOCK_WIRES``); 619 nets are clock nets.

2.3 Route
---------

The stage (``make eco-layout-ot_order``, 8 threads) and the trial copy (6 threads, clock nets
routed again) started at 20:59. The trial's route ended at 02:04, after 4 h 58 min of detailed
routing, with no marker, no antenna violation and no unrouted net (21,335 nets). The stage was
still routing at 02:09 when this record was written, and it ends with the session's runs:

.. list-table:: Router markers by pass (``logs/eco.log`` of each)
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Markers after each pass
   * - Stage, clock wires kept
     - 10,430, 1,738, 1,188, 351, 315, 263, 181, 175, 149, 130, 54, 17, then 1 to 4 for each
       later pass; not ended
   * - Trial, clock nets rerouted
     - 9,855, 2,047, 1,855, 516, 256, 177, 152, 135, 129, 128, 19, 15, 3, 2, then 1 for each
       later pass, then 0
   * - S15 for comparison
     - no marker after 15 passes, 3 h 7 min

The late passes of both worked on a marker at the same place, an M3 spacing to the VDD strap at
(34.02, 28.33) um beside a new net (``eco_net_21`` in the trial's pass-20 report), and ran on one
or two cores (load average 2). Whether the kept clock wires came through the stage's route
unchanged was not read.

The trial's routed database then went through ``flow/eco/timing.tcl`` and
``flow/backend/final.tcl`` in its own folder (6 threads), and the clock-pin report of section
2.2 read its final database with its own extraction, which gave the S15 pin exactly sign-off's
60.52 ps:

.. list-table:: Trial revision after route, SS unless named (``eco_timing.rpt``, final report)
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Setup WNS, ps
     - TNS, ps
   * - Routed, extracted
     - -57.9
     - -1,048.4
   * - After 111 threshold swaps in four passes (final database)
     - +0.6
     - 0
   * - Hold at FF, final database
     - +0.1
     -
   * - Worst register clock pin at TT (``g_entry[32]...release_flag``)
     - 57.5 ps
     -

So with the base cells sized, the routed revision meets setup with 111 swaps where S15 missed
by 3.5 ps after 320, and the clock pin is back under the limit with the clock nets routed again.
Hold at FF is left with 0.1 ps. These are the flow's own figures on a trial outside the build
tree; no sign-off run read them, since its GDS, views and the sign-off run would not have ended
before this stop. To make the trial the revision, the stage's settings become the trial's (clock
nets routed again, 6 threads) and its files are installed as the stage's outputs, or the stage
is run again with those settings.

3. ECO Top
==========

Sign-off's macros check failed in S15 because the ECO top was judged on the base top's
database, whose ``ot_order`` master is the base abstract; the ECO abstract's obstructions reach
81.401 um against 81.329 um on all twelve layers. The new stage ``flow/eco/top_db.tcl`` reads the
base top's final DEF with the bank abstract and the ECO partition's abstract and writes
``build/eco/ot_top/final.odb`` (731,741 instances, as in the DEF). ``signoff/ot_top_eco.toml``
judges that database and keeps a frozen table started from the base top's final database (pins,
outline, clock tree, placement), which sign-off had refused while the start was the judged
layout itself. A trial on the S15 ECO partition (``signoff run ... --only macros,frozen``, S16)
passed both: frozen 4 of 4, macros 11 of 11.

No full sign-off run of the ECO top was made in S16, since the ECO partition has no new final
database. The levels check still reads the ECO partition's S15 report, which says FAIL.

4. Flat Timing: the Partitions' Clock Arrival
=============================================

The S15 databases were not changed. Flat timing's slow functional run misses setup by 8.3 ps on
``upd_attr[2]`` into ``u_decode.drop_update``, where the top's own sign-off meets it by 10.5 ps.
Flat timing counts port budgets from the mean clock arrival over every register, and in S15 the
partitions' registers came 19.5 ps after the top's. S16 measured each partition apart, with the
flat timing script's loading steps and a report of its own (outside the flow, not committed):
the arrival at each partition's first clock buffer (``delaybuf_0_clk/A``) and the mean over its
registers, at SS in functional mode.

.. list-table:: Partition clock arrival in flat timing, SS, S15 databases
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Instance
     - First buffer, ps
     - Register mean, ps
     - Inside, ps
     - Slew at the first buffer, ps
   * - ``u_bank0``
     - 311.4
     - 585.3
     - 273.8
     - 24.7
   * - ``u_bank1``
     - 328.7
     - 605.4
     - 276.6
     - 31.5
   * - ``u_bank2``
     - 348.7
     - 624.9
     - 276.2
     - 30.2
   * - ``u_bank3``
     - 334.5
     - 610.5
     - 276.0
     - 29.8
   * - ``u_order``
     - 316.9
     - 593.0
     - 276.0
     - 52.6

The top's registers have a mean of 582.2 ps. The top's tree hangs each partition's clock pin so
that the pin's arrival plus the register mean in the partition's view meets that mean. The
views give 246.0 ps (``ot_bank``) and 249.1 ps (``ot_order``) at SS, so the targets were
336.2 and 333.1 ps. Two errors add up:

* The view's mean is taken with an ideal transition at the partition's ``clk`` port, since the
  views are written without a driving cell. In a session of the ordering partition alone
  (final database, SS), the mean from the port is 249.1 ps, as in the view, 267.6 ps with a 52 ps transition
  set on ``clk``, and 284.0 ps behind the SDC's BUFx4 driver. Flat timing reads about 276 ps
  from the first buffer. The views therefore understate the partitions' latency by about 20 to
  27 ps at the slews that the top's tree gives the pins.
* The tree placed the pins from 25 ps early (``u_bank0``) to 12.5 ps late (``u_bank2``) against
  those targets, a spread of 37 ps between the banks.

The fix is at the clock-tree stage of the top: each partition view's register mean taken at the
transition that the top's tree gives the pin, and the pins hung to the top's mean with the
spread of a leaf. Both change the top's tree, and so its route and repair, which take longer
than this session had beside the ECO route. They were not run.

5. Verdicts
===========

No sign-off run was made in S16. The standing verdicts are those of S15: ``ot_top`` SIGNOFF
PASS (S15), ``ot_bank`` and ``ot_order`` SIGNOFF PASS (S12), ``ot_order-eco`` SIGNOFF FAIL on
clocks with slack open (S15), ``ot_top-eco`` SIGNOFF FAIL on macros and levels (S15), of which
macros passed in the S16 trial on the new ECO top database.

6. What Failed or Went Unchecked
================================

* The stage's own route (clock wires kept, 8 threads) did not end within the session. The
  trial (clock nets routed again, 6 threads) met setup (+0.6 ps) and the clock pin (57.5 ps at
  TT) by the flow's own reports, with hold at FF +0.1 ps, but no sign-off run read it; the
  sign-off rows for the ECO slack and clock pin stay open on the S15 run.
* The six moved base cells listed in ``signoff/ot_order_eco.toml`` come from the S16 stage's
  placement; no sign-off run has read that list yet.
* The ECO top's new database was tried with ``--only macros,frozen`` on the S15 ECO partition
  only; no full ECO top run was made.
* Flat timing slow stays at -8.3 ps (S15); its cause was measured (section 4), and the fix
  needs the top's tree rebuilt.
* The SRAM clock arrival in the banks, the one-run ``make signoff`` from a
  clean checkout, the ECO views and the release were not run.
