SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# the block to build, whose folder gives its top, RTL, constraints and layout settings
DESIGN := hlt
BLOCK_DIR := blocks/$(DESIGN)

# LVT and RVT only: the specification's limit on SLVT is then met by construction
VT_TAGS := L R
# the SRAM macros of the technology set-up, release 1.0's three unless a level names others
TECH_MACROS :=

SYNTH_THREADS := 8
EQUIV_THREADS := 4

TECH_DIR := build/tech
# the stage scripts read the technology set-up and the block's settings from these
export TECH_DIR BLOCK_DIR
SYNTH_DIR := build/$(DESIGN)/synth
EQUIV_DIR := build/$(DESIGN)/equiv
LAYOUT_DIR := build/$(DESIGN)
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

include $(BLOCK_DIR)/block.mk
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds one hash over the
# files named and the words given (tool versions, settings), and is rewritten only when that hash changes.
# Usage in a rule whose prerequisites include FORCE: $(call content_stamp,FILES,WORDS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: all tech synth equiv equiv-place ci signoff signoff-superseded FORCE
FORCE:

all: tech synth equiv droute gds views eco-synth eco-equiv eco-gds eco-views grade-equiv grade-gds grade-views \
  spares-equiv spares-equiv-place spares-gds spares-views timer-off-equiv timer-off-gds timer-off-views \
  r128-equiv r128-equiv-place r128-gds r128-views ring-hold-equiv ring-hold-gds ring-hold-views grade-ring-hold-equiv \
  grade-ring-hold-gds grade-ring-hold-views r128-ring-hold-equiv r128-ring-hold-gds r128-ring-hold-views

include tools/tools.mk

# technology set-up from the installed kit
tech: $(TECH_DIR)/kit.sha256

