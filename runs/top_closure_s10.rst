==========================================================
Run Record: S9 and S10, Top Repair Read as Sign-off Reads
==========================================================

1. Setting
==========

Run S8 (``runs/rebuild_s8.rst``) left the top SIGNOFF OPEN on five checks: routing (one marker),
ir, slack, clocks and electrical. This record covers what was read from the S8 databases, the
changes made to the top's flow from it, run S9 (the changed post-route repair on S8's routed
top) and run S10 (the top rebuilt from its floorplan with every change). The partitions are
those of S8, copied unchanged; their sign-off results stand (SIGNOFF PASS, runs S1 and S5 figures).

Commands::

    # S9, on S8's routed top (commit a38913f)
    make -j3 gds-ot_top final-views-ot_top scan-shift-ot_top
    # S10, top from its floorplan, in a second work tree of commit 8cf9397 whose build
    # folder held copies of the S8 partitions and the top's synthesised netlist
    make -j3 gds-ot_top final-views-ot_top scan-shift-ot_top
    signoff run signoff/ot_top.toml -j 12 --out build/signoff/ot_top --record
    make -k own-checks

2. Findings on the S8 Databases
===============================

Each finding below was read from the S8 final database or from the sign-off run's own files,
and each led to one change.

.. list-table:: Findings and changes
   :header-rows: 1
   :widths: 12 50 38

   * - Check
     - Finding
     - Change
   * - slack
     - The SDC picks each port's reference register, the one nearest the mean clock arrival,
       at the moment it is read. The flow read it before the routed parasitics, so its pick
       was made on the stage's estimates: ``u_link.u_notice.spare_data[13]`` (498.5 ps at SS
       once extracted), where sign-off, which reads its parasitics first, picks
       ``g_stage[1].u_stage.u_stage.out_data[78]`` (527.7 ps, the mean). The flow's repair
       thus saw every port input 29 ps early. It reported the clock gate enable path from
       ``upd_valid`` as met at +1.8 ps and put hold buffers where sign-off did not need them.
       With the parasitics read first, a session on the S8 final database with the slow
       corner alone loaded gave sign-off's figures exactly (setup -30.68 ps, hold -13.83 ps;
       fast hold -9.91 ps); with both corners loaded, setup read -29.13 ps.
     - The top's repair reads the parasitics before the constraints (``flow/top/eco.tcl``).
       The shared final stage still reads them after, so ``final_timing.rpt`` of the top is
       not sign-off's figure (section 6)
   * - ir
     - The worst VSS drop lies along one row, ``ROW_131`` (36.45 to 36.72 um), under the banks.
       Its top rail at 36.72 um lies on the partitions' 2.16 um halo edge, and the M5 straps,
       which stop short of the halo, give that rail no via: its cells drew ground along up to
       65 um of M1 and M2 rail to the next channel. The hold buffers at the west edge sat on
       that row but were not the cause.
     - The floorplan splits a row that ends on a halo edge as well (``flow/top/floorplan.tcl``)
   * - clocks
     - The 32 port registers over the 62.5 ps limit are the gated branches of
       ``u_cpl_port`` (12 registers, 70 to 71 ps early) and ``u_rsp_merge.u_port`` (20, 65 to
       66 ps early).
     - The repair puts a BUFx2 ahead of each clock net's port registers that are more than
       50 ps early at SS
   * - electrical
     - The worst slews are at buffers that the earlier repairs put 95 to 135 um apart on nets
       between the partitions (200 to 255 ps at SS once routed), and at BUFx2 cells that the
       S8 repair put on 60 to 90 um of wire (up to 190 ps). ``repair_design`` sizes its new
       buffers without a wire estimate on a routed net.
     - The repair buffers nets longer than 70 um, and BUFx2, BUFx3 and BUFx4 are kept from
       that step. The 255 ps pin is a clock buffer input (``wire4398``); clock nets were not
       changed
   * - routing
     - The one marker lies in the 1.08 um strip that the bank's abstract leaves free along its
       west edge, where an M2 line end stood 13 nm from the obstruction. Rerouting that one net
       on the S8 database (outside the flow, 8 threads, 19 minutes) removed it.
     - Markers left after the partial route are rerouted up to twice, with a blockage over the
       gap of each marker against a partition

