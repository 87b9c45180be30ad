Run 18: first clock tree and routing of release 1.3 (trial)
===========================================================

Run 18 took release 1.3's RTL (register clock gating, commit 92c41e5's RTL) from synthesis through the clock
tree and global routing with the flow of commit 2b037a3, in the working checkout with an empty build folder, at
the flow's 8 threads on 2026-12-22. It was the first run of the tree-stage scripts. Three faults of those
scripts were found and mended on the way, so the run is a trial and not a release candidate. Detailed routing
ran from 22:22 to 00:40 UTC and ended clean. The routed-layout repair stopped on a fault of its own and was run
again, and its second run had not ended at the close, so no sign-off run of release 1.3 is recorded here.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ``make place`` (19:27 to 19:47 UTC)
     - 41,323 cells, design area 9,480 um2 with the SRAMs (44%), standard cells 6,634 um2, SLVT 24.5%.
       ``signoff run --early``: ``SIGNOFF PARTIAL shiraz_wdb (not signed off): 5 passed``
   * - ``signoff run --only crossings`` on the placed netlist, with its own ``--out``
     - First ``FAIL  crossings    6 of 8 items passed``: 90 crossings from ``u_cdc.g_snapshot[*].group_bits``
       had no entry, since the snapshot register entry still named ``u_cdc.snapshot``. With the entry renamed
       (f4c1f2c), ``PASS`` 8 of 8
   * - Tree, attempt 1
     - ``[ERROR CTS-0056] Error when finding -clk_nets in DB.``: the gated nets were passed as a Tcl list, whose
       braces the tree builder read as part of the names
   * - Tree, attempt 2 (gated nets listed as roots, gates hung afterwards through shared feeders)
     - The 20 gates of one ingress port shared one feeder, and their flops arrived 122 to 150 ps after the median
       register at SS. Stopped
   * - Tree, attempt 3 (one feeder for each register gate, up to five levels)
     - Register groups 40 to 94 ps after the median, and 76 feeders on a few upper tree nets slowed the SRAM
       gates' branches too (two SRAM gates +60 ps). Stopped
   * - Tree, attempt 4 (register gates left on the tree, 2b037a3's ``flow/clock_tree.tcl``)
     - Ran to the end (1,038 s). Results below
   * - ``make route``, global route (21:34 to 22:22 UTC)
     - 0 overflow. Results below

The tree stage
--------------

With the register gates on the tree, the builder balanced each gated subtree through its insertion delay. The
ungated ``core_clk`` registers' median arrival came to 270.0 ps at SS, and the SRAM and lane gates, hung on the
tree after it, ended between -14.1 and +13.4 ps of it after four rounds of the level refinement::

    core_clk registers: 5027, median arrival 270.0 ps at SS
    Clock gate round 0: 11 gates tried one level over, 5 kept
    Clock gate round 3: 13 gates tried one level over, 4 kept

The tree stage's own latency report gave ``core_clk`` 212.0 to 301.7 ps at SS (89.7 ps) and 133.7 to 201.8 ps
at FF (68.1 ps). Both spans include the derated early latency of the earliest sink, so they are not the
project's ``clock-report`` figure, which was not run on this database. In a probe session on the tree database
of the trial below, the flops' late arrivals at SS spread from 255.2 to 295.3 ps for the ungated ``core_clk``
flops and from 252.6 to 301.7 ps for the gated groups, so the gated groups stretch the spread by about 10 ps at
each end.

The project's ``clock-report`` check on a copy of the tree database (``DATABASE`` set, parasitics estimated from
placement) gave skew within target and missed the port-register window at SS by 1.0 ps::

    clock_report SS core_clk: insertion 301.7 ps late, 212.0 ps early, skew 45.0 ps over 10775 sinks; 5627 port registers within 31.0 ps of their mean 263.3 ps
    clock_report SS: MISS with estimated parasitics, core_clk port registers 31.0 ps from their mean, over 30
    clock_report FF core_clk: insertion 201.8 ps late, 133.7 ps early, skew 40.1 ps over 10775 sinks; 5627 port registers within 21.2 ps of their mean 172.8 ps
    CLOCK REPORT FAIL: 4_cts.odb misses its targets at SS

Every tree buffer is BUFx16f, LVT. The builder named BUFx16f as its characterization and sink buffer, so the
smaller sizes of ``CTS_BUF_LIST`` went unused. The tree stage's setup repair found 207 endpoints under its
20 ps margin (worst -181.6 ps, ``scan_en`` to scan-enable pins) and ended at +18.9 ps.

