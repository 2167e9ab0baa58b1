# PHY port registers: their places in the south rows and their clock window, each with a planted fault that it
# must fail
.PHONY: port-register-places port-register-places-bad port-register-clocks port-register-clocks-bad

PLACED_DEF ?= $(CHECK_LAYOUT_DIR)/place/hlt.def
FINAL_SPEF ?= $(dir $(FINAL_DEF))hlt.spef
# The clock-tree stage's database is read from its DEF, because OpenROAD cannot read the router's database.
CTS_DEF ?= $(CHECK_LAYOUT_DIR)/cts/hlt.def
PORT_REGISTER_ROWS ?= 8
PORT_CLOCK_CORNERS := slow fast

# places on the placed and the final layout
port_register_places = python3 scripts/port_register_places.py $(1) --rows $(PORT_REGISTER_ROWS) \
  --lef $(call check_tech,TECH_LEF) $(call check_tech,CELL_LEFS) --liberty $(call check_tech,LIB_SLOW)

port-register-places:
	@status=0; \
	for layout in $(PLACED_DEF) $(FINAL_DEF); do \
	  $(call port_register_places,$$layout) || status=1; \
	done; \
	exit $$status

port-register-places-bad:
	@mkdir -p $(CHECK_DIR)/port_places_bad
	python3 tests/cases/port_register_place_faults.py $(PLACED_DEF) $(CHECK_DIR)/port_places_bad/hlt.def \
	  --along 'u_rx_link.port_flit[7]$$_DFF_P_' 10 --up 'u_rx_link.port_flit[300]$$_DFF_P_' 10
	$(call expect_failure,port_register_places_bad,$(call port_register_places,$(CHECK_DIR)/port_places_bad/hlt.def) --list 1026,\
	  'far along the edge: u_rx_link.port_flit\[7\]' 'outside the rows: u_rx_link.port_flit\[300\]')

# clock window at each corner, each in a session of its own, on the clock-tree layout with the estimate on a
# global route and on the final layout with the routed stage's parasitics
PORT_REGISTER_CLOCKS = SDC=$(SDC_FUNC) $(CHECK_OPENROAD) scripts/port_register_clocks.tcl

port-register-clocks:
	@mkdir -p $(CHECK_DIR)/port_clocks
	@status=0; \
	for corner in $(PORT_CLOCK_CORNERS); do \
	  LAYOUT_DEF=$(CTS_DEF) CORNER=$$corner $(PORT_REGISTER_CLOCKS) > $(CHECK_DIR)/port_clocks/cts_$$corner.log 2>&1 || status=1; \
	  grep -v '^\[' $(CHECK_DIR)/port_clocks/cts_$$corner.log; \
	  LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) CORNER=$$corner $(PORT_REGISTER_CLOCKS) \
	    > $(CHECK_DIR)/port_clocks/final_$$corner.log 2>&1 || status=1; \
	  grep -v '^\[' $(CHECK_DIR)/port_clocks/final_$$corner.log; \
	done; \
	exit $$status

port-register-clocks-bad:
	$(call expect_failure,port_register_clocks_bad,LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) CORNER=slow \
	  FAULTS=tests/cases/port_clock_faults.tcl $(PORT_REGISTER_CLOCKS),\
	  'outside the window: u_rx_link.port_flit\[7\]' 'more than 20.0 ps from the mean arrival at slow')
