LAYOUT_DIR := build/$(DESIGN)
LAYOUT_COMMON := flow/settings.tcl flow/stage.tcl flow/rc_layers.tcl $(SDC_FUNC) $(TECH_DIR)/kit.sha256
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
	grep -E '^(floorplan|macros:|scan swap)' $(@D)/run.log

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
	$(call content_stamp,$(LAYOUT_DIR)/gplace/hlt.odb $(LAYOUT_COMMON) flow/corners.tcl flow/place.tcl flow/gates.tcl,$(LAYOUT_VERSION) $(PLACE_THREADS))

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

# clock tree, global and detailed route, with repair at both corners after the tree
.PHONY: cts groute droute gds views route-picture bumps rc-calibrate

cts: $(LAYOUT_DIR)/cts/hlt.odb
groute: $(LAYOUT_DIR)/groute/hlt.odb
droute: $(LAYOUT_DIR)/droute/hlt.odb

$(LAYOUT_DIR)/cts/inputs.sha256: $(LAYOUT_DIR)/place/hlt.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/place/hlt.odb $(LAYOUT_COMMON) flow/corners.tcl flow/cts.tcl,$(LAYOUT_VERSION) $(ROUTE_THREADS))

$(LAYOUT_DIR)/cts/hlt.odb: $(LAYOUT_DIR)/cts/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/cts.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(before|after)|CTS-0901' $(@D)/run.log

$(LAYOUT_DIR)/groute/inputs.sha256: $(LAYOUT_DIR)/cts/hlt.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/cts/hlt.odb $(LAYOUT_COMMON) flow/corners.tcl flow/groute.tcl,$(LAYOUT_VERSION) $(ROUTE_THREADS))

$(LAYOUT_DIR)/groute/hlt.odb: $(LAYOUT_DIR)/groute/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/groute.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(global route|after)|GRT-9011|^Total ' $(@D)/run.log

$(LAYOUT_DIR)/droute/inputs.sha256: $(LAYOUT_DIR)/groute/hlt.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/groute/hlt.odb $(LAYOUT_COMMON) flow/corners.tcl flow/droute.tcl,$(LAYOUT_VERSION) $(ROUTE_THREADS))

$(LAYOUT_DIR)/droute/hlt.odb: $(LAYOUT_DIR)/droute/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/droute.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(router|antenna) violations|^extracted' $(@D)/run.log

ROUTE_THREADS := 8
$(LAYOUT_DIR)/cts/hlt.odb $(LAYOUT_DIR)/groute/hlt.odb $(LAYOUT_DIR)/droute/hlt.odb: private LAYOUT_THREADS = $(ROUTE_THREADS)

# Wire estimates by layer, calibrated on extraction of the routed layout. The result replaces
# flow/rc_layers.tcl, which the stages read and which is committed with the run that made it.
# The router's own extraction keeps no shapes of its resistors, so this step runs in OpenROAD.
RC_CALIBRATE_THREADS := 4

rc-calibrate: $(LAYOUT_DIR)/rc/rc_layers.tcl
	cp $< flow/rc_layers.tcl

$(LAYOUT_DIR)/rc/rc_layers.tcl: $(LAYOUT_DIR)/droute/hlt.odb flow/rc_calibrate.tcl
	mkdir -p $(@D)
	BUILD_DIR=$(LAYOUT_DIR) RC_OUT=$@ openroad -no_splash -exit -threads $(RC_CALIBRATE_THREADS) flow/rc_calibrate.tcl \
	  > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; rm -f $@; exit 1; }
	grep -v '^\[' $(@D)/run.log | sed -n '/^layer/,$$p'

# GDS: the routed DEF with the kit's cell layouts; the SRAM macros have no layout and stay empty
tech_value = $(shell sed -n 's/^$(1) := //p' $(TECH_DIR)/tech.mk)
PYTHON_EXE ?= python3

gds: $(LAYOUT_DIR)/gds/hlt.gds

$(LAYOUT_DIR)/gds/hlt.gds: $(LAYOUT_DIR)/droute/hlt.odb flow/gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/droute/hlt.def --out $@ \
	  --lef $(call tech_value,TECH_LEF) $(call tech_value,CELL_LEFS) $(call tech_value,MACRO_LEFS) \
	  --gds $(call tech_value,CELL_GDS) --empty 'fakeram.*' > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(@D)/gds.log

route-picture: $(LAYOUT_DIR)/droute/hlt.png

$(LAYOUT_DIR)/droute/hlt.png: $(LAYOUT_DIR)/droute/hlt.odb flow/picture.tcl
	DEF=$(LAYOUT_DIR)/droute/hlt.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(LAYOUT_DIR)/droute/picture.log 2>&1
	test -s $@

# hand-off views: abstract, netlist, parasitics, constraints of both modes, and Liberty at three corners, each
# corner written in a session of its own from constraints without the driving cell
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typical fast