Power recovery at the tree was faulty in this run. It moved 9,620 cells from SLVT to LVT and read no path under
the margin afterwards (``Recovery SL to L pass 0: 14 endpoints under 20 ps, 0 cells moved back``), because a
swapped cell's nets keep no parasitics until they are estimated again, so every path through them read
without wire. Read again in a session of its own, the tree database missed setup by 38.7 ps at SS on 101
endpoints (``wns max -38.73``, ``tns max -788.32``), 71 of them from ``u_ingress3`` read pointers to
``u_channel1`` steering. Turning the 20 LVT cells of the worst of those paths back to SLVT took it from -19.1 to
+5.3 ps. ``flow/recover_flavors.tcl`` now estimates the parasitics again after each batch of swaps (2b037a3).

Hold was repaired to zero at the tree. The project's hold-class check on a copy of the tree database
(``make hold-classes``, parasitics estimated from placement) found 2,522 hold buffers and gave
``HOLD CLASSES FAIL: 4_cts.odb, 2 of 2522 hold buffers (0.1%) needed by neither corner at +5 ps, limit 5%,
within the limit but not judged, since the database is not routed``. The input ports hold most of them:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Bypassed worst / median at SS (ps)
     - Bypassed worst / median at FF (ps)
     - Needed at FF only / at both
   * - SRAM inputs
     - 525
     - 562
     - 7.0 / 44.9
     - -26.2 / -8.0
     - 490 / 0
   * - Input ports
     - 1,474
     - 5,377
     - -31.8 / -9.9
     - -41.4 / -23.6
     - 359 / 1,114
   * - Register to register
     - 131
     - 1,628
     - 26.7 / 118.5
     - -2.9 / 55.1
     - 4 / 0
   * - Scan shift SI
     - 520
     - 520
     - -31.1 / 18.9
     - -33.2 / -5.9
     - 453 / 56

The input ports' shortfall is clock skew in full (54.6 ps at SS, 36.8 ps at FF, capture minus launch): the
gated FIFO and fill entries are clocked after the port budgets' reference register. 1,474 buffers serve the
5,377 input endpoints, about one for each client and fill input bit, which is the shared hold cell per input bit
that the design review's P1 asks for, placed by the resizer.

Global route
------------

Global routing found no overflow. Repair found 979 setup endpoints and ended at the 20 ps margin, then repaired
2,272 hold endpoints to the 6 ps margin (``[INFO RSZ-0032] Inserted 1939 hold buffers.``). Recovery moved 67
cells from SLVT to LVT. The stage's report gives ``worst slack max 17.83`` and 1 hold violation. A probe session
on the global-route database, with the ``wdclk`` clocks deleted, gave the worst clock-gate enable path at
+22.8 ps at SS (``u_channel1/u_commit/write_valid`` to the ``u_channel1/u_data2`` write gate), every one of the
116 gate enables met, and hold at -5.85 ps at worst. The lanes after the stage's wdclk choice::

    Lane 0: setup 12.9 / 14.5 ps, hold -1.3 / 22.3 ps (SS / FF)
    Lane 1: setup 12.6 / 19.5 ps, hold 5.9 / 20.7 ps (SS / FF)
    Lane 2: setup 13.0 / 19.8 ps, hold 5.4 / 20.3 ps (SS / FF)
    Lane 3: setup 13.5 / 19.9 ps, hold 5.3 / 20.6 ps (SS / FF)

The picture of the global-route database, drawn by ``flow/layout_image.py``, keeps release 1.2's floorplan::

    python3 flow/layout_image.py build/flow/results/asap7/shiraz_wdb/base/5_1_grt.odb shiraz_wdb_grt_run18.png

.. image:: ../doc/images/shiraz_wdb_grt_run18.png

