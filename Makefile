# Merge block build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build
PYTHON ?= python3

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/equiv.mk

.PHONY: all
all: slice-check

# ---------------------------------------------------------------------------
# Slice: synthesis, floorplan, placement and checks
# ---------------------------------------------------------------------------

SLICE_BUILD = $(BUILD_DIR)/mrg_slice
SLICE_CONFIG = $(PROJECT_DIR)/flow/mrg_slice/config.mk
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/mrg_slice/base
SLICE_NETLIST = $(SLICE_BUILD)/synth/mrg_slice.v
SLICE_PLAN = $(SLICE_BUILD)/floorplan/plan.tcl
SLICE_SUMMARY = $(SLICE_BUILD)/floorplan/plan.json
SLICE_RTL = rtl/mrg_pkg.sv $(filter-out rtl/mrg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC = $(wildcard constraints/mrg_slice/*.sdc)
SLICE_HOOKS = flow/scan_swap.tcl flow/scan_stitch.tcl flow/check_place.tcl $(wildcard flow/mrg_slice/*.tcl) $(SLICE_CONFIG)

# Cells kept out of the slice, in synthesis and layout alike: the platform's
# small and scan cells, clock gates (instantiated ones stay), and the flops
# and latches that have no scan twin
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

SLICE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD) \
  SLICE_BUILD=$(SLICE_BUILD) DONT_USE_CELLS="$(SLICE_DONT_USE)"

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
SLICE_LEFS = $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeram7_64x256.lef

.PHONY: slice-synth slice-plan slice-floorplan slice-place slice-check slice-image slice-clean
slice-synth: $(SLICE_NETLIST)
slice-plan: $(SLICE_PLAN)
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb

$(SLICE_NETLIST): $(SLICE_RTL) constraints/mrg_slice/common.sdc tools/synth.tcl
	@mkdir -p $(dir $@)
	@echo "Synthesis of mrg_slice, log in $(dir $@)log.txt"
	$(SYNTH) -top mrg_slice -sdc constraints/mrg_slice/common.sdc -out $(dir $@) \
	  -dont_use "$(SLICE_DONT_USE)" $(SLICE_RTL) > $(dir $@)log.txt 2>&1 || (tail -20 $(dir $@)log.txt; exit 1)
	@tail -4 $(dir $@)log.txt

$(SLICE_PLAN): $(SLICE_NETLIST) flow/floorplan.py
	$(PYTHON) flow/floorplan.py --netlist $(SLICE_NETLIST) --top mrg_slice \
	  $(addprefix --lef ,$(SLICE_LEFS)) --out $@ --summary $(SLICE_SUMMARY)

# Each stage runs anew once its inputs change; the flow's own rules would
# redo synthesis on every call.
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_PLAN) $(SLICE_SDC) $(SLICE_HOOKS)
	$(SLICE_FLOW) clean_synth clean_floorplan
	$(SLICE_FLOW) synth
	$(SLICE_FLOW) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_FLOW) clean_place
	$(SLICE_FLOW) do-place

slice-check: $(SLICE_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_placement.py --def $(SLICE_RESULTS)/3_place.def \
	  --plan $(SLICE_SUMMARY) --config $(SLICE_CONFIG) --limits signoff/mrg_slice.limits.toml \
	  --netlist $(SLICE_NETLIST) --dont-use "$(SLICE_DONT_USE)" $(addprefix --lef ,$(SLICE_LEFS))

slice-image: $(SLICE_RESULTS)/3_place.odb
	IMAGE_DEF=$(SLICE_RESULTS)/3_place.def IMAGE_FILE=$(SLICE_BUILD)/mrg_slice_place.png \
	  $(VIEWER) flow/image.tcl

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
TOP_RTL = $(SLICE_RTL)
TOP_SDC = $(wildcard constraints/mrg_top/*.sdc)
TOP_HOOKS = $(wildcard flow/mrg_top/*.tcl) $(TOP_CONFIG)

# The slice's views come from its placed database until it is routed
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_VIEW_DB ?= $(SLICE_RESULTS)/3_place.odb

# The TAP resets asynchronously and the lockup latches are instantiated, so
# the top keeps the DFFASRHQN and DLL cells that the slice bars.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL*

TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) \
  SLICE_VIEWS=$(SLICE_VIEWS) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-views top-synth top-plan top-bumps top-floorplan top-place top-image top-clean
top-views: $(SLICE_VIEWS)/mrg_slice.lef
top-synth: $(TOP_NETLIST)
top-plan: $(TOP_PLAN)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

# One session for each corner
$(SLICE_VIEWS)/mrg_slice.lef: $(SLICE_VIEW_DB) flow/mrg_top/slice_views.tcl constraints/mrg_slice/common.sdc
	@mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typical; do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner SLICE_DB=$(SLICE_VIEW_DB) VIEW_DIR=$(SLICE_VIEWS) \
	  SLICE_SDC=$(PROJECT_DIR)/constraints/mrg_slice/common.sdc \
	  $(PNR) flow/mrg_top/slice_views.tcl > $(SLICE_VIEWS)/$$corner.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/$$corner.log; exit 1; }; \
	  grep "^Slice views" $(SLICE_VIEWS)/$$corner.log; \
	done

$(TOP_NETLIST): $(TOP_RTL) constraints/mrg_top/common.sdc tools/synth.tcl $(SLICE_VIEWS)/mrg_slice.lef
	@mkdir -p $(dir $@)
	@echo "Synthesis of mrg_top, log in $(dir $@)log.txt"
	$(SYNTH) -top mrg_top -sdc constraints/mrg_top/common.sdc -out $(dir $@) \
	  -dont_use "$(TOP_DONT_USE)" -lib $(SLICE_VIEWS)/mrg_slice_slow.lib -lef $(SLICE_VIEWS)/mrg_slice.lef \
	  $(TOP_RTL) > $(dir $@)log.txt 2>&1 || (tail -20 $(dir $@)log.txt; exit 1)
	@tail -4 $(dir $@)log.txt

$(TOP_PLAN): $(TOP_NETLIST) $(SLICE_VIEWS)/mrg_slice.lef flow/floorplan.py
	$(PYTHON) flow/floorplan.py top --netlist $(TOP_NETLIST) --slice-lef $(SLICE_VIEWS)/mrg_slice.lef \
	  --out $@ --make $(TOP_BUILD)/floorplan/floorplan.mk --bumps $(TOP_BUILD)/floorplan/bumps.toml \
	  --summary $(TOP_BUILD)/floorplan/plan.json

# Sign-off reads the committed bump list: rewrite it when the die changes
top-bumps: $(TOP_PLAN)
	cp $(TOP_BUILD)/floorplan/bumps.toml signoff/mrg_top.bumps.toml

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_PLAN) $(TOP_SDC) $(TOP_HOOKS) signoff/mrg_top.bumps.toml
	$(TOP_FLOW) clean_synth clean_floorplan
	$(TOP_FLOW) synth
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) do-place

top-image: $(TOP_RESULTS)/3_place.odb
	IMAGE_DEF=$(TOP_RESULTS)/3_place.def IMAGE_FILE=$(TOP_BUILD)/mrg_top_place.png \
	  SLICE_LEF=$(SLICE_VIEWS)/mrg_slice.lef FLOW_HOME=$(FLOW_HOME) $(VIEWER) flow/mrg_top/image.tcl

top-clean:
	rm -rf $(TOP_BUILD) $(SLICE_VIEWS)

# ---------------------------------------------------------------------------
# Tests, protocol models and sign-off
# ---------------------------------------------------------------------------

SIGNOFF = signoff
SIGNOFF_OUT ?= build/signoff
CI_CHECKS ?= lock,design,bench

.PHONY: test model bench-signoff early ci signoff

# Reference model against the published vectors
test:
	$(PYTHON) -m pytest -q tests/test_refmodel.py

# Hazard protocol models (outside CI)
model:
	BUILD_DIR=$(BUILD_DIR)/protocol bash protocol/run_models.sh

# Bench, design and lock checks at both levels, each in its own folder
bench-signoff:
	$(SIGNOFF) run signoff/mrg_top.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_mrg_top
	$(SIGNOFF) run signoff/mrg_slice.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_mrg_slice

# Constraints and taps before routing: the placed slice, the synthesized top
early: $(SLICE_RESULTS)/3_place.odb $(TOP_NETLIST)
	$(SIGNOFF) run signoff/mrg_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_mrg_slice
	$(SIGNOFF) run signoff/mrg_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early_mrg_top

# Everything CI runs, in order
ci: test bench-signoff slice-check slice-equiv early
