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
CHECK_DEF_cyllene_p2pc := $(TOP_DIR)/eco/cyllene_p2pc.def
CHECK_ODB_p2pc_slice := $(SLICE_DIR)/route/p2pc_slice.odb
CHECK_ODB_cyllene_p2pc := $(TOP_DIR)/eco/cyllene_p2pc.odb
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
	@if ( $(1) ); then echo "$@: the check passed its bad case"; exit 1; fi
	@grep -q "$(2)" $(CHECKS_DIR)/bad/report || { echo "$@: failed, but not with '$(2)'"; cat $(CHECKS_DIR)/bad/report; exit 1; }
	@echo "$@: failed on its bad case, as it must ($(2))"
endef

.PHONY: checks checks-fail check-utilization check-slvt check-spares check-spares-a1 \
  check-utilization-fails check-slvt-fails check-spares-fails

checks: check-utilization check-slvt check-spares check-scan-flush check-reset check-flat-timing
checks-fail: check-utilization-fails check-slvt-fails check-spares-fails check-scan-flush-fails \
  check-reset-fails check-flat-timing-fails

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

# the same on each level's A1 database, whose spare gates the ECO has partly taken
CHECK_DEF_A1_p2pc_slice = $(A1_SLICE)/p2pc_slice.def
CHECK_DEF_A1_cyllene_p2pc = $(A1_TOP)/cyllene_p2pc.def
check-spares-a1: $(foreach level,$(CHECK_LEVELS),check-spares-a1-$(level))
check-spares-a1-%:
	$(call timed,$(SPARES) --level $(CHECK_LEVEL_$*) --def $(CHECK_DEF_A1_$*) --lef $(CHECK_LEFS_$*) --report $(CHECKS_DIR)/spares/$*_a1.rpt,$(CHECKS_DIR)/spares/$*_a1.rpt)

SPARES_BAD := tests/cases/spares_bad
check-spares-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call must_fail,$(SPARES) --level slice --def $(SPARES_BAD)/slice.def --lef $(SLICE_LEFS) --report $(CHECKS_DIR)/bad/report,farther than 25 um)
	$(call must_fail,$(SPARES) --level slice --def $(SPARES_BAD)/slice.def --lef $(SLICE_LEFS) --report $(CHECKS_DIR)/bad/report,window 1.2 to 1.8)

# scan flush
# The netlist comes from the final DEF. The kit ships cell models of RVT only, and the LVT and
# SLVT cells have the same functions, so the simulated copy names every cell's RVT twin. Both
# clocks take the shift clock, and scan_en, test_mode and the resets are held high.
OPENROAD ?= openroad
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py
SCAN_DIR := $(CHECKS_DIR)/scan_flush
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
MACRO_MODELS := $(wildcard models/fakeram7_*.sv)
SCAN_CHAINS_p2pc_slice := 8
SCAN_CHAINS_cyllene_p2pc := 9
SCAN_CLOCKS_p2pc_slice := clk
SCAN_CLOCKS_cyllene_p2pc := clk reg_clk
SCAN_HIGH_p2pc_slice := rst_n
SCAN_HIGH_cyllene_p2pc := rst_n reg_rst_n
SCAN_NETLISTS_p2pc_slice = $(SCAN_DIR)/p2pc_slice.v
SCAN_NETLISTS_cyllene_p2pc = $(SCAN_DIR)/cyllene_p2pc.v $(SCAN_DIR)/slice_in_top.v

# $(1) name of the netlist, $(2) DEF, $(3) its LEF files, $(4) report; a netlist that can't be
# written fails the check. The top's run writes its own copy of the slice's, so both levels can
# run at once.
scan_netlist = LEFS="$(3)" DEF=$(2) NETLIST=$(SCAN_DIR)/$(1).full.v $(OPENROAD) -no_init -exit scripts/netlist_from_def.tcl \
	  > $(SCAN_DIR)/$(1).export.log 2>&1 \
	  && sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' $(SCAN_DIR)/$(1).full.v > $(SCAN_DIR)/$(1).v \
	  || { tail -5 $(SCAN_DIR)/$(1).export.log; echo "scan flush: FAIL: no netlist of $(1) from $(2)" | tee $(4); false; }

