=====================
Shiraz-WDB interface
=====================

Shiraz-WDB takes byte-masked beats from four clients and whole sectors from the scheduler's fill port, merges them
into 128 line slots, and streams a released line to the PHY over four lanes. This document gives every port and
register and the cycle relations that you can check at the pins. The internal pipelines, the slot state machine and
the byte placement in the SRAMs are in *Shiraz-WDB specification*.

All signals are active high unless the name ends in ``_n``. A cycle is one period of the port's clock, and a
transfer happens on a rising edge at which ``valid`` and ``ready`` are both high. Before its transfer, ``valid`` may
fall and the offered beat or fill may change in any cycle. The top parameter ``INGRESS_DEPTH`` (2 to 4, default 4)
sets the depth of each client FIFO.

Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Main clock, 1.2 GHz
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 500 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``core_clk`` domain. Hold low for at least 8 ``core_clk`` cycles.
   * - ``hrst_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``hclk`` domain. Hold low for at least 8 ``hclk`` cycles.
   * - ``scan_en``
     - in
     - 1
     - both
     - 0 in functional mode. 1 in scan shift, which holds the lanes and ``wdclk``.
   * - ``scan_in``
     - in
     - 9
     - bits 7:0 ``core_clk``, bit 8 ``hclk``
     - Scan chain inputs. Unread in the RTL, connected when the chains are stitched.
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - Scan chain outputs. Tied to 0 in the RTL.

Client ports
------------

There are four client ports, ``N`` = 0 to 3, all on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clientN_valid``
     - in
     - 1
     - A beat is offered
   * - ``clientN_ready``
     - out
     - 1
     - The port accepts a beat in this cycle
   * - ``clientN_data``
     - in
     - 256
     - Beat bytes, byte i in bits 8i+7:8i
   * - ``clientN_strb``
     - in
     - 32
     - Byte strobe, bit i for byte i of the beat
   * - ``clientN_slot``
     - in
     - 7
     - Slot handle. Bit 0 is the pseudo-channel, bits 6:1 the line.
   * - ``clientN_version``
     - in
     - 3
     - Version of the slot that the beat is meant for
   * - ``clientN_sector``
     - in
     - 1
     - Sector of the line: 0 for line bytes 0 to 31, 1 for bytes 32 to 63
   * - ``clientN_offset``
     - in
     - 3
     - 4-byte word of the sector that receives beat byte 0
   * - ``clientN_resp_valid``
     - out
     - 1
     - One response, high for one cycle per accepted beat
   * - ``clientN_resp_stale``
     - out
     - 1
     - With ``resp_valid``: 0 committed, 1 stale

Fill port
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - A fill is offered
   * - ``fill_ready``
     - out
     - 1
     - The port accepts a fill in this cycle
   * - ``fill_slot``
     - in
     - 7
     - Slot handle
   * - ``fill_version``
     - in
     - 3
     - Version of the slot
   * - ``fill_sector``
     - in
     - 1
     - Sector to complete
   * - ``fill_data``
     - in
     - 256
     - The whole 32-byte sector, byte i in bits 8i+7:8i
   * - ``fill_resp_valid``
     - out
     - 1
     - One response, high for one cycle per accepted fill
   * - ``fill_resp_stale``
     - out
     - 1
     - With ``fill_resp_valid``: 0 committed, 1 stale

Release and sector status
-------------------------

The release port has no ready. There is one status port per pseudo-channel, ``P`` = 0 and 1. All are on
``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``release_valid``
     - in
     - 1
     - Release the named slot
   * - ``release_slot``
     - in
     - 7
     - Slot handle
   * - ``release_version``
     - in
     - 3
     - Version that the slot must have
   * - ``statusP_valid``
     - out
     - 1
     - A status word for a slot of pseudo-channel P
   * - ``statusP_slot``
     - out
     - 7
     - Slot handle (bit 0 equals P)
   * - ``statusP_version``
     - out
     - 3
     - The slot's version
   * - ``statusP_sector_valid``
     - out
     - 2
     - Bit s: sector s holds data
   * - ``statusP_sector_full``
     - out
     - 2
     - Bit s: every byte of sector s holds data

