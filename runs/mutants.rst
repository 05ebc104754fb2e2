===================================================
Run Record: Mutant Survivors, Better Tests, Proofs
===================================================

1. Setting
==========

The sign-off mutant check was run at every level on the frozen RTL, each time with the command
of the level and two cores::

    signoff run signoff/LEVEL.toml --only mutants -j 2 --out /var/cache/carrizozo-ot/mut_LEVEL

It drew the same mutants as the S11 sign-off runs and left 14 survivors: two in ``ot_bank``,
five in ``ot_order`` and seven in ``ot_top``. Each survivor's changed line was read and given a
verdict. Where the changed behaviour can be seen at a port, a test was written. Where it cannot,
a proof was written that the change leaves every output the same, or the verdict says why
neither was possible. No RTL was changed.

2. New Tests
============

``tb/ot_order_tb.sv`` is a testbench of ``ot_order`` at its own ports. It plays the four banks
and the host side, with backpressure on every channel, and holds a scoreboard of writebacks,
lookups and notices. It checks every response against the writebacks of its line that can
still be matched when its event is taken, the order of responses of one line, one notice for
each completed release writeback, stable payloads while a channel waits, the round-robin order
of bank events, ``rel_done`` and ``flush_done`` against the entries they wait for, one
``err_cpl`` pulse for each stray completion, the occupancy counts once quiet, and every output
during reset. Its runs are listed under ``[[extra_bench]]`` in ``signoff/ot_order.toml``, so
the sign-off mutant check uses them, and ``make bench-order`` (``tb/bench.mk``) runs the same
ones. It checks the base revision's strict ordering rule, and the ECO's sign-off configuration
does not name it.

.. list-table:: Runs of the ot_order testbench
   :header-rows: 1
   :widths: 26 54 20

   * - Run
     - Contents
     - CPU time
   * - ``test=random,seed=1``
     - Eight rounds of mixed traffic with parked, early and stray completions, a release in
       each round, a flush at the end
     - 0.14 s
   * - ``test=notices,seed=2``
     - Every pair of one bank's entries waiting together for a notice channel held low,
       then backlogs in chosen completion orders
     - 0.69 s
   * - ``test=resets,seed=3``
     - Twelve resets in traffic, a stray completion offered across each odd one
     - 0.04 s
   * - ``test=order,seed=4``
     - Walk-done events from every bank at once, then early completions with the table held
       up to every fourth identifier
     - 0.07 s

The top's testbench gains the run ``test=windows,seed=12`` in ``designs/ot_bank.json`` and
``designs/ot_top.json``. It drains release notices into each bank while snoops of idle lines
reach an empty queue in every phase of a notice, then checks that every released line is
clean-owned. It then parks writebacks so that the banks hold the last four identifiers, and
lands early completions on each of them. The run takes 0.14 s of CPU time. The existing tests
are unchanged.

Each new test was seen to fail on the changed RTL: the sign-off runs below catch the mutants
with it, and on changed copies of the RTL (a ``sed`` edit of one line in a build folder) the
ot_order testbench failed on the round-robin change of ``ot_top`` mutant 22 (``bank 2 taken
after bank 3, ahead of bank 0, out of round-robin order``) and on entry 47's early-completion
change of ``ot_top`` mutant 101 (progress watchdog).

3. Proofs
=========

``formal/`` holds one SBY file for each proof, with its harness, and ``formal/formal.mk`` runs
them (``make formal``, 2 min 9 s on two cores). Every file has a control task that runs the same
check on a changed copy that must fail, and every control failed. The changed copies are made
in ``build/formal`` by ``formal/mutate.sh``, which stops if the named line no longer holds the
text it replaces. All proofs use ``abc pdr`` from a start of zeros, with the kit's clock gate
model and ``multiclock on``. The harnesses around more than one block take every input through
a flop, because in the design each such input changes only after a clock edge.

