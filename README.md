# Shiraz-WDB

Shiraz-WDB is the write-data buffer of one HBM3 channel, built in ASAP7 for 1.2 GHz. Four clients merge
byte-masked beats into 64-byte lines held in ten two-port SRAMs, the channel's scheduler completes partial sectors
through a fill port, and each released line is streamed to the PHY over four source-synchronous write lanes at
32 bytes per cycle. The block is one flat level, `shiraz_wdb`, on an L-shaped die whose southeast notch is left to
the scheduler.

![Routed layout of run 10](doc/images/shiraz_wdb_routed_run10.png)

*Routed layout of run 10: client FIFOs along the north edge (green), pseudo-channel 1 in the west (orange) and
pseudo-channel 0 in the east (blue) above their lanes, fill buffer at the notch (cyan), AHB registers at the west
edge (yellow), pins in red. The southeast notch is left for the scheduler.*

## Release 1.0

Release 1.0 is declared at the commit that carries this README. It is **not signed off**: sign-off run 3 gave
SIGNOFF FAIL on the routed layout of run 10, with 23 groups passed, two misses open (slew and 11 router markers)
and three groups failed only on rows of `signoff/pending` that nothing fails under any more. Run 10 is the
`make signoff` of this release: it started from an empty build folder, its checkout moved forward while it ran,
always ahead of the stage that read a changed file, and it was started four times on the same build folder,
because its routed-layout stage first left nets open and then dropped the router's patch wires
(`runs/10_routed_repair.rst` says what each start did). Every stage's inputs are those of commit e072f74, and the
release commit differs from it in documents, `signoff/pending` and `runs/signoff.csv` only. `make handoff` built
and read back every view from that database. RTL freeze stands at commit eff4f8e.

Every timing target of the specification is met at sign-off in both modes and all three corners: setup (+6.3 ps
at worst), hold (+0.3 ps), the lane windows, and port skew, and the project's own checks pass on the same layout.
What stays open is slew on 64 to 67 pins a little over its limit, and 11 router markers at `fill_data` pins near
the ends of M7 supply straps.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput at the lanes | 32 bytes per cycle | 32.000 | sign-off run 3 (`bench`) |
| Release request to first lane data | at most 7 cycles | 7 on every release | sign-off run 3 (`bench`) |
| core_clk setup at SS, 5% OCV, routed | no negative slack | met (`slack` 36 of 36) | sign-off run 3 |
| Hold at SS and FF, routed, both modes | no negative slack | met | sign-off run 3 |
| Lane data against its `wdclk` | within ±40 ps at SS and FF, 5 ps inside | every lane inside at SS and FF; least margin 6.0 ps (lane 0, hold side, SS) | `lane_skew`, run 10 |
| core_clk insertion delay | at most 350 ps | 270.3 ps at SS, 191.6 ps at FF | `clock_report`, run 10 |
| core_clk skew, SRAM clock pins included | at most 80 ps | 55.1 ps at SS, 47.1 ps at FF | `clock_report`, run 10 |
| Port registers around their mean | within 30 ps | 29.5 ps at SS, 24.7 ps at FF | `clock_report`, run 10 |
| Clock-pin slew at TT | at most 60 ps | met (76.9 ps on lane 1 in sign-off run 2) | sign-off run 3 |
| Slew | at most 0.32 ns | 64 pins over at SS and TT, 67 at FF, worst 0.356 ns at FF | sign-off run 3 |
| Routing, DRC and LVS | no marker, short or missing shape | 11 router markers, M7 spacing at 8 `fill_data` pins; DRC and LVS pass beyond the rules that stock blocks break | run 10, sign-off run 3 |
| Outline | 224.64 × 112.32 µm box, held at RTL freeze | 25,231.6 µm² | sign-off run 3 |
| Utilization over the L's core | 48% at the start | 54.0% routed | run 10 |
| SLVT share | at most 35% of cells | 26.6% | `utilization`, run 10 |
| Static IR drop, per rail | at most 2% | 1.72% on VDD, 1.44% on VSS (estimate: SRAM models) | sign-off run 3 |
| Power in the sustained workload | (no limit) | 89.5 mW at TT (estimate: SRAM models) | sign-off run 3 |
| Cells | about 50,000 (estimate) | 54,290 synthesized, 58,508 logic cells routed | run 10 |

Timing and power figures that involve the SRAMs rest on their typical-only abstract views and are estimates. The
IR figure feeds each supply where the top's M8 is assumed to cross the M7 straps, every 10.8 µm for each net
(`flow/ir_sources.tcl`). Flat timing across a hierarchy does not apply, because the block is one flat level. The
lane table, the integration notes and the hand-off views are in `doc/integration.rst` and `build/handoff`.
CI (`.ci/run`) was rehearsed on a clean clone of commit cd7e151 with an empty `HOME` and passed in 35 minutes.

## Open items

Each row is a line of `signoff/pending`, with its figure in sign-off run 3 and its cause.

| Item | Figure | Cause |
|---|---|---|
| Slew, both modes | 64 pins over 0.32 ns at SS and TT, 67 at FF; worst 0.340 ns at SS and 0.356 ns at FF at `u_channel1/u_steer/_5827_/A` | Repair after global routing saw 13 slew misses on estimated wires. On the routed layout only a flavor swap is made, since a larger driver or a buffer needs a new detailed route of the whole block. |
| Routing rules, M7 | 11 metal-spacing markers on 8 `fill_data` pins of the notch's north edge | The pins keep off the M7 straps' tracks by the layer's minimum spacing only, and the route from a pin passes the end of a strap 0.544 µm wide at y = 50.85, which needs the wide-metal spacing. |

Other weaknesses that no check fails:

- Port registers sit within 29.5 ps of their mean at SS, against 30 ps allowed.
- Hold at FF has 0.3 ps to spare. About 1,500 of the 2,578 hold buffers placed after the tree serve only the flow's
  10 ps margin, and the input-port and scan classes keep their cause (`runs/10_routed_repair.rst`).
- The routed-layout repair stage changes flavors only. It cannot fix a miss that needs a new size or a buffer.
- `flow/config.mk` does not yet list `flow/eco_extract.tcl` among the inputs of the routed-layout stage, so a change
  to that script alone does not make the stage again.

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
