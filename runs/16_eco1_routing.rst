Run 16: ECO 1 on release 1.1's routed database (trials)
========================================================

ECO 1 makes the four ERROR_CAUSE bits write-one-to-clear. The RTL change is ``eco/rtl.patch``, and
``eco/eco1.tcl`` applies it to release 1.1's routed database: 8 ``hclk`` scan flops (``cause_clear_collect`` and
``cause_clear_sent``), 4 ``core_clk`` scan flops (``cause_clear_held``) and 31 gates, 43 cells in all, every start
object found by name or by connection. The new cells are placed at the mean of the cells they join and legalized
with every start cell locked (no start cell moved, 3.3 µm largest displacement). The hclk flops go to the end of
chain 8 (141 to 149 flops), and one capture flop goes ahead of the nearest flop of each of chains 1 to 4 (1,311 to
1,312 flops). The trials below started from the routed database of run 14R (SHA-1 b1059417 of ``6_final.def``),
whose release 1.1 layout a clean checkout of commit 3dc8ceb built again with the same digest on 2026-12-21
(18:44 to 22:27 UTC, 8 threads, placement e92c93eb, tree e4d6d1a9, ``6_final.def`` b1059417). None of the
trials is a ``make signoff`` run. Each ran ``eco/eco1.tcl`` by hand: trial A a working version before commit
2fde16b, trial B the scripts of 2fde16b, trial C an uncommitted variant, and trial D the scripts of 7ca6b3c.

What was tried
--------------

The changed nets are those of the new cells' pins and the four cause flops' outputs: 82 in the first trials, 85
once the clock nets were counted (a clock pin's signal type is CLOCK, and the first version took only SIGNAL pins,
which left the 3 new flops' clock pins unrouted).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Trial
     - Routing
     - Outcome
   * - A
     - Incremental global route of the changed nets, then the detailed router on the whole block
     - Pin access 13 minutes, then 22 minutes a pass at 6 threads (169 markers after the first pass, the second
       as slow). Stopped: a dozen passes would take hours, and the router works on nets that the ECO does not touch.
   * - B
     - The changed nets alone, in a scratch session on a DEF of the ECO's database, with every other net near them
       held as fixed special shapes and the rest removed (``eco/eco_route.tcl``); the wires are copied back by
       decoder and encoder
     - The scratch router ended with 0 markers in about 5 minutes. Sign-off's ``frozen``, ``placement`` and
       ``grid`` passed, ``routing`` failed: 3 opens (the clock pins above), 6 M2 shorts between the new capture
       flop and a wire over its site, 3 shorts and 7 corner-spacing markers against held nets.
   * - C
     - As B, but with the near nets kept as ordinary nets, so that the router judges every rule between them
     - The router's first pass rose to 1,513 markers while it reworked the kept nets. Stopped.
   * - D
     - As B, in rounds: after each round the router's checker runs on the region in a session of its own and
       on the start layout with the same box, and each net that a new marker names joins the changed nets
     - 20, 19 and 16 new markers after rounds 1 to 3, with 12, 7 and 6 nets joining (104 changed nets at the
       end). Each round's rerouted neighbours bring corner-spacing markers elsewhere, and a few same-net
       spacing markers come and go at one place (3.96, 80.97 µm on M3, for example). Not converged.

The scratch router does not judge corner spacing or a cell's own shapes against the special nets, which is why
trial B looked clean there and not in the full layout. The checker's markers are compared with the start
layout's, because the bare checker also reports markers at the edges of its tiles (12 to 20 such in each round's
box, on nets that the ECO does not touch).

Timing of the ECO's paths
-------------------------

``eco/eco_timing.tcl`` on trial B's layout, with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - ECO paths, setup (ps)
     - ECO paths, hold (ps)
     - Block, setup (ps)
     - Block, hold (ps)
   * - SS, func
     - +374.6 (``cause_clear_held[0]`` D)
     - +29.9
     - +6.5
     - +6.0
   * - FF, func
     - +554.0
     - +6.3 (``entry_valid[32]`` SI, behind a capture flop)
     - +9.9
     - +5.7

The ECO's paths need no hold buffer, and the block's worst slacks are release 1.1's. No repair of timing or slew
was made, and the stage stops on a negative slack on the ECO's paths instead.

Trial D's layout
----------------

Trial D's database went through the flow's final report and GDS steps (``FLOW_VARIANT=eco1``, ``do-6_report
do-gds``) and was judged by ``signoff run signoff/shiraz_wdb_eco1.toml -j 8`` (sign-off run 8, 22:48 to 23:27 UTC
on 2026-12-21; excerpt in ``reports/eco1_trialD_signoff.txt``)::

    FAIL  routing      5 of 7 items passed, 1801 s
            fail rules/Corner_Spacing/M2: 1 ... u_channel1/u_slot_table/_0040_ and u_channel1/u_slot_table/net7225 at 34.014 22.239 um
            fail rules/Corner_Spacing/M3: 5 ... u_ahb/_093_ and u_ahb/_170_ at 2.655 68.911 um, ... and 2 more
    FAIL  drc          3 of 5 items passed, 2031 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (34.01, 22.24)
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (34.16, 22.20), ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shiraz_wdb_eco1: run once with --record, and commit it
    SIGNOFF FAIL shiraz_wdb_eco1 (not signed off): 27 passed; failed: routing, drc, record

