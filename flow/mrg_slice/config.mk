# Slice flow settings

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)
SLICE_BUILD ?= $(PROJECT_DIR)/build/mrg_slice

export DESIGN_NAME = mrg_slice
export DESIGN_NICKNAME = mrg_slice
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(SLICE_BUILD)/synth/mrg_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mrg_slice/common.sdc

# Libraries: every Vt, SS and FF corners, the SRAM view in both
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export SLICE_PLAN = $(SLICE_BUILD)/floorplan/plan.tcl
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(SLICE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/floorplan_done.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/global_place_skip_io_done.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/place_done.tcl
export PLACE_DENSITY = 0.60

# Timed placement keeps none of its own repairs. Sized on wires before the
# tree, they had added 7,263 buffers (6.5% of cell area) at release 1.0, and
# the repair after the tree took 1,372 of them out again.
export GPL_KEEP_OVERFLOW = 0

# Clock tree
# The tree takes SLVT buffers. With RVT buffers, the platform's first Vt,
# it reached 265 to 281 ps against the planned 210.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_start.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_done.tcl
export SLICE_SDC_FILE = $(SDC_FILE)

# Timing repair after the tree runs in the POST_CTS hook, once the
# constraints are read again against the built tree. Hold repair keeps
# 20 ps in hand, because routing takes 5 to 7 ps of it (a margin of 10 ps
# left 8.5 ps at sign-off's fast corner) and hold inside a block reads 4 to
# 6 ps worse in the flat top than alone.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export ROUTED_HOLD_MARGIN ?=

# Routing
# Clock nets route on M5 and M6, priced as M5 from the tree on.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW_DIR)/detail_route_done.tcl
export POST_FILLCELL_TCL = $(SLICE_FLOW_DIR)/fill_done.tcl

# Finishing
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW_DIR)/final_done.tcl

# Checks after placement: constraints of every mode
export CHECK_SDC_FILES = $(foreach mode,func shift capture mbist,$(PROJECT_DIR)/constraints/mrg_slice/$(mode).sdc)
