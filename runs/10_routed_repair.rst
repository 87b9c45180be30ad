Run 10: repair through global route and on the routed layout
=============================================================

This run is one ``make signoff`` from an empty build folder at 8 threads, in a checkout of its own. It carries
four changes to the flow of run 9 and no RTL change (the RTL is that of the freeze, eff4f8e):

* Each lane gate drives four BUFx4f, one under each quarter of its 64 launch flops, with the ``wdclk`` inverter on
  the buffer nearest the gate (lane clock slew of 76.9 ps at TT in sign-off run 2).
* A setup margin of 20 ps at the tree and at global route, and repair after global routing (run 9 lost 42 ps on the
  client FIFO path between the tree and sign-off, with no repair between).
* Hold repair after the tree may use the HB delay cells, and setup is repaired first.
* After global-route repair, each lane's ``wdclk`` stage is chosen again on the global routes, and after detailed
  routing a repair stage (``flow/eco.tcl``, before the fill cells) changes cell flavors only: setup by
  ``repair_timing``'s flavor swap, hold and slew by a slower or faster flavor of cells on failing paths, and each
  lane's ``wdclk`` stage and limiting data bits by flavor. ASAP7 draws every cell alike in R, L and SL, so no wire
  changes.

How the run was started
-----------------------

The first start, at commit cfbe587, stopped after 25 minutes in the post-tree hook on a bracket error in
``lane_buffers``; the second, at d30ba38, was stopped by hand after five minutes, in synthesis, to take a fix of the
routed-layout stage. The run recorded here started at commit e6f06a2 on an empty build folder at 17:33 UTC and ended
its flow at 20:38. Its checkout was moved four times while it ran, each time before the changed files were first
read: to 2718d8d during global placement (``flow/eco.tcl``, the hand-off scripts and documents), to 74ea243 and then
cd7e151 during global routing, before its post-route hook ran (``flow/route_repair_end.tcl``, then a comment in it),
and to 01d38a2 during detailed routing (``scripts/lane_skew.tcl`` and this record). No stage ran on a file that
differs from 01d38a2, so every stage's inputs are those of 01d38a2. The run is one ``make signoff`` invocation, but
not one from a checkout that stayed at one commit.

Trials on run 9's routed database
---------------------------------

