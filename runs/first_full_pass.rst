=====================================
Run Record: First Full Pass S1 to S3
=====================================

1. Setting
==========

Every level was taken from its RTL through placement, scan stitching, clock-tree synthesis, global
route, detailed route, post-route repair on extracted parasitics, fill, final database, GDS, views
and scan shift (``make gds-LEVEL final-views-LEVEL scan-shift-LEVEL``, 4 threads a stage), and the
sign-off command was then run in full on each level (``signoff run signoff/LEVEL.toml -j 4``).
The RTL is that of commit d5cef7a. Figures after detailed route use the parasitics that the flow
extracted and read back, and the SRAM figures rest on their typical-only models, so they are
estimates.

2. ot_bank (S1)
===============

The bank's RTL has not changed since its first routed run (runs/bank_route.rst). Its clock-tree
stage was run again after the top's changes to ``flow/backend/cts.tcl``, gave the same database,
and the later stages were kept. The sign-off run (``build/signoff/ot_bank``) ended::

    PASS  slack        36 of 36 items passed, 84 s
    PASS  clocks       10 of 10 items passed, 336 s
    PASS  ir           2 of 2 items passed, 656 s
    PASS  drc          3 of 3 items passed, 816 s
    PASS  mutants      2 of 2 items passed, 855 s
    SIGNOFF PASS ot_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures were recorded in runs/signoff.csv with ``--record``. The main ones are below.

.. list-table:: ot_bank sign-off figures
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, slow, func
     - +6.0 ps
   * - Hold slack, fast, func
     - +2.4 ps
   * - Clock latency (slow) and skew
     - 270.5 ps, 40.5 ps
   * - Placed cells, cell area
     - 11,134, 1,532.9 um2
   * - Utilization (cells, taps and macros over core)
     - 56.8%
   * - Wire length, router markers
     - 77,415 um, 0
   * - Power on the workload, static IR drop
     - 16.35 mW (14.38 mW in the SRAMs), 0.31%
   * - Line and branch coverage, mutants
     - 100%, 100%, 96.7% (control 95%)

The project's layout check (``scripts/check_floorplan.py``) on the final database failed on
utilization: 56.8% against the specification's 54% (within 2 points). The core was sized for 53.4%
at placement; the clock tree added 2,036 hold buffers and global route 213 more. Every other target
of that script passed, SLVT at 0.8% of cells.

3. ot_order (S2)
================

3.1 Notice Acceptance
---------------------

With 48 table entries, the first detailed route of ``ot_order`` missed setup by 53.8 ps (TNS
-1,943 ps) on every path from ``ntc_ready`` to an entry's ``notice_pending`` flop::

    Startpoint: ntc_ready[3] (input port clocked by clk)
    Endpoint: u_pwt/g_entry[5].u_entry/notice_pending$_SDFFE_PP0P_
                                 -53.8   slack (VIOLATED)

The input arrives 850 ps into the cycle, and the acceptance fanned out through the bank select of
all 48 entries. The capture flops also sat 57 ps ahead of the mean register arrival, on the
ungated part of the tree. The acceptance is now registered in ``u_notice`` and reaches its entry
one cycle later, and the entry in flight stays masked from the next pick until then (commit
d5cef7a). This is not a restructuring of the issue-select loop, and it is not cycle-exact by
design: a release writeback's entry is freed one cycle later. All bench runs pass, with the
throughput at 112% (111% before) and both latencies unchanged.

.. list-table:: ot_order after detailed route, slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - Setup WNS / TNS (ps)
     - Hold WNS, fast (ps)
   * - Acceptance in the same cycle (previous session)
     - -53.8 / -1,943.3
     - +3.8
   * - Registered acceptance
     - -8.6 / -15.9
     - +4.6

3.2 Mutants
-----------

