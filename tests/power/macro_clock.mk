# Replay buffer macro clock activity

PYTHON ?= python3
MACRO_CLOCK_WORK ?= build/macro_clock

# Design description of another RTL, such as a patched copy
# Left empty, the check reads design.json and its commands stay as they were.
MACRO_CLOCK_DESIGN ?=
MACRO_CLOCK_DESIGN_OPTION = $(if $(MACRO_CLOCK_DESIGN), --design $(MACRO_CLOCK_DESIGN))

.PHONY: macro-clock macro-clock-selftest
macro-clock:
	$(PYTHON) tests/power/macro_clock.py --work $(MACRO_CLOCK_WORK)$(MACRO_CLOCK_DESIGN_OPTION)

# The self-test passes only when the check finds macros over the limit with one gate held open.
# Exit 1 means macros over the limit; a build or run fault exits 2 and fails the self-test too.
macro-clock-selftest:
	@status=0; \
	$(PYTHON) tests/power/macro_clock.py --work $(MACRO_CLOCK_WORK)/stuck --stuck-open$(MACRO_CLOCK_DESIGN_OPTION) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "macro clock: self-test PASS, a gate held open failed the check"; \
	else echo "macro clock: self-test FAILED, exit $$status where the check should have failed"; exit 1; fi