views: $(VIEW_DIR)/hlt.lef $(VIEW_DIR)/hlt_func.sdc $(VIEW_DIR)/hlt_shift.sdc $(VIEW_DIR)/hlt.spef \
  $(foreach corner,ss tt ff,$(VIEW_DIR)/hlt_$(corner).lib)

# The writers open each view with a line of their own name and version. The rule puts the line below in its
# place, so that a view committed from one build equals the same view built again with another tool version.
# The views depend on this file because their rules write that line.
GENERATED_NOTE := generated by make release-views from the routed layout, do not edit
# Usage: $(call mark_generated,FILE,COMMENT_START,COMMENT_END)
define mark_generated
	awk -v note='$(2) $(GENERATED_NOTE)$(3)' 'NR == 1 { print note } !(NR <= 2 && /generated-by:/)' $(1) > $(1).new
	mv $(1).new $(1)
endef

$(VIEW_DIR)/hlt.lef $(VIEW_DIR)/hlt_func.sdc $(VIEW_DIR)/hlt.v &: $(LAYOUT_DIR)/droute/hlt.odb flow/views.tcl $(SDC_FUNC) flow/flow.mk
	mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/hlt.lef $(VIEW_DIR)/hlt_func.sdc $(VIEW_DIR)/hlt.v
	$(LAYOUT_ENV) VIEW_MODE=func $(LAYOUT_RUN) flow/views.tcl > $(VIEW_DIR)/func.log 2>&1 || { tail -20 $(VIEW_DIR)/func.log; exit 1; }
	test -s $(VIEW_DIR)/hlt.lef && test -s $(VIEW_DIR)/hlt_func.sdc && test -s $(VIEW_DIR)/hlt.v
	$(call mark_generated,$(VIEW_DIR)/hlt.lef,#)
	$(call mark_generated,$(VIEW_DIR)/hlt_func.sdc,#)

$(VIEW_DIR)/hlt_shift.sdc: $(LAYOUT_DIR)/droute/hlt.odb flow/views.tcl $(SDC_SHIFT) flow/flow.mk
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) SDC=$(SDC_SHIFT) VIEW_MODE=shift $(LAYOUT_RUN) flow/views.tcl > $(@D)/shift.log 2>&1 || { tail -20 $(@D)/shift.log; exit 1; }
	test -s $@
	$(call mark_generated,$@,#)

$(VIEW_DIR)/hlt.spef: $(LAYOUT_DIR)/droute/hlt.odb
	mkdir -p $(@D)
	cp $(LAYOUT_DIR)/droute/hlt.spef $@

$(VIEW_DIR)/hlt_func_no_driver.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/hlt_ss.lib: VIEW_CORNER = slow
$(VIEW_DIR)/hlt_tt.lib: VIEW_CORNER = typical
$(VIEW_DIR)/hlt_ff.lib: VIEW_CORNER = fast
$(VIEW_DIR)/hlt_%.lib: $(LAYOUT_DIR)/droute/hlt.odb $(VIEW_DIR)/hlt_func_no_driver.sdc flow/timing_view.tcl flow/flow.mk
	rm -f $@
	$(LAYOUT_ENV) VIEW_CORNER=$(VIEW_CORNER) VIEW_SDC=$(VIEW_DIR)/hlt_func_no_driver.sdc \
	  $(LAYOUT_RUN) flow/timing_view.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	test -s $@
	$(call mark_generated,$@,/*, */)

# The views that chip integration takes from the repository, copied into views/ from this build. The netlist,
# parasitics and GDS are left to make, and are named in the release by the digests that scripts/view_digests.py
# prints.
RELEASE_VIEWS := hlt.lef hlt_ss.lib hlt_tt.lib hlt_ff.lib hlt_func.sdc hlt_shift.sdc

.PHONY: release-views view-digests
release-views: $(addprefix $(VIEW_DIR)/,$(RELEASE_VIEWS)) view-digests
	mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(RELEASE_VIEWS)) views/
	cd $(VIEW_DIR) && sha256sum $(RELEASE_VIEWS)

view-digests: $(LAYOUT_DIR)/gds/hlt.gds $(VIEW_DIR)/hlt.spef
	python3 scripts/view_digests.py --gds $(LAYOUT_DIR)/gds/hlt.gds --spef $(VIEW_DIR)/hlt.spef | tee $(VIEW_DIR)/digests.txt

# feed points of the supply bumps for the sign-off drop analysis, to be copied into the [power] table of the
# sign-off configuration whenever the outline changes
bumps: $(LAYOUT_DIR)/droute/bumps.toml

$(LAYOUT_DIR)/droute/bumps.toml: $(LAYOUT_DIR)/droute/hlt.odb flow/bumps.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/bumps.tcl > $(@D)/bumps.log 2>&1 || { tail -20 $(@D)/bumps.log; exit 1; }
	grep '^sources\.' $(@D)/bumps.log > $@
	grep '^bumps of' $(@D)/bumps.log

# the README's picture, made small from the placed picture
.PHONY: readme-picture
readme-picture: $(LAYOUT_DIR)/place/hlt.png
	convert $< -resize 800x -colors 32 doc/hlt_placed.png
