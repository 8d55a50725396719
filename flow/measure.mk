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

# Spares that a metal-only change uses, as its list of changes gives them (rows "spare NAME MASTER")
# The figures and checks take the listed spares as design cells. Empty for a layout without a change.
SPARE_USED ?=

.PHONY: measure own-checks own-checks-selftest

measure: $(MEASURE_FIGURES)

# Clock tree, slew and area figures of one mode at both corners
$(MEASURE_DIR)/%.tsv: flow/measure.tcl flow/setup.tcl $(RESULTS)/final.odb constraints/sct_%.sdc $(SPARE_USED)
	@mkdir -p $(MEASURE_DIR)
	INPUT_DB=$(RESULTS)/final.odb MODE=$* SDC=constraints/sct_$*.sdc $(if $(SPARE_USED),SPARE_USED="$(SPARE_USED)" )$(PNR) flow/measure.tcl 2>&1 \
	  | tee $(MEASURE_DIR)/$*.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

# Judge the figures against the bars
own-checks: $(MEASURE_FIGURES)
	$(OWN_CHECKS) $(MEASURE_DIR) $(foreach mode,$(MEASURE_MODES),--mode $(mode)=constraints/sct_$(mode).sdc) \
	  --pending signoff/pending$(foreach list,$(SPARE_USED), --used $(list))

# Show that the checks pass on good figures, fail on an SLVT share of 40%, on a spare pin on a clock
# tree and on absent figures, and leave the SLVT share open where the pending list names it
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

# Cases with a list of used spares: figures measured with the list pass, figures and a list that
# do not match fail, and a spare pin that the list leaves out on a clock tree fails the clock checks.
# The list absent.tsv does not exist.
OWN_CHECKS_USED_TESTS := tests/spares/figures
OWN_CHECKS_KEYS := utilization slvt_share clock_skew macro_clock_offset clock_insertion clock_slew

define own_checks_used_expect
	@echo "own-checks-selftest: $(1) with $(or $(2),no list) must exit $(3) with $(4) $(5)"
	@status=0; output=$$($(OWN_CHECKS) $(1) $(OWN_CHECKS_TEST_MODES) --pending $(OWN_CHECKS_TESTS)/pending \
	  $(if $(2),--used $(2)) 2>&1) || status=$$?; \
	  echo "$$output"; \
	  found=$$(grep -E "^own: [a-z_]+ $(4)" <<< "$$output" | cut -d" " -f2 | tr "\n" " " || true); \
	  if [ $$status -ne $(3) ] || [ "$$found" != "$(5) " ]; then \
	    echo "own-checks-selftest: $(1) with $(or $(2),no list) gave exit $$status with $(4) $$found"; \
	    exit 1; \
	  fi
endef

own-checks-selftest:
	@echo "own-checks-selftest: good figures must pass"
	$(OWN_CHECKS) $(OWN_CHECKS_TESTS)/good $(OWN_CHECKS_TEST_MODES) --pending $(OWN_CHECKS_TESTS)/pending
	$(call own_checks_expect,slvt,pending,1,FAIL,slvt_share)
	$(call own_checks_expect,slvt,pending_slvt,0,OPEN,slvt_share)
	$(call own_checks_expect,spare_clock,pending,1,FAIL,clock_skew macro_clock_offset clock_insertion clock_slew)
	$(call own_checks_expect,absent,pending,1,FAIL,figures utilization slvt_share clock_skew macro_clock_offset clock_insertion clock_slew)
	$(call own_checks_used_expect,$(OWN_CHECKS_USED_TESTS)/used,$(OWN_CHECKS_USED_TESTS)/used.tsv,0,PASS,$(OWN_CHECKS_KEYS) used_spares)
	$(call own_checks_used_expect,$(OWN_CHECKS_USED_TESTS)/used,,1,FAIL,used_spares)
	$(call own_checks_used_expect,$(OWN_CHECKS_TESTS)/good,$(OWN_CHECKS_USED_TESTS)/used.tsv,1,FAIL,used_spares)
	$(call own_checks_used_expect,$(OWN_CHECKS_USED_TESTS)/used_clock,$(OWN_CHECKS_USED_TESTS)/used.tsv,1,FAIL,clock_skew macro_clock_offset clock_insertion clock_slew)
	$(call own_checks_used_expect,$(OWN_CHECKS_USED_TESTS)/used,$(OWN_CHECKS_USED_TESTS)/absent.tsv,1,FAIL,figures used_spares)
	@echo "own-checks-selftest: PASS"

# Flow against sign-off timing on the final layout
# SIGNOFF_RUN names the folder of a sign-off run on this same layout. PARASITICS is the ECO stage's
# extraction of the final layout by default, extract for the router's own, or another SPEF file.
SIGNOFF_RUN ?= build/signoff/sct
PARASITICS ?= $(RESULTS)/final.spef
CORRELATE_DIR = $(RESULTS)/correlate

