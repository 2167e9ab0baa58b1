# bench of the patched copy, with the run options of its design description
R128_BENCH := $(R128_DIR)/bench
R128_REPLAY_RUN = $(shell python3 -c 'import json; print(next(run for run in json.load(open("$(R128_SRC)/design.json"))["bench"]["plusargs"] if run.startswith("+test=replay128")))')
R128_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(R128_SRC)/design.json"))["clocks"][0]["period_ns"])')

.PHONY: r128-bench r128-bench-sim r128-window-bad

r128-bench: r128-src
	cd $(R128_SRC) && BENCH_OUT=$(CURDIR)/$(R128_BENCH) tb/run.sh verilator

r128-bench-sim: r128-src
	cd $(R128_SRC) && SIM_RUN="$(SIM_RUN)" BENCH_OUT=$(CURDIR)/$(R128_BENCH) tb/run.sh sim

# the round trip beyond the window's limit, judged by the checks of the 116 ns case, must fail all three
r128-window-bad: r128-bench
	cd $(R128_SRC) && $(CURDIR)/$(R128_BENCH)/verilator/obj/hlt_tb $(R128_REPLAY_RUN) +no_wait_at_binding \
	  +period_ns=$(R128_PERIOD) > $(CURDIR)/$(R128_BENCH)/window-bad.log 2>&1 || true
	grep -E "own count, window|not below the bound|waited for the window" $(R128_BENCH)/window-bad.log
	grep -q "flits outstanding in the block's own count, window" $(R128_BENCH)/window-bad.log
	grep -q 'not below the bound' $(R128_BENCH)/window-bad.log
	grep -q 'waited for the window' $(R128_BENCH)/window-bad.log
	grep -q '^BENCH FAIL' $(R128_BENCH)/window-bad.log
	! grep -q '^BENCH PASS' $(R128_BENCH)/window-bad.log
