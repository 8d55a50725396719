# Replay buffer macro clock testbench

PYTHON ?= python3
MACRO_CLOCK_BENCH_WORK ?= build/macro_clock_bench

# Design description and sign-off configuration of another RTL and bench, such as patched copies
# Left empty, the self-test reads design.json and signoff/sct.toml and its command stays as it was.
MACRO_CLOCK_BENCH_DESIGN ?=
MACRO_CLOCK_BENCH_CONFIG ?=
MACRO_CLOCK_BENCH_DESIGN_OPTION = $(if $(MACRO_CLOCK_BENCH_DESIGN), --design $(MACRO_CLOCK_BENCH_DESIGN))
MACRO_CLOCK_BENCH_CONFIG_OPTION = $(if $(MACRO_CLOCK_BENCH_CONFIG), --config $(MACRO_CLOCK_BENCH_CONFIG))

# The self-test passes only when every run passes on a copy of the RTL without a fault and
# fails, naming the macro, with each macro fault that the copy can switch on.
.PHONY: macro-clock-bench-selftest
macro-clock-bench-selftest:
	$(PYTHON) tests/sim/macro_clock_tb_selftest.py --work $(MACRO_CLOCK_BENCH_WORK)$(MACRO_CLOCK_BENCH_DESIGN_OPTION)$(MACRO_CLOCK_BENCH_CONFIG_OPTION)
