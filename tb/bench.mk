# testbench runs of design.json, in Verilator and in the simulator
.PHONY: bench bench-sim

bench:
	tb/run.sh verilator

bench-sim:
	SIM_RUN="$(SIM_RUN)" tb/run.sh sim
