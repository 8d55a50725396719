# Equivalence of the routed netlist

include tools/tools.mk

# The netlist, RTL list, hint folder and work folder default to the frozen design and can be given on the command line.
# The work folder must be a real path, because the checker refuses the build link.
EQUIV_FINAL_NETLIST ?= build/sct/final.v
EQUIV_FINAL_RTL_FILES ?= $(RTL_FILES)
EQUIV_FINAL_HINTS ?= build/sct/synth_stages
EQUIV_FINAL_WORK ?= $(realpath build)/equivfinal
EQUIV_FINAL_DIR = $(EQUIV_FINAL_WORK)/final
EQUIV_SELFTEST_DIR = $(EQUIV_FINAL_WORK)/selftest
EQUIV_FINAL_HINTS_NAME = $(notdir $(patsubst %/,%,$(EQUIV_FINAL_HINTS)))

# The repair brings in SLVT cells that synthesis never read, so the routed netlist needs every flavour.
EQUIV_FINAL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# Turn the inverter between a register and an output port into a buffer
# The inverter's output must reach the port through single-load buffers alone, so the port is the only point that can differ.
EQUIV_SELFTEST_PORT := dm0_credit

define EQUIV_PLANT_PY
import re
import sys

netlist, port, copy, planted = sys.argv[1:5]
text = open(netlist).read()

def fail(message):
    sys.exit("selftest: " + message)

# Index the cells
masters = {}
heads = {}
inputs = {}
driver = {}
load_count = {}
for cell in re.finditer(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S):
    master, name = cell.group(1), cell.group(2).strip()
    masters[name] = master
    heads[name] = " " + master + " " + cell.group(2) + " ("
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)):
        net = net.strip()
        if pin in ("Y", "Q", "QN"):
            driver[net] = name
        else:
            inputs[name, pin] = net
            load_count[net] = load_count.get(net, 0) + 1

# Walk back from the port to the inverter
net = port
if load_count.get(net, 0):
    fail(port + " also feeds logic inside the block")
while True:
    name = driver.get(net)
    if name is None:
        fail("no cell drives " + net + " on the way back from " + port)
    master = masters[name]
    if master.startswith("INV"):
        break
    if not master.startswith(("BUF", "HB")):
        fail("found " + master + " " + name + " before any inverter on the way back from " + port)
    net = inputs[name, "A"]
    if load_count[net] != 1:
        fail(net + " has " + str(load_count[net]) + " loads on the way back from " + port)
inverter = name

# Walk on to the register
net = inputs[inverter, "A"]
while masters.get(driver.get(net), "").startswith(("BUF", "HB")):
    net = inputs[driver[net], "A"]
register = driver.get(net)
if not masters.get(register, "").startswith(("SDF", "DFF")):
    fail("the inverter " + inverter + " before " + port + " is not fed by a register")

# Write the copy with the buffer
buffer = "BUFx2_ASAP7_75t_" + masters[inverter].rsplit("_", 1)[1]
lines = text.splitlines(keepends=True)
hits = [index for index, line in enumerate(lines) if line.startswith(heads[inverter])]
if len(hits) != 1:
    fail("the line of " + inverter + " was found " + str(len(hits)) + " times")
old_line = lines[hits[0]]
lines[hits[0]] = old_line.replace(masters[inverter], buffer, 1)
open(copy, "w").writelines(lines)
open(planted, "w").write("< " + old_line + "> " + lines[hits[0]])
print("selftest: " + inverter + " between " + register + " and port " + port + " changed from "
      + masters[inverter] + " to " + buffer)
endef
export EQUIV_PLANT_PY

