# Matapedia-SCT

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

ifndef FLOW_HOME
$(error FLOW_HOME must name the ORFS flow folder that holds the ASAP7 platform)
endif

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

include $(sort $(wildcard tools/*.mk))
include flow/flow.mk
include flow/measure.mk
include flow/views.mk
include tests/sim/random_starts.mk
include tests/power/macro_clock.mk
include tests/sim/macro_clock_tb.mk
include tests/rtl/output_depth.mk
include tests/spares/spares.mk
include flow/tree_stages.mk
include flow/metal_eco.mk
include tests/bench/bench.mk

.PHONY: all ci model lint bench lock synth early-synth early signoff check_power_sources routed_signoff

all: model lint bench synth place check_floorplan

ci:
	bash .ci/run

# Model checks
include model/Makefile.inc

# Lint
# Verilator reads the cells' simulation models, and Yosys takes their Liberty views as black boxes.
LINT_MODELS := tb/fakeram7_256x256.sv tb/ICGx1_ASAP7_75t_R.sv models/ICGx8DC_ASAP7_75t_R.sv
LINT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

lint:
	@echo "lint: $(words $(RTL_FILES)) RTL files in Verilator"
	verilator --lint-only -Wall --top-module sct $(RTL_FILES) $(LINT_MODELS)
	@echo "lint: $(words $(RTL_FILES)) RTL files in Yosys read_slang"
	yosys -q -p '$(foreach lib,$(LINT_LIBS),read_liberty -lib $(lib);) read_slang --top sct $(RTL_FILES); hierarchy -check -top sct'

# Testbench and sign-off
lock:
	signoff lock

bench:
	signoff run signoff/sct.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

synth: $(SYNTH_NETLIST)

early-synth: $(SYNTH_NETLIST)
	signoff run signoff/sct.toml --early $(SYNTH_NETLIST) --out build/signoff/early-synth

early: $(RESULTS)/placed.odb
	signoff run signoff/sct.toml --early $(RESULTS)/placed.def --out build/signoff/early

# Feed points of the supply pins, regenerated from the final DEF and held to the committed list
check_power_sources: $(RESULTS)/final.odb
	python3 scripts/power_sources.py --def $(RESULTS)/final.def --out $(RESULTS)/sct.power.toml
	diff -u signoff/sct.power.toml $(RESULTS)/sct.power.toml

# Slack and electrical limits on the final layout, at both grades
# The routing and ECO stages already stop on any router violation. The 1.50 GHz run also judges its
# lock and design description.
routed_signoff: $(RESULTS)/final.odb
	@mkdir -p build/signoff
	@status=0; \
	( signoff run signoff/sct.toml --only slack,electrical -j 4 --out build/signoff/routed \
	    > build/signoff/routed.log 2>&1; echo $$? > build/signoff/routed.rc ) & \
	( signoff run signoff/sct_1500.toml --only lock,design,slack,electrical -j 4 --out build/signoff/routed_1500 \
	    > build/signoff/routed_1500.log 2>&1; echo $$? > build/signoff/routed_1500.rc ) & \
	wait; \
	for name in routed routed_1500; do \
	  cat build/signoff/$$name.log; \
	  test "$$(cat build/signoff/$$name.rc 2>/dev/null)" = 0 || { echo "routed_signoff: $$name failed"; status=1; }; \
	done; \
	exit $$status

# Whole sign-off of the layout rebuilt to GDS at both grades, with the own checks beside the runs
# Every own check runs even where sign-off or another check fails, and any failure fails the target.
OWN_CHECKS_ALL := own-checks own-checks-selftest scan-shift scan-shift-selftest fourstate fourstate-final \
	fourstate-final-selftest equiv-final macro-clock macro-clock-selftest macro-clock-bench-selftest \
	output-depth-selftest spare-check spare-check-selftest floorplan-check-selftest

SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 7
SIGNOFF_CONFIGS := sct sct_1500

signoff: bench-src $(RESULTS)/final.gds $(RESULTS)/final.png check_power_sources
signoff: SIGNOFF_RUN_CONFIGS = $(SIGNOFF_CONFIGS)
signoff: SIGNOFF_RUN_CHECKS = $(OWN_CHECKS_ALL)

# Both grades are judged side by side, each in its own folder, with the own checks beside them, and their
# logs follow in turn. The own checks call make through a name other than MAKE, so that make -n prints
# this line instead of running it.
SIGNOFF_CHECKS_MAKE = $(MAKE) --no-print-directory

signoff:
	@mkdir -p build/signoff
	@rm -f $(foreach name,$(SIGNOFF_RUN_CONFIGS),build/signoff/$(name).rc) build/signoff/$@_checks.rc
	@for name in $(SIGNOFF_RUN_CONFIGS); do \
	  ( signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff/$$name.log 2>&1; \
	    echo $$? > build/signoff/$$name.rc ) & \
	done; \
	( status=0; \
	  for target in $(SIGNOFF_RUN_CHECKS); do \
	    echo "signoff: own check $$target"; \
	    $(SIGNOFF_CHECKS_MAKE) $$target || { echo "signoff: own check $$target FAILED"; status=1; }; \
	  done; \
	  echo $$status > build/signoff/$@_checks.rc ) > build/signoff/$@_checks.log 2>&1 & \
	wait; \
	for name in $(SIGNOFF_RUN_CONFIGS); do \
	  echo "signoff: signoff/$$name.toml"; \
	  cat build/signoff/$$name.log; \
	done; \
	cat build/signoff/$@_checks.log
	@status=0; \
	for name in $(SIGNOFF_RUN_CONFIGS); do \
	  test "$$(cat build/signoff/$$name.rc 2>/dev/null)" = 0 || { echo "signoff: signoff/$$name.toml FAILED"; status=1; }; \
	done; \
	test "$$(cat build/signoff/$@_checks.rc 2>/dev/null)" = 0 || { echo "signoff: own checks FAILED"; status=1; }; \
	exit $$status
