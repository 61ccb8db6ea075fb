# Checks of the targets that sign-off does not measure

CHECKS_BUILD ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CHECK_TARGETS = $(PYTHON) $(PROJECT_DIR)/scripts/check_targets.py
CHECK_MODES = func shift capture mbist
CHECK_CORNERS = SS FF
CHECK_SIGNOFF = $(SIGNOFF_OUT)

# The derivative's own targets (specification, section The 16-lane
# derivative), which are tighter than the limits
ifeq ($(PART),x16)
CHECK_TIMING_AIMS ?= --min-setup 20 --min-hold 10
CHECK_CLOCK_AIMS ?= --max-insertion 580 --max-skew 50
endif

# The layouts under check
CHECK_SLICE_NAME ?= $(SLICE_LEVEL)
CHECK_TOP_NAME ?= $(TOP_LEVEL)
CHECK_SLICE_FINAL ?= $(SLICE_FINAL)
CHECK_SLICE_VIEWS ?= $(SLICE_VIEWS)
CHECK_TOP_FINAL ?= $(TOP_FINAL)
CHECK_SLICE_CHAINS ?= $(SLICE_RESULTS)/scan_chains.txt
CHECK_LEFS = $(SLICE_LEFS) $(CHECK_SLICE_VIEWS)/mrg_slice.lef

# Inputs: the netlist and parasitics that sign-off extracted where the level
# has a sign-off folder, else the flow's final files, whose one SPEF then
# serves every corner. The records below prove that they belong to the
# layout under check before any session reads them.
signoff_view = $(if $(wildcard $(CHECK_SIGNOFF)/$(1)),$(CHECK_SIGNOFF)/$(1)/$(2),$(3))
FLAT_SLICE_NETLIST ?= $(call signoff_view,$(CHECK_SLICE_NAME),layout/final.v,$(CHECK_SLICE_FINAL)/mrg_slice.v)
FLAT_SLICE_SPEF_SS ?= $(call signoff_view,$(CHECK_SLICE_NAME),parasitics/SS.spef,$(CHECK_SLICE_FINAL)/mrg_slice.spef)
FLAT_SLICE_SPEF_FF ?= $(call signoff_view,$(CHECK_SLICE_NAME),parasitics/FF.spef,$(CHECK_SLICE_FINAL)/mrg_slice.spef)
FLAT_SLICE_SPEF_TT ?= $(call signoff_view,$(CHECK_SLICE_NAME),parasitics/TT.spef,$(CHECK_SLICE_FINAL)/mrg_slice.spef)
FLAT_TOP_NETLIST ?= $(call signoff_view,$(CHECK_TOP_NAME),layout/final.v,$(CHECK_TOP_FINAL)/mrg_top.v)
FLAT_TOP_SPEF_SS ?= $(call signoff_view,$(CHECK_TOP_NAME),parasitics/SS.spef,$(CHECK_TOP_FINAL)/mrg_top.spef)
FLAT_TOP_SPEF_FF ?= $(call signoff_view,$(CHECK_TOP_NAME),parasitics/FF.spef,$(CHECK_TOP_FINAL)/mrg_top.spef)
FLAT_TOP_SPEF_TT ?= $(call signoff_view,$(CHECK_TOP_NAME),parasitics/TT.spef,$(CHECK_TOP_FINAL)/mrg_top.spef)
SLICE_CHECK_DEF ?= $(CHECK_SLICE_FINAL)/mrg_slice.def
TOP_CHECK_DEF ?= $(CHECK_TOP_FINAL)/mrg_top.def
SLICE_REPORT ?= $(CHECK_SIGNOFF)/$(CHECK_SLICE_NAME)/report.json
TOP_REPORT ?= $(CHECK_SIGNOFF)/$(CHECK_TOP_NAME)/report.json
SLICE_CHAIN_LIST ?= $(CHECK_SLICE_CHAINS)
TOP_CHAIN_LIST ?= $(TOP_RESULTS)/scan_chains.txt
FLAT_CLOCKS ?= propagated

