=================================================================================
Run Record: S25, Every Level Rebuilt; One Clock-Net Pin Over the Top's Slew Limit
=================================================================================

1. Setting
==========

The machine was replaced before run S25, and its build folder started empty again, so every
level was built once more from the committed files (commit ec0939d; no flow script, RTL or
constraint changed since S24) at the pinned thread counts (``ot_bank`` 6, ``ot_order`` 8,
``ot_top`` 12, ECO stage 6). The partitions and the top's synthesis started side by side at
00:26 UTC; the top's stages, the ECO ordering partition and the base ordering partition's
sign-off run started once ``ot_order`` had its final views (01:55 UTC), up to about 20 threads
on 15 cores, so wall times are upper bounds.

2. Partitions and the ECO Ordering Partition
============================================

Every partition repeats its S24 layout: the same cell counts, final-database figures, scan
shift and sign-off figures. The three record runs wrote the figures that ``runs/signoff.csv``
already held, so the file did not change.

.. list-table:: Partitions, S25
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``ot_bank``
     - ``ot_order``
     - ECO ``ot_order``
   * - Layout (make, wall, UTC)
     - 00:26 to 00:58
     - 00:26 to 01:55
     - 01:56 to 03:43
   * - Placed cells, final database (``final_timing.rpt``)
     - 10,005, SLVT 0.9%
     - 22,100, SLVT 1.0%
     - 22,318, SLVT 2.1%
   * - Final database, setup at SS / hold at FF
     - +0.5 / +8.1 ps
     - +6.5 / +5.1 ps
     - +6.0 / +3.5 ps
   * - Scan shift
     - 4 chains, 1,951 flops, clean
     - 4 chains, 4,249 flops, clean
     - 4 chains, 4,249 flops, clean
   * - Sign-off run
     - ``make signoff-ot_bank JOBS=2 SIGNOFF_FLAGS=--record``, 00:58 to 01:32
     - ``make signoff-ot_order JOBS=2 SIGNOFF_FLAGS=--record``, 01:58 to 02:38
     - ``make signoff-eco-ot_order JOBS=3 SIGNOFF_FLAGS=--record``, from 03:43
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed (to 04:12)
   * - Sign-off setup at SS / hold
     - +4.944 / +8.143 ps
     - +6.482 / +5.135 ps
     - +5.95 / +3.477 ps, 219 ECO cells

The ECO stage (``make eco-layout-ot_order``) patched the rebuilt base as in S20 and S24: the
cone copy needed 205 cells (56 base nets redriven, no pin moved), the layout stage added 218
cells and moved one base cell against the limit of 250, rerouted 21,482 nets to no marker,
antenna violation or unrouted net, and swapped 51 thresholds (setup at SS from -30.1 to
+6.0 ps).

3. Top
======

The top's stages ran from 01:55 UTC at 12 threads (synthesis at 00:26, 8,494 cells, as in S21
and S24). The clock-tree stage does not repeat from equal inputs (S18, section 4), and its
figures again differ from S24's:

.. list-table:: Top, S24 against S25
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S24
     - S25
   * - Clock tree, setup at SS / hold at FF (``cts_timing.rpt``)
     - +15.5 / +3.1 ps, 15,076 cells
     - +15.5 / +3.1 ps, 15,076 cells
   * - Global route, setup at SS / hold at FF (``grt_timing.rpt``)
     - -6.1 / -8.2 ps, overflow 0
     - +7.3 / -6.3 ps, 16,141 cells, overflow 0
   * - Detailed route (``DRT-0267`` elapsed)
     - 48 min 28 s, 12 passes
     - 37 min 30 s; markers 8,457, 2,541, 2,188, 443, 82, 39, ... 0
   * - Routed, before repair, setup at SS / hold at FF / slew pins
     - +10.4 / -10.4 ps, 292 pins
     - -17.7 / -2.0 ps, 286 pins
   * - Repair rounds (inputs of rounds 2, 3 and the measure after 3)
     - 35, 11, 6 pins
     - 32, 14, 7 pins (setup +15.6, +1.0, +15.5 ps; hold +12.3, +14.1, +14.0 ps)
   * - Rounds' detailed routes (cells changed, nets rerouted, elapsed)
     - not listed
     - 1,025 / 14,982 / 44 min; 284 / 7,862 / 40 min; 69 / 3,526 / 36 min
   * - Slew step: pins chosen over 130 ps, buffers, largest legalization move
     - 253, 121, 6.2 um
     - 277, 125, 5.8 um (1.8 um on average)
   * - Slew step output, setup / hold / slew pins
     - +18.1 / +2.7 ps, 0 pins
     - +14.8 / +11.8 ps, 1 pin
   * - Threshold swaps
     - 13 cells, +26.9 / +2.7 ps
     - 12 cells, +15.0 / +11.8 ps, 1 pin

