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

# layout
# tools/pnr.mk gives the placement recipes and names each level's placed DEF and netlist.
.PHONY: place-slice place-top
ifeq ($(wildcard tools/pnr.mk),)
place-slice place-top:
	@echo "$@: no layout recipes (tools/pnr.mk is missing)"; exit 1
endif

# testbench at both levels
.PHONY: bench bench-slice bench-top
bench: bench-slice bench-top
bench-slice:
	$(SIGNOFF) run signoff/p2pc_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench-p2pc_slice
bench-top:
	$(SIGNOFF) run signoff/cyllene_p2pc.toml --only lock,design,bench --out $(BUILD)/signoff/bench-cyllene_p2pc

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
	$(SIGNOFF) run signoff/cyllene_p2pc.toml --early $< $(EARLY_SLICE_VIEWS) --out $(BUILD)/signoff/early-cyllene_p2pc

# protocol models
.PHONY: model
model:
	$(MAKE) -C model all BUILD=$(abspath $(BUILD))/model

# every landing
# Each step runs in a make of its own, so that files made by an earlier step are seen by the next,
# and a failed step does not stop the later ones from reporting.
CI_STEPS := bench synth-slice place-slice synth-top place-top early check-floorplan equivalence

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# whole sign-off of both levels, the slice first
.PHONY: signoff signoff-slice signoff-top
signoff: signoff-slice signoff-top
signoff-slice:
	$(MAKE) route-slice
	$(SIGNOFF) run signoff/p2pc_slice.toml
signoff-top: signoff-slice
	$(MAKE) route-top
	$(SIGNOFF) run signoff/cyllene_p2pc.toml
