# Spare cell checks

RESULTS ?= build/sct
SPARE_DEF ?= $(RESULTS)/final.def
SPARE_WORK ?= build/spares
SPARE_CHECK := python3 scripts/spare_check.py --modules flow/spare_module.tsv
SPARE_FIXTURES := python3 tests/spares/make_fixtures.py

.PHONY: spare-check spare-check-selftest floorplan-check-selftest scan-shift-spare-selftest

# Every module complete and tied off, and every row point within reach of a module
spare-check:
	$(SPARE_CHECK) --def $(SPARE_DEF)

# Show that the check passes on a synthetic layout with complete modules and fails on each fault
# The fixtures are written afresh each time. A missing DEF and one cut short must end as unread.
define spare_check_expect
	@echo "spare-check-selftest: $(1) must exit $(2) and print '$(3)'"
	@status=0; output=$$($(SPARE_CHECK) --def $(SPARE_WORK)/fixtures/$(1).def 2>&1) || status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne $(2) ] || ! grep -qF -- "$(3)" <<< "$$output"; then \
	    echo "spare-check-selftest: $(1) gave exit $$status"; \
	    exit 1; \
	  fi
endef

spare-check-selftest:
	@rm -rf $(SPARE_WORK)/fixtures
	$(SPARE_FIXTURES) --out $(SPARE_WORK)/fixtures
	head -c 150000 $(SPARE_WORK)/fixtures/good.def > $(SPARE_WORK)/fixtures/cut.def
	$(call spare_check_expect,good,0,spare-check: PASS)
	$(call spare_check_expect,no_module,1,FAIL: the farthest row point lies 22.04 um)
	$(call spare_check_expect,missing_role,1,modules are incomplete: 005 (no nor_1))
	$(call spare_check_expect,off_tie,1,spare_005_nand_0/B on spare_006_tie_net)
	$(call spare_check_expect,clocked,1,spare_005_flop_0/CLK on clknet_0_core_clk (clock))
	$(call spare_check_expect,chained,1,on fixture_chain_link (scan))
	$(call spare_check_expect,absent,2,input not read)
	$(call spare_check_expect,cut,2,input not read)
	@echo "spare-check-selftest: PASS"

# Spare cases of the floorplan and scan check, on copies of the placed layout
# A layout that holds spares keeps its own, and one without gets the fixtures' set. Only the lines
# on spares are judged, because each copy shares every other finding of the layout.
FLOORPLAN_FIXTURES = $(SPARE_WORK)/floorplan
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --floorplan $(RESULTS)/pdn.def --flow flow --placed

spare_comma := ,

define floorplan_expect
	@echo "floorplan-check-selftest: $(1) must print" $(2)
	@output=$$($(FLOORPLAN_CHECK) $(FLOORPLAN_FIXTURES)/$(1).def 2>&1 || true); \
	  grep -E "spare|check_floorplan: (PASS|FAIL)" <<< "$$output"; \
	  for line in $(2); do \
	    grep -qxF -- "$$line" <<< "$$output" || { echo "floorplan-check-selftest: $(1) does not print '$$line'"; exit 1; }; \
	  done
endef

floorplan-check-selftest:
	@test -f $(RESULTS)/placed.def && test -f $(RESULTS)/pdn.def \
	  || { echo "floorplan-check-selftest: $(RESULTS) holds no placed layout"; exit 1; }
	$(SPARE_FIXTURES) --base $(RESULTS)/placed.def --out $(FLOORPLAN_FIXTURES) --only good chained clocked
	$(call floorplan_expect,good,"pass: no spare cell is on a clock net" "pass: no spare flip-flop is on a scan chain")
	$(call floorplan_expect,chained,"FAIL: no spare flip-flop is on a scan chain (1$(spare_comma) such as spare_005_flop_0)")
	$(call floorplan_expect,clocked,"FAIL: no spare cell is on a clock net (1$(spare_comma) such as spare_005_flop_0/CLK)")
	@echo "floorplan-check-selftest: PASS"

# Spare cases of the scan shift check, on copies of the final netlist
scan-shift-selftest: scan-shift-spare-selftest

scan-shift-spare-selftest:
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)/selftest --spare-case chain
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)/selftest --spare-case clock
