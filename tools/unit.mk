# Unit testbenches of the lookup, the slice's front end and the top's own logic (Poppy)
#
# Each bench's last line is its verdict, which decides the run; the simulator's exit status alone
# does not, since two of the benches end normally after a failure.

UNIT_DIR := $(BUILD)/unit
UNIT_THREADS := 2
POPPY ?= poppy
UNIT_MODELS := models/asap7_cells.sv

UNIT_FILES_p2pc_lookup_tb := rtl/p2pc_pkg.sv rtl/p2pc_bank.sv rtl/p2pc_clock_gate.sv rtl/p2pc_lookup.sv \
  rtl/p2pc_miss_queue.sv rtl/p2pc_page_increment.sv rtl/p2pc_sram_64x256.sv $(UNIT_MODELS) \
  models/fakeram7_64x256.sv
UNIT_PASS_p2pc_lookup_tb := LOOKUP UNIT PASS

UNIT_FILES_p2pc_slice_front_tb := rtl/p2pc_pkg.sv rtl/p2pc_clock_gate.sv rtl/p2pc_credit_counter.sv \
  rtl/p2pc_crossbar.sv rtl/p2pc_ingress.sv rtl/p2pc_lane_arbiter.sv rtl/p2pc_output_queue.sv \
  rtl/p2pc_priority_next.sv rtl/p2pc_tag_table.sv $(UNIT_MODELS)
UNIT_PASS_p2pc_slice_front_tb := UNIT PASS

UNIT_FILES_p2pc_top_unit_tb := rtl/p2pc_pkg.sv rtl/p2pc_clock_gate.sv rtl/p2pc_fence_control.sv \
  rtl/p2pc_inv_port.sv rtl/p2pc_load_register.sv rtl/p2pc_reg_block.sv rtl/p2pc_reg_port.sv \
  rtl/p2pc_reset_sync.sv rtl/p2pc_sram_2048x39.sv rtl/p2pc_sram_256x256.sv rtl/p2pc_stats.sv \
  rtl/p2pc_sticky_next.sv rtl/p2pc_sync.sv rtl/p2pc_transport.sv rtl/p2pc_walk_queue.sv rtl/p2pc_walker.sv \
  $(UNIT_MODELS) models/fakeram7_2048x39.sv models/fakeram7_256x256.sv
UNIT_PASS_p2pc_top_unit_tb := UNIT PASS

UNIT_BENCHES := p2pc_lookup_tb p2pc_slice_front_tb p2pc_top_unit_tb

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_DIR)
	@$(POPPY) sim --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) --seed 1 --top $* \
	  $(UNIT_FILES_$*) tb/unit/$*.sv > $(UNIT_DIR)/$*.log 2>&1; \
	verdict=$$(tail -1 $(UNIT_DIR)/$*.log); \
	if test "$$verdict" = "$(UNIT_PASS_$*)"; then echo "$*: $$verdict"; \
	else grep -h "ERROR\|error\|FAIL" $(UNIT_DIR)/$*.log | head -20; echo "$*: FAIL (last line: $$verdict)"; exit 1; fi
