# Merge block build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
PYTHON ?= python3

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/equiv.mk

# Content stamps
# A stage runs again when the content of its sources changes, not their
# dates. Each stamp holds the checksums of the files that STAMP_FILES_name
# lists, and is written only when they differ, so a fresh checkout of the
# same sources rebuilds nothing.
STAMPS = $(BUILD_DIR)/stamps
.PHONY: FORCE
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	$(if $(strip $(STAMP_FILES_$*)),,$(error no source files for the stamp $*))
	@sha256sum $(STAMP_FILES_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: sources of $* changed"; fi

.PHONY: all
all: slice-check

# ---------------------------------------------------------------------------
# Slice: synthesis, floorplan, placement, clock tree, routing and views
# ---------------------------------------------------------------------------

SLICE_BUILD = $(BUILD_DIR)/mrg_slice
SLICE_CONFIG = $(PROJECT_DIR)/flow/mrg_slice/config.mk
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/mrg_slice/base
SLICE_NETLIST = $(SLICE_BUILD)/synth/mrg_slice.v
SLICE_PLAN = $(SLICE_BUILD)/floorplan/plan.tcl
SLICE_SUMMARY = $(SLICE_BUILD)/floorplan/plan.json
SLICE_FINAL = $(SLICE_BUILD)/final
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_VIEW_DB ?= $(SLICE_RESULTS)/6_final.odb
SLICE_RTL = rtl/mrg_pkg.sv $(filter-out rtl/mrg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC = $(wildcard constraints/mrg_slice/*.sdc)
SLICE_HOOKS = flow/scan_swap.tcl flow/scan_stitch.tcl flow/check_place.tcl $(SLICE_CONFIG) \
  flow/port_buffers.tcl flow/spare_cells.tcl $(addprefix flow/mrg_slice/,outline.tcl macros.tcl tapcell.tcl pdn.tcl floorplan_done.tcl pins.tcl \
    global_place_skip_io_done.tcl global_place_done.tcl place_done.tcl)
SLICE_CTS_HOOKS = flow/stage_report.tcl flow/mrg_slice/cts_start.tcl flow/mrg_slice/cts_done.tcl

# Cells kept out of the slice, in synthesis and layout alike: the platform's
# small and scan cells, clock gates (instantiated ones stay), and the flops
# and latches that have no scan twin
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

SLICE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD) \
  SLICE_BUILD=$(SLICE_BUILD) ROUTED_REPAIR=$(SLICE_ROUTED_REPAIR) DONT_USE_CELLS="$(SLICE_DONT_USE)"

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
SLICE_LEFS = $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeram7_64x256.lef

.PHONY: slice-synth slice-plan slice-floorplan slice-place slice-check slice-image slice-clean
.PHONY: slice-cts slice-grt slice-route slice-final slice-views slice-final-image
slice-synth: $(SLICE_NETLIST)
slice-plan: $(SLICE_PLAN)
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_FINAL)/mrg_slice.gds
slice-views: $(SLICE_VIEWS)/mrg_slice.lef

STAMP_FILES_slice_synth = $(SLICE_RTL) constraints/mrg_slice/common.sdc tools/synth.tcl
$(SLICE_NETLIST): $(STAMPS)/slice_synth.sum
	@mkdir -p $(dir $@)
	@echo "Synthesis of mrg_slice, log in $(dir $@)log.txt"
	$(SYNTH) -top mrg_slice -sdc constraints/mrg_slice/common.sdc -out $(dir $@) \
	  -dont_use "$(SLICE_DONT_USE)" $(SLICE_RTL) > $(dir $@)log.txt 2>&1 || (tail -20 $(dir $@)log.txt; exit 1)
	@tail -4 $(dir $@)log.txt

STAMP_FILES_slice_plan = flow/floorplan.py
$(SLICE_PLAN): $(SLICE_NETLIST) $(STAMPS)/slice_plan.sum
	$(PYTHON) flow/floorplan.py --netlist $(SLICE_NETLIST) --top mrg_slice \
	  $(addprefix --lef ,$(SLICE_LEFS)) --out $@ --summary $(SLICE_SUMMARY)

# Each stage runs anew once its inputs change; the flow's own rules would
# redo synthesis on every call.
STAMP_FILES_slice_floorplan = $(SLICE_SDC) $(SLICE_HOOKS)
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_PLAN) $(STAMPS)/slice_floorplan.sum
	$(SLICE_FLOW) clean_synth clean_floorplan
	$(SLICE_FLOW) synth
	$(SLICE_FLOW) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_FLOW) clean_place
	$(SLICE_FLOW) do-place

STAMP_FILES_slice_cts = $(SLICE_CTS_HOOKS)
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(STAMPS)/slice_cts.sum
	$(SLICE_FLOW) clean_cts
	$(SLICE_FLOW) do-cts

STAMP_FILES_slice_grt = flow/mrg_slice/global_route_done.tcl
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(STAMPS)/slice_grt.sum
	$(SLICE_FLOW) clean_route
	$(SLICE_FLOW) do-5_1_grt

STAMP_FILES_slice_route = flow/mrg_slice/detail_route_done.tcl flow/mrg_slice/fill_done.tcl flow/port_buffers.tcl \
  $(SLICE_ROUTED_REPAIR)
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(STAMPS)/slice_route.sum
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

STAMP_FILES_slice_final = flow/mrg_slice/final_done.tcl
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb $(STAMPS)/slice_final.sum
	$(SLICE_FLOW) clean_finish
	$(SLICE_FLOW) do-finish

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_FLOW) do-gds

# Hand-off copies under the design's name, as sign-off and the top read them
$(SLICE_FINAL)/mrg_slice.gds: $(SLICE_RESULTS)/6_final.gds
	@mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/mrg_slice.def
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/mrg_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_FINAL)/mrg_slice.spef
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_FINAL)/mrg_slice.sdc
	cp $(SLICE_RESULTS)/6_final.gds $@

slice-check: $(SLICE_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_placement.py --def $(SLICE_RESULTS)/3_place.def \
	  --plan $(SLICE_SUMMARY) --config $(SLICE_CONFIG) --limits signoff/mrg_slice.limits.toml \
	  --netlist $(SLICE_NETLIST) --dont-use "$(SLICE_DONT_USE)" $(addprefix --lef ,$(SLICE_LEFS))

slice-image: $(SLICE_RESULTS)/3_place.odb
	IMAGE_DEF=$(SLICE_RESULTS)/3_place.def IMAGE_FILE=$(SLICE_BUILD)/mrg_slice_place.png \
	  $(VIEWER) flow/image.tcl

slice-final-image: $(SLICE_FINAL)/mrg_slice.gds
	IMAGE_DEF=$(SLICE_FINAL)/mrg_slice.def IMAGE_FILE=$(SLICE_BUILD)/mrg_slice_final.png \
	  $(VIEWER) flow/image.tcl

# Abstract and timing views of the routed slice, one session for each
# corner, from the constraints without their driving cells
STAMP_FILES_slice_view_sdc = constraints/mrg_slice/common.sdc
$(SLICE_VIEWS)/mrg_slice.sdc: $(STAMPS)/slice_view_sdc.sum
	@mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' constraints/mrg_slice/common.sdc > $@

STAMP_FILES_slice_views = flow/mrg_slice/views.tcl
$(SLICE_VIEWS)/mrg_slice.lef: $(SLICE_VIEW_DB) $(SLICE_VIEWS)/mrg_slice.sdc $(STAMPS)/slice_views.sum
	for corner in slow fast typical; do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner SLICE_DB=$(SLICE_VIEW_DB) VIEW_DIR=$(SLICE_VIEWS) \
	  VIEW_SDC=$(SLICE_VIEWS)/mrg_slice.sdc SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  $(PNR) flow/mrg_slice/views.tcl > $(SLICE_VIEWS)/$$corner.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/$$corner.log; exit 1; }; \
	  grep "^Slice views" $(SLICE_VIEWS)/$$corner.log; \
	done

slice-clean:
	rm -rf $(SLICE_BUILD)

# ---------------------------------------------------------------------------
# Top: slice views, synthesis, floorplan and placement
# ---------------------------------------------------------------------------

TOP_BUILD = $(BUILD_DIR)/mrg_top
TOP_CONFIG = $(PROJECT_DIR)/flow/mrg_top/config.mk
TOP_RESULTS = $(TOP_BUILD)/results/asap7/mrg_top/base
TOP_NETLIST = $(TOP_BUILD)/synth/mrg_top.v
TOP_PLAN = $(TOP_BUILD)/floorplan/plan.tcl
TOP_FINAL = $(TOP_BUILD)/final
TOP_RTL = $(SLICE_RTL)
TOP_SDC = $(wildcard constraints/mrg_top/*.sdc)
TOP_HOOKS = flow/check_place.tcl flow/port_buffers.tcl flow/spare_cells.tcl $(TOP_CONFIG) $(addprefix flow/mrg_top/,floorplan_start.tcl floorplan.tcl tapcell.tcl \
  pdn.tcl floorplan_done.tcl scan_chains.tcl global_place_done.tcl place_done.tcl)
TOP_CTS_HOOKS = flow/stage_report.tcl $(addprefix flow/mrg_top/,clock_tree.tcl cts_done.tcl clock_report.tcl)
TOP_ROUTE_HOOKS = $(addprefix flow/mrg_top/,global_route_done.tcl detail_route_done.tcl fill_done.tcl)
TOP_FINAL_HOOKS = $(addprefix flow/mrg_top/,final_start.tcl final_done.tcl)

# The TAP resets asynchronously and the lockup latches are instantiated, so
# the top keeps the DFFASRHQN and DLL cells that the slice bars.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL*

TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) \
  SLICE_VIEWS=$(SLICE_VIEWS) SLICE_FINAL=$(SLICE_FINAL) ROUTER_SETTINGS=$(TOP_ROUTER_SETTINGS) \
  ROUTED_REPAIR=$(TOP_ROUTED_REPAIR) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-plan top-bumps top-floorplan top-place top-image top-timing top-clean
.PHONY: top-cts top-grt top-route top-final top-final-image
top-synth: $(TOP_NETLIST)
top-plan: $(TOP_PLAN)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL)/mrg_top.gds

STAMP_FILES_top_synth = $(TOP_RTL) constraints/mrg_top/common.sdc tools/synth.tcl
$(TOP_NETLIST): $(STAMPS)/top_synth.sum $(SLICE_VIEWS)/mrg_slice.lef
	@mkdir -p $(dir $@)
	@echo "Synthesis of mrg_top, log in $(dir $@)log.txt"
	$(SYNTH) -top mrg_top -sdc constraints/mrg_top/common.sdc -out $(dir $@) \
	  -dont_use "$(TOP_DONT_USE)" -lib $(SLICE_VIEWS)/mrg_slice_slow.lib -lef $(SLICE_VIEWS)/mrg_slice.lef \
	  $(TOP_RTL) > $(dir $@)log.txt 2>&1 || (tail -20 $(dir $@)log.txt; exit 1)
	@tail -4 $(dir $@)log.txt

STAMP_FILES_top_plan = flow/floorplan.py
$(TOP_PLAN): $(TOP_NETLIST) $(SLICE_VIEWS)/mrg_slice.lef $(STAMPS)/top_plan.sum
	$(PYTHON) flow/floorplan.py top --netlist $(TOP_NETLIST) --slice-lef $(SLICE_VIEWS)/mrg_slice.lef \
	  --out $@ --make $(TOP_BUILD)/floorplan/floorplan.mk --bumps $(TOP_BUILD)/floorplan/bumps.toml \
	  --summary $(TOP_BUILD)/floorplan/plan.json

# Sign-off reads the committed bump list: rewrite it when the die changes
top-bumps: $(TOP_PLAN)
	cp $(TOP_BUILD)/floorplan/bumps.toml signoff/mrg_top.bumps.toml

STAMP_FILES_top_floorplan = $(TOP_SDC) $(TOP_HOOKS) $(TOP_ROUTER_SETTINGS) signoff/mrg_top.bumps.toml
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_PLAN) $(STAMPS)/top_floorplan.sum
	$(TOP_FLOW) clean_synth clean_floorplan
	$(TOP_FLOW) synth
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) do-place

STAMP_FILES_top_cts = $(TOP_CTS_HOOKS)
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(SLICE_VIEWS)/mrg_slice.lef $(STAMPS)/top_cts.sum
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) do-cts

STAMP_FILES_top_route = $(TOP_ROUTE_HOOKS) flow/port_buffers.tcl $(TOP_ROUTED_REPAIR)
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top_route.sum
	$(TOP_FLOW) clean_route
	$(TOP_FLOW) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

STAMP_FILES_top_final = $(TOP_FINAL_HOOKS)
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(SLICE_FINAL)/mrg_slice.gds $(STAMPS)/top_final.sum
	$(TOP_FLOW) clean_finish
	$(TOP_FLOW) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP_FLOW) do-gds

# Hand-off copies under the design's name, as sign-off reads them
$(TOP_FINAL)/mrg_top.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/mrg_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/mrg_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/mrg_top.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/mrg_top.sdc
	cp $(TOP_RESULTS)/6_final.gds $@

# Abstract and timing views of the routed top, one session for each corner,
# from the constraints without their driving cells
TOP_VIEWS = $(TOP_BUILD)/views

$(TOP_VIEWS)/mrg_top.sdc: $(STAMPS)/top_view_sdc.sum
	@mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' constraints/mrg_top/common.sdc > $@

STAMP_FILES_top_view_sdc = constraints/mrg_top/common.sdc
STAMP_FILES_top_views = flow/mrg_top/views.tcl
$(TOP_VIEWS)/mrg_top.lef: $(TOP_FINAL)/mrg_top.gds $(TOP_VIEWS)/mrg_top.sdc $(STAMPS)/top_views.sum
	for corner in slow fast typical; do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner TOP_DB=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(TOP_VIEWS) \
	  VIEW_SDC=$(TOP_VIEWS)/mrg_top.sdc TOP_SPEF=$(TOP_RESULTS)/6_final.spef SLICE_VIEWS=$(SLICE_VIEWS) \
	  $(PNR) flow/mrg_top/views.tcl > $(TOP_VIEWS)/$$corner.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	  grep "^Top views" $(TOP_VIEWS)/$$corner.log; \
	done

# Hand-off: GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each
# level, with the scan chain listings
HANDOFF = $(BUILD_DIR)/handoff

.PHONY: top-views handoff
top-views: $(TOP_VIEWS)/mrg_top.lef

handoff: $(SLICE_VIEWS)/mrg_slice.lef $(TOP_VIEWS)/mrg_top.lef
	@mkdir -p $(HANDOFF)
	cp $(SLICE_FINAL)/mrg_slice.gds $(SLICE_FINAL)/mrg_slice.v $(SLICE_FINAL)/mrg_slice.spef $(HANDOFF)/
	cp $(SLICE_VIEWS)/mrg_slice.lef $(SLICE_VIEWS)/mrg_slice_slow.lib $(SLICE_VIEWS)/mrg_slice_fast.lib \
	  $(SLICE_VIEWS)/mrg_slice_typical.lib $(HANDOFF)/
	cp constraints/mrg_slice/func.sdc $(HANDOFF)/mrg_slice_func.sdc
	cp $(TOP_FINAL)/mrg_top.gds $(TOP_FINAL)/mrg_top.v $(TOP_FINAL)/mrg_top.spef $(HANDOFF)/
	cp $(TOP_VIEWS)/mrg_top.lef $(TOP_VIEWS)/mrg_top_slow.lib $(TOP_VIEWS)/mrg_top_fast.lib \
	  $(TOP_VIEWS)/mrg_top_typical.lib $(HANDOFF)/
	for mode in func shift capture mbist; do cp constraints/mrg_top/$$mode.sdc $(HANDOFF)/mrg_top_$$mode.sdc; done
	cp constraints/mrg_top/common.sdc $(HANDOFF)/common.sdc
	cp $(SLICE_RESULTS)/scan_chains.txt $(HANDOFF)/mrg_slice_scan_chains.txt
	cp $(TOP_RESULTS)/scan_chains.txt $(HANDOFF)/mrg_top_scan_chains.txt
	@echo "handoff: views of both levels in $(HANDOFF)"

top-final-image: $(TOP_FINAL)/mrg_top.gds
	IMAGE_DEF=$(TOP_FINAL)/mrg_top.def IMAGE_FILE=$(TOP_BUILD)/mrg_top_final.png \
	  SLICE_LEF=$(SLICE_VIEWS)/mrg_slice.lef FLOW_HOME=$(FLOW_HOME) $(VIEWER) flow/mrg_top/image.tcl

top-image: $(TOP_RESULTS)/3_place.odb
	IMAGE_DEF=$(TOP_RESULTS)/3_place.def IMAGE_FILE=$(TOP_BUILD)/mrg_top_place.png \
	  SLICE_LEF=$(SLICE_VIEWS)/mrg_slice.lef FLOW_HOME=$(FLOW_HOME) $(VIEWER) flow/mrg_top/image.tcl

# Placed timing at the slow corner in each mode, one session a mode
TOP_MODES = func shift capture mbist
TIMING_THREADS ?= 4

top-timing: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(TOP_BUILD)/timing
	@libs="$$($(TOP_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	if [ -z "$$libs" ]; then echo "top-timing: no slow-corner libraries"; exit 1; fi; \
	for mode in $(TOP_MODES); do \
	  log=$(TOP_BUILD)/timing/$$mode.log; \
	  echo "Placed timing of mode $$mode, log in $$log"; \
	  FLOW_HOME=$(FLOW_HOME) MODE_LIBS="$$libs" MODE_DB=$< MODE_SDC=$(PROJECT_DIR)/constraints/mrg_top/$$mode.sdc \
	    $(PNR) -threads $(TIMING_THREADS) flow/mode_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  wns=$$(sed -n 's/^worst slack max //p' $$log); \
	  tns=$$(sed -n 's/^tns max //p' $$log); \
	  if [ -z "$$wns" ] || [ -z "$$tns" ]; then echo "top-timing: no slack in $$log"; exit 1; fi; \
	  printf '%-8s WNS %9s ps  TNS %12s ps\n' $$mode $$wns $$tns; \
	done

top-clean:
	rm -rf $(TOP_BUILD) $(SLICE_VIEWS)

# ---------------------------------------------------------------------------
# Netlist tests: scan shift, reset check and MBIST
# ---------------------------------------------------------------------------

# The routed layouts by default. Each netlist is named after its layout, so
# that a run on another layout writes its own.
NETLIST_BUILD = $(BUILD_DIR)/netlist
NETLIST_THREADS ?= 4
NETLIST_LEVELS ?= mrg_slice mrg_top
SLICE_SIM_LAYOUT ?= $(SLICE_RESULTS)/6_final.odb
TOP_SIM_LAYOUT ?= $(TOP_RESULTS)/6_final.odb
SLICE_SIM_NETLIST = $(NETLIST_BUILD)/mrg_slice_$(basename $(notdir $(SLICE_SIM_LAYOUT))).v
TOP_SIM_NETLIST = $(NETLIST_BUILD)/mrg_top_$(basename $(notdir $(TOP_SIM_LAYOUT))).v
NETLIST_FILES_mrg_slice = $(SLICE_SIM_NETLIST)
NETLIST_FILES_mrg_top = $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST)
NETLIST_TEST_scan-sim = scan
NETLIST_TEST_xcheck = xcheck
NETLIST_TEST_mbist-sim = mbist

.PHONY: netlist-tests scan-sim xcheck mbist-sim
netlist-tests: scan-sim xcheck mbist-sim

STAMP_FILES_sim_netlist = tools/sim_netlist.tcl
$(SLICE_SIM_NETLIST): $(SLICE_SIM_LAYOUT) $(STAMPS)/sim_netlist.sum
	@mkdir -p $(dir $@)
	SIM_LAYOUT=$< SIM_NETLIST=$@ FLOW_HOME=$(FLOW_HOME) $(SIM_NETLIST_WRITER) > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	@grep '^Simulation netlist' $@.log

$(TOP_SIM_NETLIST): $(TOP_SIM_LAYOUT) $(STAMPS)/sim_netlist.sum
	@mkdir -p $(dir $@)
	SIM_LAYOUT=$< SIM_NETLIST=$@ FLOW_HOME=$(FLOW_HOME) $(SIM_NETLIST_WRITER) > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	@grep '^Simulation netlist' $@.log

# Each level runs even when another failed, and the target fails if any did
scan-sim xcheck mbist-sim: $(sort $(foreach level,$(NETLIST_LEVELS),$(NETLIST_FILES_$(level))))
	@status=0; \
	$(foreach level,$(NETLIST_LEVELS),NETLIST_BUILD=$(NETLIST_BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=$(NETLIST_THREADS) \
	  $(NETLIST_TESTS) $(NETLIST_TEST_$@) $(level) $(NETLIST_FILES_$(level)) || status=1;) \
	exit $$status

# ---------------------------------------------------------------------------
# Tests, protocol models and sign-off
# ---------------------------------------------------------------------------

SIGNOFF = signoff
SIGNOFF_OUT ?= build/signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test model bench-signoff early ci signoff

# Reference model against the published vectors
test:
	$(PYTHON) -m pytest -q tests/test_refmodel.py

# Hazard protocol models (outside CI)
model:
	BUILD_DIR=$(BUILD_DIR)/protocol bash protocol/run_models.sh

# Bench, design and lock checks at both levels, each in its own folder
bench-signoff:
	$(SIGNOFF) run signoff/mrg_top.toml --only $(CI_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/ci_mrg_top
	$(SIGNOFF) run signoff/mrg_slice.toml --only $(CI_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/ci_mrg_slice

# Constraints and taps before routing: the placed slice, the synthesized top
early: $(SLICE_RESULTS)/3_place.odb $(TOP_NETLIST)
	$(SIGNOFF) run signoff/mrg_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_mrg_slice
	$(SIGNOFF) run signoff/mrg_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early_mrg_top

# Everything CI runs, in order
ci: test bench-signoff slice-check slice-equiv early

# Whole sign-off, outside CI. Each level is built to GDS and signed off,
# the slice first, since the top's run needs its report. The netlist benches
# and the project's own checks follow. Every step runs even when an earlier
# one failed, and the target fails at the end if any did.
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed_steps.txt

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory slice-final slice-views || echo "slice layout" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/mrg_slice.toml -j $(THREADS) || echo "slice sign-off" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory top-final top-final-image || echo "top layout" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/mrg_top.toml -j $(THREADS) || echo "top sign-off" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory handoff || echo "hand-off views" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory netlist-tests || echo "netlist benches" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-checks || echo "own checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every step passed"

# ---------------------------------------------------------------------------
# Own checks: flat timing, clock figures, layout targets and total IR drop
# ---------------------------------------------------------------------------

include $(PROJECT_DIR)/scripts/checks.mk

.PHONY: own-checks
own-checks: check-targets