On this RTL the sign-off mutant run (``build/signoff/ord_rtl``) met both bars, so the pending row
for the ordering partition's mutants was removed. Six mutants survived it. Two are now caught by
new bench cases, each confirmed on a copy of the RTL with that fault planted: a bank's held
writeback identifier matched for another bank's entry (``test=reuse``) and an inverted notice
acceptance for bank 2 (drain-rate check in ``test=notices``). The other four could not be caught
from the ports and registers, and are listed here as a known weakness of the bench:

.. list-table:: Surviving ordering-partition mutants
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason it is not seen
   * - ``cpl_ready`` held at 1 in reset (``ot_order_pwt.sv``)
     - The top's completion port register stays in reset until the bank clear walk ends, about
       256 cycles after the partition, so nothing can reach the partition while it differs.
   * - Entry 39's ``is_free`` stuck at 0 in the ``early`` clear
     - ``early`` is only set while the entry is reserved, and a reserved entry leaves that state
       only by allocation, which clears ``early`` as well.
   * - Bank 0's notice line register reloaded every cycle
     - Takes effect only while a bank-0 notice waits for ``ntc_ready``. The top's two-entry
       buffer on that path always empties in the cycle after it fills, so no bench run and no
       cycle model of the path (20,000 random arrival patterns) showed a wait.
   * - Entry 16 reading bank 2 or 3's notice register instead of its own
     - Can only lose a notice while a bank 0 or 1 notice waits, which never happens for the
       same reason. The rest is a shift of about one cycle in when entry 16's notice leaves.

3.3 Route and Sign-off
----------------------

The registered acceptance was routed to GDS (``build/ot_order``, 138 minutes on 4 threads, of which
the detailed route and the full reroute of the post-route repair took about 80). Global route had
no overflow, and the router left no markers, antenna faults or unrouted nets. The post-route repair
added or resized 7 cells and left one path 2.0 ps short, from a bank input register to the response
valid flop. The final report::

    corner    setup_wns  setup_tns   hold_wns   hold_tns
    slow           -2.0       -2.0       29.7        0.0
    fast          166.9        0.0        5.4        0.0
    cells    23827, SLVT 0.4 %, LVT 38.0 %
    clk      slow  registers 4249 latency min 258.4 mean 278.2 max 299.7

The four scan chains (4,249 flops, 1,062 or 1,063 each) shift clean. The layout check failed on
utilization, 57.7% against the specification's 52%, and passed every other target.

4. ot_top (S3)
==============

4.1 Clock Tree
--------------

The first clock-tree trial on the placed top left the partition clock pins on the clock net. The
tree builder put them and the 30 clock gates on a macro tree and balanced the register tree
against it with 144 delay buffers, for a mean register latency of 1,202 ps at the slow corner and
-95 ps of hold. The partition pins now leave the net before the tree is built, and
``flow/backend/partition_clock.tcl`` feeds each of them from the end of the clock trunk, with
delay buffers at the tree root and ahead of each pin buffer until the partition's registers (pin
arrival plus the middle of its view's clock tree paths) sit at the mean of the top's own.

Two more trials showed what the top's routing allows. The partitions block M1 to M6, and M7 is
vertical, so the top has no horizontal layer over the banks. With the clock pin on the north
edge, beside the ordering partition, the trunk crossed bank 3 and took about 240 um of detour at
global route, and the latency rose from 446 ps to 787 ps mean (1,381 ps max) between the tree
stage and global route. The clock pin now enters in the middle of the south edge, where most
registers and every partition clock pin lie. In the same trials the window base register, in
the clk half of the APB registers, followed the APB crossing to the north edge and missed setup
into both port decodes by 415 ps. Those registers are now held in a box in the south strip.
Repair under incremental global route stopped twice with an edge usage of 65535 (GRT-0228,
GRT-0229), so the top's global route stage repairs on the first route's parasitics and then
routes again in full.

The clock-tree stage of the final run balanced the partitions as below (slow corner, before the
timing repair of that stage).

