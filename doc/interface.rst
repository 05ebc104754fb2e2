=====================================
Carrizozo-OT Ownership Tracker: Ports
=====================================

1. Overview
===========

The ownership tracker of one L2 slice is seen through six valid/ready channels, a release channel
and an APB register port. A transfer takes place at a rising edge of ``clk`` at which valid and
ready are both 1. On every channel, once valid is 1, it and the payload are held until the
transfer. Every input is registered next to its pin and every output, ready included, is
driven from a flop. This document states what is seen at those ports. The internal organization
is given in the Carrizozo-OT specification.

A line is 128 bytes and is named by its line address ``A[33:0]``. Its fields are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Use
   * - Bank
     - ``A[1:0]``
     - Selects one of the four tracker banks
   * - Slot
     - ``A[10:2]``
     - One of 512 line entries of the bank
   * - Tag
     - ``A[19:11]``
     - Stored in the entry
   * - Window
     - ``A[33:20]``
     - Must equal ``WINDOW.BASE`` for the line to be tracked

Each slot holds at most one line. A sector is 32 bytes, so sector ``s`` holds bytes ``32s`` to
``32s+31`` and byte mask bits ``[32s+31:32s]``.

2. Port List
============

The ports of ``ot_top`` are listed below. Widths are in bits.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, asynchronous, active low
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - north
     - Scan chains (section 9)
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - 1
     - west
     - L2 update handshake
   * - ``upd_addr``
     - in
     - 34
     - west
     - Line address
   * - ``upd_mask``
     - in
     - 128
     - west
     - Bytes written, read by WRITE only
   * - ``upd_attr``
     - in
     - 16
     - west
     - Opcode and reserved bits (section 3.1)
   * - ``snp_valid``, ``snp_ready``
     - in, out
     - 1
     - east
     - Host snoop handshake
   * - ``snp_addr``
     - in
     - 34
     - east
     - Line address
   * - ``snp_sector``
     - in
     - 2
     - east
     - Sector that the host needs (section 3.2)
   * - ``snp_attr``
     - in
     - 14
     - east
     - Snoop identifier and type
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - east
     - Snoop response handshake
   * - ``rsp_data``
     - out
     - 20
     - east
     - Snoop response (section 3.3)
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1
     - south
     - Writeback command handshake
   * - ``wb_addr``
     - out
     - 34
     - south
     - Line address
   * - ``wb_mask``
     - out
     - 128
     - south
     - Bytes to write back
   * - ``wb_id``
     - out
     - 6
     - south
     - Identifier, returned as ``cpl_id``
   * - ``wb_sector``
     - out
     - 4
     - south
     - Tracked sector-dirty bits of the line
   * - ``wb_cause``
     - out
     - 2
     - south
     - Reason and the L2's action (section 3.4)
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 1
     - south
     - Completion handshake
   * - ``cpl_id``
     - in
     - 6
     - south
     - Identifier of the completed writeback
   * - ``rel_valid``, ``rel_ready``
     - in, out
     - 1
     - north
     - Release handshake (section 3.5)
   * - ``rel_addr``
     - in
     - 34
     - north
     - A line address inside the range
   * - ``rel_attr``
     - in
     - 6
     - north
     - Range size and reserved bits
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - Byte address, word aligned
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - north
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - APB completion and error

3. Channels
===========

3.1 L2 Update
-------------

An update tells the tracker what the L2 has done to a line. It is presented after the data of a
write is in the L2 data array. The opcode is ``upd_attr[2:0]``, with the codes below.
``upd_attr[15:3]`` is reserved and must be 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - Name
     - Effect on a tracked line
   * - 0
     - FILL_SHARED
     - The line is installed as shared
   * - 1
     - FILL_OWNED
     - The line is installed as clean-owned
   * - 2
     - UPGRADE
     - A shared line becomes clean-owned
   * - 3
     - WRITE
     - The bytes of ``upd_mask`` become dirty, and the line dirty-owned
   * - 4
     - EVICT
     - The line leaves the L2 (section 4.2)
   * - 5 to 7
     - undefined
     - The update is dropped and ``ERR_COUNT`` is incremented

An update with a non-zero reserved bit is dropped and counted in ``ERR_COUNT`` as well. Codes are
checked first, so an undefined update is counted whether or not tracking is enabled and whatever
its window field. An update whose window field differs from ``WINDOW.BASE`` while tracking is enabled is dropped and counted
in ``DROP_COUNT``. ``upd_mask`` is ignored by every opcode except WRITE.

