# ECO 1: counters that clear on read, made on the spares of release 1.4

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_LAYOUT := $(ECO1)/layout
ECO1_SOURCE_PATCHES := $(wildcard eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/model.patch)
ECO1_NETLIST_PATCH := eco/eco1/netlist.patch
ECO1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco1/design.json"))["files"]))')

.PHONY: eco1-src eco1-synth eco1-equiv-synth eco1-layout eco1-layout-check eco1-timing eco1-equiv-final eco1-spare-check \
	eco1-equiv-final-selftest eco1-cone-check eco1-cone-check-selftest eco1-bench eco1

eco1-src: $(ECO1_SRC)/patched.txt

# Patch copies of the RTL, testbenches and model
# The released sources stay as they are, and only the copies carry the change.
$(ECO1_SRC)/patched.txt: $(ECO1_SOURCE_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv model/*.py)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	ln -s $(CURDIR)/tests $(ECO1_SRC)/tests
	@for patch in $(ECO1_SOURCE_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@{ echo "# Sources of ECO 1, patched copies written by eco/eco1.mk"; \
	   for patch in $(ECO1_SOURCE_PATCHES); do sha256sum $$patch; done; } > $@

# Synthesize the patched RTL into its own folder
# The rules are phony wrappers, because the synthesis rule's own target is the netlist in the given folder.
ECO1_SYNTH_VARS = SYNTH_DIR=$(ECO1)/synth SYNTH_REPORTS=$(ECO1)/synth_reports \
	SYNTH_DESIGN=eco/eco1/design.json SYNTH_RTL_FILES="$(ECO1_RTL_FILES)"

eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth $(ECO1_SYNTH_VARS)

eco1-equiv-synth: eco1-synth
	@mkdir -p $(ECO1)
	$(MAKE) --no-print-directory equiv-synth $(ECO1_SYNTH_VARS) EQUIV_DIR=$(realpath build)/eco1/equiv

# Apply the netlist patch to route-9 in the metal layers alone
# The base layout is read from build/sct and never rebuilt here.
ECO1_METAL_VARS = PATCH=$(ECO1_NETLIST_PATCH) BASE=build/sct METAL_RESULTS=$(ECO1_LAYOUT)

eco1-layout:
	$(MAKE) --no-print-directory metal-eco $(ECO1_METAL_VARS)

# Route and compare the DEF only, without the GDS merge
eco1-layout-check:
	$(MAKE) --no-print-directory $(ECO1_LAYOUT)/metal_eco_compare.txt $(ECO1_METAL_VARS)

# Extract the ECO layout and time every path through the changed nets at both grades and corners
# ECO1_SIGNOFF_SPEF may name sign-off's extraction of the same layout, which is then timed as well.
ECO1_SIGNOFF_SPEF ?=

eco1-timing:
	$(MAKE) --no-print-directory metal-eco-timing $(ECO1_METAL_VARS) $(if $(ECO1_SIGNOFF_SPEF),METAL_SIGNOFF_SPEF=$(ECO1_SIGNOFF_SPEF))

# Final netlist of the ECO against the patched RTL, in two decided proofs
# The patched synthesis is proved equal to the patched RTL, and the ECO's routed netlist to that synthesis.
# A direct proof of the routed netlist against the patched RTL ends with no answer (see tools/README.rst).
ECO1_EQUIV_NETLISTS_VARS = EQUIV_GOLDEN_NETLIST=$(ECO1)/synth/synth.v EQUIV_CANDIDATE_NETLIST=$(ECO1_LAYOUT)/final.v \
	EQUIV_NETLISTS_WORK=$(realpath build)/eco1/equivnetlists

eco1-equiv-final: eco1-equiv-synth
	@test -s $(ECO1_LAYOUT)/final.v || { echo "eco1: no ECO layout in $(ECO1_LAYOUT), run make eco1-layout"; exit 1; }
	$(MAKE) --no-print-directory equiv-netlists $(ECO1_EQUIV_NETLISTS_VARS)

eco1-equiv-final-selftest: eco1-equiv-final
	$(MAKE) --no-print-directory equiv-netlists-selftest $(ECO1_EQUIV_NETLISTS_VARS)

# Gate-level check of the netlist patch against the RTL change, on route-9's netlist before any routing
# Random states and inputs, biased to the counter addresses and saturated counters, are applied to the
# patched and the released netlist, and each register's next state is compared with the change's rule.
ECO1_CONE_CHECK = python3 eco/eco1/cone_check.py --netlist build/sct/final.v --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM

eco1-cone-check:
	$(ECO1_CONE_CHECK) --patch $(ECO1_NETLIST_PATCH)

# Show that the check fails on a patch that leaves one update count load on the event clear
eco1-cone-check-selftest:
	@mkdir -p $(ECO1)/selftest
	grep -v "^connect _127557_/A3 net16366" $(ECO1_NETLIST_PATCH) > $(ECO1)/selftest/netlist_missing_move.patch
	@status=0; $(ECO1_CONE_CHECK) --patch $(ECO1)/selftest/netlist_missing_move.patch || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco1-cone-check-selftest: the broken patch gave exit $$status"; exit 1; fi
	@echo "eco1-cone-check-selftest: PASS"

eco1: eco1-synth eco1-layout eco1-timing

# Spare check on the ECO layout with the list of spares that the change uses
ECO1_SPARE_VARS = SPARE_DEF=$(ECO1_LAYOUT)/final.def SPARE_USED=$(ECO1_LAYOUT)/metal_eco_changes.tsv

eco1-spare-check:
	@test -s $(ECO1_LAYOUT)/metal_eco_changes.tsv || { echo "eco1: no change list in $(ECO1_LAYOUT), run make eco1-layout"; exit 1; }
	$(MAKE) --no-print-directory spare-check $(ECO1_SPARE_VARS)
	python3 eco/eco1/spare_reach.py --def $(ECO1_LAYOUT)/final.def --changes $(ECO1_LAYOUT)/metal_eco_changes.tsv

# The patched design's benches, as sign-off runs them
eco1-bench: eco1-src
	@mkdir -p build/signoff
	signoff run signoff/sct_eco1.toml --only lock,design,bench --out build/signoff/bench_eco1

# Own checks of release 1.4, each on the ECO layout, its netlist and the patched sources
# Route-9's floorplan, placement and scan chains serve where the change keeps them.
ECO1_BASE := build/sct
ECO1_CHECKS := $(ECO1)/checks
ECO1_DESIGN := eco/eco1/design.json
ECO1_GATE_VARS = GATE_NETLIST=$(ECO1_LAYOUT)/final.v SCAN_CHAINS=$(ECO1_BASE)/scan_chains.txt \
	SPARE_USED=$(ECO1_LAYOUT)/metal_eco_changes.tsv SCAN_WORK=$(ECO1_CHECKS)/scan_shift
ECO1_LAYOUT_VARS = RESULTS=$(ECO1_LAYOUT) SPARE_USED=$(ECO1_LAYOUT)/metal_eco_changes.tsv

.PHONY: eco1-own-checks eco1-spare-check-selftest eco1-floorplan-check-selftest eco1-spare-floorplan-check \
	eco1-scan-shift eco1-scan-shift-selftest eco1-fourstate eco1-fourstate-final eco1-fourstate-final-selftest \
	eco1-macro-clock eco1-macro-clock-selftest eco1-macro-clock-bench-selftest eco1-own-checks-figures \
	eco1-own-checks-selftest eco1-tap-compare eco1-output-depth-selftest

# Spare and floorplan checks
eco1-spare-check-selftest:
	$(MAKE) --no-print-directory spare-check-selftest SPARE_WORK=$(ECO1_CHECKS)/spares

eco1-floorplan-check-selftest:
	$(MAKE) --no-print-directory floorplan-check-selftest RESULTS=$(ECO1_BASE) SPARE_WORK=$(ECO1_CHECKS)/spares

eco1-spare-floorplan-check:
	@test -s $(ECO1_LAYOUT)/final.def || { echo "eco1: no ECO layout in $(ECO1_LAYOUT), run make eco1-layout"; exit 1; }
	$(MAKE) --no-print-directory spare-floorplan-check $(ECO1_SPARE_VARS) SPARE_FLOORPLAN=$(ECO1_BASE)/pdn.def

# Scan shift on the ECO netlist
eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO1_GATE_VARS)

eco1-scan-shift-selftest:
	$(MAKE) --no-print-directory scan-shift-selftest $(ECO1_GATE_VARS)

# Four-state runs on the patched RTL and the ECO netlist
# The simulation rules take no design description, so the script is called here with their command.
ECO1_FOURSTATE = $(PYTHON) tests/fourstate/run.py --simulator "$(FOURSTATE_SIMULATOR)" --design $(ECO1_DESIGN)

eco1-fourstate: eco1-src
	$(ECO1_FOURSTATE) --work $(ECO1_CHECKS)/fourstate

eco1-fourstate-final: eco1-src
	$(ECO1_FOURSTATE) --work $(ECO1_CHECKS)/fourstate/final --netlist $(ECO1_LAYOUT)/final.v

eco1-fourstate-final-selftest: eco1-src
	$(ECO1_FOURSTATE) --work $(ECO1_CHECKS)/fourstate/unreset --netlist $(ECO1_LAYOUT)/final.v --unreset '$(UNRESET_FLOP)'

# Replay buffer macro clocks on the patched RTL and benches
eco1-macro-clock: eco1-src
	$(MAKE) --no-print-directory macro-clock MACRO_CLOCK_DESIGN=$(ECO1_DESIGN) MACRO_CLOCK_WORK=$(ECO1_CHECKS)/macro_clock

eco1-macro-clock-selftest: eco1-src
	$(MAKE) --no-print-directory macro-clock-selftest MACRO_CLOCK_DESIGN=$(ECO1_DESIGN) MACRO_CLOCK_WORK=$(ECO1_CHECKS)/macro_clock

eco1-macro-clock-bench-selftest: eco1-src
	$(MAKE) --no-print-directory macro-clock-bench-selftest MACRO_CLOCK_BENCH_DESIGN=$(ECO1_DESIGN) \
	  MACRO_CLOCK_BENCH_CONFIG=signoff/sct_eco1.toml MACRO_CLOCK_BENCH_WORK=$(ECO1_CHECKS)/macro_clock_bench

# Layout figures against the bars
# The ECO's database is held old, because the flow's rule for it in a results folder would route it
# afresh. Figures older than the database are deleted first, so that they are measured again.
eco1-own-checks-figures:
	@test -s $(ECO1_LAYOUT)/final.odb || { echo "eco1: no ECO layout in $(ECO1_LAYOUT), run make eco1-layout"; exit 1; }
	@for mode in $(MEASURE_MODES); do \
	  if [ $(ECO1_LAYOUT)/measure/$$mode.tsv -ot $(ECO1_LAYOUT)/final.odb ]; then rm -f $(ECO1_LAYOUT)/measure/$$mode.tsv; fi; \
	done
	$(MAKE) --no-print-directory -o $(ECO1_LAYOUT)/final.odb own-checks $(ECO1_LAYOUT_VARS)

eco1-own-checks-selftest:
	$(MAKE) --no-print-directory own-checks-selftest $(ECO1_LAYOUT_VARS)

# Memory taps against the ECO's extraction
# The estimates are route-9's, because the change keeps its clock tree and memory taps.
eco1-tap-compare:
	@test -s $(ECO1_LAYOUT)/final.spef || { echo "eco1: no extraction in $(ECO1_LAYOUT), run make eco1-timing"; exit 1; }
	cp $(ECO1_BASE)/tap_search.tsv $(ECO1_LAYOUT)/tap_search.tsv
	$(MAKE) --no-print-directory tap-compare RESULTS=$(ECO1_LAYOUT)

# Output FIFO depth with the patched package
eco1-output-depth-selftest: eco1-src
	$(MAKE) --no-print-directory output-depth-selftest \
	  OUTPUT_DEPTH_SOURCES="$(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(OUTPUT_DEPTH_SOURCES))" OUTPUT_DEPTH_WORK=$(ECO1_CHECKS)/output_depth

# Every own check, each run even where another fails, and any failure fails the target
# The equivalence self-test works on the copies that the proof before it wrote, so that proof is held
# from running a second time.
ECO1_OWN_CHECKS := eco1-spare-check eco1-spare-check-selftest eco1-floorplan-check-selftest eco1-spare-floorplan-check \
	eco1-scan-shift eco1-scan-shift-selftest eco1-fourstate eco1-fourstate-final eco1-fourstate-final-selftest \
	eco1-macro-clock eco1-macro-clock-selftest eco1-macro-clock-bench-selftest eco1-own-checks-figures \
	eco1-own-checks-selftest eco1-tap-compare eco1-equiv-final eco1-equiv-final-selftest eco1-cone-check \
	eco1-cone-check-selftest eco1-output-depth-selftest

eco1-own-checks:
	@failed=""; \
	for target in $(ECO1_OWN_CHECKS); do \
	  case $$target in eco1-equiv-final-selftest) held="-o eco1-equiv-final" ;; *) held="" ;; esac; \
	  echo "eco1-own-checks: $$target"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$held $$target; then result=PASS; else result=FAIL; failed="$$failed $$target"; fi; \
	  echo "eco1-own-checks: $$target $$result after $$((SECONDS - start)) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-own-checks: FAILED:$$failed"; exit 1; fi; \
	echo "eco1-own-checks: PASS, $(words $(ECO1_OWN_CHECKS)) checks"

# Hand-off views of ECO 1's layout, and their read-back
# The layout's files are held old, because the flow's rules for them in a results folder would rebuild
# them from synthesis. ECO1_SIGNOFF_TIMING and ECO1_SIGNOFF_TIMING_1500 name the timing folders of the
# whole sign-off runs of both grades.
ECO1_SIGNOFF_TIMING ?= build/signoff/sct_eco1/timing
ECO1_SIGNOFF_TIMING_1500 ?= build/signoff/sct_eco1_1500/timing
ECO1_VIEWS_VARS = $(foreach file,final.odb final.gds final.v final.spef,-o $(ECO1_LAYOUT)/$(file)) \
	RESULTS=$(ECO1_LAYOUT) RUN=eco-1 SIGNOFF_TIMING=$(ECO1_SIGNOFF_TIMING) SIGNOFF_TIMING_1500=$(ECO1_SIGNOFF_TIMING_1500)

.PHONY: eco1-views eco1-check-views
eco1-views:
	$(MAKE) --no-print-directory views $(ECO1_VIEWS_VARS)

eco1-check-views:
	$(MAKE) --no-print-directory check_views $(ECO1_VIEWS_VARS)
