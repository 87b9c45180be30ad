========================
Shiraz-WDB design review
========================

The plan of Shiraz-WDB was reviewed against its requirements before design work began, by working concrete cases
through it and recomputing its budgets. Each fault found is listed below with the case that shows it, its severity,
the fix now in *Shiraz-WDB specification* and *Shiraz-WDB interface* (or the reason for none), and what covers it.
R16 to R18 come from a second review of the fixed plan. Bench runs are named by their plusargs (``test=collisions``
and so on), and they run under ``make bench`` and in sign-off's bench check. The Murphi models ``slot_protocol`` and
``commit_pipeline`` run under ``make model`` and are described in *Shiraz-WDB specification*, section *Model
checking*.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Clients 0 and 1 write alternate sectors of one line, beats interleaved. The third beat's mask read and the
       second beat's mask write are latched on one edge on the same row, so the third beat merges with an unknown
       word and writes it back into the mask.
     - serious
     - The full row written by the later of the two operations ahead that committed on the same line replaces the
       stored row, and the SRAM word is not used then.
     - ``test=collisions`` (interleaved sectors of one line from two clients), ``test=random``, model
       ``commit_pipeline``
   * - R2
     - A slot is freed, version 2 to 3, after a new beat for version 3 has read its mask but before its write
       stage. The beat merges with the old line's full mask and marks the sector full over 24 stale bytes.
     - serious
     - The mask is qualified in the write stage by the valid flags of that cycle, and an opening merge starts from
       an empty row.
     - ``test=collisions`` (merge whose mask read precedes the free and whose write follows it), model
       ``commit_pipeline``
   * - R3
     - The six registers of the plan put the first lane data at n+6, and a read address taken straight from the
       lookup is latched on the edge of a write that still saw the slot open.
     - serious
     - A read address register at the bank is the seventh stage. The first read is latched two edges after the
       last write that saw the slot open, and the slot is freed on the edge of the last read.
     - Latency of exactly 7 checked on every release in every run, ``test=workload`` (latency figure),
       ``test=collisions`` (merge in the lookup cycle and in the free cycle), model ``commit_pipeline`` (merges
       racing the release, including the opening merge at the next version)
   * - R4
     - At full rate with 16-byte beats a pseudo-channel has four flag changes and a free in four cycles, but its
       status port carries one word per cycle. Words are lost, and lines are never filled or released.
     - serious
     - A free sends no status word. Only commits that change a flag send one, at most one per cycle.
     - ``test=workload`` with 16-byte beats, every status word checked against the reference model
   * - R5
     - A stale beat for a slot is in the write stage one cycle ahead of a fill of the same sector. Its strobe is
       forwarded into the fill's mask, so the fill skips those bytes and the sector is marked full with old data.
     - serious
     - Only committed operations are forwarded, and the stored row counts only for sectors that are valid in the
       write cycle.
     - ``test=collisions`` (stale beat one cycle ahead of a fill), model ``commit_pipeline``
   * - R6
     - ``core_rst_n`` falls in mid-cycle with a client's valid and ready high. The client counts the beat, the same
       edge clears the FIFO, and the beat is never answered.
     - serious
     - Ready is ANDed with the synchronized reset register, so no port accepts a transfer while the logic behind it
       is in reset. Minimum reset lengths are stated, and clients drop outstanding responses at a core reset.
     - ``test=resets`` (each reset alone in mid-traffic with valid high, and an access in the first cycle after)
   * - R7
     - The block shows 1.8% drop at its M7 pins and the top adds 0.5% in M8 and M9, so the cells see 2.3%.
     - serious
     - The block's share is 1.5% from its M7 pins, which leaves 0.5% for the top's M8 and M9 (*Shiraz-WDB
       specification*, section *IR drop*). The grid was strengthened to meet it: each SRAM has M5 pairs of its own
       every 2.16 µm, the core's M5 pairs stand every 2.7 µm and the M7 pairs every 5.4 µm. Run 24, the layout at the head, measured
       0.73% on VDD and 0.74% on VSS. Releases 1.1 and 1.2, on the earlier grid, measured 1.72% on VDD, above the share.
     - Sign-off checks ``ir`` (1.5%) and ``power``, integration notes
   * - R8
     - Under strict fill priority, back-to-back fills to one pseudo-channel hold a client head long enough for its
       slot to be reused eight times, and the waiting beat commits into a later line.
     - minor
     - Round robin over the fill and the four client heads. The longest wait from acceptance to the write stage
       (24 cycles at depth 4) is stated against the minimum period of a slot (9 cycles), so at most 3 frees fall
       in one wait.
     - ``test=backpressure`` (fill burst against a waiting client beat), response bound checked in every run, model
       ``commit_pipeline`` (version wrap)
   * - R9
     - An AHB read of OCCUPANCY just after a core reset alone returns the count from before the reset for one
       snapshot round trip.
     - minor
     - The lag is stated in the *Snapshot bounds* table of *Shiraz-WDB interface*.
     - ``test=resets`` (counter reads in the first cycles after a core reset), ``test=registers``
   * - R10
     - The lane budget charged OCV on one branch only, so a lane with 26 ps of mismatch fits the plan and fails
       sign-off.
     - minor
     - Each side of the ±40 ps window is 8 ps uncertainty, about 14 ps OCV on both branches and about 18 ps
       mismatch. The ``wdclk`` stage is matched to clock-to-output plus the port buffer.
     - Per-lane skew table at SS and FF, sign-off check ``slack`` on the lane ports
   * - R11
     - Ten upright SRAMs with 5 µm channels need 133.6 µm of a 134.55 µm long leg, with no room for halos or hold
       buffers.
     - serious
     - The mask SRAMs stand in the top bar above their banks, and the data SRAMs in facing pairs take about 99 µm.
       If the leg is too narrow, each bank becomes two rows of two.
     - Floorplan check in CI, global-route overflow, placed layout picture
   * - R12
     - A rectangular die with the notch blocked on M1 to M7 gives an abstract that covers the notch, so the top can
       place and route nothing there.
     - serious
     - The die itself is the L polygon, with nothing in the notch.
     - Floorplan check in CI (no row, cell, wire or pin in the notch), hand-off LEF checked for obstructions in the
       notch
   * - R13
     - With ungated clocks the SRAM model charges about 6.5 mW per SRAM, about 65 mW for the ten, against a grid
       sized for 30 mW.
     - serious
     - Each wrapper gates its read and write clocks with the enables. Each SRAM counts with at least 3 mW in power
       and IR.
     - Sign-off checks ``power`` and ``ir`` on the activity of ``test=workload``
   * - R14
     - With ``scan_en`` held at 0 in the flow's SDC, every lane clock gate has a constant enable, the flow's timer
       passes no edge, and the 256 launch flops and the lane ports are unclocked.
     - serious
     - The flow's SDC leaves ``scan_en`` free. Only the sign-off modes hold it by case analysis.
     - CI placement run, which fails on an unconstrained endpoint, sign-off check ``constrained``
   * - R15
     - The 80 ps skew budget lets the port registers at the notch lag the FIFOs at the north edge by more than the
       30 ps window for port registers.
     - minor
     - The clock budget holds the port registers within 30 ps of their mean at SS and FF.
     - Clock-tree figures script, sign-off check ``clocks``
   * - R16
     - A release is made for a line whose last status word showed sector 1 not valid. A merge to sector 1 is in the
       write stage in the lookup cycle, sees the slot open, commits and is streamed. The PHY then writes a sector
       that the scheduler never filled, with old bytes around the new ones.
     - serious
     - A release is legal only when both sectors are full at its lookup, so a racing merge can only change bytes of
       full sectors, which are streamed. A release of a line that is not full at its lookup is an error and streams
       zeros.
     - ``test=collisions`` (merge in the lookup cycle), ``test=errors`` (release of a line that is not full),
       model ``commit_pipeline``
   * - R17
     - An AHB write whose data phase falls in an ``hclk`` reset is answered OKAY and discarded, and a read there
       returns a false 0.
     - minor
     - The address phase is captured in every cycle. A captured data phase is held with ``ahb_hreadyout`` low
       until the registers leave reset, and then completed. The capture has no reset, which adds a rule for the
       fabric's ``ahb_hready`` at power-up (*Shiraz-WDB interface*, *Rules for clients and the scheduler*).
     - ``test=resets`` (AHB accesses across an ``hclk`` reset and in the first cycle after), ``test=registers``
   * - R18
     - With asynchronous assertion, the reset register rises anywhere in a cycle. Ready falls through an untimed
       path, and the synchronous resets reach some flops at one edge and others at the next, leaving for example a
       FIFO's pointers cleared and its valid flags set.
     - serious
     - Both edges of each reset pass through the two-flop synchronizer of its clock, so the reset register changes
       just after a clock edge and every path from it is timed.
     - ``test=resets``, four-state reset simulation, sign-off checks ``slack`` and ``crossings``

