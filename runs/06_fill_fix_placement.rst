Run 6: placement with the rewritten fill buffer
===============================================

This run is the CI flow (``bash .ci/run``) on a clean clone of commit b7f2011, which carries the fill buffer of
commit d6dd8f5 and the scan stitching and clock hooks of commit 446da01. It ran from an empty build folder with an
empty ``HOME`` and passed every step (lint; sign-off lock, design, bench, coverage and mutants; the flow through
placement; the floorplan check with 77 items; the early sign-off), in 24 minutes. Lock read N/A there, because the
clone had no locked folder beside it.

Synthesis gave 49,106 cells, 6,649.9 um2 of standard cells, and 47.4% of the L's core. The outline did not change.
With ideal clocks, the placed timing at SS was::

    tns max -15108.51
    wns max -72.34
    u_lane0 -> port:lane0_data                                      -72.3     64
    u_core_reset_sync -> u_channel0/u_slot_table                     17.1    100
    u_core_reset_sync -> port:fill_ready                             40.8      1
    port:client0_valid -> u_ingress0                                 57.9   1008
    u_fill -> u_channel0/u_steer                                     62.4     70

The paths from a client FIFO head through the fill pop into the fill buffer, which failed sign-off run 1 by
101.5 ps after routing, no longer appear among the worst groups. The worst register path is now the core reset
register's fan-out into a slot table, at +17.1 ps before the tree buffers it. The lanes read short against ideal
clocks as in run 1.