# Scan is held off, so the chain outputs are taken off both designs.
# Tap and filler cells have no Liberty view, and only those with no pin at all are dropped from the copy.
.PHONY: equiv-final equiv-final-selftest
equiv-final: $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL_RTL_FILES)
	@rm -rf $(EQUIV_FINAL_DIR)
	@mkdir -p $(EQUIV_FINAL_DIR)/in
	@echo "equivalence: reference from $(words $(EQUIV_FINAL_RTL_FILES)) RTL files, without scan_out"
	$(SYNTH) ref --top sct $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_FINAL_DIR)/in/reference.found -o $(EQUIV_FINAL_DIR)/in/reference.v $(EQUIV_FINAL_RTL_FILES) \
		> $(EQUIV_FINAL_DIR)/reference.log 2>&1 || { cat $(EQUIV_FINAL_DIR)/reference.log; exit 1; }
	cp -r $(EQUIV_FINAL_HINTS) $(EQUIV_FINAL_DIR)/in/
	@echo "equivalence: copy of $(EQUIV_FINAL_NETLIST) without scan_out and physical-only cells"
	sed -E -e '/^ (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' \
		-e 's/^ output (\[[0-9]+:[0-9]+\] )?scan_out;$$/ wire \1scan_out;/' $(EQUIV_FINAL_NETLIST) \
		| sed -z -e 's/,\n    scan_out)/)/' -e 's/\n    scan_out,\n/\n/' > $(EQUIV_FINAL_DIR)/in/final.v
	@if grep -qE '^ (output .*scan_out;|(TAPCELL|FILLER|DECAP))|^    scan_out[,)]' $(EQUIV_FINAL_DIR)/in/final.v; then \
		echo "equivalence: the copy still holds scan_out or a physical-only cell"; exit 1; fi
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/final.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'sct'"; \
	   echo "verilog_design2_top: 'sct'"; \
	   echo "liberty_files:"; \
	   for lib in $(EQUIV_FINAL_LIBS); do echo "  - '$$lib'"; done; \
	   echo "mode: replace"; \
	   echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
	   echo "reset_cycles: 16"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'cfg_clk']"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/$(EQUIV_FINAL_HINTS_NAME)']"; \
	   echo "budget_wall_s: 900"; \
	   echo "threads: $(EQUIV_THREADS)"; } > $(EQUIV_FINAL_DIR)/job.yaml
	@echo "equivalence: routed netlist against the RTL, log in $(EQUIV_FINAL_DIR)/equiv.log"
	@cd $(EQUIV_FINAL_DIR); status=0; \
	$(EQUIV) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	grep -E "Verdict|diagnosis" equiv.log || echo "equivalence: the log holds no verdict"; \
	echo "equivalence: exit $$status after $$SECONDS s"; \
	exit $$status

# The doctored copy must fail with exit 1 at the planted port, which is a difference found, not a refusal or no answer.
# The job adds search: moved, which starts the hunt for a difference as soon as the ladder gives up, instead of first trying the free-register proof for about 400 s.
# That key only steers the search, and a pass still needs the Lean certificate, so the claim is the one that equiv-final makes.
equiv-final-selftest: equiv-final
	@rm -rf $(EQUIV_SELFTEST_DIR)
	@mkdir -p $(EQUIV_SELFTEST_DIR)/in
	cp -r $(EQUIV_FINAL_DIR)/in/reference.v $(EQUIV_FINAL_DIR)/in/reference.v.boxes \
		$(EQUIV_FINAL_DIR)/in/$(EQUIV_FINAL_HINTS_NAME) $(EQUIV_SELFTEST_DIR)/in/
	{ cat $(EQUIV_FINAL_DIR)/job.yaml; echo "search: moved"; } > $(EQUIV_SELFTEST_DIR)/job.yaml
	python3 -c "$$EQUIV_PLANT_PY" $(EQUIV_FINAL_DIR)/in/final.v $(EQUIV_SELFTEST_PORT) \
		$(EQUIV_SELFTEST_DIR)/in/final.v $(EQUIV_SELFTEST_DIR)/planted.txt
	@diff $(EQUIV_FINAL_DIR)/in/final.v $(EQUIV_SELFTEST_DIR)/in/final.v | grep '^[<>]' > $(EQUIV_SELFTEST_DIR)/diff.txt || true
	@cmp -s $(EQUIV_SELFTEST_DIR)/diff.txt $(EQUIV_SELFTEST_DIR)/planted.txt \
		|| { echo "selftest: the doctored copy does not differ from the netlist in the planted line alone"; exit 1; }
	@echo "equivalence: doctored netlist against the RTL, log in $(EQUIV_SELFTEST_DIR)/equiv.log"
	@cd $(EQUIV_SELFTEST_DIR); status=0; \
	$(EQUIV) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	grep -E "Verdict|Found difference" equiv.log || echo "selftest: the log holds no verdict"; \
	echo "selftest: exit $$status after $$SECONDS s"; \
	if [ $$status -ne 1 ]; then echo "selftest: FAIL, the doctored netlist was not found different"; exit 1; fi; \
	if ! grep -qF "Found difference for PO: $(EQUIV_SELFTEST_PORT) (" equiv.log; then \
		echo "selftest: FAIL, the first difference is not at $(EQUIV_SELFTEST_PORT)"; exit 1; fi; \
	echo "selftest: PASS, the doctored netlist was found different at $(EQUIV_SELFTEST_PORT)"

# Equivalence of two netlists, such as a metal-only change's routed netlist against the synthesis of its changed RTL
# Both copies lose scan_out and the physical-only cells, and registers pair by name or behaviour.
EQUIV_GOLDEN_NETLIST ?= build/sct/synth.v
EQUIV_CANDIDATE_NETLIST ?= build/sct/final.v
EQUIV_NETLISTS_WORK ?= $(realpath build)/equivnetlists
EQUIV_NETLISTS_DIR = $(EQUIV_NETLISTS_WORK)/compare
EQUIV_NETLISTS_SELFTEST_DIR = $(EQUIV_NETLISTS_WORK)/selftest

