=====================================================
Run Record: S12, Hold Buffers, Outlines and the Reset
=====================================================

1. Setting
==========

Run S12 rebuilds both partitions from synthesis with the fixes that a reading of S11's reports
justified, and starts the top on them. The RTL is the frozen RTL of d5cef7a. The partitions ran
side by side with a fixed thread count each (``ot_bank`` 6, ``ot_order`` 8), by
``make gds-LEVEL final-views-LEVEL scan-shift-LEVEL``, from commit 9eed5d3 for the stages up to
detailed route and from e9dfd27 for the repair after it. The figures of S11 come from its final
databases, which were kept for this comparison.

2. Causes and Fixes
===================

.. list-table:: Fixes in S12
   :header-rows: 1
   :widths: 24 40 36

   * - Miss in S11
     - Cause read from the reports
     - Fix
   * - 1,294 of the bank's 2,257 hold buffers and 1,675 of the ordering partition's 2,410 served
       scan inputs
     - The chains were stitched by placement before the tree. 1,518 of the bank's 1,947 shift
       links crossed from one clock leaf to another, and those links held 1,399 hold buffers,
       while the 429 links within a leaf held none. A link between leaves shares only the upper
       tree, so the 5% derates part its clocks. Sorting leaves by arrival was tried on the bank's
       tree database and gained nothing: neighbours in that order arrive within 1 or 2 ps, and the
       chains grew from 3 to 10 mm.
     - The chains are stitched again after the tree, leaf by leaf, each leaf walked nearest first
       and the leaves taken nearest first (``flow/backend/restitch.tcl``). The bank's chains cross
       leaves at 202 links.
   * - 207 bank and 735 ordering hold buffers on partition inputs
     - Every input had a minimum delay of 0 ps against the mean clock arrival, which no launching
       flop can meet: the fastest clock-to-output of the design's RVT scan flops at FF is 33 ps
     - Minimum input budget of 30 ps, derived in the specification (Timing Budgets) and set in
       both the constraints and the sign-off configuration
   * - Utilization 56.8% and 57.7% against 54% and 52%
     - Hold buffers and an outline sized before them
     - Outlines sized for the expected final area (``ot_bank`` core 61.992 x 139.32 um,
       ``ot_order`` 80.028 x 80.19 um); the layout check allows one point
   * - Flat setup -15.9 ps from ``u_reset.rst_core`` into the banks' reset registers
     - Synthesis merged the reset module's register copies for each partition (``rst_bank``,
       ``rst_order``) into ``rst_core``, whose net then crossed the die: 840 ps of wire buffers
       between the register and the bank pin
     - The copies are kept through synthesis (``flow/synth/keep_registers.tcl``) and each is set
       below its partition's reset pin in the top floorplan. No RTL change.
   * - A partition repair of 46 cells rerouted every net (70 minutes for ``ot_order``)
     - The partial reroute had stopped on DRT-1231 once, and the flow then routed everything
     - The nets on changed cells and on cells within 1 um are routed again, as at the top
   * - The bank's ``scan_in[2]`` met its first flop with no buffer (early sign-off of the S12
       bank: ``port_buffers``)
     - The scan stage connects the scan inputs after placement has buffered the ports. In S11 a
       hold buffer had stood at each of them by chance, and after the restitch none was needed.
     - The partition repair gives every switching input a buffer beside its loads. Placed beside
       the pin, among the clock, reset and scan pins, it cost the bank a reroute that ended with 97
       markers, so it stands beside its loads.

3. Hold Buffers by Class
========================

Hold buffers were counted by ``make hold-report`` (``scripts/hold_buffers.py``), which follows
each buffer named ``hold*`` to the pins it serves. The counts of S11 come from its kept final
databases, those of S12 from its tree-stage and final databases.

