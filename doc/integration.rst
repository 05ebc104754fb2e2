==================================================
Carrizozo-OT Ownership Tracker: Integration Notes
==================================================

1. Block
========

The tracker is delivered as a hard macro ``ot_top`` for each L2 slice, with its two hardened
partitions (``ot_bank``, placed four times, and ``ot_order``) inside. The accelerator carries 96
copies, one per 256 KB slice. Ports, codes and registers are given in the port document (Ports),
and the organization in the specification.

2. Obligations of the Neighbours
================================

2.1 L2
------

The L2 must keep the rules below. The tracker's state is exact only while they hold.

.. list-table:: L2 rules
   :header-rows: 1
   :widths: 6 94

   * - No.
     - Rule
   * - L1
     - An update is presented after the data of its write is in the L2 data array.
   * - L2
     - A writeback command is executed after every update that the L2 presented before it received
       the command. The command's mask is read from the data array when it executes.
   * - L3
     - After a downgrade (cause 2) the L2 keeps the line shared and writes it no more. After a
       recall (cause 3) it drops the line. Either way, it writes the line again only after a new
       fill or upgrade.
   * - L4
     - After an EVICT update the L2 no longer holds the line, and the eviction command (cause 1)
       carries bytes from its eviction buffer.
   * - L5
     - A completion (``cpl_id`` = ``wb_id``) is returned once the host has taken the command's data,
       and only once for each command.
   * - L6
     - The L2 data path is reset with ``rst_n``, so no completion of a command issued before a
       reset arrives after it.
   * - L7
     - The L2 need not follow the slot mapping. A fill or upgrade into a slot that holds another
       line makes the tracker recall the older line (cause 3), and the L2 must then drop that line.
   * - L8
     - The L2 keeps the data of an evicted owned line until a command takes it, and requests no
       fill of that line meanwhile.
   * - L9
     - A recall with an empty mask that reaches the L2 while it owns the line, or holds its
       evicted data, is older than the host's grant of the line. The L2 completes it without data
       and keeps the line.

2.2 Host Link
-------------

The host link controller must reset with ``rst_n``. The host snoops a line only after the update
port has accepted the fill or upgrade that it granted for that line, and grants no fill or upgrade
of a line while it has a snoop of the line outstanding or records the slice as its owner. The host
grants the slice no fill or upgrade while ``CTRL.ENABLE`` is 0, during a flush too, and none of a
line outside the window. The host
link delivers a slice's writebacks in order of issue and ahead of its later requests, while
completions may return in any order. Snoop identifiers need not be unique, since
the tracker returns each one unchanged. The host may issue snoops of one line back to back. The
responses of one line keep the order of the snoops, and responses of different lines may come
in any order. A response with the ``waited`` bit set follows the completion of every writeback of
that line that was in flight when the snoop arrived.

3. Clocks and Resets
====================

``clk`` runs at 800 MHz and ``pclk`` at 100 MHz with no phase relation. Both resets are
asynchronous inputs, synchronized inside the block, and each must be asserted for at least 16
``clk`` cycles and 4 ``pclk`` cycles. Every ``clk``-domain ready stays 0 for 256 cycles after
``rst_n`` is released while the banks clear their memories. ``STATUS.INIT`` shows the clear walk.

4. Programming
==============

After reset, software writes ``WINDOW.BASE`` and then sets ``CTRL.ENABLE``. To move the window,
software clears ENABLE, waits until ``STATUS.FLUSH`` is 0, writes WINDOW and sets ENABLE again.
The flush recalls every tracked line, so with the host rules of section 2.2 the L2 holds no
owned line of the slice afterwards. The
error counters are read and cleared by APB.

5. Timing at the Ports
======================

The external delays that the block allows are given below. They count from the mean clock
arrival at the port registers.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 20 40

   * - Channel
     - External delay
     - Clock
   * - L2 update
     - 500 ps
     - ``clk``
   * - Writeback command, completion
     - 560 ps
     - ``clk``
   * - Release
     - 560 ps
     - ``clk``
   * - Host snoop and response
     - 680 ps
     - ``clk``
   * - APB
     - 5 ns
     - ``pclk``

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF load. In shift mode
(``scan_en`` = 1) both clocks run at 20 ns.

6. Physical Views
=================

