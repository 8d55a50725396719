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

.PHONY: metal-eco metal-eco-trial metal-eco-selftest

metal-eco: $(METAL_RESULTS)/metal_eco_compare.txt $(METAL_RESULTS)/base_layers.txt

# Patch the netlist and route the changed nets with every other wire held
# The base files are checked here and are no prerequisites, so that make never rebuilds a released layout.
$(METAL_RESULTS)/metal_eco_changes.tsv $(METAL_RESULTS)/metal_eco_routed.def &: flow/metal_eco.tcl $(PATCH)
	@test -n "$(PATCH)" || { echo "metal-eco: PATCH must name a patch file"; exit 1; }
	@for file in final.def final.gds; do \
	  test -s $(BASE)/$$file || { echo "metal-eco: the base $(BASE) has no $$file"; exit 1; }; done
	@test "$(realpath $(METAL_RESULTS))" != "$(realpath $(BASE))" || { echo "metal-eco: METAL_RESULTS must not be the base folder"; exit 1; }
	@mkdir -p $(METAL_RESULTS)
	METAL_ECO_STEP=route BASE_DEF=$(BASE)/final.def PATCH=$(PATCH) METAL_RESULTS=$(METAL_RESULTS) THREADS=$(METAL_THREADS) \
	  $(PNR) flow/metal_eco.tcl 2>&1 | tee $(METAL_RESULTS)/metal_eco_route.log; test $${PIPESTATUS[0]} -eq 0

# Put the routed nets into the base DEF
$(METAL_RESULTS)/metal_eco_patched.def: $(METAL_RESULTS)/metal_eco_changes.tsv $(METAL_RESULTS)/metal_eco_routed.def \
	  scripts/metal_eco_patch.py
	$(METAL_PATCH_TOOL) splice --base $(BASE)/final.def --routed $(METAL_RESULTS)/metal_eco_routed.def \
	  --changes $< --out $@

# Check the whole patched layout, then write the database, DEF and netlist
$(METAL_RESULTS)/final.odb: $(METAL_RESULTS)/metal_eco_patched.def flow/metal_eco.tcl
	METAL_ECO_STEP=save METAL_DEF=$< METAL_RESULTS=$(METAL_RESULTS) THREADS=$(METAL_THREADS) \
	  $(PNR) flow/metal_eco.tcl 2>&1 | tee $(METAL_RESULTS)/metal_eco_save.log; test $${PIPESTATUS[0]} -eq 0

# Cells, supply wiring and every unchanged net against the base
$(METAL_RESULTS)/metal_eco_compare.txt: $(METAL_RESULTS)/final.odb scripts/metal_eco_patch.py
	$(METAL_PATCH_TOOL) compare --base $(BASE)/final.def --final $(METAL_RESULTS)/final.def \
	  --changes $(METAL_RESULTS)/metal_eco_changes.tsv --report $@.part --net-changes $(METAL_RESULTS)/net_changes.txt
	mv $@.part $@

# GDS merge, as for the base
$(METAL_RESULTS)/final.gds: scripts/def2gds.py $(METAL_RESULTS)/final.odb
	$(KLAYOUT_PYTHON) scripts/def2gds.py --def $(METAL_RESULTS)/final.def --tech $(METAL_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --black-box fakeram7_256x256 \
	  --top sct --out $@.part 2>&1 | tee $(METAL_RESULTS)/gds.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

# Every layer but M1 to M7 and V1 to V6 against the base
$(METAL_RESULTS)/base_layers.txt: $(METAL_RESULTS)/final.gds scripts/base_layers.py
	$(METAL_LAYERS_TOOL) compare --base $(BASE)/final.gds --patched $< --tech $(METAL_TECH) --report $@.part
	mv $@.part $@

# Trial change: one spare of each kind on a copy of the base
# The nets that differ from the base must be exactly those of the expected list.
METAL_TRIAL := tests/metal_eco
METAL_TRIAL_RESULTS ?= build/metal_eco_trial

metal-eco-trial:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-eco PATCH=$(METAL_TRIAL)/trial.patch METAL_RESULTS=$(METAL_TRIAL_RESULTS)
	@echo "metal-eco-trial: nets that differ from the base against $(METAL_TRIAL)/trial.expected"
	diff -u <(grep -v "^#" $(METAL_TRIAL)/trial.expected) <(grep -v "^#" $(METAL_TRIAL_RESULTS)/net_changes.txt)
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
