=========================
Shiraz-WDB specification
=========================

Design
======

Shiraz-WDB is the write-data buffer of one HBM3 channel, built in ASAP7 and closed at 1.2 GHz. Four clients
write byte-masked beats into 64-byte lines, one line per slot. The channel's scheduler completes partial sectors
through a fill port and then releases each full line, which the block streams to the PHY over four
source-synchronous lanes at 32 bytes per cycle. An AHB-Lite slave on the fabric clock holds the port enables and
shows occupancy, stale and error counts.

The buffer holds 128 slots. Bit 0 of the slot handle selects one of two pseudo-channels, each of which has its own
bank of SRAMs, slot table, commit pipeline, release pipeline and pair of lanes. Consecutive slots therefore
alternate between the two banks, in the way the Cortex-M7 banks its data TCM on an address bit so that two
accesses can proceed at once (*ARM Cortex-M7 microarchitecture*, SemiAccurate, section on the TCM memory system).
Each beat is merged into its line as it arrives, with its byte mask kept beside the data, which is the
merge-on-arrival pattern of the Cortex-M7 store buffer (same article, section on the AXI memory system).
A line is never assembled outside the banks, and every write after the ingress FIFOs takes a fixed number of
cycles.

Every slot carries a 3-bit version. A beat or fill names the slot and the version it expects, and commits only if
the slot is open at that version. Otherwise it writes nothing and is answered stale. A release frees the slot and
increments its version, so that late beats for the old line cannot reach a later one, provided that each is
accepted no more than 4 frees after its version was current (section *Wait to the write stage and version wrap*).

The ports, the registers and the cycle relations seen at them are specified in *Shiraz-WDB interface*.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Instances
     - Function
   * - ``shiraz_wdb``
     - 1
     - Top level and sign-off level. Parameter ``INGRESS_DEPTH`` (2 to 4, default 4).
   * - ``wdb_ingress``
     - 4
     - FIFO of ``INGRESS_DEPTH`` beats, registered ready, strobe check against the offset
   * - ``wdb_fill``
     - 1
     - Two-entry fill buffer with registered ready
   * - ``wdb_channel``
     - 2
     - One pseudo-channel (parameter ``CHANNEL``): steering, commit, slot table, release and SRAM wrappers
   * - ``wdb_steer``
     - 2
     - Round robin over the heads that address the channel, shift to the 4-byte offset
   * - ``wdb_commit``
     - 2
     - Mask forming, commit decision, SRAM writes, responses and sector status
   * - ``wdb_slot_table``
     - 2
     - 64 entries of state, version and sector flags, in flops
   * - ``wdb_release``
     - 2
     - Release lookup, four reads of a line, read register, lane select, free
   * - ``wdb_sram_data``, ``wdb_sram_mask``
     - 8, 2
     - Wrappers of ``fakeregfile_128x64`` and ``fakeregfile_64x64`` with gated read and write clocks
   * - ``wdb_lane``
     - 4
     - Lane clock gate, 64 launch flops and the ``wdclk`` stage
   * - ``wdb_clock_gate``, ``wdb_clock_invert``
     - 24, 4
     - Wrappers of the ASAP7 ICG cell and of the ``wdclk`` inverter
   * - ``wdb_counters``
     - 1
     - Stale and error counts, sticky causes and occupancy on ``core_clk``
   * - ``wdb_ahb_regs``
     - 1
     - AHB-Lite slave on ``hclk``
   * - ``wdb_cdc``, ``wdb_sync``, ``wdb_reset_sync``
     - 1, 3, 2
     - Enable synchronizers, counter snapshot, two-flop synchronizers and reset synchronizers

Clocks and modes
================

All functional logic runs on ``core_clk`` except the AHB register block and the ``hclk`` side of the crossings.
Every output comes from a flop through at most one gate. The gates are the OR of the two pseudo-channels'
registered responses for each client and for the fill port, which never answer one port in the same cycle, the AND
of each ready register with the inverted reset register, and the gate that forms ``ahb_hreadyout`` from the pending
data phase and ``ahb_reset``. ``wdclk[N]`` comes from its lane's clock gate through one inverter cell. ``ahb_hresp``
and ``statusP_slot[0]`` are constants.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Source
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - ``core_clk``
     - Input port, the stack's CK from the HBM clock generator
     - 833.3 ps (1.2 GHz), setup uncertainty 25 ps, hold 8 ps
     - 10 ns
   * - ``hclk``
     - Input port, fabric clock, asynchronous to ``core_clk``
     - 2.0 ns (500 MHz), setup uncertainty 60 ps, hold 8 ps
     - 10 ns
   * - ``wdclk[3:0]``
     - Generated on the output ports, ``core_clk`` inverted after each lane's clock gate
     - Uncertainty 8 ps both ways
     - Held high, not a clock

In scan shift ``scan_en`` is 1, which disables the four lane clock gates, so the lanes and ``wdclk`` are held.
Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets. The SRAMs have a
typical view only and carry a 10% derate, so every figure below that depends on them is an estimate.

Address map
===========

.. list-table:: Slot handle and SRAM placement
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - Slot bit 0 (``p``)
     - Pseudo-channel. Selects the bank, the status port ``statusP`` and the lanes 2p and 2p+1.
   * - Slot bits 6:1 (``line``)
     - Line 0 to 63 of that bank
   * - Sector ``s``
     - Line bytes 32s to 32s+31
   * - Data SRAM ``k`` (0 to 3) of bank ``p``
     - Row 2·line + s holds sector bytes 8k to 8k+7. Sector byte 8k+j is in bits 8j+7:8j of the word.
   * - Mask SRAM of bank ``p``
     - Row ``line``. Bit 32s+j is set when sector byte j of sector s holds written data. The row is not cleared
       when the slot is freed, so the bits of a sector count only while its valid flag is set.

