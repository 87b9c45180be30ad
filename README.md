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

The layout at the head is run 24 (`runs/24_hold_trim_reread.rst`), and it is **not signed off**: its sign-off run
passes against the present locked limits (`SIGNOFF PASS shiraz_wdb: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`), but the project's own check `hold-classes` misses its 5% target after three
attempts (400 of 3,625 hold buffers, 11.0%, are needed by neither corner; `signoff/pending`). Run 24 was one `make
signoff` from a clean clone of 643d971 beside the locked limits, with an empty build folder and `HOME` empty, at 14
threads, 2026-12-24, 14:55 to 17:47 UTC; the clone moved to 84877d6, which only takes the hold goal's row out of
`signoff/pending`, before its sign-off step. Release 1.3, a new layout of the block with release 1.2's function that
takes back power and area (*Shiraz-WDB specification*, section *Register clock gating*), is therefore not declared.
With run 24's figures recorded (712fa5a), `signoff run --release` on the same layout gave `SIGNOFF PASS shiraz_wdb: 29
passed` with `record` 22 of 22, and sign-off's DRC passed on seeds 2 to 5 as well: 154 of the die's 276 windows
checked, 122 by none (`runs/reports/run24_release.txt`, `runs/reports/run24_drc_windows.txt`). Figures in this section
are run 24's unless another run is named. The open items stand in `signoff/pending`.

The locked limit of static IR drop is the block's share of the requirements' 2%, 1.5% from its M7 pins (0.5% is
left for the top's M8 and M9). Releases 1.1 (run 14) and 1.2 (run 17) were signed off against the limit of their
time, 2% from the M7 pins; both measured 1.72% on VDD, above the present share, and neither is signed off against
the present limits.

- RTL: the ERROR_CAUSE write-one-to-clear logic is part of `rtl/`, and `tb/` is release 1.2's testbench as the
  lock holds it (`signoff lock`: LOCK PASS). The ingress FIFO entries, the fill entries and the status snapshot
  are clocked through 92 register clock gates in place of recirculating multiplexers (40,727 cells after
  synthesis, against 54,290 for release 1.2's RTL).
- Power grid (372b458, `flow/pdn.tcl`): each SRAM has M5 pairs of its own every 2.16 µm onto its M4 supply bars,
  the core's M5 pairs stand every 2.7 µm and the M7 pairs every 5.4 µm (340 feed points on each net). Trial T7
  (`scripts/ir_trial.tcl` on a placement, run 23's record) found the drop in the SRAMs' bars, fed from one end by
  the one or two core straps that crossed them, and at the row ends beside the SRAM halos.
- Routed repair (`flow/eco.tcl`): flavor steps on the extracted wires, a trim of hold buffers that no corner
  needs, then hold read again without the trimmed buffers (643d971), and, where flavors or the trim leave a miss,
  the resizer's sizing and hold buffers; the whole block is then routed again from its guides and the flavor steps
  run once more. Run 23 failed the hold goal (+1.76 ps at FF on `scan_in[8]`) because the trim had taken out a
  hold buffer on an estimate that leaves out the buffer's slow edge at the cell it drives; in run 24 the reading
  after the trim found that path at 1.9 ps and the resizer put 3 hold buffers back before the route.
- Sign-off on run 24: static IR drop 0.73% on VDD (5.12 mV) and 0.74% on VSS (5.17 mV) (`ir` passes at 1.5%),
  hold +5.92 ps at FF, setup +6.06 ps at SS, power 77.40 mW at TT in the sustained workload (release 1.2: 89.6
  mW), 7,346.1 µm² of cells (release 1.2: 8,287), the frozen outline routed to GDS with 0 router and 0 DRC violations in the
  deck's default 56 windows, 32 bytes per cycle and the 7-cycle release latency; `goals` 8 of 8 and `lock` 3 of
  3 among the passed checks.
- Own checks on run 24: clock report (port registers within 26.2 ps of their mean at SS, 17.1 ps at FF), lane
  skew (at least 6.0 ps inside at SS), utilization (SLVT 1.9%), reset four-state check and scan flush pass;
  `hold-classes` fails: 400 of 3,625 hold buffers (11.0%) are needed by neither corner, against 5%, after three
  attempts (`signoff/pending`), so `make signoff` ends with an error after sign-off. The hand-off check passes
  (`shiraz_wdb_1_3`). Power by group: SRAMs 37.0 mW, flops 17.0, clock network 9.7, other cells 13.8, leakage
  1.34 within them.
- Earlier release 1.3 runs, none a release: runs 18 and 19 on a smaller outline than the frozen one, run 20
  stopped in the routed repair, run 21 and trial T5, run 22 (sign-off passed at d7ca3de under the 2% limit, IR
  1.72% and 1.81%), run 23 (the 1.5% grid, hold goal missed); their records are in `runs/`.

![Final layout of run 24](doc/images/shiraz_wdb_final_run24.png)

*Run 24's final layout, at the head's grid (`flow/layout_image.py` on its `6_final.odb`): client FIFOs
along the north edge (green), pseudo-channels 1 (orange) and 0 (blue) above their lanes, fill buffer at the
notch (cyan), AHB registers at the west edge (yellow), pins in red.*

Release 1.2, ECO 1 (ERROR_CAUSE write-one-to-clear) on release 1.1's routed database, was **signed off** at run 17
(`runs/17_eco1_release.rst`), and release 1.1 at run 14, against the limits of that time, not against the present
1.5% share of static IR drop (section *Status*); run 17 judged release 1.1's layout again.

Run 17 was one `make signoff` at commit 103dfd6, in a clone that started clean at commit fca4e65 with an empty
build folder and `HOME` empty, at 8 threads, on 2026-12-22. The clone first ran `make final ir-sources eco-synth`
(00:42 to 03:36 UTC: release 1.1 to GDS, with the routed DEF's SHA-1 b1059417 of run 14R), then moved to 103dfd6,
whose changes since fca4e65 are the ECO's scripts, the Makefile's `signoff` recipe, the pending list and run 16's
record, none of them read by the release 1.1 stages, and ran `make signoff SIGNOFF_FLAGS="--release --record"`
(03:36 to 04:56). The ECO stage converged in four routing rounds (15, 6, 3, then 0 new markers), and:

- sign-off run 10, `signoff run signoff/shiraz_wdb.toml -j 6` on release 1.1's layout:
  `SIGNOFF PASS shiraz_wdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
  (`runs/reports/run17_signoff_shiraz_wdb.txt`);
