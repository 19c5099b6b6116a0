# Layout settings of fantail_l1d

export DESIGN_NAME     = fantail_l1d
export DESIGN_NICKNAME = fantail_l1d
export PLATFORM        = asap7

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Inputs from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/fantail_l1d.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/fantail_l1d_func.sdc

# Libraries
# LVT is named first, so flops, taps, ties and hold buffers are LVT. SLVT serves the critical paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SRAM_MASTERS = fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform resets this list after the design settings are read, hence the override. Flops without a scan
# twin of the same output stay out, and the scan flops may be resized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# Floorplan
# Core 430.056 x 96.93 um (7964 sites by 359 rows), 1.08 um inside the die on every side. The height is sized
# for the final RTL at 48% of the free area: the routed final (about 7,800 um2) with the macros' 25,361 um2 (the
# specification, section Outline). The base then takes about 47%.
export DIE_AREA  = 0 0 432.216 99.09
export CORE_AREA = 1.08 1.08 431.136 98.01

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE      = $(FLOW_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# The rows stop 1 um short of every SRAM, which is the keep-out. The macro placer gets no halo of its own,
# because it turns a halo into soft blockages that fill the channels between facing SRAMs.
export MACRO_PLACE_HALO  = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/repair.tcl

# Clock tree
# The tree step leaves timing repair to post_cts.tcl, which first reads the port delays against the built tree.
# The SDC goes under a name of its own, because the flow drops SDC_FILE after synthesis.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC         = $(PROJECT_DIR)/constraints/fantail_l1d_func.sdc
export HOLD_SLACK_MARGIN      = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Run
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1
