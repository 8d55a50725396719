# Metal-only change on spare cells

# Patch format
# One command a line, and # starts a comment. Names are written as the DEF writes them.
#   use SPARE [as NAME]        takes a free spare cell (spare_MMM_ROLE), called NAME in later lines
#   net NAME                   creates a net
#   connect INSTANCE/PIN NET   moves the pin onto NET, and a spare's input off its tie
#   disconnect INSTANCE/PIN    leaves the pin open, which an input may not stay
# Inputs of a used spare that no line connects stay on their tie.

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

ifndef GDS_LEFS
$(error flow/metal_eco.mk needs the GDS merge settings of flow/flow.mk, so include flow/flow.mk first)
endif

SHELL := /bin/bash
.DELETE_ON_ERROR:

RESULTS ?= build/sct
BASE ?= $(RESULTS)
PATCH ?=
METAL_RESULTS ?= build/metal_eco
METAL_THREADS := 4
METAL_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
METAL_PATCH_TOOL := python3 scripts/metal_eco_patch.py
METAL_LAYERS_TOOL := $(KLAYOUT_PYTHON) scripts/base_layers.py

.PHONY: metal-eco metal-eco-trial metal-eco-selftest metal-eco-timing metal-eco-times metal-eco-trial-timing \
	metal-eco-timing-selftest

metal-eco: $(METAL_RESULTS)/metal_eco_compare.txt $(METAL_RESULTS)/base_layers.txt

# Wall time of each step, a line each in the time table
# A recipe notes its start with metal_eco_start and ends with metal_eco_took, in the same shell line.
METAL_TIMES = $(METAL_RESULTS)/metal_eco_times.tsv
metal_eco_start = start=$$(date +%s.%N)
metal_eco_took = awk -v step="$(1)" -v start=$$start -v end=$$(date +%s.%N) \
	'BEGIN { printf "%s\t%.1f\n", step, end - start }' >> $(METAL_TIMES)

metal-eco-times:
	$(METAL_PATCH_TOOL) times --times $(METAL_TIMES)

# Patch the netlist and route the changed nets with every other wire held
# The base files are checked here and are no prerequisites, so that make never rebuilds a released layout.
$(METAL_RESULTS)/metal_eco_changes.tsv $(METAL_RESULTS)/metal_eco_routed.def &: flow/metal_eco.tcl $(PATCH)
	@test -n "$(PATCH)" || { echo "metal-eco: PATCH must name a patch file"; exit 1; }
	@for file in final.def final.odb; do \
	  test -s $(BASE)/$$file || { echo "metal-eco: the base $(BASE) has no $$file"; exit 1; }; done
	@test "$(realpath $(METAL_RESULTS))" != "$(realpath $(BASE))" || { echo "metal-eco: METAL_RESULTS must not be the base folder"; exit 1; }
	@mkdir -p $(METAL_RESULTS)
	$(metal_eco_start); METAL_ECO_STEP=route BASE_DEF=$(BASE)/final.def PATCH=$(PATCH) METAL_RESULTS=$(METAL_RESULTS) \
	  THREADS=$(METAL_THREADS) $(PNR) flow/metal_eco.tcl 2>&1 | tee $(METAL_RESULTS)/metal_eco_route.log; \
	  test $${PIPESTATUS[0]} -eq 0 && $(call metal_eco_took,route)

# Put the routed nets into the base DEF
$(METAL_RESULTS)/metal_eco_patched.def: $(METAL_RESULTS)/metal_eco_changes.tsv $(METAL_RESULTS)/metal_eco_routed.def \
	  scripts/metal_eco_patch.py
	$(metal_eco_start); $(METAL_PATCH_TOOL) splice --base $(BASE)/final.def --routed $(METAL_RESULTS)/metal_eco_routed.def \
	  --changes $< --out $@ && $(call metal_eco_took,splice)

# List the dont_touch marks of the base database, which its DEF does not carry
$(METAL_RESULTS)/base_dont_touch.tsv: flow/metal_eco.tcl
	@test -s $(BASE)/final.odb || { echo "metal-eco: the base $(BASE) has no final.odb"; exit 1; }
	@mkdir -p $(METAL_RESULTS)
	$(metal_eco_start); METAL_ECO_STEP=protect BASE_DB=$(BASE)/final.odb METAL_RESULTS=$(METAL_RESULTS) \
	  THREADS=$(METAL_THREADS) $(PNR) flow/metal_eco.tcl 2>&1 | tee $(METAL_RESULTS)/metal_eco_protect.log; \
	  test $${PIPESTATUS[0]} -eq 0 && $(call metal_eco_took,protect)

