# Shiraz-WDB

Shiraz-WDB is the write-data buffer of one HBM3 channel, built in ASAP7 for 1.2 GHz. Four clients merge
byte-masked beats into 64-byte lines held in ten two-port SRAMs, the channel's scheduler completes partial sectors
through a fill port, and each released line is streamed to the PHY over four source-synchronous write lanes at
32 bytes per cycle. The block is one flat level, `shiraz_wdb`, on an L-shaped die whose southeast notch is left to
the scheduler.

![Routed layout of run 14](doc/images/shiraz_wdb_routed_run14.png)

*Routed layout of run 14: client FIFOs along the north edge (green), pseudo-channel 1 in the west (orange) and
pseudo-channel 0 in the east (blue) above their lanes, fill buffer at the notch (cyan), AHB registers at the west
edge (yellow), pins in red. The southeast notch is left for the scheduler.*

## Status

Release 1.1 is **signed off** at run 14. Release 1.2, ECO 1 (ERROR_CAUSE write-one-to-clear) on release 1.1's
routed database, is **not signed off**: its layout fails sign-off's routing check, and no `make signoff` run with
the ECO has been made (section *ECO 1 and release 1.2* below).

Run 14 was one `make signoff` from a clean checkout of commit fa38806 (a worktree that stayed at that commit) and
an empty build folder, at 8 threads, from 05:18 to 09:16 UTC on 2026-12-21. Its sign-off run (sign-off run 5) gave

    SIGNOFF PASS shiraz_wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in both modes (`func`, `shift`) at SS, TT and FF, with an empty pending list. The project's own checks passed on the
same layout (`OWN CHECKS PASS: reset-xcheck scan-flush clock-report lane-skew utilization`), and so did the
hand-off views' check (`HANDOFF CHECK PASS`). `runs/14_clock_gate_feeders.rst` has the run, and the figures below
are all its own. RTL freeze stands at commit eff4f8e.

Release 1.1 is run 14's layout. Its views (`shiraz_wdb_1_1` GDS, netlist and SPEF, abstract, Liberty at SS, TT and
FF, SDC of each mode, lane table) were written by `make handoff` at commit ecd7628 from run 14's routed database.
`make handoff RELEASE=1_1` writes them again, now with the Liberty models described below. Release 1.0 (run 10,
commit df71af7) was not signed off and is replaced.

Run 14's layout was built again twice on 2026-12-21, each time from a clean checkout with an empty build folder at
8 threads: run 14R from commit 00666e9 (the flow from 10:08 to 13:17 UTC, then `signoff run --release`, sign-off
run 6: `SIGNOFF PASS shiraz_wdb: 29 passed`, `record` 22 of 22, `runs/reports/run14R_release.txt`), and once more
from commit 3dc8ceb (`make final ir-sources`, 18:44 to 22:27 UTC). All three have the same placement digest, and
the last two the same routed DEF (SHA-1 b1059417), so the release 1.1 stages of this repository still build run
14's layout. The flow files of release 1.1 are unchanged since 3dc8ceb.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput at the lanes | 32 bytes per cycle | 32.000 | sign-off run 5 (`bench`) |
| Release request to first lane data | at most 7 cycles | 7 on every release | sign-off run 5 (`bench`) |
| core_clk setup at SS, 5% OCV, routed | no negative slack | met, worst +6.5 ps (lane 0 output); registers +12.5 ps (`slack` 36 of 36) | sign-off run 5 |
| Hold at SS and FF, routed, both modes | no negative slack | met, worst +5.7 ps at FF | sign-off run 5 |
| Lane data against its `wdclk` | within ±40 ps at SS and FF, 5 ps inside | every lane at least 6.0 ps inside at SS and FF | `lane_skew`, run 14 |
| core_clk insertion delay | at most 350 ps | 251.9 ps at SS, 178.1 ps at FF | `clock_report`, run 14 |
| core_clk skew, SRAM clock pins included | at most 80 ps | 31.3 ps at SS, 28.4 ps at FF | `clock_report`, run 14 |
| Port registers around their mean | within 30 ps | 17.7 ps at SS, 13.8 ps at FF | `clock_report`, run 14 |
| Clock-pin slew at TT | at most 60 ps | 28.1 ps | sign-off run 5 |
| Slew | at most 0.32 ns | 0 pins over, worst 0.294 ns at SS | sign-off run 5 |
| Routing, DRC and LVS | no marker, short or missing shape | 0 router markers, 0 shorts, 0 opens; DRC and LVS pass beyond the rules that stock blocks break | run 14, sign-off run 5 |
| Outline | 224.64 × 112.32 µm box, held at RTL freeze | 25,231.6 µm² | sign-off run 5 |
| Utilization over the L's core | 48% at the start | 54.2% routed | `utilization`, run 14 |
| SLVT share | at most 35% of cells | 26.3% | `utilization`, run 14 |
| Static IR drop, per rail | at most 2% | 1.72% on VDD, 1.45% on VSS (estimate: SRAM models) | sign-off run 5 |
| Power in the sustained workload | (no limit) | 89.6 mW at TT (estimate: SRAM models) | sign-off run 5 |
| Cells | about 50,000 (estimate) | 54,290 synthesized; sign-off counts 49,575, buffers and ties aside | sign-off run 5 |

