# Hand-off views of both steppings, the XOR of their GDS and the spare-cell maps (after tools/a1.mk)

# These targets read the signed-off databases and rebuild none of them, so that a hand-off never
# carries a layout that sign-off has not seen. A missing database, view or GDS fails its target.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS := p2pc_slice cyllene_p2pc
HANDOFF_STEPPINGS := a0 a1
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

# final database folder of each level and stepping
HANDOFF_DB_p2pc_slice_a0 ?= $(SLICE_DIR)/route
HANDOFF_DB_p2pc_slice_a1 ?= $(A1_SLICE)
HANDOFF_DB_cyllene_p2pc_a0 ?= $(TOP_DIR)/eco
HANDOFF_DB_cyllene_p2pc_a1 ?= $(A1_TOP)
HANDOFF_LEFS_p2pc_slice = $(SLICE_LEFS)
HANDOFF_LEFS_cyllene_p2pc = $(KIT_LEFS)

# $(1) files that must exist, $(2) what is missing; a missing file fails the target
define require
	@for file in $(1); do test -s $$file || { echo "$@: FAIL: no $$file ($(2))"; exit 1; }; done
endef

# A1 GDS
# Each level's A1 DEF is streamed as its A0 one is, the top with the A1 slice inside. The
# recipes stand here until the stepping's own recipes stream its GDS.
A1_SLICE_GDS := $(A1_SLICE)/p2pc_slice.gds
A1_TOP_GDS := $(A1_TOP)/cyllene_p2pc.gds

.PHONY: gds-a1 gds-a1-slice gds-a1-top
gds-a1: gds-a1-slice gds-a1-top

