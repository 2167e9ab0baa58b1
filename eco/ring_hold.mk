# Releases 1.4, 2.1 and 3.1: releases 1.3, 2.0 and 3.0 with the register crossing's handshake kept out of the
# core reset (eco/ring_hold/rtl.patch). Each is made in metal on its release's final routed layout, by
# reconnecting the handshake's own cells, and keeps that release's settings and technology set-up. The earlier
# releases keep their sources, stages and settings.
RING_HOLD_RTL_PATCH := eco/ring_hold/rtl.patch
RING_HOLD_ROUTE_THREADS := 6
RING_HOLD_LEVELS := ring-hold grade-ring-hold r128-ring-hold

# Per level, under its make prefix: the level's name and release, the released level it changes (its folder, its
# final layout, the targets that build that layout and its GDS), the folder of its bench patch, the make variables
# of its synthesis and of its layout, its technology set-up and functional constraints, its views folder, and its
# own checks with their settings. The own checks are those of the released level, less the stage margins, since
# the change runs none of the flow's stages, and with the masks that differ from the released GDS.
ring-hold.level := hlt_ring_hold
ring-hold.release := 1.4
ring-hold.base := $(TIMER_OFF_DIR)
ring-hold.start := $(TIMER_OFF_DIR)/droute
ring-hold.base-layout := timer-off
ring-hold.base-gds := timer-off-gds
ring-hold.patches := eco/ring_hold
ring-hold.synth-vars :=
ring-hold.layout-vars := BLOCK_DIR=blocks/$(SPARES)
ring-hold.tech := $(TECH_DIR)
ring-hold.sdc := constraints/hlt_func.sdc
ring-hold.views := views/1.4
ring-hold.checks := scan-shift xprop slvt-share floorplan-final rc-correlation check-views port-register-places \
  port-register-clocks spares-check mask-listing
ring-hold.check-vars := CHECK_LAYOUT_DIR=$(SPARES_DIR) XPROP_REGISTERS=u_tx_link.replay_timer_off \
  SPARE_MAP_SCRIPT=$(TIMER_OFF_PATCHES)/eco.tcl

grade-ring-hold.level := hlt_1200_ring_hold
grade-ring-hold.release := 2.1
grade-ring-hold.base := $(GRADE_DIR)
grade-ring-hold.start := $(GRADE_DIR)/routed_eco
grade-ring-hold.base-layout := grade-routed-eco
grade-ring-hold.base-gds := grade-gds
grade-ring-hold.patches := grade/hlt_1200_ring_hold
grade-ring-hold.synth-vars := BLOCK_DIR=blocks/$(GRADE) TECH_DIR=$(GRADE_DIR)/tech VT_TAGS="$(GRADE_VT_TAGS)"
grade-ring-hold.layout-vars := $(grade-ring-hold.synth-vars)
grade-ring-hold.tech := $(GRADE_DIR)/tech
grade-ring-hold.sdc := constraints/hlt_1200_func.sdc
grade-ring-hold.views := views/2.1
grade-ring-hold.checks := scan-shift xprop slvt-share floorplan-final rc-correlation check-views mask-listing
grade-ring-hold.check-vars := CHECK_LAYOUT_DIR=$(GRADE_DIR)

r128-ring-hold.level := hlt_r128_ring_hold
r128-ring-hold.release := 3.1
r128-ring-hold.base := $(R128_DIR)
r128-ring-hold.start := $(R128_DIR)/routed_eco
r128-ring-hold.base-layout := r128-routed-eco
r128-ring-hold.base-gds := r128-gds
r128-ring-hold.patches := derivative/r128_ring_hold
r128-ring-hold.synth-vars := $(R128_TECH) BLOCK_DIR=$(R128_BLOCK)
r128-ring-hold.layout-vars := $(r128-ring-hold.synth-vars)
r128-ring-hold.tech := $(R128_DIR)/tech
r128-ring-hold.sdc := constraints/hlt_r128_func.sdc
r128-ring-hold.views := views/3.1
r128-ring-hold.checks := scan-shift xprop slvt-share floorplan-final rc-correlation check-views port-register-places \
  port-register-clocks spares-check mask-listing
