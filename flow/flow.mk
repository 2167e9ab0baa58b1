block_setting = $(shell sed -n 's/^set $(1) //p' $(BLOCK_DIR)/settings.tcl)
RC_LAYERS := $(call block_setting,rc_layers)
LAYOUT_COMMON := $(BLOCK_DIR)/settings.tcl flow/stage.tcl $(RC_LAYERS) $(SDC_FUNC) $(TECH_DIR)/kit.sha256
# the stage whose layout the GDS and the views are made from: detailed route, or a block's ECO stage after it
ROUTED_STAGE ?= droute
LAYOUT_ENV := DESIGN=$(DESIGN) TOP=$(TOP) NETLIST=$(NETLIST) SDC=$(SDC_FUNC) BUILD_DIR=$(LAYOUT_DIR) ROUTED_STAGE=$(ROUTED_STAGE)

.PHONY: floorplan pdn gplace place layout-picture

floorplan: $(LAYOUT_DIR)/floorplan/$(DESIGN).odb
pdn: $(LAYOUT_DIR)/pdn/$(DESIGN).odb
gplace: $(LAYOUT_DIR)/gplace/$(DESIGN).odb
place: $(LAYOUT_DIR)/place/$(DESIGN).odb

# A make that only takes a routed layout from elsewhere, such as an ECO's, passes FLOW_STAGES=no, so that the
# stages' rules do not build the flow again in its folder.
ifneq ($(FLOW_STAGES),no)
# Each stage reads the database of the one before and writes its own folder. It reruns when the content of its
# scripts, settings or input database changes.
$(LAYOUT_DIR)/floorplan/inputs.sha256: $(NETLIST) $(TECH_DIR)/kit.sha256 FORCE
	$(call content_stamp,$(NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl $(BLOCK_DIR)/macros.tcl flow/pins.tcl $(BLOCK_DIR)/pins.tcl flow/scan_swap.tcl,$(LAYOUT_VERSION))

$(LAYOUT_DIR)/floorplan/$(DESIGN).odb: $(LAYOUT_DIR)/floorplan/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/floorplan.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(floorplan|macros:|scan swap)' $(@D)/run.log

$(LAYOUT_DIR)/pdn/inputs.sha256: $(LAYOUT_DIR)/floorplan/$(DESIGN).odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/floorplan/$(DESIGN).odb $(LAYOUT_COMMON) flow/pdn.tcl,$(LAYOUT_VERSION))

$(LAYOUT_DIR)/pdn/$(DESIGN).odb: $(LAYOUT_DIR)/pdn/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/pdn.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }

$(LAYOUT_DIR)/gplace/inputs.sha256: $(LAYOUT_DIR)/pdn/$(DESIGN).odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/pdn/$(DESIGN).odb $(LAYOUT_COMMON) flow/global_place.tcl flow/edge_registers.tcl flow/scan_stitch.tcl flow/spares.tcl,$(LAYOUT_VERSION) $(PLACE_THREADS))

$(LAYOUT_DIR)/gplace/$(DESIGN).odb: $(LAYOUT_DIR)/gplace/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/global_place.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^scan chain' $(@D)/run.log

$(LAYOUT_DIR)/place/inputs.sha256: $(LAYOUT_DIR)/gplace/$(DESIGN).odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/gplace/$(DESIGN).odb $(LAYOUT_COMMON) flow/corners.tcl flow/place.tcl flow/gates.tcl,$(LAYOUT_VERSION) $(PLACE_THREADS))

$(LAYOUT_DIR)/place/$(DESIGN).odb: $(LAYOUT_DIR)/place/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/place.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -A2 '^Design area' $(@D)/run.log
	! grep -H 'WARNING STA-[0-9]*\].* not found' $(LAYOUT_DIR)/{floorplan,pdn,gplace,place}/run.log
endif

# placement runs on more threads than the other stages; a fixed count keeps runs repeatable
PLACE_THREADS := 8
$(LAYOUT_DIR)/gplace/$(DESIGN).odb $(LAYOUT_DIR)/place/$(DESIGN).odb: private LAYOUT_THREADS = $(PLACE_THREADS)

# picture of the placed block
layout-picture: $(LAYOUT_DIR)/place/$(DESIGN).png

$(LAYOUT_DIR)/place/$(DESIGN).png: $(LAYOUT_DIR)/place/$(DESIGN).odb flow/picture.tcl
	DEF=$(LAYOUT_DIR)/place/$(DESIGN).def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(LAYOUT_DIR)/place/picture.log 2>&1
	test -s $@

# clock tree, global and detailed route, with repair at both corners after the tree
.PHONY: cts groute droute gds views route-picture bumps rc-calibrate

