# Release 1.3: metal-only ECO on the routed top of release 1.2

# Release 1.3 was made from the routed 1.2 top by the rules below, which the
# Makefile held up to commit 2fa3ec3, where rtl/ and tb/ hold release 1.2's
# sources that the patches in this folder change. From release 1.4 the
# 8-lane top is laid out from rtl/, so neither the build nor CI includes this
# file: run these rules from a checkout of commit 2fa3ec3 (make PART=x8 eco,
# or the whole sign-off of release 1.3 with make PART=x8 signoff).

# Metal-only ECO on the routed top

# Release 1.3 is release 1.2 with the IDCODE's version field set to 3, made
# on the routed 1.2 top by rewiring spare gates and ties that are already
# placed: no cell is added, removed, moved or resized, and only the changed
# nets are routed again, on M2 to M7. The change stands as patches in eco/,
# applied here to a copy of the RTL and testbench. The slice stays as built.
ECO_BUILD = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TOP_BUILD = $(ECO_BUILD)/mrg_top
ECO_TOP_NETLIST = $(ECO_TOP_BUILD)/synth/mrg_top.v
ECO_TOP_PATCH = $(ECO_TOP_BUILD)/patch.tcl
ECO_TOP_SPARES = $(ECO_TOP_BUILD)/spares.tcl
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_TOP_FINAL = $(ECO_TOP_BUILD)/final
ECO_TOP_VIEWS = $(ECO_TOP_BUILD)/views

# A spare gate serves a changed register only within this distance (um,
# Manhattan); the top's spare groups stand 48 x 19.33 um apart
ECO_SPARE_REACH = 40

.PHONY: eco-src eco-top-synth eco-top-patch eco-top-spares eco-top eco-top-views eco-top-image eco-top-layers eco
eco-src: $(ECO_SRC)/applied.txt
eco-top-synth: $(ECO_TOP_NETLIST)
eco-top-patch: $(ECO_TOP_PATCH)
eco-top-spares: $(ECO_TOP_SPARES)
eco-top: $(ECO_TOP_FINAL)/mrg_top.gds
eco-top-views: $(ECO_TOP_VIEWS)/mrg_top.lef
eco: eco-top eco-top-views eco-top-layers

# Copy the RTL and testbench and apply the patches
STAMP_FILES_eco_src = $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
$(ECO_SRC)/applied.txt: $(STAMPS)/eco_src.sum
	$(if $(ECO_PATCHES),,$(error eco: no patches in eco/))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -p1 --forward --batch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sha256sum $(ECO_PATCHES) > $@

# Synthesis of the patched top, with the script, settings and slice views of
# the start layout. It follows the patched RTL's content, so that a change to
# the testbench patch alone leaves the ECO's layout as it is.
STAMP_FILES_eco_rtl = $(ECO_TOP_RTL)
$(STAMPS)/eco_rtl.sum: $(ECO_SRC)/applied.txt
$(ECO_TOP_NETLIST): $(STAMPS)/eco_rtl.sum $(STAMPS)/top_synth.sum $(SLICE_VIEWS)/mrg_slice.lef
	@mkdir -p $(dir $@)
	@echo "Synthesis of the patched mrg_top, log in $(dir $@)log.txt"
	$(SYNTH) -top mrg_top -sdc constraints/mrg_top/common.sdc -out $(dir $@) \
	  -dont_use "$(TOP_DONT_USE)" -lib $(SLICE_VIEWS)/mrg_slice_slow.lib -lef $(SLICE_VIEWS)/mrg_slice.lef \
	  $(ECO_TOP_RTL) > $(dir $@)log.txt 2>&1 || (tail -20 $(dir $@)log.txt; exit 1)
	@tail -4 $(dir $@)log.txt

