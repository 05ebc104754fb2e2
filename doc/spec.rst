=============================================
Carrizozo-OT Ownership Tracker: Specification
=============================================

1. Design
=========

The ownership tracker sits beside one 256 KB L2 slice of the accelerator and keeps the state of
each of its 2,048 lines of 128 bytes toward the host CPU's directory. It takes L2 updates and host
snoops, issues masked writebacks to the L2 data path, and answers every snoop after any writeback
of that line that was in flight when the snoop reached it. It is built in ASAP7 for 800 MHz at the
slow corner (SS, 0.63 V, 100 C) and is hardened as three levels.

.. list-table:: Levels
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Instances
     - Contents
   * - ``ot_bank``
     - ``u_bank0`` to ``u_bank3``
     - Line state and byte masks (three SRAMs), request queue, read-modify-write pipeline, walker
   * - ``ot_order``
     - ``u_order``
     - Pending-writeback table (PWT), conflict queue with dependency and age matrices, completions
   * - ``ot_top``
     - top
     - Port registers, broadcast buses, writeback and response merges, APB registers and crossing,
       reset synchronizers

The ports, codes, registers and ordering rules seen from outside are given in the Carrizozo-OT
port document (Ports). This document gives the organization that meets them, and derives the
sizes and margins.

2. Line State
=============

2.1 Address Fields
------------------

Bank = ``A[1:0]``, slot = ``A[10:2]``, tag = ``A[19:11]`` and window = ``A[33:20]``. Inside the
partitions a line is carried as ``line[17:0]`` = ``A[19:2]``. The top strips the bank and window
fields and adds them back on ``wb_addr``.

2.2 Memories
------------

Each bank holds three single-port SRAMs, 12 in all. Each is used through its own wrapper
(``ot_sram_256x32``, ``ot_sram_256x128``), with a simulation model in which a write replaces the
word, because the platform's model ORs writes.

.. list-table:: Bank memories
   :header-rows: 1
   :widths: 18 22 60

   * - Memory
     - Macro
     - Contents
   * - State
     - ``fakeram7_256x32``
     - Word ``A[10:3]``, two line entries a word, half ``A[2]``
   * - Mask 0
     - ``fakeram_256x128``
     - Byte masks of the slots with ``A[2]`` = 0, word ``A[10:3]``
   * - Mask 1
     - ``fakeram_256x128``
     - Byte masks of the slots with ``A[2]`` = 1, word ``A[10:3]``

2.3 Entry Format
----------------

A 16-bit line entry holds the fields below. Half 0 of a state word is bits ``[15:0]``.

.. list-table:: Line entry
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Values
   * - ``[8:0]``
     - tag
     - ``A[19:11]``
   * - ``[10:9]``
     - state
     - 0 invalid, 1 shared, 2 clean-owned, 3 dirty-owned
   * - ``[14:11]``
     - sector-dirty
     - Bit s set when a byte of sector s is dirty
   * - ``[15]``
     - writeback pending
     - Set by a release writeback, cleared by every later write, fill, eviction or snoop of the line

3. Bank
=======

3.1 Queue
---------

Each bank has an 8-entry queue fed by two inputs from the top: the update bus (updates, release
starts, flush starts) and the snoop bus (lookups). Both may deliver in one cycle, and the update is
then the older entry. The top gives both buses the same number of registers from the port to each
bank, so an update and a snoop of one line are served in port order.

3.2 Read-Modify-Write
---------------------

The pipeline performs one read-modify-write every two cycles: a read slot, then a write slot.
Read data is registered, so the write of operation N lands after the read of operation N+1. When
both address one state word, N+1 takes N's written word and changes only its own half. This
forwarding is by state word, because the state SRAM has no write mask and holds two lines. Mask
hazards are detected by line.

Each slot is given to a pending notice first, then to the walker (at least one slot in four while
it runs), then to the head of the queue. An update issues from the queue at the earliest one cycle
after it was taken. A snoop lookup that finds the queue empty, with no update arriving in the same
cycle, reads the SRAM straight from the bank input, and its result goes from the SRAM output into
the event register. The reset is registered once more inside each partition, so the bank leaves
reset one cycle after the top.

3.3 Identifiers and Events
--------------------------

A bank holds at most one reserved PWT identifier, granted by ``ot_order``. An operation that may
need a writeback (a lookup, a fill, an upgrade, an eviction, a walker read) issues only while the
bank holds one, so a writeback never waits inside the pipeline. Writes never need one, and notices
are taken while the bank waits for an identifier.