Lanes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``laneN_data``
     - out
     - 64
     - ``wdclk[N]``
     - Line bytes of a released line, zero in every cycle without a beat. Lanes 0 and 1 carry pseudo-channel 0,
       lanes 2 and 3 pseudo-channel 1.
   * - ``wdclk``
     - out
     - 4
     -
     - ``core_clk`` inverted, one per lane. ``wdclk[N]`` falls with the edge that launches ``laneN_data``, and the
       PHY samples at its rising edge. Held high in scan shift.

Lane data stays within ±40 ps of its own ``wdclk`` at the pins, at SS and FF.

AHB-Lite
--------

The AHB-Lite slave runs on ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address. Bits 11:2 select the word, bits 1:0 are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ start a transfer. IDLE and BUSY are ignored.
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - Ignored. Every transfer reads or writes the whole word.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready. An address phase is taken only when it is high.
   * - ``ahb_hreadyout``
     - out
     - 1
     - High, except while a captured data phase is held during an ``hclk`` reset
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data in the data phase of a read, 0 in other cycles
   * - ``ahb_hresp``
     - out
     - 1
     - Always 0 (OKAY)

Client beats
============

A beat places its byte i at sector byte 4·offset + i, that is line byte 32·sector + 4·offset + i. Bytes whose strobe
bit is clear are ignored. A beat is well formed when its strobe is not zero and no strobe bit i is set with
i ≥ 32 − 4·offset, so that the beat does not cross its sector. Any other beat is malformed. A malformed beat writes
nothing, is answered stale, counts in ERROR_COUNT (not STALE_COUNT) and sets ERROR_CAUSE bit 0.

``clientN_ready`` is low when the FIFO has no space for another beat, when the port's enable bit in CONTROL is
clear, and in every cycle of the internal core reset, and high in every other cycle. A port whose enable is cleared
still answers the beats it has accepted.

Each accepted beat gets exactly one response. A beat accepted at the end of cycle c is answered at the earliest in
cycle c+6 and at the latest in cycle c + 5·``INGRESS_DEPTH`` + 5 (c+25 at the default depth of 4). The response
comes exactly 5 cycles after the beat is granted to its pseudo-channel's pipeline, and the beat took effect in the
cycle before its response. Responses of one client come back in the order of its beats, at most one per cycle. A
beat commits when its slot is open at its version, or when the slot is free at its version, in which case the beat
opens the slot.

Fills
=====

``fill_ready`` is low when the two-entry fill buffer is full, when CONTROL bit 4 is clear, and in every cycle of the
internal core reset, and high in every other cycle. A fill accepted at the end of cycle c is answered at the
earliest in cycle c+6 and at the latest in cycle c+15. Fill responses come back in the order of the fills, at most
one per cycle.

A fill commits only when its slot is open at its version. It never overwrites a committed byte, and it leaves the
sector valid and full. A fill to a free slot or with another version is stale. A fill to a sector that is already
full commits and writes nothing.

Sector status
=============

A status word goes out on ``statusP`` in the cycle after the write stage of a commit that changed the valid or full
flag of a slot, which is the same cycle as that operation's response. The word holds the slot handle, the slot's
version, and the valid and full flags of both sectors after the commit. Each status port carries at most one word
per cycle. Stale and malformed operations send no word, a fill or merge that changes no flag sends none, and
freeing a slot sends none.

``statusP_slot``, ``statusP_version``, ``statusP_sector_valid`` and ``statusP_sector_full`` are meaningful only
while ``statusP_valid`` is high, and they may change in other cycles. They reset to 0, except ``statusP_slot[0]``,
which always equals P.

Release and lane stream
=======================

With ``release_valid`` high in cycle n, the block looks the slot up in cycle n+1. The release is legal when the slot
is open at ``release_version``, both sectors are full, and no request to the same pseudo-channel in cycles n-3 to
n-1 made a lookup. A legal release puts beat b (b = 0 to 3) of the line on the two lanes of its pseudo-channel in
cycle n+7+b, and frees the slot at the end of cycle n+6 with its version incremented modulo 8. The byte carried on
each lane is given in *Shiraz-WDB specification*, section *Release pipeline*. An illegal release counts once in
ERROR_COUNT and sets one ERROR_CAUSE bit:

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Case
     - Cause bit
     - Outcome
   * - Busy: a request to the same pseudo-channel in cycle n-3, n-2 or n-1 made a lookup
     - 3
     - Dropped without a lookup, so it does not extend the busy window. The earlier stream goes on, nothing else is
       streamed, and nothing is freed.
   * - Not busy, and the slot is not open at ``release_version`` (free, releasing, or at another version), even when
       a sector is also not full
     - 1
     - The lanes carry zero in n+7 to n+10. Nothing is freed.
   * - Not busy, the slot open at ``release_version``, and a sector not full
     - 2
     - The lanes carry zero in n+7 to n+10. The slot stays open.

