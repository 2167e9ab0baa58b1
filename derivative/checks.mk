# The project's own checks on release 3.0's layout: release 1.2's set, the stage-margin check on this level's own
# stages among them, and the checks of this level alone on layouts with planted faults, which they must fail. The
# scan simulations take the 128x64 macro's model beside the other three.
R128_CHECK_DIR = build/checks/$(R128)
R128_OWN_CHECKS := scan-shift xprop slvt-share floorplan-final rc-correlation stage-margins check-views \
  port-register-places port-register-clocks spares-check
R128_MACRO_MODELS = $(CHECK_MACRO_MODELS) tb/models/fakeram7_128x64.sv
R128_CHECK_MAKE = $(R128_MAKE) FINAL_DEF=$(R128_DIR)/routed_eco/$(DESIGN).def FINAL_GDS=$(R128_DIR)/gds/$(DESIGN).gds \
  CHECK_DIR=$(R128_CHECK_DIR) CHECK_LAYOUT_DIR=$(R128_DIR) VIEW_CHECK_DIR=$(R128_CHECK_DIR)/views VIEWS=views/3.0 \
  XPROP_DESIGN=$(R128_DIR)/design.json CHECK_DESIGN=$(R128_DIR)/design.json \
  SIGNOFF_TIMING=build/signoff/$(R128)/timing/func/SS/sta.tsv CHECK_MACRO_MODELS="$(R128_MACRO_MODELS)"

.PHONY: r128-own-checks r128-own-checks-bad r128-check-stacks-bad replay-stacks-bad

r128-own-checks: r128-src
	$(R128_CHECK_MAKE) OWN_CHECKS="$(R128_OWN_CHECKS)" own-checks 2>&1 | grep -v 'recipe for target'; \
	  exit $${PIPESTATUS[0]}

r128-own-checks-bad: r128-src
	$(R128_CHECK_MAKE) port-register-places-bad port-register-clocks-bad spares-check-bad replay-stacks-bad

# The floorplan check on the placed layout with the planted faults of check-floorplan-bad, among them the top
# macro of the east replay stack moved a row into the one beneath it, the west stack's bottom macro two rows
# lower and its third one site east, which must fail the stacks.
r128-check-stacks-bad: r128-src
	$(R128_CHECK_MAKE) replay-stacks-bad

replay-stacks-bad:
	$(call expect_failure,replay_stacks_bad,FAULTS=tests/cases/floorplan_faults.tcl \
	  FLOORPLAN_DEF=$(CHECK_LAYOUT_DIR)/floorplan/$(DESIGN).def PLACED_DEF=$(PLACED_DEF) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl,'FAIL macros: .* overlaps ' 'um above .* not [0-9]' 'stands 1.5[0-9]* um above' \
	  'holds 3 macros' 'FAIL macro_orientation: replay stack')