Each level is delivered as GDS, LEF, Liberty at the slow, typical and fast corners, a gate-level
netlist, SPEF at the same three corners and SDC for each mode. The banks have one revision, and
``ot_order`` and the top have two (section 7). ``make views RUN=NAME`` builds every view and
collects it in ``build/handoff/REVISION/LEVEL``, with a manifest of every file. The top's signal
pins are on the edges given in the port document (Ports, section 2). The 30 x 30 um
thermal-sensor keep-out beside ``ot_order`` holds no cells and no signal routing on M1 to M7, and
only the M8 and M9 straps pass over it.

6.1 Views
---------

The files of one level and revision, and how each is made, are listed below. LEVEL stands for
``ot_bank``, ``ot_order`` or ``ot_top``.

.. list-table:: Views
   :header-rows: 1
   :widths: 12 26 62

   * - View
     - File
     - Made by
   * - GDS
     - ``LEVEL.gds``
     - The final DEF streamed by KLayout with the kit's cell layouts and, for the top, the
       partitions' GDS. The SRAM cells are empty, because the kit gives the SRAMs as abstracts
       only.
   * - LEF
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` on the final database and its SPEF, one corner loaded in each
       session, with ``scan_en`` left free so that one model serves both modes
   * - Netlist
     - ``LEVEL.v``
     - The final stage's ``write_verilog``, without fill and tap cells and without supply
       connections
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - OpenRCX extraction of the final database with the kit's rules, one extraction under each
       corner's name (section 6.3)
   * - SDC
     - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc`` and the files they source
     - The constraints that the flow and sign-off read (section 6.4)

The Liberty views are written without the port driver, because ``write_timing_model`` adds the
driver's delay to every arc, and the integrating design's own driver would then be counted twice.
The partitions' common constraints leave the driver out when the session sets ``::timing_view``.
The top's constraints set it in every session, so the top's views are written by a session of
the hand-off's own (``scripts/top_views.tcl``), which ignores ``set_driving_cell`` while the
constraints are read. On the S11 top database the driver moved the setup and hold arcs by up to
29 ps and the clock-to-output arcs by up to 28 ps at the slow corner. Each partition's clock pin
carries its insertion delay as the minimum and maximum clock tree path.

6.2 Corners and Modes
---------------------

The corners are those of the kit's Liberty files and are listed below. Setup is signed off at the
slow corner and hold at the slow and fast corners.

.. list-table:: Corners
   :header-rows: 1
   :widths: 16 16 20 48

   * - Corner
     - Kit tag
     - Supply, temperature
     - Views
   * - slow
     - SS
     - 0.63 V, 100 C
     - Liberty, SPEF
   * - typical
     - TT
     - 0.70 V, 25 C
     - Liberty, SPEF
   * - fast
     - FF
     - 0.77 V, 0 C
     - Liberty, SPEF

The modes are given below. The partitions have ``clk`` only. Clock uncertainty is 40 ps for setup
and 10 ps for hold in both modes.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``clk``
     - ``pclk``
     - Constraint
   * - ``func``
     - 1.25 ns
     - 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 20 ns
     - 20 ns
     - ``scan_en`` = 1

6.3 Parasitics
--------------

ASAP7 has one set of extraction rules, so each level and revision has one extraction. The same
file is delivered under the name of each corner, and the manifest shows one sha256 for the three.
The sign-off command extracts its own parasitics for SS, TT and FF from the same database with
the same rules. Its three files were byte for byte the same in the S12 runs of the partitions and
the S11 run of the top, and they held the same nets, capacitance and resistance as the flow's
extraction, which the hand-off delivers. They differ from it only in the date, the hierarchy
divider (``|`` for ``/``) and the escaping of names that hold it. The totals of both are given
below.

.. list-table:: Extraction totals, flow and sign-off
   :header-rows: 1
   :widths: 16 12 16 24 32

   * - Level
     - Run
     - Nets
     - Total capacitance
     - Sum of resistances
   * - ``ot_bank``
     - S12
     - 10,387
     - 12.603 pF
     - 3,974.8 kohm
   * - ``ot_order``
     - S12
     - 21,927
     - 25.244 pF
     - 8,375.4 kohm
   * - ``ot_top``
     - S11
     - 20,052
     - 67.278 pF
     - 11,983.8 kohm

The corner in a SPEF file's name is therefore the corner of the cells that it is read with, not
an RC corner. A receiving team that needs RC corners must extract them from the GDS with rules of
its own.

6.4 Constraints
---------------

The SDC files are delivered as the flow and sign-off read them. The files of each level are
listed below.

.. list-table:: Constraint files
   :header-rows: 1
   :widths: 16 40 44

   * - Level
     - Mode files
     - Sourced by the mode files
   * - ``ot_bank``
     - ``ot_bank_func.sdc``, ``ot_bank_shift.sdc``
     - ``common.sdc``, ``ot_bank_ports.sdc``
   * - ``ot_order``
     - ``ot_order_func.sdc``, ``ot_order_shift.sdc``
     - ``common.sdc``, ``ot_order_ports.sdc``
   * - ``ot_top``
     - ``ot_top_func.sdc``, ``ot_top_shift.sdc``
     - ``ot_top_func.sdc`` (by the shift file)

They are Tcl files and need the following to be read:

* OpenSTA or OpenROAD, reading them with ``read_sdc``. They use Tcl control flow and procedures,
  and the port reference calls OpenSTA's own Tcl interface.
* ``/opt/signoff/sdc.tcl`` at that path, which every level's files source for ``at_mean_arrival``.
  It is part of the installed sign-off command and is not delivered with the views.
* The level's folder as the working directory, because the partitions' mode files source
  ``constraints/common.sdc`` and ``constraints/LEVEL_ports.sdc`` by that path.
* The netlist linked with the Liberty of every cell, the kit's SRAM views and, for the top, the
  partitions' views. The bank's files derate the SRAM cells by name.
* ``set clock_tree_built 1`` before the files are read, so that the clocks are propagated and
  each budget counts from the register nearest the mean clock arrival at every corner. Without
  it the budgets count from the ideal clock edge.
* The SPEF read after the SDC. ``at_mean_arrival`` runs the timer while the SDC is read, and a
  load set after the timer has run is timed wrongly until the SPEF is read again.

6.5 SRAM Views and Estimates
----------------------------

The kit gives ``fakeram_256x128`` and ``fakeram7_256x32`` one Liberty view each, characterized at
0.70 V and 25 C, and no slow or fast view. The flow loads that view at every corner, and the
constraints give the SRAM cells a 10% derate, twice the cell derate. The kit has no layout of
them either. The figures that rest on these views are listed below. ``ot_order`` has no SRAM.

.. list-table:: Figures on the SRAM views
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Status
   * - Setup and hold of the bank's paths to and from its SRAMs, at slow and fast
     - Estimate, and so is the bank's or the top's worst slack wherever such a path sets it
   * - Port arcs of the bank's and the top's Liberty views
     - Through the kit's cells only, because every bank port meets a flop (Specification,
       section 11). The SRAM pins load their nets with the typical capacitance at every corner.
   * - SRAM power in the static IR drop, 3 mW for each 256x128 and 1.5 mW for each 256x32
     - Estimate taken from the specification (Specification, section 12)
   * - Layout of the SRAM cells
     - None. The GDS holds each SRAM as an empty cell of its LEF name, so DRC and LVS see none of
       it.

The top's sign-off timing across a partition boundary also rests on the partitions' Liberty
abstracts. Flat timing of the routed netlists and SPEF of every level checks it.

6.6 Supplies and Bumps
----------------------

Each level has one supply pair, ``VDD`` and ``VSS``. A partition's supply pins are its M6 straps,
which the top joins from its M7 straps. The top's LEF gives ``VDD`` and ``VSS`` on its grid, whose
upper layers are listed below.

.. list-table:: Top grid, upper layers
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Width
     - Pitch
     - Direction
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical
   * - M8
     - 1.6 um
     - 21.6 um
     - horizontal
   * - M9
     - 1.6 um
     - 8.64 um
     - vertical

Supplies enter on M9 at bumps. The bumps of each supply form a square lattice of 50 um pitch,
and the ``VSS`` lattice is offset from the ``VDD`` lattice by 25 um both ways, with both centred
on the die. Each bump has a 16 um pad and feeds the M9 straps of its supply under that pad, at
points 2 um apart along each strap. The present floorplan has 32 ``VDD`` bumps in 4 rows of 8 and
21 ``VSS`` bumps in 3 rows of 7, with 540 and 324 feed points. ``make top-sources`` writes the
points from the top's grid, and the sign-off IR-drop check takes them as ideal sources. Any drop
in the package or above the bumps therefore adds to the 2.5% per rail that the block uses, of
which 0.5% lies inside each partition and 2.0% in the top (Specification, section 12).

6.7 Clocks and Resets at the Ports
----------------------------------

The clock and reset ports of each level are listed below. The top's resets and their minimum
lengths are given in section 3 and in the port document (Ports, section 7).

.. list-table:: Clock and reset ports
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Port
     - Requirement
   * - ``ot_top``
     - ``clk``, south edge
     - 1.25 ns in ``func`` and 20 ns in ``shift``
   * - ``ot_top``
     - ``pclk``, north edge
     - 10 ns in ``func`` and 20 ns in ``shift``, asynchronous to ``clk``
   * - ``ot_top``
     - ``rst_n``, ``presetn``
     - Asynchronous, active low, synchronized inside, at least 16 ``clk`` and 4 ``pclk``
       cycles
   * - ``ot_bank``, ``ot_order``
     - ``clk``
     - 1.25 ns in ``func`` and 20 ns in ``shift``, fed so that the partition's registers are
       clocked at the mean arrival of the top's registers (Specification, section 7.3)
   * - ``ot_bank``, ``ot_order``
     - ``rst``
     - Synchronous to ``clk``, active high, registered at the pin, and driven by a register of
       the top placed below the pin (Specification, section 7.2)

Every partition port but ``clk``, ``rst`` included, is budgeted from the mean clock arrival of
the partition's registers. At most 850 ps lie outside the port, and at least 30 ps on an input
and 0 ps on an output (Specification, section 11).

6.8 Revisions
-------------

The views of each revision are listed below. The banks have one revision, which both tops
contain.

.. list-table:: Views by revision
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``ot_order``, ECO
     - ``ot_top``, ECO
   * - GDS
     - From the ECO database
     - The base top's DEF merged with the banks' GDS and the ECO ``ot_order`` GDS
   * - LEF
     - From the ECO database, with the base's pins
     - The base top's
   * - Liberty
     - From the ECO database
     - Written from the base top's database on the ECO ``ot_order`` Liberty views
   * - Netlist, SPEF
     - From the ECO database
     - The base top's
   * - SDC
     - The base's
     - The base's

A file that is the same in both revisions has the same sha256 in the manifest. The behaviour that
differs at the ports is given in section 7.

6.9 Building the Views
----------------------

The targets below rebuild the views. Each builds what its views need, the ECO database included.

.. list-table:: Targets
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make views RUN=NAME``
     - Every folder of ``build/handoff`` and its manifest. It stops at once when ``RUN`` is empty.
   * - ``make views-REVISION-LEVEL``
     - One folder, such as ``views-eco-ot_order``. It removes the manifest, which only ``make
       views`` writes.
   * - ``make final-views-LEVEL``, ``make gds-LEVEL``
     - The base level's LEF, Liberty and GDS
   * - ``make eco-layout-ot_order``, ``make eco-layout-ot_top``
     - The ECO partition's database, GDS, views and scan shift, and the ECO top's database, GDS
       and scan shift
   * - ``make build/ot_top/views_handoff/final``, ``make build/eco/ot_top/views/final``
     - The top's Liberty views of each revision

The manifest, ``build/handoff/manifest.txt``, gives each file's path, level, revision, view,
corner, mode, size in bytes, sha256 and the run that made it, after notes on the SPEF and the SRAM
views. Its script stops on a missing or empty file, on a folder that lacks a view at some corner
or mode, and on SPEF files of one folder that differ.

In run S17 the recipe commands of ``make views RUN=S17`` (as ``make -n`` lists them) were run on
the S12 partitions, the S17 top and the S17 ECO partition: 61 files in the five folders, listed in
the manifest. Both tops' Liberty views were written in S17. In run S18 ``make views RUN=S18``
itself ran on the S12 partitions, the S17 top and the S18 ECO partition; only the ECO top's
Liberty views were written again, and the manifest lists 61 files. ``make views`` from an empty
build folder has not run.

7. Revisions
============

Two revisions are delivered from one base database. The ECO revision lets a shared snoop skip a
writeback whose sector-dirty bits miss its sector, so a writeback of an evicted line can reach the
host after a "not held" answer for that line. The host must then order that writeback's bytes
after its own copy of the line. The choice between the revisions rests with the host vendor's
interoperability review.

Only the timing and the ``waited`` and ``sectors`` fields of some responses to shared snoops
differ at the ports (ECO Revision, section 5). A shared snoop whose sector is clean in a pending
writeback of its line, on which no older snoop of the line waits, is answered at once in the ECO
revision, with waited 0 and sectors 0. The base answers it after that writeback completes, with
waited 1 and the writeback's sector bits. A snoop that also waits on another writeback is answered
after that one, with its sector bits only. Invalidating snoops, dirty sectors, snoops behind an
older waiting snoop, and downgrades or recalls of owned lines are answered alike in both
revisions. Every other port behaviour, every register, every command and the latency limits are
the same.
