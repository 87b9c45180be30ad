=============================
Shiraz-WDB integration notes
=============================

The block
=========

Shiraz-WDB is one flat hard block, ``shiraz_wdb``, that you place once per HBM3 channel. It takes write beats from
four clients and sector fills from the channel's scheduler, merges them into 128 line slots held in ten two-port
SRAMs, and streams each released line to the PHY over four lanes with forwarded clocks. The ports and their
behaviour are in *Shiraz-WDB interface*, and the floorplan and budgets are derived in *Shiraz-WDB specification*.
Your scheduler and clients must follow *Shiraz-WDB interface*, section *Rules for clients and the scheduler*.

Coordinates in this guide are in µm from the southwest corner of the bounding box. The figures come from run 14,
the routed layout of one ``make signoff`` from a clean checkout of commit fa38806, and from sign-off run 5, which
judged that layout in the same ``make signoff``. Run 14 has the outline, supply straps and SRAM placement of run 10,
but it keeps pins off the supply straps by the wide-metal spacing of their layer, so 207 of the 1,905 signal pins
stand off their even spacing there (175 in run 10, section *Pins*).

Release 1.2 is the latest release and the one to use. It was signed off at run 17, a ``make signoff`` from a clean
clone (*Run 17: make signoff with ECO 1, from a clean clone*), and release 1.1 at run 14, both against the limits of
their time, whose static IR drop limit was 2% from the M7 pins. Both releases measured 1.72% on VDD, above the
block's present share of 1.5%, so neither is signed off against the present limits (section *Static IR drop*). The
layout at the head of the repository, run 24, is not a release and is not signed off: its sign-off run passes, but
the project's own check of hold buffers needed by neither corner misses its 5% target (11.0%) after three
attempts. Release 1.2 is ECO 1 on release 1.1's routed database, and differs from release 1.1 in these points
only. The ERROR_CAUSE bits become write-one-to-clear (*Shiraz-WDB interface*, section *Registers*), and the clears
cross from ``hclk`` to ``core_clk`` on the snapshot loop (*Shiraz-WDB specification*, section *Crossings*). Chain
8 grows to 149 flops and chains 1 to 4 gain one flop each (section *Scan*). The ports, pins, outline and every
cell of release 1.1 stay where they are; 43 cells are added on free sites and 102 nets are rerouted.
The Liberty models of both releases now carry the block's OCV in their checks (section *Timing model accuracy*).

.. list-table:: Release 1.2 against release 1.1 (release 1.1: run 14 and sign-off run 10; release 1.2: run 17 and sign-off run 11)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, worst, SS (ps)
     - +6.5
     - +6.5
   * - Hold, worst, FF (ps)
     - +5.7
     - +5.1 (``cause_clear_held[2]`` SI)
   * - core_clk insertion, SS / FF (ps)
     - 251.9 / 178.1
     - 251.9 / 178.2
   * - core_clk skew, SS / FF (ps)
     - 31.3 / 28.4
     - 31.3 / 28.4
   * - Port registers around their mean, SS / FF (ps)
     - 17.7 / 13.8
     - 17.7 / 13.8
   * - Lanes inside their window (ps)
     - at least 6.0
     - at least 6.0
   * - Power, sustained workload, TT (mW)
     - 89.6
     - 89.6
   * - Scan chains
     - chain 0 of 1,312, 1 to 7 of 1,311, chain 8 of 141 (section *Scan*)
     - chains 0 to 4 of 1,312, 5 to 7 of 1,311, chain 8 of 149
   * - Sign-off
     - SIGNOFF PASS (run 5; again in run 17, sign-off run 10)
     - SIGNOFF PASS (run 17, sign-off run 11)

Apart from the points above, these notes describe release 1.1, the layout of run 14, which release 1.2 keeps. Its
views were written by ``make handoff`` at commit ecd7628 from run 14's routed database (section *Hand-off views*). Release 1.0, the
layout of run 10 (declared at commit df71af7), was not signed off, and its figures are in these notes as they
stand at that commit.

.. list-table:: Outline (run 14, unchanged from run 10)
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Bounding box
     - 224.64 × 112.32, from (0, 0) to (224.64, 112.32). This is the macro size in the abstract.
   * - Die
     - The L with corners (0, 0), (146.016, 0), (146.016, 50.49), (224.64, 50.49), (224.64, 112.32) and
       (0, 112.32)
   * - Notch
     - 78.624 × 50.49, from x = 146.016 to 224.64 and y = 0 to 50.49. The inner corner is at (146.016, 50.49).
   * - Long leg
     - 146.016 × 50.49 in the southwest. It holds the eight data SRAMs, the read path and the lane launch flops.
   * - Top bar
     - 224.64 × 61.83, from y = 50.49 to 112.32
   * - Core
     - The L shrunk by 1.08 on every side, 20,538.7 µm², with its inner corner at (144.936, 51.57)

The notch is left for the channel's scheduler, which meets the PHY's command slice there. The die itself is the L,
so the block has no row, power grid, blockage, cell, wire or pin inside the notch. LEF gives a macro a rectangular
size, so the abstract's size is the whole box, and the notch is free only because no obstruction lies there. Check
that your placer and router treat it so.

The block uses M1 to M7. M1 and M2 carry the cell rails, M5 and M6 the inner supply straps, and M7 the supply straps
that are the block's supply pins. Signals are routed on M2 to M7, and the signal pins are on M4 to M7. M8 and M9
hold no shape of the block and are yours, for your power grid and for routing over the block. The abstract
obstructs M1 to M7 over the L only.

Sign-off status
---------------