The routed-layout stage was first written as a full repair (``repair_design``, ``repair_timing`` with every move,
detailed placement of the changed cells, and the changed nets' wires destroyed and routed again). On run 9 it took
setup from -37.2 to +5.6 ps (90 flavor swaps, 4 upsizes, 2 clones) and hold at FF with 129 buffers, but the
detailed router then routed the whole block again, 243 changed cells among 64,038::

    [INFO DRT-0184] Done with 261915 vertical wires in 8 frboxes and 191101 horizontal wires in 4 frboxes.

The same count as run 9's first route (261,463), so the router has no incremental mode here, and every change of
size or buffer costs a full detailed route of about an hour. That trial was stopped. The stage now changes flavors
only and stops with an error if any change would alter a cell's layout. On run 9, without its setup step, it
moved hold at FF from -0.5 to +1.5 ps with 213 swaps, and lanes 0 and 1 from -9.0 and -12.1 ps on the hold side
at SS to +0.3 and +0.7 ps. Its setup step alone (flavor swaps) took run 9 from -37.2 to -26.7 ps.

Clock tree and hold buffers
---------------------------

With placement parasitics after the tree, setup reached +11.9 ps against the 20 ps margin (six endpoints below it,
the worst on ``scan_en`` pins, which the flow leaves free)::

    final |  4 | 81 | 9 | 4 | 1 | +0.0% | 11.884 | ... | u_cdc/ahb_values\[19\]$_SDFFE_PP0P_/SE

Hold repair with the delay cells inserted 2,578 cells (4,175 in run 9). The tool's own line counts only its last
pass (``Inserted 2 hold buffers``), so the count is that of ``scripts/hold_classes.tcl``, which sorts each buffer by
the endpoints it serves and works out which corner needs it with the buffers bypassed (placement parasitics, one
corner a session, the flow's constraints):

.. list-table:: Hold buffers after the tree, by class
   :header-rows: 1

   * - Class
     - Run 9
     - Run 10
     - Needed at FF, run 10
     - Margin only, run 10
   * - SRAM inputs (50 ps hold, 10% derate)
     - 1,614
     - 578
     - 498
     - 71
   * - Input ports (zero minimum delay)
     - 1,781
     - 1,257
     - 338
     - 901
   * - Register to register
     - 243
     - 292
     - 77
     - 104
   * - Scan shift (SI pins)
     - 813
     - 651
     - 183
     - 466
   * - Other (clock-gate enables)
     - 13
     - 2
     - 0
     - 0
   * - All (a buffer serving two classes counts once)
     - 4,175
     - 2,578
     - 1,060
     - 1,489

No buffer in either run is needed at SS alone. The SRAM class fell by two thirds, because one HB cell gives what a
chain of BUFx2 gave. The other three classes keep their cause. Port inputs and scan inputs fail by the capture
clock's lateness against the launch (a median of 23 and 12 ps at FF, all of the shortfall), which for the ports is
the 5% derate on both branches of a budget counted from the mean arrival, and for scan is chains that cross clock
leaves. About 1,500 buffers serve only the 10 ps margin of the tree, which stands because routing moved hold by a
few ps in run 9 and no hold repair ran after it; with the routed-layout stage the margin can come down.

Global route
------------

Global routing ended with no overflow (26.2% usage, 526,418 um). With global-route parasitics, setup stood at
-44.3 ps before repair, 56 ps worse than after the tree, and repair took it to +19.3 ps (207 cells resized, 165 of
them by flavor, 9 buffers, 2 clones); 13 slew violations took 21 buffers, and hold took 415 more buffers. The
``wdclk`` stages were then chosen again on the global routes::

    before  Lane 0: hold -19.5 ps, Lane 1: -16.9, Lane 2: +4.0, Lane 3: -0.2 (SS)
    after   Lane 0: setup 8.4 / 10.2 ps, hold -4.0 / 22.7 ps (SS / FF)
            Lane 1: setup 8.8 / 11.6 ps, hold 2.9 / 25.5 ps
            Lane 2: setup 17.5 / 22.7 ps, hold -2.3 / 16.4 ps
            Lane 3: setup 12.0 / 19.0 ps, hold 5.9 / 20.7 ps

The choice after the tree reads a lane within 1.4 ps of its window, and the tree step's closing report, with the
parasitics estimated afresh, reads the same lane 16 ps off on the hold side; legalizing moved the chosen cells by
0.1 um in all, so the gap lies in the incremental parasitics that the choice reads, and run 9 showed it too.

Detailed route
--------------

The router went from 20,105 markers after its first pass to 3,106, 2,152, 82 and 25, and ended its twelfth pass
with 11, in 1 h 44 min (``5_route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: net:VDD net:fill_data[86]
        bbox = (176.2240, 50.8500) - (176.2800, 50.8590) on Layer M7

All 11 are M7 spacing between a ``fill_data`` pin on the notch's north edge and the end of an M7 supply strap at
y = 50.85, on 8 pins (run 9: 20 markers, shorts among them). The pins now stand off the straps' tracks, but the
clearance that ``flow/pins.tcl`` keeps is the layer's minimum spacing, where a strap 0.544 um wide needs the wider
spacing of the layer's table, and the route from a pin on M7 passes the strap's end. The next floorplan must keep
M7 pins clear of the straps by the wide-metal spacing, or end the straps further from that edge.

Repair on the routed layout
---------------------------

The stage before the fill cells extracted the routed wires (the same extraction as sign-off's: it read -37.2 ps on
run 9, as sign-off run 2 did) and changed 17 cells' flavors, with no wire touched::

    ECO routed slow setup: worst slack -5.4 ps
    ECO routed fast hold: worst slack 0.3 ps
    ECO routed: 68 slew and 0 capacitance violations
    Lane 0: setup 11.0 / 12.1 ps, hold -3.0 / 23.3 ps (SS / FF)
    ...
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    ECO lane 0: 10 data cells changed flavor, worst window slack 6.0 ps
    Lane 0: setup 6.3 / 11.3 ps, hold 6.0 / 26.7 ps (SS / FF)
    Lane 1: setup 6.7 / 10.9 ps, hold 6.9 / 26.8 ps (SS / FF)
    Lane 2: setup 9.8 / 19.2 ps, hold 7.7 / 20.2 ps (SS / FF)
    Lane 3: setup 12.4 / 19.2 ps, hold 9.4 / 22.4 ps (SS / FF)
    ECO repaired slow setup: worst slack 8.0 ps
    ECO repaired fast hold: worst slack 0.3 ps
    ECO repaired: 67 slew and 0 capacitance violations

These are the flow's figures, with ``scan_en`` free and both corners in one session. Setup at SS went from
-5.4 to +8.0 ps with two flavor swaps, every lane is at least 6.0 ps inside its window at SS and FF, and hold at FF
stays at +0.3 ps. The slew misses stay: a flavor swap fixed 1 of 68, because most need a larger driver or a buffer,
which the routed layout no longer takes without a full detailed route.

First sign-off, and the open nets
---------------------------------

The first pass of ``make signoff`` went on to its sign-off run, which found every slack item and the slew item
passing, with nothing left under their pending rows, but failed ``parasitics``::

    FAIL  parasitics   0 of 3 items passed, 246 s
            fail SS: 41 of 59910 loaded nets have no or partial parasitics (unrouted or open?): u_channel1/u_steer/net8074, ...

Every one of the 41 is a net of a cell whose flavor the routed-layout stage swapped. The stage opened the global
router's incremental mode, without which a swap crashes the router's callback, and then closed it, which routed
those nets again globally and deleted their detailed wires (``net8074`` has wires in ``5_2_route.odb`` and none in
``6_final.odb``). The trials on run 9 had not checked the wires. That sign-off run was stopped. The stage now
leaves the mode open and stops with an error if any routed net loses its wires (commit d3dbcc7), the slack and slew
rows left ``signoff/pending``, and ``make signoff`` ran again on the same build folder, which made the stages again
from the routed-layout repair on.

The second pass stopped in the routed-layout stage on its own new check::

    ECO: u_channel1/u_steer/net8074 lost its wires
    ECO: u_channel1/u_steer/net8073 lost its wires
    ECO: net8394 lost its wires
    ECO: net11122 lost its wires
    [ERROR FLW-0984] ECO left 4 of 59910 routed nets without wires.

With the incremental mode left open, the nets of the two cells that ``repair_timing``'s flavor swap changed still
lost their wires, because the global router follows that command's swaps itself. The stage now swaps flavors for
setup with its own loop, as it does for hold and slew (a cell on a failing path moves one flavor faster while the
hold slack through it stays above the margin), and opens no incremental mode, since a plain change of master
crashes nothing once the resizer has not started the router's tracking.

The third pass finished the flow and went on to sign-off, which passed ``slack`` (36 of 36 items: setup and hold
in both modes at SS, TT and FF, the lane outputs among them), ``parasitics``, ``ir``, ``bench``, ``coverage``,
``gatesim`` and ``equiv``, but found the routing spoiled::

    FAIL  routing      5 of 20 items passed
            fail rules/Min_Area/M2: 14578 ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 8 items passed
            fail rule/V1.M2.EN.2: 12193 of 'enclosure of V1 by M2 on one side : 5nm' ...

The routed-layout stage had extracted the database that goes on to GDS, and extraction drops the router's patch
wires. That sign-off run was stopped too. The stage now extracts a copy of the routed database in an OpenROAD
session of its own (``flow/eco_extract.tcl``) and reads its SPEF (commit e072f74), and ``make signoff`` ran a fourth
time on the same build folder from the routed-layout stage on. The same stopped run also showed slew on 64 pins at
SS and TT and 67 at FF over 0.32 ns (worst 0.356 ns at FF, ``u_channel1/u_steer/_5827_/A``), and 11 shapes of the
database missing from the GDS on M2 at scan flops; both are judged again below on the fourth pass.

Fourth pass
-----------

The fourth pass made the routed-layout stage again with the extraction in its own session, kept all 59,910 routed
nets' wires, changed 44 cells' flavors (31 for setup, 1 for slew, 12 for the lanes), and finished the flow at 22:05
UTC. Sign-off run 3 judged it (``runs/signoff_run_3.rst``), and the project's own checks passed on the same layout::

    RESET XCHECK PASS: 31 control output fields known in all 218 samples up to 79.371 ns
    SCAN FLUSH PASS: 9 chains shifted intact over 1360 cycles, lanes and wdclk held
    clock_report SS core_clk: insertion 270.3 ps late, 177.9 ps early, skew 55.1 ps over 10779 sinks; 5622 port registers within 29.5 ps of their mean 218.1 ps
    clock_report FF core_clk: insertion 191.6 ps late, 118.3 ps early, skew 47.1 ps over 10779 sinks; 5622 port registers within 24.7 ps of their mean 150.5 ps
    LANE SKEW PASS: 6_final.odb, every lane within +-40 ps at SS and FF
    UTILIZATION PASS: 6_final.odb, 54.0% of the L, SLVT 26.6% of cells
    OWN CHECKS PASS: reset-xcheck scan-flush clock-report lane-skew utilization

.. list-table:: Misses by class, sign-off run 2 (run 9) and sign-off run 3 (run 10)
   :header-rows: 1

   * - Class
     - Run 9
     - Run 10
   * - Routing, DRC and LVS at the fill pins
     - 20 router markers (16 shorts), 2 LVS shorts, 6 M7 bends
     - 11 M7 spacing markers; no short, DRC and LVS pass
   * - Setup at SS
     - -37.2 ps on 157 endpoints
     - met, worst +6.3 ps
   * - Hold
     - -2.1 ps at FF on 21 ``fill_data`` inputs; 4,175 hold buffers after the tree
     - met, worst +0.3 ps; 2,578 after the tree and 415 after global route
   * - Lanes (window margin, own check)
     - lanes 0 and 1 outside at SS (-9.0, -12.1 ps)
     - every lane at least 6.0 ps inside at SS and FF
   * - Lane clock-pin slew at TT
     - 76.9 ps (60 allowed)
     - met
   * - Slew
     - 73 to 125 pins, worst 0.411 ns
     - 64 to 67 pins, worst 0.356 ns

The slew and the 11 markers stay open. Both need a change that the routed layout does not take without a new
detailed route: for slew, repair on wires closer to the routed ones before detailed routing, and for the markers,
pins held off the M7 straps by the wide-metal spacing in the floorplan.
