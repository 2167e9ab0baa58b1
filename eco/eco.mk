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
