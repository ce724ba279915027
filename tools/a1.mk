# Stepping A1: the RTL patches of eco/ applied to a copy, the metal-only ECO of each level on its
# final A0 database (laypnr), and each A1 netlist proved against the patched RTL (gatesyn, eqcheck)

A1_DIR := $(BUILD)/a1
A1_RTL_DIR := $(A1_DIR)/rtl
A1_PATCHES := eco/a1_arbiter.patch eco/a1_sticky.patch
A1_RTL_FILES := $(patsubst rtl/%,$(A1_RTL_DIR)/%,$(RTL_FILES))
A1_SLICE := $(SLICE_DIR)/a1
A1_TOP := $(TOP_DIR)/a1

# patched RTL
# A patch that does not apply cleanly stops the build, and no backup or reject files are left.
$(A1_RTL_DIR)/.patched: $(RTL_FILES) $(A1_PATCHES)
	rm -rf $(A1_RTL_DIR)
	mkdir -p $(A1_RTL_DIR)
	cp $(RTL_FILES) $(A1_RTL_DIR)/
	cd $(A1_DIR) && for patch in $(abspath $(A1_PATCHES)); do \
	  patch -p1 --forward --batch --no-backup-if-mismatch -r - < $$patch || exit 1; done
	touch $@

# ECOs on the final A0 databases: the slice's routed one and the top's ECO one
$(addprefix $(A1_SLICE)/p2pc_slice,.odb .def .v) &: $(SLICE_DIR)/route/p2pc_slice.odb $(SLICE_SDC) \
  flow/p2pc_slice/a1_eco.tcl flow/p2pc_slice/setup.tcl $(FLOW_COMMON)
	$(call pnr_step,flow/p2pc_slice/a1_eco.tcl,$(A1_SLICE)/a1_eco.log,$(SLICE_NETLIST),$(SLICE_SDC))
	@cat $(A1_SLICE)/p2pc_slice.summary

$(addprefix $(A1_TOP)/cyllene_p2pc,.odb .def .v .spef) &: $(TOP_DIR)/eco/cyllene_p2pc.odb $(TOP_SDC) \
  flow/cyllene_p2pc/a1_eco.tcl flow/cyllene_p2pc/setup.tcl $(FLOW_COMMON)
	$(call pnr_step,flow/cyllene_p2pc/a1_eco.tcl,$(A1_TOP)/a1_eco.log,$(TOP_NETLIST),$(TOP_SDC))
	@cat $(A1_TOP)/cyllene_p2pc.summary

# equivalence of each A1 netlist with the patched RTL
# The A0 job of tools/synth.mk runs with the patched sources and its folders under build/a1, so
# the reference, the scan constants, the clocks and the exit rule are those of A0. The stages of
# the A0 synthesis only guide the search. The overrides hold also where BUILD is given on the
# command line, and private keeps them from the prerequisites.
.PHONY: a1-rtl a1-eco-slice a1-eco-top a1-eqcheck a1-eqcheck-slice a1-eqcheck-top
a1-rtl: $(A1_RTL_DIR)/.patched
a1-eco-slice: $(A1_SLICE)/p2pc_slice.odb
a1-eco-top: $(A1_TOP)/cyllene_p2pc.odb
a1-eqcheck: a1-eqcheck-slice a1-eqcheck-top

# The slice's proof starts from rst_n held low for 4 clk cycles, the specification's minimum,
# because from any power-up state the search found no proof within 10 minutes.
A1_SLICE_RESET := printf 'reset: {rst_n: 0}\nreset_cycles: 4\n' >> job.yaml &&
a1-eqcheck-slice: private override BUILD := $(A1_DIR)
a1-eqcheck-slice: private override RTL_FILES := $(A1_RTL_FILES)
a1-eqcheck-slice: private override EQCHECK := $(A1_SLICE_RESET) $(EQCHECK)
a1-eqcheck-slice: $(A1_RTL_DIR)/.patched $(SLICE_SYNTH)/p2pc_slice.v $(A1_SLICE)/p2pc_slice.def
	$(call equivalence,p2pc_slice,$(SLICE_SYNTH),$(A1_SLICE)/p2pc_slice.def)

a1-eqcheck-top: private override BUILD := $(A1_DIR)
a1-eqcheck-top: private override RTL_FILES := $(A1_RTL_FILES)
a1-eqcheck-top: $(A1_RTL_DIR)/.patched $(TOP_SYNTH)/cyllene_p2pc.v $(A1_TOP)/cyllene_p2pc.def
	$(call equivalence,cyllene_p2pc,$(TOP_SYNTH),$(A1_TOP)/cyllene_p2pc.def)