# The functional difference: the compare points (register inputs, macro
# pins, outputs) whose function changed, found by simulating the routed 1.2
# netlist against the patched one, and the new netlist's cells behind them.
# Lockup latches serve only the scan path, which is compared in functional
# mode, so their inputs are no compare points.
TOP_SLOW_LIBS = $$($(TOP_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
ECO_HOLD = --hold scan_en=0 --hold test_mode=0 --scan-only 'scan_lockup_*'
STAMP_FILES_eco_patch = scripts/eco_patch.py
STAMP_FILES_eco_top_netlist = $(ECO_TOP_NETLIST)
$(STAMPS)/eco_top_netlist.sum: $(ECO_TOP_NETLIST)
$(ECO_TOP_PATCH): $(STAMPS)/eco_top_netlist.sum $(TOP_RESULTS)/6_final.odb $(STAMPS)/eco_patch.sum
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_patch.py --routed $(TOP_RESULTS)/6_final.v --new $(ECO_TOP_NETLIST) \
	  $$(for lib in $(TOP_SLOW_LIBS); do echo --lib $$lib; done) $(ECO_HOLD) --prove-seconds 10 \
	  --out $@ --report $(basename $@).json > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	@grep -v 'first needed' $(basename $@).log

# The difference mapped onto the spare gates and ties of the routed top:
# which spare pins and register inputs join which nets. It fails if the
# change needs a register or a function that the spare groups within reach
# cannot make, and proves each rewired point equal to the patched netlist.
STAMP_FILES_eco_spares = scripts/eco_spares.py
$(ECO_TOP_SPARES): $(ECO_TOP_PATCH) $(STAMPS)/eco_spares.sum
	$(PYTHON) scripts/eco_spares.py --routed $(TOP_RESULTS)/6_final.v --new $(ECO_TOP_NETLIST) --patch $(ECO_TOP_PATCH) \
	  --def $(TOP_RESULTS)/6_final.def $$(for lib in $(TOP_SLOW_LIBS); do echo --lib $$lib; done) $(ECO_HOLD) \
	  --reach $(ECO_SPARE_REACH) --out $@ --report $(basename $@).json > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	@cat $(basename $@).log

# The rewiring and the routing of the changed nets, as a variant of the
# top's flow beside the start results, then the flow's own finishing stage
# and GDS merge with the 1.2 slice
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/mrg_top/eco
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco

STAMP_FILES_eco_top_route = flow/eco/top_spares.tcl
$(TOP_ECO_RESULTS)/5_route.odb: $(ECO_TOP_SPARES) $(TOP_RESULTS)/6_final.odb $(STAMPS)/eco_top_route.sum
	@mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/eco_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/eco_0_start.sdc
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_ECO_RESULTS)/scan_chains.txt
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/top_spares.tcl RUN_LOG_NAME_STEM=eco_1_spares \
	  ECO_SPARES=$(ECO_TOP_SPARES) > /dev/null \
	  || { grep '^Top ECO\|ERROR' $(TOP_BUILD)/logs/asap7/mrg_top/eco/eco_1_spares.log | tail -20; exit 1; }
	@grep '^Top ECO' $(TOP_BUILD)/logs/asap7/mrg_top/eco/eco_1_spares.log
	cp $(TOP_ECO_RESULTS)/eco_0_start.sdc $(TOP_ECO_RESULTS)/5_route.sdc

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/5_route.odb $(SLICE_FINAL)/mrg_slice.gds $(STAMPS)/top_final.sum
	$(TOP_ECO_FLOW) clean_finish
	$(TOP_ECO_FLOW) do-finish

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb
	$(TOP_ECO_FLOW) do-gds

$(ECO_TOP_FINAL)/mrg_top.gds: $(TOP_ECO_RESULTS)/6_final.gds $(STAMPS)/gds_date.sum
	@mkdir -p $(ECO_TOP_FINAL)
	cp $(TOP_ECO_RESULTS)/6_final.def $(ECO_TOP_FINAL)/mrg_top.def
	cp $(TOP_ECO_RESULTS)/6_final.v $(ECO_TOP_FINAL)/mrg_top.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(ECO_TOP_FINAL)/mrg_top.spef
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(ECO_TOP_FINAL)/mrg_top.sdc
	$(PYTHON) scripts/gds_fixed_date.py $(TOP_ECO_RESULTS)/6_final.gds $@

# Bad inputs that the ECO's scripts must refuse, each seen to fail with its
# message: a patch that needs a register, spare groups out of reach, and a
# rewiring that moves a cell, on a copy of the start database
ECO_BAD = $(ECO_BUILD)/bad_inputs
TOP_ECO_BAD_RESULTS = $(TOP_BUILD)/results/asap7/mrg_top/eco_bad
.PHONY: eco-bad-inputs
eco-bad-inputs: $(ECO_TOP_SPARES)
	@mkdir -p $(ECO_BAD) $(TOP_ECO_BAD_RESULTS)
	@status=0; \
	spares="$(PYTHON) scripts/eco_spares.py --routed $(TOP_RESULTS)/6_final.v --new $(ECO_TOP_NETLIST) \
	  --def $(TOP_RESULTS)/6_final.def $$(for lib in $(TOP_SLOW_LIBS); do echo --lib $$lib; done) $(ECO_HOLD)"; \
	echo "ECO bad input: a patch that needs a new register"; \
	sed 's/^set eco_registers {$$/set eco_registers {\n  {eco_reg_0} SDFHx1_ASAP7_75t_R {D {_eco_d_} QN {_eco_q_}}/' $(ECO_TOP_PATCH) \
	  > $(ECO_BAD)/register_patch.tcl; \
	if eval $$spares --patch $(ECO_BAD)/register_patch.tcl --reach $(ECO_SPARE_REACH) --out $(ECO_BAD)/register.tcl \
	  --report $(ECO_BAD)/register.json > $(ECO_BAD)/register.log 2>&1; then \
	  echo "ECO bad input: FAIL the register was accepted"; status=1; \
	else grep -h 'eco_spares:' $(ECO_BAD)/register.log || status=1; fi; \
	echo "ECO bad input: spare gates within 2 um only"; \
	if eval $$spares --patch $(ECO_TOP_PATCH) --reach 2 --out $(ECO_BAD)/reach.tcl \
	  --report $(ECO_BAD)/reach.json > $(ECO_BAD)/reach.log 2>&1; then \
	  echo "ECO bad input: FAIL a gate out of reach was accepted"; status=1; \
	else grep -h 'eco_spares:' $(ECO_BAD)/reach.log || status=1; fi; \
	echo "ECO bad input: a rewiring that also moves one spare gate"; \
	{ cat $(ECO_TOP_SPARES); echo 'set moved [[ord::get_db_block] findInst spare_inv_0]'; \
	  echo 'lassign [$$moved getLocation] x y'; echo '$$moved setLocation [expr {$$x + 54}] $$y'; } > $(ECO_BAD)/moved.tcl; \
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_BAD_RESULTS)/eco_0_start.odb; \
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_BAD_RESULTS)/eco_0_start.sdc; \
	if $(TOP_FLOW) FLOW_VARIANT=eco_bad run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/top_spares.tcl RUN_LOG_NAME_STEM=eco_1_spares \
	  ECO_SPARES=$(ECO_BAD)/moved.tcl > $(ECO_BAD)/moved.log 2>&1; then \
	  echo "ECO bad input: FAIL the moved cell was accepted"; status=1; \
	else grep -h 'Top ECO: after the rewiring' $(TOP_BUILD)/logs/asap7/mrg_top/eco_bad/eco_1_spares.log | tail -2 || status=1; fi; \
	rm -rf $(TOP_ECO_BAD_RESULTS); \
	if [ $$status -ne 0 ]; then echo "eco-bad-inputs: a bad input was not refused"; exit 1; fi; \
	echo "eco-bad-inputs: every bad input was refused"