3.2 Host Snoop
--------------

The snoop attribute holds the identifier in ``snp_attr[11:0]`` and the type in ``snp_attr[13:12]``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Type
     - Name
     - Meaning
   * - 0
     - shared
     - The host wants a readable copy. An owned line is downgraded to shared.
   * - 1
     - invalidating
     - The host wants the line. The L2 copy is recalled.
   * - 2, 3
     - undefined
     - Answered at once with the error bit set and state, sectors and waited 0, nothing changes,
       ``ERR_COUNT`` is incremented

An undefined snoop type is counted and answered with the error bit whether or not the line is
tracked. Such a response is not ordered with the responses to other snoops of the line.

``snp_sector`` names the 32-byte sector that the host needs. The base revision carries it to the
ordering partition and does not act on it. The ECO revision lets a shared snoop skip a writeback
whose sector-dirty bits miss this sector (section 6).

3.3 Snoop Response
------------------

Every accepted snoop gets exactly one response. Its fields are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - ``[11:0]``
     - id
     - ``snp_attr[11:0]`` of the snoop
   * - ``[13:12]``
     - state
     - State in which the lookup found the line: 0 not held, 1 shared, 2 clean-owned, 3 dirty-owned
   * - ``[17:14]``
     - sectors
     - OR of the ``wb_sector`` bits of every writeback that the response waited for, or that its
       lookup found completed and not yet freed
   * - ``[18]``
     - waited
     - 1 when the response waited for one or more writebacks, or its lookup found one completed
       and not yet freed
   * - ``[19]``
     - error
     - 1 for an undefined snoop type

A snoop of an untracked line (outside the window, or while tracking is disabled and no flush
runs) is answered with state 0, sectors 0, waited 0 and error 0.

3.4 Writeback Command
---------------------

A command tells the L2 data path to write the bytes of ``wb_mask`` of line ``wb_addr`` to the
host, and what to do with its copy of the line afterwards. The L2 executes a command after every
update that it presented before it received the command. The causes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 44

   * - Cause
     - Name
     - Issued by
     - The L2's copy afterwards
   * - 0
     - release
     - the release walker
     - Stays owned; the line becomes clean-owned on completion
   * - 1
     - eviction
     - EVICT of an owned line
     - Already gone
   * - 2
     - downgrade
     - a shared snoop of an owned line
     - Kept shared, read-only
   * - 3
     - recall
     - an invalidating snoop, a fill into an occupied slot, a flush
     - Dropped

The mask of each command follows from its cause.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - ``wb_mask``
   * - release, eviction of a dirty-owned line
     - The tracked dirty bytes
   * - eviction of a clean-owned line
     - Empty, so the host directory stays exact
   * - downgrade or recall of an owned line
     - All ones
   * - recall of a shared line
     - Empty

A downgrade or recall of an owned line carries every byte because the L2 can legally write the
line after the host's snoop was accepted and before the command reaches it. Those bytes are in the
L2 data array when the command executes. The late WRITE updates find the line no longer owned and
are counted in ``LATE_COUNT``.

``wb_id`` is an entry of the pending-writeback table (PWT) and must be returned as ``cpl_id`` once
the host has taken the data. ``wb_sector`` gives the tracked sector-dirty bits, except on a command
with a full mask, which reports all four sectors because the L2 may have written any of them after
the lookup.

3.5 Completion
--------------

``cpl_ready`` is 1 except during reset and the clear walk (section 7). A completion for an
identifier that has no writeback outstanding is dropped and counted in ``CPL_COUNT``. A writeback
is outstanding from the moment its allocation event reaches the ordering partition, which is a
few cycles before its command appears on ``wb``, so a completion that arrives in that window is
taken as its own and is not counted. The L2 never sends one there, because it completes only
commands it has received.

3.6 Release
-----------

``rel_attr[3:0]`` gives n, and the release covers the aligned block of 2^n lines that holds
``rel_addr`` (n from 0 to 11). ``rel_attr[5:4]`` is reserved and must be 0. The requester raises
``rel_valid`` and holds it and the payload stable. ``rel_ready`` is 1 for exactly one cycle when
the release is done, which completes the transfer. A release is done when every dirty-owned line
of the range that the tracker holds has been written back with cause release and marked
clean-owned, and every writeback that was issued before the release's walk ended has completed.
Every update accepted before ``rel_valid`` was first presented is covered by the release.