r128-ring-hold.check-vars := CHECK_LAYOUT_DIR=$(R128_DIR) CHECK_MACRO_MODELS="$(R128_MACRO_MODELS)"

ring_hold_lefs = $(shell sed -n 's/^\(TECH_LEF\|CELL_LEFS\|MACRO_LEFS\) := //p' $(1)/tech.mk)

# The rules of one level, from its make prefix: the patched copy, the synthesized reference, the metal stage, the
# GDS and views by the flow's own rules, and the release views.
define ring_hold_rules
$(1).dir := build/$$($(1).level)
$(1).src := build/$$($(1).level)/src
$(1).eco := build/$$($(1).level)/eco
$(1).layout := build/$$($(1).level)/droute/$$(DESIGN).odb

.PHONY: $(1)-src $(1)-synth $(1)-equiv $(1) $(1)-gds $(1)-views $(1)-release-views

$(1)-src: $$($(1).dir)/design.json

# the released level's patched copy, with the crossing's RTL patch and the level's bench patch
$$($(1).src)/inputs.sha256: $$($(1).base)/design.json FORCE
	$$(call content_stamp,$$($(1).base)/src/inputs.sha256 $$(RING_HOLD_RTL_PATCH) $$($(1).patches)/tb.patch eco/ring_hold.mk eco/design_paths.py,)

