# Held-out judgement of the grade's credit-loop changes (*Credit loop of the 1.2 GHz grade*, "Held-out
# judgement"): the workload run of the sign-off bench itself (the locked bench with the grade's and the pools
# bench patches, no diagnostic patch) at 100 ns on seeds 7 to 56, and on seed 1 as sign-off reads it, at each
# design's pools. Each design is built on a copy in build/heldout/NAME; the grade's sources are read, never
# rewritten. None of these rules is part of make all, signoff or ci.
HELDOUT_DIR := build/heldout
HELDOUT_SEEDS := 1 $(shell seq 7 56)
HELDOUT_THREADS := 4
HELDOUT_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x34.sv \
  tb/models/icg_cell.sv

# $(1) name, $(2) folder of the sources (rtl/, tb/, design.json), $(3) patches applied on the copy, $(4) pools
define heldout_run
	for source in $(2)/rtl $(2)/tb $(2)/design.json $(3); do \
	  test -e $$source || { echo "heldout: $$source is missing"; exit 1; }; \
	done
	rm -rf $(HELDOUT_DIR)/$(1)/src $(HELDOUT_DIR)/$(1)/seed-*.log
	mkdir -p $(HELDOUT_DIR)/$(1)/src
	cp -r $(2)/rtl $(2)/tb $(2)/design.json $(HELDOUT_DIR)/$(1)/src/
	for patch in $(3); do \
	  patch -p1 --no-backup-if-mismatch -d $(HELDOUT_DIR)/$(1)/src < $$patch || exit 1; \
	done
	cd $(HELDOUT_DIR)/$(1)/src && python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  print("\n".join(["-y rtl"] + design["files"] + sys.argv[1:] + design["bench"]["files"]))' \
	  $(addprefix $(CURDIR)/,$(HELDOUT_MODELS)) > ../files.f
	cd $(HELDOUT_DIR)/$(1)/src && { sha256sum rtl/* tb/*.sv $(addprefix $(CURDIR)/,$(HELDOUT_MODELS)) ../files.f; \
	  verilator --version; } > ../sources.sha256
	if cmp -s $(HELDOUT_DIR)/$(1)/sources.sha256 $(HELDOUT_DIR)/$(1)/obj/sources.sha256 && \
	  test -x $(HELDOUT_DIR)/$(1)/obj/hlt_tb; then \
	  echo "heldout: bench of $(1) unchanged, not built again"; \
	else \
	  rm -rf $(HELDOUT_DIR)/$(1)/obj; \
	  cd $(HELDOUT_DIR)/$(1)/src && verilator --binary --timing -Wno-fatal --build-jobs $(HELDOUT_THREADS) \
	    -j $(HELDOUT_THREADS) --top-module hlt_tb -f ../files.f -Mdir ../obj -o hlt_tb > ../build.log 2>&1 || \
	    { tail -30 ../build.log; exit 1; }; \
	  cp ../sources.sha256 ../obj/sources.sha256; \
	fi
	cd $(HELDOUT_DIR)/$(1) && period=$$(python3 -c 'import json; print([clock["period_ns"] for clock in \
	  json.load(open("src/design.json"))["clocks"] if clock["port"] == "clk"][0])') && \
	  printf '%s\n' $(HELDOUT_SEEDS) | xargs -P $(HELDOUT_THREADS) -I SEED sh -c \
	  "echo run: obj/hlt_tb +test=workload +seed=SEED $(4) +period_ns=$$period > seed-SEED.log; \
	  obj/hlt_tb +test=workload +seed=SEED $(4) +period_ns=$$period >> seed-SEED.log 2>&1; true"
endef

.PHONY: heldout heldout-release-2.0 heldout-b heldout-a heldout-c heldout-table

# release 2.0: the grade's sources with the pools bench patch, at the grant of 36 and 28
heldout-release-2.0: grade-src
	$(call heldout_run,release-2.0,$(GRADE_SRC),$(POOLS_PATCHES)/tb.patch,+cmd_pool=36 +data_pool=28)

# B: the grant of 37 and 29 (the pools copy, with the pools bench patch already applied)
heldout-b: pools-src
	$(call heldout_run,b,$(POOLS_SRC),,+cmd_pool=37 +data_pool=29)

# A: B with the returning credit in the flit being built
heldout-a: pools-src
	$(call heldout_run,a,$(POOLS_SRC),grade/diag/attempts/credit_in_header.patch,+cmd_pool=37 +data_pool=29)

# C: B with the credit pulse in the cycle of the take
heldout-c: pools-src
	$(call heldout_run,c,$(POOLS_SRC),grade/diag/attempts/credit_at_take.patch,+cmd_pool=37 +data_pool=29)

HELDOUT_NAMES := release-2.0 b a c

heldout-table:
	python3 grade/heldout/heldout_table.py --goal 37.64 --reference release-2.0 \
	  $(foreach name,$(HELDOUT_NAMES),$(name)=$(HELDOUT_DIR)/$(name)) > $(HELDOUT_DIR)/table.txt.new || \
	  { cat $(HELDOUT_DIR)/table.txt.new; rm -f $(HELDOUT_DIR)/table.txt.new; exit 1; }
	mv $(HELDOUT_DIR)/table.txt.new $(HELDOUT_DIR)/table.txt
	cat $(HELDOUT_DIR)/table.txt

heldout: heldout-release-2.0 heldout-b heldout-a heldout-c
	$(MAKE) --no-print-directory heldout-table

# The table script must fail on a missing run, a figure that does not parse and a run without BENCH PASS: each
# is made on a copy of B's logs, and the script must exit 1 on each copy.
HELDOUT_BAD_DIR := build/checks/heldout_table_bad

.PHONY: heldout-table-bad

heldout-table-bad:
	rm -rf $(HELDOUT_BAD_DIR)
	for case in missing figure fail; do \
	  mkdir -p $(HELDOUT_BAD_DIR)/$$case && cp $(HELDOUT_DIR)/b/seed-*.log $(HELDOUT_BAD_DIR)/$$case/ || exit 1; \
	done
	rm $(HELDOUT_BAD_DIR)/missing/seed-31.log
	sed -i 's/^FIGURE dram_gbps \([0-9]*\)\.\([0-9]*\)$$/FIGURE dram_gbps \1,\2/' $(HELDOUT_BAD_DIR)/figure/seed-31.log
	grep -q '^FIGURE dram_gbps [0-9]*,[0-9]*$$' $(HELDOUT_BAD_DIR)/figure/seed-31.log
	sed -i 's/^BENCH PASS$$/BENCH FAIL workload: 1 errors/' $(HELDOUT_BAD_DIR)/fail/seed-31.log
	grep -q '^BENCH FAIL' $(HELDOUT_BAD_DIR)/fail/seed-31.log
	for case in missing figure fail; do \
	  python3 grade/heldout/heldout_table.py --goal 37.64 --reference release-2.0 \
	    release-2.0=$(HELDOUT_DIR)/release-2.0 b=$(HELDOUT_BAD_DIR)/$$case > $(HELDOUT_BAD_DIR)/$$case.txt 2>&1; \
	  status=$$?; tail -2 $(HELDOUT_BAD_DIR)/$$case.txt; \
	  test $$status = 1 || { echo "heldout-table-bad: the table script did not fail on the $$case case"; exit 1; }; \
	done
	@echo "heldout-table-bad: the table script failed on a missing run, a figure that does not parse and a failed run, as it must"
