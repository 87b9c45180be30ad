Run 9: the frozen RTL to GDS
============================

This run took commit d549228 from an empty build folder to GDS with ``make final`` at 8 threads. It carries the
client FIFO with write and read pointers (commit eff4f8e, the RTL that is frozen), the core reset synchronizer at
the L's centroid and ``SLEW_MARGIN`` 15 (commit 3d906f9), and the router's limit of 12 passes (commit d549228). It
does not carry the pin placement clear of the supply straps (commit f77ad15), which came after it started.

Synthesis gave 54,300 cells, 6,905.7 um2 of standard cells, and the outline grew to 224.64 x 112.32 um (46.8% of the
L's core at synthesis, 51.1% placed). With ideal clocks at SS, the worst register path after placement was a client
valid input into its FIFO's write enables, at +33.3 ps; the reset paths stood at +88.0 ps and better. The chains
are 1,312 flops (chain 0), 1,311 (chains 1 to 7) and 141 (chain 8, ``hclk``).

After the tree, with placement parasitics::

    core_clk registers: 10503, median arrival 241.9 ps at SS
    [INFO RSZ-0094] Found 133 endpoints with setup violations.
        final |  ...  |    5.035 | ... | u_ingress2/entry\[3\]\[301\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 4175 hold buffers.

Global routing needed five extra iterations and ended with no overflow (26.2% usage, 526,812 um). Its timing report
showed no register path of the functional mode among the worst, only ``scan_en``, which the flow leaves free, and
the lane outputs, which a session with both corners misjudges.

Detailed routing went from 13,552 markers after the first pass to 2,404, 1,729 and 27, and ended its twelfth
pass with 20 (``5_route_drc.rpt``)::

    violation type: Short
        srcs: net:VDD net:fill_data[48]
        bbox = (218.8800, 50.8500) - (218.9120, 50.8590) on Layer M7
    violation type: Metal Spacing
        srcs: net:fill_data[86] net:VSS

All 20 are fill pins on the notch's north edge (y = 50.49) whose M5 or M7 track is that of a supply strap ending at
y = 50.85, as in run 7 (16 shorts, 3 end-of-line keep-outs and 1 spacing, on 17 pins). Commit f77ad15 places the
pins again after the grid, on tracks that no strap near the edge blocks; it moved 26 of the 271 fill pins on this
floorplan.

The final report of the flow (both corners in one session, flow constraints) read the lanes a few ps off the
single-corner figures below and is not used. Utilization over the L's core is 54.0% routed (8,250 um2 of cells,
128 um2 of taps and 2,715 um2 of SRAMs), with 25.8% SLVT cells. Sign-off run 2 judged this layout
(``runs/signoff_run_2.rst``). The project's own checks on it::

    RESET XCHECK PASS: 31 control output fields known in all 218 samples up to 79.371 ns
    SCAN FLUSH PASS: 9 chains shifted intact over 1360 cycles, lanes and wdclk held
    clock_report SS core_clk: insertion 269.0 ps late, 168.7 ps early, skew 65.9 ps over 10779 sinks; 5622 port registers within 27.0 ps of their mean 221.3 ps
    clock_report FF core_clk: insertion 196.4 ps late, 111.6 ps early, skew 61.6 ps over 10779 sinks; 5622 port registers within 27.9 ps of their mean 153.3 ps
    UTILIZATION PASS: 6_final.odb, 54.0% of the L, SLVT 25.8% of cells
    lane_skew SS lane 0 late 28.9 early -41.0 setup 3.1 hold -9.0
    lane_skew SS lane 1 late 20.2 early -44.1 setup 11.8 hold -12.1
    lane_skew SS lane 2 late 23.5 early -23.5 setup 8.5 hold 8.5
    lane_skew SS lane 3 late 18.9 early -26.1 setup 13.1 hold 5.9
    (every lane inside at FF, hold 16.2 ps or more, setup 0.4 ps or more)

The reworked clock tree meets its three targets on the routed layout at SS and FF, where run 4 missed all three.
Lanes 0 and 1 miss their window on the hold side at SS by 9.0 and 12.1 ps: their ``wdclk`` stages were chosen at
the tree with placement parasitics, and routing moved the balance. The next changes are a routed-layout choice of
those stages as a scripted ECO, repair after global routing for the setup and slew misses, and a route of the pin
placement of commit f77ad15.

.. image:: ../doc/images/shiraz_wdb_routed_run9.png