.. list-table:: Proofs
   :header-rows: 1
   :widths: 20 50 30

   * - Target
     - What is proved
     - Conditions
   * - ``formal-early_clear``
     - Entry 39 with the mutant equals the RTL entry at every output
     - None, every input free
   * - ``formal-bank_invariants``
     - No queue entry of a bank is a release walker operation, no walk-done event carries a
       writeback, and no event leaves the bank in its clear walk
     - SRAM read data free
   * - ``formal-order_allocate``
     - Entry 0's allocation term with the mutant equals the RTL's term
     - Functional mode, and bank events as ``formal-bank_invariants`` proves them
   * - ``formal-order_notice_source``
     - A pending notice, a notice register and a table entry of ``ot_order`` name only banks
       whose events were accepted since the partition's reset
     - Functional mode
   * - ``formal-notice_skid``
     - Bank 0's notice source, the transport register with and without the mutant, and the
       whole bank: the two registers agree at every output
     - No bank 0 notice pending in the bank's clear walk, which ``formal-order_notice_source``
       and ``formal-bank_invariants`` give
   * - ``formal-response_stale``
     - Response stream and top response merge: every handshake equal in every cycle, and
       ``rsp_data`` equal whenever the top is out of reset
     - A reset lasts at least three cycles
   * - ``formal-release_payload``
     - Release port and dispatch: everything the rest of the top reads is equal
     - The release handshake of the port document (Carrizozo-OT Ports, section 3.6), and no
       ``rel_done`` while a release start waits for the dispatch