Every lookup result and every writeback allocation goes to ``ot_order`` on one in-order event
channel. A writeback command leaves the bank only after ``ot_order`` has accepted its event, so a
completion can never arrive for an entry that is not yet recorded.

3.4 Walker
----------

After ``rst`` the walker writes 0 to every word of the three SRAMs in 256 cycles, with every ready
of the bank at 0. A release start, taken from the queue in order, makes the walker read the
bank's words of the release range and issue a release writeback for every dirty-owned line of
that range, which keeps its ownership, has its mask and sector bits cleared and its pending bit
set. A flush start makes it recall every valid line and clear every word. At the end of a walk the
bank sends a walk-done event.

A notice of a completed release writeback marks the line clean-owned only if the slot still holds
that line, owned, with the pending bit set. Otherwise it is dropped.

4. Ordering Partition
=====================

4.1 Pending-Writeback Table
---------------------------

The PWT has ``PWT_ENTRIES`` entries (section 9.2). An entry holds the bank, the line, the
sector-dirty bits, a release flag and a notice-pending flag, and passes through the states below.

.. list-table:: PWT entry states
   :header-rows: 1
   :widths: 16 42 42

   * - State
     - Entered when
     - Searched, blocks
   * - free
     - the entry is released
     - no, no
   * - reserved
     - granted to a bank
     - no, no
   * - allocated
     - the bank's allocation event is accepted
     - yes, yes
   * - completed
     - its completion is accepted
     - yes, no

A completed entry becomes free once no conflict-queue row that was blocked on it remains, no
lookup of its bank waits in the event input and, for a release writeback, the owning bank has
accepted its notice. A new lookup that matches a completed
entry is therefore queued behind the older snoops of that line and answered in age order.

4.2 Events and Conflict Queue
-----------------------------

One event is accepted a cycle, round robin over the banks. A lookup is searched against every
allocated or completed entry of its bank and line when it arrives, so it sees every earlier
writeback of the line. With no match and no writeback of its own, it is answered at once.
Otherwise it takes one of 24 conflict-queue rows with a blocked set (every matching entry and
its own writeback) and its age, which is its order of arrival at ``ot_order``. Only the allocated
entries of the set keep the row from being ready. A completed entry of the set is held, so it is
not freed while the row waits, and a newer snoop of the line is queued behind it.

A lookup that needs a row waits in its bank's input register while none is free or the response
stream is full. No completed entry of that bank is freed while it waits, and the bank's later
events queue behind it, so the search when the lookup is taken finds exactly the entries of its
line that were allocated or completed when it arrived. Allocation events without a snoop never
wait for a row, so a full conflict queue drains through completions and cannot deadlock.

4.3 Issue Select
----------------

A row is ready when every entry of its blocked set has completed. Each cycle the oldest ready row
is answered, and its slot is free for an event in the next cycle. The loop runs from the
registered completion through the blocked-set clear, the ready reduction over the PWT entries, the
age pick over 24 rows and the grant to the row and entry free. It is one cycle by architecture,
because a pick frees its row for the next snoop of that line. Its slack is recorded in every run.

4.4 Release and Flush Tracking
------------------------------

At the fourth release walk-done event, the set of entries then allocated, or completed with a
notice pending, is taken. The release is done when every entry of that set has completed and had
its notice accepted. A flush is done after the fourth flush walk-done event, once no entry is
allocated or completed.

5. Top
======

Every top port is registered next to its pin, and every ready is driven from a flop, so each
channel has a two-entry skid buffer. The top checks the window field of updates, snoops and
releases, drops undefined codes, and answers untracked snoops itself. It broadcasts updates,
release starts and flush starts on the update bus, and snoops on the snoop bus, to the bank chosen
by ``A[1:0]``. It merges the four banks' writeback commands round robin into the ``wb`` port, and
merges the ordering partition's response stream with its own answers into the ``rsp`` port. A
route of more than about 350 um gets a transport register.

The configuration and status registers are held in the ``clk`` domain. The ``pclk`` side holds
only the APB transfer in flight. Its request toggles through a two-flop synchronizer into ``clk``,
and the acknowledge toggles back. Both halves of this handshake are reset by ``presetn`` and
neither by ``rst_n``. The answer registers of the ``clk`` half are loaded only with the
acknowledge toggle and have no reset, so a core reset never changes an answer while the ``pclk``
side takes it. A request that reaches the ``clk`` half during a core reset is answered with the
error bit, and the ``pclk`` side sends no request while it sees the core reset.

