Run 23: a power grid for the block's 1.5% share of the static drop
==================================================================

The requirements' 2% per rail applies at the cells and is shared between the levels, so the block's share is 1.5%
from its own M7 supply pins, and the top keeps 0.5% for its M8 and M9. Run 22's layout, release 1.3's candidate,
measured 1.72% on VDD and 1.81% on VSS at sign-off, and releases 1.1 and 1.2 measured 1.72% and 1.45%, so no
layout of the block was within the share. Trial T7 found where the drop arose and which straps take it away, and
run 23 built the block with the new grid from a clean checkout.

Trial T7: where the drop arose
------------------------------

T7 solved both nets on a placement of commit 2af2646 (a clean clone, ``make place`` at 14 threads; the netlist
and placement flow of run 22) with OpenROAD's static solver, feeding each net where the assumed M8 rows cross its
M7 straps, as sign-off does. Every net toggled 0.1 times a ``core_clk`` period at TT, so the totals (89.5 mW, of
which 65.9 mW in the SRAMs against sign-off's 37.0 mW) and the drops compare grids and are not sign-off figures.
``scripts/ir_trial.tcl`` is the trial's script. The variants below ran with an earlier copy of it whose toggle
density was 1.2e-4 per ps against the script's 1/8330 per ps, and the script gave the same figures again for the
grid before and after (2.10% and 1.76%, 0.91% and 0.83%).

The solver's voltage file put the worst drop in the SRAMs: 14.7 mV on VDD and 12.3 mV on VSS in channel 0's mask
SRAM, and 7 to 11 mV in the others. Each SRAM's supply pins are M4 bars across its 8.36 µm. The core's M5 pairs,
5.4 µm apart, crossed each SRAM once or twice, so each bar was fed near one end and carried the current of its
whole length. The next worst were cells at the row ends beside the SRAM halos, where the core's M5 straps stop:
the read and write clock gates of each SRAM sit up to 5 µm of rail from the nearest M5 strap, and the row at
y = 46.98 µm beside channel 0's data 3 SRAM fell from 9.2 mV at the halo to 4.1 mV at the strap 5 µm east. Their drop did not follow the toggle rate (9.2 mV at 0.1 and
9.6 mV at 0.2 on VSS), because a clock gate draws the clock's current. The median cell saw 1.1 mV.

.. list-table:: Trial T7, worst drop in mV (SRAMs, cells) and the solver's figure, VDD then VSS
   :header-rows: 1

   * - Grid
     - VDD SRAM / cell
     - VSS SRAM / cell
     - VDD, VSS
   * - Run 22's (M5 5.4 µm, M6 5.4 µm, M7 10.8 µm)
     - 14.7 / 8.7
     - 12.3 / 9.2
     - 2.10%, 1.76%
   * - M6 straps twice as wide
     - 13.5 / 8.3
     - 12.1 / 8.6
     - 1.93%, 1.73%
   * - Each SRAM's own M5 pairs every 2.16 µm (A)
     - 8.2 / 8.5
     - 7.5 / 8.9
     - 1.22%, 1.27%
   * - A, with its pairs every 1.08 µm
     - 6.9 / 8.4
     - 6.1 / 8.8
     - 1.20%, 1.25%
   * - A and M7 straps twice as wide
     - 7.7 / 8.4
     - 6.5 / 8.3
     - 1.20%, 1.18%
   * - A and M7 pairs every 5.4 µm (B)
     - 6.4 / 8.0
     - 5.8 / 7.6
     - 1.14%, 1.09%
   * - Core M5 pairs every 2.7 µm
     - 8.1 / 5.2
     - 7.0 / 5.2
     - 1.16%, 0.99%
   * - A and core M5 pairs every 2.7 µm
     - 8.2 / 5.3
     - 7.4 / 5.2
     - 1.17%, 1.06%
   * - B and core M5 pairs every 2.7 µm (adopted)
     - 6.3 / 3.9
     - 5.8 / 4.2
     - 0.91%, 0.83%

Each change took away its own part: the SRAMs' own straps fed every bar from four points, the M7 pairs every
5.4 µm halved the path from each SRAM column to a feed point and doubled the feed points (340 on each net), and
the core's M5 pairs every 2.7 µm brought a strap within 2.7 µm of every row end. The adopted grid (372b458,
``flow/pdn.tcl``) has all three. Global routing of the placement (layers M2 to M7, adjustment 0.25, as the flow
sets it) found no overflow with either grid:

.. list-table:: Trial T7, global routing usage by layer
   :header-rows: 1

   * - Grid
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Wire length
   * - Run 22's
     - 31.4%
     - 32.8%
     - 27.5%
     - 11.6%
     - 25.0%
     - 2.9%
     - 451,122 µm
   * - Adopted
     - 31.9%
     - 34.3%
     - 28.1%
     - 12.7%
     - 24.7%
     - 3.4%
     - 453,074 µm

The M2 to M5 via stacks under the doubled core straps take 4.6% of M3's and 2.4% of M4's capacity. The pin
placement moves the signal pins on M5 and M7 off the straps. In run 23 it moved 68 to 72 of each client's 306
pins on the north edge and 62 of the 271 pins on the notch's north edge.

Run 23: make signoff with the new grid
--------------------------------------

