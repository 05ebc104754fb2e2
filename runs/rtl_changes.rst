=================================================
Run Record: RTL Changes After the First Placement
=================================================

1. Setting
==========

The design was first placed in run P1 (Run Record: Partition Placement P1-P8, section 2). That
record names no commit for P1. Its RTL is taken to be that of c299db4, the last RTL commit before
44458b4, because 44458b4 carries the flow changes of runs P2 to P5 together with the ordering RTL
change that run P4 placed. The placement stage ended with runs P7, P8 and T8 on the RTL of
7ee7745, which gave the count of about 65,500 placed cells in the specification (section 9.2).
The RTL was frozen at d5cef7a.

Seven commits changed ``rtl/`` after P1 up to the freeze, and five repairs after it (0332052,
b5f1909, 221221f, 88080a3, e7e7c55). The ECO revision of ``ot_order`` is a patch on the RTL and is listed
with them. Each change was compared with the RTL just before it on the sustained
workload (``+test=workload +seed=1``) by ``scripts/compare_traces.sh``. The script builds the
testbench once on the RTL of a reference commit and once on the RTL of the work tree, runs both
with ``+trace``, and compares the port trace lines (``TRACE``, the cycle, the port and its
fields). The reference of each commit was the previous RTL commit, whose ``rtl/`` tree is that of
the commit's parent.

2. Runs
=======

Every comparison was run in a git worktree of its own commit, outside the project's build folder,
one after another on two cores. The testbench's C++ was compiled without optimization, as
``eco/eco.mk`` does for the ECO bench, because a build at the default level took about 25
minutes. For the new RTL of 9179dbe the workload log at the default level and at ``-O0`` were
identical except for the simulator's own time and memory lines. The comparison of d5cef7a was
run as below::

    git -C /work/main worktree add --detach WORKTREE d5cef7a
    cd WORKTREE
    MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" taskset -c 13,14 \
        scripts/compare_traces.sh 9179dbe

The script was added in 03651b3, and ``tb/run.sh`` reads ``OT_TB_OUT`` and ``OT_TB_DESIGN`` only
from ed8b46f on. In the worktrees of older commits the script was copied from 03651b3 (it has not
changed since), and ``tb/run.sh`` was replaced by that of ed8b46f, which differs only in reading
those two variables. The testbench sources and design files were always those of the worktree's
commit. For every comparison, the dependency files of the reference build name the extracted
reference RTL (``build/trace_compare/ref/rtl``) and those of the other build do not. The
testbench of each comparison is listed below.

.. list-table:: Testbench of each comparison
   :header-rows: 1
   :widths: 14 14 36 36

   * - Commit
     - Reference
     - Testbench sources
     - Taken from another commit
   * - 44458b4
     - c299db4
     - 44458b4 (c299db4 has no testbench)
     - script (03651b3), ``tb/run.sh`` (ed8b46f)
   * - 17b2d55
     - 44458b4
     - 17b2d55
     - script (03651b3), ``tb/run.sh`` (ed8b46f)
   * - a084a16
     - 17b2d55
     - a084a16
     - script (03651b3), ``tb/run.sh`` (ed8b46f)
   * - 7ee7745
     - a084a16
     - 7ee7745
     - script (03651b3), ``tb/run.sh`` (ed8b46f)
   * - 60a3132
     - 7ee7745
     - 60a3132, and in a second run ed8b46f, whose RTL is that of 60a3132
     - script (03651b3), and ``tb/run.sh`` (ed8b46f) in the first run
   * - 9179dbe
     - 60a3132
     - 9179dbe
     - script (03651b3)
   * - d5cef7a
     - 9179dbe
     - d5cef7a
     - none
   * - ECO
     - 57f250a
     - 57f250a with ``eco/tb.patch``
     - none
   * - 0332052
     - 2d05a24
     - 0332052
     - none
   * - b5f1909
     - 0332052
     - b5f1909
     - none
   * - 221221f
     - b5f1909
     - 221221f
     - none
   * - 88080a3
     - 221221f
     - 88080a3
     - none
   * - e7e7c55
     - 939d392
     - e7e7c55
     - none

For the ECO revision, the worktree of 57f250a (RTL of d5cef7a) was patched with the commands of
``eco/eco.mk``. ``rtl/``, ``tb/`` and ``model/`` were copied to the worktree's ``build/eco``, and
``eco/ot_order.patch``, ``eco/tb.patch`` and ``eco/model.patch`` were applied there in that order
with ``patch -d build/eco -p1 -F0 -N --no-backup-if-mismatch -r -``. All three applied cleanly.
The patched copies then replaced the worktree's own ``rtl/``, ``tb/`` and ``model/``, and
``scripts/compare_traces.sh 57f250a`` ran the ECO bench on the base and on the ECO RTL.