The repair also lets setup repair remove buffers, and takes 15 ps of hold and 10 ps of setup
margin at the top (``flow/backend.mk``), since S8's scan inputs, repaired to +5.3 ps, ended at
-13.8 ps after the reroute.

3. S9: the Changed Repair on S8's Routed Top
===========================================

S9 ran the repair of commit a38913f on S8's routed database. Four earlier starts of the new
script ended within minutes: one read the block before the database, one was stopped by hand to
pass a slack bound in the right unit, and two stopped the timer on GRT-0703 (no route segment
at a pin), once after new buffers were swapped to BUFx6f by odb and once after hold buffers were
taken out by ``remove_buffers``: the incremental global route still held the old pins. Those
steps became buffer removal inside ``repair_timing`` and small buffers kept from
``repair_design``.

.. list-table:: S9 repair (``build/ot_top/logs/eco.log``)
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Timing on the routed parasitics, constraints read after them
     - setup -25.3 ps (slow), hold -54.2 ps (slow), -38.5 ps (fast); S8 had read +3.7 ps setup
   * - Clock leaf buffers; port register delay buffers
     - 7 (22 register clock pins); 8, for 36 port registers 52 to 70 ps early
   * - ``repair_design -max_wire_length 70``
     - 175 slew violations and 519 long wires; 624 buffers, 8 sizes
   * - Setup repair
     - 9 endpoints; 22 sizes and threshold swaps, worst +10.08 ps; no buffer removed
   * - Hold repair (15 ps margin)
     - 635 endpoints; 641 buffers, worst +15.0 ps
   * - Reroute
     - 1,510 cells changed, 17,965 nets rerouted; incremental global route, overflow 0
   * - Detailed route, 12 threads
     - 44 minutes, 52 passes (13,805, 2,141, 1,465, 568, 404, 248, 226, 182, 90, 88, 55, 48,
       31, 31, 3, 3, then 1 for 36 passes); one marker, M2 spacing between ``u_bank2`` and
       ``net8125`` at (139.74, 60.08) um, in the same strip as S8's

