# the technology set-up against the installed kit, and the same check on a set-up with planted faults, which it
# must fail
.PHONY: check-tech check-tech-bad

TECH_BAD_DIR := build/checks/tech_bad
TECH_FAULTS := files roles dont_use layers tracks

check-tech: $(TECH_DIR)/kit.sha256
	python3 scripts/check_tech.py $(TECH_DIR)

check-tech-bad: $(TECH_DIR)/kit.sha256
	@rm -rf $(TECH_BAD_DIR)
	python3 tests/cases/tech_faults.py $(TECH_DIR) $(TECH_BAD_DIR)
	@python3 scripts/check_tech.py $(TECH_BAD_DIR) > $(TECH_BAD_DIR).log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL)' $(TECH_BAD_DIR).log; \
	  if [ $$status -ne 1 ]; then echo "the tech check did not fail on the planted set-up"; exit 1; fi; \
	  for name in $(TECH_FAULTS); do \
	    grep -q "^FAIL $$name:" $(TECH_BAD_DIR).log || { echo "the tech check missed the fault in $$name"; exit 1; }; \
	  done; \
	  grep -q "setRC.tcl is not in the kit" $(TECH_BAD_DIR).log || { echo "the tech check missed the file outside the kit"; exit 1; }; \
	  grep -q "HB5xp67_ASAP7_75t_L is not a kit cell" $(TECH_BAD_DIR).log || { echo "the tech check missed the cell outside the kit"; exit 1; }; \
	  echo "the tech check failed the planted set-up, as it must"