cts: $(LAYOUT_DIR)/cts/$(DESIGN).odb
groute: $(LAYOUT_DIR)/groute/$(DESIGN).odb
droute: $(LAYOUT_DIR)/droute/$(DESIGN).odb

ifneq ($(FLOW_STAGES),no)
$(LAYOUT_DIR)/cts/inputs.sha256: $(LAYOUT_DIR)/place/$(DESIGN).odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/place/$(DESIGN).odb $(LAYOUT_COMMON) flow/corners.tcl flow/cts.tcl,$(LAYOUT_VERSION) $(ROUTE_THREADS))

$(LAYOUT_DIR)/cts/$(DESIGN).odb: $(LAYOUT_DIR)/cts/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/cts.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(before|after)|CTS-0901' $(@D)/run.log

$(LAYOUT_DIR)/groute/inputs.sha256: $(LAYOUT_DIR)/cts/$(DESIGN).odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/cts/$(DESIGN).odb $(LAYOUT_COMMON) flow/corners.tcl flow/groute.tcl,$(LAYOUT_VERSION) $(ROUTE_THREADS))

$(LAYOUT_DIR)/groute/$(DESIGN).odb: $(LAYOUT_DIR)/groute/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/groute.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(global route|after)|GRT-9011|^Total ' $(@D)/run.log

$(LAYOUT_DIR)/droute/inputs.sha256: $(LAYOUT_DIR)/groute/$(DESIGN).odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/groute/$(DESIGN).odb $(LAYOUT_COMMON) flow/corners.tcl flow/droute.tcl tools/routed_repair.tcl,$(LAYOUT_VERSION) $(ROUTE_THREADS))

$(LAYOUT_DIR)/droute/$(DESIGN).odb: $(LAYOUT_DIR)/droute/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/droute.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(router|antenna) violations|^extracted' $(@D)/run.log

# ECO on the routed layout, for a block whose ROUTED_STAGE is routed_eco: hold cells on input paths that miss the
# setup target take a faster threshold in the same footprint
.PHONY: routed-eco
routed-eco: $(LAYOUT_DIR)/routed_eco/$(DESIGN).odb

$(LAYOUT_DIR)/routed_eco/inputs.sha256: $(LAYOUT_DIR)/droute/$(DESIGN).odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/droute/$(DESIGN).odb $(LAYOUT_COMMON) flow/corners.tcl flow/eco_input_holds.tcl,$(LAYOUT_VERSION) $(ROUTE_THREADS))

$(LAYOUT_DIR)/routed_eco/$(DESIGN).odb: $(LAYOUT_DIR)/routed_eco/inputs.sha256
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/eco_input_holds.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(eco|router violations|antenna violations|routed|after|extracted)' $(@D)/run.log
endif

ROUTE_THREADS := 8
$(LAYOUT_DIR)/cts/$(DESIGN).odb $(LAYOUT_DIR)/groute/$(DESIGN).odb $(LAYOUT_DIR)/droute/$(DESIGN).odb $(LAYOUT_DIR)/routed_eco/$(DESIGN).odb: private LAYOUT_THREADS = $(ROUTE_THREADS)

# Wire estimates by layer, calibrated on extraction of the routed layout. The result replaces the file
# that the block's settings name (rc_layers), which the stages read and which is committed with the run
# that made it. The router's own extraction keeps no shapes of its resistors, so this step runs in OpenROAD.
RC_CALIBRATE_THREADS := 4

rc-calibrate: $(LAYOUT_DIR)/rc/rc_layers.tcl
	cp $< $(RC_LAYERS)

$(LAYOUT_DIR)/rc/rc_layers.tcl: $(LAYOUT_DIR)/droute/$(DESIGN).odb flow/rc_calibrate.tcl
	mkdir -p $(@D)
	DESIGN=$(DESIGN) BUILD_DIR=$(LAYOUT_DIR) RC_OUT=$@ openroad -no_splash -exit -threads $(RC_CALIBRATE_THREADS) flow/rc_calibrate.tcl \
	  > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; rm -f $@; exit 1; }
	grep -v '^\[' $(@D)/run.log | sed -n '/^layer/,$$p'

# GDS: the routed DEF with the kit's cell layouts; the SRAM macros have no layout and stay empty
tech_value = $(shell sed -n 's/^$(1) := //p' $(TECH_DIR)/tech.mk)
PYTHON_EXE ?= python3

gds: $(LAYOUT_DIR)/gds/$(DESIGN).gds

$(LAYOUT_DIR)/gds/$(DESIGN).gds: $(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb flow/gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).def --out $@ \
	  --lef $(call tech_value,TECH_LEF) $(call tech_value,CELL_LEFS) $(call tech_value,MACRO_LEFS) \
	  --gds $(call tech_value,CELL_GDS) --empty 'fakeram.*' > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(@D)/gds.log

