# Output FIFO depth check

OUTPUT_DEPTH_SOURCES := rtl/sct_pkg.sv rtl/sct_clock_gate.sv rtl/sct_output.sv tb/ICGx1_ASAP7_75t_R.sv \
	models/ICGx8DC_ASAP7_75t_R.sv
OUTPUT_DEPTH_WORK ?= build/output_depth

# Elaborate the FIFO at the design's depth, which must pass, and at 8 entries, fewer than the 12 beats
# in flight, which must fail on the space limit
.PHONY: output-depth-selftest
output-depth-selftest:
	@mkdir -p $(OUTPUT_DEPTH_WORK)
	@echo "output-depth-selftest: the design's depth must elaborate"
	verilator --lint-only --top-module sct_output $(OUTPUT_DEPTH_SOURCES) > $(OUTPUT_DEPTH_WORK)/design.log 2>&1 \
	  || { cat $(OUTPUT_DEPTH_WORK)/design.log; echo "output-depth-selftest: FAIL, the design's depth does not elaborate"; exit 1; }
	@echo "output-depth-selftest: a depth of 8 must fail on the space limit"
	@if verilator --lint-only --top-module sct_output -GDEPTH=8 $(OUTPUT_DEPTH_SOURCES) \
	  > $(OUTPUT_DEPTH_WORK)/shallow.log 2>&1; then \
	  echo "output-depth-selftest: FAIL, a depth of 8 elaborated"; exit 1; fi
	@grep -q "leaves a space limit of -4 beats" $(OUTPUT_DEPTH_WORK)/shallow.log \
	  || { cat $(OUTPUT_DEPTH_WORK)/shallow.log; echo "output-depth-selftest: FAIL, no space limit message"; exit 1; }
	@grep -h "space limit" $(OUTPUT_DEPTH_WORK)/shallow.log | head -1
	@echo "output-depth-selftest: PASS"