Line byte ``i`` of slot ``(line, p)`` is therefore in data SRAM (i mod 32) div 8 of bank p, at row
2·line + i div 32, in byte i mod 8 of the word. The macros are found in the hierarchy as
``u_channelP/u_dataK/u_sram`` and ``u_channelP/u_mask/u_sram``.

Commit pipeline
===============

Each pseudo-channel has its own commit pipeline, and the two run independently. The requesters of channel ``p`` are
the FIFO heads of clients 0 to 3 whose slot bit 0 equals ``p`` and the fill head whose slot bit 0 equals ``p``. Only
heads compete, so a head that waits blocks the beats behind it in its FIFO. The arbiter grants exactly one
requester in every cycle in which any is valid, in round-robin order client 0, client 1, client 2, client 3, fill,
and then moves its pointer to the requester after the one granted. The pointer's position after reset is not
specified. A port whose enable bit is clear keeps draining the beats it has already accepted.

.. list-table:: Commit pipeline of an operation granted in cycle a
   :header-rows: 1
   :widths: 12 8 80

   * - Cycle
     - Stage
     - Action
   * - a
     - A
     - Grant. The FIFO or fill head is popped at the end of the cycle.
   * - a+1
     - S
     - Data and strobe of a merge are shifted to the 4-byte offset. Fill data passes unchanged.
   * - a+2
     - L
     - Mask SRAM read address (the line) is presented and latched at the end of the cycle.
   * - a+3
     - M
     - Mask SRAM data appears 218 ps after the edge (estimate) and is registered at the end of the cycle.
   * - a+4
     - W
     - Slot lookup in the current table, commit decision, mask forming. The data and mask SRAM writes are presented
       and latched at the end of the cycle, and the slot table is updated on the same edge.
   * - a+5
     -
     - Response and status word at the ports, registered at the end of a+4.

A client's responses keep the order of its beats even when the beats address different pseudo-channels. Only the
head of its FIFO can be granted, by the one channel it addresses, and both pipelines answer exactly 5 cycles after
the grant.

Commit decision
---------------

The decision is made in W from the slot entry as it stands in that cycle. The rules apply in this order:

#. A malformed merge is stale and counts as an error.
#. A merge whose version equals the entry's, to a free slot, opens the slot and commits.
#. A merge or fill whose version equals the entry's, to an open slot, commits.
#. Everything else is stale: a wrong version, a releasing slot, or a fill to a free slot.

A stale operation writes nothing, changes no flag, and sends no status word.

Mask forming and forwarding
---------------------------

The base row of an operation is formed in W, by the first rule that applies:

#. An opening merge starts from an all-zero row.
#. If an operation that was in W in one of the two previous cycles committed on the same line, the base row is the
   whole 64-bit row written by the later of the operations that did so. When the operation one cycle ahead was on
   another line or stale, the row from two cycles ahead is used. Stale operations, malformed merges included, are
   never forwarded.
#. Otherwise the base row is the stored row from the mask SRAM, in which the 32 bits of a sector whose valid flag
   is clear in this cycle read as zero.

Forwarding is needed because the operation in W two cycles earlier writes the mask row on the same edge that
latches this operation's read, and the SRAM then returns an unknown word. The operation one cycle earlier writes
after the read. A merge's new row is the base row ORed with its shifted strobe in its sector half. A fill's new
row is the base row with its sector half all ones. Each committed operation writes the whole 64-bit row.

The opening rule and the valid-flag qualification of the stored row are redundant with each other, as the model
checking found (section *Model checking*). Either alone keeps a new line from inheriting the mask of the slot's
previous line, because an opening merge writes the whole 64-bit row and forwarding never crosses a free. Both are
kept in the design. A mutant that removes only one of them changes no port behaviour.

Data writes
-----------

A committed operation writes data SRAM row {line, sector} of its bank, with sector bytes 8k to 8k+7 going to SRAM
``k``. A merge writes the bytes selected by its shifted strobe. A fill writes the bytes whose base mask bits are
clear, so a client byte committed before the fill is never overwritten, and a client byte committed after the fill
overwrites the fill's byte.

After a commit, the sector's valid flag is 1 and its full flag is 1 if the new row's sector half is all ones. If
the commit changed a valid or full flag of the slot, a status word goes out in cycle a+5 with the slot handle, the
slot's version and both sectors' valid and full flags after the commit. Each channel sends at most one word per
cycle, because it commits at most one operation per cycle.

Fill rules
==========

A fill carries one whole 32-byte sector. It commits only to a slot that is open at the fill's version, so a fill
never opens a slot. It writes exactly the bytes of the sector that no earlier operation of the line has written,
earlier fills included, and leaves the others. It then marks the sector valid and full.

* A fill to a sector whose valid flag is clear writes all 32 bytes, because that sector's stored mask reads as zero.
* A fill to a full sector, such as a second fill to the same sector, commits and writes nothing. It changes no flag
  and sends no status word.
* A fill can be answered stale after the scheduler's own release of its line, but never while the scheduler still
  holds the line. Only a release ends an open line, so the slot stays open at the version of the scheduler's status
  words until the scheduler releases it.
* The scheduler must fill every sector that is not full before it releases the line, including sectors that no
  client has written, because a release needs both sectors full.

Fills compete for the commit pipeline as the fifth requester of the channel named by ``fill_slot[0]``. Only one fill
head is granted per cycle, so fill responses come back in fill order, at most one per cycle.

Slot state machine
==================

Each pseudo-channel has a table of 64 entries in flops. An entry holds a state (free, open or releasing), a version
(3 bits), and valid and full flags for each sector (2 bits each). At reset every entry is free at version 0 with
clear flags. The table has one update from W, one release lookup and one free per cycle.

