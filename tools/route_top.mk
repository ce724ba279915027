# Layout recipes of the top from the placed design on: clock trees, routing and the GDS
# (included by pnr.mk, whose pnr_step, TOP_DIR and the netlist and constraint names it uses)

KLAYOUT ?= klayout
TOP_FLOW := flow/cyllene_p2pc
TOP_CLOCK_SCRIPTS := $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/port_nets.tcl $(TOP_SETUP)
TOP_ROUTE_SCRIPTS := $(TOP_FLOW)/route.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/bumps.tcl $(TOP_SETUP)
TOP_ECO_SCRIPTS := $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/regions.tcl $(TOP_SETUP)

# The scripts take the routed slice's views once they exist, else the placed ones. They are
# read, not made here: the slice's own recipes build them.
SLICE_ROUTED_DIR := $(SLICE_DIR)/route
SLICE_GDS ?= $(SLICE_ROUTED_DIR)/p2pc_slice.gds
TOP_SLICE_VIEWS = $(wildcard $(SLICE_ROUTED_DIR)/p2pc_slice.lef $(SLICE_ROUTED_DIR)/p2pc_slice_*.lib)

# Wall time of each step, one line a step, appended to the level's record
STAGE_TIMES := $(TOP_DIR)/stage_times.txt
define step_start
	@mkdir -p $(dir $(1)) && date +%s > $(1).start
endef
define step_time
	@echo "$(2) $$(( $$(date +%s) - $$(cat $(1).start) )) s at THREADS=$(TOP_THREADS)" >> $(STAGE_TIMES); rm -f $(1).start
endef

# clock trees, then repair behind them (two sessions, as the port delays follow the tree)
$(TOP_DIR)/clock/inputs.sha: $(TOP_DIR)/place/placed.odb $(TOP_SDC) $(TOP_CLOCK_SCRIPTS) $(TOP_SLICE_VIEWS) FORCE
	$(content_stamp)

$(TOP_DIR)/clock/tree.odb: $(TOP_DIR)/clock/inputs.sha
	$(call step_start,$(TOP_DIR)/clock/tree.log)
	$(call pnr_step,$(TOP_FLOW)/clock.tcl,$(TOP_DIR)/clock/tree.log,$(TOP_NETLIST),$(TOP_SDC),CLOCK_STEP=tree)
	$(call step_time,$(TOP_DIR)/clock/tree.log,clock tree)

$(TOP_DIR)/clock/clocked.odb: $(TOP_DIR)/clock/tree.odb
	$(call step_start,$(TOP_DIR)/clock/repair.log)
	$(call pnr_step,$(TOP_FLOW)/clock.tcl,$(TOP_DIR)/clock/repair.log,$(TOP_NETLIST),$(TOP_SDC),CLOCK_STEP=repair)
	$(call step_time,$(TOP_DIR)/clock/repair.log,clock repair)

# global route with repair and fillers, detailed route, then checks, outputs and extraction
$(TOP_DIR)/route/inputs.sha: $(TOP_DIR)/clock/clocked.odb $(TOP_SDC) $(TOP_ROUTE_SCRIPTS) $(TOP_SLICE_VIEWS) FORCE
	$(content_stamp)

$(TOP_DIR)/route/global.odb: $(TOP_DIR)/route/inputs.sha
	$(call step_start,$(TOP_DIR)/route/global.log)
	$(call pnr_step,$(TOP_FLOW)/route.tcl,$(TOP_DIR)/route/global.log,$(TOP_NETLIST),$(TOP_SDC),ROUTE_STEP=global)
	$(call step_time,$(TOP_DIR)/route/global.log,global route)

$(TOP_DIR)/route/routed.odb: $(TOP_DIR)/route/global.odb
	$(call step_start,$(TOP_DIR)/route/detail.log)
	$(call pnr_step,$(TOP_FLOW)/route.tcl,$(TOP_DIR)/route/detail.log,$(TOP_NETLIST),$(TOP_SDC),ROUTE_STEP=detail)
	$(call step_time,$(TOP_DIR)/route/detail.log,detailed route)

TOP_ROUTED := $(addprefix $(TOP_DIR)/route/cyllene_p2pc,.odb .def .v .spef)
$(TOP_ROUTED) &: $(TOP_DIR)/route/routed.odb
	$(call step_start,$(TOP_DIR)/route/finish.log)
	$(call pnr_step,$(TOP_FLOW)/route.tcl,$(TOP_DIR)/route/finish.log,$(TOP_NETLIST),$(TOP_SDC),ROUTE_STEP=finish)
	$(call step_time,$(TOP_DIR)/route/finish.log,route finish)

# The top's GDS, of the routed or the ECO database: its DEF with the kit's cell layouts and
# the slice's GDS. The kit ships no layout of the top's SRAMs, so they stay empty cells, which
# sign-off takes as black boxes, as in the slice.
TOP_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_GDS)
TOP_GDS_ABSTRACT ?= fakeram7_2048x39 fakeram7_256x256
$(TOP_DIR)/%/gds.sha: $(TOP_DIR)/%/cyllene_p2pc.def $(TOP_FLOW)/gds.py $(SLICE_GDS) FORCE
	$(content_stamp)

$(TOP_DIR)/%/cyllene_p2pc.gds: $(TOP_DIR)/%/gds.sha
	$(call step_start,$(TOP_DIR)/$*/gds.log)
	$(KLAYOUT) -zz -r $(TOP_FLOW)/gds.py -rd def_file=$(TOP_DIR)/$*/cyllene_p2pc.def -rd lefs="$(abspath $(TOP_LEFS))" -rd gds="$(TOP_GDS_CELLS)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd abstract="$(TOP_GDS_ABSTRACT)" -rd out=$@ \
	  > $(TOP_DIR)/$*/gds.log 2>&1 || { tail -20 $(TOP_DIR)/$*/gds.log; rm -f $@; exit 1; }
	$(call step_time,$(TOP_DIR)/$*/gds.log,gds of $*)

# ECO on the routed database: setup and hold repair on its extracted wires and an incremental
# route; its database is the top's final one
TOP_ECO := $(addprefix $(TOP_DIR)/eco/cyllene_p2pc,.odb .def .v .spef)
$(TOP_DIR)/eco/inputs.sha: $(TOP_DIR)/route/cyllene_p2pc.odb $(TOP_DIR)/route/cyllene_p2pc.spef $(TOP_SDC) \
  $(TOP_ECO_SCRIPTS) $(TOP_SLICE_VIEWS) FORCE
	$(content_stamp)

$(TOP_ECO) &: $(TOP_DIR)/eco/inputs.sha
	$(call step_start,$(TOP_DIR)/eco/eco.log)
	$(call pnr_step,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/eco/eco.log,$(TOP_NETLIST),$(TOP_SDC))
	$(call step_time,$(TOP_DIR)/eco/eco.log,eco)

.PHONY: clock-top route-top gds-top eco-top gds-eco-top
clock-top: $(TOP_DIR)/clock/clocked.odb
route-top: $(TOP_ROUTED)
gds-top: $(TOP_DIR)/route/cyllene_p2pc.gds
eco-top: $(TOP_ECO)
gds-eco-top: $(TOP_DIR)/eco/cyllene_p2pc.gds