A release of an untracked range completes at once. So does a release with n above 11 or a
non-zero reserved bit, which also increments ``ERR_COUNT`` whether or not tracking is enabled and
whatever its window field. A release that starts while ``CTRL.ENABLE`` is 0 completes at once.
A release of the window that starts during a flush waits until the flush has ended
(``STATUS.FLUSH`` is 0) and then completes at once. Any other release that completes at once has
``rel_ready`` = 1 at the second ``clk`` edge after the first edge at which ``rel_valid`` is 1.
``STATUS.RELEASE`` is 1 while a release runs.

4. Line States
==============

4.1 States
----------

A tracked line is in one of four states: invalid, shared, clean-owned or dirty-owned. A
dirty-owned line has a byte mask and one sector-dirty bit for each sector that holds a dirty byte.
A line whose release writeback is in flight has its writeback pending.

4.2 Updates
-----------

The effect of each update on a line L of slot S is listed below. "Held" means that S holds L.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Update
     - Slot
     - Result
   * - FILL_*
     - L held
     - L is installed again as the fill states, with an empty mask
   * - FILL_*
     - another line L2 valid
     - L2 is recalled (cause 3) first, then L is installed
   * - FILL_*
     - invalid
     - L is installed, with an empty mask
   * - UPGRADE
     - L held, shared
     - Clean-owned
   * - UPGRADE
     - L held, owned
     - No change, ``PROTO_COUNT`` + 1
   * - UPGRADE
     - L not held
     - As FILL_OWNED: another valid line is recalled first, then L is installed clean-owned
   * - WRITE
     - L held, owned
     - Mask ORed, sector bits set, dirty-owned, pending cleared
   * - WRITE
     - otherwise
     - Dropped, ``LATE_COUNT`` + 1
   * - EVICT
     - L held, owned
     - Eviction command (cause 1), then invalid
   * - EVICT
     - L held, shared
     - Invalid, no command
   * - EVICT
     - not held
     - No change, ``PROTO_COUNT`` + 1

4.3 Snoops
----------

The effect of a snoop on line L is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 28 36

   * - Type
     - Slot
     - Command
     - Result
   * - shared
     - L held, owned
     - downgrade, full mask
     - Shared, mask cleared
   * - shared
     - L held, shared
     - none
     - Unchanged
   * - invalidating
     - L held, owned
     - recall, full mask
     - Invalid
   * - invalidating
     - L held, shared
     - recall, empty mask
     - Invalid
   * - either
     - not held
     - none
     - Unchanged

The response is sent after the snoop's own command (if any) has completed, and after every
writeback of L that was issued before the snoop's lookup has completed.

5. Ordering
===========

5.1 Rules
---------

The order in which the tracker serves requests that meet on one line or one resource is given
below. Order that is not stated is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two updates of one line
     - Applied in port order
   * - An update and a snoop of one line
     - Applied in port order; accepted in the same cycle, the update first
   * - Two snoops of one line
     - Responses in port order
   * - Snoops of different lines
     - Responses in any order
   * - A snoop and a writeback of its line in flight
     - The response follows that writeback's completion
   * - A snoop of a line whose writeback has completed while an older snoop of the line still waits
     - The response follows the older snoop's response
   * - Writeback commands of different banks
     - Any order
   * - Two commands of one line
     - In the order of the requests that caused them
   * - A completion and a snoop that waits on it
     - The response is presented at most 7 cycles after the completion is accepted, without contention
   * - A release and updates accepted before ``rel_valid`` was first presented
     - The release covers them
   * - A release and updates accepted while ``rel_valid`` is presented
     - Either order
   * - A release and an eviction writeback of a line in range issued before the walk ended
     - ``rel_ready`` follows that writeback's completion
   * - A flush and updates accepted before the write of CTRL that starts it
     - The flush follows them
   * - A fill into a slot held by another valid line
     - The old line's recall is issued before the fill takes effect
   * - Two writebacks and free identifiers
     - Identifiers are reused only after completion and after every snoop that waited on them was
       answered. The reused identifier can appear on ``wb`` before that answer is presented on
       ``rsp``.

5.2 Latency
-----------

Without contention, an unblocked snoop is presented on ``rsp`` at most 10 cycles after the cycle
in which it was accepted. A blocked snoop is presented at most 7 cycles after the cycle in which
its last completion was accepted.

6. Revisions
============

