# Release 1.1: the functional change LINK_RESTARTS, made as an ECO on release 1.0's routed layout.
# Release 1.0's RTL, testbench, stage scripts and settings stay as they are. The change's RTL and testbench are
# patches in eco/link_restarts that are applied here to a copy of the project's sources.
ECO_NAME := link_restarts
ECO_PATCHES := eco/$(ECO_NAME)
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src

.PHONY: eco-src

eco-src: $(ECO_DIR)/design.json

# the patched copy: rtl/, tb/ and the design description, with the patches applied
$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(shell find tb -type f | sort) design.json $(wildcard $(ECO_PATCHES)/*.patch) eco/eco.mk,)

$(ECO_DIR)/design.json: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(wildcard $(ECO_PATCHES)/*.patch); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# the patched RTL synthesized by the flow's own synthesis, as the reference of the equivalence checks; the
# layout is not rebuilt from it
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')
ECO_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_DIR)/synth EQUIV_DIR=$(ECO_DIR)/equiv RTL_FILES="$(ECO_RTL)"

.PHONY: eco-synth eco-equiv

eco-synth: eco-src
	$(ECO_MAKE) synth

eco-equiv: eco-synth
	$(ECO_MAKE) equiv

# the ECO stage on release 1.0's routed database, then the GDS and the views of release 1.1 by the flow's own
# rules on the ECO's folder
ECO_LAYOUT := $(ECO_DIR)/droute/$(DESIGN).odb
ECO_ENV := DESIGN=$(DESIGN) TOP=$(TOP) SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) BUILD_DIR=$(LAYOUT_DIR) ECO_DIR=$(ECO_DIR)

.PHONY: eco eco-gds eco-views

eco: $(ECO_LAYOUT)

$(ECO_DIR)/droute/inputs.sha256: $(LAYOUT_DIR)/droute/$(DESIGN).odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/droute/$(DESIGN).odb $(LAYOUT_COMMON) flow/corners.tcl $(ECO_PATCHES)/eco.tcl,$(LAYOUT_VERSION) $(ROUTE_THREADS))

$(ECO_LAYOUT): $(ECO_DIR)/droute/inputs.sha256
	$(ECO_ENV) $(LAYOUT_RUN) $(ECO_PATCHES)/eco.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	grep -E '^(eco|core chains|router violations|antenna violations|extracted)' $(@D)/run.log

$(ECO_LAYOUT): private LAYOUT_THREADS = $(ROUTE_THREADS)

eco-gds eco-views: $(ECO_LAYOUT)
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR) -o $(ECO_LAYOUT) $(patsubst eco-%,%,$@)
