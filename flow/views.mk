# Hand-off views

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

SHELL := /bin/bash
.DELETE_ON_ERROR:

RESULTS ?= build/sct
RUN ?= route-4
SIGNOFF_TIMING ?=
HANDOFF_SPEF ?= $(RESULTS)/final.spef
STA ?= sta
VIEWS_DIR = $(RESULTS)/views
VIEWS_LOGS = $(VIEWS_DIR)/log
VIEWS_THREADS := 4
VIEWS_SDC := constraints/sct_views.sdc
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_INPUTS = flow/views.tcl flow/views.mk $(VIEWS_SDC) constraints/sct_func.sdc $(RESULTS)/final.odb

# View, file and source of each hand-off view
VIEWS_TABLE = \
	gds:sct.gds:$(RESULTS)/final.gds \
	lef:sct.lef:$(RESULTS)/final.odb \
	liberty_ss:sct_slow.lib:$(RESULTS)/final.odb+$(RESULTS)/final.spef+$(VIEWS_SDC) \
	liberty_ff:sct_fast.lib:$(RESULTS)/final.odb+$(RESULTS)/final.spef+$(VIEWS_SDC) \
	netlist:sct.v:$(RESULTS)/final.v \
	spef:sct.spef:$(RESULTS)/final.spef \
	sdc_func:sct_func.sdc:constraints/sct_func.sdc+$(HANDOFF_SPEF) \
	sdc_shift:sct_shift.sdc:constraints/sct_shift.sdc+$(HANDOFF_SPEF) \
	arcs:arcs.txt:$(if $(SIGNOFF_TIMING),$(SIGNOFF_TIMING),$(HANDOFF_SPEF))
VIEWS_FILES = $(foreach row,$(VIEWS_TABLE),$(VIEWS_DIR)/$(word 2,$(subst :, ,$(row))))

.PHONY: views check_views views_settings

views: $(VIEWS_DIR)/MANIFEST

# Settings that the views record
# Each file changes only with its value, so that a new run name, sign-off folder or parasitics file remakes what names it.
$(VIEWS_LOGS)/run.txt $(VIEWS_LOGS)/signoff.txt $(VIEWS_LOGS)/spef.txt &: views_settings
	@mkdir -p $(VIEWS_LOGS)
	@echo '$(RUN)' | cmp -s - $(VIEWS_LOGS)/run.txt || echo '$(RUN)' > $(VIEWS_LOGS)/run.txt
	@echo '$(SIGNOFF_TIMING)' | cmp -s - $(VIEWS_LOGS)/signoff.txt || echo '$(SIGNOFF_TIMING)' > $(VIEWS_LOGS)/signoff.txt
	@echo '$(HANDOFF_SPEF)' | cmp -s - $(VIEWS_LOGS)/spef.txt || echo '$(HANDOFF_SPEF)' > $(VIEWS_LOGS)/spef.txt

# Reference registers, their clock arrival and the port slack at each corner, in sta on the final netlist
# The parasitics are the final routes' own extraction unless HANDOFF_SPEF names another, such as sign-off's.
$(VIEWS_LOGS)/measured_%.tsv: flow/handoff_measure.tcl constraints/sct_func.sdc $(RESULTS)/final.odb $(VIEWS_LOGS)/spef.txt
	@mkdir -p $(VIEWS_LOGS)
	RESULTS=$(RESULTS) CORNER=$* SPEF=$(HANDOFF_SPEF) OUT=$@ THREADS=$(VIEWS_THREADS) \
	  $(STA) -no_init -no_splash -exit flow/handoff_measure.tcl > $(VIEWS_LOGS)/measured_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/measured_$*.log; exit 1; }
	@grep "^handoff_measure:" $(VIEWS_LOGS)/measured_$*.log
	test -s $@ && test -s $(VIEWS_LOGS)/measured_$*.sdc

# Hand-off constraints with every port delay as a number, counted from the reference registers
$(VIEWS_DIR)/sct_func.sdc $(VIEWS_DIR)/sct_shift.sdc: $(VIEWS_DIR)/%: constraints/% scripts/handoff_sdc.py \
		$(VIEWS_LOGS)/measured_SS.tsv $(VIEWS_LOGS)/measured_FF.tsv $(VIEWS_LOGS)/run.txt
	python3 scripts/handoff_sdc.py --sdc $< --arrival $(VIEWS_LOGS)/measured_SS.tsv --arrival $(VIEWS_LOGS)/measured_FF.tsv \
	  --layout $(RESULTS)/final.odb --netlist $(RESULTS)/final.v --run $(RUN) --out $@

# Slow timing view and the router's abstract
$(VIEWS_DIR)/sct_slow.lib $(VIEWS_LOGS)/sct_router.lef &: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	RESULTS=$(RESULTS) CORNER=slow SDC=$(VIEWS_SDC) THREADS=$(VIEWS_THREADS) ABSTRACT=$(VIEWS_LOGS)/sct_router.lef \
	  $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/slow.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(VIEWS_DIR)/sct_slow.lib && test -s $(VIEWS_LOGS)/sct_router.lef

