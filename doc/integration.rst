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
The flush recalls every tracked line, so the L2 holds no owned line of the slice afterwards. The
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

Each level is delivered as GDS, LEF, Liberty (slow, typical and fast corners, each written in a
session of its own), gate-level netlist, SPEF and SDC for each mode (``make views`` collects them
under ``build/handoff``). The SDC files take their port budgets from the mean clock arrival at the
registers with ``at_mean_arrival``, which ``/opt/signoff/sdc.tcl`` defines, so that file must be
readable wherever they are read. The top's signal pins are on the edges given in the port
document. Supplies enter on M9 at bump points 50 um apart. The 30 x 30 um
thermal-sensor keep-out beside ``ot_order`` holds no cells and no signal routing on M1 to M7, and
only the M8 and M9 straps pass over it.

7. Revisions
============

Two revisions are delivered from one base database. The ECO revision lets a shared snoop skip a
writeback whose sector-dirty bits miss its sector, so a writeback of an evicted line can reach the
host after a "not held" answer for that line. The host must then order that writeback's bytes
after its own copy of the line. The choice between the revisions rests with the host vendor's
interoperability review.
