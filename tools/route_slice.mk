# Slice clock tree, routing, final views and GDS (laypnr, then KLayout for the stream)

SLICE_CLOCK := $(SLICE_DIR)/clock
SLICE_ROUTE := $(SLICE_DIR)/route
KLAYOUT ?= klayout

# clock tree in two sessions: the tree, then timing repair against the port delays that now
# count from the tree's mean arrival
$(SLICE_CLOCK)/inputs.sha: $(SLICE_DIR)/place/placed.odb $(SLICE_SDC) flow/p2pc_slice/clock.tcl $(SLICE_SETUP) FORCE
	$(content_stamp)

$(SLICE_CLOCK)/clocked.odb $(SLICE_CLOCK)/clocked.def &: $(SLICE_CLOCK)/inputs.sha
	$(call pnr_step,flow/p2pc_slice/clock.tcl,$(SLICE_CLOCK)/tree.log,$(SLICE_NETLIST),$(SLICE_SDC),CLOCK_STEP=tree)
	$(call pnr_step,flow/p2pc_slice/clock.tcl,$(SLICE_CLOCK)/repair.log,$(SLICE_NETLIST),$(SLICE_SDC),CLOCK_STEP=repair)

# routing; ROUTE_FROM=global starts again from the saved global route
$(SLICE_ROUTE)/inputs.sha: $(SLICE_CLOCK)/clocked.odb $(SLICE_SDC) flow/p2pc_slice/route.tcl $(SLICE_SETUP) FORCE
	$(content_stamp)

$(SLICE_ROUTE)/p2pc_slice.odb $(SLICE_ROUTE)/p2pc_slice.def $(SLICE_ROUTE)/p2pc_slice.v &: $(SLICE_ROUTE)/inputs.sha
	$(call pnr_step,flow/p2pc_slice/route.tcl,$(SLICE_ROUTE)/route.log,$(SLICE_NETLIST),$(SLICE_SDC),ROUTE_FROM=$(or $(ROUTE_FROM),clocked))
	@cat $(SLICE_ROUTE)/routed.summary

# ECO on the routed slice, only when its timing or limits fail: repair on extracted wires and an
# incremental reroute, into its own folder
SLICE_ECO := $(SLICE_DIR)/eco

$(SLICE_ECO)/inputs.sha: $(SLICE_ROUTE)/p2pc_slice.odb $(SLICE_SDC) flow/p2pc_slice/eco.tcl $(SLICE_SETUP) FORCE
	$(content_stamp)

$(SLICE_ECO)/p2pc_slice.odb $(SLICE_ECO)/p2pc_slice.def $(SLICE_ECO)/p2pc_slice.v &: $(SLICE_ECO)/inputs.sha
	$(call pnr_step,flow/p2pc_slice/eco.tcl,$(SLICE_ECO)/eco.log,$(SLICE_NETLIST),$(SLICE_SDC))
	@cat $(SLICE_ECO)/eco.summary

# final views, one session for each corner
SLICE_FINAL_VIEWS := $(SLICE_ROUTE)/p2pc_slice.lef $(foreach corner,ss tt ff,$(SLICE_ROUTE)/p2pc_slice_$(corner).lib)

$(SLICE_ROUTE)/views.sha: $(SLICE_ROUTE)/p2pc_slice.odb $(SLICE_SDC) flow/p2pc_slice/views.tcl $(SLICE_SETUP) FORCE
	$(content_stamp)

$(SLICE_FINAL_VIEWS) &: $(SLICE_ROUTE)/views.sha
	$(call pnr_step,flow/p2pc_slice/views.tcl,$(SLICE_ROUTE)/views_ss.log,$(SLICE_NETLIST),$(SLICE_SDC),VIEW_STAGE=route KIT_CORNER=SS)
	$(call pnr_step,flow/p2pc_slice/views.tcl,$(SLICE_ROUTE)/views_tt.log,$(SLICE_NETLIST),$(SLICE_SDC),VIEW_STAGE=route KIT_CORNER=TT)
	$(call pnr_step,flow/p2pc_slice/views.tcl,$(SLICE_ROUTE)/views_ff.log,$(SLICE_NETLIST),$(SLICE_SDC),VIEW_STAGE=route KIT_CORNER=FF)

# GDS: the routed DEF streamed by the platform's script with the cells' layouts. The kit ships
# no layout of the SRAMs, so they stay empty cells that sign-off takes as black boxes. The
# technology file names its LEFs relative to the DEF's folder, so a copy is made there.
SLICE_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_ROUTE)/gds.sha: $(SLICE_ROUTE)/p2pc_slice.def FORCE
	$(content_stamp)

$(SLICE_ROUTE)/p2pc_slice.gds: $(SLICE_ROUTE)/gds.sha
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(SLICE_ROUTE)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_ROUTE) \
	  > $(SLICE_ROUTE)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram7_.*' $(KLAYOUT) -zz -rd design_name=p2pc_slice -rd in_def=$(SLICE_ROUTE)/p2pc_slice.def \
	  -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(SLICE_ROUTE)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py >> $(SLICE_ROUTE)/gds.log 2>&1 || { tail -20 $(SLICE_ROUTE)/gds.log; exit 1; }
	@if grep -q "ERROR" $(SLICE_ROUTE)/gds.log; then grep "ERROR" $(SLICE_ROUTE)/gds.log; rm -f $@; exit 1; fi

.PHONY: clock-slice route-slice eco-slice views-slice-final gds-slice
clock-slice: $(SLICE_CLOCK)/clocked.odb
route-slice: $(SLICE_ROUTE)/p2pc_slice.odb
eco-slice: $(SLICE_ECO)/p2pc_slice.odb
views-slice-final: $(SLICE_FINAL_VIEWS)
gds-slice: $(SLICE_ROUTE)/p2pc_slice.gds
