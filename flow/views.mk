# Hand-off views

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

SHELL := /bin/bash
.DELETE_ON_ERROR:

RESULTS ?= build/sct
RUN ?= route-4
HANDOFF_SPEF ?= $(RESULTS)/final.spef
STA ?= sta
VIEWS_DIR = $(RESULTS)/views
VIEWS_LOGS = $(VIEWS_DIR)/log
VIEWS_THREADS := 4
VIEWS_SDC := constraints/sct_views.sdc
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Speed grades and their core_clk periods in ps
# SIGNOFF_TIMING names the 1.40 GHz grade's sign-off timing folder and SIGNOFF_TIMING_1500 the 1.50 GHz one.
# A grade without a folder is compared with sta on the final layout instead.
VIEWS_GRADES := 1500 1400
VIEWS_PERIOD_1500 := 666
VIEWS_PERIOD_1400 := 714
SIGNOFF_TIMING ?=
SIGNOFF_TIMING_1500 ?=
VIEWS_SIGNOFF_1400 = $(SIGNOFF_TIMING)
VIEWS_SIGNOFF_1500 = $(SIGNOFF_TIMING_1500)

# Grade of the timing views and the shift constraints
# The layout closes at 1.50 GHz. The timing views and the clock arrivals do not depend on the period,
# which make views checks by writing the timing views again at every other grade.
VIEWS_LAYOUT_GRADE := 1500
VIEWS_OTHER_GRADES = $(filter-out $(VIEWS_LAYOUT_GRADE),$(VIEWS_GRADES))
VIEWS_INPUTS = flow/views.tcl flow/views.mk $(VIEWS_SDC) constraints/sct_func.sdc $(RESULTS)/final.odb

# View, file and source of each hand-off view
VIEWS_TABLE = \
	gds:sct.gds:$(RESULTS)/final.gds \
	lef:sct.lef:$(RESULTS)/final.odb \
	liberty_ss:sct_slow.lib:$(RESULTS)/final.odb+$(RESULTS)/final.spef+$(VIEWS_SDC) \
	liberty_ff:sct_fast.lib:$(RESULTS)/final.odb+$(RESULTS)/final.spef+$(VIEWS_SDC) \
	netlist:sct.v:$(RESULTS)/final.v \
	spef:sct.spef:$(RESULTS)/final.spef \
	$(foreach grade,$(VIEWS_GRADES), \
	  sdc_func_$(grade):sct_func_$(grade).sdc:constraints/sct_func.sdc+CORE_PERIOD_PS=$(VIEWS_PERIOD_$(grade))+$(HANDOFF_SPEF)) \
	sdc_shift:sct_shift.sdc:constraints/sct_shift.sdc+$(HANDOFF_SPEF) \
	$(foreach grade,$(VIEWS_GRADES), \
	  arcs_$(grade):arcs_$(grade).txt:$(if $(VIEWS_SIGNOFF_$(grade)),$(VIEWS_SIGNOFF_$(grade)),$(HANDOFF_SPEF)))
VIEWS_FILES = $(foreach row,$(VIEWS_TABLE),$(VIEWS_DIR)/$(word 2,$(subst :, ,$(row))))
VIEWS_MEASURED = $(foreach grade,$(VIEWS_GRADES),$(VIEWS_LOGS)/measured_$(grade)_SS.tsv $(VIEWS_LOGS)/measured_$(grade)_FF.tsv)
VIEWS_SETTINGS = $(VIEWS_LOGS)/run.txt $(VIEWS_LOGS)/spef.txt $(foreach grade,$(VIEWS_GRADES),$(VIEWS_LOGS)/signoff_$(grade).txt)

.PHONY: views check_views views_settings

views: $(VIEWS_DIR)/MANIFEST

# Settings that the views record
# Each file changes only with its value, so that a new run name, sign-off folder or parasitics file remakes what names it.
define views_setting
	@echo '$(2)' | cmp -s - $(VIEWS_LOGS)/$(1) || echo '$(2)' > $(VIEWS_LOGS)/$(1)
endef

$(VIEWS_SETTINGS) &: views_settings
	@mkdir -p $(VIEWS_LOGS)
	$(call views_setting,run.txt,$(RUN))
	$(call views_setting,spef.txt,$(HANDOFF_SPEF))
	$(call views_setting,signoff_1500.txt,$(VIEWS_SIGNOFF_1500))
	$(call views_setting,signoff_1400.txt,$(VIEWS_SIGNOFF_1400))

# Reference registers, their clock arrival and the port slack at each grade and corner, in sta on the final netlist
# The parasitics are the final routes' own extraction unless HANDOFF_SPEF names another, such as sign-off's.
$(VIEWS_LOGS)/measured_%.tsv: flow/handoff_measure.tcl constraints/sct_func.sdc $(RESULTS)/final.odb $(VIEWS_LOGS)/spef.txt
	@mkdir -p $(VIEWS_LOGS)
	RESULTS=$(RESULTS) CORNER=$(lastword $(subst _, ,$*)) CORE_PERIOD_PS=$(VIEWS_PERIOD_$(firstword $(subst _, ,$*))) \
	  SPEF=$(HANDOFF_SPEF) OUT=$@ THREADS=$(VIEWS_THREADS) \
	  $(STA) -no_init -no_splash -exit flow/handoff_measure.tcl > $(VIEWS_LOGS)/measured_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/measured_$*.log; exit 1; }
	@grep "^handoff_measure:" $(VIEWS_LOGS)/measured_$*.log
	test -s $@ && test -s $(VIEWS_LOGS)/measured_$*.sdc

