# The 1.2 GHz grade keeps release 1.0's top, floorplan targets and checks. Its RTL is the patched copy that
# make grade-src writes, and its constraints are its own.
include blocks/hlt/block.mk

GRADE_DESIGN_FILE := build/hlt_1200/design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN_FILE)"))["files"]))')
SDC_FUNC := constraints/hlt_1200_func.sdc
SDC_SHIFT := constraints/hlt_1200_shift.sdc

# the GDS and views come from the ECO stage after detailed routing
ROUTED_STAGE := routed_eco
