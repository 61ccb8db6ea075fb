# Top flow settings

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD ?= $(PROJECT_DIR)/build/mrg_top

export DESIGN_NAME = mrg_top
export DESIGN_NICKNAME = mrg_top
export PLATFORM = asap7

# Netlist with the slices as black boxes, and the constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/mrg_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mrg_top/common.sdc

# Libraries: every Vt, SS and FF corners, each with the slice's view of it
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/mrg_slice/views
export SLICE_FINAL ?= $(PROJECT_DIR)/build/mrg_slice/final
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/mrg_slice.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mrg_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mrg_slice_fast.lib

# Floorplan: the die comes from the slice outline
export TOP_PLAN = $(TOP_BUILD)/floorplan/plan.tcl
-include $(TOP_BUILD)/floorplan/floorplan.mk
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_start.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
# The rows already stop 2 um short of every slice. A halo for the macro
# placer as well left soft blockages over the edge bands of the corner
# slices, and their port buffers went to the spine.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/floorplan_done.tcl
export TOP_BUMPS ?= $(PROJECT_DIR)/signoff/mrg_top.bumps.toml

# Scan: the TAP and the synchronizers stay off the chains
export SCAN_EXCLUDE = u_tap.* *stage1_q* *stage2_q*

# Placement
# Ports are buffered after global placement, by its hook
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_done.tcl

# Clock: own trunk and H-tree, the tree builder only below the taps. The
# flags replace the flow's own, so the buffer list is repeated here. The
# trunk's wire width and buffer are set for each part (empty: twice the
# least width and BUFx12f).
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export CLOCK_TRUNK_WIDTH ?=
export CLOCK_TREE_BUFFER ?=
export CTS_ARGS = -clk_nets "clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3 tck" -sink_clustering_enable \
  -repair_clock_nets -buf_list "BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL"

# Timing repair after the tree runs in the POST_CTS hook, once the taps are
# balanced against the slices and the constraints are read again. Hold
# keeps 10 ps in hand. In the slice that margin left 8.5 ps at sign-off's
# fast corner, and at 20 ps the top took 4,700 hold buffers, most of them
# on input ports that pass with less.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Hold kept in hand by the repair after routing, in ps (empty: 5)
export ROUTED_HOLD_MARGIN ?=
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_done.tcl

# Routing
# No repair after global routing. Its estimate put the slice clock pins
# 140 ps later than extraction does after detailed routing (438 against
# 295 ps at SS), and the repair then added 7,900 hold buffers against
# skews that are not there. The routed design is repaired on extracted
# parasitics instead.
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/detail_route_done.tcl
export POST_FILLCELL_TCL = $(TOP_FLOW_DIR)/fill_done.tcl

# Finishing: the slice's GDS is merged in, and M8 and M9 get resistance for
# the final report's drop analysis
export ADDITIONAL_GDS = $(SLICE_FINAL)/mrg_slice.gds
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_start.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_done.tcl