.. list-table:: Slot events
   :header-rows: 1
   :widths: 14 40 46

   * - State
     - Event
     - Outcome
   * - free
     - Well-formed merge in W with the entry's version
     - Open. Commit. Valid of the sector set, full set if the strobe covers the sector. Status word. Occupancy +1.
   * - free
     - Fill in W, any version
     - Stale
   * - open
     - Merge or fill in W with the entry's version
     - Commit. Flags updated. Status word if a flag changed.
   * - releasing
     - Merge or fill in W
     - Stale
   * - any
     - Merge or fill in W with another version
     - Stale
   * - any
     - Malformed merge in W
     - Stale and error (cause bit 0). No change.
   * - open
     - Release lookup, not busy, version matches, both sectors full
     - Releasing from the end of the lookup cycle
   * - open
     - Release lookup, not busy, version matches, a sector not full
     - No change. Error, cause bit 2. Zeros are streamed.
   * - any
     - Release lookup, not busy, slot free, releasing, or at another version
     - No change. Error, cause bit 1. Zeros are streamed.
   * - any
     - Release request while busy
     - No change. Error, cause bit 3. The request is dropped.
   * - releasing
     - Free, on the edge of the last read of the line
     - Free. Version incremented modulo 8. Flags cleared. Occupancy -1. No status word.
   * - any
     - Core reset
     - Free, version 0, flags clear

Two events on one line in one cycle resolve as follows. A W update and a legal release lookup leave the slot
releasing, with the flags from W. A free and an operation in W never change the entry together, because the
operation sees the slot releasing and is stale. The occupancy counter of a channel counts entries that are not
free, and rises by one on an opening commit and falls by one on a free.

Release pipeline
================

Each channel takes the release request whose ``release_slot[0]`` equals its number. With ``release_valid`` high in
cycle ``n``, the registers load at the end of these cycles:

.. list-table:: Release of a line requested in cycle n
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - n
     - Request register (valid, slot, version) at the notch pins
   * - n+1
     - Lookup. A legal release sets the slot releasing on this edge.
   * - n+2
     - Read address register at the bank: row 2·line, SRAMs 0 and 1
   * - n+3
     - SRAMs latch read 0. Read address register: row 2·line, SRAMs 2 and 3.
   * - n+4
     - Read register (128 bits) takes read 0. SRAMs latch read 1. Address: row 2·line+1, SRAMs 0 and 1.
   * - n+5
     - Lane select register takes beat 0. SRAMs latch read 2. Address: row 2·line+1, SRAMs 2 and 3.
   * - n+6
     - Launch flops take beat 0. SRAMs latch read 3, the last. The slot is freed on this edge.
   * - n+7 to n+10
     - Beats 0 to 3 are at the lane pins, beat b in cycle n+7+b.

A lookup is legal when the entry is open, its version matches, both full flags are set, and the channel is not
busy. The channel is busy when it made a lookup, legal or not, in one of the three previous cycles, so the lookups
of one channel are at least four cycles apart. A busy request is dropped without a lookup. An illegal lookup reads
nothing and frees nothing, so the lanes carry zero in cycles n+7 to n+10. The ERROR_CAUSE bit that each illegal
release sets is given in *Shiraz-WDB interface*, section *Release and lane stream*.

The lookup in n+1 reads the state and flags of the entry as they stand at the start of that cycle, before the update
from the operation in W in the same cycle. It does see a commit made in W in cycle n, whose status word is at the
port only in n+1. A release sent in cycle n against a status word that shows a sector not full is therefore accepted
if a commit in W in cycle n made the line full.

At the minimum spacing of four cycles, two releases overlap for one cycle. On the edge at the end of n+6, the read
address register loads the first address of the release requested in n+4 while the SRAMs latch the last read of the
release requested in n. The SRAM read port is never used twice on one edge.

A write decided in W in cycle n+1 still sees the slot open and lands on the edge at the end of n+1, two edges before
the first read, so its bytes are streamed. From n+2 to n+6, W sees the slot releasing. From n+7 the slot is free
at the next version. A data SRAM row is therefore never written on the edge on which it is read. The data
SRAMs are two-port, so writes of other lines and the reads of a release proceed on the same edges without
interference.

.. list-table:: Lane byte mapping for pseudo-channel p
   :header-rows: 1
   :widths: 8 12 16 12 16 18 18

   * - Beat
     - Pins in cycle
     - SRAM row
     - SRAMs
     - Line bytes
     - Lane 2p
     - Lane 2p+1
   * - 0
     - n+7
     - 2·line
     - 0, 1
     - 0 to 15
     - 0 to 7 (SRAM 0)
     - 8 to 15 (SRAM 1)
   * - 1
     - n+8
     - 2·line
     - 2, 3
     - 16 to 31
     - 16 to 23 (SRAM 2)
     - 24 to 31 (SRAM 3)
   * - 2
     - n+9
     - 2·line+1
     - 0, 1
     - 32 to 47
     - 32 to 39 (SRAM 0)
     - 40 to 47 (SRAM 1)
   * - 3
     - n+10
     - 2·line+1
     - 2, 3
     - 48 to 63
     - 48 to 55 (SRAM 2)
     - 56 to 63 (SRAM 3)

Within a lane the lowest byte of its range is in ``laneN_data[7:0]`` and the highest in ``laneN_data[63:56]``.
Lanes 0 and 1 carry pseudo-channel 0, and lanes 2 and 3 pseudo-channel 1. A lane carries zero in every cycle that
carries no beat.

Each lane has one clock gate (``wdb_clock_gate`` around the ASAP7 ICG cell, enable ``NOT scan_en``, test enable 0).
It clocks the lane's 64 launch flops, which have no reset and are not scan flops, and it drives ``wdclk[N]``
through an inverting stage (``wdb_clock_invert``). ``wdclk`` therefore falls with the ``core_clk`` edge that
launches the data, and the PHY samples at the ``wdclk`` rising edge half a period later.

Register clock gating
=====================

