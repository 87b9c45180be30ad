Run 7: first route of the rewritten fill buffer, stopped in detailed routing
===========================================================================

This run took commit be95ef0 (the RTL of commit d6dd8f5, the flow scripts of commit 446da01) from an empty build
folder through ``make final`` at 8 threads. It was stopped in detailed routing, because the router could not remove
its last markers, and the changes that it called for went into runs 8 and 9.

Synthesis and placement repeated run 6 exactly (49,106 cells, WNS -72.3 ps and TNS -15,108 ps at SS with ideal
clocks, all on the lane outputs). The reworked clock tree of run 5 then gave, after repair in the post-tree hook::

    core_clk registers: 10479, median arrival 241.3 ps at SS
    [INFO RSZ-0094] Found 121 endpoints with setup violations.
        final |  ...  |   17.050 | ... | u_channel0/u_slot_table/entry_full\[29\]$_SDFFE_PP0P_/D
    [INFO RSZ-0032] Inserted 4251 hold buffers.
    Lane 0 wdclk stage: INVxp67_ASAP7_75t_R and HB3xp67_ASAP7_75t_SL; slack setup 4.3 / 15.8 ps, hold 14.9 / 25.0 ps (SS / FF)

Global routing needed four extra iterations and ended with no overflow (27.0% usage, M2 at 41.6%). Its timing
report showed the core reset register's fan-out as the worst register path::

    Startpoint: u_core_reset_sync/reset$_DFF_P_
    Endpoint: u_channel0/u_slot_table/entry_valid[28]$_SDFFE_PP0P_
      ...   171.77   52.56  445.75 ^ place6973/A (BUFx6f_ASAP7_75t_L)
      ...   203.74   56.64  887.17 ^ u_channel0/u_slot_table/_4872_/A (NOR2x1_ASAP7_75t_SL)
                                -30.66   slack (VIOLATED)

The synchronizer stood beside its pin at x = 5 um, and the reset reached the slot tables through six buffers and
about 650 ps of buffered wire across the L. Run 8 fixes the synchronizer at the L's centroid.

Detailed routing went from 20,753 markers after the first pass to 271 after the fourth and 6 after the sixth, and
then kept those 6 through each further pass of over two minutes::

    violation type: Metal Spacing
        srcs: net:fill_data[91] net:VSS
        bbox = (174.0720, 50.0030) - (174.1200, 50.0490) on Layer M5

All six are fill pins on the notch's north edge whose M5 track is that of an M5 supply strap ending 0.37 um inside
the edge, so the router had no way out of the pin. The pins are now placed a second time after the grid is built,
on the nearest track that no strap blocks (commit f77ad15), and the router stops after 12 passes (commit d549228).
The run was stopped in its eleventh pass. Its routed timing, DRC and sign-off are therefore not known.
