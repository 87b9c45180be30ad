# Shiraz-WDB

Shiraz-WDB is the write-data buffer of one HBM3 channel, built in ASAP7 for 1.2 GHz. Four clients merge
byte-masked beats into 64-byte lines held in ten two-port SRAMs, the channel's scheduler completes partial sectors
through a fill port, and each released line is streamed to the PHY over four source-synchronous write lanes at
32 bytes per cycle. The block is one flat level, `shiraz_wdb`, on an L-shaped die whose southeast notch is left to
the scheduler.

![Routed layout of run 12](doc/images/shiraz_wdb_routed_run12.png)

*Routed layout of run 12: client FIFOs along the north edge (green), pseudo-channel 1 in the west (orange) and
pseudo-channel 0 in the east (blue) above their lanes, fill buffer at the notch (cyan), AHB registers at the west
edge (yellow), pins in red. The southeast notch is left for the scheduler.*

## Status

The block is **not signed off**. The newest layout is that of run 12: one `make signoff` from a clean checkout of
commit 7f5a46e (a worktree that stayed at that commit) and an empty build folder, at 8 threads. Its sign-off run
(sign-off run 4) gave

    SIGNOFF FAIL shiraz_wdb (not signed off): 26 passed; failed: routing; open: electrical

Every check passed except two. Electrical is open on its pending row: slew is over 0.32 ns on 3 pins at SS and TT
and 4 at FF (64 to 67 in run 10). Routing passed all of its own items (0 router markers, 0 shorts, 0 opens) and
failed only because the commit of the run still carried the pending row of run 10's M7 markers, under which
nothing fails any more; that row is removed in this commit. Of the project's own checks on the same layout, the
clock report misses by 0.3 ps: the port registers lie within 30.3 ps of their mean at SS, against 30 allowed. The
other four pass. `runs/12_fanout_spacing.rst` has the run.

Release 1.0, declared at commit df71af7 from run 10's layout (the inputs of commit e072f74, sign-off run 3), is
still the standing release, and `doc/integration.rst` describes that layout. Run 12 is not released: it fixes
run 10's router markers and most of its slew misses, but misses the port-register spread by 0.3 ps, and its
lane 3 is only 3.5 ps inside its window. RTL freeze stands at commit eff4f8e.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput at the lanes | 32 bytes per cycle | 32.000 | sign-off run 4 (`bench`) |
| Release request to first lane data | at most 7 cycles | 7 on every release | sign-off run 4 (`bench`) |
| core_clk setup at SS, 5% OCV, routed | no negative slack | met, worst +5.5 ps (`slack` 36 of 36) | sign-off run 4 |
| Hold at SS and FF, routed, both modes | no negative slack | met, worst +2.6 ps at FF | sign-off run 4 |
| Lane data against its `wdclk` | within ±40 ps at SS and FF, 5 ps inside | every lane inside at SS and FF; lane 3 only 3.5 ps inside (hold side, SS), the others at least 6.0 ps | `lane_skew`, run 12 |
| core_clk insertion delay | at most 350 ps | 273.1 ps at SS, 196.1 ps at FF | `clock_report`, run 12 |
| core_clk skew, SRAM clock pins included | at most 80 ps | 49.3 ps at SS, 44.5 ps at FF | `clock_report`, run 12 |
| Port registers around their mean | within 30 ps | **30.3 ps at SS (miss)**, 27.3 ps at FF | `clock_report`, run 12 |
| Clock-pin slew at TT | at most 60 ps | 27.0 ps | sign-off run 4 |
| Slew | at most 0.32 ns | **3 pins over at SS and TT, 4 at FF, worst 0.336 ns at FF (open)** | sign-off run 4 |
| Routing, DRC and LVS | no marker, short or missing shape | 0 router markers, 0 shorts; DRC and LVS pass beyond the rules that stock blocks break | run 12, sign-off run 4 |
| Outline | 224.64 × 112.32 µm box, held at RTL freeze | 25,231.6 µm² | sign-off run 4 |
| Utilization over the L's core | 48% at the start | 54.1% routed | `utilization`, run 12 |
| SLVT share | at most 35% of cells | 26.5% | `utilization`, run 12 |
| Static IR drop, per rail | at most 2% | 1.72% on VDD, 1.45% on VSS (estimate: SRAM models) | sign-off run 4 |
| Power in the sustained workload | (no limit) | 89.4 mW at TT (estimate: SRAM models) | sign-off run 4 |
| Cells | about 50,000 (estimate) | 54,290 synthesized; sign-off counts 49,575, buffers and ties aside | sign-off run 4 |

Timing and power figures that involve the SRAMs rest on their typical-only abstract views and are estimates. The
IR figure feeds each supply where the top's M8 is assumed to cross the M7 straps, every 10.8 µm for each net
(`flow/ir_sources.tcl`). Flat timing across a hierarchy does not apply, because the block is one flat level. CI
(`.ci/run`) was rehearsed on clean clones with an empty `HOME`: of commit 7f5a46e, passed in 37 minutes, and of
commit b8e49ab, which carries the flow changes since run 12, passed in 23 minutes.

## Open items

Each row of `signoff/pending`, and each miss of the project's own checks, with its figure in run 12 and its cause.

| Item | Figure | Cause |
|---|---|---|
| Slew, both modes (pending) | 3 pins over 0.32 ns at SS and TT, 4 at FF; worst 0.3255 ns at SS and 0.3363 ns at FF at `u_channel1/u_steer/place5827/A` | The far ends of `u_channel1/u_steer/net5830`: a BUFx10 in SL drives 60 sinks over 53 µm. Repair after global routing estimated its slew inside 0.272 ns (the limit less 15%); routed slews came out 20 to 25% over that estimate in runs 10 and 12. |
| Port registers around their mean (own check) | 30.3 ps at SS (30 allowed); sign-off's own port-skew item passes at 29.2 ps against its 41.65 ps | One flop, `u_channel1/u_commit/data_write_data[127]`, sets it (the next latest is at +23.9 ps). Its clock comes through `clkbuf_4_1_0_core_clk`, which drives 12 pins over 39 µm at 70 ps of slew, where the other fourth-level buffers drive 4 to 8: `flow/clock_gates.tcl` hangs all eight clock gates of `u_channel1`'s data SRAMs on that net, one level above the leaf, which brings the SRAM clocks within 4 ps of the median. The choice weighs each gate's own arrival, not what the gates' load does to the registers below that net. No fix has been tried. |
| Lane window margin (closure plan) | lane 3 3.5 ps inside at SS on the hold side, 5 ps asked | The routed-layout stage balanced lane 3 for all 40 of its steps and stopped at the limit. |

Other weaknesses that no check fails:

- Hold at FF has 2.6 ps to spare at sign-off; flat timing at a top can read hold inside a block a few ps worse than
  the block alone.
- About 1,700 of the 2,806 hold buffers placed after the tree serve only the flow's 10 ps margin, and the
  input-port and scan classes keep their cause (`runs/12_fanout_spacing.rst`).
- The routed-layout repair stage changes flavors only. It cannot fix a miss that needs a new size or a buffer.

Changes since run 12, not yet on a routed layout: a slew margin of 25% for the flow's repairs, and up to 120
balancing steps for each lane in the routed-layout stage (commit 841d72e). Run 13 took them through global
routing: repair there split the net of run 12's slew misses, setup recovered to +20.1 ps, with no overflow, and
the placed database passed `check-floorplan` and `signoff run --early` (`runs/13_slew_margin_grt.rst`). The
figures above are all run 12's.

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