.. list-table:: Against release 1.2 (counts of core cells from the databases; release 1.2 from its record)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 18, global route
   * - Standard cells
     - 54,406 synthesized
     - 46,917 (40,737 synthesized)
   * - Standard-cell area
     - 8,287 um2 (sign-off's ``cell_area_um2``, routed)
     - 7,428 um2 (sum of core cells, not sign-off's figure)
   * - Hold buffers
     - about 3,100
     - 4,461 (398.7 um2)
   * - SLVT share
     - 26.3%
     - 1.3% (599 cells)
   * - Clock cells
     - 1,752, 744 of them dummy loads
     - 1,097 tree buffers and feeders, no dummy loads

Trial of the mended recovery
----------------------------

A copy of the checkout at 2b037a3 ran the tree stage again from run 18's placement at 4 threads, with
``-balance_levels`` added to the tree builder's arguments (``[WARNING CTS-0132] -balance_levels is obsolete.``,
so the tree is the same). The mended recovery moved 620 cells back in its first pass and kept 8,998 on LVT::

    Recovery SL to L: 9620 cells moved with at least 30 ps of setup slack
    Recovery SL to L pass 0: 395 endpoints under 20 ps, 620 cells moved back
    Recovery SL to L: 8998 cells kept on L
    Flavors after recovery: 42455 cells, RVT 14910, LVT 26386, SLVT 1159 (2.7%)

Read again in a session of its own, that tree database met setup at SS (``wns max 0.00``, no endpoint under
0 ps), with hold at -0.50 ps at worst and 2,481 hold buffers.

The same copy then ran global routing at 4 threads: no overflow, ``tns max 0.00`` and ``worst slack max 5.34``
(lane 0's output, the ``wdclk`` clocks being back in the stage's report), 30 hold violations in that report, SLVT
2.3% (1,116 cells), and 47,715 standard cells of which 5,253 are hold buffers, 792 more than run 18. So the
mended recovery leaves the hold count where run 18 has it or higher, and the hold count is the next thing to cut.

A second copy ran the tree stage from the same placement at 3 threads with ``-sink_clustering_buffer
BUFx8_ASAP7_75t_L`` added. The leaf buffers then were BUFx8 (``[INFO CTS-0051] Sink buffer is BUFx8_ASAP7_75t_L.``)
but the upper levels stayed BUFx16f, the median arrival was 270.5 ps, and the stage's latency report gave
216.6 to 308.3 ps at SS (91.8 ps), no better than run 18's tree. That setting was not taken into the flow.

The routed layout
-----------------

Detailed routing ended clean after five iterations (``Completing 100% with 0 violations.``, 7,890 s; 13,293,
2,351, 2,035 and 98 markers after the first four). The project's checks on a copy of the routed database before
the routed-layout repair (``5_2_route.odb``, parasitics extracted by the hold-class check itself)::

    UTILIZATION PASS: 5_2_route.odb, 56.4% of the L, SLVT 1.3% of cells
    HOLD CLASSES FAIL: 5_2_route.odb, 233 of 4461 hold buffers (5.2%) needed by neither corner at +5 ps, limit 5%

Standard cells take 7,434.7 um2 there and the SRAMs 2,715.3 um2. Of the 233 buffers that no corner needs, 165
serve scan shift inputs, 164 register-to-register endpoints and 44 SRAM inputs (a buffer can serve more than one
class). The input ports' 1,855 buffers are all needed, 1,508 of them at both corners.

The change of each endpoint's bypassed hold slack from the tree database to the routed one
(``scripts/hold_change.tcl`` on the two checks' record files) is the trial that the tree's hold margin rests on:

.. list-table::
   :header-rows: 1

   * - Corner
     - Endpoints
     - Median (ps)
     - 5% (ps)
     - 95% (ps)
   * - SS
     - 8,093
     - -1.6
     - -9.4
     - +5.1
   * - FF
     - 8,093
     - +0.2
     - -3.7
     - +4.6

At FF, which sets most of the need, routing moves the median endpoint by +0.2 ps and costs one endpoint in twenty
3.7 ps or more, so a tree margin above zero would mostly buy buffers that the routed layout does not need. The
tree's margin of 0 ps and global route's 6 ps stand on this. The input ports lose 3.0 ps at SS at the median.

The routed-layout repair (``flow/eco.tcl``) then ran. Its flavor steps took the routed layout from -10.1 ps of
setup at SS and -2.8 ps of hold at FF to -1.9 ps and +5.5 ps, moved 10,781 cells to another flavor (the LVT to
RVT recovery kept most of them) and set every lane at least 6.7 ps inside its window. The sizing step then added
2 cells and resized or moved 6, and stopped on ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``, mended in
the next commit, so the fill stage was run again from 01:05 UTC. The second run made the same changes (19 nets to
route again), but its detailed route went over the whole block: its first iteration took 27 minutes and ended
with 736 markers, and a second iteration was running at 02:11 UTC, when this record was closed. So the sizing
step costs about as much as a full detailed route here, and it had not ended. No fill, final report, GDS or
sign-off run followed in this session.

What failed or was left unchecked
---------------------------------

- Run 18's tree database carries the faulty recovery. Its scripts were mended after the stage, and the stage's
  results were kept (their dates were moved forward by hand so that make would not build the tree again), so
  run 18 from global route on is not what 2b037a3 builds from a clean checkout.
- The routed-layout sizing step's detailed route went over the whole block and left 736 markers after its first
  iteration (27 minutes). Routing only the changed nets, as ECO 1 did in a scratch session, is not yet done.
- Detailed routing took 2 h 12 min, against about 90 minutes for release 1.2. None of release 1.3's goals, DRC
  with other seeds or the hand-off views were reached when this was written, and the hold-class count is of the
  routed layout before its repair.
- Hold buffers rose to 4,461 against release 1.2's 3,100, most of them on input ports whose entries' clocks
  arrive about 55 ps after the budgets' reference at SS. The gated groups' place on the tree, not the hold
  margins, drives this.
- Every tree buffer is BUFx16f, so the tree-by-stage plan's smaller leaf buffers were not used.
- The project's ``clock-report`` check failed on the tree database: the gated port registers widen the port
  registers' window to 31.0 ps at SS, against 30.
