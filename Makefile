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

.PHONY: all ci model lint bench lock synth early-synth early signoff

all: model lint bench synth place check_floorplan

ci:
	bash .ci/run

# Model checks
include model/Makefile.inc

# Lint
# Verilator reads the cells' simulation models, and Yosys takes their Liberty views as black boxes.
LINT_MODELS := tb/fakeram7_256x256.sv tb/ICGx1_ASAP7_75t_R.sv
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
	signoff run signoff/sct.toml --only lock,design,bench,mutants

synth: $(SYNTH_NETLIST)

early-synth: $(SYNTH_NETLIST)
	signoff run signoff/sct.toml --early $(SYNTH_NETLIST)

early: $(RESULTS)/placed.odb
	signoff run signoff/sct.toml --early $(RESULTS)/placed.def

signoff:
	signoff run signoff/sct.toml
