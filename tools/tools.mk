SYNTH_VERSION = $(shell gatesyn --version)
EQUIV_VERSION = $(shell eqcheck --version)
LAYOUT_VERSION = $(shell laypnr --version)
SIM_VERSION = $(shell poppy --version)

LAYOUT_THREADS ?= 4
LAYOUT_RUN = laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
SIM_RUN = poppy sim

# synthesis
# The RTL is copied first, and the equivalence reference is read from the same copy, so that an edit during
# the run cannot part the netlist from its reference.
$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl $@
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(TECH_DIR)/tech.tcl $(SDC_FUNC) $(SYNTH_DIR) \
	  $(SYNTH_THREADS) $(DESIGN) $(TOP) "$(RESET_PORTS)" $(SYNTH_RTL) 2> $(SYNTH_DIR)/synth.log
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# equivalence: eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below
$(EQUIV_DIR)/verdict.txt: $(EQUIV_DIR)/inputs.sha256
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(shell cat $(TECH_DIR)/lib_slow.txt)) \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.found $(SYNTH_RTL) 2> $(EQUIV_DIR)/ref.log
	cp $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ cat tools/equiv.yaml; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(TECH_DIR)/lib_slow.txt | paste -sd,)]"; \
	  echo "threads: $(EQUIV_THREADS)"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep 'Verdict:' eqcheck.out; exit $$status
	grep 'Verdict:' $(EQUIV_DIR)/eqcheck.out > $@

# equivalence of the placed netlist, with scan, and the RTL: compared with scan_en at 0 and without the scan
# outputs, which the RTL ties low
PLACED := $(LAYOUT_DIR)/place
PLACE_EQUIV_DIR := $(LAYOUT_DIR)/equiv_place

$(PLACE_EQUIV_DIR)/inputs.sha256: $(PLACED)/$(DESIGN).odb FORCE
	$(call content_stamp,$(SYNTH_RTL) $(PLACED)/$(DESIGN).v tools/equiv.yaml tools/drop_scan_outputs.py $(TECH_DIR)/kit.sha256,$(SYNTH_VERSION) $(EQUIV_VERSION))

$(PLACE_EQUIV_DIR)/verdict.txt: $(PLACE_EQUIV_DIR)/inputs.sha256
	rm -rf $(PLACE_EQUIV_DIR)/in $@
	mkdir -p $(PLACE_EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(shell cat $(TECH_DIR)/lib_slow.txt)) --remove-port scan_out \
	  -o $(PLACE_EQUIV_DIR)/in/ref.v --findings $(PLACE_EQUIV_DIR)/in/ref.found $(SYNTH_RTL) 2> $(PLACE_EQUIV_DIR)/ref.log
	python3 tools/drop_scan_outputs.py $(PLACED)/$(DESIGN).v $(PLACE_EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(PLACE_EQUIV_DIR)/in/stages
	{ cat tools/equiv.yaml; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(TECH_DIR)/lib_slow.txt | paste -sd,)]"; \
	  echo "threads: $(EQUIV_THREADS)"; } > $(PLACE_EQUIV_DIR)/job.yaml
	cd $$(realpath $(PLACE_EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep 'Verdict:' eqcheck.out; exit $$status
	grep 'Verdict:' $(PLACE_EQUIV_DIR)/eqcheck.out > $@
