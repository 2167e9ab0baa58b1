# Release 3.0, the level hlt_r128: the derivative's patched copy of the sources (make r128-src) synthesized
# whole and laid out anew in its own outline, with release 1.0's top and constraints.
include blocks/hlt/block.mk

R128_DESIGN_FILE := build/hlt_r128/design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R128_DESIGN_FILE)"))["files"]))')

# the GDS and views come from the ECO stage after detailed routing
ROUTED_STAGE := routed_eco

# release 1.0's constraints with the derate of the macros' single view on the 128x64 macro as well
SDC_FUNC := constraints/hlt_r128_func.sdc
SDC_SHIFT := constraints/hlt_r128_shift.sdc
