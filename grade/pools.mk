# The 1.2 GHz grade with a grant of 37 command and 29 data credits (change B of the grade's credit loop, not
# released), made as an ECO on release 2.0's routed layout. The patches in grade/hlt_1200_pools are applied to a
# copy of the grade's sources. None of these rules is part of make all, signoff or ci.
POOLS_PATCHES := grade/$(GRADE)_pools
POOLS_DIR := build/$(GRADE)_pools
POOLS_SRC := $(POOLS_DIR)/src
POOLS_CONFIG := signoff/$(GRADE)_pools.toml

.PHONY: pools-src

pools-src: $(POOLS_DIR)/design.json

$(POOLS_SRC)/inputs.sha256: $(GRADE_DIR)/design.json FORCE
	$(call content_stamp,$(GRADE_DIR)/design.json $(shell find $(GRADE_SRC)/rtl $(GRADE_SRC)/tb -type f | sort) $(wildcard $(POOLS_PATCHES)/*.patch) grade/pools.mk,)

$(POOLS_DIR)/design.json: $(POOLS_SRC)/inputs.sha256
	rm -rf $(POOLS_SRC)/rtl $(POOLS_SRC)/tb $(POOLS_SRC)/design.json $@
	mkdir -p $(POOLS_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/design.json $(POOLS_SRC)/
	for patch in $(wildcard $(POOLS_PATCHES)/*.patch); do \
	  patch -p1 --no-backup-if-mismatch -d $(POOLS_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_paths.py $(POOLS_SRC)/design.json $(POOLS_SRC) > $@.new
	mv $@.new $@

# the patched RTL synthesized with the grade's settings, as the reference of the equivalence checks; the layout
# is not rebuilt from it
POOLS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POOLS_DIR)/design.json"))["files"]))')
POOLS_MAKE = $(GRADE_MAKE) SYNTH_DIR=$(POOLS_DIR)/synth EQUIV_DIR=$(POOLS_DIR)/equiv RTL_FILES="$(POOLS_RTL)"

.PHONY: pools-synth pools-equiv

pools-synth: pools-src
	$(POOLS_MAKE) synth

pools-equiv: pools-synth
	$(POOLS_MAKE) equiv

# The ECO stage on release 2.0's routed database, then the GDS and the views by the flow's own rules on the ECO's
# folder, with the ECO's stage as the routed one.
POOLS_LAYOUT := $(POOLS_DIR)/pools/$(DESIGN).odb
POOLS_ENV := DESIGN=$(DESIGN) TOP=$(TOP) SDC=constraints/$(GRADE)_func.sdc BUILD_DIR=$(GRADE_DIR) ECO_DIR=$(POOLS_DIR) \
  TECH_DIR=$(GRADE_DIR)/tech BLOCK_DIR=blocks/$(GRADE)
POOLS_LAYOUT_MAKE = $(GRADE_MAKE) LAYOUT_DIR=$(POOLS_DIR) ROUTED_STAGE=pools FLOW_STAGES=no \
  GENERATED_NOTE='generated from the ECO layout of the grant of 37 and 29 credits, do not edit'

.PHONY: pools-eco pools-gds pools-views

pools-eco: $(POOLS_LAYOUT)

# Release 2.0's routed layout is brought up to date first. The make that writes the GDS and views from the ECO's
# folder passes FLOW_STAGES=no and takes the ECO's database as it stands.
ifneq ($(FLOW_STAGES),no)
$(POOLS_DIR)/pools/inputs.sha256: grade-routed-eco FORCE
	$(call content_stamp,$(GRADE_DIR)/routed_eco/$(DESIGN).odb $(GRADE_DIR)/tech/kit.sha256 blocks/$(GRADE)/settings.tcl \
	  flow/stage.tcl flow/corners.tcl constraints/$(GRADE)_func.sdc $(POOLS_PATCHES)/eco.tcl,$(LAYOUT_VERSION) $(ROUTE_THREADS))

$(POOLS_LAYOUT): $(POOLS_DIR)/pools/inputs.sha256
	$(POOLS_ENV) $(LAYOUT_RUN) $(POOLS_PATCHES)/eco.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(eco|router violations|antenna violations|extracted)' $(@D)/run.log

endif

$(POOLS_LAYOUT): private LAYOUT_THREADS = $(ROUTE_THREADS)

pools-gds pools-views: pools-eco
	$(POOLS_LAYOUT_MAKE) $(patsubst pools-%,%,$@) 2>&1 | grep -v 'recipe for target'; exit $${PIPESTATUS[0]}

# the project's own checks on the ECO layout, with release 2.0's floorplan; the stage-margin check stays with
# release 2.0's stages, since the ECO runs none of the flow's stages
POOLS_CHECK_DIR := build/checks/$(GRADE)_pools

.PHONY: pools-own-checks

pools-own-checks: pools-src
	$(POOLS_LAYOUT_MAKE) FINAL_DEF=$(POOLS_DIR)/pools/$(DESIGN).def FINAL_GDS=$(POOLS_DIR)/gds/$(DESIGN).gds \
	  CHECK_DIR=$(POOLS_CHECK_DIR) CHECK_LAYOUT_DIR=$(GRADE_DIR) VIEW_CHECK_DIR=$(POOLS_CHECK_DIR)/views VIEWS=$(POOLS_DIR)/views \
	  XPROP_DESIGN=$(POOLS_DIR)/design.json CHECK_DESIGN=$(POOLS_DIR)/design.json \
	  OWN_CHECKS="scan-shift xprop slvt-share floorplan-final rc-correlation check-views" own-checks 2>&1 | grep -v 'recipe for target'; \
	  exit $${PIPESTATUS[0]}

# pictures of the ECO layout with the added cells highlighted
POOLS_PICTURE_AREA := 0 0 320 140
pools_picture = DEF=$(POOLS_DIR)/pools/$(DESIGN).def PICTURE=$(abspath $(1)) $(2) \
  PICTURE_HIGHLIGHT="$$(tr '[]' '??' < $(POOLS_DIR)/pools/eco_cells.txt | tr '\n' ' ')" QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -gui -exit flow/picture.tcl > $(1).log 2>&1

.PHONY: pools-picture

pools-picture: pools-eco flow/picture.tcl
	$(call pools_picture,$(POOLS_DIR)/pools/$(DESIGN).png,)
	test -s $(POOLS_DIR)/pools/$(DESIGN).png

# The staging assertion must fail on a copy whose staging reads are held off: credited flits then find the ring
# full and are dropped.
POOLS_ASSERT_DIR := build/checks/pools_assertion

.PHONY: pools-assertion-bad

pools-assertion-bad: pools-src
	rm -rf $(POOLS_ASSERT_DIR)
	mkdir -p $(POOLS_ASSERT_DIR)
	cp -r $(POOLS_SRC)/rtl $(POOLS_SRC)/tb $(POOLS_SRC)/design.json $(POOLS_ASSERT_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(POOLS_ASSERT_DIR) < tests/cases/staging_read_held.patch
	cd $(POOLS_ASSERT_DIR) && python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  print("\n".join(["-y rtl"] + design["files"] + sys.argv[1:] + design["bench"]["files"]))' \
	  $(addprefix $(CURDIR)/,$(CHECK_MACRO_MODELS) tb/models/icg_cell.sv) > files.f
	cd $(POOLS_ASSERT_DIR) && verilator --binary --timing -Wno-fatal --build-jobs 4 -j 4 --top-module hlt_tb -f files.f \
	  -Mdir obj -o hlt_tb > build.log 2>&1 || { tail -20 build.log; exit 1; }
	cd $(POOLS_ASSERT_DIR) && obj/hlt_tb +test=workload +cmd_pool=37 +data_pool=29 +period_ns=0.833 > run.log 2>&1; \
	  grep -m 1 'Assertion failed' run.log | grep 'hlt_stage_ring' || { echo "no staging assertion failed"; exit 1; }
	! grep -q '^BENCH PASS' $(POOLS_ASSERT_DIR)/run.log
	@echo "pools-assertion-bad: the staging assertion failed on held-off reads, as it must"

# The grant of the ring depth plus one holds only above a shortest link round trip (*Interface of the host-link
# terminator*, "Credits"). The staging and workload runs of the pools bench at that round trip, with the rings'
# assertion on, on a copy of the pools sources whose bench takes the round trip as a run option
# (grade/diag/attempts/round_trip_option.patch). POOLS_ROUND_TRIP_NS is the round trip in ns, 6 cycles at 833 ps.
POOLS_ROUND_TRIP_DIR := build/checks/pools_round_trip
POOLS_ROUND_TRIP_NS ?= 5.0
POOLS_ROUND_TRIP_SEEDS ?= 1 2 3 4 5 6

.PHONY: pools-round-trip

pools-round-trip: pools-src
	rm -rf $(POOLS_ROUND_TRIP_DIR)/src $(POOLS_ROUND_TRIP_DIR)/*.log
	mkdir -p $(POOLS_ROUND_TRIP_DIR)/src
	cp -r $(POOLS_SRC)/rtl $(POOLS_SRC)/tb $(POOLS_SRC)/design.json $(POOLS_ROUND_TRIP_DIR)/src/
	patch -p1 --no-backup-if-mismatch -d $(POOLS_ROUND_TRIP_DIR)/src < grade/diag/attempts/round_trip_option.patch
	cd $(POOLS_ROUND_TRIP_DIR)/src && python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  print("\n".join(["-y rtl"] + design["files"] + sys.argv[1:] + design["bench"]["files"]))' \
	  $(addprefix $(CURDIR)/,$(CHECK_MACRO_MODELS) tb/models/icg_cell.sv) > ../files.f
	cd $(POOLS_ROUND_TRIP_DIR)/src && { sha256sum rtl/* tb/*.sv ../files.f; verilator --version; } > ../sources.sha256
	if cmp -s $(POOLS_ROUND_TRIP_DIR)/sources.sha256 $(POOLS_ROUND_TRIP_DIR)/obj/sources.sha256 && \
	  test -x $(POOLS_ROUND_TRIP_DIR)/obj/hlt_tb; then \
	  echo "pools-round-trip: bench unchanged, not built again"; \
	else \
	  rm -rf $(POOLS_ROUND_TRIP_DIR)/obj; \
	  cd $(POOLS_ROUND_TRIP_DIR)/src && verilator --binary --timing -Wno-fatal --build-jobs 4 -j 4 --top-module hlt_tb \
	    -f ../files.f -Mdir ../obj -o hlt_tb > ../build.log 2>&1 || { tail -20 ../build.log; exit 1; }; \
	  cp ../sources.sha256 ../obj/sources.sha256; \
	fi
	cd $(POOLS_ROUND_TRIP_DIR) && status=0; \
	for run in staging $(addprefix workload-,$(POOLS_ROUND_TRIP_SEEDS)); do \
	  test=$${run%%-*}; seed=$${run#*-}; test "$$seed" = "$$run" && seed=1; \
	  obj/hlt_tb +test=$$test +seed=$$seed +cmd_pool=37 +data_pool=29 +period_ns=0.833 \
	    +round_trip_ns=$(POOLS_ROUND_TRIP_NS) > $$run.log 2>&1; \
	  if grep -q 'Assertion failed' $$run.log || ! grep -q '^BENCH PASS' $$run.log; then \
	    echo "$$run at $(POOLS_ROUND_TRIP_NS) ns: FAIL"; grep -m 3 'Assertion failed\|BENCH FAIL\|PROTOCOL' $$run.log; status=1; \
	  else \
	    echo "$$run at $(POOLS_ROUND_TRIP_NS) ns: pass, $$(grep -m 1 '^FIGURE' $$run.log)"; \
	  fi; \
	done; exit $$status
