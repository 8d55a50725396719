# Equivalence of the routed netlist

include tools/tools.mk

EQUIV_FINAL_NETLIST ?= build/sct/final.v
EQUIV_FINAL_DIR = $(realpath build)/equivfinal/final
EQUIV_SELFTEST_DIR = $(realpath build)/equivfinal/selftest

# The repair brings in SLVT cells that synthesis never read, so the routed netlist needs every flavour.
EQUIV_FINAL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# Swap one AND2 that drives a flip-flop's D pin for an OR2
define EQUIV_DOCTOR_AWK
function pin_net(line) {
  sub(/^[^(]*\(/, "", line)
  sub(/\)[,;)]* *$$/, "", line)
  sub(/ +$$/, "", line)
  return line
}

FNR == NR {
  if ($$0 ~ /^ [A-Za-z]/) {
    master = $$1
    name = $$2
  }
  if (master ~ /^SDF/ && $$0 ~ /\.D\(/)
    data[pin_net($$0)] = 1
  if (master == "AND2x2_ASAP7_75t_R" && $$0 ~ /\.Y\(/) {
    count++
    gate[count] = name
    output[count] = pin_net($$0)
  }
  next
}

FNR == 1 {
  for (i = 1; i <= count && chosen == ""; i++)
    if (output[i] in data)
      chosen = gate[i]
  if (chosen == "") {
    print "selftest: no AND2x2_ASAP7_75t_R drives a flip-flop" > "/dev/stderr"
    exit 1
  }
  print "selftest: gate " chosen " changed from AND2x2 to OR2x2" > "/dev/stderr"
}

$$1 == "AND2x2_ASAP7_75t_R" && $$2 == chosen {
  sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R")
}

{ print }
endef
export EQUIV_DOCTOR_AWK

# Scan is held off, so the chain outputs are taken off both designs.
# Tap and filler cells have no Liberty view, and only those with no pin at all are dropped from the copy.
.PHONY: equiv-final equiv-final-selftest
equiv-final: $(EQUIV_FINAL_NETLIST) $(RTL_FILES)
	@rm -rf $(EQUIV_FINAL_DIR)
	@mkdir -p $(EQUIV_FINAL_DIR)/in
	@echo "equivalence: reference from $(words $(RTL_FILES)) RTL files, without scan_out"
	$(SYNTH) ref --top sct $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_FINAL_DIR)/in/reference.found -o $(EQUIV_FINAL_DIR)/in/reference.v $(RTL_FILES) \
		> $(EQUIV_FINAL_DIR)/reference.log 2>&1 || { cat $(EQUIV_FINAL_DIR)/reference.log; exit 1; }
	cp -r build/sct/synth_stages $(EQUIV_FINAL_DIR)/in/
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
	   echo "hints: ['in/synth_stages']"; \
	   echo "budget_wall_s: 900"; \
	   echo "threads: $(EQUIV_THREADS)"; } > $(EQUIV_FINAL_DIR)/job.yaml
	@echo "equivalence: routed netlist against the RTL, log in $(EQUIV_FINAL_DIR)/equiv.log"
	@cd $(EQUIV_FINAL_DIR); status=0; \
	$(EQUIV) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	grep -E "Verdict|diagnosis" equiv.log || echo "equivalence: the log holds no verdict"; \
	echo "equivalence: exit $$status after $$SECONDS s"; \
	exit $$status

# The doctored copy must fail with exit 1, which is a difference found, not a refusal or no answer.
equiv-final-selftest: equiv-final
	@rm -rf $(EQUIV_SELFTEST_DIR)
	@mkdir -p $(EQUIV_SELFTEST_DIR)/in
	cp -r $(EQUIV_FINAL_DIR)/in/reference.v $(EQUIV_FINAL_DIR)/in/reference.v.boxes \
		$(EQUIV_FINAL_DIR)/in/synth_stages $(EQUIV_SELFTEST_DIR)/in/
	cp $(EQUIV_FINAL_DIR)/job.yaml $(EQUIV_SELFTEST_DIR)/
	awk "$$EQUIV_DOCTOR_AWK" $(EQUIV_FINAL_DIR)/in/final.v $(EQUIV_FINAL_DIR)/in/final.v > $(EQUIV_SELFTEST_DIR)/in/final.v
	@test "$$(diff $(EQUIV_FINAL_DIR)/in/final.v $(EQUIV_SELFTEST_DIR)/in/final.v | grep -c '^<')" -eq 1 \
		|| { echo "selftest: the doctored copy does not differ in exactly one line"; exit 1; }
	@echo "equivalence: doctored netlist against the RTL, log in $(EQUIV_SELFTEST_DIR)/equiv.log"
	@cd $(EQUIV_SELFTEST_DIR); status=0; \
	$(EQUIV) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	grep -E "Verdict" equiv.log || echo "selftest: the log holds no verdict"; \
	echo "selftest: exit $$status after $$SECONDS s"; \
	if [ $$status -ne 1 ]; then echo "selftest: FAIL, the doctored netlist was not found different"; exit 1; fi; \
	echo "selftest: PASS, the doctored netlist was found different"
