=================
Carrizozo-OT Runs
=================

1. Run Table
============

Every flow run that decided something is listed below, failed ones too. Timing is at the slow
corner (SS, 0.63 V, 100 C) in functional mode with 5% OCV and 40 ps setup uncertainty. Placement
runs use ideal clocks and placement parasitics, so their slack is an estimate of the routed one.
Area is the standard-cell area without taps and macros. The record column names the run record.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 10 14 10 11 8 8 8 10 15

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - ot_bank
     - detailed placement
     - -324.1
     - -33,026
     - not read
     - not run
     - not run
     - 1,266.3
     - partition_placement
   * - P1
     - ot_order
     - detailed placement
     - -145.3
     - -10,809
     - not read
     - not run
     - not run
     - 2,667.8
     - partition_placement
   * - P2
     - ot_bank
     - detailed placement
     - -157.8
     - -10,589
     - not read
     - not run
     - not run
     - 1,270.7
     - partition_placement
   * - P2
     - ot_order
     - detailed placement
     - -4.8
     - -12.7
     - not read
     - not run
     - not run
     - 2,652.9
     - partition_placement
   * - P3
     - ot_bank
     - detailed placement
     - -109.4
     - -6,816
     - +34.7
     - not run
     - not run
     - 1,304.8
     - partition_placement
   * - P3
     - ot_order
     - detailed placement
     - +0.5
     - 0
     - +18.4
     - not run
     - not run
     - 2,679.2
     - partition_placement
   * - P4
     - ot_bank
     - detailed placement
     - -109.4
     - -6,832
     - +34.7
     - not run
     - not run
     - 1,317.8
     - partition_placement
   * - P4
     - ot_order
     - detailed placement
     - -4.9
     - -11.1
     - +18.4
     - not run
     - not run
     - 2,783.5
     - partition_placement
   * - P5
     - ot_order
     - detailed placement
     - +9.3
     - 0
     - +18.2
     - not run
     - not run
     - 2,783.3
     - partition_placement
   * - P6
     - ot_bank
     - detailed placement
     - -57.2
     - -2,833
     - +49.0
     - not run
     - not run
     - 1,294.5
     - partition_placement
   * - P7
     - ot_bank
     - detailed placement
     - 0 (+13.0)
     - 0
     - +18.7
     - not run
     - not run
     - 1,284.6
     - partition_placement
   * - P8
     - ot_order
     - detailed placement
     - 0 (+6.5)
     - 0
     - +18.3
     - not run
     - not run
     - 3,086.2
     - partition_placement
   * - T7
     - ot_top
     - detailed placement
     - +213.2
     - 0
     - -20.9
     - not run
     - not run
     - 1,692
     - top_placement
   * - T8
     - ot_top
     - detailed placement
     - +212.6
     - 0
     - -20.9
     - not run
     - not run
     - 1,689.3
     - top_placement
   * - B1
     - ot_order
     - detailed route, GDS
     - -19.5
     - -268.7
     - +10.9
     - 0
     - 0
     - not read
     - backend_first
   * - G1
     - ot_bank
     - global route
     - -69.3
     - -837.0
     - +10.1
     - 0
     - not run
     - not read
     - bank_queue_gates
   * - G2
     - ot_bank
     - global route
     - -3.4
     - -23.7
     - +5.3
     - 0
     - not run
     - not read
     - bank_queue_gates
   * - R1
     - ot_bank
     - final, GDS
     - +5.1
     - 0
     - +2.3
     - 0
     - 0
     - not read
     - bank_route
   * - S1
     - ot_bank
     - sign-off, SIGNOFF PASS
     - +6.0
     - 0
     - +2.4
     - 0
     - 0
     - 1,532.9
     - first_full_pass
   * - S2
     - ot_order
     - final, GDS
     - -2.0
     - -2.0
     - +5.4
     - 0
     - 0
     - not read
     - first_full_pass
   * - S3
     - ot_top
     - final, GDS, sign-off FAIL
     - -74.8
     - -99.7
     - -54.7
     - 0
     - 0
     - 2,537.2
     - first_full_pass
   * - S4
     - ot_top
     - global route (rebuilt from floorplan)
     - -45.4
     - -233.8
     - -78.4
     - 0
     - not run
     - not read
     - top_rebuild
   * - S5
     - ot_order
     - sign-off, SIGNOFF PASS (post-route repair with a 10 ps setup margin)
     - +17.3
     - 0
     - +5.5
     - 0
     - 0
     - 3,415.7
     - top_rebuild
   * - S6
     - ot_top
     - global route (rebuilt from floorplan, clock tree on a fitted estimate)
     - -75.1
     - -129.5
     - -43.6
     - 0
     - not run
     - not read
     - top_rebuild
   * - S7
     - ot_top
     - global route (pins spread on the west and north edges, channels closed through placement)
     - +4.1
     - 0
     - -37.9
     - 0
     - not run
     - not read
     - top_rebuild
   * - S8
     - ot_bank
     - sign-off, SIGNOFF PASS (rebuilt into an empty tree, same figures as S1)
     - +6.0
     - 0
     - +2.4
     - 0
     - 0
     - 1,532.9
     - rebuild_s8
   * - S8
     - ot_order
     - sign-off, SIGNOFF PASS (rebuilt into an empty tree, same figures as S5)
     - +17.3
     - 0
     - +5.5
     - 0
     - 0
     - 3,415.7
     - rebuild_s8
   * - S8
     - ot_top
     - detailed route, 0 markers (route_timing.rpt)
     - +3.7
     - 0
     - -41.9
     - 0
     - 0
     - not read
     - rebuild_s8
   * - S8
     - ot_top
     - final, GDS, sign-off FAIL (final stages run by hand from the repair's database, 1 marker)
     - -30.7
     - -86.1
     - -9.9
     - 0
     - 1
     - 2,541.9
     - rebuild_s8
   * - S9
     - ot_top
     - post-route repair on S8's route (parasitics read before the constraints); 1 marker, then a Tcl error before the database was written
     - +10.8 (repair)
     - not read
     - +15.0 (repair)
     - 0
     - 1
     - not read
     - top_closure_s10
   * - S10
     - ot_top
     - detailed route, rebuilt from floorplan with the split row, 0 markers (route_timing.rpt)
     - +10.0
     - 0
     - -46.2
     - 0
     - 0
     - not read
     - top_closure_s10
   * - S10
     - ot_top
     - repair, fill, GDS, sign-off OPEN (slack, electrical); flow ran without a hand step
     - -10.7
     - -10.7
     - -3.8
     - 0
     - 0
     - 2,662.9
     - top_closure_s10
   * - S11
     - ot_bank
     - sign-off, SIGNOFF PASS (make signoff from an empty build folder, same figures as S8)
     - +6.0
     - 0
     - +2.4
     - 0
     - 0
     - 1,532.9
     - rebuild_s11
   * - S11
     - ot_order
     - sign-off, SIGNOFF PASS (make signoff from an empty build folder, same figures as S8)
     - +17.3
     - 0
     - +5.5
     - 0
     - 0
     - 3,415.7
     - rebuild_s11
   * - S11
     - ot_top
     - detailed route, 1 marker (route_timing.rpt)
     - -27.9
     - -94.0
     - -50.8
     - 0
     - 1
     - not read
     - rebuild_s11
   * - S11
     - ot_top
     - repair, fill, GDS, sign-off FAIL (clocks; open slack, electrical); make signoff from an empty build folder
     - +5.4
     - 0
     - -11.1
     - 0
     - 0
     - 2,652.5
     - rebuild_s11
   * - S12
     - ot_bank
     - sign-off, SIGNOFF PASS on 28 checks (restitched chains, 30 ps input budget, core 61.992 um wide, 53.8% utilization)
     - +4.9
     - 0
     - +8.1
     - 0
     - 0
     - 1,452.2
     - closure_s12
   * - S12
     - ot_order
     - repair (full reroute), fill, GDS, views, scan shift; 51.7% utilization; sign-off SIGNOFF PASS on 27 checks
     - +11.3
     - 0
     - +5.4
     - 0
     - 0
     - 3,287.9
     - closure_s12
   * - S12
     - ot_top
     - detailed route on the S12 partitions (reset registers per partition, tree-stage leaves, restitched chains, strips blocked); 41 minutes at 12 threads, 17 passes
     - -10.7
     - -10.7
     - -87.2
     - 0
     - 0
     - not read
     - closure_s12
   * - S13
     - ot_top
     - global route, tree balanced on global routes, trimmed again and hold repaired at the global-route stage; 15,823 cells
     - -21.8
     - -55.6
     - +1.5
     - 0
     - not run
     - not read
     - closure_s13
   * - S13
     - ot_top
     - detailed route, 44 minutes at 12 threads; extracted before repair
     - -33.3
     - -33.3
     - -3.2
     - 0
     - 0
     - not read
     - closure_s13
   * - S13
     - ot_top
     - repair loop, two rounds (1,051 and 241 cells changed, no marker), fill, GDS, views, scan shift; sign-off with electrical open (10 slew pins)
     - +11.9
     - 0
     - +8.8
     - 0
     - 0
     - 2,563.6
     - closure_s13
   * - S13
     - ot_order ECO
     - cone copy of the reshaped patch (215 cells added, none moved); partial reroute stopped twice on DRT-1231, full reroute unfinished at the session's end
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - closure_s13
   * - S14
     - ot_top
     - repair loop again from the S13 detailed route, partition clock pins hung in each round (three rounds, 1,058, 234 and 31 cells changed, no marker; round 2 kept), fill, GDS, views, scan shift; sign-off with electrical open (11 slew pins)
     - +10.2
     - 0
     - +8.1
     - 0
     - 0
     - 2,563.8
     - closure_s14
   * - S14
     - ot_order ECO
     - cone copy (215 cells added, none moved), full reroute at 8 threads (15 passes, no marker), fill, GDS, views, scan shift; sign-off FAIL on slack
     - -240.9
     - -32,144
     - +0.1
     - 0
     - 0
     - 3,313.7
     - closure_s14
   * - S15
     - ot_top
     - S14's repair rounds taken again by their stamps (round 2 kept), then 7 slew buffers at legal sites (907 nets rerouted, 12 passes, no marker) and one driver's threshold lowered; fill, GDS, views, scan shift; SIGNOFF PASS
     - +10.5
     - 0
     - +8.3
     - 0
     - 0
     - 2,564.6
     - closure_s15
   * - S15
     - ot_order ECO
     - cone copy (215 cells added, none moved), new cells sized (136), full reroute at 8 threads (15 passes, no marker, 3 h 7 min), 320 threshold swaps on the routed database, fill, GDS, views, scan shift; sign-off FAIL on one clock pin (60.5 ps at TT), slack open
     - -3.5
     - -3.5
     - +1.1
     - 0
     - 0
     - 3,314.3
     - closure_s15
   * - S16
     - ot_order ECO
     - cone copy (215 cells added), new cells and then 120 base cells on the term's paths sized (6 base cells moved), placement estimate -9.9 ps; full reroute with the clock nets' base wires kept, at 8 threads: 1 to 4 markers from pass 13 on, not ended after about five hours of routing; no final database
     - -9.9
     - -10.9
     - +8.6
     - 0
     - 3
     - n/a
     - closure_s16
   * - S16
     - ot_order ECO (trial)
     - as the S16 stage, with the clock nets routed again, at 6 threads outside the build tree: full reroute ended with no marker (4 h 58 min), 111 threshold swaps, fill and final database; clock pin 57.5 ps at TT by the flow's extraction; no GDS, views or sign-off
     - +0.6
     - 0
     - +0.1
     - 0
     - 0
     - n/a
     - closure_s16
   * - S17
     - ot_order ECO
     - the S16 trial's route, swaps and final database installed as the stage's outputs at its new settings (clock nets routed again, 6 threads); GDS, views, scan shift; SIGNOFF PASS (221 of 250 cells, clock pin 57.5 ps at TT)
     - +0.6
     - 0
     - +0.1
     - 0
     - 0
     - 3,314.9
     - closure_s17
   * - S17
     - ot_top
     - repair rounds and slew step taken from their last runs; swap step with the new input-path swaps (10 hold buffers to LVT); final, GDS, views, scan shift; SIGNOFF PASS; flat timing passes in both modes at every corner, base and ECO
     - +16.7
     - 0
     - +8.3
     - 0
     - 0
     - 2,564.6
     - closure_s17
   * - S17
     - ot_top ECO
     - base top's DEF with the ECO abstract, merged GDS, scan shift; SIGNOFF PASS on the S15 top and again on the S17 top
     - +16.7
     - 0
     - +8.3
     - 0
     - 0
     - 2,564.6
     - closure_s17
   * - S18
     - ot_order ECO
     - new cells spread by local density before legalization (95th percentile of the base's 2.16 um bins); full reroute ended with no marker in 1 h 36 min (S16: 4 h 58 min); threshold swaps; GDS, views, scan shift; SIGNOFF PASS (226 of 250 cells, clock pin 58.5 ps at TT)
     - +1.2
     - 0
     - +3.9
     - 0
     - 0
     - 3,315.6
     - closure_s18
   * - S18
     - ot_top ECO
     - base top's DEF (S17) with the S18 ECO abstract, merged GDS, scan shift; SIGNOFF PASS; flat timing of the ECO top passes in both modes at every corner
     - +16.7
     - 0
     - +8.3
     - 0
     - 0
     - 2,564.6
     - closure_s18
   * - S18
     - ot_bank, ot_order (clean build)
     - from an empty build folder on a clean clone of 3dcf7e0: final DEF and netlist equal to the S12 partitions' (sha256); no sign-off run yet
     - as S12
     - 0
     - as S12
     - 0
     - 0
     - as S12
     - closure_s18
   * - S18
     - ot_top (clean build)
     - clock tree differs from the build tree's in 15 cells' orientation (``optimize_mirroring``), so the global route differs (-49.7 ps setup, -6.8 ps hold at FF); detailed route with no marker in 47 min; figures extracted before the first repair round; the round's reroute had 209 markers after 14 passes, in the update port's corner, and did not end in S18
     - +6.4
     - 0
     - -3.4 (fast)
     - 0
     - 0
     - not read
     - closure_s18
   * - S19
     - ot_bank
     - rebuilt from an empty build folder on the repaired RTL (its own RTL unchanged): 10,005 cells and sign-off figures equal to S12's; SIGNOFF PASS
     - +4.9
     - 0
     - +8.1
     - 0
     - 0
     - 1,452.2
     - closure_s19
   * - S19
     - ot_order
     - repaired RTL (waiting lookup searched against the entries present at its arrival, occupancy count): 22,100 cells; detailed route 59 min, repair and full reroute 70 min, no marker; SIGNOFF PASS
     - +6.5
     - 0
     - +5.1
     - 0
     - 0
     - 3,296.6
     - closure_s19
   * - S19
     - ot_order ECO
     - first run: cone copy 302 cells, over the 250 allowed (the ECO synthesis mapped ``ot_order_track`` afresh); with the base's mapping of every unchanged module, 205 cells; full reroute not ended in S19 (5 markers after 6 passes)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - closure_s19
   * - S19
     - ot_top
     - repaired RTL: floorplan to global route (figures at global route, 16,205 cells); detailed route with no marker after 28 passes (2 h 11 min); repair rounds not ended in S19
     - -8.4
     - -16.5
     - -7.7 (fast)
     - 0
     - not run
     - not read
     - closure_s19
   * - S20
     - ot_order ECO
     - on the repaired base: 218 cells added and one base cell moved; full reroute clean after eight passes (3 h 8 min); 51 threshold swaps; SIGNOFF PASS
     - +6.0
     - 0
     - +3.5 (fast)
     - 0
     - 0
     - 3,323.8
     - closure_s20
   * - S20
     - ot_top
     - first repair round from the S19 route, twice (as in S19, then with its cells spread): stayed at 157 markers, then 500, in the update port's corner; stopped
     - -23.4 (round input)
     - -58.4
     - -0.4 (fast)
     - 0
     - 157, 500
     - not read
     - closure_s20
   * - S20
     - ot_top
     - global route with buffers spread out of full bins (16,205 cells; figures at global route); detailed route with no marker after 11 passes (1 h 1 min), -46.5 ps setup and -6.2 ps hold before repair; first repair round not ended in S20
     - -33.1
     - -117.9
     - -10.2 (fast)
     - 0
     - 0
     - not read
     - closure_s20
   * - S21
     - ot_top
     - flush-order repair added; synthesis to global route (figures at global route); detailed route with no marker after 13 passes (1 h 0 min), +10.7 ps setup and -3.1 ps hold before repair
     - +9.2
     - 0
     - +6.1 (fast)
     - 0
     - 0
     - not read
     - closure_s21
   * - S21
     - ot_top
     - repair rounds 1 to 3 rerouted clean (17, 14 passes); rounds 1 and 2 each leave 18 pins over the slew limit, round 1's database kept; slew stage not ended in S21
     - +21.0 (round 1 result)
     - 0
     - +11.1 (fast)
     - 0
     - 0
     - not read
     - closure_s21
   * - S22
     - ot_top
     - slew step with the nets within 1 um of its 10 buffers rerouted: 3,899 markers at pass 10, stopped; round 1 kept; swaps leave 10 pins over the slew limit; final database, GDS, views, scan shift; sign-off FAIL (electrical: 10 slew pins; levels: partition reports older than e7e7c55); figures at sign-off
     - +23.6
     - 0
     - +11.2 (fast)
     - 0
     - 0
     - 2,526.7
     - closure_s22
   * - S22
     - ot_top
     - changed slew step (20 nets rerouted, then a marker step), run outside the build tree on round 1's database: 538 markers after 64 passes, marker step at 22 markers after 13 passes when the session stopped; not installed
     - +20.5 (with markers)
     - not read
     - +12.1 (fast, with markers)
     - 0
     - 22
     - not read
     - closure_s22
   * - S22
     - ot_bank, ot_order, ot_order ECO
     - sign-off runs again on unchanged layouts (the partitions' reports predated e7e7c55; the ECO run with the ECO bench's sector passes): SIGNOFF PASS each, figures as in S19 and S20
     - +4.9, +6.5, +6.0
     - 0
     - +8.1, +5.1, +3.5
     - 0
     - 0
     - as in S19, S20
     - closure_s22
   * - S23
     - ot_top
     - marker step with every signal net routed again (17,088 nets) on S22's slew route: 0 markers; swaps; final database, GDS, views, scan shift; sign-off FAIL (electrical: 5 pins over the slew limit, moved by the full route); ECO top the same
     - +21.0
     - 0
     - +10.8 (fast)
     - 0
     - 0
     - 2,527.9
     - closure_s23
   * - S23
     - ot_top
     - slew step with nets chosen 20 ps under the limit (131 nets, 148 buffers) and a full route: 0 markers; swaps; final stages; sign-off FAIL (electrical: 2 pins on nets routed round u_bank3); ECO top the same; flat timing and layout checks pass
     - +21.2
     - 0
     - +3.4 (fast)
     - 0
     - 0
     - 2,544.0
     - closure_s23
   * - S24
     - ot_bank, ot_order
     - rebuilt from an empty build folder (the same RTL and scripts): final databases, GDS, views and scan shift as in S19; SIGNOFF PASS each, figures as in S19
     - +4.9, +6.5
     - 0
     - +8.1, +5.1
     - 0
     - 0
     - 1,452.2, 3,296.6
     - closure_s24
   * - S24
     - ot_order ECO
     - on the rebuilt base: 218 cells added and one base cell moved, full reroute clean; SIGNOFF PASS, figures as in S20 and S22
     - +6.0
     - 0
     - +3.5 (fast)
     - 0
     - 0
     - 3,323.8
     - closure_s24
   * - S24
     - ot_top
     - from synthesis, with the slew step that sets its buffers round the partitions: detailed route clean after 12 passes (48 min); three repair rounds (292 pins over the slew limit after routing, 35, 11, then 6 after round 3, which was kept); slew step, 121 buffers, full route clean (38 min), no slew pin; 13 swaps; final database, GDS, views, scan shift; a run of the sign-off command's electrical check alone passed (13 of 13); full sign-off runs not made, layout lost with the machine
     - +4.2 (final stage)
     - 0
     - +2.7 (fast)
     - 0
     - 0
     - not read
     - closure_s24
   * - S25
     - ot_bank, ot_order, ot_order ECO
     - rebuilt from an empty build folder (the same RTL and scripts as S24): the same layouts and figures; SIGNOFF PASS each
     - +4.9, +6.5, +6.0
     - 0
     - +8.1, +5.1, +3.5
     - 0
     - 0
     - 1,452.2, 3,296.6, 3,323.8
     - closure_s25
   * - S25
     - ot_top
     - from synthesis: detailed route clean (37 min); three repair rounds (286 pins over the slew limit after routing, 32, 14, then 7 after round 3, which was kept); slew step, 125 buffers, full route clean, 1 pin left; 12 swaps; final database, GDS, views, scan shift. The pin left is on a clock net that the tree's wire repair set across u_bank1, which no later step buffers; sign-off not run
     - +15.0 (final stage)
     - 0
     - +11.8 (fast)
     - 0
     - 0
     - not read
     - closure_s25
   * - S26
     - ot_bank, ot_order
     - rebuilt from an empty build folder (the same RTL and partition scripts as S25): the same layouts and figures; ot_bank SIGNOFF PASS; ot_order sign-off and the ECO ot_order stage not finished
     - +0.5, +6.5 (final stage)
     - 0
     - +8.1, +5.1
     - 0
     - 0
     - not read
     - closure_s26
   * - S26
     - ot_top
     - from synthesis with the slew step's wider choice for partition, register and SLVT drivers: detailed route clean (1 h 04 min, 8 passes), 298 pins over the slew limit; stopped in repair round 1; a probe of the new slew step on the routed database set 662 buffers with no overflow; no final database, no sign-off
     - -9.8 (routed)
     - -25.7
     - -2.9 (fast)
     - 0
     - 0
     - not read
     - closure_s26
   * - S27
     - ot_order, ot_order ECO
     - ot_order from its S26 stamps; the ECO stage repeated its S25 result (218 cells added, 1 moved); SIGNOFF PASS each (ot_bank's S26 run stands for the same layout)
     - +6.5, +6.0
     - 0
     - +5.1, +3.5
     - 0
     - 0
     - 3,296.6, 3,323.8
     - closure_s27
   * - S27
     - ot_top
     - from S26's routed database: repair round 1 (26 pins over the slew limit left); slew step, 293 buffers, full route clean, no pin over the limit but a hold miss of 1.4 ps, so not kept; hold step (new), 6 hold buffers, 193 nets rerouted clean, kept; 9 swaps; final database with no pin over the limit, GDS, views, scan shift; SIGNOFF PASS (29 passed), ECO top SIGNOFF PASS (30 passed); flat timing and layout checks pass in both revisions
     - +13.3 (sign-off)
     - 0
     - +9.9 (fast)
     - 0
     - 0
     - 2,576.6
     - closure_s27
