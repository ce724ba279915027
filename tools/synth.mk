# Synthesis (gatesyn) and equivalence (eqcheck) recipes, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty of the equivalence jobs, with the flops of every threshold that layout may use
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
MACRO_LIBS_p2pc_slice := $(ASAP7_LIB)/fakeram7_64x256.lib
MACRO_LIBS_cyllene_p2pc := $(MACRO_LIBS_p2pc_slice) $(ASAP7_LIB)/fakeram7_2048x39.lib $(ASAP7_LIB)/fakeram7_256x256.lib
CLOCKS_p2pc_slice := 'clk'
CLOCKS_cyllene_p2pc := 'clk', 'reg_clk'

# The top reads the placed slice's slow timing view where layout names one, else keeps the slice a
# black box.
SLICE_VIEW ?= $(or $(SLICE_LIB),none)

# synthesis
SLICE_SYNTH := $(BUILD)/p2pc_slice/synth
TOP_SYNTH := $(BUILD)/cyllene_p2pc/synth

.PHONY: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/p2pc_slice.v
synth-top: $(TOP_SYNTH)/cyllene_p2pc.v

# Each synthesis follows a content stamp of its inputs, kept beside its folder.
$(SLICE_SYNTH).sha: tools/synth.tcl constraints/p2pc_slice.func.sdc $(RTL_FILES) FORCE
	$(content_stamp)

$(SLICE_SYNTH)/p2pc_slice.v: $(SLICE_SYNTH).sha
	rm -rf $(SLICE_SYNTH)
	mkdir -p $(SLICE_SYNTH)
	$(GATESYN) tools/synth.tcl p2pc_slice $(SLICE_SYNTH) constraints/p2pc_slice.func.sdc none $(RTL_FILES) \
	    > $(SLICE_SYNTH)/synth.log 2>&1 || (tail -20 $(SLICE_SYNTH)/synth.log; exit 1)
	@grep -h "FLOW-040\|threshold mix" $(SLICE_SYNTH)/synth.log

$(TOP_SYNTH).sha: tools/synth.tcl constraints/cyllene_p2pc.func.sdc $(RTL_FILES) $(filter-out none,$(SLICE_VIEW)) FORCE
	$(content_stamp)

$(TOP_SYNTH)/cyllene_p2pc.v: $(TOP_SYNTH).sha
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH)
	$(GATESYN) tools/synth.tcl cyllene_p2pc $(TOP_SYNTH) constraints/cyllene_p2pc.func.sdc $(SLICE_VIEW) $(RTL_FILES) \
	    > $(TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	@grep -h "FLOW-040\|threshold mix" $(TOP_SYNTH)/synth.log

# equivalence of a level's last netlist with its RTL
# The last netlist is the routed one where tools/pnr.mk names a final DEF, else the synthesized one.
# A placed netlist holds the scan chains, so scan_en is held at 0 and scan_out is taken off both
# designs. eqcheck refuses paths through links and inputs in its working folder, so each job runs in
# the real folder under build/ with its inputs copied one folder below. Only exit 0 passes.
PLATFORM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS_p2pc_slice := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
MACRO_LEFS_cyllene_p2pc = $(MACRO_LEFS_p2pc_slice) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
                           $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(SLICE_LEF)
BOXES_p2pc_slice :=
BOXES_cyllene_p2pc := --blackbox p2pc_slice

.PHONY: eqcheck equivalence eqcheck-slice eqcheck-top
eqcheck equivalence: eqcheck-slice eqcheck-top
eqcheck-slice: $(SLICE_SYNTH)/p2pc_slice.v $(FINAL_DEF_p2pc_slice)
	$(call equivalence,p2pc_slice,$(SLICE_SYNTH),$(FINAL_DEF_p2pc_slice))
eqcheck-top: $(TOP_SYNTH)/cyllene_p2pc.v $(FINAL_DEF_cyllene_p2pc)
	$(call equivalence,cyllene_p2pc,$(TOP_SYNTH),$(FINAL_DEF_cyllene_p2pc))

# $(1) top, $(2) its synthesis folder, $(3) its placed DEF or nothing
# With two clocks the control rule is off, so glitches and crossings are left to the crossing check.
# Where the RTL leaves a value open (x, an undriven net, a case without its default), the reference
# holds x there, and any value of the netlist may match it.
define equivalence
	rm -rf $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/eqcheck/in
	cp -r $(2)/stages $(BUILD)/$(1)/eqcheck/in/stages
	sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBERTY@|$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS_$(1)),'$(realpath $(lib))',)|" \
	    -e "s|,]|]|" \
	    -e "s|@CLOCKS@|$(CLOCKS_$(1))|" \
	    tools/eqcheck/job.yaml.in > $(BUILD)/$(1)/eqcheck/job.yaml
	$(if $(findstring reg_clk,$(CLOCKS_$(1))),cat tools/eqcheck/two_clocks.yaml >> $(BUILD)/$(1)/eqcheck/job.yaml)
	$(if $(3),$(call placed_inputs,$(1),$(3)),$(call synthesized_inputs,$(1),$(2)))
	if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " $(BUILD)/$(1)/eqcheck/reference.findings; then \
	    sed -i "s/^golden_x: free/golden_x: dont_care/" $(BUILD)/$(1)/eqcheck/job.yaml; fi
	cd $(realpath $(BUILD))/$(1)/eqcheck && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || (tail -5 run.log; echo "eqcheck $(1): not proved equivalent"; exit 1)
	@grep -h "Verdict" $(BUILD)/$(1)/eqcheck/run.log
endef

define synthesized_inputs
cp $(2)/reference/$(1).v $(BUILD)/$(1)/eqcheck/in/reference.v && \
	cp $(2)/reference.findings $(BUILD)/$(1)/eqcheck/reference.findings && \
	cp $(2)/reference/$(1).v.boxes $(BUILD)/$(1)/eqcheck/in/reference.v.boxes && \
	cp $(2)/$(1).v $(BUILD)/$(1)/eqcheck/in/netlist.v
endef

define placed_inputs
LEFS="$(PLATFORM_LEFS) $(MACRO_LEFS_$(1))" DEF=$(2) NETLIST=$(BUILD)/$(1)/eqcheck/placed.v \
	    openroad -no_init -exit tools/eqcheck/netlist_from_def.tcl > $(BUILD)/$(1)/eqcheck/export.log 2>&1 && \
	python3 tools/eqcheck/drop_outputs.py $(BUILD)/$(1)/eqcheck/placed.v $(BUILD)/$(1)/eqcheck/in/netlist.v $(1) scan_out && \
	$(GATESYN) ref --top $(1) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS_$(1)),--lib $(lib)) $(BOXES_$(1)) \
	    --remove-port scan_out --findings $(BUILD)/$(1)/eqcheck/reference.findings \
	    -o $(BUILD)/$(1)/eqcheck/in/reference.v $(RTL_FILES) > $(BUILD)/$(1)/eqcheck/reference.log 2>&1 && \
	cat tools/eqcheck/scan.yaml >> $(BUILD)/$(1)/eqcheck/job.yaml
endef
