# Merge block build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Part: x8 is the 8-lane part of releases 1.0 to 1.4, x16 the 16-lane
# derivative of releases 2.0 and 2.1 (specification, section The 16-lane
# derivative). The derivative builds from the same RTL with its own package
# (LANES = 16 and its IDCODE) and its own MAC control, whose hash unit lets
# a waiting check take turns with the MACs, in a build folder of its own,
# and is signed off at levels of its own, so that both parts build side by
# side. rtl/mrg_*.sv stay the 8-lane part's, as signed off.
PART ?= x8
ifeq ($(PART),x8)
BUILD_DIR ?= $(PROJECT_DIR)/build
PART_PACKAGE = rtl/mrg_pkg.sv
PART_SUFFIX =
SLICE_LEVEL = mrg_slice
TOP_LEVEL = mrg_top
else ifeq ($(PART),x16)
BUILD_DIR ?= $(PROJECT_DIR)/build/x16
PART_PACKAGE = rtl/x16/mrg_pkg.sv
PART_MODULES = rtl/x16/mrg_mac_ctrl.sv
PART_REPLACED = $(patsubst rtl/x16/%,rtl/%,$(PART_MODULES))
PART_SUFFIX = _x16
SLICE_LEVEL = mrg_slice_x16
TOP_LEVEL = mrg_top_x16
# Flow settings of the derivative (specification, section The 16-lane
# derivative). The slice keeps 30 ps of hold in hand after the tree and
# 20 ps after routing, since flat timing read hold inside the 8-lane slice
# 11 ps under its own sign-off's (runs R18 and R20). The top's tree gives
# the root and each branch a buffer for each arm (CLOCK_TREE_SPLIT): on the
# wider die one root buffer drove both long arms. The root stands 11 um
# west of the middle between the branches, where the west arm, which runs
# back along the trunk, took 14 ps more than the east arm with the root in
# the middle and 11 ps less with it 20 um west (run R23). The wires keep the
# least width, since sign-off's extraction rules hold one width a layer and
# price a wider wire's resistance as the least width's. The top's
# routed repair keeps 15 ps of hold in hand, since with 5 the flat die read
# 2.9 ps on a scan input at the fast corner (run R22). A tap's delay
# buffers stop at the slices' registers' mean arrival at either corner
# (CLOCK_TAP_SLOW): the return arbiter's tap, the deepest, matched at the
# fast corner alone runs behind the slices at the slow corner.
SLICE_PART_SETTINGS = HOLD_SLACK_MARGIN=30 ROUTED_HOLD_MARGIN=20
TOP_PART_SETTINGS = CLOCK_TREE_SPLIT=1 CLOCK_ROOT_OFFSET=11 ROUTED_HOLD_MARGIN=15 CLOCK_TAP_SLOW=1
# The top's M8 and M9 mesh takes a pitch of 10 um, laid so that each bump
# stands midway between two straps of its rail in each direction and feeds
# four points. With the 8-lane mesh at 10.8 um the derivative's die gave
# 200 VDD and 231 VSS feed points for 120 bumps each, and the top's VSS drop
# read 1.73% against 1.6% (run R23).
TOP_PLAN_ARGS = --mesh-pitch 10
else
$(error PART must be x8 or x16)
endif
PYTHON ?= python3

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/equiv.mk