The script then stopped on a Tcl error ("wrong # args: extra words after "else" clause in "if"
command", reported at a line after the marker loop) before it wrote its database, and the routed
result was lost. The marker loop was run afterwards on the S8 database with the router replaced
by a stub, and on that database with one net rerouted by the real router; neither reproduced the
error, whose cause was not found. The repair now writes ``eco_routed.odb`` before the marker
loop, and runs the loop as a procedure whose failure is reported with its Tcl trace
(commit 8cf9397). S9 has no final database, GDS or sign-off.

4. S10: the Top Rebuilt from its Floorplan
==========================================

S10 built the top from its floorplan with the flow of commit 8cf9397 (the split row and the
changed repair), in a second work tree whose ``build/`` held copies of the S8 partition folders
and of the top's synthesised netlist. The copies kept their stamps, so that no partition stage
ran. (A first start with the build folder given by an absolute path began to rebuild the
partitions, since each stamp holds its inputs' paths; it was stopped within a minute.) Once
done, the top's folder was moved into the main ``build/`` for sign-off.

Floorplan, grid, placement, scan and clock tree ran from 08:52 to 08:54, global route to 08:57,
detailed route to 10:05 (1 hour 5 minutes at 4 threads; markers 8,830, 2,971, 2,660, 687, 531,
375, 178, 142, 125, 125, 67, 7, 5, 4, 4, 4 and 0), the repair to 10:59, and fill, GDS, views and
scan shift to 11:02. ``ROW_131`` under the banks is now split like the rows above it, and the
supply feed points written from the new grid equal the committed ``flow/top/power_sources.toml``.

.. list-table:: S10 top, stage by stage (flow reports, slow corner unless named)
   :header-rows: 1
   :widths: 22 13 22 13 30

   * - Stage
     - Setup WNS
     - Hold WNS slow / fast
     - Cells
     - Register clock, slow, min / mean / max
   * - Clock tree (``cts_timing.rpt``)
     - -11.7 ps
     - -2.8 / -31.8 ps
     - 16,756
     - 523.3 / 542.8 / 619.9 ps
   * - Global route (``grt_timing.rpt``), overflow 0
     - +1.4 ps
     - -46.6 / -45.0 ps
     - 17,420
     - 515.5 / 570.6 / 613.2 ps
   * - Detailed route (``route_timing.rpt``), 0 markers
     - +10.0 ps
     - -53.2 / -46.2 ps
     - 17,420
     - 464.8 / 534.9 / 568.0 ps
   * - Repair, routed parasitics read first (``eco_before_timing.rpt``)
     - -25.2 ps
     - -53.2 / -32.5 ps
     - 17,420
     - as above
   * - Final database (``final_timing.rpt``), constraints read first
     - -10.7 ps
     - +3.3 / -3.8 ps
     - 19,076 (SLVT 1.9%)
     - 468.1 / 539.3 / 612.7 ps

The stage reports up to the detailed route, and the final report, read the constraints before
the parasitics, as S8's did (section 2): their setup figures for port paths are not sign-off's.

.. list-table:: S10 repair (``build/ot_top/logs/eco.log``, ``eco_checks.rpt``)
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Clock leaf buffers; port register delay buffers
     - 6 (20 register clock pins); 10, for 42 port registers 50 to 70 ps early (mean 535.0 ps)
   * - ``repair_design -max_wire_length 70``
     - 167 slew violations and 502 long wires; 605 buffers, 6 sizes
   * - Setup repair
     - 9 endpoints; 20 sizes and threshold swaps, worst +10.77 ps; no buffer removed
   * - Hold repair (15 ps margin)
     - 801 endpoints; 827 buffers, worst +15.0 ps
   * - Reroute
     - 1,681 cells changed, 470 of them moved off the partitions and closed channels before
       legalization; 17,994 nets rerouted; incremental global route of 3,171 nets, overflow 0
   * - Detailed route, 12 threads
     - 51 minutes, 15 passes (14,597, 2,522, 1,737, 804, 401, 315, 272, 131, 128, 89, 39, 35,
       35, 2, 0); no marker, so the marker reroute did not run; 0 antenna violations, 0
       unrouted nets

.. list-table:: S10 top, final checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Keep-out (``keepout.py``)
     - pass
   * - GDS
     - ``build/ot_top/final.gds``, 229 cells
   * - Scan shift
     - PASS: 24 chains, 14,777 flops, each shifted 200 bits through
   * - ``make layout-check``
     - ot_top 0 failures (614 ports on their edges, channels at most 11.07 um, keep-out, M7,
       SLVT 1.9%); ot_bank and ot_order fail on utilization only, as in S8
   * - ``make flat-timing``, func
     - slow: setup -14.1 ps (TNS -31.1, 5 endpoints), hold +3.3 ps; typical: pass (setup
       +166.9, hold +2.0 ps); fast: setup +259.2, hold -3.8 ps (TNS -8.8, 5 endpoints); no
       driver unannotated
   * - ``make flat-timing``, shift
     - pass at every corner (hold +38.2, +23.2 and +9.8 ps)

The flat setup misses, worst first: ``u_reset.rst_core`` into ``u_bank0``'s reset register
(-14.1 ps, a path that ends inside the bank and that the bank's timing view does not show to the
top), ``g_stage[3]``'s ``spare_valid`` to ``out_data[76]`` (-10.7 ps), and ``upd_attr[0]``,
``snp_attr[13]`` and ``rsp_ready`` into ``u_decode`` and ``u_rsp_merge`` (-5.6, -0.8, -0.1 ps).

The picture of the final top is ``runs/images/ot_top_final_s10.png``.

5. S10 Sign-off
===============

The first full run (``signoff run signoff/ot_top.toml -j 12 --out build/signoff/ot_top
--record``, 11:02 to 11:19) ended SIGNOFF FAIL with 24 checks passed: routing, ir and clocks
failed only because their pending rows no longer named a failure, and slack and electrical
were open. The three rows were removed and the two open rows rewritten with the S10 figures.

.. list-table:: ot_top sign-off, S8 against S10
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - S8
     - S10
   * - routing
     - 1 M2 spacing marker beside ``u_bank2``
     - pass, no marker
   * - ir
     - VSS 3.27% against 2%
     - pass: VDD 1.25%, VSS 1.23%
   * - clocks
     - port skew 71.0 ps at SS against 62.5 (32 port registers)
     - pass: 50.1 ps at SS, 34.7 ps at TT, no port register over
   * - slack
     - setup -30.7 ps (7 endpoints); hold -13.8 ps (SS), -9.9 ps (FF)
     - setup -10.7 ps (SS, 1 endpoint); hold -3.8 ps (FF, 5 endpoints); SS and TT hold met
   * - electrical
     - 82 pins over 150 ps at SS, worst 255 ps
     - 30 pins over 150 ps at SS (14 at TT and FF), worst 216.6 ps

Causes of the open items, as read from the sign-off reports and the S10 databases:

- setup: ``g_stage[3].u_stage.u_stage.spare_valid`` drives a select net through a hold buffer
  that the repair added (``hold9041``, 48 ps; it is not in the routed database before the
  repair) and a chain of 20 load buffers. The repair's setup step left every endpoint at
  +10.77 ps or better, and its hold step inserts no buffer that breaks setup (it runs without
  ``-allow_setup_violations``), so the path lost at least 10.7 ps in the reroute; its slack
  before the reroute was not written out.
- hold: the five scan inputs are on ``g_stage[3]`` registers behind ``clock_leaf_repeater_2``,
  a clock buffer that the repair adds. Its new net has no parasitics while the repair times it,
  so the hold repair saw those registers' clock earlier than it arrives once routed.
- slew: most pins are inputs of the repair's own buffers on nets over 70 um, whose nets before
  them still span 84 to 98 um once placed; the repair moved 470 new cells off the partitions
  before legalization (which of these moved was not traced). The second worst pin is on a clock
  net of 134 um, which the repair does not buffer.

The second full run, with those rows (same command and folder, 11:35 to 11:55), ended
**SIGNOFF OPEN ot_top (not signed off): 27 passed; open: slack, electrical**; frozen, antenna,
rebuilt, faults and record were not applicable. Both open checks failed with the figures above,
under their rows in ``tb/pending``. Figures written to ``runs/signoff.csv``: setup -0.010659 ns,
hold -0.003766 ns, power 73.07 mW, cell area 2,662.9 um2, wire length 350,585 um.

6. Not Run, and Open
====================

- No post-route ECO on the S10 database was run for the last setup endpoint, the five hold
  endpoints and the 30 slew pins. The causes above point at the repair itself: its new clock
  nets are timed with no wire, its long-net buffers may be moved off the partitions after they
  are placed, and its reroute took at least 10.7 ps from a setup path that it had met.
- The flat setup miss from ``u_reset.rst_core`` into ``u_bank0`` ends inside the bank; the bank's
  timing view does not show that path to the top, and it was not traced further.
- ``make signoff`` as one command was not run; its parts were run one by one as listed in
  section 1. The partitions were not rebuilt in this session.
- S9 has no final database: its routed result was lost to the Tcl error of section 3, whose
  cause was not found.
