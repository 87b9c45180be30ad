Run 20: release 1.3 with the frozen outline, stopped in the routed repair's detailed route
==========================================================================================

Run 20 is one ``make signoff`` from a clean clone of commit e7522b1 with an empty build folder and ``HOME``
empty, at the flow's 12 threads, started at 08:52 UTC on 2026-12-23. It is the first release 1.3 layout with the
outline frozen at RTL freeze and with the tree stage's renamed clock cells. It routed clean and then stopped in
the routed-layout repair (the fill stage) at 12:35 UTC: the repair's sizing step sent the block through the
detailed router again, which stopped in its third pass with DRT-1231. ``make signoff`` ended with ``rc 2``, so
run 20 has no final layout, no sign-off run and no hand-off views. Beside it, a trial took run 19's routed
layout through a new routed-repair step that takes out hold buffers that no corner needs (trial T3 below).

.. image:: ../doc/images/shiraz_wdb_routed_run20.png

Run 20's routed layout before the routed repair (``flow/layout_image.py`` on ``5_2_route.odb``): client FIFOs
along the north edge (green), pseudo-channels 1 (orange) and 0 (blue) above their lanes, fill buffer at the
notch (cyan), AHB registers at the west edge (yellow), pins in red.

Stages
------

.. list-table:: Run 20's stages (12 threads), from the flow's logs
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - Synthesis and floorplan
     - 2 min and 2.5 min
     - ``Outline: box 224.640 x 112.320 um, notch 78.624 x 50.490 um, core of the L 20538.7 um2``, the frozen
       outline (run 19: a 211.68 µm box)
   * - Placement
     - 14 min
     -
   * - Clock tree
     - 14 min 40 s
     - ``Clock delay buffers: 45 over 346 groups; 11 groups still more than 10 ps early, 53 more than 10 ps
       late``; ``Clock cells renamed without a hierarchy divider: 762``; 6,444 endpoints under the tree's hold
       margin, 1,192 hold buffers by the resizer's count; SLVT 3.6% after the tree's recovery
   * - Global route
     - 31 min 7 s
     - 1,990 endpoints under the 6 ps hold margin, 1,605 hold buffers; SLVT 2.9% after recovery
   * - Detailed route
     - 1 h 31 min (``detailed_route`` 5,405 s)
     - 13, 7, then 0 violations in the last reported passes
   * - Fill stage (routed repair)
     - stopped after about 60 min
     - see below

The routed repair
-----------------

On the extracted wires of the routed layout the repair read, before any change::

    ECO routed slow setup: worst slack -2.4 ps
    ECO routed slow hold: worst slack 10.4 ps
    ECO routed fast setup: worst slack 152.1 ps
    ECO routed fast hold: worst slack -1.4 ps

The flavor steps then gave setup +6.4 ps, but left hold at +1.8 ps at FF: four passes of hold repair by flavor
moved 465 cells and left 53 endpoints under the 6 ps margin, and after the power recovery (138 cells kept on
LVT from SLVT, 11,134 kept on RVT from LVT; SLVT 2.6%) 54 endpoints stayed under it, most of them the fill
entries' D pins (worst ``u_fill/g_entry[0].g_group[3].group_bits[22]$_DFF_P_/D``). Since 1.8 ps is under the
sizing step's 5.5 ps, the step ran for the first time since d6e393f::

    ECO sizing: worst setup 6.4 ps, worst hold 1.8 ps
    [INFO RSZ-0032] Inserted 41 hold buffers.
    ECO sizing: 439 nets of neighbouring cells to route again
    ECO sizing: 41 cells added, 0 resized or moved, 521 nets to route again

