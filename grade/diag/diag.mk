# Credit-loop measurement of the workload run, on copies in build/diag with this folder's bench patch, which only
# adds DIAG lines. The grade's sources and release 1.1's are read, never rewritten.
DIAG_DIR := build/diag
# extra RTL and bench patches for the grade's copy, measured into build/diag/DIAG_NAME
DIAG_NAME ?= $(GRADE)
DIAG_RTL_PATCHES ?=
DIAG_SEEDS ?= 1 2 3 4 5 6
DIAG_REFERENCE_SEEDS ?= 1
# run options of the grade's copy, such as the pools of a changed RTL
DIAG_PLUSARGS ?=
DIAG_THREADS := 4
DIAG_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x34.sv \
  tb/models/icg_cell.sv

# The bench runs at the clock of the copy's design description, as sign-off runs it.
# $(1) folder, $(2) rtl/ to copy, $(3) tb/ to copy, $(4) design description, $(5) patches, $(6) seeds, $(7) run options
define diag_measure
	for source in $(2) $(3) $(4) $(5); do \
	  test -e $$source || { echo "diag: $$source is missing (make grade-src writes the sources)"; exit 1; }; \
	done
	rm -rf $(1)/src $(1)/table.txt $(1)/seed-*.log
	mkdir -p $(1)/src
	cp -r $(2) $(3) $(4) $(1)/src/
	for patch in $(5); do \
	  patch -p1 --no-backup-if-mismatch -d $(1)/src < $$patch || exit 1; \
	done

	cd $(1)/src && python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  print("\n".join(["-y rtl"] + design["files"] + sys.argv[1:] + design["bench"]["files"]))' $(DIAG_MODELS) > ../files.f
	cd $(1)/src && { sha256sum rtl/* tb/*.sv $(DIAG_MODELS) ../files.f; verilator --version; } > ../sources.sha256
	if cmp -s $(1)/sources.sha256 $(1)/obj/sources.sha256 && test -x $(1)/obj/hlt_tb; then \
	  echo "diag: bench of $(1) unchanged, not built again"; \
	else \
	  rm -rf $(1)/obj; \
	  cd $(1)/src && verilator --binary --timing -Wno-fatal --build-jobs $(DIAG_THREADS) -j $(DIAG_THREADS) \
	    --top-module hlt_tb -f ../files.f -Mdir ../obj -o hlt_tb > ../build.log 2>&1 || { tail -30 ../build.log; exit 1; }; \
	  cp ../sources.sha256 ../obj/sources.sha256; \
	fi

	cd $(1) && period=$$(python3 -c 'import json; print([clock["period_ns"] for clock in json.load(open("src/design.json"))["clocks"] if clock["port"] == "clk"][0])') && \
	  printf '%s\n' $(6) | xargs -P $(DIAG_THREADS) -I SEED sh -c "obj/hlt_tb +test=workload +seed=SEED $(7) +period_ns=$$period > seed-SEED.log 2>&1; true"
	python3 grade/diag/diag_table.py $(foreach seed,$(6),$(1)/seed-$(seed).log) > $(1)/table.txt.new || { rm -f $(1)/table.txt.new; exit 1; }
	mv $(1)/table.txt.new $(1)/table.txt
	cat $(1)/table.txt
endef

.PHONY: diag-grade diag-reference

diag-grade:
	$(call diag_measure,$(DIAG_DIR)/$(DIAG_NAME),$(GRADE_SRC)/rtl,$(GRADE_SRC)/tb,$(GRADE_SRC)/design.json,$(DIAG_RTL_PATCHES) grade/diag/tb.patch,$(DIAG_SEEDS),$(DIAG_PLUSARGS))

diag-reference:
	$(call diag_measure,$(DIAG_DIR)/reference,$(ECO_SRC)/rtl,$(ECO_SRC)/tb,$(ECO_SRC)/design.json,$(GRADE_PATCHES)/tb.patch grade/diag/tb.patch,$(DIAG_REFERENCE_SEEDS))
