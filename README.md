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

The design is **not signed off**. The RTL, testbench and flow through detailed placement are in place; the clock
tree, routing, GDS and a full `signoff` run are the next work. The figures below come from commit 20caa52 (flow
run 3 and the testbench at that commit) unless a row says otherwise.

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| Sustained throughput at the lanes | 32 bytes per cycle | 32.000 | `test=workload`, `signoff --only bench` |
| Release request to first lane data | at most 7 cycles | 7 on every release | every bench run |
| core_clk at SS, register paths | 833 ps | +53.1 ps worst slack after placement, ideal clocks | run 3 |
| Lane outputs against their `wdclk` | within ±40 ps | -75.0 ps against an ideal `wdclk`; open until the clock tree | run 3 |
| core_clk insertion and skew | at most 350 ps and 80 ps | open (no clock tree yet) | |
| Port registers around their mean | within 30 ps | open | |
| Starting utilization | 48% | 47.2% synthesized, 51.7% placed, over the L's core | run 3 |
| SLVT share | at most 35% of cells | 28.8% after placement | run 3 |
| Cells | about 50,000 (estimate) | 48,325 synthesized, `INGRESS_DEPTH` = 4 | run 3 |
| Static IR drop | at most 2% per rail | open (no routed database) | |

Closed: the testbench on the RTL (12 runs), line and branch coverage, and mutants (`signoff run --only
lock,design,bench,coverage,mutants` passes), the floorplan check on the placed database, and the early sign-off of
the constraints on it. Open: everything after placement, listed above.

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
| `bash .ci/run` | what CI runs on every landing |