# Content stamps
# A stage runs again when the content of its sources changes, not their
# dates. Each stamp holds the checksums of the files that STAMP_FILES_name
# lists, and the settings that STAMP_TEXT_name gives from this file, and is
# written only when they differ. Files are named from the project's root,
# so a checkout at another path with the same sources and build folder
# rebuilds nothing.
STAMPS = $(BUILD_DIR)/stamps
.PHONY: FORCE
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	$(if $(strip $(STAMP_FILES_$*)),,$(error no source files for the stamp $*))
	@{ sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(STAMP_FILES_$*)); $(if $(strip $(STAMP_TEXT_$*)),echo 'settings: $(strip $(STAMP_TEXT_$*))';) } > $@.new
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
SLICE_RTL = $(PART_PACKAGE) $(filter-out rtl/mrg_pkg.sv $(PART_REPLACED),$(sort $(wildcard rtl/*.sv))) $(PART_MODULES)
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
  SLICE_BUILD=$(SLICE_BUILD) ROUTED_REPAIR=$(SLICE_ROUTED_REPAIR) DONT_USE_CELLS="$(SLICE_DONT_USE)" $(SLICE_PART_SETTINGS)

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

# The 8-lane slice's outline, fixed at RTL freeze (specification, section
# RTL freeze). The derivative's outline comes from its own synthesis, with
# the growth of the standard-cell area from synthesis (scan flops counted)
# to the routed slice that the 8-lane part measured in run R20, 7,437.7 to
# 8,320.5 um2, sized for 54% so that both the placed slice (which the
# placement check holds to 53% within 2 points) and the routed one lie
# within the target: sized for 53%, run R21 placed at 50.9% and routed at
# 53.29% (specification, section The 16-lane derivative).
ifeq ($(PART),x8)
SLICE_OUTLINE_ARGS = --die 162.432 172.800
else
SLICE_OUTLINE_ARGS = --utilization 0.54 --repair-growth 0.1187
endif
STAMP_FILES_slice_plan = flow/floorplan.py
STAMP_TEXT_slice_plan = $(SLICE_OUTLINE_ARGS)
$(SLICE_PLAN): $(SLICE_NETLIST) $(STAMPS)/slice_plan.sum
	$(PYTHON) flow/floorplan.py --netlist $(SLICE_NETLIST) --top mrg_slice $(SLICE_OUTLINE_ARGS) \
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
STAMP_TEXT_slice_cts = $(SLICE_PART_SETTINGS)
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(STAMPS)/slice_cts.sum
	$(SLICE_FLOW) clean_cts
	$(SLICE_FLOW) do-cts

STAMP_FILES_slice_grt = flow/mrg_slice/global_route_done.tcl
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(STAMPS)/slice_grt.sum
	$(SLICE_FLOW) clean_route
	$(SLICE_FLOW) do-5_1_grt

STAMP_TEXT_slice_route = $(SLICE_PART_SETTINGS)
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

# Hand-off copies under the design's name, as sign-off and the top read them.
# The GDS gets a fixed date, so that streaming the same layout again gives
# the same bytes and the slice's own sign-off run still names it.
STAMP_FILES_gds_date = scripts/gds_fixed_date.py
$(SLICE_FINAL)/mrg_slice.gds: $(SLICE_RESULTS)/6_final.gds $(STAMPS)/gds_date.sum
	@mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/mrg_slice.def
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/mrg_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_FINAL)/mrg_slice.spef
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_FINAL)/mrg_slice.sdc
	$(PYTHON) scripts/gds_fixed_date.py $(SLICE_RESULTS)/6_final.gds $@

slice-check: $(SLICE_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_placement.py --def $(SLICE_RESULTS)/3_place.def \
	  --plan $(SLICE_SUMMARY) --config $(SLICE_CONFIG) --limits signoff/$(SLICE_LEVEL).limits.toml \
	  --netlist $(SLICE_NETLIST) --dont-use "$(SLICE_DONT_USE)" $(addprefix --lef ,$(SLICE_LEFS))

slice-image: $(SLICE_RESULTS)/3_place.odb
	IMAGE_DEF=$(SLICE_RESULTS)/3_place.def IMAGE_FILE=$(SLICE_BUILD)/mrg_slice_place.png \
	  $(VIEWER) flow/image.tcl

slice-final-image: $(SLICE_FINAL)/mrg_slice.gds
	IMAGE_DEF=$(SLICE_FINAL)/mrg_slice.def IMAGE_FILE=$(SLICE_BUILD)/mrg_slice_final.png \
	  $(VIEWER) flow/image.tcl

# Abstract and timing views of the routed slice, one session for each
# corner, from the constraints without their driving cells
SLICE_VIEW_FILES = mrg_slice.lef $(foreach corner,slow fast typical,mrg_slice_$(corner).lib mrg_slice_$(corner)_clock.tcl)

# Manifest of a views folder: the checksums of its views and of the
# database and SPEF that they were written from, with the DEF and netlist
# that the same stage wrote. The own checks compare it with the layout under
# check. The LEF is removed when no manifest can be written, so that the
# views are written again.
# $(1) views folder, $(2) database, $(3) SPEF, $(4) view files
view_manifest = $(PYTHON) $(PROJECT_DIR)/scripts/check_targets.py manifest --out $(1)/manifest.json --database $(2) \
  --def $(basename $(2)).def --netlist $(basename $(2)).v --parasitics $(3) $(addprefix $(1)/,$(4))

# $(1) views folder, $(2) database, $(3) SPEF
define slice_views
	for corner in slow fast typical; do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner SLICE_DB=$(2) VIEW_DIR=$(1) \
	  VIEW_SDC=$(SLICE_VIEWS)/mrg_slice.sdc SLICE_SPEF=$(3) \
	  $(PNR) flow/mrg_slice/views.tcl > $(1)/$$corner.log 2>&1 \
	  || { tail -20 $(1)/$$corner.log; exit 1; }; \
	  grep "^Slice views" $(1)/$$corner.log; \
	done
endef

STAMP_FILES_slice_view_sdc = constraints/mrg_slice/common.sdc
$(SLICE_VIEWS)/mrg_slice.sdc: $(STAMPS)/slice_view_sdc.sum
	@mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' constraints/mrg_slice/common.sdc > $@

STAMP_FILES_slice_views = flow/mrg_slice/views.tcl
$(SLICE_VIEWS)/mrg_slice.lef: $(SLICE_VIEW_DB) $(SLICE_VIEWS)/mrg_slice.sdc $(STAMPS)/slice_views.sum
	$(call slice_views,$(SLICE_VIEWS),$(SLICE_VIEW_DB),$(SLICE_RESULTS)/6_final.spef)
	$(call view_manifest,$(SLICE_VIEWS),$(SLICE_VIEW_DB),$(SLICE_RESULTS)/6_final.spef,$(SLICE_VIEW_FILES)) \
	  || { rm -f $@; exit 1; }

# Views written before manifests were kept get theirs without being written
# over, since a new LEF date would rebuild the top. They are written again
# into a scratch folder and must come out the same, byte for byte.
.PHONY: slice-view-manifest
slice-view-manifest: $(SLICE_VIEWS)/mrg_slice.sdc
	rm -rf $(SLICE_VIEWS)/again
	mkdir -p $(SLICE_VIEWS)/again
	$(call slice_views,$(SLICE_VIEWS)/again,$(SLICE_VIEW_DB),$(SLICE_RESULTS)/6_final.spef)
	for file in $(SLICE_VIEW_FILES); do cmp $(SLICE_VIEWS)/$$file $(SLICE_VIEWS)/again/$$file || exit 1; done
	$(call view_manifest,$(SLICE_VIEWS),$(SLICE_VIEW_DB),$(SLICE_RESULTS)/6_final.spef,$(SLICE_VIEW_FILES))
	rm -rf $(SLICE_VIEWS)/again

slice-clean:
	rm -rf $(SLICE_BUILD)

# The derivative's own sources differ from the 8-lane part's in the lines
# that rtl/x16/differences.diff holds and nowhere else, so that a change to a
# shared file that is not carried into its derivative copy fails here.
# make part-differences writes the file anew after a deliberate change.
PART_DIFFERENCES = rtl/x16/differences.diff
part_diff = echo "\# Differences of the 16-lane derivative's sources from the 8-lane part's,"; \
  echo "\# written by make part-differences and compared by make part-sources"; \
  for file in $(sort $(wildcard $(1)/x16/*.sv)); do \
  name=$$(basename $$file); \
  diff -u --label rtl/$$name --label rtl/x16/$$name $(1)/$$name $$file; \
  [ $$? -le 1 ] || exit 2; \
done

.PHONY: part-sources part-differences part-sources-test
part-sources:
	@mkdir -p $(BUILD_DIR)
	@{ $(call part_diff,rtl); } > $(BUILD_DIR)/part_differences.diff || { echo "part-sources: FAIL diff did not run"; exit 1; }
	@if cmp -s $(BUILD_DIR)/part_differences.diff $(PART_DIFFERENCES); then \
	  echo "part-sources: rtl/x16 differs from rtl/ exactly as $(PART_DIFFERENCES) says"; \
	else diff $(PART_DIFFERENCES) $(BUILD_DIR)/part_differences.diff | head -20; \
	  echo "part-sources: FAIL rtl/x16 and rtl/ differ otherwise than $(PART_DIFFERENCES) says"; exit 1; fi

part-differences:
	{ $(call part_diff,rtl); } > $(PART_DIFFERENCES).new || { rm -f $(PART_DIFFERENCES).new; exit 1; }
	mv $(PART_DIFFERENCES).new $(PART_DIFFERENCES)

# The check on a bad input: a shared file changed in a copy of rtl/ where
# its derivative copy was not must fail
part-sources-test:
	@rm -rf $(BUILD_DIR)/part_sources_test
	@mkdir -p $(BUILD_DIR)/part_sources_test
	@cp -r rtl $(BUILD_DIR)/part_sources_test/
	@sed -i 's/HASH_IDLE/HASH_READY/g' $(BUILD_DIR)/part_sources_test/rtl/mrg_mac_ctrl.sv
	@{ $(call part_diff,$(BUILD_DIR)/part_sources_test/rtl); } > $(BUILD_DIR)/part_sources_test/differences.diff; \
	if cmp -s $(BUILD_DIR)/part_sources_test/differences.diff $(PART_DIFFERENCES); then \
	  echo "part-sources-test: FAIL a shared change missing from rtl/x16 was not seen"; exit 1; \
	else echo "part-sources-test: PASS a shared change missing from rtl/x16 fails the comparison"; fi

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

TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) TOP_BUMPS=$(TOP_BUMPS) \
  SLICE_VIEWS=$(SLICE_VIEWS) SLICE_FINAL=$(SLICE_FINAL) ROUTER_SETTINGS=$(TOP_ROUTER_SETTINGS) \
  ROUTED_REPAIR=$(TOP_ROUTED_REPAIR) DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_PART_SETTINGS)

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
STAMP_TEXT_top_plan = $(TOP_PLAN_ARGS)
$(TOP_PLAN): $(TOP_NETLIST) $(SLICE_VIEWS)/mrg_slice.lef $(STAMPS)/top_plan.sum
	$(PYTHON) flow/floorplan.py top --netlist $(TOP_NETLIST) --slice-lef $(SLICE_VIEWS)/mrg_slice.lef $(TOP_PLAN_ARGS) \
	  --out $@ --make $(TOP_BUILD)/floorplan/floorplan.mk --bumps $(TOP_BUILD)/floorplan/bumps.toml \
	  --summary $(TOP_BUILD)/floorplan/plan.json

# Sign-off reads the committed bump list: rewrite it when the die changes
TOP_BUMPS_FILE = signoff/$(TOP_LEVEL).bumps.toml
TOP_BUMPS = $(PROJECT_DIR)/$(TOP_BUMPS_FILE)
top-bumps: $(TOP_PLAN)
	cp $(TOP_BUILD)/floorplan/bumps.toml $(TOP_BUMPS)

STAMP_FILES_top_floorplan = $(TOP_SDC) $(TOP_HOOKS) $(TOP_ROUTER_SETTINGS) $(TOP_BUMPS_FILE)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_PLAN) $(STAMPS)/top_floorplan.sum
	$(TOP_FLOW) clean_synth clean_floorplan
	$(TOP_FLOW) synth
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) do-place

STAMP_FILES_top_cts = $(TOP_CTS_HOOKS)
STAMP_TEXT_top_cts = $(TOP_PART_SETTINGS)
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(SLICE_VIEWS)/mrg_slice.lef $(STAMPS)/top_cts.sum
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) do-cts

STAMP_FILES_top_route = $(TOP_ROUTE_HOOKS) flow/port_buffers.tcl $(TOP_ROUTED_REPAIR)
STAMP_TEXT_top_route = $(TOP_PART_SETTINGS)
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
$(TOP_FINAL)/mrg_top.gds: $(TOP_RESULTS)/6_final.gds $(STAMPS)/gds_date.sum
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/mrg_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/mrg_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/mrg_top.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/mrg_top.sdc
	$(PYTHON) scripts/gds_fixed_date.py $(TOP_RESULTS)/6_final.gds $@

# Abstract and timing views of the routed top, one session for each corner,
# from the constraints without their driving cells
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_FILES = mrg_top.lef $(foreach corner,slow fast typical,mrg_top_$(corner).lib)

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
	$(call view_manifest,$(TOP_VIEWS),$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$(TOP_VIEW_FILES)) \
	  || { rm -f $@; exit 1; }

# Hand-off: GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each
# level, with the scan and TAP descriptions. Every file names the run and
# commit that made it, and the manifest lists each with its checksum.

# The layouts that the package and the netlist benches take: the part's
# slice and top as built
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work
HANDOFF_PACKAGE = $(PART_PACKAGE)
HANDOFF_DESIGN = designs/$(TOP_LEVEL).json
HANDOFF_TOP_RESULTS = $(TOP_RESULTS)
HANDOFF_TOP_FINAL = $(TOP_FINAL)
HANDOFF_TOP_VIEWS = $(TOP_VIEWS)
HANDOFF_SLICE_RESULTS = $(SLICE_RESULTS)
HANDOFF_SLICE_FINAL = $(SLICE_FINAL)
HANDOFF_SLICE_VIEWS = $(SLICE_VIEWS)
HANDOFF_RUN ?= local
HANDOFF_COMMIT := $(shell git -C $(PROJECT_DIR) describe --always --dirty 2>/dev/null)
HANDOFF_THREADS ?= 4
HANDOFF_MODES = func shift capture mbist

.PHONY: top-views handoff handoff-package handoff-check
top-views: $(TOP_VIEWS)/mrg_top.lef

# Run name and commit, rewritten only when either changes
HANDOFF_ID = $(HANDOFF_WORK)/identity.txt
$(HANDOFF_ID): FORCE
	$(if $(HANDOFF_COMMIT),,$(error hand-off: git describe gave no commit))
	$(if $(filter 1,$(words $(HANDOFF_RUN))),,$(error hand-off: HANDOFF_RUN must be one word))
	@mkdir -p $(dir $@)
	@echo "run $(HANDOFF_RUN) commit $(HANDOFF_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "hand-off: run $(HANDOFF_RUN), commit $(HANDOFF_COMMIT)"; fi

# Scan descriptions, traced from a layout by the router and written as JSON.
# A top's description takes in its slices' descriptions.
SCAN_BUILD ?= $(BUILD_DIR)/scan
scan_description = $(SCAN_BUILD)/$(1)_$(basename $(notdir $(2)))_scan.json
HANDOFF_SLICE_SCAN = $(call scan_description,mrg_slice,$(HANDOFF_SLICE_RESULTS)/6_final.odb)
HANDOFF_TOP_SCAN = $(call scan_description,mrg_top,$(HANDOFF_TOP_RESULTS)/6_final.odb)
STAMP_FILES_scan_description = flow/handoff/scan_trace.tcl scripts/scan_description.py \
  constraints/mrg_slice/shift.sdc constraints/mrg_slice/capture.sdc constraints/mrg_top/shift.sdc constraints/mrg_top/capture.sdc

# $(1) level, $(2) layout, $(3) slice description for a top
define describe_scan
	@mkdir -p $(SCAN_BUILD)
	@echo "Scan chains of $(1) in $(2)"
	TRACE_LAYOUT=$(2) TRACE_OUT=$(basename $@).trace TRACE_LEFS="$(HANDOFF_SLICE_VIEWS)/mrg_slice.lef" FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) flow/handoff/scan_trace.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@grep '^Scan trace' $(basename $@).log
	$(PYTHON) scripts/scan_description.py --trace $(basename $@).trace --layout $(2) --constraints constraints/$(1) \
	  $(if $(3),--block mrg_slice=$(3)) --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) --out $@
endef

$(HANDOFF_SLICE_SCAN): $(HANDOFF_SLICE_RESULTS)/6_final.odb $(HANDOFF_ID) $(STAMPS)/scan_description.sum
	$(call describe_scan,mrg_slice,$<)

$(HANDOFF_TOP_SCAN): $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_SLICE_SCAN) $(HANDOFF_ID) $(STAMPS)/scan_description.sum
	$(call describe_scan,mrg_top,$<,$(HANDOFF_SLICE_SCAN))

# TAP description from the RTL package of the release
HANDOFF_TAP = $(HANDOFF_WORK)/tap
$(HANDOFF_TAP)/mrg_top.bsd $(HANDOFF_TAP)/mrg_top_tap.json &: $(HANDOFF_PACKAGE) scripts/tap_description.py $(HANDOFF_ID)
	@mkdir -p $(HANDOFF_TAP)
	$(PYTHON) scripts/tap_description.py write --package $(HANDOFF_PACKAGE) --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) \
	  --bsdl $(HANDOFF_TAP)/mrg_top.bsd --json $(HANDOFF_TAP)/mrg_top_tap.json

# Constraints of each mode with the common file inlined. The port delays
# count from a register clock pin that the signoff helper picks on the
# routed layout; the hand-off names that pin, so that the file stands alone.
HANDOFF_SDC = $(HANDOFF_WORK)/sdc
mean_arrival_clocks = $$(sed -n 's/^set [a-z_]* \[at_mean_arrival \([a-z_]*\)\]$$/\1/p' $(1))

HANDOFF_TOP_FLOW = $(TOP_FLOW) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS)

# $(1) level, $(2) its flow command, $(3) its results
define sdc_references
	@mkdir -p $(HANDOFF_SDC)
	@echo "Port delay references of $(1) in mode $*, log in $(basename $@).log"
	@REFERENCE_LIBS_SLOW="$$($(2) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  REFERENCE_LIBS_FAST="$$($(2) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	  REFERENCE_LAYOUT=$(3)/6_final.odb REFERENCE_SPEF=$(3)/6_final.spef REFERENCE_SDC=$(PROJECT_DIR)/$< \
	  REFERENCE_CLOCKS="$(call mean_arrival_clocks,constraints/$(1)/common.sdc)" REFERENCE_OUT=$@ \
	  $(PNR) -threads $(HANDOFF_THREADS) flow/handoff/sdc_references.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	@grep '^SDC references' $(basename $@).log
endef

.PRECIOUS: $(HANDOFF_SDC)/%.ref
$(HANDOFF_SDC)/mrg_slice_%.ref: constraints/mrg_slice/%.sdc constraints/mrg_slice/common.sdc \
  $(HANDOFF_SLICE_RESULTS)/6_final.odb flow/handoff/sdc_references.tcl
	$(call sdc_references,mrg_slice,$(SLICE_FLOW),$(HANDOFF_SLICE_RESULTS))

$(HANDOFF_SDC)/mrg_top_%.ref: constraints/mrg_top/%.sdc constraints/mrg_top/common.sdc \
  $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_SLICE_VIEWS)/mrg_slice.lef flow/handoff/sdc_references.tcl
	$(call sdc_references,mrg_top,$(HANDOFF_TOP_FLOW),$(HANDOFF_TOP_RESULTS))

$(HANDOFF_SDC)/mrg_slice_%.sdc: $(HANDOFF_SDC)/mrg_slice_%.ref scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --mode-sdc constraints/mrg_slice/$*.sdc --references $< --out $@

$(HANDOFF_SDC)/mrg_top_%.sdc: $(HANDOFF_SDC)/mrg_top_%.ref scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --mode-sdc constraints/mrg_top/$*.sdc --references $< --out $@

# The package, as name:source pairs
HANDOFF_FILES = \
  mrg_slice.gds:$(HANDOFF_SLICE_FINAL)/mrg_slice.gds mrg_slice.lef:$(HANDOFF_SLICE_VIEWS)/mrg_slice.lef \
  $(foreach corner,slow fast typical,mrg_slice_$(corner).lib:$(HANDOFF_SLICE_VIEWS)/mrg_slice_$(corner).lib) \
  mrg_slice.v:$(HANDOFF_SLICE_FINAL)/mrg_slice.v mrg_slice.spef:$(HANDOFF_SLICE_FINAL)/mrg_slice.spef \
  $(foreach mode,$(HANDOFF_MODES),mrg_slice_$(mode).sdc:$(HANDOFF_SDC)/mrg_slice_$(mode).sdc) \
  mrg_slice_scan.json:$(HANDOFF_SLICE_SCAN) \
  mrg_top.gds:$(HANDOFF_TOP_FINAL)/mrg_top.gds mrg_top.lef:$(HANDOFF_TOP_VIEWS)/mrg_top.lef \
  $(foreach corner,slow fast typical,mrg_top_$(corner).lib:$(HANDOFF_TOP_VIEWS)/mrg_top_$(corner).lib) \
  mrg_top.v:$(HANDOFF_TOP_FINAL)/mrg_top.v mrg_top.spef:$(HANDOFF_TOP_FINAL)/mrg_top.spef \
  $(foreach mode,$(HANDOFF_MODES),mrg_top_$(mode).sdc:$(HANDOFF_SDC)/mrg_top_$(mode).sdc) \
  mrg_top_scan.json:$(HANDOFF_TOP_SCAN) mrg_top.bsd:$(HANDOFF_TAP)/mrg_top.bsd mrg_top_tap.json:$(HANDOFF_TAP)/mrg_top_tap.json
handoff_source = $(word 2,$(subst :, ,$(1)))

handoff: handoff-package
	$(MAKE) --no-print-directory handoff-check

handoff-package: $(foreach pair,$(HANDOFF_FILES),$(call handoff_source,$(pair))) $(HANDOFF_ID)
	$(PYTHON) scripts/handoff_package.py --out $(HANDOFF) --build $(BUILD_DIR) --run $(HANDOFF_RUN) \
	  --commit $(HANDOFF_COMMIT) $(foreach pair,$(HANDOFF_FILES),--file $(subst :, ,$(pair)))

# Read the package back: abstracts and timing views in OpenROAD, each
# mode's constraints alone in OpenSTA with the level's netlist (and its
# parasitics in the functional mode), and the TAP bench on the RTL. Every
# check runs, and the target fails at the end if any did.
HANDOFF_CHECKS = $(HANDOFF_WORK)/check
HANDOFF_SPEF_MODE = func

handoff-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	echo "Hand-off views, log in $(HANDOFF_CHECKS)/views.log"; \
	CHECK_LEFS="$(HANDOFF)/mrg_slice.lef $(HANDOFF)/mrg_top.lef" \
	  CHECK_LIBS="$(foreach level,mrg_slice mrg_top,$(foreach corner,slow fast typical,$(HANDOFF)/$(level)_$(corner).lib))" \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 1 flow/handoff/views_check.tcl > $(HANDOFF_CHECKS)/views.log 2>&1 \
	  || status=1; \
	grep '^Views check' $(HANDOFF_CHECKS)/views.log || status=1; \
	libs="$$($(SLICE_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	for level in mrg_slice mrg_top; do \
	  level_libs="$$libs"; \
	  [ $$level = mrg_top ] && level_libs="$$libs $(HANDOFF)/mrg_slice_slow.lib"; \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_CHECKS)/$${level}_$$mode.log; \
	    spef=; \
	    [ $$mode = $(HANDOFF_SPEF_MODE) ] && spef=CHECK_SPEF=$(HANDOFF)/$$level.spef; \
	    env CHECK_SDC=$(HANDOFF)/$${level}_$$mode.sdc CHECK_NETLIST=$(HANDOFF)/$$level.v CHECK_TOP=$$level \
	      CHECK_LIBS="$$level_libs" $$spef sta -no_init -exit $(PROJECT_DIR)/flow/handoff/sdc_check.tcl > $$log 2>&1 \
	      || status=1; \
	    grep -E '^SDC check: (read|.* constrains|FAIL)' $$log || { echo "SDC check: FAIL no result in $$log"; status=1; }; \
	  done; \
	done; \
	echo "SDC check of a bad input: the slice's func.sdc copied without its common file"; \
	mkdir -p $(HANDOFF_CHECKS)/alone; \
	cp constraints/mrg_slice/func.sdc $(HANDOFF_CHECKS)/alone/; \
	log=$(HANDOFF_CHECKS)/alone/func.log; \
	if CHECK_SDC=$(HANDOFF_CHECKS)/alone/func.sdc CHECK_NETLIST=$(HANDOFF)/mrg_slice.v CHECK_TOP=mrg_slice CHECK_LIBS="$$libs" \
	  sta -no_init -exit $(PROJECT_DIR)/flow/handoff/sdc_check.tcl > $$log 2>&1; then \
	  echo "SDC check: FAIL it passed the bad input (see $$log)"; status=1; \
	else grep '^SDC check: FAIL' $$log; fi; \
	echo "SDC check of a bad input: the top's func.sdc with a false path from the slices' scan_out pins"; \
	mkdir -p $(HANDOFF_CHECKS)/unmatched; \
	{ cat $(HANDOFF)/mrg_top_func.sdc; echo 'set_false_path -from [get_pins u_slice_*/scan_out*]'; } \
	  > $(HANDOFF_CHECKS)/unmatched/mrg_top_func.sdc; \
	log=$(HANDOFF_CHECKS)/unmatched/mrg_top_func.log; \
	if CHECK_SDC=$(HANDOFF_CHECKS)/unmatched/mrg_top_func.sdc CHECK_NETLIST=$(HANDOFF)/mrg_top.v CHECK_TOP=mrg_top \
	  CHECK_LIBS="$$libs $(HANDOFF)/mrg_slice_slow.lib" sta -no_init -exit $(PROJECT_DIR)/flow/handoff/sdc_check.tcl > $$log 2>&1; then \
	  echo "SDC check: FAIL it passed the bad input (see $$log)"; status=1; \
	elif grep -q "^SDC check: Warning .*'u_slice_.*/scan_out.*' is not a valid start point" $$log; then \
	  grep '^SDC check: FAIL' $$log; \
	else echo "SDC check: FAIL the bad input failed on something else (see $$log)"; status=1; fi; \
	THREADS=$(HANDOFF_THREADS) TAP_DESIGN=$(HANDOFF_DESIGN) $(TAP_TESTS) $(HANDOFF)/mrg_top.bsd $(HANDOFF)/mrg_top_tap.json $(HANDOFF_CHECKS)/tap \
	  || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff: a check of the package failed"; exit 1; fi; \
	echo "handoff: every check of the package in $(HANDOFF) passed"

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
NETLIST_BUILD ?= $(BUILD_DIR)/netlist
NETLIST_THREADS ?= 4
NETLIST_LEVELS ?= mrg_slice mrg_top
SLICE_SIM_LAYOUT ?= $(HANDOFF_SLICE_RESULTS)/6_final.odb
TOP_SIM_LAYOUT ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
SLICE_SIM_NETLIST = $(NETLIST_BUILD)/mrg_slice_$(basename $(notdir $(SLICE_SIM_LAYOUT))).v
TOP_SIM_NETLIST = $(NETLIST_BUILD)/mrg_top_$(basename $(notdir $(TOP_SIM_LAYOUT))).v
NETLIST_FILES_mrg_slice = $(SLICE_SIM_NETLIST)
NETLIST_FILES_mrg_top = $(TOP_SIM_NETLIST) $(SLICE_SIM_NETLIST)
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

# The scan test reads the scan description of its layout, the hand-off's
# own for the final layouts. Set both layouts together: a top description
# holds the cells of the slice layout that it was written with.
SCAN_DESCRIPTION_mrg_slice = $(call scan_description,mrg_slice,$(SLICE_SIM_LAYOUT))
SCAN_DESCRIPTION_mrg_top = $(call scan_description,mrg_top,$(TOP_SIM_LAYOUT))

ifneq ($(SCAN_DESCRIPTION_mrg_slice),$(HANDOFF_SLICE_SCAN))
$(SCAN_DESCRIPTION_mrg_slice): $(SLICE_SIM_LAYOUT) $(HANDOFF_ID) $(STAMPS)/scan_description.sum
	$(call describe_scan,mrg_slice,$<)
endif

ifneq ($(SCAN_DESCRIPTION_mrg_top),$(HANDOFF_TOP_SCAN))
$(SCAN_DESCRIPTION_mrg_top): $(TOP_SIM_LAYOUT) $(SCAN_DESCRIPTION_mrg_slice) $(HANDOFF_ID) $(STAMPS)/scan_description.sum
	$(call describe_scan,mrg_top,$<,$(SCAN_DESCRIPTION_mrg_slice))
endif

# Each level runs even when another failed, and the target fails if any did
scan-sim: $(sort $(foreach level,$(NETLIST_LEVELS),$(NETLIST_FILES_$(level)) $(SCAN_DESCRIPTION_$(level))))
	@status=0; \
	$(foreach level,$(NETLIST_LEVELS),NETLIST_BUILD=$(NETLIST_BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=$(NETLIST_THREADS) \
	  SCAN_DESCRIPTION=$(SCAN_DESCRIPTION_$(level)) $(NETLIST_TESTS) scan $(level) $(NETLIST_FILES_$(level)) || status=1;) \
	exit $$status

xcheck mbist-sim: $(sort $(foreach level,$(NETLIST_LEVELS),$(NETLIST_FILES_$(level))))
	@status=0; \
	$(foreach level,$(NETLIST_LEVELS),NETLIST_BUILD=$(NETLIST_BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=$(NETLIST_THREADS) \
	  NETLIST_PACKAGE=$(HANDOFF_PACKAGE) $(NETLIST_TESTS) $(NETLIST_TEST_$@) $(level) $(NETLIST_FILES_$(level)) || status=1;) \
	exit $$status

# ---------------------------------------------------------------------------
# Tests, protocol models and sign-off
# ---------------------------------------------------------------------------

SIGNOFF = signoff
SIGNOFF_OUT ?= build/signoff
SIGNOFF_THREADS ?= $(THREADS)
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test model bench-signoff bench-top bench-slice early early-slice early-top ci signoff

# Reference model against the published vectors
test:
	$(PYTHON) -m pytest -q tests/test_refmodel.py

# Hazard protocol models (outside CI)
model:
	BUILD_DIR=$(BUILD_DIR)/protocol bash protocol/run_models.sh

# Stage-time searches of the write-wait bounds, both parts (outside CI)
.PHONY: stage-times stage-times-self-test
stage-times:
	BUILD_DIR=$(BUILD_DIR)/protocol/stage_times $(PYTHON) protocol/stage_times/run_stage_times.py

stage-times-self-test:
	BUILD_DIR=$(BUILD_DIR)/protocol/stage_times $(PYTHON) protocol/stage_times/run_stage_times.py --self-test

# MBIST start against the rise of rst_n (outside the sign-off bench):
# the mbist_rst_n and mbist_rst_window tests on the part's top, once with
# each tck edge 0.2 ns after a rising clk edge (tck started at 3.7 ns, as in
# every other run) and once 0.3 ns before one (3.2 ns)
RST_WINDOW_TCK_STARTS = 3.7 3.2
.PHONY: mbist-rst-window
mbist-rst-window:
	@status=0; \
	for start in $(RST_WINDOW_TCK_STARTS); do \
	  MRG_TB_BUILD=$(BUILD_DIR)/bench BENCH_DESIGN=designs/$(TOP_LEVEL).json BENCH_PLUSARGS=+tck_start_ns=$$start \
	    $(TOP_BENCH) mbist_rst_n+mbist_rst_window || status=1; \
	done; \
	exit $$status

# Bench, design and lock checks at both levels, each in its own folder
bench-signoff: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --only $(CI_CHECKS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci_$(TOP_LEVEL)

bench-slice:
	$(SIGNOFF) run signoff/$(SLICE_LEVEL).toml --only $(CI_CHECKS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci_$(SLICE_LEVEL)

# Constraints and taps before routing: the placed slice, the synthesized top
early: early-slice early-top

early-slice: $(SLICE_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/$(SLICE_LEVEL).toml --early $(SLICE_RESULTS)/3_place.def -j $(SIGNOFF_THREADS) \
	  --out $(SIGNOFF_OUT)/early_$(SLICE_LEVEL)

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --early $(TOP_NETLIST) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/early_$(TOP_LEVEL)

# Continuous integration
# CI checks the derivative's RTL at both levels and its slice's flow through
# placement, and the 8-lane part's lock, design and bench at the slice and
# at the top, in three lanes: the derivative top's bench run
# with its coverage and mutants, then both parts' runs against the rise of
# rst_n, the derivative slice's flow with its equivalence check and both
# early runs, then the derivative slice's bench run and the 8-lane part's.
# The top's lane takes five threads and the others four, 13 in all on the
# machine's 15 cores. Every step runs at PART=x16 but the 8-lane steps,
# whose make calls name PART=x8.
CI_JOBS = 3
CI_THREADS = 4
CI_TOP_THREADS = 5
CI_LOGS ?= $(PROJECT_DIR)/build/ci
CI_STEPS = bench-top test slice-place slice-check slice-equiv slice-views top-synth \
  early-slice early-top bench-slice bench-slice-x8 bench-top-x8 mbist-rst-window mbist-rst-window-x8
CI_MAKE = $(MAKE) --no-print-directory --no-silent -j1 THREADS=$(CI_THREADS)
CI_RUN_SIGNOFF = $(MAKE) --no-print-directory --no-silent -j1 -o $(SLICE_RESULTS)/3_place.odb -o $(TOP_NETLIST)
CI_SIGNOFF = $(CI_RUN_SIGNOFF) SIGNOFF_THREADS=$(CI_THREADS)
CI_SIGNOFF_TOP = $(CI_RUN_SIGNOFF) SIGNOFF_THREADS=$(CI_TOP_THREADS)
CI_X8 = $(MAKE) --no-print-directory --no-silent -j1 PART=x8 CI_CHECKS=lock,design,bench SIGNOFF_THREADS=$(CI_THREADS)

# Command of each step
CI_RUN_test = $(CI_MAKE) test part-sources part-sources-test
CI_RUN_slice-place = $(CI_MAKE) slice-place
CI_RUN_slice-check = $(CI_MAKE) slice-check
CI_RUN_slice-equiv = $(CI_MAKE) slice-equiv
CI_RUN_slice-views = $(CI_MAKE) slice-views
CI_RUN_top-synth = $(CI_MAKE) top-synth
CI_RUN_bench-top = $(CI_SIGNOFF_TOP) bench-top
CI_RUN_bench-slice = $(CI_SIGNOFF) bench-slice
CI_RUN_early-slice = $(CI_SIGNOFF) early-slice
CI_RUN_early-top = $(CI_SIGNOFF) early-top
CI_RUN_bench-slice-x8 = $(CI_X8) bench-slice
CI_RUN_bench-top-x8 = $(CI_X8) bench-top
CI_RUN_mbist-rst-window = $(CI_MAKE) mbist-rst-window
CI_RUN_mbist-rst-window-x8 = $(CI_MAKE) PART=x8 mbist-rst-window

# Steps whose inputs another step builds
CI_NEEDS_slice-check = slice-place
CI_NEEDS_slice-equiv = slice-place
CI_NEEDS_slice-views = slice-place
CI_NEEDS_top-synth = slice-views
CI_NEEDS_early-slice = slice-place
CI_NEEDS_early-top = top-synth

# Order of the steps in each lane. Two flow runs at once would race on the
# same content stamps, so the flow's steps never overlap. A step runs after
# a failed one too, unless it needs that step's output.
ci-slice-place: ci-test
ci-slice-check: ci-slice-place
ci-slice-equiv: ci-slice-check
ci-slice-views: ci-slice-equiv
ci-top-synth: ci-slice-views
ci-early-slice: ci-top-synth
ci-early-top: ci-early-slice
ci-bench-slice-x8: ci-bench-slice
ci-bench-top-x8: ci-bench-slice-x8
ci-mbist-rst-window: ci-bench-top
ci-mbist-rst-window-x8: ci-mbist-rst-window

CI_TARGETS = $(addprefix ci-,$(CI_STEPS))
.PHONY: $(CI_TARGETS)

# Run one step with its output in its own log. The recipe always succeeds,
# so that make goes on with the other steps. The step's result stands in
# its .passed file, and ci judges them all at the end.
$(CI_TARGETS): ci-%:
	@log=$(CI_LOGS)/$*.log; \
	for need in $(CI_NEEDS_$*); do \
	  if [ ! -f $(CI_LOGS)/$$need.passed ]; then \
	    echo "ci: $* not run, since $$need did not pass" | tee $$log; exit 0; \
	  fi; \
	done; \
	echo "ci: $* started"; \
	start=$$(date +%s); \
	if $(CI_RUN_$*) > $$log 2>&1; then touch $(CI_LOGS)/$*.passed; result=passed; else result=FAILED; fi; \
	echo "ci: $* $$result in $$(( $$(date +%s) - start )) s"

# Every step must leave a .passed file. A failed step's log is printed
# whole, and a step without a log did not run.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_STEPS)) steps in $(CI_JOBS) lanes, $(CI_TOP_THREADS) threads for each of the top's bench runs and $(CI_THREADS) for the rest, logs in $(CI_LOGS)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -s -j$(CI_JOBS) PART=x16 CI_LOGS=$(CI_LOGS) $(CI_TARGETS); \
	echo "ci: steps took $$(( $$(date +%s) - start )) s"
	@failed=""; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.passed ]; then continue; fi; \
	  failed="$$failed $$step"; \
	  if [ -f $(CI_LOGS)/$$step.log ]; then \
	    echo "ci: ---- log of $$step ----"; cat $(CI_LOGS)/$$step.log; echo "ci: ---- end of $$step ----"; \
	  else \
	    echo "ci: $$step did not run"; \
	  fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	if [ -n "$$failed" ]; then echo "ci: failed steps:$$failed"; fi; \
	echo "ci: $$(( $(words $(CI_STEPS)) - count )) passed, $$count failed"; \
	test -z "$$failed"

# Whole sign-off of a part, outside CI: the slice and the top built to GDS
# and signed off at their own levels, the slice first, since the top's run
# needs its report, with the top's layout beside the slice's run and the
# hand-off package and netlist benches beside the top's. The project's own
# checks come last, since they read the top's sign-off parasitics. Every
# step runs even when an earlier one failed, and the target fails at the end
# if any did. A release adds the release bars (SIGNOFF_FLAGS=--release).
# SIGNOFF_THREADS sets the sign-off runs' threads apart from the layout's,
# whose results depend on THREADS.
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed_steps$(PART_SUFFIX).txt
SIGNOFF_FLAGS ?=
SIDE_THREADS ?= 6

.PHONY: layouts signoff-levels signoff-checks
signoff: signoff-levels
	$(MAKE) --no-print-directory signoff-checks

# Both layouts, the slice at THREADS and the top at SIDE_THREADS, as the
# sign-off builds them
layouts:
	$(MAKE) --no-print-directory slice-final slice-views
	$(MAKE) --no-print-directory top-final top-final-image top-views THREADS=$(SIDE_THREADS)

signoff-levels:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory slice-final slice-views || echo "slice layout" >> $(SIGNOFF_FAILED)
	@echo "signoff: slice sign-off, log in $(SIGNOFF_OUT)/$(SLICE_LEVEL).log, beside the top's layout"
	@( $(SIGNOFF) run signoff/$(SLICE_LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$(SLICE_LEVEL).log 2>&1 \
	    || echo "slice sign-off" >> $(SIGNOFF_FAILED) ) & \
	( $(MAKE) --no-print-directory top-final top-final-image top-views THREADS=$(SIDE_THREADS) \
	    || echo "top layout" >> $(SIGNOFF_FAILED) ); \
	wait; grep -E '^(FAIL|SIGNOFF)' $(SIGNOFF_OUT)/$(SLICE_LEVEL).log || tail -5 $(SIGNOFF_OUT)/$(SLICE_LEVEL).log
	@sha256sum $(SLICE_FINAL)/mrg_slice.gds $(TOP_FINAL)/mrg_top.gds 2>&1 || true
	@echo "signoff: top sign-off, log in $(SIGNOFF_OUT)/$(TOP_LEVEL).log, beside the hand-off package and netlist benches"
	@( $(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$(TOP_LEVEL).log 2>&1 \
	    || echo "top sign-off" >> $(SIGNOFF_FAILED) ) & \
	( $(MAKE) --no-print-directory handoff THREADS=$(SIDE_THREADS) || echo "hand-off package" >> $(SIGNOFF_FAILED); \
	  $(MAKE) --no-print-directory netlist-tests NETLIST_THREADS=$(SIDE_THREADS) || echo "netlist benches" >> $(SIGNOFF_FAILED) ); \
	wait; grep -E '^(FAIL|SIGNOFF)' $(SIGNOFF_OUT)/$(TOP_LEVEL).log || tail -5 $(SIGNOFF_OUT)/$(TOP_LEVEL).log
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: both levels, the hand-off package and the netlist benches passed"

signoff-checks:
	$(MAKE) --no-print-directory -k own-checks check-inputs-test check-scan-enable-test || echo "own checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every step passed"

# Release: from an empty build folder, both parts' whole sign-off under the
# release bars, one sign-off run at a time. The 8-lane part's layouts are
# built beside the derivative's sign-off runs, and its sign-off runs beside
# the derivative's own checks. Each slice takes THREADS and each top
# SIDE_THREADS.
.PHONY: release
release:
	@if [ -n "$$(ls -A $(BUILD_DIR) 2>/dev/null)" ]; then echo "release: $(BUILD_DIR) is not empty"; exit 1; fi
	@if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then echo "release: the checkout has changes"; exit 1; fi
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	x16_log=$(SIGNOFF_OUT)/release_x16.log; x8_log=$(SIGNOFF_OUT)/release_x8.log; \
	echo "release: the derivative's sign-off runs beside the 8-lane part's layouts, logs in $$x16_log and $$x8_log"; \
	( $(MAKE) --no-print-directory PART=x16 signoff-levels SIGNOFF_FLAGS=--release > $$x16_log 2>&1 ) & x16=$$!; \
	( $(MAKE) --no-print-directory PART=x8 layouts > $$x8_log 2>&1 ) & x8=$$!; \
	wait $$x16 || status=1; wait $$x8 || status=1; \
	echo "release: the 8-lane part's sign-off runs beside the derivative's own checks"; \
	( $(MAKE) --no-print-directory PART=x16 signoff-checks >> $$x16_log 2>&1 ) & x16=$$!; \
	( $(MAKE) --no-print-directory PART=x8 signoff-levels SIGNOFF_FLAGS=--release >> $$x8_log 2>&1 ) & x8=$$!; \
	wait $$x16 || status=1; wait $$x8 || status=1; \
	$(MAKE) --no-print-directory PART=x8 signoff-checks >> $$x8_log 2>&1 || status=1; \
	tail -3 $$x16_log; tail -3 $$x8_log; \
	if [ $$status -ne 0 ]; then echo "release: a part failed"; exit 1; fi; \
	echo "release: both parts passed"

# ---------------------------------------------------------------------------
# Own checks: flat timing, clock figures, layout targets and total IR drop
# ---------------------------------------------------------------------------

include $(PROJECT_DIR)/scripts/checks.mk

.PHONY: own-checks
own-checks: check-targets