# Function-mode constraints of each grade with every port delay as a number, counted from the reference registers
$(VIEWS_DIR)/sct_func_%.sdc: constraints/sct_func.sdc scripts/handoff_sdc.py \
		$(VIEWS_LOGS)/measured_%_SS.tsv $(VIEWS_LOGS)/measured_%_FF.tsv $(VIEWS_LOGS)/run.txt
	python3 scripts/handoff_sdc.py --sdc $< --grade $* --period $(VIEWS_PERIOD_$*) \
	  --arrival $(VIEWS_LOGS)/measured_$*_SS.tsv --arrival $(VIEWS_LOGS)/measured_$*_FF.tsv \
	  --layout $(RESULTS)/final.odb --netlist $(RESULTS)/final.v --run $(RUN) --out $@

# Shift-mode constraints, with the arrivals of the layout's grade
$(VIEWS_DIR)/sct_shift.sdc: constraints/sct_shift.sdc scripts/handoff_sdc.py \
		$(VIEWS_LOGS)/measured_$(VIEWS_LAYOUT_GRADE)_SS.tsv $(VIEWS_LOGS)/measured_$(VIEWS_LAYOUT_GRADE)_FF.tsv \
		$(VIEWS_LOGS)/run.txt
	python3 scripts/handoff_sdc.py --sdc $< \
	  --arrival $(VIEWS_LOGS)/measured_$(VIEWS_LAYOUT_GRADE)_SS.tsv --arrival $(VIEWS_LOGS)/measured_$(VIEWS_LAYOUT_GRADE)_FF.tsv \
	  --layout $(RESULTS)/final.odb --netlist $(RESULTS)/final.v --run $(RUN) --out $@

# Slow timing view and the router's abstract
$(VIEWS_DIR)/sct_slow.lib $(VIEWS_LOGS)/sct_router.lef &: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	RESULTS=$(RESULTS) CORNER=slow SDC=$(VIEWS_SDC) CORE_PERIOD_PS=$(VIEWS_PERIOD_$(VIEWS_LAYOUT_GRADE)) \
	  THREADS=$(VIEWS_THREADS) LIBERTY=$(VIEWS_DIR)/sct_slow.lib ABSTRACT=$(VIEWS_LOGS)/sct_router.lef \
	  $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/slow.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(VIEWS_DIR)/sct_slow.lib && test -s $(VIEWS_LOGS)/sct_router.lef

# Fast timing view
# It takes a session of its own, because a fast view written with both corners loaded keeps the slow minimum period.
$(VIEWS_DIR)/sct_fast.lib: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	RESULTS=$(RESULTS) CORNER=fast SDC=$(VIEWS_SDC) CORE_PERIOD_PS=$(VIEWS_PERIOD_$(VIEWS_LAYOUT_GRADE)) \
	  THREADS=$(VIEWS_THREADS) LIBERTY=$@ \
	  $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/fast.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@

# Timing views written again at each other grade
# They must equal the delivered ones word for word and within 1 fs in every number, or one set of timing
# views would not serve both grades. The fast view's minimum period of route-8 differs by 0.06 fs.
$(VIEWS_LOGS)/sct_slow_%.lib: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	RESULTS=$(RESULTS) CORNER=slow SDC=$(VIEWS_SDC) CORE_PERIOD_PS=$(VIEWS_PERIOD_$*) THREADS=$(VIEWS_THREADS) LIBERTY=$@ \
	  $(PNR) flow/views.tcl > $(VIEWS_LOGS)/slow_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/slow_$*.log; exit 1; }
	test -s $@

$(VIEWS_LOGS)/sct_fast_%.lib: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	RESULTS=$(RESULTS) CORNER=fast SDC=$(VIEWS_SDC) CORE_PERIOD_PS=$(VIEWS_PERIOD_$*) THREADS=$(VIEWS_THREADS) LIBERTY=$@ \
	  $(PNR) flow/views.tcl > $(VIEWS_LOGS)/fast_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/fast_$*.log; exit 1; }
	test -s $@

