=========================================================
Run Record: S23, The Top's Slew Step Routed Again in Full
=========================================================

1. Setting
==========

Run S23 continues S22 from its build folder. The top's repair rounds were taken from their
stamps; the slew step and its marker step were run outside the build tree, in scratch folders,
on ``build/ot_top/eco_round1.odb`` and its parasitics with the committed scripts at the
top's pinned 12 threads, and their outputs installed as the stage's with the stamps that
``flow/top/eco_loop.sh`` computes for them (its own round-2 stamp was computed the same way and
compared first). ``make gds-ot_top final-views-ot_top scan-shift-ot_top`` then took the step
from its stamps and ran the threshold swaps, the final stage, GDS, views and scan shift. Sign-off
runs overlapped the routes on the 15 cores, so wall times are upper bounds.

2. Marker Step: Every Signal Net Routed Again
=============================================

S22's marker step had reached one marker after 41 passes (2 h 32 min) when its session ended,
and its state was lost. The lasting markers were M3 spacing and shorts against the supply
straps at x 174 um, y 33 um, in a cluster of repair buffers and clock leaves south of
``u_bank2``. The route stage of S21 had routed every net of the same placement, less the ten
slew buffers, to no marker in an hour, so the step's first retry now destroys the wire of every
signal net and routes them all again on the global route's guides; clock nets keep their wires
unless a marker names them (commit d692008). On the slew route with its 538 markers:

.. code-block:: text

   markers_in           538
   retry 1              17088 nets rerouted, 0 markers left
   router_markers       0
   antenna_violations   0
   unrouted_nets        0
   output   setup_wns 20.5 hold_wns 10.8 slew_pins 5
   kept: output

Markers were 9,199 and 1,556 in its first two passes and 73, 46, 28, 25, 10, 10, 1 and 0 in its
last eight; detailed
routing took 1 h 4 min (``DRT-0267``). The ten buffers mended the ten nets of S22, but the full
route moved five other pins over the 150 ps limit, and the swaps mended none of them:

.. list-table:: Pins over the slew limit after the full route (slow corner)
   :header-rows: 1
   :widths: 30 45 25

   * - Pin
     - Net
     - Slew at SS
   * - ``slew_buffer_10/A``
     - ``net3384``: ``wire3602`` (BUFx12f) to the slew buffer, which legalization moved 34 um
       east off ``u_bank3`` (79 um of wire)
     - 156.2 ps
   * - ``wire6899/A``, ``u_bank3/scan_out[1]``
     - ``net342``: ``u_bank3`` output at x 213 um to a repair buffer at x 280 um; 137.4 ps in
       round 1
     - 153.9 and 150.3 ps
   * - ``wire6898/A``
     - ``net343``: ``u_bank3/scan_out[2]``, beside the one above; 149.8 ps in round 1
     - 150.3 ps
   * - ``_07476_/B``
     - ``_00551_``: ``u_decode.u_upd_port.spare_data[123]`` (SDFHx1, QN) to a NAND2 31 um
       south; 149.9 ps in round 1
     - 150.0 ps

The figures are from ``build/ot_top/reports/eco_slew_markers_electrical.rpt`` and from a probe
of round 1's database with the limit lowered to 130 ps (322 pins on 131 nets over it: 39
driven by partition outputs, 32 by AO222x2 gates, 31 by SDFHx1 flops).

3. Sign-Off of That Layout
==========================

``make signoff-ot_top SIGNOFF_FLAGS=--record SIGNOFF_JOBS_ot_top=10``::

    SIGNOFF FAIL ot_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``electrical`` failed on the five pins above in both modes at SS; every other check passed,
``levels`` included: setup +21.0 ps at SS, hold +10.8 ps, port skew 40.7 ps at FF (28.7 ps at
SS), clock slew 27.6 ps at TT, static IR drop 1.20% (VDD) and 1.03% (VSS), no DRC violation on
the 156 windows read, mutants as in S22. The ECO top on the same layout (``signoff run
signoff/ot_top_eco.toml -j 3 --record``) gave SIGNOFF FAIL, 29 passed, failing ``electrical``
on the same five pins. Both runs' figures in ``runs/signoff.csv`` were replaced by those of
section 5.

4. Slew Step with a Margin and a Full Route
===========================================

The full route moves other nets' slews by up to 16.5 ps (``net342`` above), so the slew step
was changed (commit dd5cd7e, ``flow/top/slew.tcl``):

* it chooses every net with a pin over the limit less 20 ps (130 ps, read from the SDC's
  ``set_max_transition``; the limit is set back and checked before the result is judged);
* a weak driver (a partition pin, a flop, a gate, a buffer below BUFx4f) gets its first buffer
  within 12 um, a strong one half way to its far loads, and further buffers follow every 45 um
  while more than 45 um is left, three at most;
* every signal net is routed again on the global route's guides, as in the marker step above,
  in place of the new buffers' nets alone.

Run in a scratch folder on round 1's database (committed scripts, 12 threads) and installed
with its stamp, it chose 322 pins on 131 nets, left one clock net as it was (``net3352``,
warned) and put 148 buffers on 130 nets (18 of them with two). The route of 17,180 nets took
2 h 1 min of detailed routing, sharing the cores with the sign-off runs of section 3; markers
by report were 301 (pass 5), 103, 14, 3, 1, 1, then 0. Its result, from
``build/ot_top/reports/eco_slew.rpt``:

.. code-block:: text

   input    setup_wns 21.0 hold_wns 11.1 slew_pins 18
   chosen   slew over 130.0 ps: 322 pins
   buffers_added        148
   nets_rerouted        17180
   router_markers       0
   output   setup_wns 18.6 hold_wns 3.4 slew_pins 3
   kept: output