The base revision makes every snoop wait for every writeback of its line issued before its
lookup. The ECO revision lets a shared snoop skip a writeback whose sector-dirty bits do not
include the snoop's sector, provided that no earlier snoop of the line waits on that writeback.
With the ECO, a writeback of an evicted line can reach the host after a "not held" answer for that
line. The host must then take the writeback's bytes as newer than its own copy of the other
sectors. That condition is the subject of the host vendor's interoperability review, so both
revisions are delivered.

7. Resets
=========

The two resets act as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every register returns to its default (tracking disabled), all tracking state is cleared,
       and each bank clears its memories in a 256-cycle walk. Every ``clk``-domain ready is 0 at
       every rising edge of ``clk`` from the fourth after the assertion until the walk ends. An APB
       transfer whose request reached the ``clk`` domain before its reset ends normally with its
       data, and one whose request reaches it during the reset ends with ``apb_pslverr`` = 1.
   * - ``presetn`` alone
     - The APB transfer in progress is abandoned. Configuration and tracking are unchanged, except
       that a write cut by the reset takes effect if it had already crossed into the ``clk``
       domain. Software reads such a register back.
   * - Both
     - As ``rst_n``

The L2 data path and the host link are reset with ``rst_n``, so no completion of a writeback
issued before a reset arrives after it. Each reset must be asserted for at least 16 ``clk`` cycles
and 4 ``pclk`` cycles (40 ns). While the ``clk`` domain is in reset, APB transfers are held with
``apb_pready`` = 0 and then end normally, or with ``apb_pslverr`` = 1 when the request reaches the
``clk`` domain while it is still in reset. ``STATUS.INIT`` is 1 during the clear walk.

8. Registers
============

8.1 Map
-------

The registers are 32 bits wide, at word-aligned byte addresses, and are held in the ``clk``
domain. Every transfer has at least one wait state. The map is given below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - ``[0]`` ENABLE, reset 0
   * - 0x004
     - WINDOW
     - RW
     - ``[13:0]`` BASE, the window field of tracked lines, reset 0
   * - 0x008
     - STATUS
     - RO
     - ``[0]`` ENABLE, ``[1]`` INIT, ``[2]`` FLUSH, ``[3]`` RELEASE, ``[9:4]`` PWT entries in use
       (writebacks outstanding, and completed entries not yet freed; identifiers reserved by a
       bank are not counted), ``[14:10]`` conflict-queue rows in use
   * - 0x00C
     - ERR_COUNT
     - RO, write clears
     - ``[15:0]`` undefined codes
   * - 0x010
     - PROTO_COUNT
     - RO, write clears
     - ``[15:0]`` upgrades of an owned line, evictions of a line not held
   * - 0x014
     - CPL_COUNT
     - RO, write clears
     - ``[15:0]`` completions for identifiers not allocated
   * - 0x018
     - DROP_COUNT
     - RO, write clears
     - ``[15:0]`` updates outside the window
   * - 0x01C
     - LATE_COUNT
     - RO, write clears
     - ``[15:0]`` writes to lines not owned
   * - 0x020
     - ID
     - RO
     - 0x4F54_0100

Counters saturate at 0xFFFF. A write of any value to a counter clears it. Unused bits read 0.
An unlisted address, a write to ID or STATUS, or a refused write ends with ``apb_pslverr`` = 1
and changes nothing. A read that ends with an error returns 0.

8.2 Enable and Flush
--------------------

While ``CTRL.ENABLE`` is 0 and no flush runs, updates are accepted and ignored, snoops are
answered as not held, and releases complete at once. Writing ENABLE from 1 to 0 starts a flush.
During the flush, new updates are ignored, every valid line is recalled (cause 3) and cleared,
and snoops are still looked up, so that each waits for the recall of its line. ``STATUS.FLUSH`` is
1 until every recall, and every other writeback in flight, has completed. Writing ENABLE = 1 or
WINDOW during a flush, or WINDOW while ENABLE is 1, is refused.

9. Scan
=======

Scan is full scan with one set of chains for each clock domain. ``scan_in[15:0]`` and
``scan_out[15:0]`` carry the bank chains (bank b, chain c on bit 4b+c), ``[19:16]`` the ordering
partition, ``[22:20]`` the top's ``clk`` flops and ``[23]`` its ``pclk`` flops. In shift mode
``scan_en`` = 1 and both clocks run at 50 MHz. Every clock gate passes the clock while ``scan_en``
is 1.