Run 14 was **signed off** with no open item against the limits of that time; against the present 1.5% share of
static IR drop it is not (section *The block*). Sign-off run 5 judged run 14 in both modes (``func`` and
``shift``) at SS, TT and FF and gave SIGNOFF PASS, with 28 checks passed. Six checks did not apply. Five of them
(frozen, antenna, rebuilt, levels and faults) have nothing to judge in this block, since it freezes no file, the kit
has no antenna rules, and the block lists no rebuilt view, hardened sub-block or known fault. The sixth, record,
only writes the run's figures. The project's own checks (reset, scan flush, clock report, lane skew and utilization)
and the check of the hand-off views passed on the same layout.

The release run came later: the same layout was built again from a clean checkout of commit 00666e9, which has run
14's flow files, and ``signoff run --release``, which holds every figure to run 14's record, gave SIGNOFF PASS with
29 checks passed and record 22 of 22 (sign-off run 6, 2026-12-21). These notes give run 14's own figures.

.. list-table:: Main figures of sign-off run 5 (run 14)
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Figure
     - Limit
   * - Setup, both modes, SS, TT and FF
     - +6.5 ps (``lane0_data[5]`` output at SS), registers +12.5 ps at SS
     - at least 0
   * - Hold, both modes, SS, TT and FF
     - +5.7 ps (``client2_strb[21]`` input at FF)
     - at least 0
   * - Slew, both modes
     - 0 pins over, worst 0.294 ns at SS
     - 0.32 ns
   * - Router markers, shorts and opens
     - 0, 0 and 0 over 60,261 signal nets
     - 0
   * - DRC beyond the 16 rules that stock blocks break
     - 0
     - 0

Sign-off's DRC deck ran on 56 of the die's 276 windows, which it draws itself, and the other 220 windows were not
checked. LVS traces the GDS's metal and vias to the cells' pins and extracts no device, because the kit has no LVS
deck. In both checks the SRAMs are black boxes with the pins of their abstracts. The floorplan check and the early
sign-off run passed on the same placement, built again by a rehearsal of the project's CI at commit fa38806.

Pins
====

Every signal pin is 0.288 deep from its edge and as wide as its layer's minimum width (0.024 on M4 and M5, 0.032 on
M6 and M7), and sits on a routing track. On an edge with two layers the pins alternate between them, starting with
the first layer named. Within each group the pins are spread evenly in the order listed, lowest bit first, apart
from the few that a supply strap pushes aside (see the end of this section). The positions are pin centres in run
14's database.

.. list-table:: Signal pins (run 14)
   :header-rows: 1
   :widths: 16 12 30 42

   * - Edge
     - Layers
     - Pin centres
     - Order
   * - North (y = 112.32)
     - M5, M7
     - Client 0 x = 1.164 to 56.592, client 1 56.656 to 112.272, client 2 112.428 to 167.824, client 3 168.012
       to 223.440
     - Clients 0 to 3 west to east, 306 pins each. In each: ``valid``, ``ready``, ``slot``, ``version``,
       ``sector``, ``offset``, ``resp_valid``, ``resp_stale``, then for each byte b the strobe bit b followed by
       data bits 8b to 8b+7.
   * - South of the long leg (y = 0)
     - M5
     - Lane 3 x = 4.284 to 33.612, lane 2 40.236 to 69.804, lane 1 76.236 to 105.756, lane 0 112.188 to 141.612
     - Lanes 3, 2, 1, 0 west to east, as in the table below
   * - West edge of the notch (x = 146.016)
     - M4, M6
     - Release y = 3.612 to 14.700, status 0 15.824 to 31.312, status 1 32.412 to 47.916
     - South to north: ``release_valid``, ``release_slot``, ``release_version``, then ``status0_*`` and
       ``status1_*``, each as ``valid``, ``slot``, ``version``, ``sector_valid``, ``sector_full``
   * - North edge of the notch (y = 50.49)
     - M5, M7
     - x = 148.140 to 222.492
     - West to east: ``fill_valid``, ``fill_ready``, ``fill_slot``, ``fill_version``, ``fill_sector``,
       ``fill_resp_valid``, ``fill_resp_stale``, ``fill_data``
   * - West (x = 0)
     - M4, M6
     - y = 52.764 to 110.076, above the long leg
     - South to north: ``scan_out``, ``scan_in``, ``scan_en``, ``core_rst_n``, ``core_clk``, ``hclk``, ``hrst_n``,
       ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_htrans``,
       ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``
   * - East of the top bar
     - none
     -
     -

The lanes are in the PHY's order, lane 3 at the west and lane 0 at the east beside the notch. Each lane's 64 data
pins and its ``wdclk[N]`` form one group of 65 pins that no pin of another lane interrupts, so you can route each
lane to its PHY slice as one matched bundle.

.. list-table:: Lanes at the south edge (run 14)
   :header-rows: 1
   :widths: 10 18 24 48

   * - Lane
     - Pseudo-channel
     - ``wdclk[N]`` at x
     - Pins west to east
   * - 3
     - 1
     - 19.068
     - ``lane3_data[0]`` to ``[31]``, ``wdclk[3]``, ``lane3_data[32]`` to ``[63]``
   * - 2
     - 1
     - 55.020
     - ``lane2_data[0]`` to ``[31]``, ``wdclk[2]``, ``lane2_data[32]`` to ``[63]``
   * - 1
     - 0
     - 90.972
     - ``lane1_data[0]`` to ``[31]``, ``wdclk[1]``, ``lane1_data[32]`` to ``[63]``
   * - 0
     - 0
     - 126.972
     - ``lane0_data[0]`` to ``[31]``, ``wdclk[0]``, ``lane0_data[32]`` to ``[63]``

The single pins of the west edge are at y = 62.316 (``scan_en``, M4), 62.864 (``core_rst_n``, M6), 63.372
(``core_clk``, M4), 63.888 (``hclk``, M6) and 64.428 (``hrst_n``, M4). The west edge of the long leg holds no pins,
because the SRAM there obstructs M4. The notch pins face the scheduler.