A register group without reset that loads on one shared enable is clocked through ``wdb_clock_gate`` instead of
holding its value through a multiplexer ahead of D. Each gate clocks at most 64 flops, and a wider group gets one
gate for each 64 bits. The test enable of every register gate is ``scan_en``, so every gated flop shifts in scan
shift. A register with reset is never gated, because the synchronous reset would have to be ORed into the gate's
enable, whose check is 85 to 105 ps harder at SS than a flop's D check.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Enable
   * - Ingress FIFO entry (4 ports, 4 entries each)
     - 303 each, 4,848 in all
     - 5 each, 80 in all
     - Registered ready AND write pointer at the entry
   * - Fill buffer entry (2 entries)
     - 267 each, 534 in all
     - 5 each, 10 in all
     - Registered ready AND write pointer at the entry
   * - ``core_clk`` status snapshot
     - 90
     - 2
     - Snapshot refresh (synchronized request XOR acknowledge)

The FIFO and fill enables are built from registers only and leave out the client's ``valid``, so that the enable
has the whole cycle less the gate's early clock. An entry that is free therefore loads the beat on its inputs in
every cycle in which the port is ready, whether or not ``valid`` is asserted. A beat that is not accepted leaves
the entry's occupied flag clear and moves no pointer, and the next accepted beat loads the entry again, so the
loaded data is never read.

These groups stay ungated. The slot table lines load their fields on four different enables, so no 8 flops share
one. The AHB data-phase registers load on ``ahb_hready``, nearly every cycle. The release pipeline's line address
has 6 bits, and the steering, merge and release pipeline registers load every cycle.

Model checking
==============

Two Murphi models, run by ``make model`` with Rumur, check the rules above. ``slot_protocol`` works at the message
level, with each commit, release lookup and free taken as one step. ``commit_pipeline`` steps the commit and release
pipelines of one channel cycle by cycle, with the slot table, the mask and data SRAMs, forwarding and the SRAM read
port. Both have two slots on one pseudo-channel, two clients, 2-bit versions, and two sectors of two bytes, which is
the smallest size at which requests collide. A message that a state does not expect, such as a status word for a
line that the scheduler does not hold, is an error in both.

.. list-table:: Properties checked
   :header-rows: 1
   :widths: 24 56 20

   * - Property
     - Check
     - Models
   * - Ownership
     - Every commit lands in the line that its operation named, and every open line is held by the scheduler
     - both
   * - No false stale
     - An operation of the open line is never answered stale
     - both
   * - Data
     - A release streams exactly the committed bytes of its line, and a fill never overwrites a committed byte
     - both
   * - Unexpected messages
     - Every status word belongs to a line that the scheduler holds and changes a flag, and every release finds its
       line open
     - both
   * - Response order
     - No response overtakes an earlier beat of its client
     - both
   * - Deadlock
     - Once the clients stop, the scheduler's fills and releases free every slot (drain check)
     - both
   * - Mask read
     - No undefined mask row reaches a commit decision
     - ``commit_pipeline``
   * - Release read
     - No release read returns an undefined value, and no two releases use the read port on one edge
     - ``commit_pipeline``
   * - Version wrap
     - The version of a waiting beat never wraps to that of a later line
     - ``commit_pipeline``
   * - Legal release
     - A release that follows the scheduler's rules is never refused, and a legal release finds both sectors full
     - ``commit_pipeline``

.. list-table:: Results with 4 threads
   :header-rows: 1
   :widths: 30 35 35

   * - Model
     - States
     - Time
   * - ``slot_protocol``
     - 4,563,275
     - 80 s
   * - ``commit_pipeline``
     - 4,883,760
     - about 160 s

Neither model has the second pseudo-channel, clients 2 and 3, resets or the AHB side. In ``slot_protocol`` each
client has one beat outstanding at most. ``commit_pipeline`` leaves out the following:

* ingress depth, with one beat per client FIFO and one fill in the fill buffer
* more than three operations in flight, and more than one input event (beat, fill or release) per cycle
* scheduler errors, because the model's scheduler never breaks its rules, so the release error causes are not
  modelled
