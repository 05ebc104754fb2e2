==================================================================
Run Record: S19, Four RTL Repairs Laid Out From an Empty Build
==================================================================

1. Setting
==========

Run S19 lays out the four RTL repairs of commits 0332052, b5f1909, 221221f and 88080a3 (RTL
Changes After the First Placement, sections 3 and 4.6) at every level that they change. The
machine was replaced before the run, so the build folder started empty and every level was
built from the committed files: ``ot_bank`` (its RTL is unchanged), ``ot_order`` (repair 1),
the ECO revision of ``ot_order`` on the repaired base, and ``ot_top`` (repairs 2 to 4). Thread
counts are the pinned ones: ``ot_bank`` 6, ``ot_order`` 8, ``ot_top`` 12, ECO stage 6. The levels
ran side by side with sign-off runs and bench builds, up to about 26 threads on 15 cores, so
wall times are upper bounds.

The top's layout and the ECO top had not ended when the session's runs stopped. They go on in
a later session from their stage stamps.

2. Repairs and Their Tests
==========================

Each repair has a test in the project's bench that fails on the RTL before it (commit 2d05a24)
and passes after it. The bench keeps twelve runs, so the new tests run at the end of existing
runs, and each also runs alone by ``+test=NAME``.

.. list-table:: Repairs, tests and their verdicts before and after
   :header-rows: 1
   :widths: 16 22 32 30

   * - Commit
     - Test (run)
     - First miss on the RTL before the repair
     - After the repair
   * - 0332052
     - ``lookup_wait`` (directed); ``ot_order_tb`` scoreboard decided at arrival, with an
       occupancy check
     - "STATUS shows 1 PWT entries in use with downgrade 0 and recall 4 outstanding"; "wb_id 20
       issued again for 01c66e904 while snoop 0000007f, whose lookup found it, is unanswered";
       ``ot_order_tb``: "response 01025 did not wait for a writeback of its line" (40 of 40
       seeds of random and resets)
     - pass; ``ot_order_tb`` 160 of 160 runs (seeds 1 to 40 of each run)
   * - b5f1909
     - ``flush_release`` (flush)
     - "release of size 0 ended at cycle 848 while recall 0 of its line was outstanding"
     - pass
   * - 221221f
     - ``reset_ports`` (resets)
     - "readies upd 1 snp 1 cpl 1 rel 0 at clk edge 4 after rst_n fell 0.08 ns after an edge"
     - pass
   * - 88080a3
     - assertion ``answer_held`` in ``ot_apb_regs``; ``apb_reset`` (resets)
     - the assertion, pasted into the RTL before the repair: "APB answer changed without an
       acknowledge toggle" (114 times in the sweep run, once during the power-on reset)
     - pass; 143 of 222 reads across a core reset end OKAY with the ID value, 79 with PSLVERR

The sign-off command's bench rules bar a bench from reaching inside the design, so the
assertion that the APB answer changes only with the acknowledge toggle stands in the RTL, where
every run of the bench fires it. At the ports, ``apb_reset`` cannot tell the two designs apart:
both outcomes of a read across a core reset are allowed (Ports, section 7), and the RTL before
the repair also passed it, with 39 reads OKAY and 183 with PSLVERR.

The reference model gained the rule that a release of the window does not complete during a
flush while a writeback is in flight (``model/ot_model.py``, with a passing and a failing case
in ``tests/cases``). On the repaired RTL every one of the twelve bench runs passes (52.7 s at
``-O0``), and so does every run of the ECO bench on the ECO RTL (``make eco-bench``: 12 passed,
then ``TRACE PASS 7002 upd, 6775 snp, 6775 rsp, 2140 wb, 2140 cpl``). The formal proofs of
``make formal`` pass and their controls fail, after the release and skid harnesses got the new
inputs.

3. Port Traces
==============

Each repair was compared with the RTL before it on the sustained workload
(``scripts/compare_traces.sh``, ``+test=workload +seed=1``), each in a worktree of its own commit
(RTL Changes After the First Placement, sections 3 and 4.6). Repairs 2 to 4 are cycle-exact, with
24,861 trace lines each. Repair 1 differs from cycle 614 on: a completed entry is held while a
lookup of its bank waits, so a grant takes another identifier, and four of the 6,775 responses
change. Two of them now report a completed writeback of their line that the old RTL had freed
before their lookup was taken. Throughput (112%), writebacks per 100 cycles (17) and the latency
figures (9 and 5 cycles) are unchanged by every repair.

4. Ordering Partition
=====================

The repaired ``ot_order`` was laid out from synthesis to scan shift in one make run, 19:36 to
22:13 UTC (detailed route 59 min, repair and full reroute 70 min at 8 threads). The figures are
compared with the S12 partition, which the S18 clean build had repeated exactly.

