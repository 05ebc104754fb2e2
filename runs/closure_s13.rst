==================================================
Run Record: S13, Top Clock Tree and the ECO Layout
==================================================

1. Setting
==========

Run S13 rebuilds the top from its tree stage on the S12 partitions, which were not changed, and
lays out the ECO revision of the ordering partition on the S12 base. Thread counts are the
pinned ones (top 12, ECO stage 4). The top's scan, placement and synthesis are S12's.

2. Top Clock Tree
=================

2.1 Cause
---------

At S12's global route the g_stage ``spare_clk`` registers were clocked up to 165 ps after the
mean, and shift links into them missed hold by 62.6 ps before repair. The worst path of S12 and
of the first S13 attempt is the same: a link from ``u_dispatch.rel_armed`` (clocked at 491.5 ps)
to the scan input of ``g_stage[2].u_stage.u_stage.spare_data[181]``, whose clock passes a leaf
repeater, the clock gate and four delay buffers that the tree stage's trim had added.

Two causes were found. First, the leaf repeaters went in after the trim, so the trim never saw
the 50 to 60 ps that a repeater adds ahead of a clock gate. Second, and larger, the trim balanced
the registers on placement estimates, and some clock nets of the top run much longer once
routed, since the partitions block M1 to M6 and the clock routes on M4 to M7. The same capture
path timed at the tree stage's estimate and on a global route of the same database reads as
below (slow corner, from a session on the tree database).

.. list-table:: Capture clock of spare_data[181], estimate against global route
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage output
     - Cap, estimate (fF)
     - Cap, route (fF)
     - Delay, estimate (ps)
     - Delay, route (ps)
   * - ``clkbuf_1_0_1_clk``
     - 23.0
     - 41.0
     - 48.4
     - 50.6
   * - ``delaybuf_4_clk``
     - 8.2
     - 17.1
     - 47.2
     - 98.1
   * - ``clkbuf_leaf_5_clk``
     - 10.7
     - 18.4
     - 50.8
     - 71.3
   * - Register clock pin
     -
     -
     - 597.9
     - 714.8

No single wire resistance and capacitance fits all the nets. ``make clock-estimate-fit``
(``scripts/clock_estimate_fit.tcl``) times every register clock pin on 16 estimates and on a
global route of the tree database. Its best pair (the shared resistance, twice the shared
capacitance) is still 26.8 ps (rms, mean removed) from the route, and the value in use until S12
32.2 ps. Three lines of its output are below.

.. code-block:: text

   resistance capacitance registers  mean_err      rms  rms_centred max_route   max_est
   0.0193     0.12       2670    -137.7    142.3         35.6     674.8     540.5
   0.0531     0.12       2670     -75.9     82.4         32.2     674.8     606.0
   0.0193     0.24       2670     -37.1     45.7         26.8     674.8     637.0

2.2 Fix
-------

* The leaf repeaters go in ahead of the trim (``flow/backend/partition_clock.tcl``).
* The tree stage's trim and the port-register balancing read arrivals on a global route, made
  again for the changed nets after each edit. That route makes no congestion passes, since ahead
  of the repair ``scan_en`` still reaches 2,731 pins and the stock 50 passes had not ended after
  20 minutes (that attempt was stopped).
* The tree stage's repair uses the best estimate of the fit.
* The global-route stage trims the tree again on its own route, with congestion passes, in a
  session of its own (``flow/top/grt_trim.tcl``). Late registers lose delay buffers, the tree
  stage's included, and early leaves gain them, toward the median so that the mean stays where
  the partitions' clock pins were balanced. In the stage's own session the repair after the trim
  stopped on EST-0104, with or without a full route between them.
* The global-route stage repairs hold as well, which it could not do before the trim (1,144
  endpoints and 129 ps in an earlier run had not ended after 50 minutes).

2.3 Result
----------

