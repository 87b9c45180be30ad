# Shiraz-WDB flow settings

# Design
export DESIGN_NAME     = shiraz_wdb
export DESIGN_NICKNAME = shiraz_wdb
export PLATFORM        = asap7
export DESIGN_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR     := $(abspath $(DESIGN_DIR)/..)

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/shiraz_wdb.sdc

# Memories
SRAM_NAMES = fakeregfile_128x64 fakeregfile_64x64
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# The fakeregfile views have no layout, so the GDS merge must accept empty cells
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The platform's default corner is the fast one, so synthesis is set to map at SS.
export CORNER      = WC
export CORNERS     = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. The floorplan check holds SLVT to its share.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Floorplan
export L_UTILIZATION = 48
export L_BOX_HEIGHT = 112.32
export PRE_FLOORPLAN_TCL  = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Place the pins again once the grid exists, so that none sits under a supply strap
# In run 7 the router could not clear 6 markers at fill pins below M5 straps.
export POST_PDN_TCL = $(DESIGN_DIR)/pins.tcl
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/parasitics.tcl

# Placement
# The core reset synchronizer is fixed at the L's centroid before placement. The chains are
# stitched by location once global placement has spread the flops, and every cell is tied to
# the supplies again after repair has added its buffers.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/reset_place.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/supplies.tcl

# Repair slews to 25% inside the Liberty limit
# Routing adds wire that placement estimates miss, and at the limit itself sign-off found
# 43 pins over 0.32 ns on high-fanout nets of the first routed layout. With 15%, repair after
# global routing passed nets whose routed slew came out 20 to 25% higher: 0.340 ns on 139
# sinks in run 10, and 0.326 ns at the far end of a 60-sink net 53 um long in run 12.
export SLEW_MARGIN = 25

# Clock tree
# Timing repair runs in the post-tree hook, after the constraints are read again with the
# built tree, so the stock repair in the tree step is skipped. The flow clears SDC_FILE
# before that step, so the hook reads the path from TIMING_SDC.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC := $(SDC_FILE)

# Repair hold to zero at the tree and to 6 ps at global routing
# The routed repair works to the 5 ps hold target. A margin that the routed wires do not
# need leaves hold buffers that no corner needs: in run 14 the tree's 10 ps margin placed
# 1,378 of 2,660 for the margin alone.
export TREE_HOLD_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 6

# Carry 20 ps of setup margin from the tree through global routing
# In run 9 a client FIFO path met +5.0 ps at the tree and missed by 37.2 ps at sign-off,
# with no repair between.
export SETUP_SLACK_MARGIN = 20

# Routing
# Setup, hold and slew are repaired again with global-route parasitics, with the wdclk
# clocks deleted while repair runs.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_repair_begin.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_repair_end.tcl

# Stop the router after 12 passes
# Run 7 was left with 6 markers at fill pins under M5 supply straps after its fourth pass,
# and each further pass took over two minutes without removing one. Markers that remain
# are reported by sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 12

# Repair on the routed layout before the fill cells
# Slew, setup and hold are repaired with extracted parasitics at SS and FF, each lane's
# wdclk stage is chosen again, and the changed nets are routed again.
export PRE_FILLCELL_TCL = $(DESIGN_DIR)/eco.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_outline.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_timing.tcl

# Rerun a stage when its hook scripts change
HOOK_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(HOOK_RESULTS)/2_1_floorplan.odb: $(addprefix $(DESIGN_DIR)/,floorplan.tcl pins.tcl outline.tcl hierarchy.tcl scan_swap.tcl)
$(HOOK_RESULTS)/2_2_floorplan_macro.odb: $(addprefix $(DESIGN_DIR)/,macros.tcl outline.tcl)
$(HOOK_RESULTS)/2_4_floorplan_pdn.odb: $(addprefix $(DESIGN_DIR)/,pdn.tcl pins.tcl outline.tcl)
$(HOOK_RESULTS)/3_1_place_gp_skip_io.odb: $(DESIGN_DIR)/reset_place.tcl
$(HOOK_RESULTS)/3_3_place_gp.odb: $(addprefix $(DESIGN_DIR)/,scan_stitch.tcl scan_trace.tcl)
$(HOOK_RESULTS)/3_5_place_dp.odb: $(DESIGN_DIR)/supplies.tcl
$(HOOK_RESULTS)/5_1_grt.odb: $(addprefix $(DESIGN_DIR)/,route_repair_begin.tcl route_repair_end.tcl recover_flavors.tcl)
$(HOOK_RESULTS)/5_3_fillcell.odb: $(addprefix $(DESIGN_DIR)/,eco.tcl eco_extract.tcl lanes.tcl recover_flavors.tcl)
$(HOOK_RESULTS)/4_1_cts.odb: $(addprefix $(DESIGN_DIR)/,clock_tree.tcl clock_tree_repair.tcl clock_gates.tcl clock_names.tcl clock_roots.tcl lanes.tcl clock_report.tcl supplies.tcl recover_flavors.tcl)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: $(addprefix $(DESIGN_DIR)/,final_outline.tcl final_timing.tcl lanes.tcl clock_report.tcl)
