# The project's testbenches
# The benches in tb/ are held as released with release 1.4. The tests and expectations added since then
# stand in the patches beside this file, one per bench, and make writes the patched copies into
# build/bench/tb. The design descriptions and sign-off configurations name those copies.

BENCH_SRC := build/bench
BENCH_PATCHES := $(sort $(wildcard tests/bench/*.patch))

.PHONY: bench-src

bench-src: $(BENCH_SRC)/patched.txt

$(BENCH_SRC)/patched.txt: $(BENCH_PATCHES) $(wildcard tb/*.sv)
	@rm -rf $(BENCH_SRC)
	@mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	@for patch in $(BENCH_PATCHES); do \
	  echo "bench: applying $$patch"; \
	  patch -d $(BENCH_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@{ echo "# Testbenches, patched copies written by tests/bench/bench.mk"; \
	   for patch in $(BENCH_PATCHES); do sha256sum $$patch; done; } > $@

# Every rule that simulates the design reads the patched benches
bench fourstate fourstate-final fourstate-final-selftest macro-clock macro-clock-selftest macro-clock-bench-selftest \
	output-depth-selftest random-starts random-starts-selftest sim sim-random: bench-src