.. list-table:: Ordering partition, S12 against S19
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S12 (RTL before the repairs)
     - S19
   * - Synthesized cells (sign-off ``synth_cells``)
     - 19,891
     - 20,194
   * - Placed cells, final database
     - 22,038
     - 22,100
   * - Router markers by pass, detailed route
     - not read
     - 7,588, 1,006, 757, 10, 0
   * - Before repair (``eco_before_timing.rpt``): setup at SS
     - not read
     - -21.3 ps (TNS -306.0 ps)
   * - Repair: cells changed, nets rerouted, markers by pass
     - 46, 23,604 (S11), not read
     - 23, 21,937, 7,425, 1,094, 709, 9, 1, 1, 0
   * - Final database (``final_timing.rpt``): setup at SS, hold at SS and FF
     - not read
     - +6.5 ps, +15.9 ps, +5.1 ps
   * - Register clock at SS, min / mean / max
     - 258.1 / 278.1 / 299.3 ps (S11)
     - 260.8 / 282.6 / 303.9 ps

The new hold of completed entries adds a 4-to-1 select of the waiting lookups by each entry's
bank, in the partition's top-level logic, from the input registers and the round robin's take
into each entry's release. The partition's worst setup path at sign-off is new too: from a
bank's input register through the decode of waiting identifiers into the occupancy count
(``g_bank[3].u_input/out_data[23]`` to ``u_track/pwt_used[4]``, +6.5 ps at SS). In S12 the worst
path had +11.3 ps.

Picture: runs/images/ot_order_placed_s19.png (placement, by module).

5. Issue-Select Loop
====================

The loop of the ordering partition before and after repair 1 (``make loop-slack``). Repairs 2 to
4 change no RTL of ``ot_order``.

.. list-table:: Loop slack, S12 (RTL before the repairs) against S19, in ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path
     - Setup SS, S12
     - Setup SS, S19
     - Hold FF, S12
     - Hold FF, S19
   * - clear, after detailed route
     - +207.0
     - +208.1
     - +122.7
     - +113.2
   * - pick, after detailed route
     - +289.8
     - +311.5
     - +121.5
     - +116.5
   * - entry free, after detailed route
     - +774.3
     - +751.8
     - +66.7
     - +87.9
   * - clear, final database
     - +206.8
     - +207.7
     - +124.4
     - +113.4
   * - pick, final database
     - +275.2
     - +314.3
     - +121.8
     - +116.2
   * - entry free, final database
     - +774.1
     - +754.3
     - +67.4
     - +87.4

On the sign-off parasitics (``make loop-slack-signoff``) the loop reads as on the final database:
setup +207.7, +314.3 and +754.3 ps, hold +113.4, +116.2 and +87.4 ps. The entry-free path ends in
the entry's release, whose hold term now also takes the waiting lookups, and its setup slack
fell by 20 to 22 ps. The path was not read gate by gate. Every loop path keeps more than 110 ps
of setup and 80 ps of hold.

6. ECO Revision on the Repaired Base
====================================

6.1 Cone Copy Over the Limit
----------------------------

The first ECO stage run on the repaired base stopped in its cone copy::

    patch: 8870 endpoints compared, 1431 changed, 0 registers added
    patch: 302 cells added, 54 removed, every endpoint matches
    patch: error: 302 cells added, more than the 250 allowed

On the S18 base the copy needed 206 cells. Of the 302, 192 lay in ``u_pwt`` (the skip term, as
before), 4 in the partition's top-level logic and 81 in ``u_track``, whose RTL the patch does not
touch. The changed endpoints included ``u_track/pwt_used[2]`` to ``[5]``. The ECO synthesis had
mapped ``ot_order_track`` to another structure than the base's synthesis did: the module's text
in the two netlists differs from its 718th line on, although both come from the same RTL. The
occupancy count now has a third input per entry (repair 1), and the comparison's simulation and
ABC proof could not show the upper bits of the 48-input count equal under the two structures. In
a separate trial on a 48-input count mapped two ways, ABC's ``fraig``, ``iprove`` and
``dprove`` did not prove the equality either (the last two stopped at 2 minutes).

6.2 Fix
-------

After the ECO synthesis, ``flow/eco/reuse.py`` puts the base netlist's module in place of every
kept module whose RTL file the patch leaves as it is, and fails if a port list differs
(``reports/eco_reuse.rpt``)::

    changed rtl modules  ot_order ot_order_pwt ot_order_pwt_skip
    modules reused       86 of 89

The cone copy then gave::

    patch: 8870 endpoints compared, 1427 changed, 0 registers added
    patch: 205 cells added, 0 removed, every endpoint matches

