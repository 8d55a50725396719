# Layout flow

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

ifeq ($(strip $(PNR)),)
$(error PNR is not defined; $(TOOLS_MK) must name the place-and-route command)
endif

export RESULTS ?= build/sct
export NETLIST ?= build/sct/synth.v
export SDC ?= constraints/sct_func.sdc
# The flow closes at the 1.50 GHz grade; the 1.40 GHz grade judges the same layout at 714 ps
export CORE_PERIOD_PS ?= 666
export THREADS ?= 8
# Extraction for the ECO, by the open OpenROAD build that sign-off's extraction also uses
export EXTRACT ?= openroad -no_init -no_splash -exit
export QT_QPA_PLATFORM = offscreen

SHELL := /bin/bash
.DELETE_ON_ERROR:
FLOW_DIR := flow
SETUP := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/flow.mk $(PNR_SETUP_HOOK)

.PHONY: floorplan place picture check_floorplan

floorplan: $(RESULTS)/pdn.odb
place: $(RESULTS)/placed.odb $(RESULTS)/placed.png

# Spare cell check after each stage from placement on
# The count is the grid's, so that a lost module fails even where its neighbours still reach.
SPARE_MODULES := 98
SPARE_STAGE_CHECK = python3 scripts/spare_check.py --modules $(FLOW_DIR)/spare_module.tsv --min-modules $(SPARE_MODULES) --def

# Outline, rows and tracks
$(RESULTS)/floorplan.odb: $(FLOW_DIR)/floorplan.tcl $(SETUP) $(NETLIST) $(SDC)
	@mkdir -p $(RESULTS)
	$(PNR) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(RESULTS)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Memories
$(RESULTS)/macros.odb: $(FLOW_DIR)/macros.tcl $(RESULTS)/floorplan.odb $(SETUP)
	INPUT_DB=$(RESULTS)/floorplan.odb $(PNR) $(FLOW_DIR)/macros.tcl 2>&1 | tee $(RESULTS)/macros.log; test $${PIPESTATUS[0]} -eq 0

# Ports
$(RESULTS)/pins.odb: $(FLOW_DIR)/pins.tcl $(RESULTS)/macros.odb $(SETUP)
	INPUT_DB=$(RESULTS)/macros.odb $(PNR) $(FLOW_DIR)/pins.tcl 2>&1 | tee $(RESULTS)/pins.log; test $${PIPESTATUS[0]} -eq 0

# Taps and power grid
$(RESULTS)/pdn.odb: $(FLOW_DIR)/pdn.tcl $(RESULTS)/pins.odb $(SETUP)
	INPUT_DB=$(RESULTS)/pins.odb $(PNR) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(RESULTS)/pdn.log; test $${PIPESTATUS[0]} -eq 0

# Scan, placement and repair
$(RESULTS)/placed.odb: $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(RESULTS)/pdn.odb $(SETUP) $(SDC)
	INPUT_DB=$(RESULTS)/pdn.odb $(PNR) $(FLOW_DIR)/place.tcl 2>&1 | tee $(RESULTS)/place.log; test $${PIPESTATUS[0]} -eq 0
	$(SPARE_STAGE_CHECK) $(RESULTS)/placed.def | tee $(RESULTS)/placed_spares.log; test $${PIPESTATUS[0]} -eq 0

# Picture of the placed design
$(RESULTS)/placed.png: $(FLOW_DIR)/picture.tcl $(RESULTS)/placed.odb
	DEF=$(RESULTS)/placed.def IMAGE=$(abspath $@) $(OPENROAD_GUI) $(FLOW_DIR)/picture.tcl 2>&1 | tee $(RESULTS)/picture.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

picture: $(RESULTS)/placed.png

# Floorplan and scan targets
check_floorplan: $(RESULTS)/placed.odb
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/pdn.def --placed $(RESULTS)/placed.def --flow $(FLOW_DIR)

.PHONY: cts route eco gds

cts: $(RESULTS)/cts.odb
route: $(RESULTS)/routed.odb
eco: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds

# Clock tree, timing repair at both corners
$(RESULTS)/cts.odb: $(FLOW_DIR)/cts.tcl $(RESULTS)/placed.odb $(SETUP) $(SDC)
	INPUT_DB=$(RESULTS)/placed.odb $(PNR) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(RESULTS)/cts.log; test $${PIPESTATUS[0]} -eq 0
	$(SPARE_STAGE_CHECK) $(RESULTS)/cts.def | tee $(RESULTS)/cts_spares.log; test $${PIPESTATUS[0]} -eq 0

# Global and detailed routing, antenna check
$(RESULTS)/routed.odb: $(FLOW_DIR)/route.tcl $(RESULTS)/cts.odb $(SETUP) $(SDC)
	INPUT_DB=$(RESULTS)/cts.odb $(PNR) $(FLOW_DIR)/route.tcl 2>&1 | tee $(RESULTS)/route.log; test $${PIPESTATUS[0]} -eq 0
	$(SPARE_STAGE_CHECK) $(RESULTS)/routed.def | tee $(RESULTS)/routed_spares.log; test $${PIPESTATUS[0]} -eq 0

# Timing ECO on the extracted routes, fill, final database, DEF and netlist
$(RESULTS)/final.odb: $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(RESULTS)/routed.odb $(SETUP) $(SDC)
	INPUT_DB=$(RESULTS)/routed.odb $(PNR) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(RESULTS)/eco.log; test $${PIPESTATUS[0]} -eq 0
	$(SPARE_STAGE_CHECK) $(RESULTS)/final.def | tee $(RESULTS)/final_spares.log; test $${PIPESTATUS[0]} -eq 0

# GDS merge with the cells' layouts
# The memories ship no layout and stay black boxes with their LEF pins.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef
GDS_LIBRARIES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(RESULTS)/final.gds: scripts/def2gds.py $(RESULTS)/final.odb
	$(KLAYOUT_PYTHON) scripts/def2gds.py --def $(RESULTS)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --black-box fakeram7_256x256 \
	  --top sct --out $@.part 2>&1 | tee $(RESULTS)/gds.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

# Picture of the final layout
$(RESULTS)/final.png: $(FLOW_DIR)/picture.tcl $(RESULTS)/final.odb
	DEF=$(RESULTS)/final.def IMAGE=$(abspath $@) $(OPENROAD_GUI) $(FLOW_DIR)/picture.tcl 2>&1 | tee $(RESULTS)/final_picture.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

final-picture: $(RESULTS)/final.png
.PHONY: final-picture
