# Simulator for the four-state check

PYTHON ?= python3
FOURSTATE_SIMULATOR = $(SIMULATOR) --top sct_fourstate_tb --seed 1 --timescale 1ns/1ps -nospecify
FOURSTATE_WORK ?= build/fourstate

.PHONY: fourstate
fourstate:
	$(PYTHON) tests/fourstate/run.py --simulator "$(FOURSTATE_SIMULATOR)" --work $(FOURSTATE_WORK)

# Every testbench run in the simulator, from zeros and from random two-state starts
SIM_WORK ?= build/sim

.PHONY: sim sim-random
sim:
	$(PYTHON) tests/sim/run_benches.py --simulator "$(SIMULATOR) --timescale 1ns/1ps" --top-option "--top {top}" --seeds 1 --work $(SIM_WORK)

sim-random:
	$(PYTHON) tests/sim/run_benches.py --simulator "$(SIMULATOR) --timescale 1ns/1ps" --top-option "--top {top}" --seed-option "--seed {seed} --two-state=random:{seed} --two-state-module sct" --seeds 1,2,3 --work $(SIM_WORK)/random
