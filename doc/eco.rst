============================================
Carrizozo-OT Ownership Tracker: ECO Revision
============================================

1. Revision
===========

The ECO revision changes one decision in ``ot_order``: a shared snoop no longer waits for a
pending writeback of its line whose sector-dirty bits miss the 32-byte sector that the snoop
names. The banks, the top and every partition port are unchanged. The base revision keeps the
strict rule, and both revisions are delivered, because the host-side condition that the ECO
relies on (Ports, section 6) is subject to the host vendor's interoperability review.

The revision is kept as patches that are applied to copies of the frozen sources, so that the
base still builds from ``rtl/``, ``tb/`` and ``model/`` as they are. The patches are listed
below.

.. list-table:: Patches
   :header-rows: 1
   :widths: 26 74

   * - Patch
     - Content
   * - ``eco/ot_order.patch``
     - The skip term in a new module ``ot_order_pwt_skip`` after the entries' line compare in
       ``ot_order_pwt``, its inputs, and the sector decode in ``ot_order``
   * - ``eco/tb.patch``
     - The scoreboard rule for shared snoops in the top bench and in the ordering partition's
       bench, the ECO cases, two latency cases and the ``passed_snoops`` figure
   * - ``eco/model.patch``
     - The ECO rule in the reference model, and the immediate answer of a lookup whose every
       match is skipped in both Murphi models
   * - ``eco/bad/*.patch``
     - Faulty versions of the ECO RTL that the ECO bench must reject (section 6.3)

2. Rule
=======

When a lookup result is taken, a PWT entry that holds its line is skipped when all of the
conditions below hold. This is the rule of finding S5 of the second review (Review Log,
section 2) and of rule T4 of the protocol model (Protocol Model, section 4).

* The snoop is shared (``snp_attr[13:12]`` = 0).
* The entry is allocated, so its writeback has not completed.
* The entry's sector-dirty bit for ``snp_sector`` is 0.
* No conflict-queue row holds the entry, so no older snoop of the line waits on it.

The snoop's own writeback is never skipped. Its entry is still reserved when the lookup is
taken, so it never matches, and it joins the row's blocked set directly. A command with a full
mask reports all four sector bits (Protocol Model, section 6.3), so a downgrade or recall of an
owned line is never skipped either.

A skipped entry does not match the lookup. The row neither waits on it nor holds it, and its
sector bits are not reported. A lookup whose every match is skipped, and which issues no
writeback of its own, is therefore answered at once like an unblocked snoop, with waited 0 and
sectors 0. Its order behind older snoops of the line holds because every queued row of the
line holds at least one entry that the new lookup matches and cannot skip.

3. Logic and Registers
======================

The term follows the line compare of each entry. It clears the match of a skipped entry, so
the lookup decision, the blocked set and the reported sectors follow from the changed match with
no change of their own. The term sits in a module of its own, ``ot_order_pwt_skip``, which
synthesis keeps as a boundary like every ``ot_order`` module, so the entries and their compare
keep the base's mapping (section 7.1) and the ECO stage adds the term after the base's match
gates. The
line compare holds only for allocated and completed entries, so the term tests that the entry
is not completed instead of testing that it is allocated.

An earlier form of the patch folded the term into the state term of each entry's search. The
entries were then mapped afresh, no net of the new match logic equalled a base net, and the
copy of the changed cones needed 1,230 cells against the limit of 250.

The registers that the term reads already exist in the base, which keeps the snoop type and
sector for this purpose and reads the sector-dirty bits in every response to a blocked snoop.
They are listed below.

.. list-table:: Registers read by the term
   :header-rows: 1
   :widths: 40 24 36

   * - Register
     - Module
     - Content
   * - ``g_bank[b].u_input.out_data[44]``, ``[46:45]``
     - ``ot_order_event_input``
     - Snoop type and sector of the held lookup, selected as ``sel_snp_inv`` and
       ``sel_snp_sector``
   * - ``u_pwt.g_entry[e].u_entry.state``, ``sector``
     - ``ot_order_pwt_entry``
     - Completed state and sector-dirty bits of each entry
   * - ``u_cq.blocked``
     - ``ot_order_cq``
     - Entries that a queued row holds

No register is added. The registers whose next value changes are listed below.

.. list-table:: Registers with a changed next value
   :header-rows: 1
   :widths: 40 24 36

   * - Register
     - Module
     - Change
   * - ``u_cq.g_row[i].u_row.dep``
     - ``ot_order_cq_row``
     - Loaded without the skipped entries
   * - ``u_cq.g_row[i].u_row.payload[17:14]``
     - ``ot_order_cq_row``
     - Sectors of the held entries only
   * - ``u_cq.g_row[i].u_row.valid``, ``ready``
     - ``ot_order_cq_row``
     - No row is taken by a lookup that skips every match
   * - ``u_cq.blocked``, ``u_cq.full``
     - ``ot_order_cq``
     - Follow the blocked set and row use
   * - ``u_response`` slots, ``count``, ``rsp_valid``, ``pick_room``, ``answer_room``
     - ``ot_order_response``
     - Take the immediate answer of a lookup that skips every match

4. Cells
========

Each of the 48 entries needs two AND-OR selects of its sector bits by the decoded sector, an OR
with the completed state, the inverted snoop type and the blocked bit, and an AND with the line
compare. That is four cells an entry and a 2-to-4 decode, about 200 cells in all, with no flop.
The plan's estimate of about 130 gates and two flops was made when 32 entries were planned. No
flop is needed, because the term reads the type and sector from the event input registers that
the base keeps.

The patched ``ot_order`` was synthesized with the project's synthesis script and settings, and
compared with the base synthesized the same way (``make eco-synth``). The delta is given below.

.. list-table:: Synthesis delta of ``ot_order``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Module
     - Base
     - ECO
     - Delta
   * - ``ot_order_pwt_skip``
     - 0
     - 198
     - +198
   * - ``ot_order`` own cells
     - 420
     - 421
     - +1
   * - ``ot_order_track``, unchanged RTL
     - 781
     - 726
     - -55
   * - ``ot_order`` in all
     - 19,891
     - 20,035
     - +144
   * - Flops
     - 4,249
     - 4,249
     - 0

The RTL of ``ot_order_track`` and its inputs are unchanged, and its count differs only because
synthesis mapped the same logic differently in the ECO run. The ECO stage matches such logic to
the base by function and copies none of it (section 7). The base figures equal those of the
base's own synthesis report.

5. Differences at the Ports
===========================

Only the timing and the ``waited`` and ``sectors`` fields of some responses to shared snoops
differ between the revisions. Every other port behaviour, every register and every command is
the same. The cases are listed below for a writeback W of line L that is pending when a snoop of
L is taken.

.. list-table:: Responses in the two revisions
   :header-rows: 1
   :widths: 40 30 30

   * - Snoop of L
     - Base
     - ECO
   * - Shared, sector clean in W, no older snoop of L waiting on W
     - After W completes, waited 1, sectors include W's bits
     - At once, as an unblocked snoop, waited 0, sectors 0
   * - Shared, sector clean in W, also waiting on its own or another writeback X
     - After W and X complete, sectors of both
     - After X completes, sectors of X only
   * - Shared, sector dirty in W
     - After W completes
     - Same
   * - Invalidating
     - After W completes
     - Same
   * - Any, behind an older snoop of L that waits on W
     - After W completes, in port order
     - Same
   * - Shared, W a downgrade or recall of an owned line (all four sector bits)
     - After W completes
     - Same

An answer at once can leave before W's command has left the ``wb`` port, because that port may
be stalled. With the ECO, a writeback of an evicted line can therefore reach the host after a
"not held" answer for that line (Ports, section 6). During a flush, a shared snoop of a shared
line skips that line's recall, whose sector bits are 0, so the flush rule that each snoop waits
for the recall of its line (Ports, section 8.2) holds in the ECO revision for invalidating
snoops and dirty sectors only. This follows from the rule, and no directed case covers it. The
latency limits (Ports, section 5.2) apply unchanged, and a snoop answered at once counts as
unblocked.

6. Verification
===============

6.1 ECO Bench
-------------

The ECO bench is the base bench with its scoreboard rule for shared snoops changed as in
section 2, and with the ECO cases. The scoreboard lets a shared snoop be answered before a
pending writeback whose sector bits miss its sector. Whether an older snoop waits on that
writeback is left to the per-line order check, which holds the snoop behind the older one. The
ECO cases run at the end of the run ``test=protocol``, so the ECO bench has as many runs as the
base bench, and they can also be run alone as ``test=eco``. They check the cases below at the
ports, in every bank.

.. list-table:: ECO cases
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Check
   * - Clean sector behind an eviction, a clean eviction and a shared-line recall
     - Answered while the writeback is held, with waited 0
   * - Invalidating snoop, dirty sector
     - Not answered while the writeback is held, then answered with its sectors
   * - Behind an older invalidating or shared snoop that waits, 0 to 3 cycles apart
     - Not answered while the writeback is held, then answered after the older snoop
   * - Two snoops of one line, both clean, or clean then dirty
     - The first is answered at once, and the second in port order after it
   * - Two evictions of one line
     - A clean sector is answered at once, and a sector of the second eviction after that one
       completes, with its sectors only
   * - Released line
     - A shared snoop waits for its own downgrade and not for the release writeback, and reports
       sectors 1111
   * - Protocol model counterexamples, every variant of section 6.4
     - The shared snoop is not answered while the recall is held, then answered after it and
       after the older snoop
   * - Every PWT entry: an eviction held in each of the 48 entries, with shared snoops of every
       clean sector and of one dirty sector of its line, in five passes. The first pass takes
       every sector pattern but 0000, and each of the other four a single dirty sector.
     - Every clean sector is answered at once. The dirty sector is not answered while the
       eviction is held, then after its completion with that eviction's sectors. The case fails
       unless the evictions' ``wb_id`` values cover all 48 entries in each pass, and unless every
       entry has held a snoop of each sector while it was dirty and passed one of each sector
       beside each other dirty sector

The PWT grants the lowest free entry, and each bank holds one reserved entry until it uses it.
A bank takes a snoop only while it holds one, so a full table takes no snoop. The every-entry
case therefore parks 44 evictions, which leaves each bank one of the top four entries, snoops
the lines of the first 24 entries, releases them, and then fills and snoops the rest. A waiting
snoop holds one of the 24 queue rows, which is why the table is snooped in halves. The
partition bench, which stands in for the banks, runs a sweep of its own at the end of its run
``test=order``, with all 48 entries parked at once.

The latency run adds, in every bank and phase, a shared snoop of a clean and of a dirty sector
behind an eviction. The results of ``make eco-bench`` in run S15 are given below. The workload's
port trace also passes the patched reference model.

.. list-table:: ECO bench runs
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Result
     - Figures
   * - ``test=workload,seed=1``
     - pass
     - 112% throughput (at least 100%), 17 writebacks per 100 cycles, 11 snoops answered while a
       writeback of their line was open
   * - ``test=latency,seed=2``
     - pass
     - 9 cycles unblocked (limit 10), 5 cycles after the last completion (limit 7)
   * - ``test=protocol,seed=9``
     - pass
     - 81 snoops answered while a writeback of their line was open, all in the ECO cases (36
       before the every-entry case)
   * - The other nine runs
     - pass
     -

6.2 Base Bench on the ECO RTL
-----------------------------

The base bench and the base reference model were run unchanged on the ECO RTL
(``make eco-bench-base``). Seven runs fail and five pass. In every failing run the first
response that the base scoreboard rejects is a shared snoop answered "not held" with waited 0
while a writeback of its line, whose sector bits miss the snoop's sector, was still open. The
run then stops on the progress watchdog, because the base scoreboard still waits for that
response. The first rejected response of each run is listed below.

.. list-table:: Base bench on the ECO RTL
   :header-rows: 1
   :widths: 24 12 20 44

   * - Run
     - Cycle
     - Snoop
     - Open writeback of the line
   * - ``test=workload,seed=1``
     - 750
     - shared, sector 0
     - eviction, sector bits 1010
   * - ``test=latency,seed=2``
     - 2,017
     - shared, sector 0
     - eviction, sector bits 1110
   * - ``test=resets,seed=3``
     - 1,117
     - shared, sector 2
     - eviction of a clean line, 0000
   * - ``test=stress,seed=4``
     - 816
     - shared, sector 3
     - recall of a shared line, 0000
   * - ``test=directed,seed=5``
     - 40,959
     - shared, sector 3
     - eviction of a clean line, 0000
   * - ``test=flush,seed=6``
     - 1,270
     - shared, sector 1
     - eviction of a clean line, 0000
   * - ``test=notices,seed=8``
     - 28,448
     - shared, sector 1
     - eviction of a clean line, 0000

The runs ``test=early``, ``test=protocol``, ``test=corners``, ``test=reuse`` and
``test=windows`` pass, so no snoop in them met such a writeback. The protocol model cases of
the ECO (Protocol Model, sections 6.3 and 6.4) wait in both revisions. The base reference model
rejects the workload's trace at the same response, with "writeback id 2 (cycle 722) of the line
has not completed". Every difference therefore comes from the ECO rule, and the ECO bench's
expected order comes from the patched scoreboard and reference model, with no check removed.
The patched reference model was also run by hand on the traces of the model tests in
``tests/cases``, and gives the base model's verdict on all of them (15 that must pass, 29 that
must fail).

6.3 Faulty RTL
--------------

Each new check was shown to fail on a faulty design. ``make eco-bench-bad`` runs ``test=eco`` on
the unpatched RTL and on four faulty versions of the ECO RTL, and fails unless each run fails
with every message named for it.

.. list-table:: Faulty designs
   :header-rows: 1
   :widths: 14 36 50

   * - Name
     - Fault
     - Failures required
   * - ``base``
     - Unpatched RTL
     - A clean sector is not answered without waiting, and a snoop waiting for its own or the
       second writeback is not answered after that one completes
   * - ``type``
     - The term ignores the snoop type
     - An invalidating snoop is answered before its writeback completes
   * - ``sector``
     - The term ignores the sector
     - A snoop of a dirty sector is answered before its writeback completes
   * - ``blocked``
     - The term ignores the blocked set
     - Responses out of line order, a second snoop answered ahead of the first, and the
       counterexample cases answered before their recall completes
   * - ``dependency``
     - The term clears only the dependency bits, and the match stays whole
     - A clean sector answered with waited set, and the sectors of a passed writeback reported

6.4 Protocol Models
-------------------

Both Murphi models were changed so that a lookup whose every match is skipped is answered at
once, as in the RTL. Before, such a lookup took a row with no dependency bits. The ECO runs of
the protocol model check were repeated on the patched models with the settings and limits of
the base runs (``make eco-model``, two threads, 300 s). The results of one run are given below,
with the states of the unpatched models (Protocol Model, section 5) for comparison.

.. list-table:: ECO model runs
   :header-rows: 1
   :widths: 26 14 14 10 14 22

   * - Run
     - States
     - Unpatched
     - Time (s)
     - Result
     - Violation
   * - ``messages_eco``
     - 6,788,129
     - 7,079,632
     - 73
     - passes
     -
   * - ``messages_eco_open``
     - 8,196
     - 12,151
     - 0
     - fails as required
     - response overtakes an older snoop
   * - ``messages_eco_sectors``
     - 751
     - 12,768
     - 0
     - fails as required
     - no second owner
   * - ``pipeline_eco``
     - 10,452,639
     - 10,453,017
     - 141
     - passes
     -
   * - ``pipeline_eco_open``
     - 867,086
     - 1,050,905
     - 7
     - fails as required
     - response overtakes an older snoop

The verifier explores on two threads, so a run that must fail can reach a different trace, and
for ``messages_eco_sectors`` a different violation, each time. ``make eco-model`` therefore
accepts either violation of that run ("no second owner" or "dirty sector neither in memory nor
in an eviction writeback"). The traces seen in the runs of this revision are of the two kinds
below, and every variant seen is a case of the ECO bench.

.. list-table:: Counterexamples and bench cases
   :header-rows: 1
   :widths: 50 50

   * - Counterexample
     - Bench case
   * - An invalidating snoop recalls shared line A, and a shared snoop of A skips the recall
       and is answered first. Variants had the fill and the invalidating snoop accepted in one
       cycle, a release between the snoops, a dropped write, and the command and response ports
       stalled.
     - Shared snoop behind an invalidating snoop of a shared line, with the fill queued ahead
       of the snoops, with the fill beside the invalidating snoop behind a dropped write to B,
       and with the recall held in the command port, a release between the snoops and the
       response port stalled
   * - A fill of C recalls owned A with empty sector bits, and a shared snoop of A skips the
       recall. The L2 still owns A, or writes A after the fill, when A is answered "not held".
     - Shared snoop behind a full-line recall, after a fill of C shared, and after a fill of C
       owned with a write of A behind it

6.5 Partition Bench
-------------------

The ordering partition's bench at its own ports is patched too, and its four sign-off runs are
part of the revision's sign-off. At the take cycle of each lookup it decides, for every older
writeback of the line, whether the lookup must match it, may skip it or surely skips it, from
the snoop's type and sector, the writeback's state and sector bits, and whether an older lookup
of the line holds the writeback in a queued row. A response before an open writeback's
completion fails unless the skip was allowed, and the message names the reason (invalidating
snoop, dirty sector, or an older row). A skipped writeback's sectors may not be reported, and a
response that waited when every writeback was skipped or freed fails. The results are below.

.. list-table:: Patched partition bench
   :header-rows: 1
   :widths: 28 72

   * - Design
     - Result of the runs random, notices, resets and order
   * - ECO RTL
     - All four pass. Random skips 47 open writebacks and resets 38.
   * - Base RTL
     - Notices and order pass. Random and resets fail, because the base matches writebacks that
       the ECO rule must skip ("sectors 1101, expected at least 0101 and at most 0101").
   * - ``blocked``, ``sector``, ``type``, ``dependency``
     - Random and resets fail on each, with out of line order, a dirty sector answered early,
       an invalidating snoop answered early, and sectors of a skipped writeback reported.

In a soak of seeds 1 to 60 of random and resets on the ECO RTL, random seed 40 failed with
"release not done". The unpatched bench on the base RTL fails the same way at random seed 99,
so the failure does not come from the ECO. Its cause was not traced, and neither seed is a
sign-off run.

7. Physical ECO
===============

7.1 Stage
---------

The ECO is laid out by a scripted stage on the routed and repaired base database of
``ot_order`` (``eco/ot_order_eco.mk``, ``flow/eco``). Its steps are listed below.

1. The patched RTL is synthesized with the base's script and settings. Every kept module whose
   RTL the patch leaves as it is then takes the base netlist's mapping (``flow/eco/reuse.py``,
   ``reports/eco_reuse.rpt``), since ABC can map such a module to another structure than in the
   base, which the comparison below then takes for changed logic.
2. ``flow/eco/patch.py`` compares every register, clock-gate, macro and port input of the
   patched netlist with the base's, by the function of its cone back to registers and ports.
   Nets whose logic kept its function under a new structure are found by simulation and proved
   equal by ABC. Each changed input is then traced back to the first nets whose logic differs,
   and the base net there gets a copy of the patched logic as its driver. A base gate whose net
   is redriven keeps its logic on a net of its own, so that new logic which reads it (the term
   after the line compare) does not copy it. Gates that drive nothing afterwards are removed.
   The script fails unless every endpoint of the edited base equals the patched netlist.
3. The edits are replayed on the base database. New nets are buffered for slew, and new cells
   sized for setup to a margin of 60 ps on placement parasitics, with every base cell held. Then
   the base cells on paths through new cells below that margin are sized as well, with the rest
   of the base still held. Each new cell starts at the mean of its loads, or of its drivers,
   and then goes to the nearest bin of 2.16 um (eight rows) whose signal pins and cell area
   stay, with the cell, within the 95th percentile of the base's bins (``patch.py``; the
   caps and every move are in ``reports/eco_patch.rpt``). New and resized cells are legalized
   with every other base cell locked; a resized base cell that legalization moves counts with
   the added cells against the limit of 250. Every net is then routed again, the
   clock nets too, at 6 threads. No clock cell or clock sink changes. A setting keeps the clock
   nets' base wires instead (``ECO_KEEP_CLOCK_WIRES``), but with it the S16 route stayed at one
   to four markers for hours and did not end.
4. ``flow/eco/timing.tcl`` extracts the routed database and swaps thresholds, pass by pass: every
   logic cell on a path below a setup margin of 15 ps at the slow corner takes the next lower
   threshold (RVT to LVT, LVT to SLVT). A swap keeps the cell's footprint, pins and wires, so no
   cell moves and nothing is routed again. Flops and clock cells keep RVT (Power, in the
   specification). A miss that is left is reported, and sign-off judges it.
5. Fill, GDS, timing views at each corner in a session of its own, and scan shift follow as for
   the base.

The stage adds no flop, so no clock cell and no scan chain changes. A new flop would join the
nearest clock leaf buffer of its domain and the scan chain of its nearest neighbour.

7.2 Timing of the Laid-out Revision
-----------------------------------

Run S14 laid the revision out (runs/closure_s14.rst, section 5). Its final database misses setup
at the slow corner by 240.9 ps, with a total of -32,144 ps, where the base meets it with
+11.3 ps. Hold is met (+0.1 ps at the fast corner). The worst path runs from
``u_response/answer_room`` through the issue select, the new skip term and the lookup to
``u_response/slot[0][12]``:

* ``sel_snp_inv`` leaves the select at about 820 ps, and the new AND2x2 that makes
  ``search_shared`` drives the skip term of all 48 entries (48 loads, 190 ps of slew, 127 ps).
* Each entry's term (AO22x1, OR5x1) and the AND of the line match with it add about 150 ps
  after the line match, ahead of the lookup's OR trees, which the base reaches directly.

The new cells are those of the patched synthesis, which maps the term for the whole partition
before placement and leaves buffering and sizing to the flow; the ECO stage buffers only nets
over their slew limit. In a trial on the final database (outside the flow, not committed),
``repair_timing`` allowed to size and swap only the new cells, with every base cell held,
reached -130.8 ps (115 cells resized, 99 of them to a lower threshold). With buffering of the
48-load net as well, and every gate of the term sized, the term would still add at least one
gate after the line match on a path that the base meets by 11.3 ps.

Run S15 (runs/closure_s15.rst, section 5) laid the revision out again with the stage of section
7.1, which sizes the new cells before routing and swaps thresholds on the routed database:

.. list-table:: Setup of the revision at SS, S14 and S15
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step
     - WNS, ps
     - TNS, ps
     - Source
   * - S14 final database, new cells unsized
     - -240.9
     - -32,144
     - S14 final report
   * - S15 after sizing, placement parasitics (136 cells resized, 16 of them up)
     - -75.4
     - -1,847
     - ``eco_sized_timing.rpt``
   * - S15 routed, extracted
     - -123.1
     - -7,575
     - ``eco_routed_timing.rpt``
   * - S15 after 320 threshold swaps in five passes
     - -3.5
     - -3.5
     - ``eco_timing.rpt``, final report

The last path, from ``g_bank[3].u_input/out_data[0]`` to ``u_response/slot[0][12]``, has every
logic cell at SLVT, so swaps can take it no further. From the select's output to the lookup, the
term's seven cells (two of them buffers of the 48-load net) take 247 ps at SLVT. On the base's
worst path the line compare took 238 ps from its own select output, and that
output left the select 21 ps sooner (S12 final report). The revision therefore misses 800 MHz by
3.5 ps on one endpoint.

What can close it changes cells' footprints, so the partition must then be routed again (3 h 7
min at 8 threads in S15):

* larger base cells on the path, such as ``u_select/_274_``, an AO221x1 that now drives 11.7 fF
  at 101 ps of slew;
* a form of the patch with the term off the line match. The skip decision of each entry depends
  only on registered entry state and on the selected snoop's type and sector, which the select
  produces with the line, so the term could gate the entry's compare enable instead of its
  result. This changes the cones that the copy must take and was not tried.

Run S16 (runs/closure_s16.rst) sized the base cells on the term's paths as well (section 7.1):
the placement estimate went from -75.2 to +4.3 ps, and to -9.9 ps after legalization, which
moved six of them. The stage's full reroute, with the clock wires kept, had not ended when the
session's runs stopped, with one to four markers left at an M3 spacing to the VDD strap. A trial
copy with the clock nets routed again (6 threads, outside the build tree) ended with no marker;
its routed slack of -57.9 ps became +0.6 ps after 111 threshold swaps, with hold at FF +0.1 ps
and the worst clock pin at 57.5 ps at TT, by the flow's own reports.

Run S17 (runs/closure_s17.rst, section 2) made that trial the stage's output, with the stage's
settings changed to the trial's. The revision is SIGNOFF PASS: setup +0.6 ps at SS, hold
+0.1 ps at FF, and the worst clock pin 57.5 ps at TT, with 215 cells added and 6 moved. Hold at
FF has no margin left, on a scan input inside the PWT.

Up to run S17 the new cells were legalized at the means of their loads. Since the new terms
share their select and entry nets, those means lie close together, and legalization packed the
cells into one region: a 4 um square of the S17 revision holds 91% cell area and 388 signal
pins, where the base has 59% and 223. The full reroute spent 4 h 58 min there, most of it in
passes that ran on one or two cores, while the base's own full reroute of the same partition
takes 34 min. Run S18 (runs/closure_s18.rst) spreads the cells by the bin caps of section 7.1
(75 signal pins and 71% cell area in a 2.16 um bin on this base): 187 of the 206 copied cells
moved, by 3.8 um on average and at most 8.4 um. The route then took 1 h 36 min (markers 9,196,
1,892, 1,269, 13, 4, 4, 0), beside the clean build's partitions. The revision is SIGNOFF PASS
again: setup +1.2 ps at SS, hold +3.0 ps at SS and +3.9 ps at FF, the worst clock pin 58.5 ps
at TT, with 219 cells added and 7 moved.

7.3 Sign-off Configuration
--------------------------

The revision has a sign-off configuration of its own (``signoff/ot_order_eco.toml``). It keeps
the base's locked limits and adds the items below.

* The netlist for equivalence is the patched RTL's synthesis.
* The bench is the ECO bench, with the ordering partition's bench from the patched copy.
* A frozen table started from the base's routed database keeps pins, outline, clock tree and
  placement. Base cells on the term's paths are sized or change threshold (section 7.1), which
  the table allows where a cell keeps its place. The base cells that legalization moved after
  sizing are listed under ``except``, with the reason; the stage's cell report
  (``reports/eco_cells.rpt``) names them, and the stage is repeatable at its fixed thread count.
  No base cell is removed.
* A goal holds cells added plus cells moved to 250.

The ECO top is the base's top layout with the ECO partition's views and GDS
(``signoff/ot_top_eco.toml``, ``eco/ot_top_eco.mk``). Its database is read again from the base
top's DEF with the ECO partition's abstract in place of the base's (``flow/eco/top_db.tcl``), so
that the layout is made with the abstract that sign-off's macros check compares; no top cell,
pin or wire changes. A frozen table started from the base top's final database keeps pins,
outline, clock tree and placement. Flat timing and the layout check run on the ECO partition
(``make own-checks-eco``).

Until run S15 the ECO top was judged on the base top's database itself. Sign-off refused a
frozen table whose start was that judged layout (and, in run S14, a copy of it), and its macros
check failed in S15, since the base database holds the base partition's abstract, and the
revision's abstract has its obstructions 0.072 um taller on all twelve layers (to 81.401 um
against 81.329 um; the cause was not traced). A trial of the new database (``--only macros,frozen``, S16) passed both.

The ECO top's ``[[macro]]`` of ``ot_order`` names the ECO partition's own sign-off report, so
that the levels check reads the revision's run and not the base partition's.

The ECO top's bench has the base's twelve runs, the most that sign-off takes, and the ECO cases
run at the end of its protocol run (section 6.1). Until run S14 its design file added
``test=eco`` as a thirteenth run, which failed sign-off's design check.

8. Running
==========

The targets are in ``eco/eco.mk``, ``eco/ot_order_eco.mk`` and ``eco/ot_top_eco.mk``, which the
top ``Makefile`` includes. Everything is built under ``build/eco``.

.. list-table:: Targets
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``make eco-rtl``
     - Copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco`` and applies the patches; fails
       when a hunk does not apply without fuzz
   * - ``make eco-bench``
     - Every run of the ECO bench on the ECO RTL, then the workload trace against the patched
       reference model
   * - ``make eco-bench-base``
     - The base bench and reference model unchanged on the ECO RTL; fails only when a run ends
       without a verdict
   * - ``make eco-bench-bad``
     - The ECO run on the faulty designs of section 6.3
   * - ``make eco-model``
     - The ECO runs of the protocol model check on the patched models
   * - ``make eco-synth``
     - Synthesis of the base and the ECO ``ot_order`` and their cell delta
   * - ``make eco-layout-ot_order``
     - The physical ECO of section 7 on the base's routed database, to GDS, views and scan shift,
       in ``build/eco/ot_order``
   * - ``make eco-layout-ot_top``
     - The ECO top's database, GDS, scan shift and bench design file, in ``build/eco/ot_top``
   * - ``make signoff-eco-ot_order signoff-eco-ot_top``
     - The sign-off runs of the revision, also run by ``make signoff``
   * - ``make own-checks-eco``
     - Flat timing with the ECO partition in both modes at every corner, and its layout check
