Run 14: clock gates fed through buffers of their own
=====================================================

This run is one ``make signoff`` from a clean checkout of commit fa38806 (a git worktree that stayed at that
commit throughout) and an empty build folder, at 8 threads. It started at 05:18:34 UTC on 2026-12-21 and ended
at 09:16:21 UTC (3 h 58 min), with the flow, sign-off, the project's own checks and the hand-off views. The RTL
is that of the freeze, eff4f8e. Against run 12 it carries three changes:

* Port registers. Run 12's clock report missed by 0.3 ps at SS: ``u_channel1/u_commit/data_write_data[127]``
  arrived 30.3 ps after the port registers' mean (the next at +23.9 ps). Its clock came through
  ``clkbuf_4_1_0_core_clk``, which drove 12 pins over 39 um at a 70 ps slew where the other fourth-level buffers
  drive 4 to 8, because ``flow/clock_gates.tcl`` hung all eight clock gates of ``u_channel1``'s data SRAMs straight
  on that net. The choice of level weighed each gate's own arrival, not what the gates' load did to the registers
  below the net. Now each group of gates hangs on a feeder: a buffer of the tree buffer's master, standing on the
  tree buffer that it stands in for (detailed placement then moves it to the nearest free site), with its input
  on that buffer's input net. The tree nets above registers carry no gate load, and the net above gains one input
  pin and no wire.
* Slew. ``SLEW_MARGIN`` 25 in place of 15, from run 13 (``runs/13_slew_margin_grt.rst``).
* Lane 3's margin. Up to 120 balancing steps for each lane in the routed-layout stage, in place of 40.

The pending list of the commit is empty, since every miss of run 12 was meant to close.