$(VIEWS_LOGS)/liberty_grades.txt: scripts/liberty_same.py $(VIEWS_DIR)/sct_slow.lib $(VIEWS_DIR)/sct_fast.lib \
		$(foreach grade,$(VIEWS_OTHER_GRADES),$(VIEWS_LOGS)/sct_slow_$(grade).lib $(VIEWS_LOGS)/sct_fast_$(grade).lib)
	@rm -f $@.part
	@for grade in $(VIEWS_OTHER_GRADES); do \
	  for corner in slow fast; do \
	    if ! python3 scripts/liberty_same.py $(VIEWS_DIR)/sct_$$corner.lib $(VIEWS_LOGS)/sct_$${corner}_$$grade.lib; then \
	      echo "views: FAIL sct_$$corner.lib written at grade $$grade differs from the one of grade $(VIEWS_LAYOUT_GRADE)"; \
	      exit 1; \
	    fi; \
	    echo "views: sct_$$corner.lib is the same at grades $(VIEWS_LAYOUT_GRADE) and $$grade within 1 fs" | tee -a $@.part; \
	  done; \
	done
	@mv $@.part $@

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

# Interface arcs of the timing views at each grade against that grade's sign-off, or against sta where no folder is given
$(VIEWS_DIR)/arcs_%.txt: scripts/handoff_arcs.py scripts/check_views.py $(VIEWS_DIR)/sct_slow.lib $(VIEWS_DIR)/sct_fast.lib \
		$(VIEWS_DIR)/sct_func_%.sdc $(VIEWS_LOGS)/measured_%_SS.tsv $(VIEWS_LOGS)/measured_%_FF.tsv \
		$(VIEWS_LOGS)/signoff_%.txt
	python3 scripts/handoff_arcs.py --views $(VIEWS_DIR) --grade $* --period $(VIEWS_PERIOD_$*) \
	  --sdc $(VIEWS_DIR)/sct_func_$*.sdc --measured $(VIEWS_LOGS)/measured_$*_SS.tsv \
	  --measured $(VIEWS_LOGS)/measured_$*_FF.tsv $(if $(VIEWS_SIGNOFF_$*),--signoff $(VIEWS_SIGNOFF_$*)) \
	  --rtl rtl/sct.sv --package rtl/sct_pkg.sv --platform $(VIEWS_PLATFORM) --logs $(VIEWS_LOGS) --out $@

# List every view with its checksum and run
# The sta tables are named here, so that make keeps them for check_views.
$(VIEWS_DIR)/MANIFEST: $(VIEWS_FILES) scripts/handoff_manifest.py $(VIEWS_LOGS)/run.txt $(VIEWS_LOGS)/liberty_grades.txt \
		$(VIEWS_MEASURED)
	python3 scripts/handoff_manifest.py --views $(VIEWS_DIR) --run $(RUN) --layout $(RESULTS)/final.odb \
	  --netlist $(RESULTS)/final.v $(foreach row,$(VIEWS_TABLE),--entry $(row)) --out $@
	@echo "views: $(words $(VIEWS_FILES)) files of run $(RUN) in $(VIEWS_DIR)"

# Check the views at every grade, then show that the check fails on each broken copy
CHECK_VIEWS = python3 scripts/check_views.py --views $(VIEWS_DIR) --rtl rtl/sct.sv --package rtl/sct_pkg.sv \
	--def $(RESULTS)/final.def --platform $(VIEWS_PLATFORM) --run $(RUN) --layout-netlist $(RESULTS)/final.v \
	$(foreach grade,$(VIEWS_GRADES),--grade $(grade):$(VIEWS_PERIOD_$(grade)) \
	  $(if $(VIEWS_SIGNOFF_$(grade)),--signoff $(grade)=$(VIEWS_SIGNOFF_$(grade))))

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
BAD_ARCS = python3 tests/views/bad_arcs.py $(VIEWS_DIR)/arcs_1500.txt --port dm1_credit --corner SS
BAD_SDC = python3 tests/views/bad_sdc.py $(VIEWS_DIR)/sct_func_1400.sdc

check_views: $(VIEWS_DIR)/MANIFEST
	$(CHECK_VIEWS)
	$(call check_views_expect,a LEF without dm1_credit,--lef <($(BAD_LEF) --drop dm1_credit),lef_pins)
	$(call check_views_expect,a LEF with dm1_credit under an obstruction,--lef <($(BAD_LEF) --bury dm1_credit),lef_access)
	$(call check_views_expect,a LEF without VDD,--lef <($(BAD_LEF) --drop VDD),lef_supply)
	$(call check_views_expect,the project constraints with the budget procedures,--func-sdc 1500=constraints/sct_func.sdc,handoff_sdc)
	$(call check_views_expect,swapped corners,--slow $(VIEWS_DIR)/sct_fast.lib --fast $(VIEWS_DIR)/sct_slow.lib,corners)
	$(call check_views_expect,dm1_credit counted from the mean arrival,--arcs 1500=<($(BAD_ARCS) --shift=-26.6),arcs)
	$(call check_views_expect,a Residual that is not the slack difference,--arcs 1500=<($(BAD_ARCS) --shift=-5 --keep-residual),arcs)
	$(call check_views_expect,the 1.40 GHz constraints with the 1.50 GHz period,--func-sdc 1400=<($(BAD_SDC) --period 666),grade_period)
	$(call check_views_expect,the 1.50 GHz constraints given as the 1.40 GHz ones,--func-sdc 1400=$(VIEWS_DIR)/sct_func_1500.sdc,grade_budgets)
	@echo "check_views: PASS"