# Check the whole patched layout, then write the database, DEF and netlist
# The saved database is read again to check its dont_touch marks against the base.
$(METAL_RESULTS)/final.odb: $(METAL_RESULTS)/metal_eco_patched.def $(METAL_RESULTS)/base_dont_touch.tsv flow/metal_eco.tcl
	$(metal_eco_start); METAL_ECO_STEP=save METAL_DEF=$< BASE_MARKS=$(METAL_RESULTS)/base_dont_touch.tsv \
	  METAL_RESULTS=$(METAL_RESULTS) THREADS=$(METAL_THREADS) \
	  $(PNR) flow/metal_eco.tcl 2>&1 | tee $(METAL_RESULTS)/metal_eco_save.log; test $${PIPESTATUS[0]} -eq 0 && \
	  METAL_ECO_STEP=check METAL_RESULTS=$(METAL_RESULTS) THREADS=$(METAL_THREADS) \
	  $(PNR) flow/metal_eco.tcl 2>&1 | tee -a $(METAL_RESULTS)/metal_eco_save.log; test $${PIPESTATUS[0]} -eq 0 && \
	  $(call metal_eco_took,save)

# Cells, supply wiring and every unchanged net against the base
$(METAL_RESULTS)/metal_eco_compare.txt: $(METAL_RESULTS)/final.odb scripts/metal_eco_patch.py
	$(metal_eco_start); $(METAL_PATCH_TOOL) compare --base $(BASE)/final.def --final $(METAL_RESULTS)/final.def \
	  --changes $(METAL_RESULTS)/metal_eco_changes.tsv --report $@.part --net-changes $(METAL_RESULTS)/net_changes.txt && \
	  $(call metal_eco_took,compare)
	mv $@.part $@

