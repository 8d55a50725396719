# Simulation targets

PYTHON ?= python3
FOURSTATE_SIMULATOR = $(SIMULATOR) --top sct_fourstate_tb --seed 1 --timescale 1ns/1ps -nospecify
FOURSTATE_WORK ?= build/fourstate

.PHONY: fourstate
fourstate:
	$(PYTHON) tests/fourstate/run.py --simulator "$(FOURSTATE_SIMULATOR)" --work $(FOURSTATE_WORK)

# Gate-level runs on the routed netlist, with the kit's cell models
GATE_NETLIST ?= build/sct/final.v
SCAN_CHAINS ?= build/sct/scan_chains.txt
SCAN_SIMULATOR = $(SIMULATOR) --top scan_shift_tb --timescale 1ns/1ps -nospecify
SCAN_WORK ?= build/scan_shift
SCAN_ARGUMENTS = --simulator "$(SCAN_SIMULATOR)" --netlist $(GATE_NETLIST) --chains $(SCAN_CHAINS)

# The self-tests pass only when the check fails on a broken copy of the netlist.
# The scan copies tie an SI pin low in a core_clk chain and bypass a flop of the cfg_clk chain.
# The four-state copy keeps the reset copy of decision stream 0 from ever asserting.
UNRESET_FLOP ?= u_core_reset.rst[14]

.PHONY: scan-shift scan-shift-selftest fourstate-final fourstate-final-selftest
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)

scan-shift-selftest:
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)/selftest --cut-chain 7 --cut-kind tie
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)/selftest --cut-chain 15 --cut-kind bypass

fourstate-final:
	$(PYTHON) tests/fourstate/run.py --simulator "$(FOURSTATE_SIMULATOR)" --work $(FOURSTATE_WORK)/final --netlist $(GATE_NETLIST)

fourstate-final-selftest:
	$(PYTHON) tests/fourstate/run.py --simulator "$(FOURSTATE_SIMULATOR)" --work $(FOURSTATE_WORK)/unreset --netlist $(GATE_NETLIST) --unreset '$(UNRESET_FLOP)'

# Every testbench run in the simulator, from zeros and from random two-state starts
SIM_WORK ?= build/sim

.PHONY: sim sim-random
sim:
	$(PYTHON) tests/sim/run_benches.py --simulator "$(SIMULATOR) --timescale 1ns/1ps" --top-option "--top {top}" --seeds 1 --work $(SIM_WORK)

sim-random:
	$(PYTHON) tests/sim/run_benches.py --simulator "$(SIMULATOR) --timescale 1ns/1ps" --top-option "--top {top}" --seed-option "--seed {seed} --two-state=random:{seed} --two-state-module sct" --seeds 1,2,3 --work $(SIM_WORK)/random