The detailed router took each of its passes over the whole block: pass 0 in 17 min 35 s with 1,670
violations, pass 1 in 20 min 29 s with 774, and in pass 2 it stopped::

    [ERROR DRT-1231] Pin u_ingress0/g_entry\[2\].g_group\[4\].group_bits\[11\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_ingress1/g_entry\[0\].g_group\[0\].group_bits\[18\]$_DFF_P_/D does not have access point
    Error: fillcell.tcl, 16 DRT-1231

Taking the wires off the nets of the cells beside each new cell (d6e393f) did not prevent the stop that ended
run 18's sizing step. The routed repair now catches DRT-1231, takes the wires off every net of the cells within
2 µm and a row of each named pin's cell, and routes again, up to three attempts (dadf45f).

Hold buffers before the routed repair
-------------------------------------

``make hold-classes`` (``scripts/hold_classes.tcl`` with ``DATABASE`` set to a copy of run 20's
``5_2_route.odb`` and ``SPEF`` to the routed repair's own extraction of it), before any routed repair::

    HOLD CLASSES FAIL: 5_2_route.odb, 263 of 4250 hold buffers (6.2%) needed by neither corner at +5 ps, limit 5%

    Class                      Count       none target     FF     SS   both
    (a) SRAM inputs            buffers       77     27    523      0     84
    (b) input ports            buffers        0      4    125      0   1610
    (c) register to register   buffers      126      4    138      0      3
    (d) scan shift SI          buffers      184    589    841      0     72
    (e) other                  buffers       11      0      0      0      0
    All hold buffers           buffers      263    621   1600      0   1766

Run 19 had 4,607 hold buffers on its smaller outline; run 20 has 4,250. The share that no corner needs is
already over the 5% target before the routed repair and its recovery. On run 18's layout that repair took the
share from 5.2% to 9.7% (trial R); run 19 ended at 11.1%, and was not measured before its repair. Scan inputs and register-to-register paths hold most
of these buffers; the client and fill inputs hold none.

Trial T3: taking out hold buffers that no corner needs
------------------------------------------------------

Run 19's ``make hold-classes`` records put 510 of its 4,607 hold buffers (11.1%) on endpoints that keep 5 ps at SS
and FF with every hold buffer bypassed. Of these, 309 were global route's BUFx2 on scan inputs and 96 the tree's
HB4xp67 on scan inputs; all hold buffers were RVT from the start, so the routed repair's recovery had not slowed
the buffers themselves. The bypassed slack of those 510 buffers' endpoints was 5 to 6 ps for 99 buffers, 6 to
7 ps for 112, 7 to 8 ps for 118 and 8 ps or more for 181: global route, working to 6 ps on estimated wires, had
placed a buffer of 15 to 45 ps where a few picoseconds were missing, and the routed wires then gave some of them
back.

The routed repair now chooses, on the extracted wires and after its flavor and recovery steps, each hold buffer
whose every endpoint keeps the 6 ps margin and 0.5 ps at both corners without it (dcf708f), counting at each
endpoint the delay of every buffer already chosen ahead of it. The resizer's ``remove_buffers`` refused every
chosen buffer (``RSZ-0097 ... cannot be removed because it is not a buffer, functions as a feedthrough port
buffer, or is constrained``), and the step's own count stopped the stage (``FLW-0986 Hold trim removed 0 of the
656 hold buffers it chose``). The step now moves each buffer's loads onto its input net in the database. A probe
on run 19's routed database (600 of its hold buffers, before the flavor steps) took 107 of them out in this way,
the timer followed the change, and global route's incremental mode gave each changed net its guides.

Trial T3 then ran the fill stage with the step on a copy of run 19's routed database, at 4 threads::

    ECO sizing: worst setup 6.4 ps, worst hold 5.8 ps
    Hold trim: 656 of 4607 hold buffers chosen with 6.5 ps kept at SS and FF; kept for hold 3940, for the driver's setup 11, for their loads 0
    Hold trim: 656 hold buffers removed
    ECO sizing: 0 cells added, 0 resized or moved, 654 nets to route again

Its detailed route took 52 min 44 s for pass 0 (963 violations), and in pass 1 the kernel killed the session
for memory (26 GB, beside run 20's own detailed route of 29 GB on the machine's 47 GB). So the step has not
produced a routed layout, and its effect on ``hold-classes`` is not measured: the 656 buffers are 14% of the
4,607, against the 510 that the check counted, because the step also takes buffers on endpoints that the check
counts as needed through another buffer of the same endpoint.

Trial T4: the routed repair of the head on run 20's routed layout
-----------------------------------------------------------------

Trial T4 runs the fill stage of dadf45f (hold-buffer trim, sizing, and the route again after DRT-1231) on a copy
of run 20's routed database at 12 threads, started at 12:41 UTC.

Its routed repair read the same figures as run 20's up to the sizing step (setup +6.4 ps, hold +1.8 ps), and
then::

    Hold trim: 280 of 4250 hold buffers chosen with 6.5 ps kept at SS and FF; kept for hold 3967, for the driver's setup 3, for their loads 0
    Hold trim: 280 hold buffers removed
    [INFO RSZ-0046] Found 91 endpoints with hold violations.
    ...     0 |       0 |       0 |            0 |    +0.0% |   0.988 |   0.000 | u_channel0/u_data1/u_sram/wdata_in[25]
    ECO sizing: 1082 nets of neighbouring cells to route again
    ECO sizing: 61 cells added, 0 resized or moved, 1450 nets to route again

With the 280 buffers out, the resizer found 91 endpoints under the 6 ps margin (worst 0.99 ps at an SRAM data
input) where run 20 had 54 (worst 1.8 ps), and added 61 hold buffers where run 20 added 41. The trim's half
picosecond for the merged net's new wire did not cover the change. The likely cause, not checked: the net that
remains keeps only its own part of the extracted parasitics, without the moved loads, until it is routed and
extracted again, so the timer reads those endpoints faster than the routed layout will. Some of the 61 new
buffers may stand where the trim took one out; that was not counted.

The detailed route's first attempt took passes 0 and 1 (3,307 and then 849 violations) and stopped in pass 2 with
DRT-1231 on the same two pins as run 20. The route-again step of dadf45f caught it::

    [ERROR DRT-1231] Pin u_ingress0/g_entry\[2\].g_group\[4\].group_bits\[11\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_ingress1/g_entry\[0\].g_group\[0\].group_bits\[18\]$_DFF_P_/D does not have access point
    ECO sizing: attempt 1 stopped on 2 pins without access; 114 nets around them lose their wires

and the second attempt was running at 14:13 UTC, when this record was written. The trial was stopped before that
attempt ended, so whether the route ends clean, and the trial's ``hold-classes`` figure, are not known. That the same two pins
failed with and without the trim, and with 1,082 instead of 439 neighbouring nets unrouted, points at those two
flops' own pin access rather than at the cells beside them; their placement has not been looked at.

What failed and what is open
----------------------------

- Run 20 stopped in the routed repair (DRT-1231), so no release 1.3 layout with the frozen outline exists, and
  no sign-off, own check, hand-off or DRC seed run was made on one.
- The routed repair's detailed route goes over the whole block in passes of 17 to 53 minutes, and has not ended
  clean in a release 1.3 run: runs 18 and 20 stopped with DRT-1231, and trial T3 was killed for memory. Both the
  sizing step and the hold-buffer trim depend on it.
- Run 20's flavor steps left 54 endpoints under 6 ps of hold (worst 1.8 ps), most of them on the fill entries'
  D pins; run 19's left none under 5.5 ps.
- In run 19 the routed repair's SPEF reader missed the nets of the tree's delay buffers (``STA-1650 ... net
  clkdelay_u_ingress0/g_entry\[1\]... not found``), whose names carried the gate's hierarchy divider, so the
  repair timed those register groups without the wires of their delay buffers. The tree stage names them without
  the divider from 5cf9deb; no tree has been built with it yet.
- The hold-buffer trim took out 280 buffers on run 20's layout, but then read 91 endpoints under the margin where
  there had been 54, and the sizing step added 61 hold buffers instead of 41. The trim's 0.5 ps for the new wire
  is not enough as the step stands.
- The same two ingress flop pins failed pin access in run 20 and in trial T4.