The pin left over the limit is the input of ``wire3568``, a BUFx6f that the clock tree's wire
repair set on the clock net ``net3352`` between ``load_slew3570`` (a BUFx12f at x 67.7,
y 69.7 um) and ``clock_leaf_repeater_11`` (at x 142.0, y 186.8 um), 132 um of Manhattan
distance from its driver, at x 138.6, y 130.4 um: the driver stands in the channel between
``u_bank0`` and ``u_bank1``, and ``wire3568`` in the channel between ``u_bank1`` and
``u_bank2``, so the net between them must pass round or over ``u_bank1``. It reads 184.3 ps at SS after the slew step,
and it has been over the limit since the tree was built: 159.7 ps at global route before the
trim, 188.5 ps after the route, 170.8 to 185.1 ps through the repair rounds, whose
``repair_design`` left the net as it was. The slew step leaves clock nets as they are
(``FLW-0102``, for this net and for ``u_bank0_clock_repeat_1_net``), so no later step of the
flow mends it. In S24 the tree had no such net, so this is the tree's nondeterminism meeting a gap
in the flow: the tree's wire repair sets its buffers by distance, and the wire between
``load_slew3570`` and ``wire3568`` is routed round the partitions.

``make gds-ot_top final-views-ot_top scan-shift-ot_top`` then wrote the final database, GDS,
views and scan shift (06:02 UTC)::

    PASS scan_shift ot_top: 24 chains, 14783 flops, each shifted 200 bits through with its inversions

From ``build/ot_top/reports/final_timing.rpt`` and ``final_electrical.rpt``:

.. code-block:: text

   corner    setup_wns  setup_tns   hold_wns   hold_tns
   slow           15.0        0.0       32.8        0.0
   fast          267.8        0.0       11.8        0.0
   cells    17641, SLVT 1.8 %, LVT 33.0 %
   wire3568/A                            150.00  184.33  -34.33 (VIOLATED)

The final database's setup equals the swap step's this time (S24's gap of 22.7 ps between the
two did not recur, and was not traced), and the fast-corner hold is +11.8 ps (S24: +2.7 ps).

.. figure:: images/ot_top_final_s25.png

   The top's final database, S25, with the slew step's 125 buffers
   (``make -o build/ot_top/final.odb top-final-image``).

4. What Failed or Went Unchecked
================================

* Neither top is signed off. The base top's final layout has one pin over the 150 ps slew
  limit by the flow's own reading (``wire3568/A``, 184.3 ps at SS, on a clock net), which the
  sign-off command's ``electrical`` check holds to the same limit, so neither top's sign-off
  run was started: the session's time did not allow a repair of the net, its route and both
  sign-off runs. The ECO top's database, GDS and scan shift (``make eco-layout-ot_top``),
  flat timing of both revisions, the layout checks and the hand-off views were not run either.
* The repair rounds left this clock net as it was, and the slew step skips clock nets
  (``FLW-0102``), so a clock net that the tree's wire repair leaves over the limit stays over
  it. The mend, a scripted step that
  buffers such a clock net along the path round the partitions, as the slew step does for
  signal nets, and a check of the latency that it adds below ``clock_leaf_repeater_11``, is
  the next step; it is not written yet.
* Carried from S24: the top's clock-tree stage does not repeat from equal inputs; the top's
  survivor 7 has no proof; both partitions meet the mutant release bar with no margin; the
  flush-order test does not check that the flush waits while responses are held; the clean
  ``make signoff`` was not run; why ``make signoff-eco-ot_top`` started partition stages in
  S22 was not traced.