The latency run (``+test=latency +seed=2``) was also run on the two binaries of each comparison,
for its figures (section 5).

3. Results
==========

The results are given below. A match gives the number of trace lines. A difference gives the
line counts of the old and the new trace and the cycle of the first differing line.

.. list-table:: Workload trace against the RTL before each change
   :header-rows: 1
   :widths: 10 26 24 40

   * - Commit
     - Change
     - Trace comparison
     - Reason of the shift
   * - 44458b4
     - Bank events straight to ``ot_order``, two dispatches a cycle at the top
     - 21,259 against 25,145 lines, first difference at cycle 378 (line 10)
     - A snoop is taken one cycle sooner, beside an update to another bank (section 4.1)
   * - 17b2d55
     - Ordering partition's reset registered, age matrix rewritten
     - Match, 25,145 lines
     -
   * - a084a16
     - Bank updates issued from the queue only, bank reset registered
     - 25,145 against 24,721 lines, first difference at cycle 311 (line 3)
     - The run starts 8 cycles later, and responses then move by one cycle from cycle 384 on
       (section 4.2)
   * - 7ee7745
     - ``PWT_ENTRIES`` from 40 to 48
     - Match, 24,721 lines
     -
   * - 60a3132
     - Protocol model's rules (upgrade of a line not held, held entries, full-mask sectors)
     - 24,721 against 24,834 lines, first difference at cycle 450 (line 164)
     - A recall that the old RTL does not issue, after an upgrade that now acts as a fill
       (section 4.3)
   * - 9179dbe
     - Queue-entry clock gates driven from flops
     - Match, 24,724 lines
     -
   * - d5cef7a
     - Notice acceptance registered in ``ot_order``
     - 24,724 against 24,861 lines, first difference at cycle 1236 (line 1815)
     - A release writeback's entry is freed one cycle later, so the next grant takes another
       identifier, and a release completes one cycle later (section 4.4)
   * - ECO
     - A shared snoop skips a writeback whose sector-dirty bits miss its sector
     - 24,861 lines each, first difference at cycle 750 (line 836 of the ECO trace)
     - A shared snoop of a clean sector is answered at once (section 4.5)
   * - 0332052
     - A waiting lookup finds the entries present at its arrival, and STATUS counts writebacks
       whose event waits
     - 24,861 lines each, first difference at cycle 614 (line 551)
     - A completed entry is held while a lookup of its bank waits, so a grant takes another
       identifier, and four responses change (section 4.6)
   * - b5f1909
     - A release of the window waits while a flush runs
     - Match, 24,861 lines
     -
   * - 221221f
     - Port readies cleared one edge before the port registers' reset
     - Match, 24,861 lines
     -
   * - 88080a3
     - APB handshake kept out of ``rst_n``
     - Match, 24,861 lines
     -
   * - e7e7c55
     - A flush start waits for every update accepted before the write of CTRL that starts it
     - Match, 24,861 lines
     -

The seven matching commits are cycle-exact at the ports on this run. The workload has no flush, no
reset after its start and no release during a flush, so the four matching repairs change no
cycle of it. For e7e7c55 the flush run (``+test=flush +seed=6 +trace``) of the same two binaries
was compared as well, outside the script, and its 24,567 trace lines are identical. That run
starts each flush with the update port empty. The comparison of 9179dbe
repeats the figure of the Bank Queue Clock Gates record (section 3)::

    TRACES MATCH: 24724 lines of +test=workload +seed=1 against 60a3132

The other two matches ended::

    TRACES MATCH: 25145 lines of +test=workload +seed=1 against 44458b4
    TRACES MATCH: 24721 lines of +test=workload +seed=1 against a084a16

At 7ee7745 the highest identifier in either trace is 32, so the eight added entries are never
granted in this run. Each of the four differing base commits changes the port behaviour by
design, as its commit message states.

4. Causes of the Differences
============================

4.1 Dispatch at the Top (44458b4)
---------------------------------

The script reported::

    TRACES FAIL: the port traces differ, first difference:
    10,4817c10,5865
    < TRACE 379 snp a6091f8 2 2
    < TRACE 380 upd a60910c 0 4

The new RTL takes that snoop at cycle 378, beside the update of line a62e16b in another bank::

    TRACE 378 upd a62e16b 0 1
    TRACE 378 snp a6091f8 2 2

The top now lets the younger of its two port heads leave in the same cycle as the older one when
it goes to another bank, so the snoop port register empties sooner. The workload takes 7,000
updates and 6,769 snoops in 12,000 cycles, against 5,771 and 5,770 before. Events also go
straight to ``ot_order``, and the worst unblocked snoop of the latency run falls from 10 to 9
cycles.