6. Latency and Throughput
=========================

6.1 Snoop Latency
-----------------

The budget of an unblocked snoop without contention is given below, in cycles after the cycle in
which it was accepted. The limit is 10.

.. list-table:: Unblocked snoop budget
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Far bank
     - Near bank
   * - Top port register
     - 1
     - 1
   * - Snoop bus transport register
     - 2
     - 2
   * - SRAM read from the bank input (one more on a write slot)
     - 3 to 4
     - 3 to 4
   * - Lookup result into the bank event register
     - 4 to 5
     - 4 to 5
   * - Event transport register
     - 5 to 6
     - 5 to 6
   * - Ordering input register
     - 6 to 7
     - 6 to 7
   * - Response register
     - 7 to 8
     - 7 to 8
   * - ``rsp`` port register
     - 8 to 9
     - 8 to 9

A blocked snoop is answered after its last completion through the ``cpl`` port register (1), the
ordering input register (2), the registered row ready (3), the pick into the response register (4)
and the ``rsp`` port register (5), against a limit of 7.

6.2 Throughput
--------------

The requirement is one L2 update or host snoop a cycle in total. Four banks at one operation every
two cycles give two a cycle, so that load, with notices and a release walk running, keeps the
banks under about 75% busy. The update and snoop buses each carry one request a cycle, so both
ports can be accepted in one cycle.

An identifier is busy for the 96-cycle host round trip plus about 7 cycles of grant, transport,
port and free, 103 cycles in all. Four identifiers may sit reserved in idle banks. One writeback
every three cycles therefore needs 103/3 + 4, or about 39 entries.

7. Clocks, Resets and Modes
===========================

7.1 Clocks and Modes
--------------------

The clocks and modes are given below. Uncertainty is 40 ps for setup and 10 ps for hold in both
modes.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 1.25 ns
     - 20 ns
     - Everything but the APB transfer register
   * - ``pclk``
     - 10 ns, asynchronous
     - 20 ns
     - APB transfer register and its half of the crossing

7.2 Resets
----------

Every flop has a synchronous reset where it needs one, because the ASAP7 scan flop has no
asynchronous reset. ``rst_n`` and ``presetn`` are each brought through a two-flop reset
synchronizer and then distributed as a registered synchronous reset. The synchronized reset also
opens every clock gate, so that gated flops see it. The ``rst_n`` synchronizer's output clears the
ready of every input port of the top one edge before the distribution register resets the port
register, so no transfer is taken at the edge at which a port is reset.

Each partition takes its reset from a distribution register of its own in the top, which is
placed just below the partition's reset pin, and the partition registers it again at the pin. The
copies are kept apart through synthesis, which would otherwise merge them into one register whose
net crosses the die into every partition within one cycle.

The minimum assertion of each reset covers what it must clear. For ``rst_n``: 2 cycles of
synchronizer, up to 2 cycles of distribution registers, and one cycle in which every flop sees
the reset, 5 ``clk`` cycles in all, plus the crossing's ``pclk`` half, which takes the
synchronized ``clk`` reset through two ``pclk`` flops and needs one more ``pclk`` edge to act, 3
``pclk`` cycles. For ``presetn``: 3 ``pclk`` cycles for its own synchronizer and the transfer
register, and the ``clk`` half of the crossing through two ``clk`` flops, 5 ``clk`` cycles. With a
margin of one ``pclk`` cycle, the specification sets 4 ``pclk`` cycles (40 ns) and 16 ``clk``
cycles for both.

7.3 Clock Trees
---------------

Each partition builds its own tree from its ``clk`` pin, with every flop, clock gate and SRAM on
one register tree. The SRAM clock pins are taken off the net while the tree is built and then
driven by a buffer beside each pin, fed from the tree net whose leaf lies nearest, so that the
SRAMs are clocked with the registers rather than ahead of them. A partition's insertion delay is
written into its timing views as the minimum and maximum clock tree path, and the mean clock
latency of its registers from the ``clk`` pin is written beside them for each corner
(``LEVEL_CORNER_clock.txt``).

