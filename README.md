# Shiraz-WDB

Shiraz-WDB is the write-data buffer of one HBM3 channel, built in ASAP7 for 1.2 GHz. Four clients merge
byte-masked beats into 64-byte lines held in ten two-port SRAMs, the channel's scheduler completes partial sectors
through a fill port, and each released line is streamed to the PHY over four source-synchronous write lanes at
32 bytes per cycle. The block is one flat level, `shiraz_wdb`, on an L-shaped die whose southeast notch is left to
the scheduler.

![Routed layout of run 9](doc/images/shiraz_wdb_routed_run9.png)

*Routed layout of run 9: client FIFOs along the north edge (green), pseudo-channel 1 in the west (orange) and
pseudo-channel 0 in the east (blue) above their lanes, fill buffer at the notch (cyan), AHB registers at the west
edge (yellow), pins in red. The southeast notch is left for the scheduler.*

## Status

The design is **not signed off**. RTL freeze is declared at commit eff4f8e: from there on, an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit. The setup miss below lies on a
path that met +5.0 ps at the clock tree and lost it in routing, where the flow runs no repair, so it goes to the
flow first; an RTL change for it would name sign-off run 2.

Flow run 9 (commit d549228, the frozen RTL) went from a clean build folder to GDS, and the whole `signoff` run
then judged it in both modes and all three corners, as `runs/09_frozen_rtl_route.rst` and
`runs/signoff_run_2.rst` record and `signoff/pending` lists. Its verdict was SIGNOFF FAIL: 22 checks passed, and
slack, electrical, clocks (lane clock slew), routing, DRC and LVS failed. Every miss is in `signoff/pending` with
its figure and cause; the routing, DRC and LVS misses are all fill pins under supply straps.

Since run 9, the pins are placed a second time after the power grid, clear of the supply straps (commit f77ad15),
which the router needs at the fill pins under M5 and M7 straps; that change has not been through a routed run.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| Sustained throughput at the lanes | 32 bytes per cycle | 32.000 | `test=workload`, every bench run |
| Release request to first lane data | at most 7 cycles | 7 on every release | every bench run |
| core_clk setup at SS, 5% OCV, routed | no negative slack | -37.2 ps on 157 endpoints (client FIFO head into the steering) | sign-off run 2 |
| Hold at SS and FF, routed | no negative slack | -2.1 ps on 21 `fill_data` endpoints at FF; lanes -12.1 ps at SS | sign-off run 2 |
| Lane data against its `wdclk` | within ±40 ps at SS and FF | lanes 2 and 3 inside; lanes 0 and 1 outside on the hold side at SS (-9.0, -12.1 ps) | `lane_skew`, run 9 |
| core_clk insertion delay | at most 350 ps | 269.0 ps at SS, 196.4 ps at FF | `clock_report`, run 9 |
| core_clk skew, SRAM clock pins included | at most 80 ps | 65.9 ps at SS, 61.6 ps at FF | `clock_report`, run 9 |
| Port registers around their mean | within 30 ps | 27.0 ps at SS, 27.9 ps at FF | `clock_report`, run 9 |
| Slew | at most 0.32 ns; clock pins 60 ps at TT | 0.411 ns at FF, 125 pins over; lane clock pins 76.9 ps | sign-off run 2 |
| Routing and LVS | no marker, no short | 20 router markers and 2 supply shorts at `fill_data` pins under supply straps | run 9, sign-off run 2 |
| Starting utilization | 48% | 46.8% synthesized, 54.0% routed, over the L's core | run 9 |
| SLVT share | at most 35% of cells | 25.8% | `utilization`, run 9 |
| Static IR drop, per rail | at most 2% | 1.72% on VDD, 1.58% on VSS (estimate: SRAM models) | sign-off run 2 |
| Power in the sustained workload | (no limit) | 90.0 mW at TT (estimate: SRAM models) | sign-off run 2 |
| Cells | about 50,000 (estimate) | 54,300 synthesized | run 9 |

Timing and power figures that involve the SRAMs rest on their typical-only abstract views and are estimates. The
IR figure feeds each supply where the top's M8 is assumed to cross the M7 straps, every 10.8 µm for each net
(`flow/ir_sources.tcl`).

Flat timing across a hierarchy does not apply, because the block is one flat level. The Murphi models are run by
`make model` outside CI. CI (`.ci/run`) was rehearsed on a clean clone of commit 172c3fe with an empty `HOME` and
passed in 33 minutes. `flow/handoff.tcl`, the core of `make handoff`, wrote the Liberty models, both SDC files and the abstract LEF
from run 9 (the GDS, netlist and SPEF are the flow's own).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench and SystemVerilog reference model |
| `model/` | Murphi models of the slot protocol and of the commit and release pipelines |
| `constraints/` | SDC for the functional and scan shift modes, and the flow's variant |
| `flow/` | OpenROAD-flow-scripts settings and the project's hook scripts |
| `scripts/` | the project's own checks (floorplan, reset, scan, clocks, lanes) |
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
| `make signoff` | the flow to GDS, the whole `signoff` run, the project's own checks and the hand-off views |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and the lane table in `build/handoff` |
| `make ir-sources` | writes the IR feed points of the floorplan into `signoff/shiraz_wdb.sources.toml` |
| `bash .ci/run` | what CI runs on every landing |