gds-a1-slice:
	$(call require,$(A1_SLICE)/p2pc_slice.def,the slice's A1 ECO has not run)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(A1_SLICE)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(A1_SLICE) > $(A1_SLICE)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram7_.*' $(KLAYOUT) -zz -rd design_name=p2pc_slice -rd in_def=$(A1_SLICE)/p2pc_slice.def \
	  -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(A1_SLICE)/klayout.lyt \
	  -rd out_file=$(A1_SLICE_GDS) -r $(FLOW_HOME)/util/def2stream.py >> $(A1_SLICE)/gds.log 2>&1 \
	  || { tail -20 $(A1_SLICE)/gds.log; rm -f $(A1_SLICE_GDS); exit 1; }
	@if grep -q "ERROR" $(A1_SLICE)/gds.log; then grep "ERROR" $(A1_SLICE)/gds.log; rm -f $(A1_SLICE_GDS); exit 1; fi

gds-a1-top:
	$(call require,$(A1_TOP)/cyllene_p2pc.def $(A1_SLICE_GDS),the A1 ECOs have not run or the A1 slice is not streamed)
	$(KLAYOUT) -zz -r $(TOP_FLOW)/gds.py -rd def_file=$(A1_TOP)/cyllene_p2pc.def -rd lefs="$(abspath $(TOP_LEFS))" \
	  -rd gds="$(filter-out $(SLICE_GDS),$(TOP_GDS_CELLS)) $(A1_SLICE_GDS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd abstract="$(TOP_GDS_ABSTRACT)" -rd out=$(A1_TOP_GDS) > $(A1_TOP)/gds.log 2>&1 \
	  || { tail -20 $(A1_TOP)/gds.log; rm -f $(A1_TOP_GDS); exit 1; }

# XOR of the A0 and A1 GDS
GDS_XOR = $(PYTHON) scripts/gds_xor.py --layers $(LAYER_MAP) --threads $(HANDOFF_THREADS)
GDS_XOR_DIR := $(HANDOFF_DIR)/xor

.PHONY: gds-xor gds-xor-slice gds-xor-top check-gds-xor-fails
gds-xor: gds-xor-slice gds-xor-top
gds-xor-slice:
	$(GDS_XOR) --a0 $(HANDOFF_DB_p2pc_slice_a0)/p2pc_slice.gds --a1 $(HANDOFF_DB_p2pc_slice_a1)/p2pc_slice.gds \
	  --report $(GDS_XOR_DIR)/p2pc_slice.rpt
gds-xor-top:
	$(GDS_XOR) --a0 $(HANDOFF_DB_cyllene_p2pc_a0)/cyllene_p2pc.gds --a1 $(HANDOFF_DB_cyllene_p2pc_a1)/cyllene_p2pc.gds \
	  --report $(GDS_XOR_DIR)/cyllene_p2pc.rpt

# The pairs are built from the kit's cells at run time. A pair that differs in metal only must
# pass, and each bad one must fail for its own reason.
GDS_XOR_BAD := $(HANDOFF_DIR)/tests/gds_xor_bad
# $(1) case, $(2) a line its output must hold
define xor_must_fail
	@if $(GDS_XOR) --a0 $(GDS_XOR_BAD)/a0.gds --a1 $(GDS_XOR_BAD)/$(1) > $(GDS_XOR_BAD)/$(1).rpt 2>&1; then \
	  echo "$@: the XOR passed $(1)"; exit 1; fi
	@grep -q "$(2)" $(GDS_XOR_BAD)/$(1).rpt || { echo "$@: $(1) failed, but not with '$(2)'"; cat $(GDS_XOR_BAD)/$(1).rpt; exit 1; }
	@echo "$@: $(1) failed, as it must ($(2))"
endef

check-gds-xor-fails:
	$(PYTHON) tests/cases/gds_xor_bad/make_cases.py --kit-gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds --out $(GDS_XOR_BAD)
	@$(GDS_XOR) --a0 $(GDS_XOR_BAD)/a0.gds --a1 $(GDS_XOR_BAD)/metal.gds > $(GDS_XOR_BAD)/metal.gds.rpt 2>&1 \
	  || { echo "$@: a pair that differs in metal only failed"; cat $(GDS_XOR_BAD)/metal.gds.rpt; exit 1; }
	@echo "$@: metal.gds passed, as it must"
	$(call xor_must_fail,moved.gds,FAIL: 1 instances only in A0 and 1 only in A1)
	$(call xor_must_fail,swapped.gds,FAIL: 1 instances only in A0 and 1 only in A1)
	$(call xor_must_fail,poly.gds,FAIL: layer 7/0 differs)
	$(call xor_must_fail,block.gds,only in A1: sram_stand_in)
	$(call xor_must_fail,truncated.gds,FAIL: could not check: cannot read)
	$(call xor_must_fail,missing.gds,FAIL: could not check: no file)

# spare-cell maps; A1's marks what its ECO took from A0's spares
SPARE_MAP = $(PYTHON) scripts/spare_map.py
# $(1) level, $(2) stepping
spare_map = mkdir -p $(HANDOFF_DIR)/$(1)/$(2) && $(SPARE_MAP) --level $(1) --def $(HANDOFF_DB_$(1)_a0)/$(1).def \
	  $(if $(filter a1,$(2)),--later $(HANDOFF_DB_$(1)_a1)/$(1).def) --lef $(HANDOFF_LEFS_$(1)) \
	  --out $(HANDOFF_DIR)/$(1)/$(2)/$(1).spares.rst

.PHONY: spare-map
spare-map:
	@status=0; $(foreach level,$(HANDOFF_LEVELS),$(foreach stepping,$(HANDOFF_STEPPINGS),\
	  $(call spare_map,$(level),$(stepping)) || status=1;)) exit $$status

# hand-off views
# Each level and stepping gets GDS, LEF, Liberty and SPEF at every corner, the netlist, the
# constraints of each mode, the pin order and the spare-cell map, with a list of where each
# came from.
PIN_ORDER = $(PYTHON) scripts/pin_order.py

# $(1) level, $(2) stepping: what both levels share, after their own views
define handoff_common
	$(call require,$(HANDOFF_DB_$(1)_$(2))/$(1).gds $(HANDOFF_DB_$(1)_$(2))/$(1).v $(HANDOFF_DB_$(1)_$(2))/$(1).def,the $(2) database of $(1) is not complete)
	cp $(HANDOFF_DB_$(1)_$(2))/$(1).gds $(HANDOFF_DB_$(1)_$(2))/$(1).v $(HANDOFF_DIR)/$(1)/$(2)/
	$(foreach mode,$(HANDOFF_MODES),cp constraints/$(1).$(mode).sdc $(HANDOFF_DIR)/$(1)/$(2)/;)
	$(PIN_ORDER) --def $(HANDOFF_DB_$(1)_$(2))/$(1).def --out $(HANDOFF_DIR)/$(1)/$(2)/$(1).pins
	$(call spare_map,$(1),$(2))
	$(call require,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(corner).lib \
	  $(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(corner).spef) $(HANDOFF_DIR)/$(1)/$(2)/$(1).lef,a view was not written)
	cd $(HANDOFF_DIR)/$(1)/$(2) && { echo "# hand-off of $(1) stepping $(2), listed by tools/handoff.mk"; \
	  echo "# from $(abspath $(HANDOFF_DB_$(1)_$(2)))"; sha256sum $$(ls | grep -v '^manifest'); } > manifest.txt
	@echo "handoff $(1) $(2): $$(ls $(HANDOFF_DIR)/$(1)/$(2) | wc -l) files in $(HANDOFF_DIR)/$(1)/$(2)"
endef

# A0's slice views are the ones that the slice's recipes wrote beside its routed database.
define handoff_slice_views_a0
	$(call require,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DB_p2pc_slice_a0)/p2pc_slice_$(corner).lib) \
	  $(HANDOFF_DB_p2pc_slice_a0)/p2pc_slice.lef,make views-slice-final writes them)
	cp $(HANDOFF_DB_p2pc_slice_a0)/p2pc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DB_p2pc_slice_a0)/p2pc_slice_$(corner).lib) \
	  $(HANDOFF_DIR)/p2pc_slice/a0/