4.2 Bank Reset and Update Issue (a084a16)
-----------------------------------------

The script reported::

    TRACES FAIL: the port traces differ, first difference:
    3,624c3,595
    < TRACE 311 apb 1 4 a6 0
    < TRACE 367 apb 1 0 1 0

In the new trace the same APB transfers end at cycles 319 and 375, and the first update and
snoop are taken at cycle 384 instead of 376. The bench configures the design once every ready
has risen after the clear walk. The bank's reset is now registered, so the bank leaves reset one
cycle later, and the configuration starts on the next APB clock edge, eight core cycles later.
With the new trace moved back by 8 cycles, the two traces agree up to cycle 384, where the first
response leaves one cycle later (385). Later responses move by one cycle in either direction,
because an update now issues from the queue a cycle after it is taken, while a snoop lookup
still reads the SRAM straight from the input.

4.3 Protocol Model Rules (60a3132)
----------------------------------

With the testbench of 60a3132 the script reported::

    TRACES FAIL: the port traces differ, first difference:
    163a164
    > TRACE 450 wb a6091c6 ffffffffffffffffffffffffffffffff 2 f 3

At cycle 431 the workload sends an UPGRADE of line a6091c6, which is not held. The old RTL drops
it as a protocol error. The new RTL installs the line clean-owned, as the protocol model
requires, so the FILL_OWNED of line a62e1c6 at cycle 440 finds the slot occupied and recalls
a6091c6 (cause 3). The command carries the full mask, so it reports all four sectors. The
testbench of 60a3132 still follows the old rules and rejects the new RTL (5,805 errors, stopped
by the progress watchdog at cycle 18,702). The testbench of ed8b46f follows the new rules and
passes the new RTL but rejects the old one (6,054 errors). With it the first difference is at
the same cycle, where that bench has sent an EVICT of the line at cycle 440::

    > TRACE 450 wb a6091c6 0 2 0 1

No testbench passes both RTLs, so this comparison rests on runs in which one side fails its
checks.

4.4 Notice Acceptance (d5cef7a)
-------------------------------

The script reported::

    TRACES FAIL: the port traces differ, first difference:
    1815c1815
    < TRACE 1236 wb a609144 3d392d7be2934f90000000000000000 1 c 1
    ---
    > TRACE 1236 wb a609144 3d392d7be2934f90000000000000000 7 c 1

The command leaves in the same cycle with the same line and mask, but with identifier 7 in place
of 1. Entry 1 held a release writeback (cause 0, sent at cycle 1124) that completed at cycle
1222, and entry 7 a downgrade that completed at cycle 1223. A release writeback's entry is freed
only after its bank has accepted the notice, and the acceptance now reaches the entry one cycle
later. The next grant therefore found entry 1 still in use and took entry 7, and later grants
differ from there on. With the identifiers left out, the first line that
moves in time is a release handshake (``rel`` of line a61b900) at cycle 3045 instead of 3044,
since a release is done only when every entry of its set has had its notice accepted. This is
the shift stated in the First Full Pass S1 to S3 record (section 3.1). The new trace has 137
more lines in the 12,000 cycles, and the throughput rises from 111% to 112%.

4.5 ECO Revision
----------------

The script reported::

    TRACES FAIL: the port traces differ, first difference:
    835a836
    > TRACE 750 rsp ff
    986c987
    < TRACE 823 rsp 680ff

The shared snoop of line a62e1c0, sector 0 (identifier 0ff, taken at cycle 731) arrives while
the eviction of that line (identifier 2, sent at cycle 722, sector-dirty bits 1010) is pending.
The base answers it at cycle 823, five cycles after that writeback's completion at cycle 818,
with waited 1 and sectors 1010. The ECO RTL skips the writeback, since sector 0 is clean in it,
and answers at cycle 750 with waited 0 and sectors 0. The ECO Revision document (section 6.2)
reports that the base bench on the ECO RTL rejects this response of the workload (cycle 750), and
it gives no cycle-by-cycle comparison, so the comparison was made here.

Over the run, 19 responses are answered 9 to 89 cycles sooner with waited 0 and sectors 0. A
further 32 responses leave one cycle sooner and 2 one cycle later, as the response stream's
order changes. 88 writeback and completion lines carry another identifier, because a skipped
entry is not held by a waiting row and is free sooner. The first of them is at cycle 4436. With
the identifiers left out, every update, snoop, release, APB transfer, writeback and completion
is the same in both traces.

4.6 Lookup Search at Arrival (0332052)
--------------------------------------

