Run 5: reworked clock tree
==========================

Run 4's tree missed insertion, skew and two lane windows, so the clock hooks were rewritten and tried in a separate
variant before this run used them from the clock tree onwards (flow files of commit 446da01, RTL of 20caa52).

The diagnosis came from run 4's arrivals. Each SRAM's 25 fF clock pin sat behind an ICGx1, which added about 100 ps,
and the tree builder gave each gate's sinks a latency of their own. The lane gates stood at the centroid of their
flops, up to 7 um from the ``wdclk`` pin, and the ``wdclk`` inverter and port buffer were chosen before the last
legalization moved them. The changes:

- every SRAM wrapper gate and lane gate is an ICGx8DC, kept away from the tree builder, and hung after the tree on
  the leaf buffer (or the level above) nearest the median register arrival, with parasitics estimated for each try;
- each SRAM gate stands beside its SRAM clock pin, and each lane gate above its ``wdclk`` pin with the inverter next
  to it;
- registers that the builder left on trunk nets move to the nearest leaf;
- the tree is SLVT BUFx12 with its root buffer at the clock pin;
- the ``wdclk`` inverter and port buffer are chosen again after the last legalization.

At the clock tree, with placement parasitics at SS::

    [INFO RSZ-0032] Inserted 4682 hold buffers.
    registers 226.7 / 244.2 / 278.5 (min / median / max), SRAM pins 227.1 to 261.9, lane flops 216.8 to 245.3

That is 278.5 ps of insertion and 61.7 ps of skew with the SRAM clock pins included, against 447.3 and 135.9 ps on
run 4's routed layout, and 4,682 hold buffers instead of 8,167. Every lane was inside its window at SS and FF, with
hold margins of 1.0 to 7.9 ps at SS:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - 0
     - 3.9
     - 1.6
     - 10.2
     - 18.3
   * - 1
     - 7.0
     - 7.9
     - 10.7
     - 22.2
   * - 2
     - 20.5
     - 1.0
     - 22.4
     - 15.7
   * - 3
     - 22.3
     - 1.5
     - 23.1
     - 15.5

The run did not reach a routed layout. Global routing started at 08:43 and needed extra iterations to remove
overflow (``GRT-0101 Running extra iterations to remove overflow``); the shell that ran it ended during the third of
those iterations, which stopped the run. Its overflow and its routed timing are therefore not known. The next run
starts from the RTL of commit d6dd8f5, whose fill buffer no longer carries the worst setup path of sign-off run 1.