* the read register, lane select register and launch flops, which are taken as fixed delays after the SRAM read
* the RTL's own arrangement of the slot lookup, which reads the entry one stage early, in M, with bypasses for the
  table writes that land before the operation reaches W (the model decides from the entry of W's own cycle)

Each counterexample that the models found with a rule deliberately broken is a directed case of the testbench run
``test=collisions``. The models also required the decisions on the release lookup, forwarding, fills, release
overlap and version wrap that are stated in the sections above and in *Shiraz-WDB interface*.

Resets
======

``core_rst_n`` and ``hrst_n`` each pass through a two-flop synchronizer of their own clock, with no asynchronous
clear, so both assertion and release are synchronous. The second flop is the internal active-high reset register
(``core_reset`` or ``ahb_reset``), which changes 2 to 3 cycles after its pin. Every other flop that has a reset
takes it synchronously from that register. Datapath flops may have none. Both clocks must run while a reset is
asserted.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Low for at least
     - Reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - ``core_reset`` is then high for at least 7 cycles, whatever the synchronizer's first sample. That is enough
       to clear every flop with a reset and to flush the read register, lane select and launch flops, which have
       none, with zeros.
   * - ``hrst_n``
     - 8 ``hclk`` cycles
     - ``ahb_reset`` is then high for at least 7 cycles. The rule is kept the same for both clocks.

A core reset alone does the following, while ``hclk`` and the AHB block go on working:

* The ingress FIFOs, the fill buffer, both commit pipelines and both release pipelines are emptied. Responses,
  status words and lane beats in flight are lost.
* Every slot becomes free at version 0 with clear flags, and occupancy is 0.
* STALE_COUNT, ERROR_COUNT and ERROR_CAUSE are cleared on the core side, with any ERROR_CAUSE clear that the core
  holds. A clear written shortly before the reset ends can still arrive after it and clear a cause set since. The RO registers read the new values
  within the bounds of the *Snapshot bounds* table in *Shiraz-WDB interface*.
* The beat due may still be on the lanes in the first two cycles in which ``core_reset`` is high, and the lanes
  carry zero from the third such cycle on.
* ``clientN_ready`` and ``fill_ready`` are low in every cycle in which ``core_reset`` is high, so no beat or fill is
  accepted while the logic behind the port is in reset. Releases presented in those cycles are ignored.
* The enables the core sees keep following CONTROL through their synchronizers, which have no reset.

An ``hclk`` reset alone does the following, while the core keeps running its traffic:

* CONTROL returns to 0x1F. The core sees the restored enables 2 to 3 ``core_clk`` cycles later.
* The ``hclk`` copy of the snapshot is cleared, so the RO registers read 0 until the first reload after the reset.
* ERROR_CAUSE clears that were collected or sent and not yet copied by the core are dropped, each bit on its own.
* The AHB address phase is captured in every cycle, in reset or not. A data phase whose transfer was captured is
  held with ``ahb_hreadyout`` low while ``ahb_reset`` is high and completes normally in the first cycle after it.
  No write is lost. With no transfer pending, ``ahb_hreadyout`` is high and ``ahb_hrdata`` is 0.
* No beat, fill, release, response or count of the core domain is affected.

Crossings
=========

Only the port enables, the counter snapshot and the ERROR_CAUSE clears cross between the two clocks. Every crossing path is bounded to one
``core_clk`` period (0.833 ns), the specification's limit for crossings, with no hold check.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Direction
     - Scheme
   * - CONTROL[4:0]
     - ``hclk`` to ``core_clk``
     - Two-flop synchronizer per bit. The bits are independent and quasi-static, so bits written together may take
       effect one cycle apart.
   * - Snapshot request
     - ``hclk`` to ``core_clk``
     - Toggle through a two-flop synchronizer
   * - Snapshot acknowledge
     - ``core_clk`` to ``hclk``
     - Toggle through a two-flop synchronizer
   * - Snapshot data (90 bits)
     - ``core_clk`` to ``hclk``
     - Held data. The core side copies its occupancy, counts and causes when it sees a new request and returns the
       toggle as acknowledge. The ``hclk`` side loads the copy when the acknowledge equals its request, then flips
       the request. The copy is loaded on the edge that sends the acknowledge and is then stable until the next
       request arrives.
   * - ERROR_CAUSE clear (``cause_clear_sent``, 4 bits)
     - ``hclk`` to ``core_clk``
     - Held data, qualified by the synchronized request. The ``hclk`` side loads it only on the edge on which the
       request toggles, and the core captures it in ``cause_clear_held`` when it sees that request, at least two
       ``core_clk`` edges after it changed. The exception is an ``hclk`` reset, which empties it on any edge of a
       round. The capture register then gives a mask that may resolve late, and it has one cycle to settle before
       the counters use it.
   * - ``core_rst_n``, ``hrst_n``
     - Pin to own clock
     - Two-flop reset synchronizer, both edges

The snapshot refreshes continuously, so an AHB read never waits on the core domain. Each synchronizer has two flops.
With Tc = 0.833 ns and Th = 2 ns, and with one extra edge allowed for metastability in each synchronizer, the
``hclk`` copy reloads every 3 to 5 ``hclk`` cycles (3 to 4 without metastability), and each reload carries values
that the core side took 2 to 4 ``hclk`` cycles earlier (2 to 3 without). A read returns the copy of the last reload
before its address phase ends. The counters add one register for the summed increments and one for the count. The
bounds that follow at the AHB port are listed in *Shiraz-WDB interface*, section *Registers*.

ERROR_CAUSE clears ride on the same loop. The AHB block ORs the data of every ERROR_CAUSE write into
``cause_clear_collect``. On the ``hclk`` edge on which the request toggles, ``cause_clear_sent`` takes the collected
bits together with a write that completes on that edge, and the collection is emptied. When the core sees the
request, ``cause_clear_held`` captures ``cause_clear_sent`` on the refresh edge, the counters apply
``error_cause <= (error_cause & ~cause_clear_held) | cause_increment`` on the next edge, and ``cause_clear_held``
returns to 0. A write completing at ``hclk`` edge W waits up to 4·Th for the toggle (3·Th without metastability),
the toggle takes up to 2·Tc to reach the first synchronizer flop and one more edge for metastability, and the
refresh and the update add 3·Tc. That gives the clear-to-core bound of 4·Th + 6·Tc, and the lower bound of 3·Tc.
The copy taken on the refresh edge still holds the old bit, so the first reload that carries the clear is the
second after the toggle, and a read returns it from one ``hclk`` cycle after that reload, 15·Th after W at most.
An ``hclk`` reset empties the collection and ``cause_clear_sent`` together with the forced request, and a core
reset clears ``error_cause`` and ``cause_clear_held``. *Shiraz-WDB interface*, section *Registers*, lists the bounds
at the pins.

The core side of the crossing, the copy and its acknowledge flop, has no reset, because clearing it at an arbitrary
moment could tear a value that ``hclk`` is sampling. A core reset zeroes the counters instead, and the next
handshake carries the zeros. After an ``hclk`` reset the first handshake round loads nothing, because its copy may
predate the reset.

Scan
====

Scan uses ``SDFH*`` flops in nine chains, eight on ``core_clk`` (``scan_in[7:0]``, ``scan_out[7:0]``) and one on
``hclk`` (``scan_in[8]``, ``scan_out[8]``). The chains are stitched by location after placement. In the RTL,
``scan_in`` is unread and ``scan_out`` is tied to 0. Shift runs at 100 MHz on both clock pins with ``scan_en`` at 1,
which holds the lanes.

These stay out of the chains:

* the flops of every synchronizer, including the reset synchronizers, the enable synchronizers and the snapshot
  request and acknowledge synchronizers
* the 256 lane launch flops
* the SRAMs and the clock gates

The chain lengths follow from the flop count of the synthesized netlist. In run 7 (the RTL of commit d6dd8f5),
chain 0 has 1,309 flops, chains 1 to 7 have 1,308 each, and chain 8 on ``hclk`` has 141. The ERROR_CAUSE clear
logic adds eight ``hclk`` flops and four ``core_clk`` flops to these counts. Flops behind a register clock gate are
scan flops like any other, because ``scan_en`` opens every register gate in shift. Each scan flop (SDFH) has only an
inverted output, so the chains of odd length, 0 and 8, invert the shifted data. Scan shift corrupts the slot tables and the
SRAM contents, and the ``hclk`` chain runs through CONTROL and the ``hclk`` copy of the snapshot, so you must apply
both resets after shift before functional use. The functional SDC of the flow leaves ``scan_en`` free, because a
lane clock gate whose enable is held at 1 passes no clock edge in the flow's timer. Only the sign-off modes hold
``scan_en`` by case analysis.

Floorplan
=========

The outline is an L inside a bounding box of 2:1 (width to height). The southeast notch, 35% of the width by 45% of
the height, is left for the channel's scheduler, which meets the PHY's command slice there. The die itself is the L
polygon, so the notch has no rows, grid, blockage or obstruction, and the abstract leaves it free. The block uses
M1 to M7. M8 and M9 carry the top's power.

::

         client 0         client 1         client 2         client 3
     +--------------------------------------------------------------------+
     |  ingress 0        ingress 1        ingress 2        ingress 3      |
   W |                    steering 1      steering 0                      |
   e |  AHB,   [mask 1] commit 1,    [mask 0] commit 0,                   |
   s |  sync            slot table 1          slot table 0    fill reg    |
   t |                                            +------ fill pins ------+
     |  [D D]  [D D]       [D D]  [D D]     status|
     |  bank 1              bank 0         release|        notch
     |  read register, select, launch             |     (scheduler)
     +--------------------------------------------+
         lane 3    lane 2      lane 1    lane 0

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 26 14 60

   * - Edge
     - Pins
     - Content
   * - North, full width
     - 1,224
     - Clients 0 to 3, client 0 at the west
   * - South of the long leg
     - 260
     - Lanes 0 to 3 in the PHY's order, lane 0 at the east. Each lane takes 30 µm, with ``wdclk[N]`` in the middle
       of its own data pins.
   * - West of the notch
     - 41
     - Release request and both status ports
   * - North of the notch
     - 271
     - Fill port
   * - West, full height
     - 109
     - AHB, clocks, resets and scan
   * - East of the top bar
     - 0
     -

Each bank sits directly above its own lanes, pseudo-channel 1 in the west half of the long leg and pseudo-channel 0
in the east half beside the notch, so read data never runs the length of the leg. The eight data SRAMs stand upright
in one row. Their pins lie on one long edge, which faces east or west in every legal orientation, so they are placed
in pairs whose pin edges face a shared channel of 8 µm, wide enough for pin access and the hold buffers of their
inputs. A strip of 14 µm between the SRAMs and the south edge holds the read registers, lane select and launch
flops. Each mask SRAM stands in the top bar directly above its bank, beside the commit pipeline that reads and
writes it. The ingress FIFOs sit under their client pins, the two steering crossbars in the middle of the top bar,
and each commit pipeline and slot table above its bank. The fill register is at the notch's north edge, the release
and status registers at its west edge, and the AHB registers and synchronizers at the west edge.

Each lane's clock gate is placed at the middle of the lane's edge. If the gate needs a buffer after it, ``wdclk``
is taken after that same buffer, so that the path common to data and ``wdclk`` ends at one pin.

The power grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's supply pins, onto which the
top's M8 lands. A pair of M5 straps (VSS and VDD) stands every 2.7 µm and a pair of M6 straps every 5.4 µm, and the
M7 pairs are 5.4 µm apart. The core's M5 straps stop at each SRAM's halo, and each SRAM has its own M5 pairs every
2.16 µm, which drop onto its M4 supply bars and rise to the M6 straps.

Sizes and margins
=================

Outline
-------

The outline was derived at RTL freeze from 48% utilization of the L's own core area, with the cell area of the
synthesized netlist and the SRAM sizes of their abstracts. The box was kept at 2:1 and its height grown in steps
of 2.16 µm, a multiple of the row height and of the M4 and M5 pitches, until the L's core, 1.08 µm inside the die,
held the target area. The notch width is rounded to 0.432 µm and its height to 0.27 µm. The outline has been
frozen since then, because the chip reserves this L: the floorplan script takes the box height of 112.32 µm
(``L_BOX_HEIGHT``) and stops if the L's core cannot hold the synthesized area at 48%. Release 1.3's smaller
netlist keeps the outline, and its utilization over the core lies below 48%. Runs 18 and 19 still grew the box
from release 1.3's synthesized area and came out at 211.68 µm × 105.84 µm, which misses the outline goal.

.. list-table:: Outline at 48% utilization (run 9)
   :header-rows: 1
   :widths: 34 26 40

   * - Quantity
     - Value
     - Basis
   * - Standard cells
     - 6,905.7 µm²
     - 54,300 cells at ``INGRESS_DEPTH`` 4, synthesized
   * - Data SRAMs
     - 2,247 µm²
     - 8 × 8.36 µm × 33.6 µm
   * - Mask SRAMs
     - 468 µm²
     - 2 × 8.36 µm × 28.0 µm
   * - Target core area
     - 20,043 µm²
     - (6,905.7 + 2,715.3) / 0.48
   * - Bounding box
     - 224.64 µm × 112.32 µm
     - W = 2H, the first height step whose L core holds the target
   * - Notch
     - 78.624 µm × 50.49 µm
     - 35% of the width, 45% of the height, rounded
   * - Long leg
     - 146.016 µm × 50.49 µm
     - The rest of the width, 45% of the height
   * - Top bar
     - 224.64 µm × 61.83 µm
     - Full width, 55% of the height
   * - Core of the L
     - 20,538.7 µm²
     - (224.64 − 2.16) · (112.32 − 2.16) − 78.624 · 50.49
   * - Utilization over the core
     - 46.8% synthesized, 51.1% placed
     - 9,621 µm² at synthesis, 10,504 µm² placed with scan flops, taps and buffers

``INGRESS_DEPTH`` was set by the first syntheses. Depth 3 gave 44,152 cells (run 1), and depth 4 gave 48,325 cells
(run 3), the nearest to the planned 50,000, so 4 is the top's default. The client FIFOs' read multiplexers, which
took the steering pop off the FIFO entries (commit eff4f8e), raised the count to 54,300 cells (run 9). After placement, SLVT cells are 28.8% of the
cells (run 3), within the limit of 35%.

The north edge carries the 1,224 client pins at an average of 0.182 µm each, and the notch's north edge the 271
fill pins at 0.275 µm each (run 9).

SRAM row against the leg
------------------------

A pair of facing data SRAMs takes 2 × 8.36 µm plus an 8 µm channel, or 24.7 µm, and the four pairs take 98.9 µm of
the leg's 143.9 µm of core width (run 9). About 45 µm is left for the gaps between pairs and at the ends of the leg. Each
bank's two pairs (49.4 µm) fit under the half of the leg that holds their two lanes (71.9 µm, of which the lane pins
take 60 µm). Vertically, the row starts at the first 2.16 µm step above a 13 µm strip, 14.04 µm above the core's
south edge, and its 33.6 µm SRAMs end at 48.72 µm, inside the 50.49 µm leg. The strip holds the read and launch
registers. Putting the mask SRAMs in the leg as well would need ten SRAMs in the row and leave no room for the
channels, which is why they stand in the top bar. The leg holds the single row, so the fallback of two rows
of two per bank, the upper one in the top bar, is not needed. The SRAM sizes come from their abstracts, so these
lengths are estimates.

