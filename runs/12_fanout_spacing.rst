Run 12: fanout limit, wide-metal pin spacing and launch-flop hold repair
=====================================================================

This run is one ``make signoff`` from a clean checkout of commit 7f5a46e (a git worktree that stayed at that
commit throughout) and an empty build folder, at 8 threads. It started at 23:59:47 UTC on 2026-12-20 and ended
at 03:44:43 UTC, with the flow, sign-off, the project's own checks and the hand-off views. It carries
three changes to the flow of run 10 and no RTL change (the RTL is that of the freeze, eff4f8e), one for each miss
that sign-off run 3 left and one for the thinnest margin:

* Slew. Sign-off run 3's only slew misses (64 pins at SS and TT, 67 at FF) were the loads of one net,
  ``u_channel1/u_steer/net8074``: a BUFx10 in SL driving 139 pins, which read 0.340 ns at SS and 0.356 ns at FF on
  the routed wires, where repair after global routing had estimated it inside 0.272 ns (the limit less the 15%
  margin). No other routed net over 64 pins (up to 101) missed. The floorplan stage now sets a fanout limit of 64
  in the flow's session (``flow/floorplan.tcl``); the constraints that this stage writes carry it to every later
  repair. The project's constraints, which sign-off reads, set no fanout limit.
* Router markers. Run 10's 11 M7 markers lay between ``fill_data`` pin wires and the ends of 0.544 um supply
  straps, 0.040 um apart, where the layer's spacing table asks 0.072 um of wide metal. ``flow/pins.tcl`` now keeps
  each pin off a strap by the spacing that the table gives for the strap's width and length, not the layer's
  minimum.
* Hold at FF. Run 10 met hold at FF by 0.3 ps, on ``u_channel1/u_commit/mask_data[102]`` to
  ``data_write_data[102]`` through one inverter already at the slowest flavor. The routed-layout stage now also
  tries the launch flop of a failing hold path (lane flops aside), and takes path cells as database instances:
  the database escapes the brackets of a flop's name, so the lookup by the timer's name had found no flop, for
  hold and for slew drivers alike. On run 10's routed database this moved that flop from L to R and took hold at FF
  from +0.3 to +3.9 ps, with setup at SS unchanged at +8.0 ps (the stage alone, run at 4 threads on a copy).

A first start at commit 0ba74b2, which lacked the third change, was stopped after 20 minutes, in detailed
placement, to take it; the third change touches only the stage after detailed routing.

Placement and fanout
--------------------

With the limit, timing-driven global placement's repair found 117 fanout violations among 234 slew violations and
inserted 1,669 buffers in 238 nets; placement repair then found 2 slew violations (4 buffers, run 10: 1). After
global routing no net has more than 64 sinks (run 10: 139 at most, 850 nets over 24). On the floorplan, no
signal pin on M5 or M7 lies within 0.072 um across its track of a strap within 2.5 um (run 10: 56 pins at
0.040 um). ``scripts/check_floorplan.tcl`` passed 77 of 77 items on the placed database and ``signoff run --early``
passed lock, placement, exceptions, constrained and sdc on it (4 threads, outside the run).

Clock tree and hold buffers
---------------------------

After the tree, setup repair reached +20.9 ps against the 20 ps margin (run 10: +11.9 ps). Hold repair with the
HB delay cells inserted 2,806 buffers (run 10: 2,578), by ``scripts/hold_classes.tcl`` on a copy of the tree's
database (placement parasitics, one corner a session):

.. list-table:: Hold buffers after the tree, by class
   :header-rows: 1

   * - Class
     - Run 10
     - Run 12
     - Needed at FF or both, run 12
     - Margin only, run 12
   * - SRAM inputs (50 ps hold, 10% derate)
     - 578
     - 794
     - 623
     - 170
   * - Input ports (zero minimum delay)
     - 1,257
     - 1,295
     - 245
     - 1,022
   * - Register to register
     - 292
     - 305
     - 62
     - 71
   * - Scan shift (SI pins)
     - 651
     - 679
     - 175
     - 504
   * - Other (clock-gate enables)
     - 2
     - 11
     - 0
     - 0
   * - All (a buffer serving two classes counts once)
     - 2,578
     - 2,806
     - 1,061
     - 1,715

No buffer is needed at SS alone. The classes keep the causes that run 10's record gives; the 10 ps margin of the
tree still accounts for about 1,700 buffers. With hold now repaired on the routed layout by flavor, launch flops
included, that margin is the next thing to lower, but no run has yet judged a lower one.

Global route
------------

Global routing ended with no overflow (26.23% usage, 527,054 um). With global-route parasitics, setup stood at
-32.3 ps before repair (run 10: -44.3 ps) and repair took it to +20.1 ps (158 cells resized, 7 buffers, 2
clones); 6 slew violations took 9 buffers, and hold took 309 more buffers (run 10: 415). The ``wdclk`` stages
were chosen again on the global routes::

    Lane 0: setup 6.9 / 9.6 ps, hold -4.0 / 22.4 ps (SS / FF)
    Lane 1: setup 10.9 / 13.6 ps, hold 3.5 / 24.3 ps (SS / FF)
    Lane 2: setup 19.8 / 18.4 ps, hold -2.7 / 21.8 ps (SS / FF)
    Lane 3: setup 20.5 / 18.1 ps, hold -1.6 / 22.1 ps (SS / FF)

