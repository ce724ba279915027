# Layout recipes: floorplan, power grid, pins, scan, spares and placement of both levels

PNR ?= laypnr
PNR_RUN = $(PNR) -exit
IMAGE_TOOL ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
# threads of each layout session; a run repeats exactly only at the same count, so each level keeps
# the count that its recorded runs were made with
THREADS ?= 6
TOP_THREADS ?= 4

BUILD ?= build
SLICE_NETLIST ?= $(BUILD)/p2pc_slice/synth/p2pc_slice.v
TOP_NETLIST ?= $(BUILD)/cyllene_p2pc/synth/cyllene_p2pc.v
SLICE_SDC ?= constraints/p2pc_slice.func.sdc
TOP_SDC ?= constraints/cyllene_p2pc.func.sdc

SLICE_DIR := $(BUILD)/p2pc_slice
TOP_DIR := $(BUILD)/cyllene_p2pc

# what the equivalence and early checks take from the layout
PLACED_DEF_p2pc_slice := $(SLICE_DIR)/place/placed.def
PLACED_DEF_cyllene_p2pc := $(TOP_DIR)/place/placed.def
# the last layout of each level, which equivalence and the final checks read
FINAL_DEF_p2pc_slice := $(SLICE_DIR)/route/p2pc_slice.def
# the top's is the ECO's, which repairs the routed database on its extracted wires
FINAL_DEF_cyllene_p2pc := $(TOP_DIR)/eco/cyllene_p2pc.def
SLICE_LEF := $(SLICE_DIR)/place/p2pc_slice.lef
# the routed top is drawn with the routed slice's abstract
TOP_LEFS_ROUTED = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(SLICE_DIR)/route/p2pc_slice.lef
SLICE_LIB := $(SLICE_DIR)/place/p2pc_slice_ss.lib
FLOW_COMMON := $(wildcard flow/common/*.tcl)

KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_LEFS = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TOP_LEFS = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(SLICE_LEF)

# Each stage depends on a stamp of its inputs' content. The stamp is rewritten only when a hash
# changes, and make looks at its date again after the recipe, so a stage runs again when what
# it reads has changed, not when a file was only written anew with the same content. The new hash
# goes to a file of the shell's own, so two makes side by side (make -j2 signoff) that look at the
# same stamp do not remove each other's.
define content_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $(@D)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Each step runs in its own session, logs beside its results, and shows the log's end if it fails.
# PLACE_FROM=global or scan starts placement again from that saved step.
define pnr_step
	mkdir -p $(dir $(2))
	THREADS=$(if $(findstring cyllene_p2pc,$(1)),$(TOP_THREADS) PNR_SETTINGS=$(abspath $(TOP_PNR_SETTINGS)),$(THREADS)) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(abspath $(BUILD)) NETLIST=$(abspath $(3)) SDC=$(abspath $(4)) PLACE_FROM=$(or $(PLACE_FROM),floorplan) $(5) \
	  $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# slice
SLICE_SETUP := flow/p2pc_slice/setup.tcl $(FLOW_COMMON)
$(SLICE_DIR)/floorplan/inputs.sha: $(SLICE_NETLIST) $(SLICE_SETUP) flow/p2pc_slice/floorplan.tcl flow/p2pc_slice/pdn.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/floorplan/floorplan.odb: $(SLICE_DIR)/floorplan/inputs.sha
	$(call pnr_step,flow/p2pc_slice/floorplan.tcl,$(SLICE_DIR)/floorplan/floorplan.log,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_DIR)/place/inputs.sha: $(SLICE_DIR)/floorplan/floorplan.odb $(SLICE_SDC) $(SLICE_SETUP) flow/p2pc_slice/place.tcl FORCE
	$(content_stamp)

$(SLICE_DIR)/place/placed.odb $(SLICE_DIR)/place/placed.def &: $(SLICE_DIR)/place/inputs.sha
	$(call pnr_step,flow/p2pc_slice/place.tcl,$(SLICE_DIR)/place/place.log,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_DIR)/place/views.sha: $(SLICE_DIR)/place/placed.odb $(SLICE_SDC) $(SLICE_SETUP) flow/p2pc_slice/views.tcl FORCE
	$(content_stamp)

$(SLICE_LEF) $(SLICE_LIB) &: $(SLICE_DIR)/place/views.sha
	$(call pnr_step,flow/p2pc_slice/views.tcl,$(SLICE_DIR)/place/views.log,$(SLICE_NETLIST),$(SLICE_SDC))

# top
# the top's settings that only the layout tool has (kept in its database from the floorplan on)
TOP_PNR_SETTINGS := tools/pnr_settings.tcl
TOP_SETUP := flow/cyllene_p2pc/setup.tcl $(FLOW_COMMON) $(TOP_PNR_SETTINGS)
$(TOP_DIR)/floorplan/inputs.sha: $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB) $(TOP_SETUP) \
  flow/cyllene_p2pc/floorplan.tcl flow/cyllene_p2pc/pdn.tcl flow/cyllene_p2pc/bumps.tcl FORCE
	$(content_stamp)

$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_DIR)/floorplan/inputs.sha
	$(call pnr_step,flow/cyllene_p2pc/floorplan.tcl,$(TOP_DIR)/floorplan/floorplan.log,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/place/inputs.sha: $(TOP_DIR)/floorplan/floorplan.odb $(TOP_SDC) $(TOP_SETUP) flow/cyllene_p2pc/place.tcl \
  flow/cyllene_p2pc/port_nets.tcl flow/cyllene_p2pc/reset.tcl flow/cyllene_p2pc/regions.tcl FORCE
	$(content_stamp)

$(TOP_DIR)/place/placed.odb $(TOP_DIR)/place/placed.def &: $(TOP_DIR)/place/inputs.sha
	$(call pnr_step,flow/cyllene_p2pc/place.tcl,$(TOP_DIR)/place/place.log,$(TOP_NETLIST),$(TOP_SDC))

# pictures, drawn from the DEF by the open tool without a window at a width where the cells
# show, then scaled down to a small file
IMAGE_SCALER ?= magick
# $(1) picture, $(2) its DEF, $(3) LEF files, $(4) full width, $(5) committed width
define layout_image
$(1): $(2) scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(3)" DEF=$$< IMAGE=$$(basename $$@)_full.png WIDTH=$(4) \
	  $$(IMAGE_TOOL) -exit scripts/layout_image.tcl > $$(@D)/image.log 2>&1 || { tail -20 $$(@D)/image.log; exit 1; }
	$$(IMAGE_SCALER) $$(basename $$@)_full.png -resize $(5)x -colors 16 $$@
endef
$(eval $(call layout_image,$(SLICE_DIR)/place/placed.png,$(SLICE_DIR)/place/placed.def,$(SLICE_LEFS),1000,400))
$(eval $(call layout_image,$(TOP_DIR)/place/placed.png,$(TOP_DIR)/place/placed.def,$(TOP_LEFS),3200,1200))
$(eval $(call layout_image,$(SLICE_DIR)/route/routed.png,$(SLICE_DIR)/route/p2pc_slice.def,$(SLICE_LEFS),1000,400))
$(eval $(call layout_image,$(TOP_DIR)/route/routed.png,$(TOP_DIR)/eco/cyllene_p2pc.def,$(TOP_LEFS_ROUTED),3200,1200))

doc/images/%_placed.png: $(BUILD)/%/place/placed.png
	mkdir -p $(@D)
	cp $< $@

doc/images/%_routed.png: $(BUILD)/%/route/routed.png
	mkdir -p $(@D)
	cp $< $@

# floorplan and scan targets
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py

.PHONY: floorplan-slice place-slice views-slice floorplan-top place-top layout-images \
  check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-fails
floorplan-slice: $(SLICE_DIR)/floorplan/floorplan.odb
place-slice: $(SLICE_DIR)/place/placed.odb $(SLICE_DIR)/place/p2pc_slice.lef
views-slice: $(SLICE_DIR)/place/p2pc_slice.lef
floorplan-top: $(TOP_DIR)/floorplan/floorplan.odb
place-top: $(TOP_DIR)/place/placed.odb
layout-images: doc/images/p2pc_slice_placed.png doc/images/cyllene_p2pc_placed.png \
  doc/images/p2pc_slice_routed.png doc/images/cyllene_p2pc_routed.png

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE_DIR)/place/placed.odb
	$(CHECK_FLOORPLAN) --level slice --def $(SLICE_DIR)/place/placed.def --settings flow/p2pc_slice/setup.tcl --lef $(SLICE_LEFS)

check-floorplan-top: $(TOP_DIR)/place/placed.odb
	$(CHECK_FLOORPLAN) --level top --def $(TOP_DIR)/place/placed.def --settings flow/cyllene_p2pc/setup.tcl --lef $(TOP_LEFS)

# The check must fail on the bad case, so this target passes only when it does.
check-floorplan-fails:
	@if $(CHECK_FLOORPLAN) --level slice --def tests/cases/floorplan_bad/placed.def \
	  --settings tests/cases/floorplan_bad/setup.tcl --lef $(SLICE_LEFS); then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed the bad floorplan, as it must"; fi

# routing, views and finishing of each level, and the project's own checks of the layouts
-include tools/route_slice.mk
-include tools/route_top.mk
-include tools/checks.mk