``formal-evict_mask`` compares the bank with and without ``ot_bank`` mutant 97. The mutant copy
changes line 85 of ``ot_bank_update.sv`` (``mask_write = owned`` to ``1'b0``), which is the same
function as the mutant at line 82, because only the mask write of a hit eviction depends on that
match. Both banks take the same inputs in functional mode. One state memory serves both, which
holds while their state pins agree, and that is asserted. Each bank has its own copy of the mask
of one watched slot, chosen freely at the first edge, and reads of every other slot return free
data, the same in both banks. That is enough because mask data never steers control, and the
mask of a slot reaches only writes of that slot and commands of operations on it, so any
difference would show with that slot watched. The invariant is that both banks hold the same
mask for the watched slot while its state is valid, since a slot becomes valid only by a fill or
an upgrade miss, and both write the mask at the same edge as the state. A second check asserts
that mask data is only taken after a read of that memory and address. The control also stops a
fill from writing the mask, so that a refilled line keeps the stale mask. Neither task finished,
so the target is not in ``make formal``.

.. list-table:: Runs of formal-evict_mask, one core
   :header-rows: 1
   :widths: 22 22 14 42

   * - Task
     - Engine
     - Wall time
     - Result
   * - proof, one assertion per port
     - ``abc pdr``
     - 4 min
     - Stopped, undecided. Two of 30 outputs proved.
   * - control
     - ``abc pdr``
     - 32 min
     - Stopped at frame 15, undecided. No counterexample.
   * - control
     - ``abc bmc3``
     - 5 min 31 s
     - Time-out at step 16 (8 cycles), no counterexample.

The proof task as now written (one assertion, ``abc scorr; pdr``) was not run. Signal
correspondence alone reduces the model from 6991 to 4500 latches in 28 s. Mutant 97 therefore
remains a survivor, believed equivalent by the reading above but not proved, and the control has
not yet been seen to fail.

The second condition of ``formal-release_payload`` follows from the architecture (a release is
done only after the fourth walk-done event, and the banks walk only once the dispatch has sent
the start), but it was not proved. The proof also does not cover a requester that withdraws
``rel_valid`` before ``rel_ready``, which the port document rules out. Without the reset term,
``formal-response_stale`` fails: the mutant changes ``rsp_data`` in the first cycles of a core
reset, while ``rsp_valid`` is low, so mutant 17 is not equivalent bit for bit.

4. Survivors
============

The verdict of every survivor is given below. Lines are those of the frozen RTL.

.. list-table:: Survivors and verdicts
   :header-rows: 1
   :widths: 9 6 20 27 24 14

   * - Level
     - Mutant
     - Line
     - Verdict
     - Test or proof
     - Run
   * - ot_bank
     - 31
     - ``ot_bank_pipe.sv:154``
     - Snoop bypass opens only beside a held notice, which is then lost. Not driven before.
     - Caught by ``test=windows,seed=12``
     - ci_ot_bank
   * - ot_bank
     - 97
     - ``ot_bank_update.sv:82``
     - An eviction leaves the mask of a now invalid slot. Every fill writes the mask before
       the slot is valid again, so no output changes. No test can show it at the ports.
     - ``formal-evict_mask``, undecided, survives
     - manual runs, section 3
   * - ot_order
     - 8
     - ``ot_order_first.sv:19``
     - The lowest-entry choice of notices can pick two entries. Needs two waiting notices.
     - Caught by ``ot_order_tb.test=notices``
     - ci_ot_order
   * - ot_order
     - 11
     - ``ot_order_pwt.sv:53``
     - ``cpl_ready`` high in reset. The top's port register hides it.
     - Caught by ``ot_order_tb.test=resets``
     - ci_ot_order
   * - ot_order
     - 21
     - ``ot_order_pwt_entry.sv:78``
     - Equivalent: ``early`` is only set while reserved, and leaves that state with it.
     - ``formal-early_clear``, still counted as a survivor by the sign-off command
     - ci_ot_order
   * - ot_order
     - 30
     - ``ot_order_notice.sv:31``
     - Entry 16 reads another bank's channel. Needs a notice waiting on bank 0 or 1.
     - Caught by ``ot_order_tb.test=notices``
     - ci_ot_order
   * - ot_order
     - 92
     - ``ot_order_notice.sv:74``
     - Bank 0's notice line changes while it waits.
     - Caught by ``ot_order_tb.test=resets``
     - ci_ot_order
   * - ot_top
     - 4
     - ``ot_order.sv:178``
     - Equivalent at the top: only a walk-done event with a writeback would allocate entry 0,
       and no bank sends one.
     - ``formal-bank_invariants`` and ``formal-order_allocate``, joined by the top, which wires
       each bank's event port straight to ``ot_order``
     - ci_ot_top
   * - ot_top
     - 5
     - ``ot_skid.sv:34``
     - Equivalent at the top: the bank 0 notice register keeps ``in_ready`` high when full,
       but it never fills, because ``ot_order`` offers a bank's notices at most every other
       cycle, a bank takes a held notice in its next read slot, and no notice comes in a
       clear walk.
     - ``formal-notice_skid``, ``formal-order_notice_source`` and ``formal-bank_invariants``,
       joined by the top's reset registers, which switch together
     - ci_ot_top
   * - ot_top
     - 17
     - ``ot_order_response.sv:62``
     - Changes a response slot that is no longer valid. Seen only on ``rsp_data`` during a
       core reset, with ``rsp_valid`` low, which the port document does not define.
     - ``formal-response_stale``, and no test is possible
     - ci_ot_top
   * - ot_top
     - 22
     - ``ot_order_event_select.sv:33``
     - Changes the order in which bank events are taken. At the top's ports that order only
       changes responses of different lines, which the port document leaves free.
     - Caught by ``ot_order_tb`` on a changed copy, which the top's check cannot use. No test
       at the top's ports can fail it (section 4.1)
     - manual build
   * - ot_top
     - 90
     - ``ot_top_release.sv:47``
     - The release payload register samples outside reset without ``rel_valid``. No output
       changes while the requester keeps the release handshake.
     - ``formal-release_payload``, under its two conditions
     - ci_ot_top
   * - ot_top
     - 101
     - ``ot_order_pwt_entry.sv:65``
     - Entry 47 loses an early completion. The table was never full when one arrived.
     - Caught by ``test=windows,seed=12``
     - ci_ot_top
   * - ot_top
     - 109
     - ``ot_bank_pkg.sv:88``
     - Equivalent: bank 2's queue never holds a release walker operation.
     - ``formal-bank_invariants``
     - ci_ot_top

4.1 Mutant 22 at the Top
------------------------

Mutant 22 changes ``after[2]`` of the event select to ``last[1] | ~last[0]``. With bank 0
pending while banks 2 and 3 present events in turn every cycle, the design takes bank 3 and
then bank 0, and the mutant takes 3, 2, 3, 2 and so on, so bank 0 waits until banks 2 and 3
leave a gap. This is a starvation fault under sustained contention. Every accepted snoop is
still answered once the load stops, so no run of finite length fails on a response that never
comes. A test at the top's ports would need a latency bound under contention. The specification
states the round-robin rule at the ordering input only (section 4.2), its latency limits and
those of the port document (Ports, section 5.2) hold without contention, and the port document
leaves the order of responses to different lines free (Ports, section 5.1). No such test was
built, since its limit would not come from the specification. The mutant stays a survivor at
the top and is caught by the ordering partition's bench at its own ports.

4.2 Mutant 26 of the ECO Top
----------------------------

In the ECO top's sign-off runs of S14 (``ot_top-eco``), mutant 26 survives: the skip term's
sector test ``~|(entry_sector[4*e +: 4] & search_need)`` in ``ot_order_pwt.sv`` of the patched
copy, stuck at 1, so that a shared snoop passes an uncompleted entry whatever its dirty sectors.
The top's bench then runs the ECO cases at the end of its protocol run. The faulty variant
``eco/bad/sector.patch``, which drops the same test in every entry, fails the ECO cases
(``make eco-bench-bad``: "dirty sector behind an eviction: snoop answered before its writeback
completed"). With the mutant on, sign-off's own mutant bench of the ECO top, run by hand
(``mutants/runs/26.log.cmd`` with ``+test=protocol`` and with ``+test=eco``), passes both runs.
The mutant is therefore likely one bit of the term in one entry of the generate loop, an entry
in which the ECO cases never hold a dirty-sector writeback; where the mutation lies in the
flattened netlist was not traced. The
answer is a better test: the ECO cases need a dirty-sector wait held in every PWT entry. It was
not written in S14, and the revision's top fails the mutants check (25 of 30, against 85%).

In S15 the mutant's select line was traced in sign-off's mutated netlist
(``mutants/mutated.v``): it forces the term of entry 41 alone. The ECO cases never placed an
eviction above the lowest entries, since the PWT grants the lowest free one. The new ECO case
"every PWT entry" (ECO Revision, section 6.1) parks an eviction in each of the 48 entries and
checks a clean and a dirty sector of each line. It was run on copies of the ECO RTL with the
same fault in entry 0, 41 and 47: with entry 41 or 47, ``test=eco`` and ``test=protocol`` both fail
with "dirty sector in entry N: snoop ... answered ... before its writeback completed". With
entry 0 the older ECO case "dirty sector behind an eviction" fails first, and a bench copy that
ran the new case alone failed on entry 0 too. The partition bench's ``test=order`` run has the
same sweep and fails on all three. The mirror fault (the term stuck at 0 in one entry) was not
run. In the ECO top's sign-off run of S15 mutant 26 is caught, and 26 of 30 mutants are caught
(86.7%), with the base top's survivors left.

5. Results
==========

After the changes, the sign-off checks that ``make ci`` runs at each level (``lock``,
``design``, ``bench``, ``coverage``, ``mutants``) were run with two cores, each into its own
folder (``/var/cache/carrizozo-ot/ci_LEVEL``). Every check passed. Line and branch coverage
are 100% at ``ot_bank`` and ``ot_order``, and 99.8% and 99.4% at ``ot_top``. The counts before
and after are given below.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ot_bank
     - 29 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - ot_order
     - 26 of 30
     - 29 of 30
     - 19 of 20
     - 20 of 20
   * - ot_top
     - 26 of 30
     - 26 of 30
     - 17 of 20
     - 18 of 20

With the design's own bench alone, which is what counts at a release, ``ot_order`` catches 26
of 30 and 19 of 20, as before. The wall times of the five checks on a loaded machine were
9 min 23 s (``ot_order``), 7 min 14 s (``ot_bank``) and 13 min 42 s (``ot_top``). The
ot_order testbench is built twice in that run (36 s for coverage, 123 s for mutants beside the
other build), and its four runs take about 1 s, so it adds one to two minutes. The new top run
adds under a second of CPU time to each use of the bench.

6. Not Run
==========

``make ci`` itself was not run, since its placement steps were out of scope, and neither was
``tb/run.sh``, which builds with three cores. ``make formal`` is not part of ``make ci``. No
gate-level simulation was run with the new top run, which the sign-off gatesim check will run in
``make signoff``. Survivor 97 has a proof harness whose proof and control are both undecided, 22
is caught only by the ot_order testbench, which the top's check cannot use, and the sign-off
command still counts 4, 5, 17, 21, 90 and 109 as survivors, since their proofs lie outside it.
The proofs that join at the top rest on its wiring as ``ot_top.sv`` and ``ot_top_reset.sv`` give
it, which was read, not proved.

7. Repaired RTL (S19)
=====================

The repairs of commits 0332052 to 88080a3 change the RTL that the top's draw reads, and the
draw of ``ot_top`` changed with it. The top's check of the S19 working tree before the fairness
test (``signoff run signoff/ot_top.toml -j 4 --only lock,design,bench,coverage,mutants``) gave
25 of 30, against the bar of 26:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1012 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Survivors 4, 5, 17 and 22 are those of section 4, at moved lines. Survivor 7 is new in the
draw: the reset of ``u_events.cq_used_q`` (the registered conflict-queue count behind
``STATUS[14:10]``) is lost, so the register follows the ordering partition's count during a core
reset too. That count is itself cleared two edges after the core reset asserts, and is 0 when
the reset ends. The only port that shows the register is an APB read of STATUS, and since
88080a3 an access that reaches the ``clk`` domain during a core reset is answered with the error
bit and data 0. No run of the bench can therefore see the lost reset, and the mutant was read as
equivalent at the top's ports. No proof of that was written.

Survivor 22 (section 4.1) now has a test. The four banks leave reset together and share one
read-slot phase, so banks 2 and 3 cannot present events in turn on every cycle for long, and the
starvation of section 4.1 cannot be built at the top's ports. A copy of the RTL with the
mutant's change shows another effect: after bank 3 the select prefers bank 2 over banks 0 and 1.
A stream of 480 snoops to banks 1, 2 and 3 in turn, one a cycle, was accepted in 505 cycles by
the design and in 676 by the copy. The new run ``fairness`` (at the end of the latency run)
checks that such a stream is accepted within 5/4 of its length, the requirement of one update or
snoop a cycle with addresses spread over banks, with margin. The check with it gave 26 of 30
and 19 of 20, with 22 caught by ``test=latency,seed=2``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 775 s

The draws of the two partitions changed too. ``ot_bank`` catches 30 of 30 (one proved
equivalent, two set aside) and 19 of 20, with survivor 97 as before. ``ot_order`` catches 28 of
30 (one proved equivalent) and 20 of 20. Its survivor 21 is that of section 4 (``formal-early_clear``).
Survivor 17 is new in the draw: in entry 28, ``is_allocated`` stuck at 1 in the state term
``completing & is_allocated``, so an early completion, which arrives while the entry is still
reserved and its allocation event waits in an input register, moves the entry to completed at
once instead of at its allocation. The entry then takes no allocation, and keeps the payload of
its previous use. A test needs an early completion of entry 28 in particular; none was written
in S19, and the survivor is open. With the design's own bench alone, which binds at a release,
``ot_order`` catches 25 of 30 (83.3%, against 85%), so its release run would fail the check.

8. Early Completion Behind a Parked Eviction (S20)
==================================================

Survivor 17 of section 7 now has a test. In the early run the snoop whose recall completes
early waits on nothing else, so the answer, the identifier's reuse and STATUS come out as in the
design even when entry 28 skips its allocation. The new test ``early_hold`` (end of the early
run) keeps an older eviction of the snoop's line parked, so that the snoop stays unanswered
after its recall has completed. STATUS must then count the recall's entry, and the bank's next
eviction must not take its identifier. Its rounds walk the recall over all 48 identifiers. The
check of ``ot_order`` with it (``signoff run signoff/ot_order.toml -j 3 --only
design,bench,coverage,mutants``, run ``s20_ot_order_function``) catches 29 of 30 and 20 of 20,
with 17 caught by ``test=early,seed=7``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 796 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 21 (all): rtl/ot_order_pwt_entry.sv:78: u_pwt.g_entry[39].u_entry.is_free stuck at 0 in 'allocating | is_free', in the logic of u_pwt.g_entry[39].u_entry.early
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

With the design's own bench alone the partition now catches 26 of 30, which meets the release
bar of 85% with no margin. Survivor 21 is the early-clear mutant of entry 39 that
``make formal-early_clear`` proves equivalent (section 4). The ECO revision's sign-off run of
S20 draws it too, as its survivor 22, and catches 29 of 30 in all but 25 of 30 with its own bench
alone (83.3%): mutants 0, 8, 12 and 30 of that draw are caught only by the partition's bench
``ot_order_tb``. Mutant 0 (bit 2 of the needed-sector set inverted in the skip term of entry 46)
escaped the ECO bench because its every-entry case never gave the top four entries sector 2
dirty. The case now runs four more passes with a single dirty sector per line and checks that
every entry met every sector (doc/eco.rst, section 6). The ECO revision's function check with
it (run ``s20_eco_function``) catches 29 of 30 and 20 of 20, and 26 of 30 with its own bench
alone (86.7%), with mutant 0 caught by ``test=eco,seed=9``. Mutants 8, 12 and 30 still pass every
run of the ECO bench.

9. Sign-Off Runs of S22
=======================

The sign-off runs of S22 drew the same mutants at every level as the function checks before
them. ``ot_order-eco`` (with the ECO bench's sector passes) catches 29 of 30 and, with its own
bench alone, 26 of 30 (86.7%), the release bar with no margin; its survivor 22 is the
early-clear mutant above. ``ot_top`` and ``ot_top-eco`` catch 26 of 30 each, with survivors 4,
5, 7 and 17 and control survivor 90 as in S21. ``ot_bank`` and ``ot_order`` pass as in S19.
Survivor 7 of the top still has no proof.

10. Sign-Off Runs of S23
========================

The top's sign-off runs of S23 (both layouts of runs/closure_s23.rst) drew the same mutants as
S22: ``ot_top`` catches 26 of 30 (survivors 4, 5, 7 and 17) and 19 of 20 controls (survivor 90).
Survivor 7 still has no proof.
