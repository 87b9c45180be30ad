Run 15: port budgets read on estimated wires (trial from run 14's placement)
=============================================================================

Run 14's record left 561 hold buffers after the tree unexplained: ``scripts/hold_classes.tcl`` found that they
served endpoints 10 ps clear of the margin at both corners with every hold buffer bypassed, although hold repair
had inserted them. This record finds the cause, which was in the classification and, to a smaller degree, in the
tree stage itself, and carries the tree stage's change through the rest of the flow from run 14's placement.

How it was measured
-------------------

A clean worktree of commit 00666e9 (run 14's flow) with an empty build folder ran ``make signoff`` at 8 threads
from 10:08 UTC on 2026-12-21 (called run 14R below, to rebuild run 14's layout on this machine). Its placement
has the digest of run 14's (SHA-1 e92c93eb of ``3_5_place_dp.odb``), and its tree database classes with the
script of run 14 exactly as run 14's record gives, row for row, so it is taken to be run 14's tree database.

A second worktree took a copy of run 14R's placement and ran the tree stage at 6 threads with probes in
``flow/clock_tree_repair.tcl``: at each step they printed the mean register clock arrival at each corner, the
register that the constraints had chosen for the port budgets (``at_mean_arrival``, which names the register
nearest the mean when the constraints are read) and that register's arrival, and the input-port endpoints under
10 ps of hold slack. The probes only read timing: that tree database equals run 14R's byte for byte.

The reference register
----------------------

The port budgets count from the clock pin of one register, chosen when the constraints are read. OpenSTA then
times the budgets from that pin's arrival as the tree changes, so the choice holds only as long as that register
stays near the mean. In the tree stage of run 14's flow::

    PROBE first source: mean core_clk arrival slow 296.72 ps
    PROBE first source: mean core_clk arrival fast 178.96 ps
    PROBE first source: chosen core_clk,u_ingress3/entry[1][80]$_DFFE_PP_/CLK: slow 296.74 (+0.01 from mean) fast 178.98 (+0.02 from mean)
    PROBE first estimate: mean core_clk arrival slow 230.14 ps
    PROBE first estimate: chosen core_clk,u_ingress3/entry[1][80]$_DFFE_PP_/CLK: slow 235.10 (+4.96 from mean) fast 163.78 (+4.58 from mean)
    PROBE before hold repair: chosen core_clk,u_ingress3/entry[1][80]$_DFFE_PP_/CLK: slow 235.10 (+3.88 from mean) fast 163.78 (+3.82 from mean)
    PROBE before hold repair: corner fast input-port hold endpoints under 10 ps: 2951 (worst -21.83 ps)
    PROBE after sourcing again: chosen core_clk,u_channel0/u_commit/data_write_data[211]$_DFF_P_/CLK: slow 231.10 (-0.13 from mean) fast 160.15 (+0.19 from mean)
    PROBE after sourcing again: corner fast input-port hold endpoints under 10 ps: 247 (worst 6.55 ps)

The stage read the constraints right after ``flow/clock_roots.tcl`` had moved the root buffers to the clock
pins, with the wires still estimated for the old places, so the mean read 66.6 ps late at SS, and the register
chosen then was 3.9 ps late at both corners by the time of repair. Setup and hold repair both worked to those
budgets: every input port's hold read 3.9 ps better, and its setup 3.9 ps worse, than with a register at the
mean. Once the constraints were read again after hold repair, 247 input endpoints stood under the 10 ps margin
at FF, and global-route repair took them up (it found 561 hold endpoints and inserted 447 buffers in run 14).

The classification made the same mistake by more. ``scripts/timing_session.tcl`` read the constraints of an
unrouted database before it estimated the wires, and the register so chosen arrived 7.7 ps after the mean at FF
and 4.2 ps at SS once they were estimated (a probe session on run 14R's tree database)::

    PROBE classification session: chosen core_clk,u_channel0/u_slot_table/entry_full[109]$_SDFFE_PP0P_/CLK: default 167.56 (+7.69 from mean)
    PROBE classification session: input-port hold endpoints under 10 ps: 0 (worst 1000000000.00 ps)
    PROBE constraints read again after the estimate: chosen core_clk,u_ingress1/entry[2][227]$_DFFE_PP_/CLK: default 159.87 (+0.00 from mean)
    PROBE constraints read again after the estimate: input-port hold endpoints under 10 ps: 247 (worst 6.46 ps)

So the classification read input-port hold slack 7.7 ps too large at FF, which turned most of the input ports'
margin buffers into "needed by neither". Routed databases were not affected: their sessions read the SPEF before
the constraints.

Changes
-------

* fd1751f: ``scripts/timing_session.tcl`` estimates an unrouted database's wires before it reads the
  constraints, as well as after. ``scripts/hold_classes.tcl`` no longer reads OpenROAD's RSZ-0032 line as a total
  (run 14's tree stage printed "Inserted 1 hold buffers" after a repair that left 2,660). ``flow/clock_report.tcl``
  calls ``report_clock_skew`` without ``-clocks``, with which this OpenROAD failed (``can't read "clks"``) in run 14R's
  tree stage; that report prints only, so no layout changes.
* ef61a57: ``flow/clock_tree_repair.tcl`` estimates the wires before it reads the constraints, and reads them
  again after the clock gates are hung and registers are moved off trunk nets, so that repair counts the port
  budgets from a register at the mean of the finished tree. This changes the layout. It was taken back in
  e27ffec after the trial's sign-off (below).

Hold buffers after the tree, by need
------------------------------------

``scripts/hold_classes.tcl`` at fd1751f (placement parasitics, one corner a session, 2 threads, outside any
run), with every hold buffer bypassed: on run 14R's tree database, and on the trial's
(``reports/run14_hold_classes.txt``, ``reports/run15_hold_classes.txt``).

.. list-table:: Hold buffers after the tree
   :header-rows: 1

   * - Need
     - Run 14, as its record gave it
     - Run 14, read again at fd1751f
     - Run 15 (trial, ef61a57)
   * - Needed at FF or at both corners
     - 927
     - 1,253
     - 1,255
   * - Margin only (0 to 10 ps bypassed)
     - 1,172
     - 1,378
     - 1,463
   * - Neither (10 ps or more at both corners bypassed)
     - 561
     - 29 (20 within 2 ps of the margin)
     - 109 (87 within 2 ps of the margin)
   * - All
     - 2,660
     - 2,660
     - 2,827

No buffer is needed at SS alone in either. With the budgets at the mean, the tree's hold repair found 5,169
endpoints under its margin in place of 4,303, and setup repair 149 in place of 181. The buffers needed by neither
are now mostly endpoints that repair brought to about 10 ps and that read slightly over it after the stage's
detailed placement and in the single-corner sessions of the classification; 22 of the trial's 109 stand 2 to
9 ps over, and why is not known. The 10 ps margin of the tree is unchanged, and still accounts for about half of
the buffers.

Global route
------------

The trial's global route ran at 4 threads (run 14R's at 8).

.. list-table:: Global route, run 14R and the trial
   :header-rows: 1

   * - Figure
     - Run 14R (as run 14)
     - Run 15 (trial)
   * - Overflow, usage, wire
     - 0, 26.29%, 528,985 um
     - 0, 26.27%, 528,408 um
   * - Slew violations, and buffers inserted for them
     - 39, 67 in 36 nets
     - 32, 57 in 30 nets
   * - Setup before and after repair
     - -45.5 ps, +3.3 ps with 9 endpoints short of the 20 ps margin
     - -34.2 ps, +20.6 ps with none short
   * - Hold endpoints under the margin, and buffers inserted
     - 561, 447
     - 303, 268
   * - Hold buffers at the tree and at global route together
     - 3,107
     - 3,095

Detailed route and the routed-layout stage
------------------------------------------

The trial routed at 7 threads (run 14R at 8), so its router need not take the same steps as a run at the flow's
8 threads would.

.. list-table:: Routed layout, run 14R and the trial
   :header-rows: 1

   * - Figure
     - Run 14R (as run 14)
     - Run 15 (trial)
   * - Router markers after each pass
     - 20,349, 2,796, ..., 13, 0 after the eighth
     - 19,831, 2,920, ..., 5, 0
   * - Setup at SS on the routed wires, before and after the stage
     - -13.6 ps, +12.5 ps
     - +6.0 ps, +11.0 ps
   * - Hold at FF on the routed wires, before and after the stage
     - +5.7 ps, +5.7 ps
     - +6.5 ps, +6.5 ps
   * - Cells that changed flavor, in all; for setup; for hold; lane data cells in lanes 0 to 3
     - 67; 10; 0; 29, 6, 21, 0
     - 56; 0; 0; 27, 6, 20, 0
   * - Lanes' worst window slack as the stage's balancing printed it, lanes 0 to 3
     - 6.1, 6.0, 5.2, 9.7 ps
     - 6.0, 6.0, 4.9, 9.8 ps
   * - Lanes after the stage, least of setup and hold at SS and FF, lanes 0 to 3
     - 6.1, 6.0, 8.2, 9.7 ps
     - 6.0, 6.0, 8.2, 9.8 ps

Sign-off of the trial
---------------------

``make signoff`` in the trial's worktree (sign-off run 7, at 8 threads, from 14:24 UTC; its ``--record`` row stayed in
that worktree) gave::

    FAIL  routing      5 of 6 items passed, 1591 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_199_core_clk and net7886 at 36.567 92.277 um
    SIGNOFF FAIL shiraz_wdb (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +6.4 ps and hold +6.0 ps (run 14: +6.5 and +5.7), power 89.56 mW, DRC and LVS
passed. The router had ended its eighth pass with no marker, and the routed-layout stage changes flavors only,
which keeps every wire, so the marker is one that sign-off's own check of the routes finds and the router's does
not; it was not looked into further here.

The project's own checks passed on the trial's layout (core_clk insertion 251.0 ps at SS and 176.7 ps at FF, skew
30.0 and 26.9 ps, port registers within 16.8 and 13.0 ps of their mean, every lane at least 6.0 ps inside its
window, 54.2% of the L, SLVT 26.3%)::

    OWN CHECKS PASS: reset-xcheck scan-flush clock-report lane-skew utilization

Since the change failed its trial, it was taken back (e27ffec), and the flow stays at the files that run 14R
signed off again. Carrying it needs a closing run of its own, at the flow's 8 threads, and a scripted repair of any
such marker if one comes back.

Run 14R
-------

The worktree of commit 00666e9 carried run 14's flow files (fa38806's; the commits between change only records,
documents and ``RELEASE``). Its ``make signoff`` reached the sign-off step at 13:17 UTC, where it was stopped, and
the sign-off was run as a release run instead: ``signoff run signoff/shiraz_wdb.toml --release -j 8``, which holds
the figures to the record that sign-off run 5 wrote in ``runs/signoff.csv`` (``--release`` and ``--record`` do not
go together: "CI and releases compare figures with the record; write it in a run of your own"). From 13:22 to
14:12 UTC (sign-off run 6, ``reports/run14R_release.txt``)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS shiraz_wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its router took the same steps as run 14's (20,349, 2,796, ..., 0 markers after the eighth pass), and the
routed-layout stage printed run 14's slacks and flavor changes line for line, so release 1.1, which is run 14's
layout, now has a release run behind it.

``make own-checks`` on run 14R's layout after the release run gave run 14's figures again (core_clk insertion
251.9 ps at SS and 178.1 ps at FF, skew 31.3 and 28.4 ps, port registers within 17.7 and 13.8 ps of their mean,
every lane at least 6.0 ps inside its window, 54.2% of the L, SLVT 26.3%)::

    OWN CHECKS PASS: reset-xcheck scan-flush clock-report lane-skew utilization