Lane skew
---------

Each lane's data must stay within ±40 ps of its ``wdclk`` at the pins, at SS and at FF. The check compares late data
with an early ``wdclk`` and the reverse, on the same launching edge, so OCV is charged on both branches behind the
lane's clock gate.

.. list-table:: Lane window, per side
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Budget
     - Basis
   * - Window
     - 40 ps
     - Requirement
   * - Clock uncertainty
     - 8 ps
     - ``wdclk`` uncertainty
   * - OCV
     - about 14 ps
     - 5% of two branches of about 140 ps each, estimate
   * - Cell and wire mismatch
     - about 18 ps
     - The rest. The ``wdclk`` stage is matched to clock-to-output plus the port buffer.

The lane constraints compare each data bit with the falling ``wdclk`` edge that the same ``core_clk`` edge
produces, with a multicycle of 0 for setup and -1 for hold. That exception holds because lane data changes only
with its own ``wdclk`` falling edge, which every testbench run checks.

The PHY samples at the ``wdclk`` rising edge, half a period (416.7 ps) after the launching edge. With the data
within 40 ps of ``wdclk``, the PHY's 110 ps setup leaves 266.7 ps and its 90 ps hold leaves 286.7 ps for duty-cycle
error and the top's wiring.

Clock tree
----------