- the project's own checks on the ECO's layout: `OWN CHECKS PASS: reset-xcheck scan-flush clock-report lane-skew
  utilization`, and `make handoff` wrote release 1.2's views and read them back: `HANDOFF CHECK PASS: shiraz_wdb_1_2,
  ...` (`runs/reports/run17_own_checks.txt`, `runs/reports/run17_model_check.txt`);
- the ECO's sign-off step did not run: `signoff` refuses `--release` with `--record` in one run (`SIGNOFF ERROR: CI
  and releases compare figures with the record; write it in a run of your own`), so `make signoff` ended with an
  error. The step that `make signoff` runs with its default flags, `signoff run signoff/shiraz_wdb_eco1.toml
  --record`, was then run by hand in the same clone (sign-off run 11, 04:41 to 05:31):
  `SIGNOFF PASS shiraz_wdb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, with
  `frozen`, `goals`, `routing`, `drc`, `equiv` and `crossings` among the passed checks (`runs/reports/run17_signoff_eco1.txt`).
- With that run's row of `runs/signoff.csv` committed (3524202), `signoff run signoff/shiraz_wdb_eco1.toml --release`
  in the same clone (sign-off run 12, 05:32 to 06:12) gave `SIGNOFF PASS shiraz_wdb_eco1: 30 passed; not
  applicable: antenna, rebuilt, levels, faults`, with `record` 22 of 22 (`runs/reports/run17_release_eco1.txt`).

