# Team tools

# The top Makefile and flow/flow.mk both include this file
ifndef TOOLS_MK_READ
TOOLS_MK_READ := 1

# Commands, with pinned thread counts
SYNTH_THREADS := 8
PNR_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 8

SYNTH := gatesyn
PNR := laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
SIMULATOR ?= poppy sim --threads $(SIM_THREADS)
EQUIV := eqcheck

# Settings of the router that have no OpenROAD command, sourced by flow/setup.tcl in every stage
export PNR_SETUP_HOOK := tools/pnr_setup.tcl

# Flow variables for the stock ORFS makefile when it runs on the team's router
PNR_EXE := /usr/local/bin/laypnr

# Synthesis
# Another RTL is synthesized beside the frozen design by giving its own folders and files on the make command line.
# The defaults build the frozen design, whose netlist the floorplan reads.
SYNTH_DIR ?= build/sct
SYNTH_REPORTS ?= build/synth
SYNTH_RTL_FILES ?= $(RTL_FILES)
SYNTH_DESIGN ?= design.json
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v

$(SYNTH_NETLIST): tools/synth.tcl constraints/sct_func.sdc $(SYNTH_DESIGN) $(SYNTH_RTL_FILES)
	@mkdir -p $(SYNTH_DIR) $(SYNTH_REPORTS)
	@rm -rf $(SYNTH_DIR)/synth_stages
	@echo "synthesis: $(words $(SYNTH_RTL_FILES)) RTL files, $(SYNTH_THREADS) threads, log in $(SYNTH_REPORTS)/synth.log"
	$(SYNTH) tools/synth.tcl $(SYNTH_THREADS) $(SYNTH_DIR) $(SYNTH_REPORTS) $(SYNTH_RTL_FILES) 2>&1 | tee $(SYNTH_REPORTS)/synth.log
	@grep -h "FLOW-040" $(SYNTH_REPORTS)/synth.log
	@$(MAKE) --no-print-directory synth-log-check

# Range warnings and errors in the synthesis log
# SV-276 marks a read that can pass the end of its array, where the netlist may take any value.
# A hand-off log carries none, so the netlist is deleted when one appears. Synthesis goes on after
# some errors, such as a word-level reference for the equivalence checker that was not written.
SYNTH_LOG ?= $(SYNTH_REPORTS)/synth.log
.PHONY: synth-log-check
synth-log-check:
	@test -s $(SYNTH_LOG) || { echo "synthesis: no log at $(SYNTH_LOG)"; exit 1; }
	@grep -q "FLOW-040" $(SYNTH_LOG) || { echo "synthesis: $(SYNTH_LOG) has no FLOW-040 summary, so it did not finish"; exit 1; }
	@if grep -h "SV-276" $(SYNTH_LOG); then echo "synthesis: $(SYNTH_LOG) has a read that can pass the end of its array"; exit 1; fi
	@if grep -a -h "^ERROR:" $(SYNTH_LOG); then echo "synthesis: $(SYNTH_LOG) reports an error, such as a reference that was not written"; exit 1; fi
	@echo "synthesis: no out-of-range read in $(SYNTH_LOG)"

# Equivalence of the synthesized netlist with the RTL
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real folder with its inputs one level below.
# A work folder given on the command line must be a real path as well, such as one under $(realpath build).
EQUIV_DIR ?= $(realpath build)/equiv
EQUIV_LIBS = $(foreach vt,RVT LVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# The reference leaves x where a case has no default and where a read can pass the end of an array, and synthesis fills these freely.
# Let such an x take any value, or the x-filled cones find no partner register. That needs free registers, so the job names a mode.
.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth_reference.v $(SYNTH_DIR)/synth_reference.v.boxes $(SYNTH_DIR)/synth_stages $(EQUIV_DIR)/in/
	@{ echo "input_paths:"; \
	   echo "  - ['in/synth_reference.v', 'in/synth_reference.v.boxes']"; \
	   echo "  - ['in/synth.v', 'in/synth_reference.v.boxes']"; \
	   echo "verilog_design1_top: 'sct'"; \
	   echo "verilog_design2_top: 'sct'"; \
	   echo "liberty_files:"; \
	   for lib in $(EQUIV_LIBS); do echo "  - '$$lib'"; done; \
	   echo "mode: replace"; \
	   echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
	   echo "reset_cycles: 16"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'cfg_clk']"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/synth_stages']"; \
	   echo "budget_wall_s: 900"; \
	   echo "threads: $(EQUIV_THREADS)"; } > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: synthesized netlist against the RTL, log in $(EQUIV_DIR)/equiv.log"
	cd $(EQUIV_DIR) && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; grep -E "Verdict|diagnosis" equiv.log; exit $$status; }

endif