The top builds its tree for its own flops and clock gates with the partition clock pins taken off
the net. Each partition pin is then fed from the end of the clock trunk, where the top's tree
branches, through repeaters every 80 um and a buffer beside the pin. The target is that each
partition's registers are clocked at the mean arrival of the top's registers, with the partition's
insertion delay taken as the middle of its minimum and maximum clock tree path in the slow view.
Delay buffers are added at the root of the top's tree while the latest partition is still late,
and ahead of each pin buffer while a whole buffer still fits. The remaining error is written to
the clock tree stage's report for each partition.

The pins are hung again in each round of the top's repair after route, on the round's extracted
arrivals, with each partition's register mean from the file above in place of the middle of its
tree paths. Buffers go between the pin buffer and the pin while they lower the larger of the slow
and fast corners' errors, chosen by trial among BUFx2 and BUFx4f cells of each threshold, since a
buffer's delay grows from the fast to the slow corner by another factor than the top's tree does.
In run S13 the final databases, read flat, clocked every partition's registers 14 to 38 ps before
the top's registers at the slow corner and 20 to 32 ps before at the fast one: the global-route
trim had raised the top's mean, the routes had shortened the feeds, and the middle of the bank's
tree paths overstated its register mean by 7 ps. Flat timing, whose port reference is the mean over
all registers, then missed hold at the top's inputs at the typical and fast corners.

The top's tree is finished at the clock tree stage, before any timing repair, to the targets in
the table below. A clock net whose registers or clock gates lie more than 25 um from its driver
gets a repeater at the centre of each far group. A port register clocked more than 40 ps before
the mean gets a delay buffer, and one clocked more than 40 ps after it is moved to the net above
its leaf buffer. The 22.5 ps between this target and the sign-off limit are kept for the repair
and the route, which move the mean and the leaves a little.

.. list-table:: Top clock tree targets
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target
     - Limit it serves
   * - Port register offset from the mean, SS
     - within 40 ps
     - port skew of 62.5 ps
   * - Sink distance from its clock driver
     - at most 25 um
     - clock pin slew of 60 ps and pin slew of 150 ps
   * - Partition register arrival
     - the mean of the top's registers
     - flat hold and setup across the boundary

Flat timing reports the arrivals of the top's and the partitions' registers and the port register
offsets at each corner and in each mode.

8. Scan and Clock Gating
========================

Scan is full scan with one chain set for each clock domain, so no chain crosses a clock, and no
chain is longer than about 1,000 flops. Each partition has four chains with ports in its RTL, and
the top concatenates them with its own three ``clk`` chains and one ``pclk`` chain on 24 scan
ports. No chain ends on a synchronizer's first stage. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
the wrapper ``ot_clock_gate``, with the test enable driven by ``scan_en``.

Chains are first stitched by placement and then stitched again once the clock tree is built,
leaf by leaf, so that a shift path leaves its clock leaf only where the chain moves on to the next
one. A shift path between two leaves shares only the upper tree, so the derates part its launch and
capture clocks and it needs hold buffers, while one within a leaf needs none.

9. Sizes
========

9.1 Cells
---------

The cells are counted as placed cells without fill, tap and decap cells. The planned size below
is the measured one: the partitions' figures come from their final databases in run S12 and the
top's own cells from run S11. The first estimates (22,000 cells and a core of about 12,000 um2 for
each bank, about 119,000 cells in all) assumed larger banks than the RTL maps to.

.. list-table:: Planned size
   :header-rows: 1
   :widths: 16 18 30 14 22

   * - Level
     - Cells
     - Macros
     - Utilization
     - Core
   * - ``ot_bank``
     - about 10,000
     - 2 ``fakeram_256x128``, 1 ``fakeram7_256x32``
     - 54%
     - 61.992 x 139.32 um (8,637 um2)
   * - ``ot_order``
     - about 22,000
     - none
     - 52%
     - 80.028 x 80.19 um (6,417 um2)
   * - ``ot_top``
     - about 19,000 of its own
     - 4 banks, 1 ordering partition
     -
     - about 388 x 194 um die, from the partitions, the channels and the 2:1 outline
   * - Total
     - about 81,000
     -
     -
     -

Utilization is the area of the placed standard cells and macros over the core area, and each
partition's final database is held to it within one point. Each core is sized on the final cell
area that the flow gives, hold buffers and the clock tree included.

9.2 PWT Size
------------

``PWT_ENTRIES`` sets the PWT, the width of the dependency matrix and the free-identifier logic. It
is a default of the module and is never overridden. The writeback rate sets its floor at about 40
(section 6.2), and within that floor and 48 it is set after the first synthesis and placement to
bring the total nearest 119,000 placed cells. A gap that the parameter cannot close is reported,
and the planned size is corrected rather than padded or cut.