A first version of the feeders stood each among its gates instead of on the tree buffer. On run 13's placement
(the flow's tree stage alone, 8 threads, outside the run) that hung new wire on the second-level nets that the
feeders then came from, and the arrivals read after the choice differed from those read when each level was tried
by up to 12 ps for gates whose group had not changed. It was not taken further.

Clock tree
----------

Placement is that of run 13 (the same digest of the detailed-placement database). The tree stage fed the 24 clock
gates through 9 feeders: ``u_channel1``'s data SRAM gates now stand one level lower than in run 12, in place of
the leaf buffers' parents ``clkbuf_6_5_0`` and ``clkbuf_6_7_0``, and their SRAM clocks arrive 10.5 to 15.7 ps after
the median register (run 12: 0.1 to 3.6 ps). Every SRAM clock pin arrives between 9.2 ps before and 15.7 ps after
that median, and every lane gate's first flop between 8.8 and 4.2 ps before it.

``scripts/clock_report.tcl`` on a copy of the tree's database (placement parasitics, 4 threads, outside the run),
and the same script on run 13's, which hangs the gates straight as run 12 did:

.. list-table:: Clock tree after the tree stage, SS (FF)
   :header-rows: 1

   * - Figure
     - Run 13 (gates hung straight)
     - Run 14 (feeders)
     - Target
   * - core_clk insertion, latest
     - 288.6 ps (206.9)
     - 262.2 ps (181.2)
     - at most 350 ps
   * - core_clk skew, SRAM clock pins included
     - 57.6 ps (49.3)
     - 29.2 ps (22.0)
     - at most 80 ps
   * - Port registers around their mean
     - **32.0 ps (28.4)**
     - 17.6 ps (13.1)
     - within 30 ps

Hold repair after the tree inserted 2,660 buffers (run 12: 2,806).

Hold repair after the tree inserted 2,660 buffers (run 12: 2,806). By ``scripts/hold_classes.tcl`` on a copy of
the tree's database (placement parasitics, one corner a session, 4 threads, outside the run), with every hold
buffer bypassed:

.. list-table:: Hold buffers after the tree, by the corner that needs them
   :header-rows: 1

   * - Class
     - Run 12
     - Run 14
     - Needed at FF or both, run 14
     - Margin only, run 14
     - Neither, run 14
   * - SRAM inputs (50 ps hold, 10% derate)
     - 794
     - 851
     - 817
     - 34
     - 0
   * - Input ports (zero minimum delay)
     - 1,295
     - 1,230
     - 23
     - 646
     - 561
   * - Register to register
     - 305
     - 185
     - 1
     - 14
     - 170
   * - Scan shift (SI pins)
     - 679
     - 633
     - 104
     - 529
     - 0
   * - Other (clock-gate enables)
     - 11
     - 13
     - 0
     - 0
     - 13
   * - All (a buffer serving two classes counts once, by its most demanding need)
     - 2,806
     - 2,660
     - 927 (run 12: 1,061)
     - 1,172 (run 12: 1,715)
     - 561 (run 12: 30)

No buffer is needed at SS alone. The SRAM class needs more buffers at FF than in run 12 (817 against 623), since
the SRAM clock pins now arrive up to 15.7 ps after the median register, where run 12's ``u_channel1`` data SRAMs
arrived with it. 561 buffers, nearly all on input ports, serve endpoints that keep 10 ps or more at both corners
with every hold buffer bypassed (run 12: 30). Hold repair inserted them, so it saw those endpoints under its 10 ps
margin, and the classification after the stage does not; the cause of that difference has not been found. The
10 ps margin of the tree still accounts for 1,172 buffers. Neither was changed in this run.

The 561 were the classification's own error, found after this run (``15_port_budget_reference.rst``). Its timing
sessions read the constraints before they estimated the wires, so the port budgets counted from a register whose
clock, once the wires were estimated, arrived 7.7 ps after the mean at FF and 4.2 ps at SS, and every input port's
hold slack read that much too large. ``scripts/hold_classes.tcl`` at fd1751f, on this run's tree database built
again from a clean worktree of 00666e9 (the earlier script gives this table on it row for row), classes the same
2,660 buffers as 1,253 needed at FF (4 of them at both corners), 1,378 for the margin only and 29 needed by
neither, 20 of which serve endpoints within 2 ps of the margin (``reports/run14_hold_classes.txt``).

Global route
------------

Global routing ended with no overflow (26.29% usage, 528,985 um; run 13: 26.26%). Repair found 39 slew violations
and inserted 67 buffers in 36 nets (run 13: 38 and 65). Setup stood at -45.5 ps before repair (run 13: -50.2 ps);
repair ended at +3.3 ps with 9 endpoints short of its 20 ps margin (run 13: +20.1 ps, none short), the worst being
``u_cdc/ahb_values[21]``'s scan-enable pin. The flow's constraints leave ``scan_en`` free, so that path is timed in
the flow only: sign-off's ``func`` and ``shift`` modes hold ``scan_en`` constant, and a session with the
``func`` constraints on this database (``scan_en`` at 0, placement parasitics, outside the run) found no path to
that pin. Hold took 447 buffers (run 12: 309, run 13: 386). The ``wdclk`` stages were chosen again on the global
routes::

    Lane 0: setup 9.0 / 10.8 ps, hold -4.8 / 22.2 ps (SS / FF)
    Lane 1: setup 10.0 / 13.3 ps, hold 3.3 / 24.4 ps (SS / FF)
    Lane 2: setup 20.4 / 18.9 ps, hold -2.6 / 21.4 ps (SS / FF)
    Lane 3: setup 13.9 / 20.1 ps, hold 4.5 / 19.8 ps (SS / FF)

Detailed route
--------------

The router went from 20,349 markers after its first pass to 2,796, 2,006, 38, 14, 13 and 13, and ended its eighth
pass with none, in 1 h 24 min (run 12: 1 h 31 min)::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

Routed-layout stage
-------------------

``flow/eco.tcl`` on the routed database, with parasitics extracted at SS and FF::

    ECO routed slow setup: worst slack -13.6 ps
    ECO routed fast hold: worst slack 5.7 ps
    ECO routed: 0 slew and 0 capacitance violations
    ECO: 10 cells moved to a faster flavor for setup
    ECO: 0 cells moved to a slower flavor for hold
    ECO lane 0: 29 data cells changed flavor, worst window slack 6.1 ps
    ECO lane 1: 6 data cells changed flavor, worst window slack 6.0 ps
    ECO lane 2: 21 data cells changed flavor, worst window slack 5.2 ps
    ECO lane 3: 0 data cells changed flavor, worst window slack 9.7 ps
    ECO: 67 cells changed flavor, 63211 cells
    ECO: 60228 routed nets keep their wires
    ECO repaired slow setup: worst slack 12.5 ps
    ECO repaired fast hold: worst slack 5.7 ps

With the 25% slew margin, no pin was over its limit on the routed wires before the stage (run 12: the stage saw
the far ends of ``u_channel1/u_steer/net5830``). Lane 0 needed 29 steps of the 120 now allowed (run 12's lane 3
stopped at 40).

Sign-off run 5
--------------

``signoff run signoff/shiraz_wdb.toml -j 8 --record`` inside the same ``make signoff`` gave::

    SIGNOFF PASS shiraz_wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record's N/A reads "20 figures were written to runs/signoff.csv, not compared", which is what ``--record`` does.
The other N/A groups have nothing to judge in this block (no frozen files, no antenna rules in the kit, no rebuilt
views, no hardened sub-block, no listed faults).

.. list-table:: Sign-off run 4 (run 12) and sign-off run 5 (run 14)
   :header-rows: 1

   * - Item
     - Sign-off run 4
     - Sign-off run 5
     - Limit
   * - Verdict
     - SIGNOFF FAIL (routing on a stale pending row; electrical open)
     - SIGNOFF PASS
     -
   * - Setup, worst of both modes and three corners
     - +5.5 ps
     - +6.5 ps (``lane0_data[5]`` output at SS); registers +12.5 ps at SS
     - at least 0
   * - Hold, worst
     - +2.6 ps at FF
     - +5.7 ps at FF (``client2_strb[21]`` input)
     - at least 0
   * - Lane output hold at SS
     - +3.5 ps
     - +6.0 ps (``lane1_data[56]``)
     - at least 0
   * - Slew, both modes
     - 3 pins over at SS and TT, 4 at FF, worst 0.3363 ns
     - 0 pins over, worst 0.2944 ns at SS
     - 0.32 ns
   * - core_clk port skew at SS (func)
     - 29.2 ps
     - 16.2 ps
     - 41.65 ps
   * - Clock-pin slew at TT
     - 27.0 ps
     - 28.1 ps
     - 60 ps
   * - Router markers, shorts, opens
     - 0, 0, 0
     - 0, 0, 0 (60,261 signal nets)
     - 0
   * - DRC beyond the 16 rules that stock blocks break
     - 0
     - 0 (24,394 markers in those 16 rules are not judged)
     - 0
   * - Static IR drop, VDD / VSS
     - 1.72% / 1.45%
     - 1.72% / 1.45%
     - 2%
   * - Power at TT, sustained workload
     - 89.4 mW
     - 89.6 mW
     - (no limit)
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 85% / 70%

Sign-off's DRC deck ran on 56 of the die's 276 windows, which it draws itself; the other 220 windows were not
checked in this run. LVS on ASAP7 traces the GDS's metal and vias to the cells' pins and extracts no device, since
the kit has no LVS deck; the SRAMs are black boxes taken as their LEF pins in both. Timing and power through the
SRAMs rest on their typical-only views and are estimates. The one surviving mutant is again the ``ren_in`` case of
a data SRAM (``u_channel0/u_data2``), which sign-off run 1's record reasons to be equivalent: the pin is sampled
only on an edge of its gated read clock, when the design drives it high too. Sign-off did not prove it equivalent.

Own checks
----------

``make own-checks`` inside the same ``make signoff``, on the same routed layout::

    RESET XCHECK PASS: 31 control output fields known in all 218 samples up to 79.371 ns
    SCAN FLUSH PASS: 9 chains shifted intact over 1360 cycles, lanes and wdclk held
    clock_report SS core_clk: insertion 251.9 ps late, 189.3 ps early, skew 31.3 ps over 10779 sinks; 5623 port registers within 17.7 ps of their mean 221.1 ps
    clock_report FF core_clk: insertion 178.1 ps late, 128.1 ps early, skew 28.4 ps over 10779 sinks; 5623 port registers within 13.8 ps of their mean 153.6 ps
    CLOCK REPORT PASS: 6_final.odb, insertion, skew and port registers within targets at SS and FF
    LANE SKEW PASS: 6_final.odb, every lane within +-40 ps at SS and FF
    UTILIZATION PASS: 6_final.odb, 54.2% of the L, SLVT 26.3% of cells
    OWN CHECKS PASS: reset-xcheck scan-flush clock-report lane-skew utilization

The reset check ran on the RTL and on the final netlist (the line above twice in the log). The port registers,
run 12's miss at 30.3 ps, now lie within 17.7 ps of their mean at SS; insertion fell from 273.1 to 251.9 ps and
skew from 49.3 to 31.3 ps. The lane table (``runs/reports/run14_lanes.txt``) has every lane at least 6.0 ps inside
its window at SS and FF: lane 1's hold side at SS is the thinnest (run 12: lane 3 at 3.5 ps).
``make signoff`` does not run ``scripts/check_floorplan.tcl`` or ``signoff run --early``. The CI rehearsal of
fa38806 (a clean clone, empty ``HOME``, 8 threads) built the same placement, with the same digest of the
detailed-placement database, and there the floorplan check passed 77 of 77 items and the early sign-off passed
placement, exceptions, constrained and sdc (lock had no locked limits beside the clone to compare).

Hand-off views
--------------

``make handoff``, the last step of the same ``make signoff``, wrote the views of this layout (named 1_0, the
``RELEASE`` that the run's commit still set) and read them back::

    handoff_check: func, worst setup slack 6.5 ps, worst hold slack 6.0 ps
    handoff_check: shift, worst setup slack 701.6 ps, worst hold slack 27.2 ps
    handoff_check: worst difference -26.7 ps, client0_ready clock_to_output
    HANDOFF CHECK PASS: shiraz_wdb_1_0, abstract, Liberty SS TT FF, netlist with SPEF in both modes

The SS model's comparison with the routed block is in ``runs/reports/run14_model_check.txt``. As in run 12, the
model reads every arc 5 to 27 ps optimistic against the routed netlist (run 12: -25.1 ps at worst).

Release 1.1 is this layout. Commit ecd7628 sets its name, and ``make handoff`` at that commit, in the same worktree
and build folder, wrote the views again as ``shiraz_wdb_1_1`` (09:19 to 09:35 UTC) with ``HANDOFF CHECK PASS`` and
the same worst difference. The flow's stages were up to date, but the GDS merge ran again from the same routed
database. Compared record by record outside the repository, that GDS differs from the one that sign-off run 5 read
only in the dates of its library and structure records. The netlist, SPEF, abstract, Liberty views, lane table and
model check equal the first write byte for byte, and each mode's SDC differs only in the order of two derate lines.

The layout picture ``doc/images/shiraz_wdb_routed_run14.png`` was drawn by ``flow/layout_image.py`` from this
run's ``6_final.odb``.

Next
----

* (The cause is in run 15's record: the classification's error, and the lead below, which held; the margin was not
  lowered.) Find why 561 hold buffers after the tree serve endpoints that the classification finds 10 ps clear at
  both corners without them, and lower the tree's 10 ps hold margin now that the routed layout repairs hold itself.
  One lead, not yet checked: ``flow/clock_tree_repair.tcl`` reads the constraints, and with them the port budgets'
  reference to the mean clock arrival, before it estimates the placement parasitics again and before the gates are
  hung, and reads them again only after hold repair.