Timing and power figures that involve the SRAMs rest on their typical-only abstract views and are estimates. The IR
figure feeds each supply where the top's M8 is assumed to cross the M7 straps, every 10.8 µm for each net
(`flow/ir_sources.tcl`). Sign-off's DRC deck ran on 56 of the die's 276 windows, which it draws itself; the rest
were not checked in this run. LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device, since
the kit has no LVS deck. Flat timing across a hierarchy does not apply, because the block is one flat level. CI
(`.ci/run`), which now also lints the ECO's patched copy and runs `signoff run signoff/shiraz_wdb_eco1.toml --only
lock,design,bench` on it, was rehearsed on a clean clone of commit e763ad3 with an empty `HOME` and the locked limits
beside it (23:29 to 00:03 UTC on 2026-12-21/22, 33 minutes, with other runs on the machine), and passed: `lock`
compared the limits, the ECO's bench passed 16 of 16 items, the placement had run 14's digest, `check-floorplan`
passed 77 of 77 items and `signoff run --early` passed. The commits after it change records and documents only.

## ECO 1 and release 1.2

ECO 1 makes the four ERROR_CAUSE bits write-one-to-clear (*Shiraz-WDB interface*, section *Registers*). The
released RTL, testbench and flow stay as they are, so `make final` still builds release 1.1. The ECO's RTL and
testbench changes are `eco/rtl.patch` and `eco/tb.patch`, which `make eco-src` applies to a copy in
`build/eco/src`, and `eco/eco1.tcl` applies the change to release 1.1's routed database (`make eco`), with its own
sign-off configuration `signoff/shiraz_wdb_eco1.toml` (the same locked limits, a `[frozen]` table and goals).

What stands, from trial D of run 16 (`runs/16_eco1_routing.rst`), which is not a `make signoff` run:

- The patched testbench passes its 12 runs on the patched RTL (`make eco-bench`, 3.7 s of runs), with coverage of
  386 of 386 lines and 160 of 160 branches and mutants 29 of 30 (20 of 20 in control logic). Each new check was
  seen to fail on a deliberately wrong RTL.
- The ECO adds 43 cells (12 scan flops, 31 gates, no hold buffer) and moves no start cell.
- Sign-off run 8 on that layout, `signoff run signoff/shiraz_wdb_eco1.toml -j 8` (22:48 to 23:27 UTC on
  2026-12-21, `runs/reports/eco1_trialD_signoff.txt`), gave

      SIGNOFF FAIL shiraz_wdb_eco1 (not signed off): 27 passed; failed: routing, drc, record

  Routing has 6 corner-spacing markers and DRC 4 corner-to-corner markers, at the places where the ECO's last
  routing round rerouted nets, and `runs/signoff.csv` has no row for the ECO yet (it needs a run with
  `--record`). All three stand in `signoff/pending`. Every other check passed, among them `equiv` (the ECO's
  netlist against the patched RTL resynthesised), `crossings` (the new qualified crossing), `frozen` (ports,
  pins, pin order and outline kept, no start cell moved), `goals` (43 cells added of at most 80, 0 moved, 103
  nets rerouted of at most 602), `slack` (setup +6.5 ps at SS, hold +5.1 ps at FF), `gatesim`, `coverage` and
  `mutants`.
- The project's own checks pass on the ECO's layout: `OWN CHECKS PASS: reset-xcheck scan-flush clock-report
  lane-skew utilization`, with insertion 251.9 ps at SS and 178.2 ps at FF, skew 31.3 and 28.4 ps, port registers
  within 17.7 and 13.8 ps, every lane at least 6.0 ps inside its window, 54.2% of the L and SLVT 26.3%. The scan
  flush shifted all nine chains at their new lengths (chains 0 to 4 of 1,312 flops, 5 to 7 of 1,311, chain 8 of
  149), and `scripts/scan_chains.tcl` now fails when the `core_clk` chains differ by more than one flop.
- Release 1.2's views were written from trial D's layout by `flow/handoff.tcl` and read back by
  `flow/handoff_check.tcl` (the steps of `make handoff`, run by hand at commit e763ad3's scripts):
  `HANDOFF CHECK PASS: shiraz_wdb_1_2, ...`, with every compared arc of the SS and FF models within 1.0 ps of the
  routed block or pessimistic (`runs/reports/eco1_trialD_model_check.txt`). They are not a release.

The hand-off Liberty models now carry the block's OCV in their setup and hold checks and an early copy of each
clock-to-output arc, and `flow/handoff_check.tcl` fails on any arc more than 5 ps optimistic at SS or FF. On
release 1.1's layout every compared arc is within 1.0 ps, where release 1.1's shipped models fail the check on 38
arcs (worst 154.4 ps, `fill_ready` early clock to output). *Shiraz-WDB integration notes*, section *Timing model
accuracy*, tells the top how to derate them.

## Open items

`signoff/pending` lists the ECO's three failing items above. Release 1.1 has none, and every own check passes on
run 14. Open, and weak where no check fails:

- ECO 1's routing (run 16). The changed nets are routed in a scratch session with their neighbours held as fixed
  shapes, and that router does not judge corner spacing against them. The rounds that add each net a new marker
  names did not converge in three (20, 19, then 16 markers by the router's checker, 6 in sign-off's routing
  check). A routing that judges every rule against the neighbours is the next step.
- No `make signoff` run with the ECO has been made, so release 1.2 is not declared, and its hand-off views have
  only been written from trial D's layout by hand (run 16). The make targets that chain the ECO, its synthesis,
  both sign-off runs, the own checks and the hand-off (`make eco`, `make signoff`) have not yet run end to end:
  trial D ran each step by hand.
- Set-wins of a cause event against a clear in the same cycle cannot be seen at the pins: without metastability
  the clear lands inside the window in which either outcome is allowed, so an RTL in which the clear wins passes
  the patched testbench. Only an internal check could hold it. The testbench's slowest clear read clear 20 ns
  after its write, against the 30 ns bound of the interface.
- The ECO's `hclk` cells are placed at the mean of everything they join, which draws them along the west edge
  from 22 to 70 µm up, below the AHB registers (`doc/images/shiraz_wdb_eco1_west.png`, ECO cells in black). The
  `hclk` paths have over 1.5 ns of slack.
- The hand-off models' early clock-to-output copies carry `sdf_cond : "early"` so that OpenSTA keeps both arcs.
  How other timers read such an arc was not checked.
- The one surviving mutant (29 of 30 caught, on release 1.1's RTL and on the patched one) drives a data SRAM's
  `ren_in` pin high. By the reasoning in sign-off run 1's record it is equivalent, since the pin is sampled only on
  an edge of its gated read clock, when the design drives it high too; sign-off did not prove it.
- Hold buffers after the tree: run 14's 2,660 are 1,253 needed at FF (4 of them at both corners, none at SS alone),
  1,378 that serve only the flow's 10 ps margin, and 29 needed by neither, 20 of them within 2 ps of the margin
  (`scripts/hold_classes.tcl` at fd1751f on run 14's tree database, built again). The 10 ps margin of the tree
  still takes about half the buffers, and was not lowered.
- The tree stage reads the port budgets before it estimates the wires of the moved root buffers, so its repair
  counts them from a register 3.9 ps after the mean (run 14's placement). The fix (ef61a57) was taken back after
  its trial failed sign-off on one routing marker (run 15), and needs a closing run of its own.
- Margins are thin but positive: setup +6.5 ps at SS on a lane output, hold +5.7 ps at FF (+5.1 ps with the ECO),
  and the lanes 6.0 ps inside their windows. Flat timing at a top can read hold inside a block a few ps worse
  than the block alone.
- The routed-layout repair stage of the flow changes flavors only. It cannot fix a miss that needs a new size or a
  buffer.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench and SystemVerilog reference model |
| `model/` | Murphi models of the slot protocol and of the commit and release pipelines |
| `constraints/` | SDC for the functional and scan shift modes, and the flow's variant |
| `flow/` | OpenROAD-flow-scripts settings and the project's hook scripts |
| `scripts/` | the project's own checks (floorplan, reset, scan, clocks, lanes, utilization) and the hold-buffer report |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of flow runs and a record of each that decided something |
| `eco/` | ECO 1: the RTL and testbench patches, the scripts that apply it to the routed database, and its make targets |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`, default `/opt/orfs/flow`), the ASAP7 platform inside it,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and for `make model` the Debian package rumur.

