Run 3: placement at INGRESS_DEPTH 4
===================================

With a fourth entry in each ingress FIFO, synthesis gave 48,325 cells, 6,594.7 um2 of standard cells and the same
2,715.3 um2 of SRAMs. The floorplan script grew the L to a 220.32 x 110.16 um box with a 76.896 x 49.68 um notch and
19,741.1 um2 of core::

    Outline: box 220.320 x 110.160 um, notch 76.896 x 49.680 um, core of the L 19741.1 um2
    Synthesized area: cells 6594.7 um2, macros 2715.3 um2, utilization over the L 47.2%

Placement reached 10,207 um2 of cells, taps and SRAMs, which is 51.7% of the L's core. SLVT cells were 13,956 of
the 48,530 placed standard cells (28.8%), counted on the placed database without taps. Register paths kept their margin, the worst being
the client 1 valid input into its FIFO at +53.2 ps and ``scan_en`` into the counters at +53.1 ps. The lane outputs
read -75.0 ps against ideal clocks, for the reason given in run 1::

    u_lane0 -> port:lane0_data                                      -75.0     64
    port:scan_en -> u_counters                                       53.1     33
    port:client1_valid -> u_ingress1                                 53.2   1205
    WNS -75.05
    tns max -15033.79

The floorplan check passed every item on this database. This run is the start of the clock tree.
