=============================
Shiraz-WDB integration notes
=============================

Shiraz-WDB is one flat hard block, ``shiraz_wdb``, that you place once per HBM3 channel. It takes write beats from
four clients and fills from the channel's scheduler, and streams each released line to the PHY over four lanes with
forwarded clocks. Its die is an L inside a 224.64 µm × 112.32 µm box, with the southeast notch left for the
scheduler. The block uses M1 to M7, and M8 and M9 are yours. Coordinates below are in µm from the southwest corner of
the box and come from the floorplan of run 9. The ports and their behaviour are in *Shiraz-WDB interface*, and the
floorplan and budgets are derived in *Shiraz-WDB specification*.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout into ``build/handoff``, after the flow has reached GDS. The
timing views are written from the routed database with its extracted parasitics, one corner in each timing
session, because a session with several corners mixes their latencies on the forwarded clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - ``shiraz_wdb.gds``
     - Layout of the block. The SRAM cells are empty, because the kit's ``fakeregfile`` views have no layout, so
       your GDS merge must accept them as empty cells.
   * - ``shiraz_wdb.lef``
     - Abstract: the bounding box as the macro size, signal pins, M7 supply pins, and obstructions on M1 to M7
       that cover the L only. The notch and every layer above M7 are free.
   * - ``shiraz_wdb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the functional mode at each corner, with the clocks starting at the block's pins. They
       are written without the SDC's input driving cell, which the model would otherwise add to every arc.
   * - ``shiraz_wdb.v``
     - Verilog of the routed block, with the scan chains stitched
   * - ``shiraz_wdb.spef``
     - Parasitics of the routed block, extracted with the kit's rules
   * - ``shiraz_wdb_func.sdc``, ``shiraz_wdb_shift.sdc``
     - Constraints of each mode as the timing engine holds them at TT, with each port budget referenced to a
       register clock pin near the mean arrival. They need none of the procedures that the repository's own
       SDC files source, which put the budgets at the mean arrival when they are read.
   * - ``shiraz_wdb_lanes.txt``
     - Worst data-to-``wdclk`` skew of each lane at SS and FF

Pins
====

Every signal pin is 0.288 µm deep from its edge, as wide as its layer's minimum width, and on a routing track.
Within each group the pins are spread evenly over the span given, in the order listed, lowest bit first. From
commit f77ad15 on, a pin whose track lies under a supply strap of its layer moves to the nearest free track, at most
12 tracks away; run 9 was placed before that change.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Edge
     - Layers
     - Span
     - Order
   * - North (y = 112.32)
     - M5, M7 alternating
     - Client N from x = 1.08 + 55.62·N to 1.08 + 55.62·(N+1)
     - Clients 0 to 3 west to east. In each: ``valid``, ``ready``, ``slot``, ``version``, ``sector``, ``offset``,
       ``resp_valid``, ``resp_stale``, then for each byte b the strobe bit b followed by data bits 8b to 8b+7.
   * - South of the long leg (y = 0)
     - M5
     - Lane 3 x = 4.06 to 34.06, lane 2 40.03 to 70.03, lane 1 75.99 to 105.99, lane 0 111.95 to 141.95
     - Lanes 3, 2, 1, 0 west to east, 30 µm each. In each: data bits 0 to 31, ``wdclk[N]``, data bits 32 to 63.
       ``wdclk[N]`` is at the middle of its lane (x = 19.07, 55.02, 90.97, 126.97).
   * - West edge of the notch (x = 146.016)
     - M4, M6 alternating
     - y = 3.08 to 48.49
     - South to north: ``release_valid``, ``release_slot``, ``release_version``, then ``status0_*`` and ``status1_*``,
       each as ``valid``, ``slot``, ``version``, ``sector_valid``, ``sector_full``
   * - North edge of the notch (y = 50.49)
     - M5, M7 alternating
     - x = 148.02 to 222.64
     - West to east: ``fill_valid``, ``fill_ready``, ``fill_slot``, ``fill_version``, ``fill_sector``,
       ``fill_resp_valid``, ``fill_resp_stale``, ``fill_data``
   * - West (x = 0)
     - M4, M6 alternating
     - y = 52.49 to 110.32, above the long leg
     - South to north: ``scan_out``, ``scan_in``, ``scan_en``, ``core_rst_n``, ``core_clk``, ``hclk``, ``hrst_n``,
       ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_htrans``,
       ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``
   * - East of the top bar
     - none
     -
     -

The west edge of the long leg holds no pins, because the SRAM there obstructs M4. The notch pins face the
scheduler.

Supplies and IR drop
====================