## Use

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs all 12 runs |
| `make lint` | Verilator lint of the RTL |
| `make model` | model checks of the slot protocol (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow up to detailed placement in `build/flow` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make signoff-ci` | `signoff run signoff/shiraz_wdb.toml --only lock,design,bench,coverage,mutants` |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make cts`, `make route`, `make final` | the clock tree, routing and GDS in `build/flow` |
| `make own-checks` | the project's own checks: reset, scan flush, clocks, lanes, utilization |
| `make eco-src`, `make eco-lint`, `make eco-bench` | the patched copy of the RTL and testbench in `build/eco/src`, its lint and its 12 runs |
| `make eco-synth` | synthesis of the patched RTL with the flow's settings (flow variant `eco1`) |
| `make eco` | ECO 1 on release 1.1's routed database, with the final report, GDS and the ECO's own timing report |
| `make eco-image` | pictures of the ECO's layout, with its cells in black |
| `make signoff` | release 1.1 to GDS, the ECO, `signoff` on both configurations side by side (the ECO's with `--record`), the own checks on the ECO's layout and the hand-off views of release 1.2 |
| `make handoff` | the release views in `build/handoff` (GDS, netlist and SPEF named for the release, abstract LEF, Liberty at SS, TT and FF, SDC of each mode, lane table), each read back by `flow/handoff_check.tcl`; release 1.2 by default, `RELEASE=1_1` for release 1.1 |
| `make ir-sources` | writes the IR feed points of the floorplan into `signoff/shiraz_wdb.sources.toml` |
| `bash .ci/run` | what CI runs on every landing |