$(TECH_DIR)/kit.sha256: FORCE
	TECH_MACROS="$(TECH_MACROS)" tclsh flow/tech/make_tech.tcl $(TECH_DIR) $(VT_TAGS)
	$(call content_stamp,$$(cat $(TECH_DIR)/kit_files.txt) $(TECH_DIR)/*.txt $(TECH_DIR)/*.tcl $(TECH_DIR)/tech.mk,$(VT_TAGS))

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(TECH_DIR)/kit.sha256 FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(TECH_DIR)/kit.sha256,$(SYNTH_VERSION) $(TOP) $(RESET_PORTS))

# equivalence of the synthesized netlist and the RTL
equiv: $(EQUIV_DIR)/verdict.txt

$(EQUIV_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call content_stamp,$(SYNTH_RTL) $(NETLIST) tools/equiv.yaml $(TECH_DIR)/kit.sha256,$(SYNTH_VERSION) $(EQUIV_VERSION))

# equivalence of the placed netlist, with its scan chains, and the RTL
equiv-place: $(LAYOUT_DIR)/equiv_place/verdict.txt

# continuous integration: the function checks of releases 3.1, 1.4 and 2.1, the levels that the chip takes, and
# the early sign-off of release 3.1 on its synthesized netlist; release 3.0's flow through placement, whose layout
# release 3.1 changes in metal, with its gates, the equivalence of its placed netlist, the early sign-off on its
# placed layout, and the floorplan and scan targets with their planted faults; the same for the 1.2 GHz grade.
# The other levels are left to make signoff, which rebuilds and judges them.
ci:
	$(MAKE) r128-ring-hold-synth
	signoff run signoff/$(r128-ring-hold.level).toml --only lock,design,bench,coverage,mutants --out build/ci/r128-ring-hold-function
	signoff run signoff/$(r128-ring-hold.level).toml --early $(r128-ring-hold.dir)/synth/$(DESIGN).v --out build/ci/r128-ring-hold-early
	$(MAKE) ring-hold-src
	signoff run signoff/$(ring-hold.level).toml --only lock,design,bench,coverage,mutants --out build/ci/ring-hold-function
	$(MAKE) r128-place r128-equiv-place
	signoff run $(R128_CONFIG) --early $(R128_DIR)/place/$(DESIGN).def --out build/ci/r128-early-place
	$(MAKE) r128-check-floorplan r128-check-floorplan-bad r128-check-gates-bad r128-check-stacks-bad
	$(MAKE) grade-ring-hold-src
	signoff run signoff/$(grade-ring-hold.level).toml --only lock,design,bench,coverage,mutants --out build/ci/grade-ring-hold-function
	$(MAKE) grade-place grade-equiv-place grade-check-floorplan
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/place/$(DESIGN).def --out build/ci/grade-early

# The whole sign-off of releases 1.4, 2.1 and 3.1, the levels that the chip takes, one after the other, each
# followed by the project's own checks on its layout, which run beside the next sign-off. The released levels they
# change, and every earlier one, are rebuilt from this checkout as their base. All run to the end before the
# verdict. SIGNOFF_FLAGS and each level's own RING_HOLD_, GRADE_RING_HOLD_ and R128_RING_HOLD_SIGNOFF_FLAGS pass
# options such as --release or --record.
SIGNOFF_FLAGS ?=
RING_HOLD_SIGNOFF_FLAGS ?=
GRADE_RING_HOLD_SIGNOFF_FLAGS ?=
R128_RING_HOLD_SIGNOFF_FLAGS ?=
OWN_CHECK_LOGS := build/signoff/own-checks
signoff: all ring-hold-synth grade-ring-hold-synth r128-ring-hold-synth
	rm -rf $(OWN_CHECK_LOGS)
	mkdir -p $(OWN_CHECK_LOGS)
	status=0; \
	signoff run signoff/$(ring-hold.level).toml $(SIGNOFF_FLAGS) $(RING_HOLD_SIGNOFF_FLAGS) \
	  --out build/signoff/$(ring-hold.level) || status=1; \
	{ $(MAKE) ring-hold-own-checks > $(OWN_CHECK_LOGS)/$(ring-hold.level).log 2>&1; \
	  echo $$? > $(OWN_CHECK_LOGS)/$(ring-hold.level).exit; } & \
	signoff run signoff/$(grade-ring-hold.level).toml $(SIGNOFF_FLAGS) $(GRADE_RING_HOLD_SIGNOFF_FLAGS) \
	  --out build/signoff/$(grade-ring-hold.level) || status=1; \
	{ $(MAKE) grade-ring-hold-own-checks > $(OWN_CHECK_LOGS)/$(grade-ring-hold.level).log 2>&1; \
	  echo $$? > $(OWN_CHECK_LOGS)/$(grade-ring-hold.level).exit; } & \
	signoff run signoff/$(r128-ring-hold.level).toml $(SIGNOFF_FLAGS) $(R128_RING_HOLD_SIGNOFF_FLAGS) \
	  --out build/signoff/$(r128-ring-hold.level) || status=1; \
	wait; \
	$(MAKE) r128-ring-hold-own-checks > $(OWN_CHECK_LOGS)/$(r128-ring-hold.level).log 2>&1; \
	echo $$? > $(OWN_CHECK_LOGS)/$(r128-ring-hold.level).exit; \
	for name in $(ring-hold.level) $(grade-ring-hold.level) $(r128-ring-hold.level); do \
	  tail -3 $(OWN_CHECK_LOGS)/$$name.log; \
	  test "$$(cat $(OWN_CHECK_LOGS)/$$name.exit)" = 0 || { echo "own checks of $$name failed"; status=1; }; \
	done; \
	exit $$status

# The whole sign-off of the released levels that releases 1.4, 2.1 and 3.1 supersede: release 1.0's routed block,
# the ECO of release 1.1, the 1.2 GHz grade (release 2.0), releases 1.2 and 1.3 and the derivative (release 3.0),
# in the same way. ECO_, GRADE_, SPARES_, TIMER_OFF_ and R128_SIGNOFF_FLAGS pass options to each.
ECO_SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?=
SPARES_SIGNOFF_FLAGS ?=
TIMER_OFF_SIGNOFF_FLAGS ?=
R128_SIGNOFF_FLAGS ?=
SUPERSEDED_CHECK_LOGS := build/signoff/own-checks-superseded
signoff-superseded: droute gds views eco-synth eco-gds eco-views grade-gds grade-views spares-gds spares-views \
  timer-off-synth timer-off-gds timer-off-views r128-synth r128-gds r128-views
	rm -rf $(SUPERSEDED_CHECK_LOGS)
	mkdir -p $(SUPERSEDED_CHECK_LOGS)
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	{ $(MAKE) own-checks > $(SUPERSEDED_CHECK_LOGS)/$(DESIGN).log 2>&1; echo $$? > $(SUPERSEDED_CHECK_LOGS)/$(DESIGN).exit; } & \
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) --out build/signoff/$(basename $(notdir $(ECO_CONFIG))) || status=1; \
	{ $(MAKE) eco-own-checks > $(SUPERSEDED_CHECK_LOGS)/eco.log 2>&1; echo $$? > $(SUPERSEDED_CHECK_LOGS)/eco.exit; } & \
	signoff run $(GRADE_CONFIG) $(GRADE_SIGNOFF_FLAGS) --out build/signoff/$(GRADE) || status=1; \
	{ $(MAKE) grade-own-checks > $(SUPERSEDED_CHECK_LOGS)/$(GRADE).log 2>&1; echo $$? > $(SUPERSEDED_CHECK_LOGS)/$(GRADE).exit; } & \
	signoff run $(SPARES_CONFIG) $(SPARES_SIGNOFF_FLAGS) --out build/signoff/$(SPARES) || status=1; \
	{ $(MAKE) spares-own-checks > $(SUPERSEDED_CHECK_LOGS)/$(SPARES).log 2>&1; echo $$? > $(SUPERSEDED_CHECK_LOGS)/$(SPARES).exit; } & \
	signoff run $(TIMER_OFF_CONFIG) $(TIMER_OFF_SIGNOFF_FLAGS) --out build/signoff/$(TIMER_OFF) || status=1; \
	{ $(MAKE) timer-off-own-checks > $(SUPERSEDED_CHECK_LOGS)/$(TIMER_OFF).log 2>&1; echo $$? > $(SUPERSEDED_CHECK_LOGS)/$(TIMER_OFF).exit; } & \
	signoff run $(R128_CONFIG) $(R128_SIGNOFF_FLAGS) --out build/signoff/$(R128) || status=1; \
	wait; \
	$(MAKE) r128-own-checks > $(SUPERSEDED_CHECK_LOGS)/$(R128).log 2>&1; echo $$? > $(SUPERSEDED_CHECK_LOGS)/$(R128).exit; \
	for name in $(DESIGN) eco $(GRADE) $(SPARES) $(TIMER_OFF) $(R128); do \
	  tail -3 $(SUPERSEDED_CHECK_LOGS)/$$name.log; \
	  test "$$(cat $(SUPERSEDED_CHECK_LOGS)/$$name.exit)" = 0 || { echo "own checks of $$name failed"; status=1; }; \
	done; \
	exit $$status

-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/views_checks.mk
-include scripts/tech_checks.mk
-include eco/eco.mk
-include eco/timer_off.mk
-include derivative/derivative.mk
-include derivative/bench.mk
-include derivative/checks.mk
-include scripts/timer_off_checks.mk
-include grade/grade.mk
-include grade/diag/diag.mk
-include grade/pools.mk
-include grade/heldout/heldout.mk
-include spares/spares.mk
-include scripts/port_checks.mk
-include scripts/spares_checks.mk
-include eco/ring_hold.mk