# Pictures of the patched top with the rewired spare gates marked 5 um wide
# and the rerouted nets' wires: the die, and 60 um around the gates
ECO_IMAGE = $(or $(PYTHON_EXE),$(PYTHON)) scripts/eco_image.py --start $(TOP_FINAL)/mrg_top.def \
  --final $(ECO_TOP_FINAL)/mrg_top.def $(addprefix --lef ,$(SLICE_LEFS)) --lef $(SLICE_VIEWS)/mrg_slice.lef \
  $$($(PYTHON) scripts/eco_spares.py cells $(basename $(ECO_TOP_SPARES)).json) --nets $(TOP_ECO_RESULTS)/eco_touched_nets.txt
eco-top-image: $(ECO_TOP_FINAL)/mrg_top.gds
	$(ECO_IMAGE) --mark 5 --out $(ECO_TOP_BUILD)/mrg_top_eco.png
	$(ECO_IMAGE) --mark 1.5 --window $$($(PYTHON) scripts/eco_spares.py window --margin 30 $(basename $(ECO_TOP_SPARES)).json) \
	  --out $(ECO_TOP_BUILD)/mrg_top_eco_zoom.png

$(ECO_TOP_VIEWS)/mrg_top.lef: $(ECO_TOP_FINAL)/mrg_top.gds $(TOP_VIEWS)/mrg_top.sdc $(STAMPS)/top_views.sum
	@mkdir -p $(ECO_TOP_VIEWS)
	for corner in slow fast typical; do \
	  FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$$corner TOP_DB=$(TOP_ECO_RESULTS)/6_final.odb VIEW_DIR=$(ECO_TOP_VIEWS) \
	  VIEW_SDC=$(TOP_VIEWS)/mrg_top.sdc TOP_SPEF=$(TOP_ECO_RESULTS)/6_final.spef SLICE_VIEWS=$(SLICE_VIEWS) \
	  $(PNR) flow/mrg_top/views.tcl > $(ECO_TOP_VIEWS)/$$corner.log 2>&1 \
	  || { tail -20 $(ECO_TOP_VIEWS)/$$corner.log; exit 1; }; \
	  grep "^Top views" $(ECO_TOP_VIEWS)/$$corner.log; \
	done
	$(call view_manifest,$(ECO_TOP_VIEWS),$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_ECO_RESULTS)/6_final.spef,$(TOP_VIEW_FILES)) \
	  || { rm -f $@; exit 1; }

