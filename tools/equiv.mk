# Slice equivalence check

EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL ?= 900
EQUIV_SLICE_DIR = $(BUILD_DIR)/equiv/mrg_slice
EQUIV_SLICE_DEF ?= $(BUILD_DIR)/mrg_slice/results/asap7/mrg_slice/base/3_place.def

# Synthesis must write its stages beside the netlist (synthesize -stages).
# Without them the checker ran out of its budget on the slice.
EQUIV_SLICE_STAGES ?= $(BUILD_DIR)/mrg_slice/synth/stages

# Libraries: the SS views of every Vt that synthesis reads, SRAM last
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIB_GROUPS = AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz \
  SEQ_VT_SS_nldm_220123.lib SIMPLE_VT_SS_nldm_211120.lib.gz
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,$(EQUIV_LIB_GROUPS),\
  $(EQUIV_LIB_DIR)/asap7sc7p5t_$(subst VT,$(vt),$(group)))) $(EQUIV_LIB_DIR)/fakeram7_64x256.lib

.PHONY: slice-equiv
slice-equiv:
	@test -f $(EQUIV_SLICE_DEF) || (echo "slice-equiv: no placed DEF $(EQUIV_SLICE_DEF)"; exit 1)
	@test -f $(EQUIV_SLICE_STAGES)/hints.lec || (echo "slice-equiv: no synthesis stages in $(EQUIV_SLICE_STAGES)"; exit 1)
	rm -rf $(EQUIV_SLICE_DIR)
	mkdir -p $(EQUIV_SLICE_DIR)/input
	@echo "slice-equiv: reference from the RTL"
	$(SYNTH_EXE) ref --top mrg_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_SLICE_DIR)/findings.txt -o $(EQUIV_SLICE_DIR)/input/reference.v $(SLICE_RTL) \
	  > $(EQUIV_SLICE_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_SLICE_DIR)/reference.log; exit 1)
	@echo "slice-equiv: netlist from $(EQUIV_SLICE_DEF)"
	EQUIV_DEF=$(EQUIV_SLICE_DEF) EQUIV_NETLIST=$(EQUIV_SLICE_DIR)/input/netlist.v FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) $(PROJECT_DIR)/tools/equiv_netlist.tcl \
	  > $(EQUIV_SLICE_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIV_SLICE_DIR)/netlist.log; exit 1)
	@grep '^Equivalence netlist' $(EQUIV_SLICE_DIR)/netlist.log
	cp -r $(EQUIV_SLICE_STAGES) $(EQUIV_SLICE_DIR)/input/stages
	$(PYTHON) $(PROJECT_DIR)/tools/equiv_check.py --checker $(EQUIV) --workdir $(EQUIV_SLICE_DIR) \
	  --golden $(EQUIV_SLICE_DIR)/input/reference.v $(EQUIV_SLICE_DIR)/input/reference.v.boxes \
	  --candidate $(EQUIV_SLICE_DIR)/input/netlist.v $(EQUIV_SLICE_DIR)/input/reference.v.boxes \
	  --top mrg_slice $(addprefix --lib ,$(EQUIV_LIBS)) --clock clk \
	  --constant scan_en=0 --constant test_mode=0 \
	  --hints $(EQUIV_SLICE_DIR)/input/stages \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