# Proof that the inputs belong to the layouts under check, as Checks beyond
# sign-off describes it (section Inputs under check). Each record lists the
# checksums of the files checked and is rewritten only when they change, so
# that the sessions run again on new inputs whatever their dates.
INPUTS_BUILD = $(CHECKS_BUILD)/inputs
INPUTS_RECORDS = $(INPUTS_BUILD)/slice.sum $(INPUTS_BUILD)/top.sum
corner_spefs = $(sort $(foreach corner,SS FF TT,$(FLAT_$(1)_SPEF_$(corner))))
BELONGS_slice = $(CHECK_SLICE_NAME) --gds $(CHECK_SLICE_FINAL)/mrg_slice.gds --def $(SLICE_CHECK_DEF) --report $(SLICE_REPORT) \
  --netlist $(FLAT_SLICE_NETLIST) --spef $(call corner_spefs,SLICE) \
  --views $(CHECK_SLICE_VIEWS) --flow-final $(addprefix $(CHECK_SLICE_FINAL)/mrg_slice.,def v spef)
BELONGS_top = $(CHECK_TOP_NAME) --gds $(CHECK_TOP_FINAL)/mrg_top.gds --def $(TOP_CHECK_DEF) --report $(TOP_REPORT) \
  --netlist $(FLAT_TOP_NETLIST) --spef $(call corner_spefs,TOP) \
  --also $(CHECK_SLICE_FINAL)/mrg_slice.gds $(SLICE_REPORT) $(addprefix $(CHECK_SLICE_VIEWS)/,mrg_slice.lef \
    mrg_slice_slow.lib mrg_slice_fast.lib mrg_slice_typical.lib)

$(INPUTS_BUILD)/%.sum: FORCE
	@mkdir -p $(INPUTS_BUILD)
	@echo "Inputs of the $* under check"
	@$(CHECK_TARGETS) belongs $(BELONGS_$*) --record $@

# Before the top is routed, CHECK_TOP=placed times its placement, with the
# top's wires estimated from where its cells stand
ifeq ($(CHECK_TOP),placed)
PLACED_CHECKS = $(CHECKS_BUILD)/placed
FLAT_TOP_NETLIST = $(PLACED_CHECKS)/mrg_top.v
FLAT_TOP_SPEF_SS = $(PLACED_CHECKS)/mrg_top.spef
FLAT_TOP_SPEF_FF = $(PLACED_CHECKS)/mrg_top.spef
FLAT_TOP_SPEF_TT = $(PLACED_CHECKS)/mrg_top.spef
TOP_CHECK_DEF = $(TOP_RESULTS)/3_place.def

# The placed top has no sign-off run, and it reads the slice's views
BELONGS_top = $(CHECK_TOP_NAME) --def $(TOP_CHECK_DEF) --netlist $(FLAT_TOP_NETLIST) --spef $(FLAT_TOP_SPEF_SS)

$(INPUTS_BUILD)/top.sum: $(PLACED_CHECKS)/mrg_top.v