endef

# The slice's views script writes into the route folder of the build that it is given, so the
# A1 sessions get a build of their own whose route folder links the A1 database.
HANDOFF_A1_VIEWS = $(HANDOFF_DIR)/views/a1/p2pc_slice/route
define handoff_slice_views_a1
	rm -rf $(HANDOFF_A1_VIEWS) && mkdir -p $(HANDOFF_A1_VIEWS)
	ln -s $(abspath $(HANDOFF_DB_p2pc_slice_a1))/p2pc_slice.odb $(HANDOFF_A1_VIEWS)/p2pc_slice.odb
	$(foreach corner,$(HANDOFF_CORNERS),$(call pnr_step,flow/p2pc_slice/views.tcl,$(HANDOFF_A1_VIEWS)/views_$(corner).log,\
	  $(SLICE_NETLIST),$(SLICE_SDC),VIEW_STAGE=route KIT_CORNER=$(call uppercase,$(corner)) \
	  BUILD_ROOT=$(abspath $(HANDOFF_DIR)/views/a1) THREADS=$(HANDOFF_THREADS))
	)
	cp $(HANDOFF_A1_VIEWS)/p2pc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_A1_VIEWS)/p2pc_slice_$(corner).lib) \
	  $(HANDOFF_DIR)/p2pc_slice/a1/
endef

# One extraction serves every corner, since the kit has one set of extraction rules: it is
# copied under each corner's name.
define handoff_slice
	rm -rf $(HANDOFF_DIR)/p2pc_slice/$(1)
	mkdir -p $(HANDOFF_DIR)/p2pc_slice/$(1) $(HANDOFF_DIR)/views/$(1)
	$(call require,$(HANDOFF_DB_p2pc_slice_$(1))/p2pc_slice.odb,the $(1) database of p2pc_slice is missing)
	$(call handoff_slice_views_$(1))
	$(call pnr_step,scripts/write_spef.tcl,$(HANDOFF_DIR)/views/$(1)/spef.log,$(SLICE_NETLIST),$(SLICE_SDC),\
	  ODB=$(HANDOFF_DB_p2pc_slice_$(1))/p2pc_slice.odb NETLIST=$(abspath $(HANDOFF_DIR)/views/$(1)/p2pc_slice.v) \
	  SPEF=$(abspath $(HANDOFF_DIR)/views/$(1)/p2pc_slice.spef) STAGE=route THREADS=$(HANDOFF_THREADS))
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_DIR)/views/$(1)/p2pc_slice.spef $(HANDOFF_DIR)/p2pc_slice/$(1)/p2pc_slice_$(corner).spef;)
	$(call handoff_common,p2pc_slice,$(1))
endef

# The top is timed with the slice views of its own stepping, and each corner's session writes
# its Liberty and SPEF (the SS one also the abstract).
define handoff_top
	rm -rf $(HANDOFF_DIR)/cyllene_p2pc/$(1)
	mkdir -p $(HANDOFF_DIR)/cyllene_p2pc/$(1)
	$(call require,$(HANDOFF_DB_cyllene_p2pc_$(1))/cyllene_p2pc.odb $(HANDOFF_DIR)/p2pc_slice/$(1)/p2pc_slice.lef,the $(1) database of cyllene_p2pc or the slice hand-off of $(1) is missing)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call pnr_step,flow/cyllene_p2pc/views.tcl,$(HANDOFF_DIR)/cyllene_p2pc/$(1)/views_$(corner).log,$(TOP_NETLIST),$(TOP_SDC),\
	    KIT_CORNER=$(call uppercase,$(corner)) VIEW_DB=$(abspath $(HANDOFF_DB_cyllene_p2pc_$(1)))/cyllene_p2pc.odb \
	    VIEW_FOLDER=$(abspath $(HANDOFF_DIR)/cyllene_p2pc/$(1)) SLICE_VIEWS=$(abspath $(HANDOFF_DIR)/p2pc_slice/$(1)) \
	    THREADS=$(HANDOFF_THREADS));)
	mkdir -p $(HANDOFF_DIR)/views/$(1) && mv $(HANDOFF_DIR)/cyllene_p2pc/$(1)/views_*.log $(HANDOFF_DIR)/views/$(1)/
	$(call handoff_common,cyllene_p2pc,$(1))
endef

uppercase = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# A0 and A1 of both levels, each top after the slice of its stepping, whose views it reads
.PHONY: handoff $(foreach level,slice top,$(foreach stepping,$(HANDOFF_STEPPINGS),handoff-$(level)-$(stepping)))
handoff: $(foreach stepping,$(HANDOFF_STEPPINGS),handoff-top-$(stepping))

handoff-slice-a0:
	$(call handoff_slice,a0)
handoff-slice-a1:
	$(call handoff_slice,a1)
handoff-top-a0: handoff-slice-a0
	$(call handoff_top,a0)
handoff-top-a1: handoff-slice-a1
	$(call handoff_top,a1)
