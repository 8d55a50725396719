# Spare cell checks

RESULTS ?= build/sct
SPARE_DEF ?= $(RESULTS)/final.def
SPARE_WORK ?= build/spares
SPARE_CHECK := python3 scripts/spare_check.py --modules flow/spare_module.tsv
SPARE_FIXTURES := python3 tests/spares/make_fixtures.py

# Spares that a metal-only change uses, as its list of changes gives them (rows "spare NAME MASTER")
# The checks judge the listed spares as design cells. Empty for a layout without a change.
SPARE_USED ?=
SPARE_USED_OPTION = $(foreach list,$(SPARE_USED), --used $(list))

# Give the list to the scan shift check too
# The arguments are defined again with the option joined on, so that they stay exactly as they
# were when no list is given.
$(eval SCAN_ARGUMENTS = $(value SCAN_ARGUMENTS)$$(SPARE_USED_OPTION))

.PHONY: spare-check spare-floorplan-check spare-check-selftest floorplan-check-selftest scan-shift-spare-selftest

# Every module complete and tied off, and every row point within reach of a module
spare-check:
	$(SPARE_CHECK) --def $(SPARE_DEF)$(SPARE_USED_OPTION)

# Floorplan and scan check of a finished layout, such as one that a metal-only change made
SPARE_FLOORPLAN ?= $(RESULTS)/pdn.def

spare-floorplan-check:
	python3 scripts/check_floorplan.py --floorplan $(SPARE_FLOORPLAN) --flow flow --placed $(SPARE_DEF)$(SPARE_USED_OPTION)

# Show that the check passes on a synthetic layout with complete modules and fails on each fault
# The fixtures are written afresh each time. A missing DEF and one cut short must end as unread.
# With a list of used spares, the layout that uses a gate and a flop passes, and a used spare that
# the list leaves out, a listed name that is no spare and a listed flop on a chain fail.
define spare_check_expect
	@echo "spare-check-selftest: $(1)$(if $(4), with $(4).tsv) must exit $(2) and print '$(3)'"
	@status=0; output=$$($(SPARE_CHECK) --def $(SPARE_WORK)/fixtures/$(1).def \
	  $(if $(4),--used $(SPARE_WORK)/fixtures/$(4).tsv) 2>&1) || status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne $(2) ] || ! grep -qF -- "$(3)" <<< "$$output"; then \
	    echo "spare-check-selftest: $(1)$(if $(4), with $(4).tsv) gave exit $$status"; \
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
	$(call spare_check_expect,used,1,spare_005_nand_0/A on state_0)
	$(call spare_check_expect,used,0,2 of 2142 (1 gate and 1 flop),used_logic)
	$(call spare_check_expect,used,1,spare_005_nand_0/Y on fixture_used_logic,used_flop)
	$(call spare_check_expect,used,1,3 listed names are no usable spare cell of the layout: clkbuf_0_core_clk,used_stranger)
	$(call spare_check_expect,clocked,0,spare-check: PASS,used_logic)
	$(call spare_check_expect,off_tie,1,spare_005_nand_0/B on spare_006_tie_net,used_logic)
	$(call spare_check_expect,chained,1,spare_005_flop_0/QN on fixture_chain_link (scan),used_flop)
	$(call spare_check_expect,used,2,input not read,absent)
	@echo "spare-check-selftest: PASS"

# Spare cases of the floorplan and scan check, on copies of the placed layout
# A layout that holds spares keeps its own, and one without gets the fixtures' set. Only the lines
# on spares are judged, because each copy shares every other finding of the layout. The cases with
# a list are those of the spare check.
FLOORPLAN_FIXTURES = $(SPARE_WORK)/floorplan
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --floorplan $(RESULTS)/pdn.def --flow flow --placed

spare_comma := ,

define floorplan_expect
	@echo "floorplan-check-selftest: $(1)$(if $(3), with $(3).tsv) must print" $(2)
	@output=$$($(FLOORPLAN_CHECK) $(FLOORPLAN_FIXTURES)/$(1).def $(if $(3),--used $(FLOORPLAN_FIXTURES)/$(3).tsv) 2>&1 || true); \
	  grep -E "spare|check_floorplan: (PASS|FAIL)" <<< "$$output"; \
	  for line in $(2); do \
	    grep -qxF -- "$$line" <<< "$$output" || { echo "floorplan-check-selftest: $(1) does not print '$$line'"; exit 1; }; \
	  done
endef

floorplan-check-selftest:
	@test -f $(RESULTS)/placed.def && test -f $(RESULTS)/pdn.def \
	  || { echo "floorplan-check-selftest: $(RESULTS) holds no placed layout"; exit 1; }
	$(SPARE_FIXTURES) --base $(RESULTS)/placed.def --out $(FLOORPLAN_FIXTURES) --only good chained clocked used
	$(call floorplan_expect,good,"pass: no spare cell is on a clock net" "pass: no spare flip-flop is on a scan chain")
	$(call floorplan_expect,chained,"FAIL: no spare flip-flop is on a scan chain (1$(spare_comma) such as spare_005_flop_0)")
	$(call floorplan_expect,clocked,"FAIL: no spare cell is on a clock net (1$(spare_comma) such as spare_005_flop_0/CLK)")
	$(call floorplan_expect,used,"FAIL: no spare cell is on a clock net (1$(spare_comma) such as spare_005_flop_0/CLK)")
	$(call floorplan_expect,used,"pass: every listed spare is a spare cell of the layout" \
	  "pass: no spare cell is on a clock net" "pass: no spare flip-flop is on a scan chain",used_logic)
	$(call floorplan_expect,used,"FAIL: no spare cell is on a clock net (1$(spare_comma) such as spare_005_flop_0/CLK)",used_gate)
	$(call floorplan_expect,used,"FAIL: every listed spare is a spare cell of the layout (3$(spare_comma) such as clkbuf_0_core_clk)",used_stranger)
	$(call floorplan_expect,chained,"FAIL: no spare flip-flop is on a scan chain (1$(spare_comma) such as spare_005_flop_0)",used_flop)
	@echo "floorplan-check-selftest: PASS"

# Spare cases of the scan shift check, on copies of the final netlist
# The added flop fails on a chain and on a clock net. Listed, it passes on a chain and fails on a
# clock net off the chains, and a listed name that is no spare fails. A list without it leaves it
# failing.
scan-shift-selftest: scan-shift-spare-selftest

SCAN_SPARE_LISTS = $(SCAN_WORK)/selftest

scan-shift-spare-selftest:
	$(SPARE_FIXTURES) --out $(SCAN_SPARE_LISTS) --lists-only
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)/selftest --spare-case chain
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)/selftest --spare-case clock
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)/selftest --spare-case chain \
	  --used $(SCAN_SPARE_LISTS)/used_selftest.tsv --spare-pass
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)/selftest --spare-case clock \
	  --used $(SCAN_SPARE_LISTS)/used_selftest.tsv --spare-expect "used spare flop spare_selftest_flop is in no chain"
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)/selftest --spare-case chain \
	  --used $(SCAN_SPARE_LISTS)/used_selftest_stranger.tsv --spare-expect "no usable spare cell of the netlist: spare_200_nand_0"
	$(PYTHON) scripts/scan_shift.py $(SCAN_ARGUMENTS) --work $(SCAN_WORK)/selftest --spare-case clock \
	  --used $(SCAN_SPARE_LISTS)/used_gate.tsv --spare-expect "spare_selftest_flop/CLK on core_clk"