$$($(1).dir)/design.json: $$($(1).src)/inputs.sha256
	rm -rf $$($(1).src)/rtl $$($(1).src)/tb $$($(1).src)/design.json $$@
	cp -r $$($(1).base)/src/rtl $$($(1).base)/src/tb $$($(1).base)/src/design.json $$($(1).src)/
	patch -p1 --no-backup-if-mismatch -d $$($(1).src) < $$(RING_HOLD_RTL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $$($(1).src) < $$($(1).patches)/tb.patch
	python3 eco/design_paths.py $$($(1).src)/design.json $$($(1).src) > $$@.new
	mv $$@.new $$@

# the patched RTL synthesized by the flow's own synthesis, as the reference of the equivalence checks; the
# layout is not rebuilt from it
$(1).synth-make = $$(MAKE) --no-print-directory $$($(1).synth-vars) SYNTH_DIR=$$($(1).dir)/synth EQUIV_DIR=$$($(1).dir)/equiv \
  RTL_FILES="$$(shell python3 -c 'import json; print(" ".join(json.load(open("$$($(1).dir)/design.json"))["files"]))')"

$(1)-synth: $(1)-src
	$$($(1).synth-make) synth

$(1)-equiv: $(1)-synth
	$$($(1).synth-make) equiv

# the metal stage on the released level's final routed database: the connections (eco/ring_hold/eco.tcl), the
# routing of the touched nets alone in a scratch design with every other wire held, its splice and checks, and a
# full session that checks, extracts and times the result
$(1): $$($(1).base-layout) $(1)-src
	$$(MAKE) --no-print-directory $$($(1).layout)

$$($(1).dir)/droute/inputs.sha256: FORCE
	$$(call content_stamp,$$($(1).start)/$$(DESIGN).odb eco/ring_hold/eco.tcl flow/metal_splice.py flow/metal_route.tcl \
	  flow/metal_check.tcl flow/eco_finish.tcl flow/stage.tcl flow/corners.tcl $$($(1).sdc) $$($(1).tech)/kit.sha256 \
	  $$(wildcard $$(patsubst BLOCK_DIR=%,%/*.tcl,$$(filter BLOCK_DIR=%,$$($(1).layout-vars)))),$$(LAYOUT_VERSION) \
	  $$(RING_HOLD_ROUTE_THREADS) $$($(1).layout-vars))

$$($(1).layout): private LAYOUT_THREADS = $$(RING_HOLD_ROUTE_THREADS)
$$($(1).layout): $$($(1).dir)/droute/inputs.sha256
	rm -rf $$($(1).eco) $$(@D)/$$(DESIGN).*
	mkdir -p $$($(1).eco)
	DESIGN=$$(DESIGN) TECH_DIR=$$($(1).tech) START_DIR=$$($(1).start) ECO_OUT=$$($(1).eco) $$(LAYOUT_RUN) eco/ring_hold/eco.tcl \
	  > $$($(1).eco)/connect.log 2>&1 || { tail -20 $$($(1).eco)/connect.log; exit 1; }
	grep '^eco:' $$($(1).eco)/connect.log
	python3 flow/metal_splice.py prepare --lef $$(call ring_hold_lefs,$$($(1).tech)) --def-in $$($(1).eco)/connect.def \
	  --changes $$($(1).eco)/changes.tsv --scratch $$($(1).eco)/scratch.def --plan $$($(1).eco)/plan.json \
	  --nets $$($(1).eco)/nets.txt > $$($(1).eco)/prepare.log 2>&1 || { tail -20 $$($(1).eco)/prepare.log; exit 1; }
	grep -E '^metal (cut|scratch)' $$($(1).eco)/prepare.log
	TECH_DIR=$$($(1).tech) SCRATCH_DEF=$$($(1).eco)/scratch.def ROUTED_DEF=$$($(1).eco)/routed.def \
	  ROUTE_DRC=$$($(1).eco)/route_drc.rpt $$(LAYOUT_RUN) flow/metal_route.tcl > $$($(1).eco)/route.log 2>&1 \
	  || { tail -20 $$($(1).eco)/route.log; exit 1; }
	python3 flow/metal_splice.py splice --lef $$(call ring_hold_lefs,$$($(1).tech)) --def-in $$($(1).eco)/connect.def \
	  --plan $$($(1).eco)/plan.json --routed $$($(1).eco)/routed.def --def-out $$($(1).eco)/$$(DESIGN).def \
	  > $$($(1).eco)/splice.log 2>&1 || { tail -20 $$($(1).eco)/splice.log; exit 1; }
	python3 flow/metal_splice.py check --lef $$(call ring_hold_lefs,$$($(1).tech)) --def-in $$($(1).eco)/connect.def \
	  --changes $$($(1).eco)/changes.tsv --def-out $$($(1).eco)/$$(DESIGN).def --report $$($(1).eco)/$$(DESIGN).report \
	  > $$($(1).eco)/check.log 2>&1 || { tail -20 $$($(1).eco)/check.log; exit 1; }
	TECH_DIR=$$($(1).tech) RESULT_DEF=$$($(1).eco)/$$(DESIGN).def CHANGED_NETS=$$($(1).eco)/nets.txt \
	  RESULT_DRC=$$($(1).eco)/$$(DESIGN)_drc.rpt REPORT=$$($(1).eco)/$$(DESIGN).report $$(LAYOUT_RUN) flow/metal_check.tcl \
	  > $$($(1).eco)/metal_check.log 2>&1 || { tail -5 $$($(1).eco)/metal_check.log; exit 1; }
	grep -E '^(nets rerouted|metal result)' $$($(1).eco)/$$(DESIGN).report
	DESIGN=$$(DESIGN) TECH_DIR=$$($(1).tech) $$(filter BLOCK_DIR=%,$$($(1).layout-vars)) SDC=$$($(1).sdc) ECO_FINISH_OUT=$$(@D) \
	  ECO_ROUTED_DEF=$$($(1).eco)/$$(DESIGN).def ECO_CHANGES=$$($(1).eco)/changes.tsv $$(LAYOUT_RUN) flow/eco_finish.tcl \
	  > $$(@D)/run.log 2>&1 || { tail -20 $$(@D)/run.log; exit 1; }
	grep -E '^(router violations|antenna violations|extracted)' $$(@D)/run.log

# the GDS and views by the flow's own rules on the level's folder, with the released level's settings
$(1).layout-make = $$(MAKE) --no-print-directory $$($(1).layout-vars) LAYOUT_DIR=$$($(1).dir) SYNTH_DIR=$$($(1).dir)/synth \
  ROUTED_STAGE=droute FLOW_STAGES=no GENERATED_NOTE='generated by make $(1)-release-views from the routed layout of release $$($(1).release), do not edit'

$(1)-gds $(1)-views: $(1)
	$$($(1).layout-make) $$(patsubst $(1)-%,%,$$@) 2>&1 | grep -v 'recipe for target'; exit $$$${PIPESTATUS[0]}

$(1)-release-views: $(1)-gds $(1)-views
	mkdir -p $$($(1).views)
	cp $$(addprefix $$($(1).dir)/views/,$$(RELEASE_VIEWS)) $$($(1).views)/
	cd $$($(1).dir)/views && sha256sum $$(RELEASE_VIEWS)
	python3 scripts/view_digests.py --gds $$($(1).dir)/gds/$$(DESIGN).gds --spef $$($(1).dir)/views/$$(DESIGN).spef \
	  | tee $$($(1).dir)/views/digests.txt

# the project's own checks on the level's final layout
$(1).check-make = $$($(1).layout-make) FINAL_DEF=$$($(1).dir)/droute/$$(DESIGN).def FINAL_GDS=$$($(1).dir)/gds/$$(DESIGN).gds \
  CHECK_DIR=build/checks/$$($(1).level) VIEW_CHECK_DIR=build/checks/$$($(1).level)/views VIEWS=$$($(1).views) \
  XPROP_DESIGN=$$($(1).dir)/design.json CHECK_DESIGN=$$($(1).dir)/design.json \
  SIGNOFF_TIMING=build/signoff/$$($(1).level)/timing/func/SS/sta.tsv MASK_BASE_GDS=$$($(1).base)/gds/$$(DESIGN).gds \
  $$($(1).check-vars)

.PHONY: $(1)-own-checks $(1)-connect-bad

$(1)-own-checks: $(1)-src $$($(1).base-gds)
	$$($(1).check-make) OWN_CHECKS="$$($(1).checks)" own-checks 2>&1 | grep -v 'recipe for target'; exit $$$${PIPESTATUS[0]}

# pictures of the final layout with the reconnected cells in the first highlight colour and the rerouted nets in
# the second: the whole block, and the 40 um square around the change
$(1).picture = TECH_DIR=$$($(1).tech) DEF=$$($(1).dir)/droute/$$(DESIGN).def PICTURE=$$(abspath $$(1)) $$(2) \
  PICTURE_HIGHLIGHT="$$$$(awk -F'\t' 'NR > 1 {print $$$$1}' $$($(1).eco)/changes.tsv | sort -u | tr '[]$$$$' '???')" \
  PICTURE_NETS="$$$$(awk '$$$$1 ~ /^(new|gained|cut|gained\+cut)$$$$/ {print $$$$2}' $$($(1).eco)/$$(DESIGN).report)" \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl > $$(1).log 2>&1

.PHONY: $(1)-picture

$(1)-picture: $(1) flow/picture.tcl
	$$(call $(1).picture,$$($(1).dir)/droute/$$(DESIGN).png,)
	$$(call $(1).picture,$$($(1).dir)/droute/change_area.png,PICTURE_AREA="$$$$(python3 eco/ring_hold/change_area.py \
	  $$($(1).dir)/droute/$$(DESIGN).def $$($(1).eco)/changes.tsv)")
	test -s $$($(1).dir)/droute/$$(DESIGN).png && test -s $$($(1).dir)/droute/change_area.png

# the connection step on the level's own result, whose handshake no longer has the released cells, must stop
$(1)-connect-bad: $(1)
	rm -rf $$($(1).dir)/connect_bad
	! DESIGN=$$(DESIGN) TECH_DIR=$$($(1).tech) START_DIR=$$($(1).dir)/droute ECO_OUT=$$($(1).dir)/connect_bad \
	  $$(LAYOUT_RUN) eco/ring_hold/eco.tcl > $$($(1).dir)/connect_bad.log 2>&1
	grep -E "eco: .* has no input that carries the registers' reset" $$($(1).dir)/connect_bad.log
	test ! -e $$($(1).dir)/connect_bad/connect.def
endef

$(foreach level,$(RING_HOLD_LEVELS),$(eval $(call ring_hold_rules,$(level))))
