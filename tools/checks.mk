# The project's own checks of the final layouts and netlists, included by tools/pnr.mk
#
# Each check writes build/checks/CHECK/LEVEL.rpt. CHECK_STAGE=place runs them on the placed
# databases instead of the routed ones. The checks judge what was built and build nothing, so a
# missing input fails the check. Each check-NAME-fails target passes only when the check fails
# on its bad case in tests/cases/NAME_bad, for the reason that case was made for.

CHECKS_DIR := $(BUILD)/checks
CHECK_STAGE ?= route
CHECK_THREADS := 2
POPPY ?= poppy

ifeq ($(CHECK_STAGE),place)
CHECK_DEF_p2pc_slice := $(SLICE_DIR)/place/placed.def
CHECK_DEF_cyllene_p2pc := $(TOP_DIR)/place/placed.def
CHECK_ODB_p2pc_slice := $(SLICE_DIR)/place/placed.odb
CHECK_ODB_cyllene_p2pc := $(TOP_DIR)/place/placed.odb
CHECK_SLICE_LEF := $(SLICE_DIR)/place/p2pc_slice.lef
else
CHECK_DEF_p2pc_slice := $(SLICE_DIR)/route/p2pc_slice.def
CHECK_DEF_cyllene_p2pc := $(TOP_DIR)/route/cyllene_p2pc.def
CHECK_ODB_p2pc_slice := $(SLICE_DIR)/route/p2pc_slice.odb
CHECK_ODB_cyllene_p2pc := $(TOP_DIR)/route/cyllene_p2pc.odb
CHECK_SLICE_LEF := $(SLICE_DIR)/route/p2pc_slice.lef
endif
CHECK_LEFS_p2pc_slice = $(SLICE_LEFS)
CHECK_LEFS_cyllene_p2pc = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(CHECK_SLICE_LEF)
CHECK_LEVEL_p2pc_slice := slice
CHECK_LEVEL_cyllene_p2pc := top
CHECK_LEVELS := p2pc_slice cyllene_p2pc

# $(1) the command; its status is kept and the run time follows its report $(2)
define timed
	@mkdir -p $(dir $(2))
	@start=$$(date +%s.%N); $(1); status=$$?; \
	  printf "wall time %.1f s\n" $$(echo "$$(date +%s.%N) - $$start" | bc) >> $(2); exit $$status
endef

# $(1) the check's command, $(2) a pattern its report must hold
define must_fail
	@if $(1) > /dev/null; then echo "$@: the check passed its bad case"; exit 1; fi
	@grep -q "$(2)" $(CHECKS_DIR)/bad/report || { echo "$@: failed, but not with '$(2)'"; cat $(CHECKS_DIR)/bad/report; exit 1; }
	@echo "$@: failed on its bad case, as it must ($(2))"
endef

.PHONY: checks checks-fail check-utilization check-slvt check-spares \
  check-utilization-fails check-slvt-fails check-spares-fails

checks: check-utilization check-slvt check-spares
checks-fail: check-utilization-fails check-slvt-fails check-spares-fails

# utilization and channels
UTILIZATION = $(PYTHON) scripts/check_utilization.py
SETTINGS_p2pc_slice := flow/p2pc_slice/setup.tcl
SETTINGS_cyllene_p2pc := flow/cyllene_p2pc/setup.tcl

check-utilization: $(foreach level,$(CHECK_LEVELS),check-utilization-$(level))
check-utilization-%:
	$(call timed,$(UTILIZATION) --level $(CHECK_LEVEL_$*) --def $(CHECK_DEF_$*) --settings $(SETTINGS_$*) \
	  --lef $(CHECK_LEFS_$*) --report $(CHECKS_DIR)/utilization/$*.rpt,$(CHECKS_DIR)/utilization/$*.rpt)

UTILIZATION_BAD := tests/cases/utilization_bad
check-utilization-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call must_fail,$(UTILIZATION) --level slice --def $(UTILIZATION_BAD)/slice.def --settings $(UTILIZATION_BAD)/setup.tcl \
	  --lef $(SLICE_LEFS) --report $(CHECKS_DIR)/bad/report,FAIL: utilization 8)
	$(call must_fail,$(UTILIZATION) --level top --def $(UTILIZATION_BAD)/top.def --settings $(UTILIZATION_BAD)/setup.tcl \
	  --lef $(KIT_LEFS) $(UTILIZATION_BAD)/p2pc_slice.lef --report $(CHECKS_DIR)/bad/report,FAIL: channel between slices 0 and 1)
	$(call must_fail,$(UTILIZATION) --level slice --def $(UTILIZATION_BAD)/unparsed.def --settings $(UTILIZATION_BAD)/setup.tcl \
	  --lef $(SLICE_LEFS) --report $(CHECKS_DIR)/bad/report,not understood)
	$(call must_fail,$(UTILIZATION) --level slice --def $(UTILIZATION_BAD)/missing.def --settings $(UTILIZATION_BAD)/setup.tcl \
	  --lef $(SLICE_LEFS) --report $(CHECKS_DIR)/bad/report,could not check)

# SLVT share
SLVT = $(PYTHON) scripts/check_slvt.py

check-slvt: $(foreach level,$(CHECK_LEVELS),check-slvt-$(level))
check-slvt-%:
	$(call timed,$(SLVT) --level $(CHECK_LEVEL_$*) --def $(CHECK_DEF_$*) --lef $(CHECK_LEFS_$*) --report $(CHECKS_DIR)/slvt/$*.rpt,$(CHECKS_DIR)/slvt/$*.rpt)

SLVT_BAD := tests/cases/slvt_bad
check-slvt-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call must_fail,$(SLVT) --level slice --def $(SLVT_BAD)/slice.def --lef $(SLICE_LEFS) --report $(CHECKS_DIR)/bad/report,FAIL: SLVT)
	$(call must_fail,$(SLVT) --level slice --def $(SLVT_BAD)/empty.def --lef $(SLICE_LEFS) --report $(CHECKS_DIR)/bad/report,could not check)

# spare cells
SPARES = $(PYTHON) scripts/check_spares.py

check-spares: $(foreach level,$(CHECK_LEVELS),check-spares-$(level))
check-spares-%:
	$(call timed,$(SPARES) --level $(CHECK_LEVEL_$*) --def $(CHECK_DEF_$*) --lef $(CHECK_LEFS_$*) --report $(CHECKS_DIR)/spares/$*.rpt,$(CHECKS_DIR)/spares/$*.rpt)

SPARES_BAD := tests/cases/spares_bad
check-spares-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call must_fail,$(SPARES) --level slice --def $(SPARES_BAD)/slice.def --lef $(SLICE_LEFS) --report $(CHECKS_DIR)/bad/report,farther than 25 um)
	$(call must_fail,$(SPARES) --level slice --def $(SPARES_BAD)/slice.def --lef $(SLICE_LEFS) --report $(CHECKS_DIR)/bad/report,window 1.2 to 1.8)