# Fast timing view
# It takes a session of its own, because a fast view written with both corners loaded keeps the slow minimum period.
$(VIEWS_DIR)/sct_fast.lib: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	RESULTS=$(RESULTS) CORNER=fast SDC=$(VIEWS_SDC) THREADS=$(VIEWS_THREADS) \
	  $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/fast.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@

# Abstract with the pins cut out of the obstructions
$(VIEWS_DIR)/sct.lef: $(VIEWS_LOGS)/sct_router.lef scripts/handoff_lef.py
	python3 scripts/handoff_lef.py --lef $< --tech $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef --out $@

# Copies of the layout, netlist and parasitics
$(VIEWS_DIR)/sct.gds: $(RESULTS)/final.gds
$(VIEWS_DIR)/sct.v: $(RESULTS)/final.odb
$(VIEWS_DIR)/sct.spef: $(RESULTS)/final.odb
$(VIEWS_DIR)/sct.gds $(VIEWS_DIR)/sct.v $(VIEWS_DIR)/sct.spef: $(VIEWS_DIR)/sct.%: $(RESULTS)/final.%
	@mkdir -p $(VIEWS_DIR)
	cp $(RESULTS)/final.$* $@

# Interface arcs of the timing views against sign-off, or against sta where no sign-off folder is given
$(VIEWS_DIR)/arcs.txt: scripts/handoff_arcs.py scripts/check_views.py $(VIEWS_DIR)/sct_slow.lib $(VIEWS_DIR)/sct_fast.lib \
		$(VIEWS_DIR)/sct_func.sdc $(VIEWS_LOGS)/measured_SS.tsv $(VIEWS_LOGS)/measured_FF.tsv $(VIEWS_LOGS)/signoff.txt
	python3 scripts/handoff_arcs.py --views $(VIEWS_DIR) --measured $(VIEWS_LOGS)/measured_SS.tsv \
	  --measured $(VIEWS_LOGS)/measured_FF.tsv $(if $(SIGNOFF_TIMING),--signoff $(SIGNOFF_TIMING)) \
	  --rtl rtl/sct.sv --package rtl/sct_pkg.sv --platform $(VIEWS_PLATFORM) --logs $(VIEWS_LOGS) --out $@

# List every view with its checksum and run
$(VIEWS_DIR)/MANIFEST: $(VIEWS_FILES) scripts/handoff_manifest.py $(VIEWS_LOGS)/run.txt
	python3 scripts/handoff_manifest.py --views $(VIEWS_DIR) --run $(RUN) --layout $(RESULTS)/final.odb \
	  --netlist $(RESULTS)/final.v $(foreach row,$(VIEWS_TABLE),--entry $(row)) --out $@
	@echo "views: $(words $(VIEWS_FILES)) files of run $(RUN) in $(VIEWS_DIR)"

# Check the views, then show that the check fails on each broken copy
CHECK_VIEWS = python3 scripts/check_views.py --views $(VIEWS_DIR) --rtl rtl/sct.sv --package rtl/sct_pkg.sv \
	--def $(RESULTS)/final.def --platform $(VIEWS_PLATFORM) --run $(RUN) --layout-netlist $(RESULTS)/final.v

define check_views_expect
	@echo "check_views: $(1) must fail"
	@status=0; output=$$($(CHECK_VIEWS) $(2) 2>&1) || status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne 1 ] || ! grep -q "^check_views: FAIL $(3)" <<< "$$output"; then \
	    echo "check_views: $(1) gave exit $$status without FAIL $(3)"; \
	    exit 1; \
	  fi
endef

BAD_LEF = python3 tests/views/bad_lef.py $(VIEWS_DIR)/sct.lef
BAD_ARCS = python3 tests/views/bad_arcs.py $(VIEWS_DIR)/arcs.txt --port dm1_credit --corner SS

check_views: $(VIEWS_DIR)/MANIFEST
	$(CHECK_VIEWS)
	$(call check_views_expect,a LEF without dm1_credit,--lef <($(BAD_LEF) --drop dm1_credit),lef_pins)
	$(call check_views_expect,a LEF with dm1_credit under an obstruction,--lef <($(BAD_LEF) --bury dm1_credit),lef_access)
	$(call check_views_expect,a LEF without VDD,--lef <($(BAD_LEF) --drop VDD),lef_supply)
	$(call check_views_expect,the project constraints with the budget procedures,--func-sdc constraints/sct_func.sdc,handoff_sdc)
	$(call check_views_expect,swapped corners,--slow $(VIEWS_DIR)/sct_fast.lib --fast $(VIEWS_DIR)/sct_slow.lib,corners)
	$(call check_views_expect,dm1_credit counted from the mean arrival,--arcs <($(BAD_ARCS) --shift=-26.6),arcs)
	$(call check_views_expect,a Residual that is not the slack difference,--arcs <($(BAD_ARCS) --shift=-5 --keep-residual),arcs)
	@echo "check_views: PASS"