$(PLACED_CHECKS)/mrg_top.v $(PLACED_CHECKS)/mrg_top.spef &: $(TOP_CHECK_DEF) flow/flat_timing.tcl $(INPUTS_BUILD)/slice.sum
	@mkdir -p $(PLACED_CHECKS)
	FLOW_HOME=$(FLOW_HOME) FLAT_PLACED_DEF=$< FLAT_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CHECK_LEFS)" \
	  FLAT_LIBS="$$($(SLICE_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p') $(CHECK_SLICE_VIEWS)/mrg_slice_slow.lib" \
	  FLAT_TOP_NETLIST=$(PLACED_CHECKS)/mrg_top.v FLAT_TOP_SPEF=$(PLACED_CHECKS)/mrg_top.spef \
	  $(PNR) -threads $(CHECK_THREADS) flow/flat_timing.tcl > $(PLACED_CHECKS)/placed.log 2>&1 \
	  || { tail -20 $(PLACED_CHECKS)/placed.log; exit 1; }
	@grep '^flat timing' $(PLACED_CHECKS)/placed.log
endif

# Liberty of a corner: the cells of every Vt and the SRAM, from the flow
flat_libs = $$($(SLICE_FLOW) print-$(1) | sed -n 's/^$(1): //p') $(2)
FLAT_LIBS_SS = $(call flat_libs,SLOW_LIB_FILES)
FLAT_LIBS_FF = $(call flat_libs,FAST_LIB_FILES)
FLAT_LIBS_TT = $(call flat_libs,TC_NLDM_LIB_FILES,$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib)

FLAT_DIR = $(CHECKS_BUILD)/flat
FLAT_FIGURES = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).figures))
MODE_SDC = $(foreach mode,$(CHECK_MODES),constraints/mrg_top/$(mode).sdc) constraints/mrg_top/common.sdc

# One session for each mode and corner, one at a time
flat_session = \
  mode=$(1); corner=$(2); out=$(3); log=$${out%.figures}.log; \
  echo "Flat timing of mode $$mode at $$corner, log in $$log"; \
  slew=$$($(CHECK_TARGETS) slew-limit $(MODE_SDC)) || { echo "$$slew"; exit 1; }; \
  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_FIGURES=$$out FLAT_CLOCKS=$(FLAT_CLOCKS) \
    FLAT_SDC=$(PROJECT_DIR)/constraints/mrg_top/$$mode.sdc FLAT_SLICE_SDC=$(PROJECT_DIR)/constraints/mrg_slice/$$mode.sdc \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) \
    FLAT_CLOCK_SLEW_PS="$$slew" FLAT_LIBS="$(FLAT_LIBS_$(2))" $(4) \
    $(PNR) -threads $(CHECK_THREADS) flow/flat_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }

FLAT_INPUTS = $(INPUTS_RECORDS) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) flow/flat_timing.tcl $(MODE_SDC) \
  $(wildcard constraints/mrg_slice/*.sdc) \
  $(sort $(foreach corner,$(CHECK_CORNERS),$(FLAT_TOP_SPEF_$(corner)) $(FLAT_SLICE_SPEF_$(corner))))

$(FLAT_FIGURES): $(FLAT_DIR)/%.figures: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@rm -f $@
	@$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)

$(FLAT_DIR)/shift_power_TT.figures: $(FLAT_INPUTS) $(FLAT_TOP_SPEF_TT) $(FLAT_SLICE_SPEF_TT)
	@mkdir -p $(FLAT_DIR)
	@rm -f $@
	@$(call flat_session,shift,TT,$@,FLAT_SHIFT_POWER=1)

.PHONY: check-targets check-flat check-timing check-clock check-layout check-ir
check-targets: check-timing check-clock check-layout check-ir

check-flat: $(FLAT_FIGURES)

check-timing: $(FLAT_FIGURES)
	$(CHECK_TARGETS) timing $^ $(if $(filter ideal,$(FLAT_CLOCKS)),--allow-ideal) $(CHECK_TIMING_AIMS)

check-clock: $(FLAT_FIGURES)
	$(CHECK_TARGETS) clock $^ --sdc $(MODE_SDC) $(CHECK_CLOCK_AIMS)

# Each layout check runs even when another failed, and the target fails if any did
check-layout: $(INPUTS_RECORDS)
	@status=0; \
	$(CHECK_TARGETS) slice-area --def $(SLICE_CHECK_DEF) --lef $(SLICE_LEFS) || status=1; \
	$(CHECK_TARGETS) cells --level slice --def $(SLICE_CHECK_DEF) --lef $(SLICE_LEFS) || status=1; \
	$(CHECK_TARGETS) chains --level slice --slice-netlist $(FLAT_SLICE_NETLIST) --lef $(CHECK_LEFS) \
	  --listing $(SLICE_CHAIN_LIST) || status=1; \
	$(CHECK_TARGETS) channels --def $(TOP_CHECK_DEF) --lef $(CHECK_LEFS) || status=1; \
	$(CHECK_TARGETS) cells --level top --def $(TOP_CHECK_DEF) --lef $(CHECK_LEFS) || status=1; \
	$(CHECK_TARGETS) chains --level top --netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
	  --lef $(CHECK_LEFS) --listing $(TOP_CHAIN_LIST) || status=1; \
	exit $$status

# The sign-off reports must judge the final layouts, even where the top's
# placement is timed
check-ir: $(FLAT_DIR)/shift_power_TT.figures
	$(CHECK_TARGETS) belongs $(CHECK_SLICE_NAME) --report $(SLICE_REPORT) --require-report \
	  --gds $(CHECK_SLICE_FINAL)/mrg_slice.gds --def $(CHECK_SLICE_FINAL)/mrg_slice.def
	$(CHECK_TARGETS) belongs $(CHECK_TOP_NAME) --report $(TOP_REPORT) --require-report \
	  --gds $(CHECK_TOP_FINAL)/mrg_top.gds --def $(CHECK_TOP_FINAL)/mrg_top.def --also $(SLICE_REPORT)
	$(CHECK_TARGETS) ir --power $< --slice-report $(SLICE_REPORT) --top-report $(TOP_REPORT)

# The timing check on a shift session with scan_en held, which must fail
.PHONY: check-scan-enable-test
check-scan-enable-test: $(FLAT_DIR)/shift_SS.figures
	SCAN_ENABLE_WORK=$(CHECKS_BUILD)/scan_enable_test SHIFT_FIGURES=$< CHECK_TARGETS="$(CHECK_TARGETS)" \
	  bash tests/checks/scan_enable_timing.sh

# Stale copies of the files under check, each of which must fail
.PHONY: check-inputs-test
check-inputs-test:
	STALE_WORK=$(CHECKS_BUILD)/stale CHECK_TARGETS="$(CHECK_TARGETS)" PYTHON=$(PYTHON) \
	  SLICE_NAME=$(CHECK_SLICE_NAME) TOP_NAME=$(CHECK_TOP_NAME) SLICE_VIEWS=$(CHECK_SLICE_VIEWS) \
	  SLICE_GDS=$(CHECK_SLICE_FINAL)/mrg_slice.gds SLICE_DEF=$(CHECK_SLICE_FINAL)/mrg_slice.def \
	  SLICE_NETLIST=$(CHECK_SLICE_FINAL)/mrg_slice.v SLICE_SPEF=$(CHECK_SLICE_FINAL)/mrg_slice.spef SLICE_REPORT=$(SLICE_REPORT) \
	  TOP_GDS=$(CHECK_TOP_FINAL)/mrg_top.gds TOP_DEF=$(CHECK_TOP_FINAL)/mrg_top.def TOP_REPORT=$(TOP_REPORT) \
	  bash tests/checks/stale_inputs.sh

# Cell area by class of the routed slice, outside CI and sign-off
AREA_JSON = $(SLICE_BUILD)/area.json
AREA_TABLE = $(SLICE_BUILD)/area.rst
AREA_COLUMN ?= Routed slice

.PHONY: area-table
area-table:
	$(PYTHON) scripts/area_classes.py measure --def $(SLICE_RESULTS)/6_final.def --netlist $(SLICE_RESULTS)/6_final.v \
	  --synth $(SLICE_NETLIST) --lef $(SLICE_LEFS) --json $(AREA_JSON)
	$(PYTHON) scripts/area_classes.py table --column "$(AREA_COLUMN)" $(AREA_JSON) --command "make area-table" \
	  --source "Measured from $(SLICE_RESULTS)/6_final.def and 6_final.v against the synthesized netlist $(SLICE_NETLIST)." \
	  --out $(AREA_TABLE)