# $(1) top module, $(2) chains, $(3) clocks, $(4) inputs held high, $(5) netlists, $(6) report
scan_flush = rm -f $(6); \
	$(SCAN_FLUSH) --top $(1) --netlist $(5) --chains $(2) --clocks $(3) --high $(4) \
	  --testbench $(basename $(6))_tb.sv --trace $(basename $(6)).json > $(6) \
	  && { $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --seed 1 \
	         --top scan_flush_tb $(basename $(6))_tb.sv $(5) $(KIT_MODELS) $(MACRO_MODELS) > $(basename $(6)).log 2>&1; \
	       status=$$?; grep -h "scan flush\|ERROR" $(basename $(6)).log >> $(6); \
	       test $$status -eq 0 && grep -q "scan flush: done" $(basename $(6)).log && ! grep -q "FAIL\|ERROR" $(6); }; \
	status=$$?; echo "scan flush $(1): $$(test $$status -eq 0 && echo PASS || echo FAIL)" >> $(6); cat $(6); \
	test $$status -eq 0

.PHONY: check-scan-flush check-scan-flush-fails
check-scan-flush: $(foreach level,$(CHECK_LEVELS),check-scan-flush-$(level))
check-scan-flush-%:
	mkdir -p $(SCAN_DIR)
	$(call timed,$(call scan_netlist,$(if $(filter cyllene_p2pc,$*),slice_in_top,p2pc_slice),$(CHECK_DEF_p2pc_slice),$(CHECK_LEFS_p2pc_slice),$(SCAN_DIR)/$*.rpt) \
	  $(if $(filter cyllene_p2pc,$*),&& $(call scan_netlist,cyllene_p2pc,$(CHECK_DEF_cyllene_p2pc),$(CHECK_LEFS_cyllene_p2pc),$(SCAN_DIR)/$*.rpt)) \
	  && { $(call scan_flush,$*,$(SCAN_CHAINS_$*),$(SCAN_CLOCKS_$*),$(SCAN_HIGH_$*),$(SCAN_NETLISTS_$*),$(SCAN_DIR)/$*.rpt); },$(SCAN_DIR)/$*.rpt)

# In the bad netlist one flop of chain 1 has its test enable tied low, so it takes its D input
# in shift; the chain is whole, and only the simulation can see the fault. A second copy has a
# chain that breaks.
SCAN_BAD := tests/cases/scan_flush_bad
check-scan-flush-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call must_fail,$(call scan_flush,scan_bad,2,clk,rst_n,$(SCAN_BAD)/scan_bad.v,$(CHECKS_DIR)/bad/report),chain 1 FAIL)
	$(call must_fail,$(call scan_flush,scan_bad,2,clk,rst_n,$(SCAN_BAD)/broken.v,$(CHECKS_DIR)/bad/report),chain breaks)

# four-state reset check of the RTL
# Each level runs twice, with x and with random values on its data inputs.
RESET_CHECK = $(PYTHON) scripts/reset_check.py
RESET_DIR := $(CHECKS_DIR)/reset
RESET_MODELS := models/asap7_cells.sv $(MACRO_MODELS)

# $(1) module, $(2) its RTL file, $(3) the files to simulate, $(4) report
reset_check = rm -f $(4); \
	$(RESET_CHECK) --top $(1) --rtl $(2) --testbench $(basename $(4))_tb.sv > $(4) \
	  && for data in x random; do \
	       $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 --top reset_check_tb \
	         $(basename $(4))_tb.sv $(3) $$(test $$data = x && echo +data_x) > $(basename $(4)).$$data.log 2>&1; \
	       status=$$?; grep -h "reset check\|ERROR" $(basename $(4)).$$data.log | head -20 >> $(4); \
	       test $$status -eq 0 && grep -q "reset check: done" $(basename $(4)).$$data.log || echo "FAIL: data $$data" >> $(4); \
	     done; \
	! grep -q "FAIL\|ERROR" $(4); \
	status=$$?; echo "reset check $(1): $$(test $$status -eq 0 && echo PASS || echo FAIL)" >> $(4); cat $(4); \
	test $$status -eq 0

