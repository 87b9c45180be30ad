# Shiraz-WDB sign-off configuration

# The IR feed points are generated from the floorplan by flow/ir_sources.tcl
include = ["signoff/shiraz_wdb.limits.toml", "signoff/shiraz_wdb.sources.toml"]
design = "design.json"

# The block has about 50,000 cells, so every tool gets three times its default time
patience = 3

# Flow results, or a copy of them named with -D results=FOLDER
[vars]
results = "build/flow/results/asap7/shiraz_wdb/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Goals of release 1.3, against release 1.2's 89.6 mW, 8,287 um2, +6.5 ps and +5.1 ps
[[goal]]
figure = "power_mw"
max = 82.0

[[goal]]
figure = "cell_area_um2"
max = 8100

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Modes
[[mode]]
name = "func"
sdc = ["constraints/shiraz_wdb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shiraz_wdb_shift.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Crossings from hclk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.control"]
reason = "CONTROL port enables, static between writes, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request"]
reason = "snapshot request toggle, through a two-flop synchronizer"

# Crossings from core_clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge"]
reason = "snapshot acknowledge toggle, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cause_clear_sent"]
reason = "ERROR_CAUSE clears, loaded on hclk only on the edge on which the snapshot request toggles and captured on core_clk when the synchronized request is seen, two or more core_clk edges later. An hclk reset empties the register on any edge of a round; the capture register then has one core_clk cycle to resolve before the counters use it, and each cleared bit is either applied or left."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.g_snapshot[*].group_bits"]
reason = "snapshot register, held from the acknowledge until the next request, loaded on hclk only when the synchronized acknowledge matches the request"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer of its own clock with no asynchronous clear"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the nine chains stitched by location after placement"

# Ports that the function ties or leaves unread
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the AHB-Lite slave never signals an error, so HRESP is always OKAY"

[[allow]]
what = "constant_output"
names = ["status0_slot[0]", "status1_slot[0]"]
reason = "bit 0 of a slot handle is the pseudo-channel, which each status port carries by construction"

[[allow]]
what = "unread_input"
names = [
    "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
    "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
    "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
    "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
    "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "word accesses only (HSIZE and HADDR[1:0] ignored), HTRANS[1] alone tells an active transfer, and CONTROL has 5 bits"

# Power
# In the sustained workload each data SRAM's Liberty gives 3.31 mW and each mask SRAM's 5.2 mW, so every SRAM
# already counts with at least 3 mW and power.macro_mw adds nothing (sign-off run 1, power/instances.tsv).

# Gated FIFO, fill and snapshot entries, checked at the pins
[[extra_bench]]
top = "gated_entries_tb"
files = ["tests/gated_entries_tb.sv"]
plusargs = ["+test=hold +seed=1", "+test=hold +seed=2", "+test=unaccepted", "+test=scan", "+test=snapshot"]