Run 23 is one ``make signoff`` from a clean clone of commit 372b458 placed beside the locked limits, so that sign-off
compares the lock, with an empty build folder and ``HOME`` empty, at the flow's 14 threads, from 06:38 to about
09:20 UTC on 2026-12-24 (2 h 42 min). The commits after 372b458 change documents, records and
``scripts/ir_trial.tcl`` only, and restore ECO 1's ``eco/`` folder, which no make target reads.

.. image:: ../doc/images/shiraz_wdb_final_run23.png

Run 23's final layout (``flow/layout_image.py`` on ``6_final.odb``), in the colours of run 22's picture.

.. list-table:: Run 23's stages (14 threads), from the flow's logs
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - What it gave
   * - Synthesis and floorplan
     - 06:42
     - 340 feed points on each net, the same as the committed ``signoff/shiraz_wdb.sources.toml``
   * - Placement
     - 06:52
     - the trial script on ``3_place.odb``: 0.91% and 0.83%, as in T7
   * - Clock tree
     - 07:00
     - ``Clock delay buffers: 29 over 345 groups`` (run 22: 45 over 346), 1,015 hold buffers (1,192)
   * - Global route
     - 07:11
     - no overflow (M3 35.4%, M5 12.6%, M7 2.4% used), ``Inserted 1303 hold buffers``
   * - Detailed route
     - 07:45
     - 0 violations after the 7th pass, ``detailed_route`` 2,015 s, peak 23.3 GB
   * - Fill stage (routed repair)
     - 08:47
     - hold trim 241 of 3,857, no sizing, the whole block routed again; last flavor pass: setup +6.3 ps at SS,
       hold +5.7 ps at SS and +1.8 ps at FF
   * - Final report and GDS
     - 09:08
     -
   * - Sign-off, own checks and hand-off
     - about 09:20
     - see below

The pins that the new straps pushed aside changed the placement, so the tree and the hold buffers differ from run
22's.

Sign-off and the own checks
---------------------------

``SIGNOFF FAIL shiraz_wdb (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (``runs/reports/run23_signoff_shiraz_wdb.txt``). Lock passed (3 of 3), and so did ``ir``
against the 1.5% share, with the 340 feed points of each net:

.. list-table:: Static drop at the sustained workload's power, TT (sign-off's ir logs)
   :header-rows: 1

   * - Net
     - Run 22 (sign-off of run 22's layout)
     - Run 23
     - Block's share
   * - VDD
     - 1.72%
     - 0.73% (5.12 mV)
     - 1.5% (10.5 mV)
   * - VSS
     - 1.81%
     - 0.74% (5.18 mV)
     - 1.5% (10.5 mV)

The goals check failed on hold alone: ``fail hold_slack_ns: 0.00176 (at least 0.005)``. Power was 77.40 mW
(run 22: 77.48), cell area 7,345.2 µm² (7,393.6), setup +6.3 ps at SS (+7.2). The path at +1.76 ps runs from
``scan_in[8]`` through its port buffer ``scan_in8_buffer`` (BUFx2, already RVT) into the SI pin of
``u_ahb/data_address[5]`` (``runs/reports/run23_hold_path.txt``). After the second whole-block route the flavor
steps found it under their margin and had no cell left to slow (``ECO hold pass 3: 1 endpoints under 6.0 ps``, no
swap). In run 22 sign-off's worst hold was +5.6 ps, so the path met +5 ps there. Why it is 1.8 ps short on run 23's
layout was not traced.

The own checks: ``CLOCK REPORT PASS`` (port registers within 25.7 ps of their mean at SS and 17.1 ps at FF,
insertion 297.5 ps and skew 50.4 ps at SS), ``LANE SKEW PASS`` (every lane at least 6.1 ps inside at SS),
``UTILIZATION PASS`` (SLVT 1.8% of cells), reset four-state check and scan flush pass, and ``HOLD CLASSES FAIL``:
377 of 3,616 hold buffers (10.4%) are needed by neither corner at +5 ps, against 5%
(``runs/reports/run23_own_checks.txt``). ``HANDOFF CHECK PASS: shiraz_wdb_1_3``. Power by group
(``make power-groups``): SRAMs 37.0 mW, flops 17.0, clock network 9.7, other cells 13.8, leakage 1.34 within them.

Trial T8: a buffer ahead of the short pin
-----------------------------------------

T8 ran a hold step after the fill cells on a copy of run 23's ``5_3_fillcell.odb``: time the routed wires with
the constraints read after the parasitics, buffer each register pin under 6 ps (one, ``u_ahb/data_address[5]/SI``
at 1.8 ps; 256 lane output ports under 6 ps were left to the lane step's windows), take out and put back the fill
cells, and route the two changed nets with every other wire kept. The route stopped in its first pass with
``[ERROR DRT-1231] Pin u_ingress1/g_entry\[3\].g_group\[0\].group_bits\[57\]$_DFF_P_/SE does not have access
point``, the fifth route of changed nets alone to stop so, on a pin that the ECO did not touch. The step is not in
the flow. A probe of the capture flop's other flavors ended in a crash of the timing session (exit 139) before it
printed a slack, and was not repeated.

What failed or went unchecked
-----------------------------

- Sign-off's goals: hold +1.76 ps at FF against +5 ps, so run 23's layout is not signed off. This is listed in
  ``signoff/pending``.
- hold-classes: 10.4% against 5%, missed after three attempts (``signoff/pending``).
- The DRC deck ran on its default 56 of the 276 windows. No other seed was run on run 23's layout.
- No ``signoff run --release`` was run on run 23's layout.
- The solver's figures in T7 rest on one toggle rate for every net and are not sign-off figures.
