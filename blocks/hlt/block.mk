TOP := hlt
# the design description's files, then the modules in rtl/ that it does not list, which sign-off also finds
LISTED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(LISTED_RTL) $(filter-out $(LISTED_RTL),$(wildcard rtl/*.sv))
RESET_PORTS := rst_n ring_rst_n
SDC_FUNC := constraints/hlt_func.sdc
SDC_SHIFT := constraints/hlt_shift.sdc

.PHONY: check-floorplan check-floorplan-bad check-gates-bad

# floorplan and scan targets, and the same check on a layout with planted faults, which it must fail
CHECK_FLOORPLAN := FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan/$(DESIGN).def PLACED_DEF=$(LAYOUT_DIR)/place/$(DESIGN).def \
  openroad -no_splash -exit scripts/check_floorplan.tcl
FLOORPLAN_FAULTS := utilization macro_orientation pin_sides pin_order scan_chains routing_layers

check-floorplan: $(LAYOUT_DIR)/place/$(DESIGN).odb
	$(CHECK_FLOORPLAN) 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

check-floorplan-bad: $(LAYOUT_DIR)/place/$(DESIGN).odb
	@FAULTS=tests/cases/floorplan_faults.tcl $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/check_floorplan_bad.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL)' $(LAYOUT_DIR)/check_floorplan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "the floorplan check did not fail on tests/cases/floorplan_faults.tcl"; exit 1; fi; \
	  for name in $(FLOORPLAN_FAULTS); do \
	    grep -q "^FAIL $$name:" $(LAYOUT_DIR)/check_floorplan_bad.log || { echo "the floorplan check missed the fault in $$name"; exit 1; }; \
	  done; \
	  grep -q "ends on the synchronizer stage" $(LAYOUT_DIR)/check_floorplan_bad.log || { echo "the floorplan check missed the chain that ends on a synchronizer"; exit 1; }; \
	  echo "the floorplan check failed the planted faults, as it must"

# the gates of the placement stage, on a placed design with planted faults, which they must fail
check-gates-bad: $(LAYOUT_DIR)/gplace/$(DESIGN).odb
	$(LAYOUT_ENV) $(LAYOUT_RUN) tests/cases/gate_faults.tcl > $(LAYOUT_DIR)/gate_faults.log 2>&1; \
	  status=$$?; grep '^gate:' $(LAYOUT_DIR)/gate_faults.log; test $$status -ne 0 && \
	  test $$(grep -c '^gate: \(unconstrained\|macro .* outside\|.* supply pins unconnected\)' $(LAYOUT_DIR)/gate_faults.log) -eq 3

# the README's picture, made small from the placed picture
.PHONY: readme-picture
readme-picture: $(LAYOUT_DIR)/place/$(DESIGN).png
	convert $< -resize 800x -colors 32 doc/hlt_placed.png
