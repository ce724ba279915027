# Stepping A1: the RTL patches of eco/ applied to a copy, the metal-only ECO of each level on its
# final A0 database (laypnr), and each A1 netlist proved against the patched RTL (gatesyn, eqcheck)

A1_DIR := $(BUILD)/a1
A1_RTL_DIR := $(A1_DIR)/rtl
A1_PATCHES := eco/a1_arbiter.patch eco/a1_sticky.patch
A1_RTL_FILES := $(patsubst rtl/%,$(A1_RTL_DIR)/%,$(RTL_FILES))
A1_SLICE := $(SLICE_DIR)/a1
A1_TOP := $(TOP_DIR)/a1

# patched RTL
# The copy follows a content stamp of the RTL files, their list and the patches. make takes the
# list when it starts, so a file added during a run can be older than the copy; the next run's
# stamp holds its name and makes the copy again. A patch that does not apply cleanly stops the
# build, and no backup or reject files are left.
$(A1_DIR)/rtl.sha: $(RTL_FILES) $(A1_PATCHES) FORCE
	$(content_stamp)

$(A1_RTL_DIR)/.patched: $(A1_DIR)/rtl.sha
	rm -rf $(A1_RTL_DIR)
	mkdir -p $(A1_RTL_DIR)
	cp $(RTL_FILES) $(A1_RTL_DIR)/
	cd $(A1_DIR) && for patch in $(abspath $(A1_PATCHES)); do \
	  patch -p1 --forward --batch --no-backup-if-mismatch -r - < $$patch || exit 1; done
	touch $@

# ECOs on the final A0 databases: the slice's routed one and the top's ECO one
# Each follows a content stamp of its inputs, as the layout steps do.
$(A1_SLICE)/inputs.sha: $(SLICE_DIR)/route/p2pc_slice.odb $(SLICE_SDC) flow/p2pc_slice/a1_eco.tcl \
  flow/eco/spares.tcl flow/p2pc_slice/setup.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(addprefix $(A1_SLICE)/p2pc_slice,.odb .def .v) &: $(A1_SLICE)/inputs.sha
	$(call pnr_step,flow/p2pc_slice/a1_eco.tcl,$(A1_SLICE)/a1_eco.log,$(SLICE_NETLIST),$(SLICE_SDC))
	@cat $(A1_SLICE)/p2pc_slice.summary

$(A1_TOP)/inputs.sha: $(TOP_DIR)/eco/cyllene_p2pc.odb $(TOP_SDC) flow/cyllene_p2pc/a1_eco.tcl \
  flow/eco/spares.tcl flow/cyllene_p2pc/setup.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(addprefix $(A1_TOP)/cyllene_p2pc,.odb .def .v .spef) &: $(A1_TOP)/inputs.sha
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
# The job template asks for 4 threads, and the A1 proofs run beside the layout sessions on A1_THREADS.
A1_THREADS ?= 2
A1_EQCHECK_THREADS := sed -i 's/^threads: .*/threads: $(A1_THREADS)/' job.yaml &&
a1-eqcheck-slice: private override BUILD := $(A1_DIR)
a1-eqcheck-slice: private override RTL_FILES := $(A1_RTL_FILES)
a1-eqcheck-slice: private override EQCHECK := $(A1_EQCHECK_THREADS) $(A1_SLICE_RESET) $(EQCHECK)
a1-eqcheck-slice: $(A1_RTL_DIR)/.patched $(SLICE_SYNTH)/p2pc_slice.v $(A1_SLICE)/p2pc_slice.def
	$(call equivalence,p2pc_slice,$(SLICE_SYNTH),$(A1_SLICE)/p2pc_slice.def)

a1-eqcheck-top: private override BUILD := $(A1_DIR)
a1-eqcheck-top: private override RTL_FILES := $(A1_RTL_FILES)
a1-eqcheck-top: private override EQCHECK := $(A1_EQCHECK_THREADS) $(EQCHECK)
a1-eqcheck-top: $(A1_RTL_DIR)/.patched $(TOP_SYNTH)/cyllene_p2pc.v $(A1_TOP)/cyllene_p2pc.def
	$(call equivalence,cyllene_p2pc,$(TOP_SYNTH),$(A1_TOP)/cyllene_p2pc.def)

# design files of the patched RTL
# The A1 sign-off reads the A0 design files with rtl/ taken from the patched copy, and every bench
# run is given +stepping=a1.
A1_DESIGNS := $(A1_DIR)/p2pc_slice.json $(A1_DIR)/design.json
A1_DESIGN_EDIT := import json, sys; \
  design = json.load(open(sys.argv[1])); \
  patched = lambda name: sys.argv[3] + name[len('rtl/'):] if name.startswith('rtl/') else name; \
  design['files'] = [patched(name) for name in design['files']]; \
  design['bench']['files'] = [patched(name) for name in design['bench']['files']]; \
  design['bench']['plusargs'] = [run + ' +stepping=a1' for run in design['bench']['plusargs']]; \
  json.dump(design, open(sys.argv[2], 'w'), indent=2)

$(A1_DIR)/p2pc_slice.json: designs/p2pc_slice.json $(A1_RTL_DIR)/.patched
$(A1_DIR)/design.json: design.json $(A1_RTL_DIR)/.patched
$(A1_DESIGNS):
	$(PYTHON) -c "$(A1_DESIGN_EDIT)" $< $@ $(A1_RTL_DIR)/

# A1 netlists synthesized from the patched RTL
# The A1 sign-off proves each ECO database equal to them. The run-time copy of the synthesis
# script takes A1_THREADS, and the top reads the slice view that the A0 top was synthesized with.
A1_SYNTH_SCRIPT := $(A1_DIR)/synth.tcl
$(A1_SYNTH_SCRIPT): tools/synth.tcl
	mkdir -p $(@D)
	sed 's/^set_thread_count .*/set_thread_count $(A1_THREADS)/' $< > $@

# The patched files come with the copy, and each synthesis follows a content stamp of its inputs.
$(A1_RTL_FILES): $(A1_RTL_DIR)/.patched ;

# $(1) level, $(2) the slice's timing view or none
define a1_synth
$(A1_DIR)/$(1)/synth.sha: $(A1_SYNTH_SCRIPT) constraints/$(1).func.sdc $(A1_RTL_FILES) $(filter-out none,$(2)) FORCE
	$$(content_stamp)

$(A1_DIR)/$(1)/synth/$(1).v: $(A1_DIR)/$(1)/synth.sha
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(GATESYN) $(A1_SYNTH_SCRIPT) $(1) $$(@D) constraints/$(1).func.sdc $(2) $(A1_RTL_FILES) \
	    > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	@grep -h "FLOW-040\|threshold mix" $$(@D)/synth.log
endef
$(eval $(call a1_synth,p2pc_slice,none))
$(eval $(call a1_synth,cyllene_p2pc,$(SLICE_VIEW)))

.PHONY: a1-design a1-synth
a1-design: $(A1_DESIGNS)
a1-synth: $(A1_DIR)/p2pc_slice/synth/p2pc_slice.v $(A1_DIR)/cyllene_p2pc/synth/cyllene_p2pc.v