The pins are placed after the power grid. A pin keeps the wide-metal spacing of its layer from every supply strap of
that layer that reaches its edge (0.072 on M5 and M7), and a pin whose track such a strap blocks moves to the
nearest free track, at most 12 tracks away. Run 10 kept pins only off the straps' own tracks. As a result, 207 of
the 1,905 signal pins stand off their even spacing in run 14, against 175 in run 10, and none lies more than 0.768
from the track nearest its even spacing. In run 14 no pin lies closer than 0.072 to a strap of its layer that
reaches its edge.

.. list-table:: Pins off their even spacing
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - Edge
     - Pins on the edge
     - Off, run 10
     - Off, run 14
     - Largest offset, run 10
     - Largest offset, run 14
   * - North
     - 1,224
     - 122
     - 140
     - 0.704
     - 0.768
   * - South of the long leg
     - 260
     - 15
     - 23
     - 0.192
     - 0.240
   * - West edge of the notch
     - 41
     - 4
     - 4
     - 0.320
     - 0.384
   * - North edge of the notch
     - 271
     - 26
     - 31
     - 0.640
     - 0.704
   * - West
     - 109
     - 8
     - 9
     - 0.384
     - 0.448

On the south edge, the notch's west edge and the west edge the pins keep the order listed. On the north edge and
the notch's north edge a pin that stands off can pass a neighbour, so 83 and 11 adjacent pairs there lie swapped in
run 14 (48 and 7 in run 10), and no pin is more than three places from its listed position. Each group still keeps
to its own span, and the edges and layers stay as above. Sign-off run 5 found no routing-rule violation at the
notch's north edge, where run 10 broke the M7 spacing rule between 8 ``fill_data`` pins' wires and the ends of the
M7 supply straps at y = 50.85.

Power
=====

The block's supply pins are its M7 straps, which run north to south. Your M8 crosses them and lands on them. The
grid at the head, first built in run 23, has an M7 pair every 5.4 µm, twice as many as release 1.2, which keeps
run 14's grid. Its signal pins on M5 and M7 stand aside from the new straps, so their centres can differ from run
14's by up to 12 tracks of their layer.

.. list-table:: M7 supply straps
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Release 1.2 (run 14, unchanged from run 10)
     - The head (runs 23 and 24)
   * - Width
     - 0.544
     - 0.544
   * - Pitch
     - 10.8 for each net. VSS and VDD alternate, 0.672 apart centre to centre.
     - 5.4 for each net. VSS and VDD alternate, 0.672 apart centre to centre.
   * - Positions
     - VSS centred at x = 3.08 + 10.8·k and VDD at x = 3.752 + 10.8·k, for k = 0 to 20. 21 straps of each net.
     - VSS centred at x = 3.08 + 5.4·k and VDD at x = 3.752 + 5.4·k, for k = 0 to 40. 41 straps of each net.
   * - Extent
     - 14 pairs over the long leg from y = 1.071 to 111.249 (k = 0 to 13), and 7 pairs east of the notch from
       y = 50.85 to 111.249 (k = 14 to 20)
     - 27 pairs over the long leg from y = 1.071 to 111.249 (k = 0 to 26), and 14 pairs east of the notch to
       y = 111.249 (k = 27 to 40), which start at y = 50.85 except VSS k = 28 and 36 and VDD k = 30 and 38,
       which start at y = 50.562

Static IR drop
--------------

The requirements' limit of 2% per rail (14 mV at the kit's 0.7 V) applies at the cells and is shared between the
block and the top, because the two drops add there. The block's share is 1.5% (10.5 mV), measured from its own M7
pins, and your M8 and M9 get the remaining 0.5% (3.5 mV). The block's share is measured with the feed where your M8
is assumed to cross the M7 pins. The assumption is an M8 strap of each net every 10.8 µm, VDD at y = 5.4 + 10.8·k
and VSS 0.672 above it, which gives 340 feed points on each net over the head's 41 straps of each net (175 over
release 1.2's 21). ``flow/ir_sources.tcl`` writes these points from the floorplan into the sign-off configuration.

.. list-table:: Static IR drop at the sustained workload's power, TT, from the M7 pins
   :header-rows: 1
   :widths: 30 16 16 38

   * - Layout
     - VDD
     - VSS
     - Against the block's 1.5%
   * - Releases 1.1 and 1.2 (sign-off run 5 on run 14)
     - 1.72% (12.1 mV)
     - 1.45% (10.1 mV)
     - VDD above the share, which leaves your M8 and M9 0.28% of the 2% on VDD
   * - Run 24, the layout at the head (sign-off of run 24)
     - 0.73% (5.12 mV)
     - 0.74% (5.17 mV)
     - within the share on both rails

Your drop from the bumps to the feed points, on M8 and M9, must stay within 0.5%, or within whatever your own chip budget
leaves after the block's figures. The block's figures hold only for the assumed feed. Your M8 must cross the block
with a strap of each net at most every 10.8 µm, in rows near those given, and land on every M7 strap it crosses. A
coarser M8 raises the block's share above the figures measured. The analysis was static, with ideal supplies at the
feed points, and its currents include the SRAMs' power from their typical models, so both figures are estimates.

Power at the sustained workload
-------------------------------

Release 1.2 draws 89.6 mW at TT with the activity of the testbench's sustained workload (``test=workload``, 32 bytes
per cycle at the lanes), as sign-off run 11 measured it on release 1.2's layout in run 17. Release 1.2 keeps run
14's layout and adds ECO 1's 43 cells, and its total is 0.02 mW above that of release 1.1's layout in the same run
(89.63 against 89.61 mW). The groups below are therefore sums over the instance power report of sign-off run 5 on
run 14, which gave the same 89.6 mW, of which 69.9 mW is internal power, 18.2 mW switching and 1.5 mW leakage.