.. list-table:: Hold buffers by the class of pin served
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Class
     - ``ot_bank`` S11
     - ``ot_bank`` S12
     - ``ot_order`` S11
     - ``ot_order`` S12 tree
     - ``ot_order`` S12
   * - Scan input (alone or with data)
     - 1,419
     - 177
     - 1,675
     - 197
     - 222 (see 4)
   * - Data from a partition input
     - 207
     - 7
     - 744
     - 203
     - 344 (see 4)
   * - SRAM input
     - 161
     - 171
     - none
     - none
     - none
   * - Other data
     - 470
     - 783
     - 0
     - 0
     - 0
   * - Total
     - 2,257
     - 1,138
     - 2,419
     - 400
     - 566 (see 4)

The bank's other data paths took 313 more buffers than in S11. They are register to register paths
inside the bank, whose clocks spread over 50 ps at SS (249 to 299 ps), and the cause of the rise
was not traced. It may be that S11 counted some of them with the scan inputs, since a buffer on a
flop output that fed both a data pin and the next scan input is counted once, under both classes.
The SRAM inputs were not changed: the SRAM clocks still trail the registers as in S11, and setting
their arrival from the slacks of the input and read paths is still open.

4. Partitions
=============

.. list-table:: Partition figures, S11 and S12
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``ot_bank`` S11
     - ``ot_bank`` S12
     - ``ot_order`` S11
     - ``ot_order`` S12
   * - Die (um2)
     - 8,763
     - 9,076 (goal at most 9,300)
     - 6,310
     - 6,768 (goal at most 7,060)
   * - Final cells
     - 11,134
     - 10,005
     - 23,827
     - 22,038
   * - Utilization, final (target 54% and 52%, one point)
     - 56.8%
     - 53.8%
     - 57.7%
     - 51.7%
   * - Detailed route (threads)
     - 17 min (4)
     - 15 min (6)
     - 59 min (4)
     - 34 min (8)
   * - Repair: cells changed, nets rerouted
     - 9, 11,503
     - 4, 232
     - 46, 23,604
     - 61, every net (21,774), after two partial attempts
   * - Sign-off
     - PASS, +5.979 / +2.36 ps
     - PASS on 28 checks, +4.944 / +8.143 ps
     - PASS, +17.347 / +5.512 ps
     - PASS on 27 checks, +11.348 / +4.743 ps

.. figure:: images/ot_bank_placed_s12.png

   ``ot_bank`` after detailed placement in S12, on its wider core.

.. figure:: images/ot_order_placed_s12.png

   ``ot_order`` after detailed placement in S12.

Both sign-off runs (``make signoff-LEVEL SIGNOFF_FLAGS=--record``) passed every check, and their
figures are in ``runs/signoff.csv``. An earlier run of the command on the bank, before
the input budget of the sign-off configuration was set to the specification's 30 ps and before
the port buffer, failed ``sdc`` on that budget and ``electrical`` on ``scan_in[2]``.

The bank's global route stage was run a second time from its own tree database, at the same six
threads, in a folder of its own: the database it wrote was byte for byte the same as the flow's,
and so were its reports.

The ordering partition's repair did not reroute part of its nets. Its partial reroute stopped twice
on DRT-1231 (``u_cq/g_row[18].u_row/dep[21]`` D pin, an untouched flop beside the repair's
cells), once in a start that was stopped by hand after a change of the script and once after the
retry added the 52 nets beside that flop; the second attempt then ended with 442 markers, and the
full reroute that followed in the same session ended with the same 442 (Metal Spacing between
clock nets and the supply rails, 369 of them) through 64 passes. The bank's full reroute after a
failed partial attempt likewise kept 97 markers. A full reroute at once, in a session in which no
partial route had run, routed ``ot_order`` to no marker in 34 minutes, as in S11. The ordering
partition therefore routes in full at once (``ECO_REROUTE_ot_order``), and the bank keeps the
partial reroute. Why the partial reroute of ``ot_order`` stops was not found.

A rerun of the bank's repair stage after that change wrote a database identical to the one before
it, so its later stages and its sign-off stand.

5. Issue-Select Loop
====================

