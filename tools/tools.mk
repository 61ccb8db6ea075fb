# Tool commands
#
# The only place that names the tools. The Makefile runs each step through
# these variables.

FLOW_HOME ?= /opt/orfs/flow
# The synthesis script and the hooks read it from the environment
export FLOW_HOME
THREADS ?= 8

# Synthesis: gatesyn with the project's script
SYNTH_EXE ?= gatesyn
SYNTH = $(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl -threads $(THREADS)

# Place and route: laypnr runs the OpenROAD-flow-scripts stages
PNR_EXE ?= /usr/local/bin/laypnr
PNR = $(PNR_EXE) -exit -no_splash
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Pictures: laypnr draws none, so OpenROAD renders the DEF
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck

# Netlist benches: the router writes the netlist from a layout, Poppy runs
# the scan shift, reset and MBIST benches on it
SIM_NETLIST_WRITER = $(PNR) $(PROJECT_DIR)/tools/sim_netlist.tcl
NETLIST_TESTS = $(PROJECT_DIR)/tools/run_netlist_tests.sh

# Top-level bench on the RTL, run in Poppy: BENCH_DESIGN names the design
# file and BENCH_PLUSARGS adds plusargs to every run
TOP_BENCH = $(PROJECT_DIR)/tools/run_bench.sh poppy

# TAP bench: Poppy runs it on the RTL against the hand-off's TAP description
TAP_TESTS = $(PROJECT_DIR)/tools/run_tap_check.sh

# Settings of laypnr's own for the top's flow, sourced by its first hook
TOP_ROUTER_SETTINGS = $(PROJECT_DIR)/tools/top_router_settings.tcl

# Repair of the top's routed design on extracted parasitics, sourced after
# detailed routing
TOP_ROUTED_REPAIR = $(PROJECT_DIR)/tools/top_routed_repair.tcl

# Repair of the slice's routed design on extracted parasitics
SLICE_ROUTED_REPAIR = $(PROJECT_DIR)/tools/slice_routed_repair.tcl