Registers
=========

The registers are read and written over AHB-Lite with no wait states outside an ``hclk`` reset. The word address
is ``ahb_haddr[11:2]``. Reads of unmapped addresses return 0, and writes to read-only or unmapped addresses are
ignored. The ERROR_CAUSE bits are write-one-to-clear (RW1C). Unused bits read as 0. A write's data is taken in its data phase and the register changes at the end of
it. A read whose data phase follows a write to CONTROL returns the written value.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 20 10 12 46

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CONTROL
     - RW
     - 0x1F
     - Port enables
   * - 0x004
     - OCCUPANCY
     - RO
     - 0
     - Slots that are not free
   * - 0x008
     - STALE_COUNT
     - RO
     - 0
     - Stale responses
   * - 0x00C
     - ERROR_COUNT
     - RO
     - 0
     - Malformed beats and illegal releases
   * - 0x010
     - ERROR_CAUSE
     - RW1C
     - 0
     - Causes seen since the last core reset or clear

.. list-table:: CONTROL (0x000)
   :header-rows: 1
   :widths: 12 10 10 68

   * - Bits
     - Access
     - Reset
     - Meaning
   * - 3:0
     - RW
     - 0xF
     - Bit N enables client port N. While it is clear, ``clientN_ready`` is low.
   * - 4
     - RW
     - 1
     - Enables the fill port. While it is clear, ``fill_ready`` is low.
   * - 31:5
     - RO
     - 0
     - Reserved

.. list-table:: OCCUPANCY (0x004)
   :header-rows: 1
   :widths: 12 10 10 68

   * - Bits
     - Access
     - Reset
     - Meaning
   * - 6:0
     - RO
     - 0
     - Slots of pseudo-channel 0 that are not free (0 to 64)
   * - 14:8
     - RO
     - 0
     - Slots of pseudo-channel 1 that are not free (0 to 64)
   * - 23:16
     - RO
     - 0
     - Total (0 to 128)
   * - 7, 15, 31:24
     - RO
     - 0
     - Reserved

.. list-table:: STALE_COUNT (0x008) and ERROR_COUNT (0x00C)
   :header-rows: 1
   :widths: 20 10 10 60

   * - Register, bits
     - Access
     - Reset
     - Meaning
   * - STALE_COUNT 31:0
     - RO
     - 0
     - Stale responses to well-formed beats and to fills. Wraps at 2³². Rises by at most 2 per ``core_clk`` cycle.
   * - ERROR_COUNT 31:0
     - RO
     - 0
     - Malformed beats and illegal releases. Wraps at 2³². Rises by at most 3 per ``core_clk`` cycle.

.. list-table:: ERROR_CAUSE (0x010)
   :header-rows: 1
   :widths: 12 10 10 68

   * - Bits
     - Access
     - Reset
     - Meaning
   * - 0
     - RW1C
     - 0
     - A malformed beat was received
   * - 1
     - RW1C
     - 0
     - A release named a slot that was not open at its version
   * - 2
     - RW1C
     - 0
     - A release named a slot with a sector that was not full
   * - 3
     - RW1C
     - 0
     - A release came while its pseudo-channel was busy
   * - 31:4
     - RO
     - 0
     - Reserved

A cause bit stays set until a core reset or until you clear it. A write to ERROR_CAUSE with bit N of
``ahb_hwdata`` set clears cause bit N, and a 0 leaves it. Bits 31:4 of the write are ignored. The write takes no
wait state, and reads still return the ``hclk`` copy, so a read soon after the write can still show the bit set.

The clear reaches the core with the next snapshot request. Clears written before the request is sent are merged,
so back-to-back writes act as one write of their OR. The core applies the clear one ``core_clk`` cycle after it
copies the snapshot. A cause event that sets the bit in the cycle in which the clear is applied wins, and the bit
stays set. The copy taken with the request still holds the bit, so the cleared value reaches the ``hclk`` copy one
round later. The bounds below take W as the ``hclk`` edge at which the write's data phase completes, with
Tc = 0.833 ns and Th = 2 ns, and with one extra edge of metastability allowed in each synchronizer.