.. list-table:: Clock-tree budget for ``core_clk``
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Budget
     - Reason
   * - Insertion delay
     - at most 350 ps
     - Requirement. The port budgets count from the mean clock arrival at the port registers, so the insertion
       delay shifts the block's interface timing by this much against the chip clock.
   * - Skew, SRAM clock pins included
     - at most 80 ps
     - Leaves 833 − 25 − 80 = 728 ps for any register-to-register path
   * - Port registers
     - within 30 ps of their mean, at SS and FF
     - Sign-off's window for registers on port paths
   * - Clock-pin slew at typical
     - at most 60 ps
     - Sign-off's limit for ASAP7

``core_clk`` enters on the west edge, and its root buffer is moved next to the pin. The tree is built in stages.
Leaf buffers take clusters of 20 nearby sinks within 40 µm, every tree buffer is LVT from the list BUFx4 to
BUFx16f, and no dummy loads are added. The tree's wires are estimated on M5. Each register clock gate (ICGx4)
keeps its place among its flops and stays a sink of the register tree, and the tree builder builds its subtree and
balances it against the ungated branches through the subtree's insertion delay. The builder chose BUFx16f for
every tree buffer in run 18, so the smaller sizes went unused there.

Each SRAM wrapper gate (ICGx8DC) stands beside its SRAM's clock pin and drives only that pin. It is taken off the
tree while the tree is built and then hung on it through a feeder buffer, one to four levels above the ungated
leaf buffer nearest it, at the level that brings its pin nearest the median register arrival. The gates that
stand in for one tree buffer share a feeder, and a gate left more than 10 ps off the median moves one level at a
time. So the gate's own delay takes the place of tree buffers, and no tree net above registers carries a gate's
load. Each lane gate (ICGx8DC) stands at the middle of its lane's 30 µm of
edge, among its 64 launch flops, with the ``wdclk`` inverter beside it. It drives four BUFx4f, one under each
quarter of the flops, and the inverter hangs on the buffer nearest the gate. The tree builder leaves the lane
clock nets alone, so the path shared by the lane data and ``wdclk`` ends at the gate's output. ``hclk`` gets its
own tree for the AHB registers and the ``hclk`` synchronizers, with its root buffer next to its pin too.

The builder balances a gated subtree against the ungated branches only coarsely: in release 1.3's first tree the
flops of one ingress gate arrived 31 ps before the port registers' mean at SS, and the port registers spread
31.0 ps about their mean. After the SRAM and lane gates hang, each register group (a register gate with its
subtree, or an ungated leaf buffer with its flops) is measured against the median arrival over the flops of all
groups. A group more than 10 ps early gets a BUFx4 (LVT) ahead of its gate or leaf buffer, in up to four rounds;
a buffer that leaves its group further from the median than before is taken out, and the group is not tried
again. Late groups are left as they are.