.. list-table:: Partition clock balance, ot_top clock-tree stage
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Partition
     - Insertion (ps)
     - Pin arrival (ps)
     - Registers (ps)
     - Error (ps)
   * - u_bank0
     - 252.0
     - 217.0
     - 469.1
     - -9.3
   * - u_bank1
     - 252.0
     - 229.5
     - 481.5
     - +3.2
   * - u_bank2
     - 252.0
     - 236.4
     - 488.4
     - +10.1
   * - u_bank3
     - 252.0
     - 235.1
     - 487.1
     - +8.8
   * - u_order
     - 246.7
     - 224.8
     - 471.5
     - -6.8

The top's own registers had a mean of 478.3 ps, with two delay buffers at the tree root. After
the stage's repair the top met setup within 3.0 ps and hold with 4.7 ps at the fast corner.

5. Own Checks
=============

``make layout-check`` runs ``scripts/check_floorplan.py`` on each level's final database. It now
also holds every level to the specification's SLVT share (at most 28% of cells), and it reads
routed wires along their paths: the keep-out and routing-layer checks had used a wire iterator
that the OpenDB Python module does not have, so they could not have passed on any routed
database. The SLVT check was seen to fail on a copy of the placed bank with every logic cell
swapped to SLVT::

    FAIL ot_bank slvt: 6482 of 8444 cells SLVT (76.8%, at most 28)

The clock slew named in the specification's scan and clock-tree rules is not checked by a script
of the project's own. The top's SDC limits every net to 150 ps with ``set_max_transition`` on the
design, and the sign-off command's electrical check holds every pin to it at each corner and
mode, clock pins included.

4.2 Route, GDS and Sign-off
---------------------------

The top was routed to M7 with no global-route overflow, and the router left no markers, antenna
faults or unrouted nets. Its post-route stage only times the extracted database, and its global
route stage left hold as the clock-tree stage repaired it (the repair of 1,144 hold endpoints on
the global-route parasitics had not ended after 50 minutes). The final report::

    corner    setup_wns  setup_tns   hold_wns   hold_tns
    slow          -74.8      -99.7      -16.8      -52.4
    fast          277.0        0.0      -54.7    -9887.2
    cells    16904, SLVT 1.8 %, LVT 39.9 %
    clk      slow  registers 2665 latency min 476.1 mean 544.8 max 622.4

The hold misses are at the north port registers (release and APB inputs), whose clock arrives up
to 80 ps after the mean at global route, now that the clock enters on the south edge. The scan
shift simulation of the top could not be built: the partition clock script had named each net
after the buffer that drives it, which Verilator rejects. The script is fixed, and the top must
be rebuilt from its clock-tree stage to take the fix.

The sign-off run (``build/signoff/ot_top``) ended::

    SIGNOFF FAIL ot_top (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure,
    crossings, routing, power, ir, drc, parasitics, slack, clocks, electrical, record; open: levels

The failures were not read in detail in this session and are the next work. Several of the
netlist checks likely share the naming fault above.

6. Flat Timing
==============

``make flat-timing`` timed all levels' final netlists and SPEF together in sta. Every run failed,
and 1,025 drivers carried no parasitics in each, which was not diagnosed in this session.

.. list-table:: Flat timing
   :header-rows: 1
   :widths: 12 14 18 18 18 20

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold failing
     - Unannotated drivers
   * - func
     - slow
     - -74.8
     - -17.6
     - 38
     - 1,025
   * - func
     - typical
     - +183.4
     - -39.7
     - 273
     - 1,025
   * - func
     - fast
     - +286.3
     - -64.3
     - 542
     - 1,025
   * - shift
     - slow
     - +14,711.4
     - +5.9
     - 0
     - 1,025
   * - shift
     - typical
     - +14,792.1
     - -32.2
     - 9
     - 1,025
   * - shift
     - fast
     - +14,839.7
     - -50.7
     - 32
     - 1,025

7. RTL Freeze
=============

The RTL is frozen at commit d5cef7a. Later RTL changes need a reason from a report, a review or a
failing test, and coverage runs in CI from this commit on.

8. Not Checked
==============

The top's scan chains were not shifted, its sign-off failures and the unannotated drivers of flat
timing were not diagnosed, and the top has no post-route repair. The own layout check was not run
on the top's final database.