.. list-table:: ERROR_CAUSE clear bounds
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Bound
   * - Clear in the core
     - The bit is cleared on a ``core_clk`` edge more than 3·Tc (2.5 ns) and at most 4·Th + 6·Tc (13.0 ns) after W
       (3·Th + 5·Tc, 10.2 ns, without metastability).
   * - Read returns the bit clear
     - Every read whose address phase ends 15·Th (30 ns) or more after W returns the bit clear (12·Th, 24 ns,
       without metastability), unless a cause event of that bit falls in the window below or after it.
   * - Cause event and clear
     - A cause event whose cycle starts no later than W + Tc is cleared. One whose cycle starts 4·Th + 4·Tc
       (11.3 ns) or more after W leaves the bit set (3·Th + 3·Tc, 8.5 ns, without metastability). Between the two
       the bit may end set or clear. The event's cycle is the one defined for *Event to read* in the
       *Snapshot bounds* table. ERROR_COUNT counts every event whatever the outcome.
   * - ``hclk`` reset
     - A clear whose data phase completes 4·Th + 5·Tc (12.2 ns) or more before ``ahb_reset`` rises is applied.
       Of a later one each bit may be cleared or left, so write it again after the reset. ``ahb_reset`` rises
       2 to 3 ``hclk`` cycles after ``hrst_n`` falls. A write held during the reset completes in the first cycle
       after it and is applied normally.
   * - Core reset
     - The core's cause bits and any clear it holds are reset to 0. A clear whose data phase completes less than
       4·Th + 6·Tc (13.0 ns) before ``core_reset`` falls, or at any time after, may be applied after the reset, and
       then also clears a cause set since the reset. ``core_reset`` falls 2 to 3 ``core_clk`` cycles after
       ``core_rst_n`` rises.


OCCUPANCY, STALE_COUNT, ERROR_COUNT and ERROR_CAUSE are counted on ``core_clk`` and read through an ``hclk`` copy
that is reloaded continuously, so a read never waits. The values of one reload are taken in one ``core_clk`` cycle, but two reads can
come from different reloads. The copy gives the bounds below, with Tc = 0.833 ns and Th = 2 ns, and with one extra
edge of metastability allowed in each synchronizer. *Shiraz-WDB specification*, section *Crossings*, derives them.

.. list-table:: Snapshot bounds
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Bound
   * - Age of a value read
     - A read whose address phase ends at ``hclk`` edge A returns the counters as they stood at some instant between 3
       and 9 ``hclk`` cycles before A (between 3 and 7 without metastability). The testbench measured at most 7.3
       ``hclk`` cycles over all its runs.
   * - Event to read
     - The counters trail the channels' events by 2 ``core_clk`` cycles. The event of a stale or malformed operation
       is its response, and that of an illegal release requested in cycle n is cycle n+2. In OCCUPANCY, the event
       of an opening merge is its write stage, the cycle before its response, and that of a free is cycle n+6 of
       its release. An event is included in every read whose address phase ends 9·Th + 2·Tc (19.7 ns) or more
       after the edge that starts its cycle.
   * - Core reset
     - Reads whose address phase ends at least 9 ``hclk`` + 5 ``core_clk`` cycles (22.2 ns) after ``core_rst_n``
       falls return no value from before the reset. With the minimum reset of 8 ``core_clk`` cycles, that is within
       8 ``hclk`` cycles after ``core_rst_n`` rises.
   * - ``hclk`` reset
     - CONTROL reads 0x1F from the first cycle after the reset. The other four registers read 0 until the first reload
       and are correct again from the 7th ``hclk`` edge after ``ahb_reset`` falls, at most 10 ``hclk`` cycles after
       ``hrst_n`` rises.

Cycle relations
===============

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - From
     - To
   * - Beat accepted at the end of cycle c
     - Response in c+6 at the earliest, c + 5·``INGRESS_DEPTH`` + 5 at the latest. Exactly 5 cycles after the grant.
   * - Fill accepted at the end of cycle c
     - Response in c+6 to c+15
   * - Operation in the write stage in cycle w
     - Response, and status word if a flag changed, in cycle w+1
   * - ``release_valid`` in cycle n, legal
     - Lane beat b in cycle n+7+b. Slot releasing from n+2, free at the next version from n+7.
   * - Lookups of one pseudo-channel
     - At least 4 cycles apart, or the later one is busy
   * - CONTROL write, completed at an ``hclk`` edge
     - ``clientN_ready`` and ``fill_ready`` follow on the 3rd or 4th ``core_clk`` edge after it
   * - Counter change on ``core_clk``
     - As given in the *Snapshot bounds* table
   * - ``core_rst_n`` or ``hrst_n`` changes
     - Internal reset follows 2 to 3 cycles of its own clock later