At 103dfd6 the pending list was empty. Release 1.2's views are those of `make handoff` in run 17: `shiraz_wdb_1_2` GDS, netlist
and SPEF, abstract LEF, Liberty at SS, TT and FF, the SDC of each mode and the lane table. The commits after 103dfd6
change records and documents only. Release 1.1 still builds with `make final` and its views with `make handoff
RELEASE=1_1`; run 14 was its `make signoff` (commit fa38806, sign-off run 5, 28 passed with an empty pending list),
and run 14R and run 17 built its layout again with the same routed DEF. Release 1.0 (run 10, commit df71af7) was not
signed off and is replaced. RTL freeze stands at commit eff4f8e; the ECO's RTL is that RTL with `eco/rtl.patch`.

Each release is rebuilt from its own commit, from a clean checkout with an empty build folder:

| Release | Commit | Layout and sign-off | Views |
|---|---|---|---|
| 1.1 | fa38806 | `make signoff` | `make handoff` (named `shiraz_wdb_1_0` at that commit; run 14 renamed them 1_1) |
| 1.2 | 592acb1 | `make signoff` (release 1.1, the ECO, both sign-off runs, own checks and views) | `make handoff` |
| 1.3 | not yet declared | `make signoff` at the head | `make handoff` |

The table gives release 1.1's targets (run 14, sign-off run 5) and release 1.2's figures (run 17).

