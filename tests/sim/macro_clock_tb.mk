# Replay buffer macro clock testbench

PYTHON ?= python3
MACRO_CLOCK_BENCH_WORK ?= build/macro_clock_bench

# The self-test passes only when every run passes on a copy of the RTL without a fault and
# fails, naming the macro, with each macro fault that the copy can switch on.
.PHONY: macro-clock-bench-selftest
macro-clock-bench-selftest:
	$(PYTHON) tests/sim/macro_clock_tb_selftest.py --work $(MACRO_CLOCK_BENCH_WORK)
