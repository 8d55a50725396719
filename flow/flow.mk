# Layout flow

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

ifeq ($(strip $(PNR)),)
$(error PNR is not defined; $(TOOLS_MK) must name the place-and-route command)
endif

export RESULTS ?= build/sct
export NETLIST ?= build/sct/synth.v
export SDC ?= constraints/sct_func.sdc
export THREADS ?= 8
export QT_QPA_PLATFORM = offscreen

SHELL := /bin/bash
FLOW_DIR := flow
SETUP := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/flow.mk

.PHONY: floorplan place picture check_floorplan

floorplan: $(RESULTS)/pdn.odb
place: $(RESULTS)/placed.odb $(RESULTS)/placed.png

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

# Picture of the placed design
$(RESULTS)/placed.png: $(FLOW_DIR)/picture.tcl $(RESULTS)/placed.odb
	DEF=$(RESULTS)/placed.def IMAGE=$(abspath $@) $(OPENROAD_GUI) $(FLOW_DIR)/picture.tcl 2>&1 | tee $(RESULTS)/picture.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

picture: $(RESULTS)/placed.png

# Floorplan and scan targets
check_floorplan: $(RESULTS)/placed.odb
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/pdn.def --placed $(RESULTS)/placed.def --flow $(FLOW_DIR)

.PHONY: cts route

cts: $(RESULTS)/cts.odb
route: $(RESULTS)/final.odb

# Clock tree, timing repair at both corners
$(RESULTS)/cts.odb: $(FLOW_DIR)/cts.tcl $(RESULTS)/placed.odb $(SETUP) $(SDC)
	INPUT_DB=$(RESULTS)/placed.odb $(PNR) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(RESULTS)/cts.log; test $${PIPESTATUS[0]} -eq 0

# Global and detailed routing, antennas and fill
$(RESULTS)/final.odb: $(FLOW_DIR)/route.tcl $(RESULTS)/cts.odb $(SETUP) $(SDC)
	INPUT_DB=$(RESULTS)/cts.odb $(PNR) $(FLOW_DIR)/route.tcl 2>&1 | tee $(RESULTS)/route.log; test $${PIPESTATUS[0]} -eq 0