Where requests meet
===================

Requests of the two pseudo-channels never meet on a slot, SRAM or lane, because each belongs to one of them. Within
a pseudo-channel, one operation reaches the write stage per cycle, and the order of those cycles is the order in
which the operations take effect. You can read that order from the response cycles, since each response comes
exactly one cycle after its operation's write stage.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Resource
     - Outcome
   * - Commit pipeline of a pseudo-channel
     - The four client heads and the fill head that address it are granted one per cycle in round-robin order
       (client 0 to 3, then fill). A head waits for at most four other grants. The order between requesters is free.
   * - A client FIFO or the fill buffer
     - Only the head competes. A head waiting for one pseudo-channel holds back the entries behind it, whichever
       pseudo-channel they address.
   * - Release port
     - One request per cycle, taken by the pseudo-channel named in ``release_slot[0]``
   * - Status port
     - One word per cycle, which is enough for every flag change, because a pseudo-channel commits at most one
       operation per cycle

One slot, merges and fills
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two beats of one client to one slot
     - Take effect in beat order. Where strobes overlap, the later beat's bytes stay.
   * - Beats of different clients to one slot
     - Take effect in grant order, which the round-robin arbiter sets and which you must treat as free. Both
       commit. Where strobes overlap, the bytes of the later response stay.
   * - Two merges to the same bytes in consecutive write stages
     - Both commit, and the later merge's bytes stay. The later merge adds no mask bit, so it changes no flag and
       sends no status word.
   * - Operations on one line whose write stages are one or two cycles apart
     - Each merges with the mask that the earlier one left, as if they had been applied one at a time
   * - First merges to a free slot with its version, from two clients
     - The earlier one opens the slot and sends a status word. The later one commits into the open slot.
   * - Merge, then fill of the same sector
     - The fill writes only the bytes that no client has written. The sector becomes full.
   * - Fill, then merge of the same sector
     - The merge overwrites the filled bytes. No flag changes and no status word is sent.
   * - Two fills of one sector
     - The second commits and writes nothing
   * - Fill to a free slot
     - Stale, even with the matching version
   * - Stale or malformed beat just ahead of another operation on the same line
     - Has no effect on it. The later operation merges with the line as the committed operations left it.

Merges and fills against a release
----------------------------------

For a legal release requested in cycle n:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write stage of the merge or fill
     - Outcome
   * - Cycle n+1, the lookup cycle
     - Commits, and its bytes are in the stream. Both sectors are already full, so no flag changes, no status word
       is sent, and a fill writes nothing.
   * - Cycles n+2 to n+6
     - Stale, nothing written, counted in STALE_COUNT
   * - Cycle n+7 or later
     - The slot is free at the next version. A merge with that version opens it, anything with the old version is
       stale, and a fill is stale until a merge has opened the slot.

An illegal release changes nothing on the slot, so merges and fills around it behave as if it had not been made.
Merges and fills to other lines of the pseudo-channel commit as usual while a line is streamed, because the data
SRAMs have separate read and write ports.

Release against release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Second release to the same pseudo-channel in cycle n+1, n+2 or n+3
     - Busy, cause bit 3, dropped. The first stream is not disturbed.
   * - Same slot again in cycle n+4 or later, with the same version
     - The slot is releasing or has moved to the next version, so cause bit 1. Zeros are streamed for the second
       request, after the first stream has ended.
   * - Releases to different pseudo-channels in any cycles
     - Independent. Each streams on its own lanes.

Status words and responses
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Response and status word of one operation
     - Same cycle
   * - Two flag changes of one pseudo-channel in consecutive write stages
     - Two words in consecutive cycles, in that order. The later word is current.
   * - Flag changes in both pseudo-channels in one cycle
     - One word on each status port in the same cycle
   * - A client's beats to both pseudo-channels
     - One response per cycle, in beat order
   * - A slot after its legal release
     - No status word until a merge opens it again

