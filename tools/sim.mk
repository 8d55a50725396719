# Simulator for the four-state check

PYTHON ?= python3
FOURSTATE_SIMULATOR = $(SIMULATOR) --top sct_fourstate_tb --seed 1 --timescale 1ns/1ps -nospecify
FOURSTATE_WORK ?= build/fourstate

.PHONY: fourstate
fourstate:
	$(PYTHON) tests/fourstate/run.py --simulator "$(FOURSTATE_SIMULATOR)" --work $(FOURSTATE_WORK)
