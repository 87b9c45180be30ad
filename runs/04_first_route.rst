Run 4: scan chains, first clock tree and first route
====================================================

This run took the depth-4 RTL from synthesis to GDS with the first version of the scan stitching, clock tree and
routing hooks (flow files of commit 446da01 before the clock-tree rework described below). It gave the first
layout that sign-off could judge in full (``signoff_run_1.rst``).

Scan stitching after global placement gave eight chains on ``core_clk`` (seven of 1,308 flops and one of 1,307)
and one of 141 on ``hclk``, 10,604 scan flops in all. Chains 7 and 8 invert the shifted data.

The clock tree was a BUFx12 tree on the root nets, with the SRAM wrapper clock gates (ICGx1) left as sinks of the
tree builder and the lane gates as ICGx4::

    CTS-0099 Sinks 11216 / CTS-0100 Leaf buffers 847 / CTS-0102 Path depth 5 - 6 (core_clk_regs)
    292.85  473.45 latency / 180.59 skew
    [INFO RSZ-0032] Inserted 8167 hold buffers.

The skew comes from the SRAM clock pins. Each 25 fF pin behind an ICGx1 arrived about 100 ps after the registers,
because the tree builder gives a gate's sinks a latency of their own. Global routing converged with no overflow::

    GRT-0096: Total  2654674  730033  27.50%  0 / 0 / 0

Detailed routing started from 28,041 violations (mostly M2 end-of-line spacing) and reached none after 20
iterations, in 62 minutes at 8 threads. The final database has 62,810 instances besides fill, 11,089 um2 of area
(47.1% by the flow's own measure, which counts the die's bounding polygon differently from the floorplan check) and
no antenna violations.

The stock final report stopped on the L die's reserved obstructions::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

``flow/final_outline.tcl`` now keeps them, and the GDS was written with the SRAMs as empty cells, as the
``fakeregfile`` views have no layout.

The routed layout, with fill cells shown grey:

.. image:: ../doc/images/shiraz_wdb_routed_run4.png
   :width: 600

The clock tree was reworked in a separate variant before this run had routed (run 5): ICGx8DC gates beside each
SRAM clock pin and at the middle of each lane, hung on the leaf buffer nearest the median register arrival after
the tree is built, an SLVT BUFx12 tree with its root buffer at the pin, and the ``wdclk`` inverter and port buffer
chosen after the last legalization. At the clock tree that gave 278.5 ps of insertion and 61.7 ps of skew at SS
with placement parasitics, every lane inside its window, and 4,682 hold buffers instead of 8,167.
