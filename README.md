# Shiraz-WDB

Shiraz-WDB is the write-data buffer of one HBM3 channel, built in ASAP7 for 1.2 GHz. Four clients merge
byte-masked beats into 64-byte lines held in ten two-port SRAMs, the channel's scheduler completes partial sectors
through a fill port, and each released line is streamed to the PHY over four source-synchronous write lanes at
32 bytes per cycle. The block is one flat level, `shiraz_wdb`, on an L-shaped die whose southeast notch is left to
the scheduler.

![Placed layout of run 3](doc/images/shiraz_wdb_placed.png)

*Placed layout of run 3: ingress FIFOs along the north edge (green), pseudo-channel 1 in the west (orange) and
pseudo-channel 0 in the east (blue) above their lanes, fill buffer at the notch (cyan), AHB registers at the west
edge (yellow).*

## Status

The design is **not signed off**. The first routed layout (flow run 4, RTL of commit 20caa52) went through the
whole `signoff` run in both modes and all three corners: 24 checks passed and four failed (slack, clocks,
electrical and exceptions), as `runs/signoff_run_1.rst` records and `signoff/pending` lists. Since then the fill
buffer was changed to remove the worst setup path (commit d6dd8f5), the clock tree was reworked (run 5, which met
the clock targets at the tree but stopped in global routing), and the shift SDC was corrected; none of these has
been through a routed sign-off run yet. RTL freeze is not declared.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| Sustained throughput at the lanes | 32 bytes per cycle | 32.000 | `test=workload`, sign-off run 1 goals |
| Release request to first lane data | at most 7 cycles | 7 on every release | every bench run |
| Placed WNS and TNS at SS, ideal clocks | WNS no worse than about -42 ps | -72.3 ps and -15,108 ps, all on the 256 lane outputs against an ideal `wdclk`; register paths +17.1 ps or better | run 6 (commit b7f2011) |
| core_clk setup at SS, 5% OCV, routed | no negative slack | -101.5 ps on 675 endpoints (fill buffer, since rewritten) | sign-off run 1 |
| Hold at SS and FF | no negative slack | -3.1 ps on 2 endpoints at FF; lanes -8.4 ps at SS | sign-off run 1 |
| Lane data against its `wdclk` | within ±40 ps at SS and FF | lanes 1 and 3 inside; lanes 0 and 2 outside on the hold side at SS | `lane_skew`, run 4 layout |
| core_clk insertion delay | at most 350 ps | 447.3 ps at SS (run 4); 278.5 ps at the clock tree of run 5 | `clock_report`; run 5 estimate |
| core_clk skew, SRAM clock pins included | at most 80 ps | 135.9 ps at SS (run 4); 61.7 ps at the clock tree of run 5 | `clock_report`; run 5 estimate |
| Port registers around their mean | within 30 ps | 44.2 ps at SS | `clock_report`, run 4 layout |
| Starting utilization | 48% | 47.4% synthesized (run 6), 56.2% routed (run 4), over the L's core | runs 6 and 4 |
| SLVT share | at most 35% of cells | 24.5% | `utilization`, run 4 layout |
| Static IR drop, per rail | at most 2% | 1.86% on VDD, 1.70% on VSS (estimate: SRAM models) | sign-off run 1 |
| Cells | about 50,000 (estimate) | 49,106 synthesized, `INGRESS_DEPTH` = 4 | run 6 |

The IR figure was fed over every M7 supply pin and counted 3 mW more in each SRAM than its Liberty gives; the feed
at an assumed M8 pitch that the plan describes has not been set up yet, so that figure is open. Timing and power
figures that involve the SRAMs rest on their typical-only abstract views and are estimates.

The GDS, the final netlist and the SPEF come out of `make final`; the other hand-off views (an abstract LEF with
the notch left free, Liberty for each corner, and a standalone SDC for each mode) have no make target yet.

Closed in sign-off run 1: the bench on RTL and both netlists, coverage, mutants, equivalence, structure, crossings,
placement, macros, grid, routing, power, IR, DRC and LVS. The project's own reset check in four states and the
scan flush of all nine chains pass. Flat timing across a hierarchy does not apply, because the block is one flat
level. The Murphi models are run by `make model` outside CI.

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
| `make signoff` | the flow to GDS, the whole `signoff` run and the project's own checks |
| `bash .ci/run` | what CI runs on every landing |