6.3 Stage
---------

The stage's placement and full reroute started at about 22:45 UTC at 6 threads. Its router
markers by pass were 9,245, 1,829, 1,394, 104, 18 and 5 by 01:10 UTC, against 9,196, 1,892,
1,269, 13, 4, 4 and 0 in S18. The stage's route had not ended at the stop, and it runs again
from its start, since it saves no database before the route ends. Its threshold swaps, views, the
sign-off of the revision and the ECO top are left to a later session. The frozen table's
``except`` list in ``signoff/ot_order_eco.toml`` names the S18 stage's moved cells and must be
set from this stage's cell report before the revision is judged.

7. Top
======

The repaired top was synthesized, floorplanned, placed, given its clock tree and routed globally
from 22:14 UTC on, at 12 threads. At global route (``grt_timing.rpt``):

.. code-block:: text

   corner    setup_wns  setup_tns   hold_wns   hold_tns
   slow           -8.4      -16.5       25.2        0.0
   fast          237.8        0.0       -7.7      -47.2
   cells    16205, SLVT 1.7 %, LVT 31.0 %

The S15 build tree's top read -21.8 ps setup and +1.5 ps hold at FF there, and the S18 clean
build's -49.7 ps and -6.8 ps. The detailed route started at about 22:35 UTC. Its markers by pass
were 8,564, 2,750, 2,710, 676, 408, 301, 294, 293, 293, 226, 219, 176, 125, 103, 70, 70, 6, 6,
6, 4, 2, 2, 1, 1, 1, 1, 1 and 0. It ended at 00:46 UTC with no marker, antenna violation or
unrouted net, after 2 h 11 min, of which it was suspended from 23:51 to 00:12 UTC so that the
sign-off runs had the cores. Extracted, before the first repair round
(``eco_round1_before_timing.rpt``):

.. code-block:: text

   corner    setup_wns  setup_tns   hold_wns   hold_tns
   slow          -23.4      -58.4       29.0        0.0
   fast          250.0        0.0       -0.4       -0.8
   clk      slow  registers 2670 latency min 520.3 mean 556.4 max 598.7

The first repair round was running when the session's runs stopped, so it is lost and runs again
from the routed database. The top's repair rounds, views, scan shift and sign-off, the ECO top,
flat timing and the layout check of the top are left to a later session.

8. Verdicts
===========

.. list-table:: S19 sign-off runs (``make signoff-LEVEL SIGNOFF_FLAGS=--record``, 4 jobs)
   :header-rows: 1
   :widths: 24 76

   * - Level
     - Verdict
   * - ``ot_bank``
     - SIGNOFF PASS, 28 passed: setup +4.944 ps, hold +8.143 ps, the figures of S12; IR drop
       0.44% (VDD) and 0.46% (VSS), clock pin slew 25.8 ps at TT, port skew 26.9 ps at SS
   * - ``ot_order``
     - SIGNOFF PASS, 27 passed: setup +6.482 ps at SS (``g_bank[3].u_input/out_data[23]`` to
       ``u_track/pwt_used[4]``), hold +5.135 ps at FF, clock pin slew 52.6 ps at TT, port skew
       13.6 ps at SS, IR drop 0.18% (VDD) and 0.18% (VSS), mutants 28 of 30 and 20 of 20

A first sign-off run of each partition in S19 was started while the bench was being changed, and
read a bench in between: ``ot_bank`` failed its design check (the bench then reached inside the
design) and gate-level runs, and ``ot_order`` its mutant check (a throughput check of that bench
version failed with no mutant on). Both runs were discarded and run again on the committed bench.

9. What Failed or Went Unchecked
================================

* The ECO revision on the repaired base, both tops, flat timing and the top's layout check were
  not finished in S19 (sections 6.3 and 7). No level of the ECO revision and no top is judged
  on the repaired RTL.
* ``apb_reset`` passes on the RTL before repair 4 as well; only the RTL assertion tells the two
  designs apart (section 2).
* The second form of the waiting-lookup fault is caught in 5 of 24 cases on each seed tried, and
  depends on the round robin's timing.
* ``ot_order``'s new mutant survivor 17 has no test, and with the design's own bench alone the
  partition catches 25 of 30, so its release run would fail the mutant check (Mutant Survivors,
  section 7). The top's survivor 7 was read as equivalent, and no proof was written.
* ``make trace`` stopped on the bench's first log line, because the target called
  ``model/check_trace.py`` without ``--log``. The target now passes ``--log``; the check was run on
  the workload log of the repaired RTL (TRACE PASS), and ``make trace`` itself was not run again.
* The clean ``make signoff`` from a clean checkout was not run. The top's clock-tree stage still
  does not repeat from equal inputs (S18, section 4).
