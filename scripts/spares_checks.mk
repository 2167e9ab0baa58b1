# spare cells of the layout by group and type, their ties, open outputs, clocks and reach, and the same check
# and the scan check on copies with planted faults, which they must fail
.PHONY: spares-check spares-check-bad

SPARES_RING_CLOCK_WEST ?= 50
SPARES_MAX_DISTANCE ?= 25
# Usage: $(call spares_check,DEF)
spares_check = python3 scripts/spares_check.py $(1) --ring-clock-west $(SPARES_RING_CLOCK_WEST) \
  --max-distance $(SPARES_MAX_DISTANCE) --lef $(call check_tech,CELL_LEFS) $(call check_tech,MACRO_LEFS)

spares-check:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; $(call spares_check,$(FINAL_DEF)) | tee $(CHECK_DIR)/spares.log

# The faults are planted in a copy of the final layout. A layout without spares first gets synthetic groups,
# and the clean copy must pass both checks, so that each failure below comes from its fault.
SPARES_BASE_DEF ?= $(FINAL_DEF)
SPARES_BASE_NETLIST ?= $(dir $(SPARES_BASE_DEF))hlt.v
SPARES_BAD_DIR = $(CHECK_DIR)/spares_bad

spares-check-bad:
	@mkdir -p $(SPARES_BAD_DIR)
	python3 tests/cases/spares_faults.py $(SPARES_BASE_DEF) $(SPARES_BASE_NETLIST) $(SPARES_BAD_DIR)
	@$(call spares_check,$(SPARES_BAD_DIR)/clean.def) > $(CHECK_DIR)/spares_clean.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECK_DIR)/spares_clean.log; exit $$status
	@$(SCAN_SHIFT) --out $(SPARES_BAD_DIR)/scan_clean $(SPARES_BAD_DIR)/clean.v > $(CHECK_DIR)/spares_clean_scan.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS (spare|scan))' $(CHECK_DIR)/spares_clean_scan.log; exit $$status
	$(call expect_failure,spares_missing_group,$(call spares_check,$(SPARES_BAD_DIR)/missing_group.def),\
	  'FAIL spares_census' 'has no cells' 'FAIL spares_coverage')
	$(call expect_failure,spares_flop_used,$(call spares_check,$(SPARES_BAD_DIR)/flop_used.def),\
	  'FAIL spares_outputs' 'flop0 QN drives')
	$(call expect_failure,spares_flop_used_scan,$(SCAN_SHIFT) --out $(SPARES_BAD_DIR)/scan_flop_used $(SPARES_BAD_DIR)/flop_used.v,\
	  'FAIL spare flop spare_g[0-9]*_flop0: outside every chain' 'QN drives 1 load' 'lie in no chain')
	$(call expect_failure,spares_flop_tie_swapped_scan,$(SCAN_SHIFT) --out $(SPARES_BAD_DIR)/scan_flop_tie_swapped \
	  $(SPARES_BAD_DIR)/flop_tie_swapped.v,'FAIL spare flop spare_g[0-9]*_flop1: outside every chain' 'SI on spare_g' 'lie in no chain')
	$(call expect_failure,spares_tie_swapped,$(call spares_check,$(SPARES_BAD_DIR)/tie_swapped.def),\
	  'FAIL spares_ties' 'nand0 B is on spare_g' 'also carries')
	$(call expect_failure,spares_wrong_clock,$(call spares_check,$(SPARES_BAD_DIR)/wrong_clock.def),\
	  'FAIL spares_clocks' 'flop1 CLK is on .* of ring_clk' 'no clock buffer or inverter')