Detailed route
--------------

The router went from 20,381 markers after its first pass to 2,765, 1,893, 66, 2, 1 and 1, and ended its eighth
pass with none, in 1 h 31 min (run 10: 11 markers left after twelve passes, in 1 h 44 min)::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The M7 markers at the ``fill_data`` pins are gone with the wider clearance, and no other marker took their place.

Repair on the routed layout
---------------------------

The stage before the fill cells extracted the routed wires in a session of its own and changed 128 cells'
flavors, with all 60,159 routed nets keeping their wires::

    ECO routed slow setup: worst slack -5.4 ps
    ECO routed fast hold: worst slack -2.5 ps
    ECO routed: 5 slew and 0 capacitance violations
    ECO: 12 cells moved to a faster flavor for setup
    ECO hold: u_channel1/u_commit/data_write_data\[246\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> R
    ECO hold: u_channel1/u_data3/place7185 BUFx2_ASAP7_75t_L -> R
    ECO hold: u_channel1/u_commit/data_write_data\[250\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> R
    ECO: 4 pins over their slew limit, 0 drivers moved to a faster flavor
    ECO lane 0: 20 data cells changed flavor, worst window slack 6.1 ps
    ECO lane 1: 16 data cells changed flavor, worst window slack 6.0 ps
    ECO lane 2: 35 data cells changed flavor, worst window slack 5.3 ps
    ECO lane 3: 40 data cells changed flavor, worst window slack 3.5 ps
    ECO repaired slow setup: worst slack 5.4 ps
    ECO repaired fast hold: worst slack 3.2 ps
    ECO repaired: 4 slew and 0 capacitance violations

These are the flow's figures, with ``scan_en`` free and both corners in one session. Hold at FF went from -2.5 to
+3.2 ps, two of the three swaps being launch flops that drive the next flop's D through no cell that could slow
down: without the third change of this run, hold would have failed at sign-off. Setup at SS went from -5.4 to
+5.4 ps. Lane 3 used all 40 of its balancing steps and ended 3.5 ps inside its window on the hold side at SS,
short of the 5 ps that the closure plan asks; lane 2 ended 5.3 ps inside. The four slew pins are the far ends of
one net (below), whose driver is already in SL.

Sign-off run 4
--------------

``make signoff`` then ran the whole ``signoff run signoff/shiraz_wdb.toml -j 8 --record`` on this layout, with the
``signoff/pending`` of commit 7f5a46e, in 31 minutes::

    SIGNOFF FAIL shiraz_wdb (not signed off): 26 passed; failed: routing; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, placement, size, structure, grid, design, crossings, parasitics, slack (36 of 36), corners, equiv,
lvs, macros, power, coverage, rtl, bench, ir, gatesim (24 of 24), drc, mutants, clocks, exceptions, constrained,
sdc and goals. The worst slacks are +5.5 ps for setup (func, SS), +2.6 ps for hold (func, FF, ``client3_strb[31]``
into a client FIFO) and +3.5 ps for the lane outputs' hold at SS (lane 3). DRC found nothing beyond the rules
that stock blocks break, and LVS passed.

The routing group passed every item of its own (0 router markers, 0 shorts, 0 opens) and failed only on the
pending row ``routing:rules/*``, under which nothing fails any more: the row was left in the commit of the run,
and it is now removed. Electrical is open on its pending row, with 3 slew pins at SS and TT and 4 at FF (run 10:
64 to 67)::

    fail slew/func/SS: 3 pins over; worst u_channel1/u_steer/place5827/A 0.3255 ns (at most 0.32), u_channel1/u_steer/place5830/A 0.323 ns
    fail slew/func/FF: 4 pins over; worst u_channel1/u_steer/place5827/A 0.3363 ns (at most 0.32), u_channel1/u_steer/place5830/A 0.3335 ns

All of them are sinks of ``u_channel1/u_steer/net5830``: the fanout limit split the 139-sink net of run 10, and
the BUFx10 in SL that drives this part (at x = 92.8 um) reaches 60 sinks spread over 53 um of the steering
logic, the three fanout buffers at its far end (x = 130 to 146 um) among them. Repair after global routing
estimated its slew inside 0.272 ns; routed, the far end reads 0.326 ns at SS. The fanout limit removed the
cause of run 10's misses (139 sinks on one driver); what remains is a long net's wire, which the 15% margin does
not cover.

Power in the sustained workload is 89.4 mW at TT. The static drop is 1.72% on VDD and 1.45% on VSS. The outline
is 25,231.6 um2, inside the goal held at RTL freeze.

The project's own checks then ran on the same layout, with sign-off's extracted parasitics. Four passed and the
clock report missed at SS by 0.3 ps::

    RESET XCHECK PASS: 31 control output fields known in all 218 samples up to 79.371 ns
    SCAN FLUSH PASS: 9 chains shifted intact over 1360 cycles, lanes and wdclk held
    clock_report SS core_clk: insertion 273.1 ps late, 185.2 ps early, skew 49.3 ps over 10779 sinks; 5623 port registers within 30.3 ps of their mean 218.6 ps
    clock_report SS: MISS with extracted parasitics, core_clk port registers 30.3 ps from their mean, over 30
    clock_report FF core_clk: insertion 196.1 ps late, 124.9 ps early, skew 44.5 ps over 10779 sinks; 5623 port registers within 27.3 ps of their mean 150.8 ps
    CLOCK REPORT FAIL: 6_final.odb misses its targets at SS
    LANE SKEW PASS: 6_final.odb, every lane within +-40 ps at SS and FF
    UTILIZATION PASS: 6_final.odb, 54.1% of the L, SLVT 26.5% of cells
    OWN CHECKS FAIL: clock-report

The port registers' spread was 27.0 ps in run 9 and 29.5 ps in run 10, so it has crept up to the limit while the
tree's skew fell (65.9, 55.1, 49.3 ps at SS). The latest port registers are ``u_channel1/u_commit``'s
``data_write_data`` flops (sign-off's port-skew item, which passes against its own 41.65 ps, names
``data_write_data[127]`` at 248.9 ps against a mean of 219.7 ps). The flow does nothing yet to balance the port
registers as a set, and no fix has been tried. The lane table (``runs/reports/run12_lanes.txt``) has every lane
inside its window at SS and FF, lane 3 by 3.5 ps at SS on the hold side.

``make handoff`` then wrote the views of this layout (named for release 1_0, the ``RELEASE`` of the run's commit;
they are not released) and read each back::

    handoff_check: worst difference -25.1 ps, client0_ready clock_to_output
    HANDOFF CHECK PASS: shiraz_wdb_1_0, abstract, Liberty SS TT FF, netlist with SPEF in both modes

The SS model's comparison with the routed block is in ``runs/reports/run12_model_check.txt``.

.. list-table:: Misses by class, sign-off runs 2, 3 and 4
   :header-rows: 1

   * - Class
     - Run 9
     - Run 10
     - Run 12
   * - Routing, DRC and LVS at the fill pins
     - 20 router markers (16 shorts), 2 LVS shorts, 6 M7 bends
     - 11 M7 spacing markers; no short, DRC and LVS pass
     - 0 markers, DRC and LVS pass
   * - Setup at SS
     - -37.2 ps on 157 endpoints
     - met, worst +6.3 ps
     - met, worst +5.5 ps
   * - Hold
     - -2.1 ps at FF on 21 ``fill_data`` inputs; 4,175 hold buffers after the tree
     - met, worst +0.3 ps; 2,578 after the tree and 415 after global route
     - met, worst +2.6 ps; 2,806 after the tree and 309 after global route
   * - Lanes (window margin, own check)
     - lanes 0 and 1 outside at SS (-9.0, -12.1 ps)
     - every lane at least 6.0 ps inside at SS and FF
     - every lane inside at SS and FF; lane 3 only 3.5 ps inside (5 ps asked)
   * - Lane clock-pin slew at TT
     - 76.9 ps (60 allowed)
     - met
     - met (27.0 ps at worst)
   * - Slew
     - 73 to 125 pins, worst 0.411 ns
     - 64 to 67 pins, worst 0.356 ns
     - 3 to 4 pins, worst 0.336 ns

Next
----

The pending row at ``routing:rules`` is removed. Three things remain for the next full run:

* Slew needs repair that covers a long net's routed wire before detailed routing. A slew margin of 25% was taken
  through global routing in run 13 (``13_slew_margin_grt.rst``), where repair split this net.
* The port registers' spread is set by one flop, ``u_channel1/u_commit/data_write_data[127]``, at +30.3 ps from
  the mean at SS; the next latest is at +23.9 ps. Its clock comes through ``clkbuf_4_1_0_core_clk`` (62 fF at
  70 ps of slew, where the buffers above it on that path drive 10 to 24 fF) and then ``clkbuf_6_5_0_core_clk``
  (53 ps of delay at SS). That fourth-level buffer drives 12 pins over 39 um, where the other fifteen drive 4 to
  8: four tree buffers and the eight clock gates of ``u_channel1``'s data SRAMs, which ``flow/clock_gates.tcl``
  hangs one level above the leaf because that brings the SRAM clocks within 4 ps of the median (the gates that
  it leaves at the leaf, such as the mask SRAMs', read 16 to 18 ps late). The choice weighs each gate's own arrival, not what the
  gates' wires do to the registers below the net they load. In run 10 the clock of ``data_write_data[102]``
  came through a buffer of the same name at 74 fF (FF). A fix would weigh that load in the choice, or give the
  gates of one net a buffer of their own; neither has been tried.
* Lane 3 ran out of balancing steps; the limit is now 120, not yet tried on a routed layout.