Every other check passed, among them ``equiv`` (the ECO's netlist against the patched RTL resynthesised),
``crossings`` (the new qualified crossing), ``frozen`` (ports, pins, pin order, outline, no start cell moved),
``goals``, ``slack``, ``bench``, ``gatesim``, ``coverage`` and ``mutants``. The six routing markers are those of
round 3 on nets that round rerouted; the same-net spacing markers that the bare checker gave each round are not
among them. The markers are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 1.1 (sign-off run 5)
     - Trial D (sign-off run 8)
   * - ``cells_added``
     - at most 80
     - 
     - 43 (12 flops, 31 gates)
   * - ``cells_moved``
     - 0
     - 
     - 0
   * - ``nets_rerouted``
     - at most 602 (1% of 60,228)
     - 
     - 103
   * - Setup, worst (ps)
     - not negative
     - +6.5 (SS)
     - +6.5 (SS)
   * - Hold, worst (ps)
     - not negative
     - +5.7 (FF)
     - +5.1 (FF, ``cause_clear_held[2]`` SI)
   * - Router markers
     - none
     - 0
     - 6 (corner spacing)
   * - IR drop, VDD
     - at most 2%
     - 1.72%
     - 1.72%
   * - Power, sustained workload (mW)
     - 
     - 89.6
     - 89.6

The project's own checks passed on trial D's layout (``make own-checks`` with its database and SPEF): reset
check, scan flush of all nine chains at their new lengths, clock report (insertion 251.9 ps at SS and 178.2 ps at
FF, skew 31.3 and 28.4 ps, port registers within 17.7 and 13.8 ps), lane skew (every lane at least 6.0 ps inside
its window) and utilization (54.2% of the L, SLVT 26.3%). Release 1.2's views were written from the same
layout with the steps of ``make handoff`` run by hand, and read back with ``HANDOFF CHECK PASS``: the SS and FF
models' worst arc is 1.0 ps optimistic (``lane0_data[0]``, late clock to output, at SS), within the 5 ps that the
check allows (``reports/eco1_trialD_model_check.txt``).

Trials E to H (2026-12-22)
--------------------------

Trial D rerouted every changed net in each round, so each round's new wires met other neighbours' corners, and
the count of markers stayed near 20. A look at one of its markers (``u_ahb/_093_`` against ``u_ahb/_170_`` at
2.655, 68.911 µm on M3), checked in a scratch session with one net ordinary and the other held, showed why: the
checker reports the marker only when ``_170_``, whose corner it is, is an ordinary net, so the scratch router
never sees a held net's corner. A check of trial D's database in a 2 µm box around its same-net markers on
``net7735`` (3.96, 80.97 µm on M3) showed none, where the region-sized check showed five: these are not in the
layout, and sign-off did not report them either. The trials below ran ``eco/eco1.tcl`` by hand on run 14R's
routed database at 8 threads, beside the flow's run of a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Trial
     - Change
     - Outcome
   * - E
     - Each round after the first reroutes only the nets that its new markers name
     - Round 1 as trial D (20 markers, 21 nets to reroute), round 2 left 9. Stopped: a checker session was killed
       for lack of memory (two 13 GB checks beside the flow's detailed router), and the same-net markers on
       ``net7735`` came back in each round
   * - F
     - As E, with the two checks one after the other, and a marker counted only when a check of its own 2 µm box
       shows it (``eco/eco_confirm.tcl``)
     - 15, 5, 1, 5, 10, 5, 1 markers in rounds 1 to 7: once the long buffer nets ``net6834`` and ``net6938`` of
       ``u_channel1/u_slot_table`` were rerouted, each brought new markers all along it, and a clock net was
       about to be rerouted. Ended in round 8 when its script file was edited under it
   * - G
     - Neighbours whose cells all stay in the scratch session kept as ordinary nets, the rest held
     - The scratch router's first passes ended with 271 and 113 markers, and the third stopped on ``DRT-1231``
       (a flop's SI pin of a neighbour without an access point), as the router began to rework the neighbours.
       Not used
   * - H
     - As F, but a clock net or a net of more than 6 pins is not rerouted: the other net of its marker is, with the
       marker's place as a routing obstruction of the scratch session, since the router cannot see the held
       net's corner there (scripts of commit d71bbdd)
     - 15, 6, 3 and 0 markers in rounds 1 to 4 (27 minutes), 103 changed nets, no neighbour moved by the router

Each marker that the region-sized check reported but its own box did not is in the ECO's log with "not
counted" (five in trial H, all on ``net7735`` at 3.96, 80.97 µm, and three on ``u_ahb/_093_`` at 1.93, 67.84 µm
in trial F). The confirming check was seen to report real markers: ``eco/eco_confirm.tcl`` on trial D's
database gave 2 and 3 markers in the boxes around its corner-spacing markers at (2.7, 68.9) and (34.0, 22.2)
µm, and none in the box around ``net7735``'s.

Trial H's layout went through the flow's final report and GDS steps, and ``signoff run
signoff/shiraz_wdb_eco1.toml --only routing,drc,frozen,goals -j 4`` (sign-off run 9, 03:27 to 04:04 UTC on
2026-12-22) passed ``routing`` (6 of 6), ``drc`` (3 of 3) and ``frozen`` (5 of 5), with 43 cells added, 0 moved,
0 removed or resized and 102 nets rerouted. ``goals`` could not be judged under ``--only``, since its bench and
area figures come from checks that were left out. ``eco/eco_timing.tcl`` on it gave the ECO's paths +374.2 ps of
setup at SS and +5.1 ps of hold at FF (``cause_clear_held[2]`` SI); the block's worst setup slack stayed at
release 1.1's +6.5 ps at SS, and its worst hold is that ECO path's +5.1 ps at FF (+6.0 ps at SS). Run 17 (``17_eco1_release.rst``) is the ``make
signoff`` run of these scripts, whose ECO stage gave the same rounds.

Next
----

- Place the ``hclk`` cells beside the AHB registers rather than at the mean of all their connections, which
  draws them toward the west pins and the free sites below the registers (``shiraz_wdb_eco1_west.png``).
