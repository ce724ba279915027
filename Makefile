# Cyllene-P2PC: synthesis, layout, checks and sign-off of both levels

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
RTL_FILES := rtl/p2pc_pkg.sv $(filter-out rtl/p2pc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF ?= signoff

# The layout include comes first, because the synthesis and equivalence rules take the placed DEFs
# and the slice's views that it names.
-include tools/pnr.mk
include tools/synth.mk
# stepping A1 (patched RTL, ECOs, equivalence), then the hand-off views of both steppings
-include tools/a1.mk
-include tools/handoff.mk
# unit testbenches
-include tools/unit.mk

# layout
# tools/pnr.mk gives the placement recipes and names each level's placed DEF and netlist.
.PHONY: place-slice place-top
ifeq ($(wildcard tools/pnr.mk),)
place-slice place-top:
	@echo "$@: no layout recipes (tools/pnr.mk is missing)"; exit 1
endif

# testbench at both levels
# Runs of the top before its route step read a stand-in for the feed points, which they don't judge.
NO_FEED_POINTS := -D feed_points=signoff/no_feed_points.toml
.PHONY: bench bench-slice bench-top
bench: bench-slice bench-top
bench-slice:
	$(SIGNOFF) run signoff/p2pc_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench-p2pc_slice
bench-top:
	$(SIGNOFF) run signoff/cyllene_p2pc.toml $(NO_FEED_POINTS) --only lock,design,bench --out $(BUILD)/signoff/bench-cyllene_p2pc

# constraints and taps before routing, on the placed DEF or else the synthesized netlist
EARLY_p2pc_slice = $(or $(PLACED_DEF_p2pc_slice),$(SLICE_SYNTH)/p2pc_slice.v)
EARLY_cyllene_p2pc = $(or $(PLACED_DEF_cyllene_p2pc),$(TOP_SYNTH)/cyllene_p2pc.v)

# The top's early run reads the placed slice's views once all three corners are written.
SLICE_VIEW_DIR = $(patsubst %/,%,$(dir $(SLICE_LIB)))
SLICE_VIEWS = $(wildcard $(foreach corner,ss tt ff,$(SLICE_VIEW_DIR)/p2pc_slice_$(corner).lib))
EARLY_SLICE_VIEWS = $(if $(filter 3,$(words $(SLICE_VIEWS))),-D slice_views=$(SLICE_VIEW_DIR))

.PHONY: early early-slice early-top
early: early-slice early-top
early-slice: $(EARLY_p2pc_slice)
	$(SIGNOFF) run signoff/p2pc_slice.toml --early $< --out $(BUILD)/signoff/early-p2pc_slice
early-top: $(EARLY_cyllene_p2pc)
	$(SIGNOFF) run signoff/cyllene_p2pc.toml $(NO_FEED_POINTS) --early $< $(EARLY_SLICE_VIEWS) --out $(BUILD)/signoff/early-cyllene_p2pc

# protocol models
.PHONY: model
model:
	$(MAKE) -C model all BUILD=$(abspath $(BUILD))/model

# the project's own checks of what the sign-off command does not measure
# A failing check passes here only where signoff/pending lists it as checks/NAME/LEVEL, and a
# listed check that passes fails, so that its row comes out.
OWN_CHECKS := utilization slvt spares scan-flush reset
LISTED_MISS := scripts/listed_miss.sh
# $(1) the row's key, $(2) the check's target
listed_check = $(LISTED_MISS) $(1) signoff/pending $(MAKE) --no-print-directory $(2) || status=1;
.PHONY: own-checks own-checks-fails floorplan-checks
own-checks:
	@status=0; \
	$(foreach check,$(OWN_CHECKS),$(foreach level,p2pc_slice cyllene_p2pc,$(call listed_check,checks/$(check)/$(level),check-$(check)-$(level)))) \
	$(call listed_check,checks/flat-timing/cyllene_p2pc,check-flat-timing) \
	exit $$status

# the floorplan and scan check of each placed level, under the same rule
floorplan-checks:
	@status=0; \
	$(foreach level,slice top,$(call listed_check,checks/floorplan/$(level),check-floorplan-$(level))) \
	exit $$status

# Each check fails on its bad case, and the pending list's rule fails an unlisted miss and a listed pass.
own-checks-fails: checks-fail
	@if $(LISTED_MISS) checks/other/p2pc_slice tests/cases/listed_miss_bad/pending false; then \
	  echo "an unlisted miss passed"; exit 1; fi
	@if $(LISTED_MISS) checks/demo/p2pc_slice tests/cases/listed_miss_bad/pending true; then \
	  echo "a listed check that passes was let through"; exit 1; fi
	@echo "the pending list's rule failed both bad cases, as it must"

# current of each supply bump, from the segment currents of the top's whole sign-off run; the
# bumps' sum must equal the supply current of its power, which the nets' swapped feed points fail
BUMP_RUN ?= $(BUILD)/signoff/cyllene_p2pc
FEED_POINTS = $(BUILD)/cyllene_p2pc/route/power_sources.toml
.PHONY: bump-currents bump-currents-fails
bump-currents:
	@mkdir -p $(BUILD)/checks
	python3 scripts/bump_current.py --run $(BUMP_RUN) --sources $(FEED_POINTS) --report $(BUILD)/checks/bump_currents.rpt
bump-currents-fails:
	@mkdir -p $(BUILD)/checks
	sed -e 's/sources[.]VDD/sources.SWAP/; s/sources[.]VSS/sources.VDD/; s/sources[.]SWAP/sources.VSS/' $(FEED_POINTS) \
	  > $(BUILD)/checks/swapped_sources.toml
	@if python3 scripts/bump_current.py --run $(BUMP_RUN) --sources $(BUILD)/checks/swapped_sources.toml \
	  --report $(BUILD)/checks/bump_currents_swapped.rpt; then echo "bump currents passed with swapped feed points"; exit 1; fi
	@echo "bump currents failed on swapped feed points, as they must"

# mutants and coverage of the RTL, judged over the runs of each level's benches
SIGNOFF_CORES ?= 8
.PHONY: mutants mutants-slice mutants-top coverage coverage-slice coverage-top
mutants: mutants-slice mutants-top
mutants-slice:
	$(SIGNOFF) run signoff/p2pc_slice.toml -j $(SIGNOFF_CORES) --only mutants --out $(BUILD)/signoff/mutants-p2pc_slice
mutants-top:
	$(SIGNOFF) run signoff/cyllene_p2pc.toml $(NO_FEED_POINTS) -j $(SIGNOFF_CORES) --only mutants --out $(BUILD)/signoff/mutants-cyllene_p2pc
coverage: coverage-slice coverage-top
coverage-slice:
	$(SIGNOFF) run signoff/p2pc_slice.toml -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/signoff/coverage-p2pc_slice
coverage-top:
	$(SIGNOFF) run signoff/cyllene_p2pc.toml $(NO_FEED_POINTS) -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/signoff/coverage-cyllene_p2pc

# What every landing holds of the routed levels: no unconstrained endpoint, no exception that
# matches nothing, legal macros, every supply connected, every net routed without a router
# violation, and no negative slack that signoff/pending does not list.
LAYOUT_CHECKS := constrained,exceptions,macros,grid,routing,slack
.PHONY: layout-checks layout-checks-slice layout-checks-top
layout-checks: layout-checks-slice layout-checks-top
layout-checks-slice: $(FINAL_DEF_p2pc_slice)
	$(SIGNOFF) run signoff/p2pc_slice.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/layout-p2pc_slice
layout-checks-top: $(FINAL_DEF_cyllene_p2pc)
	$(SIGNOFF) run signoff/cyllene_p2pc.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/layout-cyllene_p2pc

# every landing
# Three lanes run side by side: the benches with their mutants and coverage; both levels from RTL
# through detailed routing and GDS with the checks of the layouts; and the slice's early and layout
# checks, which start once the layout lane has built the slice and run while it builds the top. Each
# step runs in a make of its own, so that files made by an earlier step are seen by the next, and a
# failed step does not stop the later ones from reporting.
CI_FUNCTION := unit bench mutants coverage
CI_SLICE := synth-slice place-slice route-slice views-slice-final gds-slice
CI_SLICE_CHECKS := early-slice layout-checks-slice
CI_LAYOUT := synth-top place-top route-top eco-top gds-eco-top \
  early-top floorplan-checks check-floorplan-fails own-checks own-checks-fails check-gds-xor-fails equivalence layout-checks-top
CI_DIR = $(BUILD)/ci

.PHONY: ci ci-lane
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-lane LANE=function STEPS="$(CI_FUNCTION)" > $(CI_DIR)/function.log 2>&1 & \
	  $(MAKE) --no-print-directory ci-lane LANE=slice-checks AFTER=$(CI_DIR)/slice.done STEPS="$(CI_SLICE_CHECKS)" \
	    > $(CI_DIR)/slice-checks.log 2>&1 & \
	  $(MAKE) --no-print-directory ci-lane LANE=slice STEPS="$(CI_SLICE)"; touch $(CI_DIR)/slice.done; \
	  $(MAKE) --no-print-directory ci-lane LANE=layout STEPS="$(CI_LAYOUT)"; \
	  wait; \
	  echo "== slice-checks lane"; cat $(CI_DIR)/slice-checks.log; \
	  echo "== function lane"; cat $(CI_DIR)/function.log; \
	  passed=0; failed=0; \
	  for lane in function slice slice-checks layout; do \
	    if test -s $(CI_DIR)/$$lane.passed -a -s $(CI_DIR)/$$lane.failed; then \
	      passed=$$((passed + $$(cat $(CI_DIR)/$$lane.passed))); failed=$$((failed + $$(cat $(CI_DIR)/$$lane.failed))); \
	    else echo "the $$lane lane left no count"; failed=$$((failed + 1)); fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

ci-lane:
	@$(if $(AFTER),while test ! -e $(AFTER); do sleep 10; done;) \
	passed=0; failed=0; \
	for step in $(STEPS); do \
	    echo "== $$step ($$(date -u +%H:%M:%S))"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "== $(LANE) lane: $$passed steps passed, $$failed failed ($$(date -u +%H:%M:%S))"; \
	echo $$passed > $(CI_DIR)/$(LANE).passed; echo $$failed > $(CI_DIR)/$(LANE).failed

# whole sign-off of both levels and both steppings, the slice first, and A1 after A0, one run at a
# time whatever make's -j: two runs side by side came near the machine's memory, and a top's run
# needs the finished run of its slice. Each recipe's own make runs its goals in order (-j1), because
# the A1 GDS, spare and XOR goals check for their inputs rather than build them.
.PHONY: signoff signoff-slice signoff-top signoff-slice-a1 signoff-top-a1
# make signoff records each run's figures in runs/signoff.csv. make signoff RELEASE=1 applies the
# release bars instead, under which an item on the pending list fails and the figures are compared
# with the record, which a release run may not write.
SIGNOFF_FLAGS = $(if $(RELEASE),--release,--record)
# A run alone takes 14 of the 15 cores: at 14 each of the four runs took 36 to 42 minutes (runs 60 to
# 63), at 8 alone 64 (run 59).
SIGNOFF_WHOLE_CORES ?= 14
signoff:
	$(MAKE) -j1 SIGNOFF_CORES=$(SIGNOFF_WHOLE_CORES) signoff-slice signoff-top signoff-slice-a1 signoff-top-a1
# Each level is rebuilt to its GDS and views, judged whole by the sign-off command, then by the
# project's own checks of what the command does not measure.
signoff-slice:
	$(MAKE) -j1 route-slice views-slice-final gds-slice
	$(SIGNOFF) run signoff/p2pc_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-top: signoff-slice
	$(MAKE) -j1 synth-top place-top route-top eco-top gds-eco-top
	$(SIGNOFF) run signoff/cyllene_p2pc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 own-checks bump-currents
# A1 is the metal-only change of each final A0 database, judged against the patched RTL, then by
# the spare-cell distance and the XOR of its GDS with A0's.
signoff-slice-a1: signoff-slice
	$(MAKE) -j1 a1-design a1-synth a1-eco-slice gds-a1-slice
	$(SIGNOFF) run signoff/p2pc_slice_a1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 check-spares-a1-p2pc_slice gds-xor-slice
signoff-top-a1: signoff-top signoff-slice-a1
	$(MAKE) -j1 a1-eco-top gds-a1-top
	$(SIGNOFF) run signoff/cyllene_p2pc_a1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 check-spares-a1-cyllene_p2pc gds-xor-top