# GDS merge, as for the base
$(METAL_RESULTS)/final.gds: scripts/def2gds.py $(METAL_RESULTS)/final.odb
	$(metal_eco_start); $(KLAYOUT_PYTHON) scripts/def2gds.py --def $(METAL_RESULTS)/final.def --tech $(METAL_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --black-box fakeram7_256x256 \
	  --top sct --out $@.part 2>&1 | tee $(METAL_RESULTS)/gds.log; test $${PIPESTATUS[0]} -eq 0 && \
	  $(call metal_eco_took,gds)
	mv $@.part $@

# Every layer but M1 to M7 and V1 to V6 against the base
$(METAL_RESULTS)/base_layers.txt: $(METAL_RESULTS)/final.gds scripts/base_layers.py
	@test -s $(BASE)/final.gds || { echo "metal-eco: the base $(BASE) has no final.gds"; exit 1; }
	$(metal_eco_start); $(METAL_LAYERS_TOOL) compare --base $(BASE)/final.gds --patched $< --tech $(METAL_TECH) \
	  --report $@.part && $(call metal_eco_took,base layers)
	mv $@.part $@

# Timing of the change at both grades
# The flow's own extraction of the final layout is always timed, and a sign-off SPEF of the same
# layout too where METAL_SIGNOFF_SPEF names one (parasitics/SS.spef of a sign-off run, which serves
# both corners as in the correlation). Every path through a routed net must meet setup and hold at
# both corners, and so must the whole design.
METAL_PERIODS := 714 666
METAL_SIGNOFF_SPEF ?=
METAL_SDC := constraints/sct_func.sdc
METAL_TIMING_LABELS = flow $(if $(METAL_SIGNOFF_SPEF),signoff)
METAL_TIMING_FIGURES = $(foreach label,$(METAL_TIMING_LABELS),$(foreach period,$(METAL_PERIODS),\
	$(METAL_RESULTS)/metal_eco_timing_$(label)_$(period).tsv))

metal-eco-timing: $(METAL_RESULTS)/metal_eco_timing.txt

# Extract the final layout as the flow's ECO stage does
$(METAL_RESULTS)/final.spef: flow/extract.tcl $(METAL_RESULTS)/final.odb
	$(metal_eco_start); EXTRACT_DEF=$(METAL_RESULTS)/final.def EXTRACT_SPEF=$@.part $(EXTRACT) flow/extract.tcl 2>&1 \
	  | tee $(METAL_RESULTS)/extract.log; test $${PIPESTATUS[0]} -eq 0 && $(call metal_eco_took,extract)
	mv $@.part $@

define metal_eco_timing
	$(metal_eco_start); INPUT_DB=$(METAL_RESULTS)/final.odb RESULTS=$(METAL_RESULTS) CORE_PERIOD_PS=$(2) \
	  PARASITICS=$(3) TIMING_LABEL=$(1) CHANGES=$(METAL_RESULTS)/metal_eco_changes.tsv SDC=$(METAL_SDC) \
	  THREADS=$(METAL_THREADS) $(PNR) flow/metal_eco_timing.tcl 2>&1 | tee $(METAL_RESULTS)/metal_eco_timing_$(1)_$(2).log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@ && $(call metal_eco_took,timing $(1) $(2))
endef

$(METAL_RESULTS)/metal_eco_timing_flow_%.tsv: flow/metal_eco_timing.tcl flow/setup.tcl $(METAL_SDC) \
	  $(METAL_RESULTS)/final.spef
	$(call metal_eco_timing,flow,$*,$(METAL_RESULTS)/final.spef)

$(METAL_RESULTS)/metal_eco_timing_signoff_%.tsv: flow/metal_eco_timing.tcl flow/setup.tcl $(METAL_SDC) \
	  $(METAL_RESULTS)/final.odb $(METAL_SIGNOFF_SPEF) $(METAL_RESULTS)/metal_eco_signoff_spef.txt
	$(call metal_eco_timing,signoff,$*,$(METAL_SIGNOFF_SPEF))

# Note the sign-off SPEF's name, rewritten only when it changes, so that another file is timed again
$(METAL_RESULTS)/metal_eco_signoff_spef.txt: metal-eco-force
	@mkdir -p $(METAL_RESULTS)
	@echo "$(abspath $(METAL_SIGNOFF_SPEF))" | cmp -s - $@ || echo "$(abspath $(METAL_SIGNOFF_SPEF))" > $@

.PHONY: metal-eco-force
metal-eco-force:

$(METAL_RESULTS)/metal_eco_timing.txt: $(METAL_TIMING_FIGURES) scripts/metal_eco_patch.py
	$(METAL_PATCH_TOOL) timing --changes $(METAL_RESULTS)/metal_eco_changes.tsv \
	  $(addprefix --figures ,$(METAL_TIMING_FIGURES)) --report $@.part
	mv $@.part $@
	$(METAL_PATCH_TOOL) times --times $(METAL_TIMES)

# Trial change: one spare of each kind on a copy of the base
# The nets that differ from the base must be exactly those of the expected list.
METAL_TRIAL := tests/metal_eco
METAL_TRIAL_RESULTS ?= build/metal_eco_trial

metal-eco-trial:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-eco PATCH=$(METAL_TRIAL)/trial.patch METAL_RESULTS=$(METAL_TRIAL_RESULTS)
	@echo "metal-eco-trial: nets that differ from the base against $(METAL_TRIAL)/trial.expected"
	diff -u <(grep -v "^#" $(METAL_TRIAL)/trial.expected) <(grep -v "^#" $(METAL_TRIAL_RESULTS)/net_changes.txt)
	$(METAL_PATCH_TOOL) times --times $(METAL_TRIAL_RESULTS)/metal_eco_times.tsv
	@echo "metal-eco-trial: PASS"

# Show that both comparisons fail on a moved cell, the DEF comparison on a moved held wire, and that
# the base layer comparison passes a change in the metal alone
# They run on the trial's layout, whose copies are deleted afterwards.
METAL_SELFTEST := $(METAL_TRIAL_RESULTS)/selftest

define metal_eco_expect
	@echo "metal-eco-selftest: $(1) must exit $(2)"
	@status=0; $(3) > $(METAL_SELFTEST)/$(4).log 2>&1 || status=$$?; tail -4 $(METAL_SELFTEST)/$(4).log; \
	  if [ $$status -ne $(2) ] || ! grep -q "$(5)" $(METAL_SELFTEST)/$(4).log; then \
	    echo "metal-eco-selftest: $(1) gave exit $$status, see $(METAL_SELFTEST)/$(4).log"; exit 1; fi
endef

metal-eco-selftest:
	@test -s $(METAL_TRIAL_RESULTS)/final.gds || { echo "metal-eco-selftest: run make metal-eco-trial first"; exit 1; }
	@mkdir -p $(METAL_SELFTEST)
	$(METAL_PATCH_TOOL) mutate --kind cell --in $(METAL_TRIAL_RESULTS)/final.def --out $(METAL_SELFTEST)/cell.def
	$(call metal_eco_expect,DEF with one cell moved,1,$(METAL_PATCH_TOOL) compare --base $(BASE)/final.def \
	  --final $(METAL_SELFTEST)/cell.def --changes $(METAL_TRIAL_RESULTS)/metal_eco_changes.tsv \
	  --report $(METAL_SELFTEST)/cell_compare.txt --net-changes $(METAL_SELFTEST)/cell_nets.txt,cell_def,COMPONENTS .* differs)
	$(METAL_PATCH_TOOL) mutate --kind wire --in $(METAL_TRIAL_RESULTS)/final.def --out $(METAL_SELFTEST)/wire.def
	$(call metal_eco_expect,DEF with one held wire moved,1,$(METAL_PATCH_TOOL) compare --base $(BASE)/final.def \
	  --final $(METAL_SELFTEST)/wire.def --changes $(METAL_TRIAL_RESULTS)/metal_eco_changes.tsv \
	  --report $(METAL_SELFTEST)/wire_compare.txt --net-changes $(METAL_SELFTEST)/wire_nets.txt,wire_def,nets differ that the change does not route)
	$(METAL_LAYERS_TOOL) mutate --kind cell --in $(METAL_TRIAL_RESULTS)/final.gds --out $(METAL_SELFTEST)/cell.gds
	$(call metal_eco_expect,GDS with one cell moved,1,$(METAL_LAYERS_TOOL) compare --base $(BASE)/final.gds \
	  --patched $(METAL_SELFTEST)/cell.gds --tech $(METAL_TECH) --report $(METAL_SELFTEST)/cell_layers.txt,cell_gds,instance only in the base)
	$(METAL_LAYERS_TOOL) mutate --kind metal --in $(METAL_TRIAL_RESULTS)/final.gds --out $(METAL_SELFTEST)/metal.gds
	$(call metal_eco_expect,GDS with one M3 shape added,0,$(METAL_LAYERS_TOOL) compare --base $(BASE)/final.gds \
	  --patched $(METAL_SELFTEST)/metal.gds --tech $(METAL_TECH) --report $(METAL_SELFTEST)/metal_layers.txt,metal_gds,PASS)
	rm -f $(METAL_SELFTEST)/*.def $(METAL_SELFTEST)/*.gds
	@echo "metal-eco-selftest: PASS"

# Timing of the trial change
metal-eco-trial-timing:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-eco-timing PATCH=$(METAL_TRIAL)/trial.patch \
	  METAL_RESULTS=$(METAL_TRIAL_RESULTS)

# Show that the timing judgement fails on a negative slack through a routed net, on a missing path report
# and on missing figures, and passes the trial's own figures
METAL_TIMING_JUDGE = $(METAL_PATCH_TOOL) timing --changes $(METAL_TRIAL_RESULTS)/metal_eco_changes.tsv

metal-eco-timing-selftest:
	@test -s $(METAL_TRIAL_RESULTS)/metal_eco_timing.txt || { echo "metal-eco-timing-selftest: run make metal-eco-trial-timing first"; exit 1; }
	@mkdir -p $(METAL_SELFTEST)
	awk -F '\t' -v OFS='\t' '!done && $$1 == "net" && $$3 == "slow" && $$4 == "setup" { $$5 = "-1.00"; done = 1 } 1' \
	  $(METAL_TRIAL_RESULTS)/metal_eco_timing_flow_714.tsv > $(METAL_SELFTEST)/metal_eco_timing_flow_714.tsv
	cp $(METAL_TRIAL_RESULTS)/metal_eco_timing_flow_714.rpt $(METAL_SELFTEST)/
	$(call metal_eco_expect,figures with a negative slack,1,$(METAL_TIMING_JUDGE) \
	  --figures $(METAL_SELFTEST)/metal_eco_timing_flow_714.tsv --report $(METAL_SELFTEST)/timing_negative.txt,timing_negative,negative slack -1.00)
	cp $(METAL_TRIAL_RESULTS)/metal_eco_timing_flow_714.tsv $(METAL_SELFTEST)/
	rm $(METAL_SELFTEST)/metal_eco_timing_flow_714.rpt
	$(call metal_eco_expect,figures without their path report,1,$(METAL_TIMING_JUDGE) \
	  --figures $(METAL_SELFTEST)/metal_eco_timing_flow_714.tsv --report $(METAL_SELFTEST)/timing_report.txt,timing_report,metal_eco_timing_flow_714.rpt is missing)
	$(call metal_eco_expect,a grade without figures,1,$(METAL_TIMING_JUDGE) \
	  --figures $(METAL_TRIAL_RESULTS)/metal_eco_timing_flow_714.tsv --figures $(METAL_SELFTEST)/metal_eco_timing_flow_666.tsv \
	  --report $(METAL_SELFTEST)/timing_grade.txt,timing_grade,metal_eco_timing_flow_666.tsv is missing)
	$(call metal_eco_expect,the trial's own figures,0,$(METAL_TIMING_JUDGE) \
	  $(addprefix --figures ,$(wildcard $(METAL_TRIAL_RESULTS)/metal_eco_timing_*_*.tsv)) \
	  --report $(METAL_SELFTEST)/timing_good.txt,timing_good,PASS)
	rm -f $(METAL_SELFTEST)/metal_eco_timing_*
	@echo "metal-eco-timing-selftest: PASS"