RESET_RTL_p2pc_slice := rtl/p2pc_slice.sv
RESET_RTL_cyllene_p2pc := rtl/cyllene_p2pc.sv

.PHONY: check-reset check-reset-fails
check-reset: $(foreach level,$(CHECK_LEVELS),check-reset-$(level))
check-reset-%:
	mkdir -p $(RESET_DIR)
	$(call timed,$(call reset_check,$*,$(RESET_RTL_$*),$(RTL_FILES) $(RESET_MODELS),$(RESET_DIR)/$*.rpt),$(RESET_DIR)/$*.rpt)

RESET_BAD := tests/cases/reset_bad
check-reset-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call must_fail,$(call reset_check,reset_bad,$(RESET_BAD)/reset_bad.sv,rtl/p2pc_pkg.sv $(RESET_BAD)/reset_bad.sv,$(CHECKS_DIR)/bad/report),out_done is x)

# flat timing of the top with the slices inside
# Netlist and SPEF of each level are written from the same database, so their names agree: the
# routed wires are extracted with the kit's rules, and a placed database gets estimates. A routed
# database has its clock tree, so its clocks are propagated.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_PROPAGATED := $(if $(filter route,$(CHECK_STAGE)),1,0)
FLAT_CORNERS := SS FF
FLAT_MODES := func shift

# $(1) top, $(2) SDC, $(3) top netlist, $(4) slice netlist, $(5) top SPEF, $(6) slice SPEF, $(7) report
flat_timing = rm -f $(7); status=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner MODE=$$mode PROPAGATED=$(FLAT_PROPAGATED) \
	    TOP=$(1) SDC=$(subst MODE,$$mode,$(2)) TOP_NETLIST=$(3) SLICE_NETLIST=$(4) TOP_SPEF=$(5) SLICE_SPEF=$(6) \
	    REPORT=$(basename $(7)).$$corner.$$mode.rpt $(PNR_RUN) scripts/flat_timing.tcl \
	    > $(basename $(7)).$$corner.$$mode.log 2>&1 || status=1; \
	  cat $(basename $(7)).$$corner.$$mode.rpt >> $(7) 2>/dev/null \
	    || { echo "FAIL: no report at $$corner $$mode"; tail -3 $(basename $(7)).$$corner.$$mode.log; } >> $(7); \
	done; done; \
	echo "flat timing $(1): $$(test $$status -eq 0 && echo PASS || echo FAIL)" >> $(7); cat $(7); \
	test $$status -eq 0

# $(1) level; a level whose views can't be written fails the check
flat_views = THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(CHECK_ODB_$(1)) NETLIST=$(FLAT_DIR)/$(1).v \
	  SPEF=$(FLAT_DIR)/$(1).spef STAGE=$(CHECK_STAGE) $(PNR_RUN) scripts/write_spef.tcl > $(FLAT_DIR)/$(1).spef.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/$(1).spef.log; echo "flat timing: FAIL: no netlist or SPEF of $(1)" | tee $(FLAT_DIR)/cyllene_p2pc.rpt; false; }

.PHONY: check-flat-timing check-flat-timing-fails
check-flat-timing:
	mkdir -p $(FLAT_DIR)
	$(call timed,$(call flat_views,p2pc_slice) && $(call flat_views,cyllene_p2pc) && { $(call flat_timing,cyllene_p2pc,constraints/cyllene_p2pc.MODE.sdc,$(FLAT_DIR)/cyllene_p2pc.v,$(FLAT_DIR)/p2pc_slice.v,$(FLAT_DIR)/cyllene_p2pc.spef,$(FLAT_DIR)/p2pc_slice.spef,$(FLAT_DIR)/cyllene_p2pc.rpt); },$(FLAT_DIR)/cyllene_p2pc.rpt)

# four one-register slices, and a top wire between slices 0 and 1 that takes about 2 ns
FLAT_BAD := tests/cases/flat_timing_bad
check-flat-timing-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call must_fail,$(call flat_timing,timing_bad,$(FLAT_BAD)/bad.sdc,$(FLAT_BAD)/top.v,$(FLAT_BAD)/slice.v,$(FLAT_BAD)/top.spef,$(FLAT_BAD)/slice.spef,$(CHECKS_DIR)/bad/report),setup out of the slices: -1)
