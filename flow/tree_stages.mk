# Stages of the clock tree

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

SHELL := /bin/bash

RESULTS ?= build/sct
TREE_LAYOUT ?= $(RESULTS)/final.odb
TREE_SPEF ?= $(RESULTS)/final.spef
TREE_SPEF_FAST ?=
TREE_DIR ?= $(RESULTS)/tree_stages

# Count the core_clk tree level by level on a layout and its parasitics
# TREE_SPEF names a SPEF, or is extract for the router's own extraction of a routed layout, or estimate
# for its estimate on an unrouted one. TREE_SPEF_FAST names the fast corner's SPEF where the extraction
# wrote one per corner.
.PHONY: tree-stages
tree-stages: flow/tree_stages.tcl scripts/tree_stages.py
	@test -f $(TREE_LAYOUT) || { echo "tree-stages: $(TREE_LAYOUT) does not exist"; exit 1; }
	@test "$(TREE_SPEF)" = estimate || test "$(TREE_SPEF)" = extract || test -f $(TREE_SPEF) || { echo "tree-stages: $(TREE_SPEF) does not exist"; exit 1; }
	@mkdir -p $(TREE_DIR)
	INPUT_DB=$(TREE_LAYOUT) TREE_SPEF=$(TREE_SPEF) TREE_SPEF_FAST=$(TREE_SPEF_FAST) TREE_TABLE=$(TREE_DIR)/stages.tsv \
	  SDC=constraints/sct_func.sdc $(PNR) flow/tree_stages.tcl 2>&1 | tee $(TREE_DIR)/stages.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/tree_stages.py $(TREE_DIR)/stages.tsv | tee $(TREE_DIR)/stages.txt; test $${PIPESTATUS[0]} -eq 0