The script reported::

    TRACES FAIL: the port traces differ, first difference:
    551c551
    < TRACE 614 wb a62e165 ffffffffffffffffffffffffffffffff 3 f 3
    ---
    > TRACE 614 wb a62e165 ffffffffffffffffffffffffffffffff 6 f 3

The command leaves in the same cycle with the same line and mask, with identifier 6 in place of
3. A completed entry of a bank is now kept while a lookup of that bank waits in its input
register, and the grant found entry 3 still in use. Why that lookup waited (a full conflict
queue, a full response stream or another bank in the round robin) was not read.
With the identifiers of ``wb`` and ``cpl`` left out, the first differing line is at cycle 3905,
and four of the 6,775 responses differ:

.. list-table:: Responses that differ, workload seed 1
   :header-rows: 1
   :widths: 20 40 40

   * - Snoop identifier
     - Before (cycle, data)
     - After (cycle, data)
   * - 7a0
     - 3905, state 0, sectors 0, waited 0
     - 3906, state 0, sectors 1111, waited 1
   * - a9d
     - 5359, state 0, sectors 0, waited 0
     - 5360, state 0, sectors 0, waited 1
   * - a9c
     - 5360
     - 5361, the same fields
   * - aa8
     - 5361
     - 5362, the same fields

Snoops 7a0 and a9d each arrived while a completed writeback of their line was not yet freed, and
waited in the input register. The old RTL freed that writeback before the lookup was taken and
answered without it. The new RTL finds it, reports its sectors and sets waited, as the
specification asks (Specification, section 4.2). The two other responses follow one cycle later
in the response stream. Line counts, throughput and latency are unchanged.

5. Bench Figures
================

The figures that the workload and latency runs printed for the RTL before and after each change
are given below. Latency is the worst unblocked snoop and the worst blocked snoop after its last
completion, in cycles.

.. list-table:: Workload and latency figures, before and after
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Commit
     - Throughput (%)
     - Writebacks per 100 cycles
     - Unblocked latency
     - Blocked latency
     - Verdicts
   * - 44458b4
     - 96, 114
     - 15, 17
     - 10, 9
     - 5, 5
     - pass, pass
   * - 17b2d55
     - 114, 114
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass
   * - a084a16
     - 114, 112
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass
   * - 7ee7745
     - 112, 112
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass
   * - 60a3132, own testbench
     - 112, none
     - 17, none
     - 9, none
     - 5, none
     - pass, fail
   * - 60a3132, testbench of ed8b46f
     - none, 111
     - none, 17
     - none, 9
     - none, 5
     - fail, pass
   * - 9179dbe
     - 111, 111
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass
   * - d5cef7a
     - 111, 112
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass
   * - ECO
     - 112, 112
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass
   * - 0332052
     - 112, 112
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass
   * - b5f1909
     - 112, 112
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass
   * - 221221f
     - 112, 112
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass
   * - 88080a3
     - 112, 112
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass
   * - e7e7c55
     - 112, 112
     - 17, 17
     - 9, 9
     - 5, 5
     - pass, pass

A failing run prints no figures. The ECO bench also gives ``passed_snoops`` (snoops answered
while a writeback of their line was open) as 0 on the base RTL and 11 on the ECO RTL, as in the
ECO Revision document (section 6.1).

6. What Failed or Went Unchecked
================================

* The first comparisons of 44458b4, 17b2d55, a084a16, 7ee7745 and 60a3132 used each commit's own
  ``tb/run.sh``, which ignores ``OT_TB_OUT`` and ``OT_TB_DESIGN``. Both builds then went to
  ``build/tb`` from the work tree's RTL, and the script reported a match for every one of them,
  44458b4 included (``TRACES MATCH: 25145 lines of +test=workload +seed=1 against c299db4``).
  These results were discarded, and the comparisons were run again as in section 2.
  ``scripts/compare_traces.sh`` neither checks that the reference build read the reference RTL
  nor reads the bench verdicts, so a tree older than ed8b46f gives a false match with it.
* For 60a3132 no testbench passes both RTLs (section 4.3).
* Only the workload with seed 1 was compared by the script. For 17b2d55, 7ee7745 and 9179dbe, the
  latency run's traces (``+test=latency +seed=2 +trace``) from the same binaries were also
  identical (221 lines each). The resets, stress, directed, flush and later runs were not
  compared.
* The comparisons with identifiers left out (sections 4.4 and 4.5) and the counts of changed
  responses were made on the saved traces outside the script.
* The commit of run P1 is inferred from the commits (section 1), since no record names it.
* Loop slack was not measured in these runs. For the four repairs it is given before and after
  in Run Record S19 (section 5); only 0332052 changes ``ot_order``. e7e7c55 changes only the
  top's dispatch and leaves ``ot_order`` and its loop as they were.