ECO 1 review
============

The plan of ECO 1 (ERROR_CAUSE write-one-to-clear, release 1.2) was reviewed against the requirements and the
released RTL by working cases through the crossing, the resets and the ECO rules. The crossing held in every case
worked (a clear on the toggle edge, back-to-back clears, a clear during a round, an ``hclk`` reset at each point of
a round, power-up). The faults found are below. The testbench runs named here are those of the patched testbench
(``make eco-bench``, and sign-off's bench check of ``shiraz_wdb_eco1``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A clear is written 1 ns before a core reset alone and waits for the next round. A malformed beat accepted
       in the first cycle after the reset sets cause bit 0. The round ends after the reset, the core applies the
       clear, and bit 0 reads 0 while ERROR_COUNT shows the event.
     - serious
     - *Shiraz-WDB interface*, table *ERROR_CAUSE clear bounds*, states that a clear written less than
       4·Th + 6·Tc before ``core_reset`` falls, or after, may be applied after the reset and clear a cause set
       since, and that ERROR_COUNT counts the event in every case.
     - ``test=resets`` (clear in flight across a core reset alone, malformed beat in the first cycle after it)
   * - E2
     - The four ``core_clk`` capture flops stand together and join one chain, which then differs from the others
       by more than one flop. CI checks only release 1.1's placement.
     - minor
     - One capture flop joins each of four of the shortest ``core_clk`` chains (``eco/eco1.tcl``).
     - Floorplan check and scan flush on the ECO layout
   * - E3
     - The plan counted about 20 gates and left out the write decode, the collection logic and the capture
       register's next state.
     - minor
     - Expected size 25 to 30 gates with the 12 flops. The ECO's goal on ``cells_added`` is at most 80.
     - Sign-off goals of ``shiraz_wdb_eco1``
   * - E4
     - ``cause_clear_sent`` was said to change only with a request toggle, but an ``hclk`` reset empties it on its
       own edge.
     - minor
     - The crossing's written reason and *Shiraz-WDB specification*, section *Crossings*, state the exception.
     - Sign-off check ``crossings`` on the ECO netlist, ``test=resets`` (clear in flight across an ``hclk``
       reset alone)
   * - E5
     - Set-wins was stated at the cycle in which the clear is applied, which the testbench does not check.
     - minor
     - *Shiraz-WDB interface* gives the window around a clear, from the write's data phase, in which a cause event
       may end set or clear. Outside it the order is fixed.
     - ``test=errors`` (cause events before, at both edges of, inside and after the window)

In run 17 (``make signoff`` with the ECO, *Run 17: make signoff with ECO 1, from a clean clone*) each cover above
passed on release 1.2: sign-off run 11 passed ``bench`` (16 of 16, the patched testbench's runs among them),
``crossings`` (8 of 8) and ``goals`` (7 of 7, 43 cells added), and the project's scan flush shifted all nine chains
of the ECO's layout intact, with no two ``core_clk`` chains more than one flop apart.

Release 1.3 review
==================

The plan of release 1.3, which takes back power and area with release 1.2's function, was reviewed against the
requirements and release 1.2 by working cases through its operation, its resets and mode changes, and its
budgets. The plan has four parts: register clock gating, a clock tree built by stage, hold repair where the
parasitics are known, and power recovery after timing. These cases held: resets and scan with every register gate
forced open by ``scan_en``, the FIFO enable built without the client's ``valid``, the lane window (the path shared
by the lane data and ``wdclk`` still ends at the lane gate), and the insertion delay of a tree of LVT buffers
(about 300 ps at SS, estimated). The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A fixed ceiling of 1,550 hold buffers cannot be met. With every hold buffer bypassed, run 14's tree already
       had 1,253 buffers that FF needs without any margin, and global route added 268 more in the trial of run 15.
       Gating the FIFO and fill entries removes their recirculating multiplexers, which takes 15 to 22 ps out of
       every client and fill input's hold path at FF. A median client input endpoint then falls from about +6 ps
       to about -10 ps, and about 2,400 buffers are needed.
     - serious
     - No count of hold buffers is fixed. Instead, at most 5% of the routed layout's hold buffers may be needed by
       neither corner at the +5 ps hold target of release 1.3, judged with every hold buffer bypassed.
     - Own check ``hold-classes`` (``scripts/hold_classes.tcl``) on the routed layout and sign-off's hold check at
       FF, in release 1.3's closing run (not yet recorded)
   * - P2
     - A tree hold margin taken from release 1.1's change between the tree stage and sign-off carries an error that
       release 1.3 removes. Release 1.1's tree stage counted the input budgets from a register 3.9 ps after the
       mean, while release 1.3 reads them on estimated wires, so such a margin over-repairs about 4,600 input
       endpoints by about that much. It also leaves little margin to the endpoints that global route had to
       repair.
     - minor
     - The tree's hold margin is set from a release 1.3 trial that carries the register gating and the budgets
       read on estimated wires. The margin follows the change of each endpoint's hold slack, with hold buffers
       bypassed, between the tree stage and the routed layout.
     - The trial's run record with the change of each endpoint's hold slack, and hold at FF in release 1.3's
       closing run (neither yet recorded)
   * - P3
     - Before the tree, a gate's clock pin and its flops both sit at the ideal edge, so an enable path reads 70 to
       90 ps better at SS than it will after the tree. Power recovery at placement would move the enable cone to
       slower cells, and the path would miss once the tree is built.
     - minor
     - Power recovery runs only after the clock tree is built, when the clock pin of every register gate has its
       real latency, so no enable cone is recovered against an ideal clock.
     - Enable paths of the register gates in the tree-stage and routed timing reports of release 1.3's closing
       run (not yet recorded)
   * - P4
     - The slot table lines load their fields on four different enables, so no 8 flops share one. A gated register
       with reset needs ``core_reset`` ORed into the gate's enable, whose check is 85 to 105 ps harder at SS than a
       flop's D check, on the core reset fan-out that missed by 30.7 ps at global route in run 7.
     - minor
     - Only registers without reset are gated, and the slot table lines stay ungated. The gated groups are the
       ingress FIFO entries, the fill entries and the ``core_clk`` status snapshot. Apart from the gates of the
       SRAM wrappers and the lanes, the RTL instantiates ``wdb_clock_gate`` for these groups only.
     - List of gated groups in *Shiraz-WDB specification*, section *Register clock gating*, and reset paths in
       the routed timing report of release 1.3's closing run (not yet recorded)

Release 1.3's closing run has not been made: its candidate, run 22 (``make signoff`` from a clean clone of
6665c61, the frozen outline), met every sign-off goal but failed two own checks, so it is not a release. On run
22's layout: ``hold-classes`` failed (P1), with 432 of 4,091 hold buffers (10.6%) needed by neither corner, and
sign-off read hold at FF as +5.6 ps. Hold at FF passed at +5.6 ps with the tree's 0 ps hold margin (P2); the
change of each endpoint's hold slack from the tree stage to the routed layout was recorded for run 18, not for run
22. ``scripts/gate_enables.tcl`` read the register gates' enable paths on sign-off's parasitics (P3): the worst of
the 92 is ``u_ingress2/g_entry[2].g_group[3]``'s gate, with setup +295.9 ps at SS and +543.9 ps at FF and hold
+288.9 ps at SS and +144.2 ps at FF. The list of gated groups matches the RTL (P4), and sign-off's setup check,
which covers the reset paths, passed at +7.2 ps at SS; the reset paths were not read apart.