.. list-table:: Power by group at TT in the sustained workload
   :header-rows: 1
   :widths: 34 14 16 36

   * - Group
     - Release 1.2
     - Release 1.3 candidate, run 22
     - Note
   * - Eight data SRAMs and two mask SRAMs
     - 37.0 mW
     - 37.0 mW
     - 3.31 mW for each data SRAM, 5.24 and 5.22 mW for the mask SRAMs, estimate
   * - Flops (10,904 in release 1.2)
     - 20.2 mW
     - 17.0 mW
     - Clock pins included
   * - Clock network
     - 16.4 mW
     - 9.9 mW
     - Tree buffers, feeders, delay buffers and clock gates
   * - Other standard cells
     - 16.1 mW
     - 13.6 mW
     -
   * - Total
     - 89.6 mW
     - 77.5 mW
     - Estimate, because of the SRAMs
   * - Leakage, part of the groups above
     - 1.5 mW
     - 1.3 mW
     -

The clock network is the set of cells that the power analysis places in it. The activity comes from a simulation
without cell delays, so glitch power is left out. Each SRAM's typical Liberty already gives more than the 3 mW
that the requirements assume per SRAM, so no power was added for them.

Release 1.3 is not signed off. Its column comes from run 22, one ``make signoff`` from a clean clone of commit
6665c61 with the frozen outline (224.64 µm × 112.32 µm): ``make power-groups`` on that run's sign-off report, whose
total is sign-off's 77.48 mW (goal: at most 82.0 mW). Sign-off met every goal on that layout, and the project's
own clock report and hold-buffer count did not pass (see the README's status).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - What you must provide or expect
   * - ``core_clk``
     - 1.2 GHz (833.3 ps) from the HBM clock generator, the stack's CK. The block's constraints allow 25 ps of
       setup and 8 ps of hold uncertainty, and the clock's jitter must fit in them.
   * - ``hclk``
     - 500 MHz (2.0 ns) fabric clock, with 60 ps setup and 8 ps hold uncertainty. It is asynchronous to
       ``core_clk``. Every path between the two clocks is synchronized or qualified inside the block and bounded
       there to one ``core_clk`` period with no hold check, so declare the two clocks asynchronous at the top.
   * - ``wdclk[3:0]``
     - Forwarded outputs, not clock inputs. Do not balance them in your tree.
   * - Scan shift
     - 100 MHz on both ``core_clk`` and ``hclk``

The port budgets that your logic must meet are in *Shiraz-WDB specification*, section *Port budgets*. They assume
a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output, and they count from the mean clock arrival at
the block's port registers.

Balancing the clock tree
------------------------

Each clock reaches the block's registers some time after its pin, and the port budgets start at the mean arrival
at the port registers. Treat each clock pin as a sink with that mean as its insertion delay. Your tree must then
deliver the edge at the block's pin that much earlier than at the registers of your logic that talk to the block.
The Liberty views start the clocks at the block's pins and carry this delay in their arcs, so timing the top with
them needs no latency of your own.

.. list-table:: Clock arrivals inside the block (run 14, the project's clock report, extracted parasitics)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Target
   * - ``core_clk`` mean arrival at the 5,623 port registers
     - 221.1 ps
     - 153.6 ps
     -
   * - ``core_clk`` port registers around that mean
     - within 17.7 ps
     - within 13.8 ps
     - 30 ps
   * - ``core_clk`` insertion, latest arrival
     - 251.9 ps
     - 178.1 ps
     - 350 ps
   * - ``core_clk`` earliest arrival
     - 189.3 ps
     - 128.1 ps
     -
   * - ``core_clk`` skew over 10,779 sinks, SRAM clock pins included
     - 31.3 ps
     - 28.4 ps
     - 80 ps
   * - ``hclk`` mean arrival at the 51 port registers
     - 66.1 ps
     - 43.3 ps
     -
   * - ``hclk`` port registers around that mean
     - within 2.7 ps
     - within 3.0 ps
     - 30 ps
   * - ``hclk`` insertion, latest arrival
     - 74.8 ps
     - 49.4 ps
     -

The ``core_clk`` tree meets its three targets at SS and FF on run 14, with 12.3 ps to spare on the port registers
at SS. Sign-off run 5 also passed port skew in every mode and corner, and clock-pin slew at TT (28.1 ps against
60 ps).

Forwarded lane clocks
---------------------

Each ``wdclk[N]`` is ``core_clk`` after its lane's clock gate and one inverting stage. It falls with the
``core_clk`` edge that launches ``laneN_data``, and the PHY samples at its rising edge, half a period later. Lane
data stays within ±40 ps of its own ``wdclk`` at the block's pins, at SS and FF. The constraints define
``wdclk0`` to ``wdclk3`` as generated clocks on the output pins ``wdclk[0]`` to ``wdclk[3]``, divided by 1 and
inverted from ``core_clk``, with 8 ps of uncertainty. Define them the same way in your constraints, so that your
timer checks each lane at the PHY against its own ``wdclk``. The hand-off SDC of the functional mode holds these
definitions.

Route each lane's 65 nets to the PHY as one matched group. With the data inside the window, the PHY's 110 ps setup
leaves 266.7 ps and its 90 ps hold leaves 286.7 ps for duty-cycle error and your wiring (*Shiraz-WDB specification*,
section *Lane skew*). Where a lane lies outside the window, your margin shrinks by the same amount.

.. list-table:: Data against ``wdclk`` at the pins, margin to the ±40 ps window after 8 ps uncertainty (run 14)
   :header-rows: 1
   :widths: 12 15 15 15 15 14 14

   * - Lane
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - OCV, SS
     - OCV, FF
   * - 0
     - 6.5 ps
     - 6.1 ps
     - 9.9 ps
     - 27.0 ps
     - 25.8 ps
     - 13.4 ps
   * - 1
     - 12.2 ps
     - 6.0 ps
     - 15.4 ps
     - 25.6 ps
     - 24.9 ps
     - 12.9 ps
   * - 2
     - 8.5 ps
     - 14.3 ps
     - 15.8 ps
     - 26.8 ps
     - 23.2 ps
     - 12.5 ps
   * - 3
     - 11.6 ps
     - 9.7 ps
     - 18.3 ps
     - 22.4 ps
     - 23.8 ps
     - 13.0 ps

Every lane is at least 6.0 ps inside its window at SS and FF (``scripts/lane_skew.tcl`` on run 14). Sign-off run 5
timed the same layout and passed every lane output. Data and ``wdclk`` share the path from ``core_clk`` to the
lane's clock gate output. After it, the gate drives four BUFx4f, one under each quarter of the lane's flops, and the
``wdclk`` inverter hangs on the buffer nearest the gate. The OCV columns give the part of the 80 ps window that the
5% derate takes on the paths after the gate, which are not shared: about 24 ps at SS and 13 ps at FF. At the PHY,
which samples at the ``wdclk`` rising edge half a period (416.7 ps) after the launch, the measured skew (data at
most 25.5 ps late on lane 0 and 26.0 ps early on lane 1, both at SS) leaves at least 281.2 ps to its 110 ps setup
and 300.7 ps to its 90 ps hold for your wiring and the clock's duty-cycle error.

Resets
======

Each clock domain has one active-low reset pin and its own synchronizer. The synchronizer is two flops on the
domain's clock with no asynchronous clear, so it samples both the assertion and the release of the pin. You may
therefore change either pin at any time, but a reset acts only while its clock runs. The internal active-high reset
follows the pin 2 to 3 cycles of its clock later. Every other flop with a reset takes it synchronously from that
register, and datapath flops may have none. At power-up, the outputs of a domain are unknown until its clock has
run for the minimum reset length with the reset pin low.

.. list-table:: Reset pins
   :header-rows: 1
   :widths: 16 22 20 42

   * - Pin
     - Synchronizer
     - Internal reset
     - Requirement
   * - ``core_rst_n``
     - ``u_core_reset_sync``, on ``core_clk``
     - ``core_reset``
     - Low for at least 8 ``core_clk`` cycles with ``core_clk`` running
   * - ``hrst_n``
     - ``u_ahb_reset_sync``, on ``hclk``
     - ``ahb_reset``
     - Low for at least 8 ``hclk`` cycles with ``hclk`` running. Your fabric must also show ``ahb_hready`` high in
       at least one ``hclk`` cycle while ``hrst_n`` is low (*Shiraz-WDB interface*, section *Rules for clients and
       the scheduler*).

Your reset nets need no timing relation to either clock. Inside the block the path from each pin to its first stage
is bounded to 833 ps and has no hold check. At power-up, assert both pins, run both clocks, and release each pin
after its minimum length. After scan shift, apply both resets before functional use.

One reset alone
---------------

You may reset one domain while the other keeps running. The table gives what each does, read from the RTL, and
which testbench run checks it. The bench's ``test=resets`` resets each domain alone in mid-traffic with every port
presenting, and makes an access in the first cycle after each reset. ``test=registers`` reads the counters back to
back through a core reset and holds transfers through an ``hclk`` reset. Both pass on the RTL and, in sign-off run
5, on the synthesized and routed netlists of run 14 (gatesim, 24 of 24).

.. list-table:: Core reset alone, ``hclk`` running
   :header-rows: 1
   :widths: 62 38

   * - Outcome
     - Checked by
   * - ``clientN_ready`` and ``fill_ready`` are low in every cycle in which ``core_reset`` is high. Enabled ports
       accept again in the first cycle after it.
     - ``test=resets``
   * - The client FIFOs, the fill buffer and both commit and release pipelines are emptied. Responses, status words
       and lane beats in flight are lost, and releases presented during the reset are ignored.
     - ``test=resets``
   * - Every slot is free at version 0, and occupancy is 0
     - ``test=resets``, through the traffic after the reset
   * - The lanes carry zero by the end of the reset, and ``wdclk`` keeps running
     - ``test=resets``
   * - STALE_COUNT, ERROR_COUNT and ERROR_CAUSE are cleared on the core side, and the read-only registers show the
       new values within the *Snapshot bounds* of *Shiraz-WDB interface*
     - ``test=registers``, ``test=resets``
   * - The AHB port goes on with no wait state
     - ``test=resets``
   * - CONTROL keeps its value, because it lives in the ``hclk`` domain. The enables the core sees keep following
       it through their synchronizers, which have no reset.
     - RTL only. Every core reset in the bench runs with CONTROL at 0x1F.
   * - The core side of the counter crossing (the copy and its acknowledge) has no reset, so the handshake goes on
       and its next round carries the zeros
     - RTL only. Its effect on the register reads is checked.

.. list-table:: ``hclk`` reset alone, ``core_clk`` running
   :header-rows: 1
   :widths: 62 38

   * - Outcome
     - Checked by
   * - CONTROL returns to 0x1F
     - ``test=resets``, from a CONTROL of 0x1A and 0x05 before the reset
   * - The core sees the restored enables 2 to 3 ``core_clk`` cycles later, so a port that your software had
       disabled is enabled again
     - RTL only. The bench checks that no ready is high while its enable is clear.
   * - The ``hclk`` copy of the counters is cleared, so the read-only registers read 0 until the first reload after
       the reset. The first handshake after the reset loads nothing, because its copy may predate the reset.
     - ``test=resets``, ``test=registers``
   * - A transfer whose data phase falls in the reset is held with ``ahb_hreadyout`` low and completes in the first
       cycle after it. A write lands on top of the reset value.
     - ``test=resets``, ``test=registers``
   * - With no transfer pending, ``ahb_hreadyout`` is high and ``ahb_hrdata`` is 0
     - ``test=resets``
   * - Beats, fills, releases, responses, lanes and the core's counts go on unaffected
     - ``test=resets``, with traffic and illegal releases during the reset
   * - The core side of the crossing is not reset
     - RTL only

Both resets together at power-up are checked by the project's four-state reset check. On run 14 it found all 31
control output fields known after minimum-length resets, on the RTL and on the routed netlist.

Scan
====

Scan uses ``SDFHx1`` flops in nine chains, stitched by location after placement. Eight chains run on ``core_clk``
and one on ``hclk``. The synchronizers, the 256 lane launch flops, the SRAMs and the clock gates are not on the
chains. Each scan flop has only an inverted output, so a chain of odd length inverts the shifted data.

.. list-table:: Scan chains (run 14)
   :header-rows: 1
   :widths: 14 14 30 16 26

   * - Chain
     - Clock
     - Ports
     - Flops
     - Shifted data
   * - 0
     - ``core_clk``
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,312
     - as shifted in
   * - 1 to 7
     - ``core_clk``
     - ``scan_in[N]`` to ``scan_out[N]``
     - 1,311 each
     - inverted
   * - 8
     - ``hclk``
     - ``scan_in[8]`` to ``scan_out[8]``
     - 141
     - inverted

In release 1.2, ECO 1 appends its eight ``hclk`` flops to the end of chain 8 and puts one ``core_clk`` capture flop
in each of chains 1 to 4, ahead of the chain flop nearest each cause flop, so the ``core_clk`` chains stay within
one flop of each other.

.. list-table:: Scan chains of release 1.2 (ECO 1 on run 14's layout)
   :header-rows: 1
   :widths: 14 14 30 16 26

   * - Chain
     - Clock
     - Ports
     - Flops
     - Shifted data
   * - 0 to 4
     - ``core_clk``
     - ``scan_in[N]`` to ``scan_out[N]``
     - 1,312 each
     - as shifted in
   * - 5 to 7
     - ``core_clk``
     - ``scan_in[N]`` to ``scan_out[N]``
     - 1,311 each
     - inverted
   * - 8
     - ``hclk``
     - ``scan_in[8]`` to ``scan_out[8]``
     - 149
     - inverted

The chains hold all 10,630 scan flops of run 14, and 10,642 in release 1.2. The scan flush check shifted all nine chains intact over 1,360
cycles on run 14, with the lanes and ``wdclk`` held.

Hold ``scan_en`` low in functional mode. For shift, hold ``scan_en`` high for the whole shift and run both clocks at
100 MHz. With ``scan_en`` high the four lane clock gates are closed, so the lane outputs hold their values and
``wdclk`` stays high. The shift constraints hold ``scan_en`` at 1 by case analysis and give every other input and
output except the reset pins 3,000 ps outside, 30% of the 10 ns period, counted from the mean arrival of its clock at
the port registers. The reset pins carry no port budget in shift, and the path from each is bounded to 833 ps from
the pin with no hold check. The crossing from ``hclk`` to ``core_clk`` is bounded to 833 ps. In functional mode,
``scan_in[7:0]`` and ``scan_out[7:0]`` take 250 ps outside on ``core_clk``, ``scan_in[8]`` and ``scan_out[8]`` take
600 ps on ``hclk``, and ``scan_en`` is held at 0 by case analysis. Hold in shift passes at every corner in sign-off
run 5.

Shift corrupts the slot tables and the SRAM contents, and the ``hclk`` chain runs through CONTROL and the ``hclk``
copy of the counters, so you must apply both resets after shift.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout into ``build/handoff``, after the flow has reached GDS, and
names the GDS, netlist and SPEF for the release (``RELEASE`` in ``flow/flow.mk``, 1_1 from commit ecd7628). The timing
views are written from the routed database with its extracted parasitics, one corner in each timing session, because
a session with several corners mixes their latencies on the forwarded clocks. ``make handoff`` then reads every view
back with the tools that you would use (OpenROAD for the abstract, OpenSTA for the models and for the netlist with
its SPEF and SDC), and fails if any view does not load or lacks a port of the netlist. On run 14 the check passed
for the abstract, the Liberty views at SS, TT and FF, and the netlist with its SPEF in both modes, both inside run
14's ``make signoff`` and when release 1.1's views were written again at commit ecd7628. That second
``make handoff`` merged the GDS again from the same routed database, so ``shiraz_wdb_1_1.gds`` differs from the GDS
that sign-off run 5 read only in the dates of its library and structure records. The other views equal those of
the first write, apart from the order of two derate lines in each SDC.

Release 1.2's views are named ``shiraz_wdb_1_2`` and come from the ECO's routed database, which ``make handoff``
uses by default (``RELEASE=1_1`` writes release 1.1's). In run 17's ``make signoff`` they were written and read back
with ``HANDOFF CHECK PASS``, and every compared arc of the SS and FF models was within 1.0 ps of the routed block
or pessimistic (most optimistic: ``lane0_data[0]``, late clock to output, at SS). The table below names release
1.1's files; release 1.2's have the same contents with ``1_2`` in the name.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``shiraz_wdb_1_1.gds``
     - Layout of the block. The SRAM cells are empty, because the kit's ``fakeregfile`` views have no layout, so
       your GDS merge must accept them as empty cells.
   * - ``shiraz_wdb.lef``
     - Abstract: the bounding box as the macro size, 1,905 signal pins on their edges and layers, the 21 M7
       straps of VDD and of VSS as supply pins, and obstructions on M1 to M7 that cover the L only. The notch and
       every other layer are free.
   * - ``shiraz_wdb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the functional mode at each corner, with the clocks starting at the block's pins. Each
       ``wdclk[N]`` is an output of ``core_clk``, so define the lane clocks on the instance's ``wdclk`` pins. The
       setup and hold arcs include the block's 5% on-chip variation. The clock-to-output arcs do not, so derate
       them at the top as your own cells, and each has an early copy for your hold analysis (section *Timing
       model accuracy*). The header of each file lists the arcs that rest on the typical-only SRAM views (none in
       run 14).
   * - ``shiraz_wdb_1_1.v``
     - Verilog of the routed block, with the scan chains stitched
   * - ``shiraz_wdb_1_1.spef``
     - Parasitics of the routed block, extracted once with the kit's single set of rules. Use it at both SS and
       FF, as the flow and sign-off do.
   * - ``shiraz_wdb_func.sdc``, ``shiraz_wdb_shift.sdc``
     - Constraints of each mode as the timing engine holds them at TT, with each port budget referenced to a
       register clock pin near the mean arrival. They need none of the procedures that the repository's own
       SDC files source, which put the budgets at the mean arrival when they are read.
   * - ``shiraz_wdb_lanes.txt``
     - Worst data-to-``wdclk`` skew of each lane at SS and FF
   * - ``shiraz_wdb_1_1_model_check.txt``
     - The SS and FF models' port timing against the routed block, as in the tables below

The model's ``area`` attribute is the sum of the cell areas (10,942 µm² in run 14's model), not the L. Take the
block's area from the abstract.

Timing model accuracy
---------------------

Each model is written in its corner's own session, from the routed database with its extracted parasitics, and
joins two timings of the block. ``write_timing_model`` sets the constraints' timing derates aside, so the model that
it writes holds the block's plain delays. For the setup and hold arcs, every cell and net delay of the block is
scaled by the block's derates (0.95 early and 1.05 late, 0.90 and 1.10 on the SRAMs) and annotated back, and a
second model is written, whose setup and hold arcs replace those of the first. The setup and hold arcs therefore
include the block's 5% on-chip variation, and the clock-to-output and clock tree arcs hold plain delays.

Each clock-to-output arc holds the latest path from its clock edge. A timer would take that one delay in its early
analysis too, so each arc has an early copy, marked ``sdf_cond : "early"``, that holds the earliest path. Of two
arcs between the same pins, a timer takes the larger delay in its late analysis and the smaller in its early
analysis. The two paths can differ widely. On ``fill_ready`` at SS, for example, the latest path starts at the core
reset synchronizer and arrives at 527.1 ps, and the earliest starts at the port's own ready register and arrives at
308.8 ps.

Derate the models at the top as follows:

* Derate the model's cell delays by 0.95 early and 1.05 late. A global ``set_timing_derate -early 0.95`` and
  ``set_timing_derate -late 1.05``, as in the block's own constraints, already does this. If your own factors
  differ, set these two with ``-cell_delay`` on the library cell ``shiraz_wdb`` of each model, which takes
  precedence over the global ones.
* Do not derate the model's checks, and add no margin of your own for the block's on-chip variation to its setup
  and hold, because they already include it. If you derate checks with ``-cell_check``, set that factor to 1.0 on
  ``shiraz_wdb``.
* Apply your own derates, clock uncertainty and wire delays to your side of the pins as usual.

The tables compare the SS and FF models, derated as above, with the same arcs timed on the routed netlist with its
SPEF and the functional SDC, derates included, at each corner. The figures come from release 1.1's routed layout
(run 14R build), with views written by ``flow/handoff.tcl`` at the working tree of 2026-12-21 and compared by
``flow/handoff_check.tcl``. Both sides have no input driver, 5 fF on each output and the clocks starting at the
pins. Setup and hold are taken with the input at 0 ps from its clock edge. Clock to output is the late and the
early arrival, and ``wdclk`` is taken on its falling edge. A model is optimistic where its setup, hold or late clock
to output is below the routed figure, or where its early clock to output is above it. ``make handoff`` fails if any
compared arc is more than 5 ps optimistic. The TT model is written in the same way and is not compared.

.. list-table:: SS model against the routed block at SS
   :header-rows: 1
   :widths: 22 12 22 14 14 16

   * - Port
     - Interface
     - Arc
     - Model (ps)
     - Routed (ps)
     - Difference (ps)
   * - ``client0_data[0]``
     - client
     - setup / hold
     - 59.4 / 76.4
     - 59.4 / 76.4
     - 0.0 / 0.0
   * - ``client0_valid``
     - client
     - setup / hold
     - 133.8 / 134.7
     - 133.8 / 134.7
     - 0.0 / 0.0
   * - ``client3_strb[31]``
     - client
     - setup / hold
     - 92.9 / 133.0
     - 92.9 / 133.0
     - 0.0 / 0.0
   * - ``client0_ready``
     - client
     - clock to output, late / early
     - 548.2 / 350.8
     - 548.8 / 351.3
     - -0.6 / -0.5
   * - ``ahb_hwdata[0]``
     - AHB
     - setup / hold
     - 76.8 / 8.7
     - 76.8 / 8.7
     - 0.0 / 0.0
   * - ``ahb_haddr[2]``
     - AHB
     - setup / hold
     - 213.7 / 6.5
     - 213.7 / 6.5
     - 0.0 / 0.0
   * - ``ahb_hrdata[0]``
     - AHB
     - clock to output, late / early
     - 205.8 / 176.8
     - 206.2 / 177.1
     - -0.4 / -0.3
   * - ``fill_data[0]``
     - fill
     - setup / hold
     - 28.3 / 78.3
     - 28.3 / 78.3
     - 0.0 / 0.0
   * - ``fill_valid``
     - fill
     - setup / hold
     - 111.5 / 121.7
     - 111.5 / 121.7
     - 0.0 / 0.0
   * - ``fill_ready``
     - fill
     - clock to output, late / early
     - 526.8 / 308.6
     - 527.1 / 308.8
     - -0.3 / -0.2
   * - ``lane0_data[0]``
     - lane
     - clock to output, late / early
     - 324.6 / 277.5
     - 325.6 / 278.2
     - -1.0 / -0.8
   * - ``lane3_data[63]``
     - lane
     - clock to output, late / early
     - 311.1 / 267.0
     - 311.4 / 267.2
     - -0.2 / -0.2
   * - ``wdclk[0]``
     - lane
     - clock to output (fall), late / early
     - 318.9 / 277.4
     - 319.1 / 277.6
     - -0.2 / -0.2
   * - ``wdclk[3]``
     - lane
     - clock to output (fall), late / early
     - 311.8 / 268.4
     - 312.0 / 268.6
     - -0.2 / -0.2

.. list-table:: FF model against the routed block at FF
   :header-rows: 1
   :widths: 22 12 22 14 14 16

   * - Port
     - Interface
     - Arc
     - Model (ps)
     - Routed (ps)
     - Difference (ps)
   * - ``client0_data[0]``
     - client
     - setup / hold
     - -15.4 / 81.1
     - -15.4 / 81.1
     - 0.0 / 0.0
   * - ``client0_valid``
     - client
     - setup / hold
     - 95.9 / 111.0
     - 95.9 / 111.0
     - 0.0 / 0.0
   * - ``client3_strb[31]``
     - client
     - setup / hold
     - 20.8 / 115.0
     - 20.8 / 115.0
     - 0.0 / 0.0
   * - ``client0_ready``
     - client
     - clock to output, late / early
     - 335.4 / 215.3
     - 336.0 / 215.8
     - -0.6 / -0.5
   * - ``ahb_hwdata[0]``
     - AHB
     - setup / hold
     - 33.8 / 14.2
     - 33.8 / 14.2
     - 0.0 / 0.0
   * - ``ahb_haddr[2]``
     - AHB
     - setup / hold
     - 113.2 / 15.2
     - 113.2 / 15.2
     - 0.0 / 0.0
   * - ``ahb_hrdata[0]``
     - AHB
     - clock to output, late / early
     - 115.2 / 99.8
     - 115.5 / 100.2
     - -0.4 / -0.3
   * - ``fill_data[0]``
     - fill
     - setup / hold
     - -25.9 / 78.9
     - -25.9 / 78.9
     - 0.0 / 0.0
   * - ``fill_valid``
     - fill
     - setup / hold
     - 60.8 / 97.8
     - 60.8 / 97.8
     - 0.0 / 0.0
   * - ``fill_ready``
     - fill
     - clock to output, late / early
     - 318.3 / 191.3
     - 318.6 / 191.6
     - -0.3 / -0.2
   * - ``lane0_data[0]``
     - lane
     - clock to output, late / early
     - 206.6 / 179.2
     - 207.4 / 179.9
     - -0.8 / -0.8
   * - ``lane3_data[63]``
     - lane
     - clock to output, late / early
     - 198.9 / 170.9
     - 199.1 / 171.1
     - -0.2 / -0.2
   * - ``wdclk[0]``
     - lane
     - clock to output (fall), late / early
     - 194.9 / 170.1
     - 195.1 / 170.3
     - -0.2 / -0.2
   * - ``wdclk[3]``
     - lane
     - clock to output (fall), late / early
     - 196.4 / 169.9
     - 196.6 / 170.1
     - -0.2 / -0.2

Setup and hold equal the routed figures at both corners. The late clock to output is at most 1.0 ps optimistic
(``lane0_data[0]`` at SS), and every early clock to output is slightly pessimistic. The release 1.1 models written
at commit ecd7628 had no on-chip variation and no early copies. Compared in the same way, they are up to 24.8 ps
optimistic in setup (``client0_valid``) and 17.8 ps in hold (``client0_data[0]``) at SS, and up to 154.4 ps in
early clock to output (``fill_ready`` at SS, 94.6 ps at FF).

Estimates
=========

The SRAMs are the kit's ``fakeregfile_128x64`` and ``fakeregfile_64x64``, which have a typical Liberty view, an
abstract and no layout. Every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Why it is an estimate
   * - Setup and hold at the SRAM pins, at SS and FF
     - The SRAM delays come from the typical view at every corner, with a 10% derate either way in place of the 5%
       OCV of the cells. This covers the SRAM read path (about 350 ps, *Shiraz-WDB specification*, section *Clock
       tree*) and the hold buffers at the SRAM inputs.
   * - SRAM power, 37.0 of the 89.6 mW
     - Taken from the typical view's power tables (sign-off run 5)
   * - Static IR drop, 1.72% and 1.45% (release 1.2), 0.73% and 0.74% (run 24)
     - Its currents include the SRAMs' power from their typical views (sign-off run 5, sign-off of run 24)
   * - SRAM sizes and the row in the long leg
     - Taken from the abstracts
   * - LVS and DRC around the SRAMs
     - The checks take each SRAM as a black box with its abstract's pins (sign-off run 5)

No port path passes through an SRAM, because every input ends at a register and every output comes from a flop
through at most one gate. The interface timing of the Liberty views therefore does not rest on the SRAM views. The
``core_clk`` tree figures count the SRAM clock pins with the load of their typical view at every corner.
