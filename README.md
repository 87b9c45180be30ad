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

The block is **signed off** at run 14: one `make signoff` from a clean checkout of commit fa38806 (a worktree that
stayed at that commit) and an empty build folder, at 8 threads, from 05:18 to 09:16 UTC on 2026-12-21. Its sign-off
run (sign-off run 5) gave

    SIGNOFF PASS shiraz_wdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in both modes (`func`, `shift`) at SS, TT and FF, with an empty pending list. The project's own checks passed on the
same layout (`OWN CHECKS PASS: reset-xcheck scan-flush clock-report lane-skew utilization`), and so did the
hand-off views' check (`HANDOFF CHECK PASS`, the Liberty model within 26.7 ps of the routed block).
`runs/14_clock_gate_feeders.rst` has the run, and the figures below are all its own. RTL freeze stands at commit
eff4f8e.

Release 1.1 is run 14's layout. Its views (`shiraz_wdb_1_1` GDS, netlist and SPEF, abstract, Liberty at SS, TT and
FF, SDC of each mode, lane table) were written by `make handoff` at commit ecd7628 from run 14's routed database,
and read back with `HANDOFF CHECK PASS`. That GDS was merged again from the same database and differs from the one
that sign-off run 5 read only in its record dates. `doc/integration.rst` describes this release. Release 1.0 (run
10, commit df71af7) was not signed off and is replaced.

Run 14's layout was built again on 2026-12-21 from a clean worktree of commit 00666e9, whose flow files are
fa38806's, with an empty build folder at 8 threads (run 14R: the flow from 10:08 to 13:17 UTC). Its placement has
run 14's digest, and the routed-layout stage printed run 14's slacks. The release run on it, `signoff run
--release` (sign-off run 6, 13:22 to 14:12 UTC), which holds the figures to run 14's record in `runs/signoff.csv`,
gave

    SIGNOFF PASS shiraz_wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with `record` 22 of 22 (`runs/reports/run14R_release.txt`).

Since run 14 the flow files differ only in `flow/clock_report.tcl`, a printed report (commit fd1751f, which also
mends the project's own timing sessions on unrouted databases). Commit ef61a57 made the tree stage read the port
budgets on estimated wires, and was taken back in e27ffec: its trial from run 14's placement (run 15, not a clean
run) met setup (+6.4 ps) and hold (+6.0 ps) but gave `SIGNOFF FAIL` on one M3 corner-spacing marker in
sign-off's routing check (`runs/15_port_budget_reference.rst`). It waits for a closing run of its own.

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
(`.ci/run`) was rehearsed on a clean clone of commit ef61a57 with an empty `HOME` and the locked limits beside it
(14:33 to 15:10 UTC on 2026-12-21, 37 minutes, with other runs on the machine), and passed: `lock` compared the
limits, the placement had run 14's digest, `check-floorplan` passed 77 of 77 items and `signoff run --early` passed.
The commits after it change the tree stage's file back, which CI does not reach, and records and documents.

## Open items

`signoff/pending` is empty, and every own check passes on run 14. What no check fails but is still weak:

- The one surviving mutant (29 of 30 caught) drives a data SRAM's `ren_in` pin high. By the reasoning in sign-off
  run 1's record it is equivalent, since the pin is sampled only on an edge of its gated read clock, when the design
  drives it high too; sign-off did not prove it.
- Hold buffers after the tree: run 14's 2,660 are 1,253 needed at FF (4 of them at both corners, none at SS alone),
  1,378 that serve only the flow's 10 ps margin, and 29 needed by neither, 20 of them within 2 ps of the margin
  (`scripts/hold_classes.tcl` at fd1751f on run 14's tree database, built again). The 561 "needed by neither" in
  run 14's record were the classification's own error: its sessions read the port budgets before estimating the
  wires (`runs/15_port_budget_reference.rst`). The 10 ps margin of the tree still takes about half the buffers, and
  was not lowered.
- The tree stage reads the port budgets before it estimates the wires of the moved root buffers, so its repair
  counts them from a register 3.9 ps after the mean (run 14's placement): input-port hold reads 3.9 ps too good
  there and setup 3.9 ps too bad, and global-route repair takes up the hold that it leaves (447 hold buffers
  there in run 14, 268 in the trial with the fix). The fix (ef61a57) was taken back after its trial failed
  sign-off on one routing marker (run 15), and needs a closing run of its own.
- Sign-off's routing check can find a marker that the router's own check does not: run 15's trial had one M3
  corner-spacing marker after the router ended with none. The flow has no stage that repairs such a marker.
- Margins are thin but positive: setup +6.5 ps at SS on a lane output, hold +5.7 ps at FF, and the lanes 6.0 ps
  inside their windows. Flat timing at a top can read hold inside a block a few ps worse than the block alone.
- The routed-layout repair stage changes flavors only. It cannot fix a miss that needs a new size or a buffer.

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
| `make signoff` | the flow to GDS, the whole `signoff` run with `--record`, the project's own checks and the hand-off views |
| `make handoff` | the release views in `build/handoff` (GDS, netlist and SPEF named for the release, abstract LEF, Liberty at SS, TT and FF, SDC of each mode, lane table), each read back by `flow/handoff_check.tcl` |
| `make ir-sources` | writes the IR feed points of the floorplan into `signoff/shiraz_wdb.sources.toml` |
| `bash .ci/run` | what CI runs on every landing |