# Copy a netlist without scan_out and without cells that have no pin
define equiv_netlist_copy
	sed -E -e '/^ (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' \
		-e 's/^ +output (\[[0-9]+:[0-9]+\] )?scan_out;$$/ wire \1scan_out;/' $(1) \
		| sed -z -e 's/,\n    scan_out)/)/' -e 's/\n    scan_out,\n/\n/' -e 's/, scan_out);/);/' > $(2)
	@if grep -qE '^ +(output .*scan_out;|(TAPCELL|FILLER|DECAP))|^    scan_out[,)]|, scan_out\);' $(2); then \
		echo "equivalence: the copy $(2) still holds scan_out or a physical-only cell"; exit 1; fi
endef

define equiv_netlists_job
	@{ echo "input_paths:"; \
	   echo "  - ['in/golden.v']"; \
	   echo "  - ['in/candidate.v']"; \
	   echo "verilog_design1_top: 'sct'"; \
	   echo "verilog_design2_top: 'sct'"; \
	   echo "liberty_files:"; \
	   for lib in $(EQUIV_FINAL_LIBS); do echo "  - '$$lib'"; done; \
	   echo "mode: replace"; \
	   echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"; \
	   echo "reset_cycles: 16"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "clock: ['core_clk', 'cfg_clk']"; \
	   echo "control_rule: off"; \
	   echo "budget_wall_s: 900"; \
	   echo "threads: $(EQUIV_THREADS)"; } > $(1)/job.yaml
endef

.PHONY: equiv-netlists equiv-netlists-selftest
equiv-netlists: $(EQUIV_GOLDEN_NETLIST) $(EQUIV_CANDIDATE_NETLIST)
	@rm -rf $(EQUIV_NETLISTS_DIR)
	@mkdir -p $(EQUIV_NETLISTS_DIR)/in
	$(call equiv_netlist_copy,$(EQUIV_GOLDEN_NETLIST),$(EQUIV_NETLISTS_DIR)/in/golden.v)
	$(call equiv_netlist_copy,$(EQUIV_CANDIDATE_NETLIST),$(EQUIV_NETLISTS_DIR)/in/candidate.v)
	$(call equiv_netlists_job,$(EQUIV_NETLISTS_DIR))
	@echo "equivalence: $(EQUIV_CANDIDATE_NETLIST) against $(EQUIV_GOLDEN_NETLIST), log in $(EQUIV_NETLISTS_DIR)/equiv.log"
	@cd $(EQUIV_NETLISTS_DIR); status=0; \
	$(EQUIV) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	grep -E "Verdict|diagnosis" equiv.log || echo "equivalence: the log holds no verdict"; \
	echo "equivalence: exit $$status after $$SECONDS s"; \
	exit $$status

# The candidate with one inverter before dm0_credit turned into a buffer must be found different there
equiv-netlists-selftest:
	@test -s $(EQUIV_NETLISTS_DIR)/in/candidate.v || { echo "selftest: run make equiv-netlists first"; exit 1; }
	@rm -rf $(EQUIV_NETLISTS_SELFTEST_DIR)
	@mkdir -p $(EQUIV_NETLISTS_SELFTEST_DIR)/in
	cp $(EQUIV_NETLISTS_DIR)/in/golden.v $(EQUIV_NETLISTS_SELFTEST_DIR)/in/
	python3 -c "$$EQUIV_PLANT_PY" $(EQUIV_NETLISTS_DIR)/in/candidate.v $(EQUIV_SELFTEST_PORT) \
		$(EQUIV_NETLISTS_SELFTEST_DIR)/in/candidate.v $(EQUIV_NETLISTS_SELFTEST_DIR)/planted.txt
	$(call equiv_netlists_job,$(EQUIV_NETLISTS_SELFTEST_DIR))
	@cd $(EQUIV_NETLISTS_SELFTEST_DIR); status=0; \
	$(EQUIV) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	grep -E "Verdict|Found difference" equiv.log || echo "selftest: the log holds no verdict"; \
	echo "selftest: exit $$status after $$SECONDS s"; \
	if [ $$status -ne 1 ]; then echo "selftest: FAIL, the doctored netlist was not found different"; exit 1; fi; \
	if ! grep -qF "Found difference for PO: $(EQUIV_SELFTEST_PORT) (" equiv.log; then \
		echo "selftest: FAIL, the first difference is not at $(EQUIV_SELFTEST_PORT)"; exit 1; fi; \
	echo "selftest: PASS, the doctored netlist was found different at $(EQUIV_SELFTEST_PORT)"
