LAYOUT_DIR := build/$(DESIGN)
LAYOUT_COMMON := flow/settings.tcl flow/stage.tcl $(SDC_FUNC) $(TECH_DIR)/kit.sha256
LAYOUT_ENV := NETLIST=$(NETLIST) SDC=$(SDC_FUNC) BUILD_DIR=$(LAYOUT_DIR)

.PHONY: floorplan pdn gplace place layout-picture check-floorplan check-floorplan-bad check-gates-bad

floorplan: $(LAYOUT_DIR)/floorplan/hlt.odb
pdn: $(LAYOUT_DIR)/pdn/hlt.odb
gplace: $(LAYOUT_DIR)/gplace/hlt.odb
place: $(LAYOUT_DIR)/place/hlt.odb

# Each stage reads the database of the one before and writes its own folder. It reruns when the content of its
# scripts, settings or input database changes.
$(LAYOUT_DIR)/floorplan/inputs.sha256: $(NETLIST) $(TECH_DIR)/kit.sha256 FORCE
	$(call content_stamp,$(NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl,$(LAYOUT_VERSION))

$(LAYOUT_DIR)/floorplan/hlt.odb: $(LAYOUT_DIR)/floorplan/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/floorplan.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(floorplan try|macros:|scan swap)' $(@D)/run.log

$(LAYOUT_DIR)/pdn/inputs.sha256: $(LAYOUT_DIR)/floorplan/hlt.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/floorplan/hlt.odb $(LAYOUT_COMMON) flow/pdn.tcl,$(LAYOUT_VERSION))

$(LAYOUT_DIR)/pdn/hlt.odb: $(LAYOUT_DIR)/pdn/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/pdn.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }

$(LAYOUT_DIR)/gplace/inputs.sha256: $(LAYOUT_DIR)/pdn/hlt.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/pdn/hlt.odb $(LAYOUT_COMMON) flow/global_place.tcl flow/scan_stitch.tcl,$(LAYOUT_VERSION) $(PLACE_THREADS))

$(LAYOUT_DIR)/gplace/hlt.odb: $(LAYOUT_DIR)/gplace/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/global_place.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^scan chain' $(@D)/run.log

$(LAYOUT_DIR)/place/inputs.sha256: $(LAYOUT_DIR)/gplace/hlt.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/gplace/hlt.odb $(LAYOUT_COMMON) flow/place.tcl flow/gates.tcl,$(LAYOUT_VERSION) $(PLACE_THREADS))

$(LAYOUT_DIR)/place/hlt.odb: $(LAYOUT_DIR)/place/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/place.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -A2 '^Design area' $(@D)/run.log
	! grep -H 'WARNING STA-[0-9]*\].* not found' $(LAYOUT_DIR)/{floorplan,pdn,gplace,place}/run.log

# the gates of the placement stage, on a placed design with planted faults, which they must fail
check-gates-bad: $(LAYOUT_DIR)/gplace/hlt.odb
	$(LAYOUT_ENV) $(LAYOUT_RUN) tests/cases/gate_faults.tcl > $(LAYOUT_DIR)/gate_faults.log 2>&1; \
	  status=$$?; grep '^gate:' $(LAYOUT_DIR)/gate_faults.log; test $$status -ne 0 && \
	  test $$(grep -c '^gate: \(unconstrained\|macro .* outside\|.* supply pins unconnected\)' $(LAYOUT_DIR)/gate_faults.log) -eq 3

# placement runs on more threads than the other stages; a fixed count keeps runs repeatable
PLACE_THREADS := 8
$(LAYOUT_DIR)/gplace/hlt.odb $(LAYOUT_DIR)/place/hlt.odb: private LAYOUT_THREADS = $(PLACE_THREADS)

# picture of the placed block
layout-picture: $(LAYOUT_DIR)/place/hlt.png

$(LAYOUT_DIR)/place/hlt.png: $(LAYOUT_DIR)/place/hlt.odb flow/picture.tcl
	DEF=$(LAYOUT_DIR)/place/hlt.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(LAYOUT_DIR)/place/picture.log 2>&1
	test -s $@

# floorplan and scan targets, and the same check on a layout with planted faults, which it must fail
CHECK_FLOORPLAN := FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan/hlt.def PLACED_DEF=$(LAYOUT_DIR)/place/hlt.def \
  openroad -no_splash -exit scripts/check_floorplan.tcl
FLOORPLAN_FAULTS := utilization macro_orientation pin_sides pin_order scan_chains routing_layers

check-floorplan: $(LAYOUT_DIR)/place/hlt.odb
	$(CHECK_FLOORPLAN) 2>&1 | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

check-floorplan-bad: $(LAYOUT_DIR)/place/hlt.odb
	@FAULTS=tests/cases/floorplan_faults.tcl $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/check_floorplan_bad.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL)' $(LAYOUT_DIR)/check_floorplan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "the floorplan check did not fail on tests/cases/floorplan_faults.tcl"; exit 1; fi; \
	  for name in $(FLOORPLAN_FAULTS); do \
	    grep -q "^FAIL $$name:" $(LAYOUT_DIR)/check_floorplan_bad.log || { echo "the floorplan check missed the fault in $$name"; exit 1; }; \
	  done; \
	  grep -q "ends on the synchronizer stage" $(LAYOUT_DIR)/check_floorplan_bad.log || { echo "the floorplan check missed the chain that ends on a synchronizer"; exit 1; }; \
	  echo "the floorplan check failed the planted faults, as it must"
