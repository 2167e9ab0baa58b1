# Release 1.2, the level hlt_spares: release 1.1's patched copy of the sources (make eco-src) synthesized whole
# and laid out anew with release 1.0's top, constraints, floorplan targets and checks.
include blocks/hlt/block.mk

SPARES_DESIGN_FILE := build/eco/design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPARES_DESIGN_FILE)"))["files"]))')

# the GDS and views come from the ECO stage after detailed routing
ROUTED_STAGE := routed_eco