The three pins are the inputs of slew buffers 142, 144 and 145 (193.9, 187.3 and 151.0 ps). Their
nets (``net3424``, ``net3384``, ``net3379``) run from BUFx12f repair buffers at x 210 um, in
the channel between ``u_bank2`` and ``u_bank3``, to loads at x 283 um, east of ``u_bank3``.
The straight line to the loads crosses ``u_bank3`` (x 213.8 to 278.0 um), and its half-way
point lies inside it. Legalization moved each buffer to the partition's east edge, so the
driver's part is routed round the partition's south end: about 130 um of wire where the line
counts 80. The threshold swaps took the BUFx12f drivers to LVT, then two of them to SLVT, and
left two pins over the limit (``slew_buffer_142/A``, ``slew_buffer_144/A``). The step's hold
figure, +3.4 ps at the fast corner (from +11.1 ps), is on a scan path:
``u_decode.u_snp_port.spare_valid`` QN to the SI pin of ``out_data[26]`` beside it. Sign-off
and flat timing read the same path and figure (section 5). Why the full route took 7.7 ps
from it was not traced.

``make gds-ot_top final-views-ot_top scan-shift-ot_top`` then took the step from its stamp::

    PASS scan_shift ot_top: 24 chains, 14783 flops, each shifted 200 bits through with its inversions

5. Sign-Off and Own Checks of the Final Layout
==============================================

``make signoff-ot_top SIGNOFF_FLAGS=--record SIGNOFF_JOBS_ot_top=10``::

    SIGNOFF FAIL ot_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``electrical`` failed on the two pins of section 4, in both modes at every corner (at SS
``slew_buffer_142/A`` 186.6 ps and ``slew_buffer_144/A`` 180.7 ps; at FF 180.5 and 175.2 ps:
the wire sets their slew). Every other check passed:

* setup +21.2 ps at SS (``u_decode.u_snp_port.out_data[33]`` to its clock gate's enable);
  hold +3.4 ps at FF and +13.0 ps at SS, on the scan path of section 4;
* port skew 31.2 ps at SS, 36.0 ps at TT, 42.5 ps at FF (limit 62.5 ps); clock slew 27.5 ps at
  TT (limit 60 ps);
* static IR drop 1.20% (VDD) and 1.03% (VSS) at the bump feed points;
* no DRC violation on the 156 windows read; LVS traced; placement legal;
* mutants 26 of 30 (86.7%, survivors 4, 5, 7, 17) and controls 19 of 20, as in S22;
* ``levels``: both partitions' reports say PASS.

The figures were written to ``runs/signoff.csv`` (cell area 2,544.0 um2). The ECO top on the
same layout (``signoff run signoff/ot_top_eco.toml -j 3 --record``, after the ECO top's
database, GDS, scan shift and bench description were made by the commands of their make
recipes, as in S22)

gave:

.. code-block:: text

   SIGNOFF FAIL ot_top-eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

on the same two pins, with the same setup and hold figures, ``frozen`` and ``levels`` passing
(``ot_order_eco``'s report says PASS), and mutants 26 of 30 (survivors 4, 5, 7, 17) and 19 of
20 controls. Its figures were written to ``runs/signoff.csv``.

Flat timing (commands of ``make flat-timing`` and ``flat-timing-eco``) passes in both modes at
every corner, and ``make layout-check`` passes at every level (16,834 cells at the top, SLVT
1.9%, channels 11.02 um):

.. list-table:: Flat timing, S23 (``build/flat_timing``, ``build/eco/flat_timing``)
   :header-rows: 1
   :widths: 30 35 35

   * - Mode and corner
     - Base
     - ECO
   * - func, slow: setup / hold
     - +9.3 / +13.0 ps
     - +8.7 / +13.0 ps
   * - func, typical: hold
     - +8.4 ps
     - +8.4 ps
   * - func, fast: hold
     - +3.4 ps
     - +3.4 ps
   * - shift, slow / fast: hold
     - +44.8 / +10.7 ps
     - +44.8 / +10.3 ps

.. figure:: images/ot_top_final_s23.png
   :width: 100%

   The top's final database of S23: partitions grey, the top's cells by module, keep-out red.

6. What Failed or Went Unchecked
================================

* Neither top is signed off. Both fail ``electrical`` on two pins, on nets that the slew
  step buffers on the straight line across ``u_bank3``. The next step is to set a slew
  buffer along the net's routed path (its wire or its global route guide), or at the
  partition's edge on the driver's side, and to check each buffer's move in legalization.
  With a full route, the step takes about an hour of detailed routing on free cores (1 h 4 min
  in section 2).
* The full route lowered the top's fast-corner hold from +11.1 to +3.4 ps on one scan path;
  the cause was not traced. The partitions' hold inside the top was not read apart from flat
  timing.
* The marker step (``flow/top/slew_markers.tcl``) is now reached only when the slew step's own
  full route leaves markers; it was not run on the final flow.
* Weaknesses carried from S22: the top's survivor 7 has no proof; both partitions meet the
  mutant release bar with no margin; the flush-order test does not check that the flush waits
  while responses are held; the top's clock-tree stage does not repeat from equal inputs; the
  clean ``make signoff`` was not run; why ``make signoff-eco-ot_top`` started partition stages
  in S22 was not traced.

7. Continuous Integration
=========================

``.ci/run`` passed on a clean clone of dd5cd7e with an empty home folder, in about 37 minutes.
The later commits change run records, the README and ``runs/signoff.csv`` only, which
``make ci`` does not read.