The SRAM clock pins sit behind their wrappers' clock gates and count in the skew. The read of an SRAM to the read
register takes 218 ps plus the 10% derate, about 240 ps, and about 350 ps with the pair select and the wire
(estimate), which leaves about 380 ps of the 728 ps for the register's setup and margin. The SRAMs need 50 ps
setup and hold (estimate). Their clock arrives late behind the gate, so their inputs get hold buffers in the
channels between the pairs.

Port budgets
------------

The outside delay and the setup uncertainty come off the period, and what is left is the block's part. The minimum
input and output delays are 0, so every interface keeps a full hold check.

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Outside delay
     - Block's part in
     - Block's part out
   * - Clients
     - 375 ps
     - 433 ps
     - 433 ps
   * - Release and status
     - 330 ps
     - 478 ps
     - 478 ps
   * - Fill
     - 415 ps in, 330 ps out
     - 393 ps
     - 478 ps
   * - AHB (``hclk``)
     - 1.0 ns
     - 940 ps
     - 940 ps

In functional mode, ``scan_in`` and ``scan_out`` take 30% of their clock's period outside (250 ps for chains 0 to 7
on ``core_clk``, 600 ps for chain 8 on ``hclk``), and ``scan_en`` is held at 0 by case analysis. ``core_rst_n`` and
``hrst_n`` get the same 30% as input delays (250 ps and 600 ps), and the path from each reset pin is also bounded to
833 ps, one ``core_clk`` period, with no hold check. In scan shift, ``scan_in`` and ``scan_out`` take 3,000 ps
outside, 30% of the 10 ns period, and ``scan_en`` is held at 1 by case analysis. The reset pins carry no port budget
in shift, and the path from each is bounded to 833 ps from the pin, one functional ``core_clk`` period, with no hold
check.

The client input budget of 433 ps covers the strobe check against the offset and the fan-out of ``valid`` AND the
ready register to the write enables of every FIFO entry (303 bits per entry, with the malformed flag), and ends at
the FIFO storage. The check is done before storage, so the A stage starts at a register.

Release latency
---------------

The scheduler's write timing fixes the release latency at 7 cycles from request to first lane data, and the
pipeline has exactly seven registers: request, lookup, read address, SRAM, read register, lane select and launch.
The read address register is needed so that the first read is latched two edges after the last write that saw the
slot open, and it also carries the address along the bank. The bank-to-lane path has no spare stage, and every
legal release shows its first beat in cycle n+7.

Throughput
----------

A release streams 64 bytes in four cycles, 16 bytes per cycle per pseudo-channel, and the scheduler may release to
each channel every four cycles. Both channels together give 32 bytes per cycle, or 38.4 GB/s at 1.2 GHz. To sustain
this, each channel must commit a line every four cycles, so with one commit per cycle a line may take at most four
operations, fills included. Beats must therefore average 16 bytes or more. A line then produces at most four status
words (valid and full of two sectors) in four cycles, within the port's one word per cycle. With 64 slots per
channel and one line every four cycles, a slot can stay open for 256 cycles on average.

Wait to the write stage and version wrap
-----------------------------------------

A beat accepted at the end of cycle c has at most ``INGRESS_DEPTH``-1 beats ahead of it in its FIFO. A head is
granted within five cycles of becoming the head, because at most the four other requesters of its channel are
granted before it. The beat is therefore granted by cycle c + 5·``INGRESS_DEPTH`` and reaches W by
c + 5·``INGRESS_DEPTH`` + 4, which is c+24 at the default depth of 4. A fill waits at most 14 cycles from acceptance
to W.

A slot is at its shortest period when a release requested in cycle n frees it at the end of n+6, a merge in W in
n+7 reopens it and makes one sector full, a second operation completes the other sector in n+8, and the scheduler
releases in n+9, the cycle in which the status word showing the line full is at the port. The next free then comes
at the end of n+15, so frees of one slot are at least 9 cycles apart. The longest wait of 24 cycles from acceptance
to W therefore spans at most 3 frees. A 3-bit version has 8 values, so a beat must be accepted no more than 4 frees
after its version was current. Its version is then at most 7 frees old when it reaches W and cannot match the slot's
again.

IR drop
-------

The requirements' limit of 2% per rail (14 mV at the kit's nominal 0.7 V) applies at the cells and is shared
between the levels, because the top's drop in its M8 and M9 adds to the block's. The block's share is 1.5% per
rail (10.5 mV), measured from its own M7 supply pins at the workload's power, and the top's M8 and M9 get the
remaining 0.5% (3.5 mV). Each SRAM counts with at least 3 mW, so the ten SRAMs contribute at least 30 mW
(estimate). Without clock gating the SRAM's typical Liberty would charge 1.345 pJ on every edge of both clocks,
about 6.5 mW per SRAM (estimate), which is why each wrapper gates its read and write clocks with the enables. Cell
power comes from the sustained workload's activity.

The block is fed where the top's M8 is assumed to cross its M7 straps. The assumption is an M8 strap of each net
every 10.8 µm, with VDD at y = 5.4 + 10.8·k µm and VSS 0.672 µm above it. That gives 340 feed points on each net,
which ``flow/ir_sources.tcl`` writes from the floorplan for the sign-off configuration to include. A coarser M8
raises the block's drop. Run 24's layout, at the head, measured 0.73% on VDD and 0.74% on VSS in sign-off
(estimate: the SRAMs' currents come from their typical views). *Shiraz-WDB integration notes*, section *Static IR
drop*, give the measured drop of each layout against the share.

Planned figures
===============

Figures that the runs have measured stand where they are derived, with the run named. These are still planned or
estimated and will be replaced by measured values from the sources named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned value
     - Comes from
   * - SRAM read path, SRAM power, IR drop
     - about 350 ps, at least 3 mW, at most 1.5% per rail from the M7 pins
     - SRAM abstract and typical model (estimates), then sign-off
   * - Lane OCV branch and mismatch
     - about 140 ps and 18 ps
     - Per-lane skew table at SS and FF
