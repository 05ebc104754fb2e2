==================================================================================
Run Record: S26, Slew Choice for Nets With No Later Remedy; Top Stopped in Repair
==================================================================================

1. Setting
==========

The clean ``make signoff`` from a clean checkout of commit 3c4a3b5 failed on one item of each
top that no pending row covers, the ``electrical`` check's slew at SS in both modes:

.. code-block:: text

   ot_top:electrical:slew/func/SS:      1 pins over; worst u_order/evt_line[61] 0.1546 ns (at most 0.15)
   ot_top-eco:electrical:slew/func/SS:  1 pins over; worst u_order/evt_line[61] 0.1547 ns (at most 0.15)

(the ``shift`` items read the same). Run S26 is the
flow change that answers this, commit 5027f21, and a rebuild of every level from an empty build
folder on a new machine with it, at the pinned thread counts (``ot_bank`` 6, ``ot_order`` 8,
``ot_top`` 12, ECO stage 6, the ECO stage at lower priority than the top). It started at
14:23 UTC. The session stopped before the top reached the slew step, so the change has not
yet been run on a final top (section 5).

2. Cause
========

On this run's routed top (``build/ot_top/route.odb``), the net at ``u_order/evt_line[61]``,
``evt_line\[7\]``, has two pins: the output ``u_bank3/evt_line[7]`` and the input
``u_order/evt_line[61]``, with no top cell between (read with ``openroad`` on the database).
Read on the route stage's parasitics at SS, as the slew step reads its input, the pin is at
126.0 ps, and its neighbours ``evt_line[62]`` and ``evt_line[60]`` at 126.5 and 108.9 ps.

At commit 3c4a3b5 the slew step chose only nets with a pin over 130 ps (the limit less its
20 ps margin), routed every signal net again, and left the pins over the limit after that route
to the threshold swaps (``flow/top/swap.tcl``). The swaps lower the threshold of a net's driver
and skip partition pins and registers; a pin driven by a partition output that the route takes
over the limit therefore has no remedy after the slew step. That matches the failure: a pin
that reads about 126 ps before the step's route is not chosen, and it ended at 154.6 ps.

3. Change (commit 5027f21)
==========================

* ``flow/top/slew.tcl``: nets whose driver has no lower threshold of the same footprint, a
  partition pin, a register (registers are RVT by the architecture) or an SLVT cell, are
  chosen at 110 ps, a margin of 40 ps; other nets stay at 130 ps. Ports and unconnected pins
  in the slew report are skipped.
* ``flow/top/swap.tcl``: the drivers of pins over 145 ps (a guard of 5 ps under the limit)
  take the next lower threshold, where pins over 150 ps did, since the sign-off command
  extracts the final database again and the ECO top reads the same wires with the ECO
  partition's pin loads (154.6 against 154.7 ps above). A result is kept when it has fewer
  pins over the limit, or as many and fewer over the guard, and no new timing miss. Clock nets
  are left to the slew step, so that clock buffers stay RVT.
* ``flow/top/probe_slew.py`` (new): writes a probe of the slew step that stops after its
  incremental global route (section 5).

Neither limit nor check is changed. The locked slew limit of the top stays 150 ps.

The changed parts were run before the top reached them, on ``ot_bank``'s clock-tree database
with a test copy of its SDC that sets a design slew limit of 90 ps (placement parasitics): the
choice found 1,760 pins more with such drivers (1,711 of them ``SDFHx1`` registers) and
stopped on ``FLW-0091`` at the port ``scan_in[2]`` until ports were skipped; the swaps ran two
passes, swapped 869 cells and kept their input because hold went negative, as the step's rule
asks.

4. Levels Built
===============

