export DESIGN_NAME     = mipgen
export DESIGN_NICKNAME = mipgen
export PLATFORM        = asap7

export MIPGEN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MIPGEN_FLOW_DIR = $(MIPGEN_ROOT)/flow

# design inputs
export SYNTH_NETLIST_FILES ?= $(MIPGEN_ROOT)/build/synth/mipgen.v
# the functional constraints with the scan controls left free
export SDC_FILE            ?= $(MIPGEN_ROOT)/constraints/mipgen_flow.sdc

# the clock tree hook reads the constraints again, and SDC_FILE is gone by then
export MIPGEN_SDC = $(SDC_FILE)

# libraries, flops and clock buffers take the first Vt
# RVT is left out: timing-driven placement swapped 36,792 cells to it on an
# estimate of slack, and the placed block then missed by 99 ps (runs/place_l4.rst)
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

# memories, typical view only, used at both corners
export MIPGEN_PSUM_MACRO  = fakeram_256x64
export MIPGEN_STAGE_MACRO = fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MIPGEN_PSUM_MACRO).lef \
                         $(PLATFORM_DIR)/lef/$(MIPGEN_STAGE_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MIPGEN_PSUM_MACRO).lib \
                         $(PLATFORM_DIR)/lib/NLDM/$(MIPGEN_STAGE_MACRO).lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the stock flow insists on one sizing method, so it gets a utilization here and
# floorplan.tcl then sizes the outline from the scan netlist and the macros
export CORE_UTILIZATION     = 54
export CORE_ASPECT_RATIO    = 0.625
export CORE_MARGIN          = 1.08
export MIPGEN_UTILIZATION   = 0.54
export MIPGEN_ASPECT        = 1.6
export MIPGEN_MIN_CORE_WIDTH = 192
export FOOTPRINT_TCL        = $(MIPGEN_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(MIPGEN_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(MIPGEN_FLOW_DIR)/pins.tcl

# routing layers, M8 and M9 carry only the grid
# M1 is reached only for cell pins, which sit on it with the followpins
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# macros
export MACRO_PLACEMENT_TCL = $(MIPGEN_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
# each slice's registers sit between its two banks
export MIPGEN_PSUM_CHANNEL = 14.4

# power grid
export PDN_TCL      = $(MIPGEN_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(MIPGEN_FLOW_DIR)/pdn_stacks.tcl

# placement
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MIPGEN_FLOW_DIR)/scan_stitch.tcl
export MIPGEN_CORE_CHAINS    = 16

# clock tree, repaired in the hook after the constraints are read again
export PRE_CTS_TCL            = $(MIPGEN_FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(MIPGEN_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# ps; the fast corner is repaired with this much to spare
export HOLD_SLACK_MARGIN      = 10
# ps by which the memories' clock leads their registers'
export MIPGEN_MACRO_CLOCK_LEAD = 50
# each memory clock pin gets a buffer of this size beside it
export MIPGEN_MACRO_CLOCK_BUFFER = BUFx4

# final report, the platform leaves M8 and M9 without resistance
export PRE_FINAL_REPORT_TCL  = $(MIPGEN_FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(MIPGEN_FLOW_DIR)/final_corners.tcl

# static drop, in ir.tcl: logic at the default activity, memories at their budget
export MIPGEN_IR_CORNER      = TT
export MIPGEN_IR_VOLTAGE     = $(TC_VOLTAGE)
export MIPGEN_IR_LIMIT_PCT   = 2
export MIPGEN_PSUM_POWER_MW  = 3
export MIPGEN_STAGE_POWER_MW = 4