The block's supply pins are its M7 straps, which run north to south. Your M8 crosses them and lands on them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Width
     - 0.544 µm
   * - Pitch
     - 10.8 µm for each net. VSS and VDD alternate, 0.672 µm apart centre to centre.
   * - Positions
     - VSS centred at x = 3.08 + 10.8·k, VDD at x = 3.752 + 10.8·k. 21 straps of each net.
   * - Extent
     - From the core's south edge (y = 1.07) to y = 111.25 west of the notch, and from y = 50.85 to y = 111.25
       east of it

The static drop limit of 2% per rail (14 mV at 0.7 V) is the block's own share, measured from its M7 pins at the
sustained workload's power with at least 3 mW in each SRAM. The measurement feeds each net where your M8 is assumed
to cross the M7 straps: an M8 strap of each net every 10.8 µm, VDD at y = 5.4 + 10.8·k and VSS 0.672 µm above it.
If your M8 is coarser, the block's drop is larger than the figure below. The drop in your M8 and M9 comes on top of it, so you
must budget it at the top, and the cells see the sum. The block's measured drop is 1.72% on VDD and 1.58% on VSS (12.1 and 11.1 mV, sign-off run 2 on run 9), an
estimate because the SRAM power comes from their typical models.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - What you must provide or expect
   * - ``core_clk``
     - 1.2 GHz (833.3 ps) from the HBM clock generator, the stack's CK. The block's SDC assumes 25 ps setup and
       8 ps hold uncertainty.
   * - ``hclk``
     - 500 MHz fabric clock, asynchronous to ``core_clk``. Every path between the two is synchronized or qualified
       inside the block and bounded by the block's own constraints, so declare the two clocks asynchronous at the
       top.
   * - ``wdclk[3:0]``
     - Forwarded outputs, ``core_clk`` inverted after each lane's clock gate. ``wdclk[N]`` falls with the edge that
       launches ``laneN_data``, and the data stays within ±40 ps of its own ``wdclk`` at the block's pins, at SS and
       FF. Route each lane's 65 nets to the PHY as one matched group. The margin left for duty-cycle error and your
       wiring is derived in *Shiraz-WDB specification*, section *Lane skew*.
   * - Scan shift
     - 100 MHz on both ``core_clk`` and ``hclk``

The ``core_clk`` tree inside the block has the targets below. The tree is not built yet, so they are not measured.
The port budgets count from the mean clock arrival at the port registers, so the block's interface timing is
shifted against your ``core_clk`` by its insertion delay, which the Liberty view will carry.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Target
   * - Insertion delay
     - at most 350 ps
   * - Skew, SRAM clock pins included
     - at most 80 ps
   * - Port registers
     - within 30 ps of their mean, at SS and FF

The outside delays that your logic must meet are the port budgets in *Shiraz-WDB specification*, section *Port
budgets*. They assume a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

Resets
======

Both reset pins are asynchronous and active low. Inside, each passes through a two-flop synchronizer of its own clock
on both edges, so you may assert and release either pin at any time.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Requirement
   * - ``core_rst_n``
     - Low for at least 8 ``core_clk`` cycles, with ``core_clk`` running
   * - ``hrst_n``
     - Low for at least 8 ``hclk`` cycles, with ``hclk`` running. Your fabric must also meet the power-up rule for
       ``ahb_hready`` in *Shiraz-WDB interface*, section *Rules for clients and the scheduler*.
   * - Either alone
     - Allowed. What each reset alone does is in *Shiraz-WDB specification*, section *Resets*.
   * - After scan shift
     - Both resets before functional use

The notch
=========

The notch is the 78.624 µm × 50.49 µm corner east of x = 146.016 and south of y = 50.49. It is left for the
channel's scheduler, which meets the PHY's command slice there. The die itself is the L, so the block has no rows,
power grid, blockage, cell, wire or pin inside the notch, and the abstract must leave it free on every layer.

OpenROAD's abstract writer obstructs the whole box on every layer, so ``make handoff`` rewrites each obstruction as
the two rectangles of the L. LEF gives a macro a rectangular size, so the abstract's size is the whole box, and the
notch is free only because no obstruction lies there. Check that your placer and router treat it so.

Scan
====

The block has nine scan chains, stitched by location after placement: eight on ``core_clk`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and one on ``hclk`` (``scan_in[8]`` to ``scan_out[8]``). Hold ``scan_en`` low in functional mode.
With ``scan_en`` high, the four lane clock gates are closed, so the lanes are held and ``wdclk`` stays high in shift.
The synchronizers, the lane launch flops, the SRAMs and the clock gates are not on the chains. Chain 0 has 1,309
flops, chains 1 to 7 have 1,308 each and chain 8 has 141 (run 7). Each scan flop has only an inverted output, so
chains 0 and 8, whose lengths are odd, invert the shifted data.

Scheduler and clients
=====================

The scheduler and the clients must follow *Shiraz-WDB interface*, section *Rules for clients and the scheduler*,
which also covers what they must drop at a core reset. What happens where their requests meet on one slot or
resource is in the same document, section *Where requests meet*.