# Mask layers that the top's ECO changed, from a comparison of the start
# and patched top GDS layer by layer. A metal-only ECO may change the top's
# routing layers and their vias only, and a change on any other layer, or a
# layer that the platform's layer map does not name, fails the target.
LAYER_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
LAYER_THREADS ?= 4
ECO_TOP_ALLOWED_LAYERS = M1-M7,V1-V6
ECO_LAYERS_BEFORE ?= $(TOP_FINAL)/mrg_top.gds
ECO_LAYERS_AFTER ?= $(ECO_TOP_FINAL)/mrg_top.gds
GDS_LAYERS = $(or $(PYTHON_EXE),$(PYTHON)) scripts/gds_layers.py compare --top mrg_top --tech $(LAYER_TECH) \
  --allowed $(ECO_TOP_ALLOWED_LAYERS) --threads $(LAYER_THREADS)

.PHONY: eco-top-layers eco-top-layers-test
eco-top-layers: $(ECO_LAYERS_BEFORE) $(ECO_LAYERS_AFTER)
	@mkdir -p $(ECO_TOP_BUILD)
	$(GDS_LAYERS) --before $(ECO_LAYERS_BEFORE) --after $(ECO_LAYERS_AFTER) \
	  --json $(ECO_TOP_BUILD)/layers.json --text $(ECO_TOP_BUILD)/layers.txt

# The comparison on a bad input: a copy of the start top with one standard
# cell moved by one site must fail on the base layers
ECO_LAYERS_TEST = $(ECO_TOP_BUILD)/layers_test
eco-top-layers-test: $(ECO_LAYERS_BEFORE)
	@mkdir -p $(ECO_LAYERS_TEST)
	$(or $(PYTHON_EXE),$(PYTHON)) tests/layout/top_variant.py --top mrg_top --case moved-cell \
	  $(ECO_LAYERS_BEFORE) $(ECO_LAYERS_TEST)/moved_cell.gds
	@log=$(ECO_LAYERS_TEST)/moved_cell.log; status=0; \
	echo "Layer comparison of the moved cell, log in $$log"; \
	$(GDS_LAYERS) --before $(ECO_LAYERS_BEFORE) --after $(ECO_LAYERS_TEST)/moved_cell.gds \
	  --json $(ECO_LAYERS_TEST)/moved_cell.json --text $(ECO_LAYERS_TEST)/moved_cell.txt > $$log 2>&1 || status=$$?; \
	grep '^gds_layers: \(PASS\|FAIL\)' $$log; \
	if [ $$status -eq 1 ] && grep -q '^gds_layers: FAIL base layers changed: .*Active drawing' $$log; then \
	  echo "Layer comparison test: PASS the moved cell failed on its base layers"; \
	else echo "Layer comparison test: FAIL the moved cell gave exit $$status (see $$log)"; exit 1; fi

# The scan description of release 1.2 on the top netlist of release 1.3:
# the ECO keeps every flop and chain, so 1.2's description must load and
# unload every chain of 1.3
BASE_TOP_SCAN = $(BUILD_DIR)/base/scan/mrg_top_6_final_scan.json
.PHONY: scan-sim-base-description
scan-sim-base-description: $(NETLIST_FILES_mrg_top)
	$(MAKE) --no-print-directory HANDOFF_LEVELS=base $(BASE_TOP_SCAN)
	NETLIST_BUILD=$(NETLIST_BUILD)/base_description FLOW_HOME=$(FLOW_HOME) THREADS=$(NETLIST_THREADS) \
	  SCAN_DESCRIPTION=$(BASE_TOP_SCAN) $(NETLIST_TESTS) scan mrg_top $(NETLIST_FILES_mrg_top)