.PHONY: correlate
correlate: $(RESULTS)/final.odb flow/correlate.tcl scripts/correlate.py
	@test -f $(SIGNOFF_RUN)/parasitics/SS.spef || { echo "correlate: $(SIGNOFF_RUN) holds no sign-off parasitics"; exit 1; }
	INPUT_DB=$(RESULTS)/final.odb LABEL=final PARASITICS=$(PARASITICS) SIGNOFF_SPEF=$(SIGNOFF_RUN)/parasitics/SS.spef \
	  SDC=constraints/sct_func.sdc $(PNR) flow/correlate.tcl 2>&1 | tee $(CORRELATE_DIR).log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/correlate.py $(CORRELATE_DIR)/final.tsv $(SIGNOFF_RUN) | tee $(CORRELATE_DIR)/table.rst

# Setup endpoints below SLACK_MAX_PS at the slow corner, classed by register and path type
# PATHS_LAYOUT and PARASITICS name the layout and its SPEF, such as sign-off's of the same layout.
PATHS_LAYOUT ?= $(RESULTS)/final.odb
SLACK_MAX_PS ?= 10
PATHS_DIR = $(RESULTS)/paths

.PHONY: path-classes port-paths
path-classes: flow/paths.tcl scripts/path_classes.py
	@test -f $(PATHS_LAYOUT) || { echo "path-classes: $(PATHS_LAYOUT) does not exist"; exit 1; }
	@test -f $(PARASITICS) || { echo "path-classes: PARASITICS must name a SPEF file"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	INPUT_DB=$(PATHS_LAYOUT) SDC=constraints/sct_func.sdc PATHS_OUT=$(PATHS_DIR)/endpoints.tsv \
	  $(PNR) flow/paths.tcl 2>&1 | tee $(PATHS_DIR)/endpoints.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/path_classes.py $(PATHS_DIR)/endpoints.tsv --top 60 | tee $(PATHS_DIR)/classes.txt

# Parts of the demapper input paths: reference arrival, port delay, path, capture arrival, library time
PORT_PATTERNS ?= dm0_* dm1_*
port-paths: flow/port_paths.tcl
	@test -f $(PATHS_LAYOUT) || { echo "port-paths: $(PATHS_LAYOUT) does not exist"; exit 1; }
	@test -f $(PARASITICS) || { echo "port-paths: PARASITICS must name a SPEF file"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	INPUT_DB=$(PATHS_LAYOUT) SDC=constraints/sct_func.sdc PORTS="$(PORT_PATTERNS)" PORT_PATHS_OUT=$(PATHS_DIR)/ports.tsv \
	  $(PNR) flow/port_paths.tcl 2>&1 | tee $(PATHS_DIR)/ports.log; test $${PIPESTATUS[0]} -eq 0

# Clock arrivals along the core_clk tree and where the register and port skew arise
# PARASITICS names a SPEF, or is estimate for the router's estimate; DETACH_FEEDS takes the memory
# feeds off the tree in the estimate.
.PHONY: skew-tree
skew-tree: flow/skew_tree.tcl scripts/skew_tree.py
	@test -f $(PATHS_LAYOUT) || { echo "skew-tree: $(PATHS_LAYOUT) does not exist"; exit 1; }
	INPUT_DB=$(PATHS_LAYOUT) SDC=constraints/sct_func.sdc $(PNR) flow/skew_tree.tcl 2>&1 \
	  | tee $(RESULTS)/skew_tree.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/skew_tree.py $(RESULTS)/skew_tree/tree.tsv | tee $(RESULTS)/skew_tree/analysis.txt

# Memory tap estimates against the extracted final layout
# TAP_LAYOUT can name an earlier layout of the same run, such as its routed.odb, with TAP_SPEF=extract.
TAP_LAYOUT ?= $(RESULTS)/final.odb
TAP_SPEF ?= $(RESULTS)/final.spef

.PHONY: tap-compare
tap-compare: flow/tap_compare.tcl
	@test -f $(TAP_LAYOUT) || { echo "tap-compare: $(TAP_LAYOUT) does not exist"; exit 1; }
	@test -f $(RESULTS)/tap_search.tsv || { echo "tap-compare: $(RESULTS)/tap_search.tsv does not exist"; exit 1; }
	INPUT_DB=$(TAP_LAYOUT) TAP_SPEF=$(TAP_SPEF) SDC=constraints/sct_func.sdc $(PNR) flow/tap_compare.tcl 2>&1 \
	  | tee $(RESULTS)/tap_compare.log; test $${PIPESTATUS[0]} -eq 0

# Memory read path slack of each macro at the slow corner
# PATHS_LAYOUT and PARASITICS name the layout and its SPEF; CORE_PERIOD_PS gives the grade.
.PHONY: read-paths
read-paths: flow/read_paths.tcl
	@test -f $(PATHS_LAYOUT) || { echo "read-paths: $(PATHS_LAYOUT) does not exist"; exit 1; }
	@test -f $(PARASITICS) || { echo "read-paths: PARASITICS must name a SPEF file"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	INPUT_DB=$(PATHS_LAYOUT) SDC=constraints/sct_func.sdc READ_PATHS_OUT=$(PATHS_DIR)/read_$(CORE_PERIOD_PS).tsv \
	  $(PNR) flow/read_paths.tcl 2>&1 | tee $(PATHS_DIR)/read_$(CORE_PERIOD_PS).log; test $${PIPESTATUS[0]} -eq 0