.. list-table:: Levels, S26
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - ``ot_bank``
     - ``ot_order``
     - ``ot_top``
   * - Layout (make, wall, UTC)
     - 14:23 to 15:20
     - 14:23 to 17:08
     - from 17:09 (synthesis at 14:23); route stage 17:28 to 18:35; repair round 1 from 18:36, stopped
   * - Cells
     - 10,005, SLVT 0.9%
     - 22,100, SLVT 1.0%
     - 15,749 at the route stage
   * - Timing, setup at SS / hold at FF
     - +0.5 / +8.1 ps (``final_timing.rpt``)
     - +6.5 / +5.1 ps (``final_timing.rpt``)
     - global route -4.6 / -1.4 ps, overflow 0; routed -9.8 / -2.9 ps, 298 pins over the slew
       limit (``route_timing.rpt``, ``route_electrical.rpt``)
   * - Scan shift
     - 4 chains, 1,951 flops, clean
     - 4 chains, 4,249 flops, clean
     - not reached
   * - Sign-off
     - ``make signoff-ot_bank JOBS=2 SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 28 passed, setup
       +4.944 ps, hold +8.143 ps (the S25 figures; ``runs/signoff.csv`` unchanged)
     - not run (queued behind the ECO stage)
     - not reached

Both partitions repeat their S25 layouts. The top's detailed route took 1 h 04 min to no
marker in eight passes (8,300, 2,246, 1,721, 233, 92, 32, 32, 0). The ECO ordering partition's
layout stage (``make eco-layout-ot_order``) was in its reroute at the stop.

.. figure:: images/ot_top_route_s26.png

   The top's routed database before repair, S26 (``picture.tcl`` with ``STAGE=route``).

5. Probe of the New Choice
==========================

``flow/top/probe_slew.py`` writes the slew step up to its incremental global route; the run
then estimates every net's parasitics from the global route. It was run at 2 and 3 threads on
the top's routed database, the input of repair round 1 and not of the slew step, with the new
choice and with the old one (``--fixed-margin 20``):

.. list-table:: Slew step probe on ``route.odb``, S26
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Choice of commit 5027f21
     - Choice of commit 3c4a3b5
   * - Pins over the limit at the input
     - 298
     - 298
   * - Pins chosen over 130 ps / more over 110 ps with a fixed driver
     - 657 / 321
     - 657 / 0
   * - Clock nets chosen
     - 0
     - 0
   * - Buffers set, global route overflow
     - 662, 0
     - 524, 0
   * - Pins over the limit at the global-route estimate
     - 0
     - 0
   * - Setup at SS / hold at the global-route estimate
     - +18.3 / -82.4 ps
     - +13.0 / -82.4 ps

The hold figure is the same in both, at the same five endpoints (the partitions' ``scan_in``
pins), and comes from the estimate of the clock nets, which the real step reads from their
extracted wires, so it is no reading of the layout. The probe shows that the new choice runs
on a routed top, adds 138 buffers on this input and leaves the global route without overflow.
It does not show the result of the step's detailed route, which is what the sign-off reads.

6. What Failed or Went Unchecked
================================

* Neither top is laid out to its final database with commit 5027f21, and neither top's sign-off
  run was made: the top reached repair round 1 at 18:36 UTC, and the slew step, its route,
  the final stage and both sign-off runs need more than the session had left. The tops remain
  not signed off; the miss stands at 154.6 ps (base) and 154.7 ps (ECO) at SS from the
  run at commit 3c4a3b5 until a final top with this change is judged.
* The slew step's new choice and the swaps' guard have run only as in sections 3 and 5; the
  slew step has not run with its detailed route on a top since the change, so the number of
  pins that its route leaves over the limit is not known.
* ``ot_order``'s and the ECO ``ot_order``'s sign-off runs were not made in S26, and the ECO
  stage did not finish; their last passes are S25's.
* The ECO top, flat timing of both revisions, the layout checks and the hand-off views were not
  run.
* Carried from S25: the top's clock-tree stage does not repeat from equal inputs; the top's
  survivor 7 has no proof; both partitions meet the mutant release bar with no margin; the
  flush-order test does not check that the flush waits while responses are held; why
  ``make signoff-eco-ot_top`` started partition stages in S22 was not traced; the locked
  ``cells`` limits of the levels are about twice the measured sizes.