| Target (specification) | Required | Release 1.1 (run 14) | Release 1.2 (run 17) | Source |
|---|---|---|---|---|
| Sustained throughput at the lanes | 32 bytes per cycle | 32.000 | 32.000 | `bench`, sign-off runs 5 and 11 |
| Release request to first lane data | at most 7 cycles | 7 on every release | 7 on every release | `bench`, sign-off runs 5 and 11 |
| core_clk setup at SS, 5% OCV, routed | no negative slack | met, worst +6.5 ps (lane 0 output); registers +12.5 ps | met, worst +6.5 ps | `slack` 36 of 36, sign-off runs 5 and 11 |
| Hold at SS and FF, routed, both modes | no negative slack | met, worst +5.7 ps at FF | met, worst +5.1 ps at FF (ECO capture flop) | sign-off runs 5 and 11 |
| Lane data against its `wdclk` | within ±40 ps at SS and FF, 5 ps inside | every lane at least 6.0 ps inside | every lane at least 6.0 ps inside | `lane_skew`, runs 14 and 17 |
| core_clk insertion delay | at most 350 ps | 251.9 ps at SS, 178.1 ps at FF | 251.9 ps at SS, 178.2 ps at FF | `clock_report`, runs 14 and 17 |
| core_clk skew, SRAM clock pins included | at most 80 ps | 31.3 ps at SS, 28.4 ps at FF | 31.3 ps at SS, 28.4 ps at FF | `clock_report`, runs 14 and 17 |
| Port registers around their mean | within 30 ps | 17.7 ps at SS, 13.8 ps at FF | 17.7 ps at SS, 13.8 ps at FF | `clock_report`, runs 14 and 17 |
| Clock-pin slew at TT | at most 60 ps | 28.1 ps | 29.5 ps | sign-off runs 5 and 12 |
| Slew | at most 0.32 ns | 0 pins over, worst 0.294 ns at SS | `electrical` passed (13 of 13) | sign-off runs 5 and 11 |
| Routing, DRC and LVS | no marker, short or missing shape | 0 router markers, 0 shorts, 0 opens; DRC and LVS pass beyond the rules that stock blocks break | the same | sign-off runs 5 and 11 |
| Outline | 224.64 × 112.32 µm box, held at RTL freeze | 25,231.6 µm² | 25,231.6 µm², ports and pins frozen | sign-off runs 5 and 11 |
| Utilization over the L's core | 48% at the start | 54.2% routed | 54.2% | `utilization`, runs 14 and 17 |
| SLVT share | at most 35% of cells | 26.3% | 26.3% | `utilization`, runs 14 and 17 |
| Static IR drop, per rail | at most 1.5% per rail from the M7 pins (the block's share of 2%) | 1.72% on VDD, above the share; 1.45% on VSS (estimate: SRAM models) | 1.72% worst rail, above the share (estimate); run 24's layout at the head: 0.73% on VDD, 0.74% on VSS | sign-off runs 5 and 12, run 24 |
| Power in the sustained workload | (no limit) | 89.6 mW at TT (estimate: SRAM models) | 89.6 mW | sign-off runs 5 and 11 |
| Cells | about 50,000 (estimate) | 54,290 synthesized; sign-off counts 49,575, buffers and ties aside | 54,406 synthesized (patched RTL); 43 cells added to the layout | sign-off runs 5 and 11 |

Timing and power figures that involve the SRAMs rest on their typical-only abstract views and are estimates. The IR
figure feeds each supply where the top's M8 is assumed to cross the M7 straps, in rows every 10.8 µm for each net
(`flow/ir_sources.tcl`), on release 1.2's 21 straps of each net and on the head's 41. Sign-off's DRC deck ran on 56 of the die's 276 windows, which it draws itself; the rest
were not checked in these runs. LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device, since
the kit has no LVS deck. Flat timing across a hierarchy does not apply, because the block is one flat level. CI
(`.ci/run`) lints the RTL, runs `signoff run --only lock,design,bench,coverage,mutants`, places the block, checks the
floorplan and runs `signoff run --early`. From commit 3e619b0 on it no longer applies the ECO's patches, which are
part of the RTL.

## ECO 1 and release 1.2

ECO 1 makes the four ERROR_CAUSE bits write-one-to-clear (*Shiraz-WDB interface*, section *Registers*). At commit
592acb1 the released RTL, testbench and flow stay as they are, so `make final` there still builds release 1.1. The
ECO's files named below are those of commit 592acb1; from release 1.3 on the change is part of the RTL. The `eco/`
folder keeps them as they were at 592acb1, where they run. At the head no make target or CI step reads them, and
the ECO's sign-off configuration is at 592acb1 alone. The ECO's RTL and
testbench changes are `eco/rtl.patch` and `eco/tb.patch`, which `make eco-src` applies to a copy in
`build/eco/src`, and `eco/eco1.tcl` applies the change to release 1.1's routed database (`make eco`), with its own
sign-off configuration `signoff/shiraz_wdb_eco1.toml` (the same locked limits, a `[frozen]` table and goals).

![Release 1.2's layout, run 17](doc/images/shiraz_wdb_eco1_run17.png)

*Release 1.2's layout (run 17): release 1.1's layout with ECO 1's 43 cells in black, at the west edge below the AHB
registers (yellow) and among the counters.*

- The ECO adds 43 cells (12 scan flops, 31 gates, no hold buffer), places them on free sites with every start cell
  locked, and moves, removes or resizes no start cell. The `hclk` flops end chain 8 (149 flops), and one capture
  flop joins each of chains 1 to 4 (chains 0 to 4 of 1,312 flops, 5 to 7 of 1,311).
- The changed nets are routed in a scratch session on a DEF of the ECO's database, with the nets near them held
  as fixed shapes, and their wires are copied back. That router does not see a held net's corner, so the router's
  checker then runs on the region, and each following round reroutes only the nets that its new markers name (a
  clock net or one of more than 6 pins stays, and the marker's place becomes an obstruction for the other net).
  A marker counts only when a check of its own 2 µm box shows it too. In run 17 the rounds left 15, 6, 3 and 0
  markers; 103 nets changed, and sign-off counted 102 rerouted (sign-off run 12) (goal: at most 602, 1% of the routed nets).
- The patched testbench passes its 12 runs on the patched RTL (`make eco-bench`), with coverage of 386 of 386
  lines and 160 of 160 branches and mutants 29 of 30 (20 of 20 in control logic); each new check was seen to fail
  on a deliberately wrong RTL. Sign-off run 11 passed `bench` (16 of 16), `coverage`, `mutants` and
  `gatesim` (24 of 24) on the patched copy and the ECO's netlist.
- The ECO's paths have +374.2 ps of setup at SS and +5.1 ps of hold at FF (`eco/eco_timing.tcl` in run 17), and
  the block's worst setup slack is release 1.1's +6.5 ps at SS.
- Run 16 (`runs/16_eco1_routing.rst`) has the routing trials that led there: rerouting every changed net in each
  round did not converge (trial D, 6 corner-spacing markers in sign-off), nor did rerouting long buffer nets
  (trial F), and keeping the neighbours as ordinary nets made the router rework them until it stopped on a pin
  without an access point (trial G).

The hand-off Liberty models carry the block's OCV in their setup and hold checks and an early copy of each
clock-to-output arc, and `flow/handoff_check.tcl` fails on any arc more than 5 ps optimistic at SS or FF. On release
1.2's layout the most optimistic compared arc is 1.0 ps (`lane0_data[0]`, late clock to output, at SS), where
release 1.1's shipped models fail the check on 38 arcs (worst 154.4 ps, `fill_ready` early clock to output).
*Shiraz-WDB integration notes*, section *Timing model accuracy*, tells the top how to derate them.

## Open items

Release 1.3's open items are listed in `signoff/pending`. Every own check of release 1.2 passes on its layout.
Open, and weak where no check fails:

- Run 24's layout is not signed off and release 1.3 is not declared: its sign-off run passes, but `hold-classes`
  misses its 5% target (11.0%) after three attempts; the trim's limit, below, is the main cause.
- Run 22's clock-report miss (port registers 30.1 ps from their mean at SS) does not recur on runs 23 and 24
  (25.7 and 26.2 ps), whose placement and tree differ. Its cause, the tree builder's delay buffers above the fill
  entries' group 4 gates, was not changed, so it can return on another placement.
- After the second whole-block route only flavors can change. Run 24's flavor steps found 53 endpoints under 6 ps
  of hold on the new wires and cleared them all (+5.9 ps at FF); a path with no cell left to slow would stay
  under the margin, as `scan_in[8]` did in run 23.
- Trial T7's drops come from one toggle rate on every net (`scripts/ir_trial.tcl`) and only rank grids. The
  new grid was judged on its figures and on global routing; sign-off's `ir` on runs 23 and 24 is the measured figure.
- `scripts/timing_session.tcl` takes sign-off's SPEF for any database older than it, so an own check pointed at
  an earlier stage's database after a sign-off run reads the final layout's parasitics.
- DRT-1231 (a pin "without access point" in a route of the changed nets alone, five times, the last on a pin that
  the change did not touch) is not understood; the routed repair avoids it by routing the whole block again,
  which costs a second detailed route (about 30 minutes).
- The hold-buffer trim keeps a buffer unless its endpoints keep 8 ps at SS and FF without it, while
  `hold-classes` counts it as unneeded at 5 ps; 406 of run 22's 432 unneeded buffers served scan inputs. The
  trim's estimate leaves out a buffer's slow edge at the cell it drives, which a lower limit would make cost more. Release
  1.3's gated entries take about one hold buffer per client and fill input bit, as the design review's P1 asks.
- `make handoff` depends on the flow's `final` target, and in run 22 it wrote `6_final.gds` again (the GDS merge)
  while sign-off was reading it; why the flow's make ran the merge again was not traced.
- Detailed routing took 2 h 12 min at 8 threads in run 18, 1 h 47 min at 12 threads in run 19 and 1 h 31 min in
  run 20 (frozen outline), against about 90 minutes for release 1.2; run 22 took 43 minutes at 14 threads on a
  faster machine. The congestion map has not been read for the cause.
- A cell swapped by the database alone left its nets without estimated parasitics in run 18's tree stage
  (mended in the recovery). The routed repair's flavor swaps re-read the SPEF after each recovery, but its
  setup and hold passes judge each swap on the parasitics held before it; that has not been checked further.
- The tree builder used BUFx16f (LVT) for every tree buffer in runs 18 and 19, so the smaller leaf sizes of the
  tree plan went unused.

- Sign-off's DRC deck ran on 56 of the die's 276 windows, which it draws itself; the rest were not checked in run
  17's sign-off runs.
- `make signoff` at 103dfd6 asked for `--release` with `--record` in one run, which `signoff` refuses; the ECO's
  sign-off was then run by hand in the same clone (run 17). The Makefile's default flags (`--record`) are those of
  that hand-run step.
- The ECO's routing rounds rest on two judgements of their own: a marker of the region-sized check that its own
  2 µm box does not show is not counted (five such on `net7735` in run 17, which sign-off's routing check did not
  report either), and a marker's place becomes an obstruction that keeps the rerouted net off it. Sign-off's
  routing and DRC checks are what judge the result.
- The testbench does not check which wins when a cause event sets an ERROR_CAUSE bit in the core cycle in which a
  clear of that bit is applied. The outcome can be seen at the pins, because with STALE_COUNT rising in every core
  cycle and read at every `hclk` edge, the values of back-to-back reads give the core cycle of each snapshot copy,
  and the core applies the clear one core cycle after the copy (*Shiraz-WDB interface*, section *Registers*). The
  testbench's slowest clear read clear 20 ns after its write, against the 30 ns bound of the interface.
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
- Margins are thin but positive: setup +6.5 ps at SS on a lane output, hold +5.7 ps at FF in release 1.1 and
  +5.1 ps in release 1.2 (on the ECO's capture flop), and the lanes 6.0 ps inside their windows. Flat timing at a
  top can read hold inside a block a few ps worse than the block alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench and SystemVerilog reference model |
| `model/` | Murphi models of the slot protocol and of the commit and release pipelines |
| `constraints/` | SDC for the functional and scan shift modes, and the flow's variant |
| `flow/` | OpenROAD-flow-scripts settings and the project's hook scripts |
| `scripts/` | the project's own checks (floorplan, reset, scan, clocks, lanes, utilization, hold buffers) |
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
| `make own-checks` | the project's own checks: reset, scan flush, clocks, lanes, utilization, hold buffers |
| `make hold-classes` | sorts the hold buffers by the corner that needs them, with the buffers bypassed, and fails when more than 5% are needed by neither SS nor FF at the +5 ps hold target; only a routed layout can pass, and a layout without hold buffers is not judged |
| `make signoff` | the block to GDS, `signoff` with `--record`, and beside it the own checks and the hand-off views |
| `make handoff` | the release views in `build/handoff` (GDS, netlist and SPEF named for the release, abstract LEF, Liberty at SS, TT and FF, SDC of each mode, lane table), each read back by `flow/handoff_check.tcl`; named for release 1.3 |
| `make ir-sources` | writes the IR feed points of the floorplan into `signoff/shiraz_wdb.sources.toml` |
| `make power-groups` | power by group (SRAMs, flops, clock network, other cells, leakage) from the last sign-off run's per-instance power report |
| `$PYTHON_EXE scripts/drc_windows.py 276 DIR...` | counts the different DRC windows that sign-off runs (each `--out` folder) checked together |
| `CORNER=SS DATABASE=... SPEF=... openroad -exit -no_init scripts/gate_enables.tcl` | worst setup and hold at the register gates' enable pins in one corner |
| `bash .ci/run` | what CI runs on every landing |
