# the committed hand-off views against the layout that sign-off judges, and views with planted faults,
# which the checks must fail
.PHONY: check-views check-views-bad

VIEWS ?= views
VIEW_CHECK_DIR := build/checks/views
VIEW_ROUTED = $(dir $(FINAL_DEF))
FINAL_GDS ?= $(shell python3 -c 'import string, tomllib; config = tomllib.load(open("signoff/hlt.toml", "rb")); \
  print(string.Template(config["files"]["gds"]).safe_substitute(config.get("vars", {})))')
VIEW_CHECK_SDC = $(VIEW_DIR)/hlt_func_no_driver.sdc
MODEL_CORNERS := slow:ss fast:ff

# The flat session writes the block's own timing of every port, and the model's session compares the
# view with it. Usage: $(call timing_model,SESSION,CORNER,LIBERTY,FOLDER)
timing_model = MODEL_SESSION=$(1) MODEL_CORNER=$(2) MODEL_LIB=$(3) MODEL_OUT=$(4) MODEL_LEF=$(VIEWS)/hlt.lef \
  VIEW_SDC=$(VIEW_CHECK_SDC) LAYOUT=$(VIEW_ROUTED)hlt.odb LAYOUT_SPEF=$(VIEW_ROUTED)hlt.spef \
  $(LAYOUT_RUN) scripts/check_timing_model.tcl

# Usage: $(call check_abstract,LEF)
check_abstract = $(PYTHON_EXE) scripts/check_abstract.py --lef $(1) --def $(FINAL_DEF) --gds $(FINAL_GDS) \
  --macro-lefs $(call check_tech,MACRO_LEFS)

# every check runs to its end before the verdict
check-views: $(VIEW_CHECK_SDC)
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/*.log $(VIEW_CHECK_DIR)/*.txt
	@status=0; \
	for pair in $(MODEL_CORNERS); do \
	  corner=$${pair%:*}; view=$${pair#*:}; \
	  $(call timing_model,flat,$$corner,-,$(VIEW_CHECK_DIR)) > $(VIEW_CHECK_DIR)/flat_$$corner.log 2>&1 \
	    && $(call timing_model,model,$$corner,$(VIEWS)/hlt_$$view.lib,$(VIEW_CHECK_DIR)) > $(VIEW_CHECK_DIR)/model_$$corner.log 2>&1 \
	    || status=1; \
	  cat $(VIEW_CHECK_DIR)/summary_$$corner.txt 2>/dev/null; \
	  grep -h -E '^(PASS|FAIL|Error)' $(VIEW_CHECK_DIR)/flat_$$corner.log $(VIEW_CHECK_DIR)/model_$$corner.log 2>/dev/null; \
	  grep -q '^PASS timing_model' $(VIEW_CHECK_DIR)/model_$$corner.log 2>/dev/null || status=1; \
	done; \
	$(call check_abstract,$(VIEWS)/hlt.lef) > $(VIEW_CHECK_DIR)/abstract.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|abstract:|Traceback)' $(VIEW_CHECK_DIR)/abstract.log; \
	grep -q '^PASS abstract' $(VIEW_CHECK_DIR)/abstract.log || status=1; \
	echo "views check of $(VIEWS) against $(FINAL_DEF): exit $$status"; \
	exit $$status

check-views-bad: $(VIEW_CHECK_SDC)
	@mkdir -p $(VIEW_CHECK_DIR)/bad
	python3 tests/cases/timing_model_faults.py $(VIEWS)/hlt_ss.lib $(VIEW_CHECK_DIR)/bad/hlt_ss.lib
	python3 tests/cases/abstract_faults.py $(VIEWS)/hlt.lef $(VIEW_CHECK_DIR)/bad/hlt.lef
	$(call expect_failure,timing_model_bad,{ $(call timing_model,flat,slow,-,$(VIEW_CHECK_DIR)/bad) \
	  && $(call timing_model,model,slow,$(VIEW_CHECK_DIR)/bad/hlt_ss.lib,$(VIEW_CHECK_DIR)/bad); },'phy_rx_flit\[100\] setup')
	$(call expect_failure,abstract_bad,$(call check_abstract,$(VIEW_CHECK_DIR)/bad/hlt.lef),'pin phy_rx_flit\[100\] is at' 'M3: ')