route-picture: $(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).png

$(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).png: $(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb flow/picture.tcl
	DEF=$(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture.tcl > $(LAYOUT_DIR)/$(ROUTED_STAGE)/picture.log 2>&1
	test -s $@

# hand-off views: abstract, netlist, parasitics, constraints of both modes, and Liberty at three corners, each
# corner written in a session of its own from constraints without the driving cell
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typical fast

views: $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc $(VIEW_DIR)/$(DESIGN).spef \
  $(foreach corner,ss tt ff,$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

# The writers open each view with a line of their own name and version. The rule puts the line below in its
# place, so that a view committed from one build equals the same view built again with another tool version.
# The views depend on this file because their rules write that line.
GENERATED_NOTE := generated by make release-views from the routed layout, do not edit
# Usage: $(call mark_generated,FILE,COMMENT_START,COMMENT_END)
define mark_generated
	awk -v note='$(2) $(GENERATED_NOTE)$(3)' 'NR == 1 { print note } !(NR <= 2 && /generated-by:/)' $(1) > $(1).new
	mv $(1).new $(1)
endef

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN).v &: $(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb flow/views.tcl $(SDC_FUNC) flow/flow.mk
	mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN).v
	$(LAYOUT_ENV) VIEW_MODE=func $(LAYOUT_RUN) flow/views.tcl > $(VIEW_DIR)/func.log 2>&1 || { tail -20 $(VIEW_DIR)/func.log; exit 1; }
	test -s $(VIEW_DIR)/$(DESIGN).lef && test -s $(VIEW_DIR)/$(DESIGN)_func.sdc && test -s $(VIEW_DIR)/$(DESIGN).v
	$(call mark_generated,$(VIEW_DIR)/$(DESIGN).lef,#)
	$(call mark_generated,$(VIEW_DIR)/$(DESIGN)_func.sdc,#)

$(VIEW_DIR)/$(DESIGN)_shift.sdc: $(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb flow/views.tcl $(SDC_SHIFT) flow/flow.mk
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) SDC=$(SDC_SHIFT) VIEW_MODE=shift $(LAYOUT_RUN) flow/views.tcl > $(@D)/shift.log 2>&1 || { tail -20 $(@D)/shift.log; exit 1; }
	test -s $@
	$(call mark_generated,$@,#)

$(VIEW_DIR)/$(DESIGN).spef: $(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb
	mkdir -p $(@D)
	cp $(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).spef $@

$(VIEW_DIR)/$(DESIGN)_func_no_driver.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/$(DESIGN)_ss.lib: VIEW_CORNER = slow
$(VIEW_DIR)/$(DESIGN)_tt.lib: VIEW_CORNER = typical
$(VIEW_DIR)/$(DESIGN)_ff.lib: VIEW_CORNER = fast
$(VIEW_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb $(VIEW_DIR)/$(DESIGN)_func_no_driver.sdc flow/timing_view.tcl flow/flow.mk
	rm -f $@
	$(LAYOUT_ENV) VIEW_CORNER=$(VIEW_CORNER) VIEW_SDC=$(VIEW_DIR)/$(DESIGN)_func_no_driver.sdc \
	  $(LAYOUT_RUN) flow/timing_view.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	test -s $@
	$(call mark_generated,$@,/*, */)

# The views that chip integration takes from the repository, copied into views/ from this build. The netlist,
# parasitics and GDS are left to make, and are named in the release by the digests that scripts/view_digests.py
# prints.
RELEASE_VIEWS := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_tt.lib $(DESIGN)_ff.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

.PHONY: release-views view-digests
release-views: $(addprefix $(VIEW_DIR)/,$(RELEASE_VIEWS)) view-digests
	mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(RELEASE_VIEWS)) views/
	cd $(VIEW_DIR) && sha256sum $(RELEASE_VIEWS)

view-digests: $(LAYOUT_DIR)/gds/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).spef
	python3 scripts/view_digests.py --gds $(LAYOUT_DIR)/gds/$(DESIGN).gds --spef $(VIEW_DIR)/$(DESIGN).spef | tee $(VIEW_DIR)/digests.txt

# feed points of the supply bumps for the sign-off drop analysis, to be copied into the [power] table of the
# sign-off configuration whenever the outline changes
bumps: $(LAYOUT_DIR)/$(ROUTED_STAGE)/bumps.toml

$(LAYOUT_DIR)/$(ROUTED_STAGE)/bumps.toml: $(LAYOUT_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb flow/bumps.tcl
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/bumps.tcl > $(@D)/bumps.log 2>&1 || { tail -20 $(@D)/bumps.log; exit 1; }
	grep '^sources\.' $(@D)/bumps.log > $@
	grep '^bumps of' $(@D)/bumps.log
