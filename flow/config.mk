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
export PRE_FLOORPLAN_TCL  = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/parasitics.tcl

# Placement
export PLACE_DENSITY = 0.55

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rerun a stage when its hook scripts change
HOOK_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(HOOK_RESULTS)/2_1_floorplan.odb: $(addprefix $(DESIGN_DIR)/,floorplan.tcl pins.tcl outline.tcl hierarchy.tcl scan_swap.tcl)
$(HOOK_RESULTS)/2_2_floorplan_macro.odb: $(addprefix $(DESIGN_DIR)/,macros.tcl outline.tcl)
$(HOOK_RESULTS)/2_4_floorplan_pdn.odb: $(DESIGN_DIR)/pdn.tcl