The tree stage ran twice with the same result, and the trim of the global-route stage twice with
the same result. The figures are below (slow corner, register clock arrivals, and worst slack on
the stage's own parasitics).

.. list-table:: Top clock and timing by stage
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - Stage
     - Register clock (ps)
     - Setup (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - S12 global route
     - 501 to 656
     - -12.2
     - -76.0
     -
   * - S13 first attempt, global route (trim on estimates, repeaters first)
     - 522 to 659
     - -24.9
     - -87.8
     - -56.7
   * - S13 tree stage, after the trim on a route
     - 500.3 to 536.8
     -
     -
     -
   * - S13 tree stage, end (estimate)
     - 532.7 to 597.5
     - +1.6
     - +0.9
     - -0.3
   * - S13 global route, before the second trim
     - 509.9 to 596.6
     - -25.8
     - -46.5
     - -38.3
   * - S13 global route, after the second trim
     - 547.5 to 616.9
     - -51.3
     - -12.4
     - -27.2
   * - S13 global route, end of stage
     - 548.3 to 612.5
     - -21.8
     - +9.4
     - +1.5

The tree stage added 418 delay buffers at leaves (654 in the first attempt), and the second trim
removed 21 and added 144. The global-route stage ended with 15,823 cells and no overflow.

The setup misses at the end of the global-route stage are clock-gate enable checks. The worst
(-21.8 ps) runs from ``u_decode.u_snp_port.out_data[33]``, clocked at 609.4 ps behind its gate
and three delay buffers, to that gate's enable, clocked at 401.3 ps. Raising a gated branch with
delay buffers after its gate makes this check harder, and delay ahead of the gate would not.
The trim does not yet make that choice.

3. Top Detailed Route and Repair
================================

The top was routed in 44 minutes at 12 threads, with no marker. Extracted, before repair, it
missed setup by 33.3 ps on one endpoint (``upd_attr[0]`` into ``u_decode.drop_update``, a port
path that the tree stage's hold repair had padded with nine hold buffers) and hold by 3.2 ps at
the fast corner on one endpoint, and 237 pins were over the slew limit (S12: setup -10.7 ps, hold
-87.2 ps at SS and -59.8 ps at FF).

The repair loop (``flow/top/eco_loop.sh``) ran its rounds as listed below, each in a session of
its own at 12 threads. Each line gives the round's input as the round measured it.

.. code-block:: text

   round 1 setup_wns -25.2 hold_wns -3.2 slew_pins 237 cap_pins 0 score -265.4
   round 1  cells_changed        1051
   round 1  nets_rerouted        14405
   round 2 setup_wns -44.2 hold_wns 10.1 slew_pins 43 cap_pins 0 score -87.2
   round 2  cells_changed        241
   round 2  nets_rerouted        7288
   round 3 setup_wns 12.0 hold_wns 8.8 slew_pins 10 cap_pins 0 score -10.0

Round 1 buffered 716 nets longer than 70 um with 760 buffers and added 287 hold buffers. Three
of its new buffers sit on the long path into the enable of the clock gate
``u_decode.u_snp_port.u_spare_gate``, and that check (launched from
``u_decode.u_snp_port.out_data[33]`` behind its own gate and three delay buffers) was then the
worst at -44.2 ps. Round 2's repair met it. Both rounds routed to no marker, and each round's
reroute took about 35 to 45 minutes.

The loop was started with its default of three rounds and was stopped once round 3 had measured
its input, to keep to the session. Its database was then kept by the loop's own rule (the best
score measured), which is what ``ECO_ROUNDS=2`` gives, since round 3 would then only measure.
The kept database is round 2's. A third round would have repaired the last 10 slew pins.

4. Top Sign-off and Flat Timing
===============================

The top's final database (17,103 cells) was judged with
``make signoff-ot_top SIGNOFF_FLAGS=--record``, twice. The first run failed only on its pending
rows: the rows for ``slack`` and ``clocks`` found nothing left to fail ("nothing fails under the
pending row ot_top:slack: remove the row"). Both rows were removed, and the electrical row was
written again with the S13 figures. The verdict and figures of the second run are in section 7.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 10 pins over; worst wire7433/A 0.1751 ns (at most 0.15),
         _10679_/B 0.1607 ns (at most 0.15)
   PASS  clocks       (port skew and clock slew, after the pending row was removed)
   PASS  drc          3 of 3 items passed, 740 s
   figures: setup_slack_ns=0.011902 hold_slack_ns=0.008798 timed_endpoints=13706

Flat timing (``make flat-timing``) on the S12 partitions and the S13 top is listed below.

.. list-table:: Flat timing, S13
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Failing endpoints
   * - func
     - slow
     - +11.6
     - +11.7
     - none
   * - func
     - typical
     - +196.4
     - -1.1
     - 1 (``snp_addr[28]`` into ``u_decode.u_snp_port.spare_data[37]``)
   * - func
     - fast
     - +288.1
     - -7.1
     - 53 (inputs into the spare registers of ``u_decode.u_upd_port`` and ``u_snp_port``)
   * - shift
     - slow, typical, fast
     - met
     - +38.2, +16.6, +5.1
     - none

The setup miss of S11 (``u_reset.rst_core`` into the banks' reset registers) is gone, since each
partition has its own reset register. The hold misses are on input ports. Flat timing takes the
port reference from the mean clock arrival over all registers, the partitions' included, which is
268.9 ps at the fast corner against the top registers' own mean of 311.8 ps, and the spare registers are
clocked at 353.7 ps. The partitions' clock pins were balanced to the top at the slow corner only,
so at the fast corner the partitions' registers come earlier than the top's. The top's own
sign-off, which reads the partitions as timing views, meets hold on the same paths. The misses
stay in ``tb/pending`` with this cause. The fix is to balance the partition pins so that the
mean holds at the fast corner too, or to hold the top's port registers to the flat mean, and it
was not tried.

The layout check passed at every level (top: channels 11.02 um, SLVT 1.7%, keep-out clear).
Scan shift passed at the top (24 chains, 14,782 flops).

5. ECO Layout of the Ordering Partition
=======================================

The landed RTL patch of S12 put the skip term into the state term of each entry's search. The
ECO stage's cone copy then needed 1,230 cells against the limit of 250, because synthesis mapped
every entry afresh and no net of the new match logic equalled a base net. The patch now adds the
term in a module of its own after the entries' line compare (ECO Revision, section 3), whose
synthesis adds 198 cells (four an entry and a decode). The ECO bench passed again on the
reshaped patch (12 of 12 runs and the workload trace), every faulty variant was caught with its
required messages (``make eco-bench-bad``), and the base bench on the ECO RTL failed the same 7
runs for the same reason (``make eco-bench-base``).

The cone copy (``flow/eco/patch.py``) first added 254 cells, since it copied each entry's line
compare gate when it redrove the base's match net. It now keeps a redriven gate's logic on a net
of its own, and the copy adds 206 cells and removes none. Its report reads as below.

.. code-block:: text

   endpoints compared   8870
   endpoints changed    1427
   registers added      0
   base nets redriven   57
   cells added          206
   cells removed        0

The electrical repair of the new nets added 9 buffers, so 215 cells were added and none moved,
against the limit of 250. The partial reroute of the 3,284 nets around the patch stopped twice
on DRT-1231, each time in the router's second pass, at a scan input of an untouched flop
(``u_cq/g_row[17].u_row/dep[38]``, then ``u_cq/blocked[35]``), after about 75 minutes at 4
threads each. The stage was then set to route every net again, as the base's repair of this
partition does. That route ran beside the top's runs at 4 threads and had reached its tenth
pass with 21 markers after about two hours and forty minutes, when the session's runs ended. The ECO
revision therefore has no final database, timing, sign-off, views or ECO top in S13.

6. Verdicts
===========

The second top run gave the verdict below. Its clocks check reads port skew of 48.6 ps at SS
(limit 62.5 ps, no port register over), 36.8 ps at TT and 35.7 ps at FF, and 29.1 ps of clock
slew at TT (limit 60 ps). Static IR drop is 1.21% on VDD and 1.18% on VSS (limit 2%).

.. code-block:: text

   SIGNOFF OPEN ot_top (not signed off): 28 passed; open: electrical; not applicable: frozen,
   antenna, rebuilt, faults, record

7. What Failed or Went Unchecked
================================

* The top's electrical check is open on 10 slew pins at SS (worst ``wire7433/A``, 175.1 ps),
  since the third repair round was not run. The pins were not traced one by one.
* Flat timing misses hold at TT (-1.1 ps) and FF (-7.1 ps) on top input ports, for the cause in
  section 4. No fix was tried.
* The tree stage's trim still raises gated branches with delay buffers after their gate, which
  makes clock-gate enable checks harder (section 2.3).
* The SRAM clock arrival in the banks and the placement of the top's new buffers at legal sites
  only (issue items 1 and 3) were not worked on. The partitions were not rebuilt.
* The ECO layout did not finish (section 5), so ``make signoff`` was not run for either revision,
  and ``make views`` and the release were not run.
* The routed top was not run through ``make signoff`` from a clean checkout. The run was made
  stage by stage in one build folder, with the partitions from S12.
* CI (``.ci/run``) passed on a clean clone of the commit that records the top (about 27
  minutes, with an empty HOME).