Register accesses
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AHB read while counters change
     - Returns a snapshot within the bounds of the *Snapshot bounds* table. Every event is counted, at most 2 stale
       and 3 errors per ``core_clk`` cycle.
   * - Reads of two counted registers in a row
     - May come from different reloads, so they need not agree with each other
   * - CONTROL write while beats are offered
     - Beats already accepted are answered. The ready outputs follow as given in *Cycle relations*, and enable bits
       written together may take effect one ``core_clk`` cycle apart.
   * - Read of CONTROL right after a write to it
     - Returns the written value
   * - Read of ERROR_CAUSE right after a clear
     - Can still return the bit set, as given in the *ERROR_CAUSE clear bounds* table

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Core reset alone
     - ``clientN_ready`` and ``fill_ready`` are low in every cycle of the internal reset. The responses and status
       words of the operations in the write stage in the cycle before the internal reset rises go out in its first
       cycle, and no response or status word goes out later in the reset. Other beats and fills not yet answered,
       status words and lane beats in flight are lost, and releases during the reset are ignored. Every slot is
       free at version 0. The counts and causes are cleared, and the RO registers show this as given in the
       *Snapshot bounds* table. CONTROL and the AHB port are not affected.
   * - ``hclk`` reset alone
     - CONTROL returns to 0x1F, and the ready outputs follow as after a CONTROL write. The RO registers read 0 until
       the first reload after the reset, as given in the *Snapshot bounds* table. Core traffic goes on unaffected.
   * - AHB transfer whose data phase falls in an ``hclk`` reset
     - Held with ``ahb_hreadyout`` low until the reset ends, then completed in the next cycle. A write lands on top
       of the reset value. A read returns the values after the reset (CONTROL 0x1F, the RO registers 0).
   * - AHB address phase during an ``hclk`` reset
     - Captured, and its data phase is held as above
   * - No transfer pending during an ``hclk`` reset
     - ``ahb_hreadyout`` high, ``ahb_hrdata`` 0
   * - ERROR_CAUSE clear in flight across a reset
     - As given in the *ERROR_CAUSE clear bounds* table. After a core reset, a clear written shortly before it can
       also clear a cause that an access in the first cycles after the reset sets.
   * - Access in the first cycle after a reset ends
     - Accepted normally. ``clientN_ready`` and ``fill_ready`` are high in that cycle if their enables are set.

Rules for clients and the scheduler
===================================

You must follow these rules. The block stays consistent when one of the first six is broken, with the outcome
given for each.

* The scheduler releases each pseudo-channel at most once every four cycles. The release port itself carries at
  most one release per cycle. A release that comes too early is busy and dropped.
* The scheduler releases only a slot whose last status word showed both sectors full, with the version of that
  word. It may release in the first cycle in which that word is at the port, and from the release on it expects the
  slot's next version. Any other release is an error and streams zeros, unless the line was made full in time for
  the lookup (*Shiraz-WDB specification*, section *Release pipeline*).
* The scheduler fills every sector that is not full before it releases the line, including sectors whose valid
  flag is clear. Such a fill writes all 32 bytes.
* Clients send only well-formed beats, with the version of the slot they mean. A malformed beat is an error, and a
  beat with another version is stale.
* After a release requested in cycle n, a beat that names the slot's next version is stale if it reaches the write
  stage before cycle n+7, which a beat accepted at the end of cycle n+1 or earlier can do. The allocator must not
  hand out the next version in time for such a beat, or the client must accept a stale answer.
* Every beat and fill must be accepted before its slot has been freed a fifth time since the version that it names
  was current. The allocator and the scheduler keep this, since they see every release, for example by opening no
  new line on a slot while a beat for one of its earlier lines can still be offered. A beat or fill accepted later
  can match a later line's version and commit into it.
* At a core reset, clients drop every response that they still expect, including those of beats accepted after
  ``core_rst_n`` fell, and the scheduler drops every status word, fill response and lane beat that it still
  expects. All slots are free at version 0 after the reset, so the scheduler makes no release before it has seen a
  status word from after the reset.
* The AHB fabric shows ``ahb_hready`` high in at least one ``hclk`` cycle while ``hrst_n`` is asserted, which any
  ordinary fabric does. The address phase is captured in every cycle, in reset or not, so without such a cycle a
  random power-up state could complete a phantom data phase after the reset.