The first placement gave about 65,500 placed cells in all (four banks of about 8,400, ``ot_order``
about 20,600 at 48 entries, and 11,300 of the top's own), so ``PWT_ENTRIES`` is 48, the top of its
range. The banks are the main gap: each places about 8,400 cells against the estimate of 22,000.

10. Floorplan
=============

The top outline is 2:1. The four banks stand in one row from the west edge, all in orientation
R0, with channels of at most 12 um between partitions, and their pins on their south edges. A
strip along the south edge holds the update and snoop buses, the writeback merge beside the south
port and the event transport to ``ot_order``. ``ot_order`` is in the east column, next to the
south strip and the host ports, and close to square so that the issue-select loop's wires stay
short. The 30 x 30 um thermal-sensor keep-out lies beside ``ot_order``, off the die centre, with a
placement blockage and signal routing blockages on M1 to M7. Only the M8 and M9 straps pass over
it. The APB registers and release distribution lie along the north edge. The core clock enters
in the middle of the south edge, next to most of the top's registers and every partition clock
pin, because the top has no horizontal routing layer over the banks.

In each bank the two mask SRAMs are flush with the north corners, the west one in MY and the east
one in R0, so that their pins face the datapath between them. The state SRAM is below the west mask
SRAM. The queue, pipeline and walker fill the south half next to the bank pins.

Partitions route signals to M6 and the top to M7. Partition grids use M1 and M2 rails with M5 and
M6 straps and have their supply pins on M6. The top adds M7, M8 and M9 straps and is fed at bump
points 50 um apart on M9. Each bump feeds the M9 straps over its whole pad area.

11. Timing Budgets
==================

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The SRAMs have a
typical view only, so they take a 10% derate and their figures are estimates. Every partition
output is driven by a flop, and every partition input reaches a flop through a short path, so a
top route between partitions has a whole cycle less skew.

Each partition port is budgeted from the mean clock arrival of the partition's registers. The
budgets are given in the table below.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 30 14 56

   * - Budget
     - Value
     - Derivation
   * - Input and output, maximum
     - 850 ps
     - 400 ps inside each partition and 450 ps for the top route
   * - Input, minimum
     - 30 ps
     - Every register is an RVT scan flop clocked at the mean arrival. The fastest clock-to-output
       of ``SDFHx1`` and ``SDFHx4`` at FF with the least load is 33 ps, 32 ps with the early
       derate, and the nearest launching flop adds no wire.
   * - Output, minimum
     - 0 ps
     - The capturing flop's hold time at FF lies between -9 and +8 ps at the slews of these nets.

Flat timing of the routed hierarchy checks both minimum budgets against the top's launching and
capturing registers.

The top's own timing counts its port budgets from the mean of the top's registers, and flat
timing from the mean of every register, the partitions' included. At SS the partitions' registers
come later than the top's (19.5 ps on the mean in run S15), so an input path of the top needs
that much more setup slack than the top's own timing shows. The top's last repair step keeps
25 ps on its input paths: hold buffers on an input path below that margin take the next lower
threshold, as long as every path through them keeps the hold margin of 15 ps. The partitions'
late arrival itself is the clock trees' error (section 7.3) and is not removed by this step.

12. Power
=========

The static IR-drop limit of 2.5% a rail is shared between the levels, because their drops add:
0.5% inside each partition and 2.0% in the top. SRAM power is taken as 3 mW for each 256x128 and
1.5 mW for each 256x32. Flops and clock buffers are RVT, logic is LVT and SLVT, and SLVT is at most
28% of cells at every level.

13. Revisions
=============

The base revision keeps the strict ordering rule. The ECO revision adds one term to each
dependency bit set at allocation in ``ot_order``: a shared snoop does not wait for a writeback
whose sector-dirty bits miss the snoop's sector, and the term applies only to an entry on which no
queued snoop is blocked, so that snoops of one line keep their port order. The base already holds
everything the term reads: the snoop type and sector arrive in the lookup event and are
registered at the ordering input, and the PWT sector-dirty bits are read because every response
to a blocked snoop reports them. The snoop type and sector are unread in the base, so their
registers carry a keep attribute to survive synthesis. The ECO is a script on the routed base database, and new flops join existing
clock leaves and scan chains.