``make loop-slack`` (``scripts/loop_slack.tcl``) times the three named loop paths of the
ordering partition on its routed databases, setup at SS and hold at FF, to the D pins of the end
registers. The scan links between these registers are left out, since they are not part of the
loop while ``scan_en`` is low.

.. list-table:: Loop slack of ot_order in S12 (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Database and check
     - Clear
     - Pick
     - Entry free
   * - Placement, setup (placement summary)
     - +277.0
     - +385.7
     - +838.2
   * - Detailed route, setup at SS
     - +207.0
     - +289.8
     - +774.3
   * - Detailed route, hold at FF
     - +122.7
     - +121.5
     - +66.7
   * - Final, setup at SS
     - +206.8
     - +275.2
     - +774.1
   * - Final, hold at FF
     - +124.4
     - +121.8
     - +67.4

6. Top
======

The top was synthesized with one reset register for each partition (``u_reset.rst_bank[0]`` to
``[3]`` and ``u_reset.rst_order``, 2,729 flops in all) and laid out on the S12 partitions with
``make route-ot_top``. Its die is 382.32 x 191.16 um (73,084 um2, goal at most 76,400), and the
floorplan set each reset register below its partition's reset pin. The stage figures to detailed
route are below, against S11. The repair rounds, fill, views and sign-off of the top were not run
in this session.

.. list-table:: Top, S11 and S12
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S11
     - S12
   * - Register clock arrival at SS after the tree, min, mean, max (ps)
     - 519.5, 533.8, 618.4 (99 spread)
     - 505.6, 544.8, 578.6 (73 spread)
   * - Same at global route (ps)
     - not kept
     - 501.2, 595.9, 655.9 (155 spread)
   * - Clock leaf repeaters and port-register moves at the tree stage
     - none (16 repeaters and 6 delay cells after route)
     - 16 repeaters, no port register beyond 40 ps
   * - Hold buffers after the tree stage (scan input)
     - 2,820 (806 + 133)
     - 2,014 in the trial on S11's placement (148 + 29)
   * - Hold buffers after global route (scan input, data from an input port)
     - 3,616 at the final database (1,404 + 148, 1,822)
     - 2,047 (125 + 39, 1,208)
   * - Global route: setup, hold at SS (ps)
     - -9.8, not kept
     - -12.2, -76.0 (about 20 endpoints), no overflow
   * - Slew pins over 150 ps at global route
     - not kept
     - 118
   * - Detailed route: time (threads), passes, markers
     - 1 hour 40 minutes (4), 52, 1 (M2 against ``u_bank2`` in its margin strip)
     - 41 minutes (12), 17, none
   * - After detailed route, extracted: setup, hold at SS; hold at FF (ps)
     - -27.9, -50.8; not kept
     - -10.7, -87.2; -59.8

.. figure:: images/ot_top_placed_s12.png

   The top after detailed placement in S12, on the wider partitions.

The worst hold miss at global route is a shift link from ``u_dispatch.rel_armed`` (an ungated
leaf, clocked at 484 ps) to ``g_stage[2].u_stage.u_stage.spare_data[181]`` (the gated spare
branch, 702 ps): the restitch takes the nearest leaf next, and the gated branches of the top arrive
up to 218 ps after the ungated leaves beside them, behind the tree's four skew-delay buffers and a
leaf repeater ahead of the clock gate. The repair at global route left it. The next fix is to take,
among the nearby leaves, one that is clocked no later than the last, and to balance the top's gated
branches at the tree stage.

7. What Failed or Went Unchecked
================================

- The top's repair, fill, views, sign-off and flat timing were not run in S12, so the fixes for
  the top's clock port skew, hold and slew and for the flat reset path are not shown yet.
- The SRAM clock arrival of the banks was not changed.
- Restitching the chains doubled their wire (the bank's four chains from about 3,100 to about
  6,300 um).
- The partial reroute of ``ot_order`` stops on DRT-1231 for a cause that was not found.
- A script edited while its stage ran broke that stage: the bank's repair read the edited file part
  way through and stopped with a Tcl error after its route.
