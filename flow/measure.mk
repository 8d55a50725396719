# Own layout measurements and checks

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

SHELL := /bin/bash

RESULTS ?= build/sct
MEASURE_DIR = $(RESULTS)/measure
MEASURE_MODES := func shift
MEASURE_FIGURES = $(foreach mode,$(MEASURE_MODES),$(MEASURE_DIR)/$(mode).tsv)
OWN_CHECKS := python3 scripts/own_checks.py
OWN_CHECKS_TESTS := tests/own_checks

.PHONY: measure own-checks own-checks-selftest

measure: $(MEASURE_FIGURES)

# Clock tree, slew and area figures of one mode at both corners
$(MEASURE_DIR)/%.tsv: flow/measure.tcl flow/setup.tcl $(RESULTS)/final.odb constraints/sct_%.sdc
	@mkdir -p $(MEASURE_DIR)
	INPUT_DB=$(RESULTS)/final.odb MODE=$* SDC=constraints/sct_$*.sdc $(PNR) flow/measure.tcl 2>&1 \
	  | tee $(MEASURE_DIR)/$*.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

# Judge the figures against the bars
own-checks: $(MEASURE_FIGURES)
	$(OWN_CHECKS) $(MEASURE_DIR) $(foreach mode,$(MEASURE_MODES),--mode $(mode)=constraints/sct_$(mode).sdc) \
	  --pending signoff/pending

# Show that the checks pass on good figures, fail on an SLVT share of 40% and on absent figures, and
# leave the SLVT share open where the pending list names it
# The folder absent does not exist, and every check must fail on it.
OWN_CHECKS_TEST_MODES := --mode func=$(OWN_CHECKS_TESTS)/clock_path.sdc --mode shift=$(OWN_CHECKS_TESTS)/clock_path.sdc

define own_checks_expect
	@echo "own-checks-selftest: $(1) with $(2) must exit $(3) with $(4) $(5)"
	@status=0; output=$$($(OWN_CHECKS) $(OWN_CHECKS_TESTS)/$(1) $(OWN_CHECKS_TEST_MODES) \
	  --pending $(OWN_CHECKS_TESTS)/$(2) 2>&1) || status=$$?; \
	  echo "$$output"; \
	  found=$$(grep -E "^own: [a-z_]+ $(4)" <<< "$$output" | cut -d" " -f2 | tr "\n" " " || true); \
	  if [ $$status -ne $(3) ] || [ "$$found" != "$(5) " ]; then \
	    echo "own-checks-selftest: $(1) with $(2) gave exit $$status with $(4) $$found"; \
	    exit 1; \
	  fi
endef

own-checks-selftest:
	@echo "own-checks-selftest: good figures must pass"
	$(OWN_CHECKS) $(OWN_CHECKS_TESTS)/good $(OWN_CHECKS_TEST_MODES) --pending $(OWN_CHECKS_TESTS)/pending
	$(call own_checks_expect,slvt,pending,1,FAIL,slvt_share)
	$(call own_checks_expect,slvt,pending_slvt,0,OPEN,slvt_share)
	$(call own_checks_expect,absent,pending,1,FAIL,figures utilization slvt_share clock_skew macro_clock_offset clock_insertion clock_slew)
	@echo "own-checks-selftest: PASS"

# Flow against sign-off timing on the final layout
# SIGNOFF_RUN names the folder of a sign-off run on this same layout. PARASITICS is extract for the
# ECO stage's own extraction, or a SPEF file, such as sign-off's, to compare the timers alone.
SIGNOFF_RUN ?= build/signoff/sct
PARASITICS ?= extract
CORRELATE_DIR = $(RESULTS)/correlate

.PHONY: correlate
correlate: $(RESULTS)/final.odb flow/correlate.tcl scripts/correlate.py
	@test -f $(SIGNOFF_RUN)/parasitics/SS.spef || { echo "correlate: $(SIGNOFF_RUN) holds no sign-off parasitics"; exit 1; }
	INPUT_DB=$(RESULTS)/final.odb LABEL=final PARASITICS=$(PARASITICS) SIGNOFF_SPEF=$(SIGNOFF_RUN)/parasitics/SS.spef \
	  SDC=constraints/sct_func.sdc $(PNR) flow/correlate.tcl 2>&1 | tee $(CORRELATE_DIR).log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/correlate.py $(CORRELATE_DIR)/final.tsv $(SIGNOFF_RUN) | tee $(CORRELATE_DIR)/table.rst

# Memory tap estimates against the extracted final layout
# TAP_LAYOUT can name an earlier layout of the same run, such as its routed.odb.
TAP_LAYOUT ?= $(RESULTS)/final.odb

.PHONY: tap-compare
tap-compare: flow/tap_compare.tcl
	@test -f $(TAP_LAYOUT) || { echo "tap-compare: $(TAP_LAYOUT) does not exist"; exit 1; }
	@test -f $(RESULTS)/tap_search.tsv || { echo "tap-compare: $(RESULTS)/tap_search.tsv does not exist"; exit 1; }
	INPUT_DB=$(TAP_LAYOUT) SDC=constraints/sct_func.sdc $(PNR) flow/tap_compare.tcl 2>&1 \
	  | tee $(RESULTS)/tap_compare.log; test $${PIPESTATUS[0]} -eq 0
