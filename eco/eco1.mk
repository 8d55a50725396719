# ECO 1: counters that clear on read, made on the spares of release 1.4

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_SOURCE_PATCHES := $(wildcard eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/model.patch)

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/patched.txt

# Patch copies of the RTL, testbenches and model
# The released sources stay as they are, and only the copies carry the change.
$(ECO1_SRC)/patched.txt: $(ECO1_SOURCE_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv model/*.py)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_SOURCE_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@{ echo "# Sources of ECO 1, patched copies written by eco/eco1.mk"; \
	   for patch in $(ECO1_SOURCE_PATCHES); do sha256sum $$patch; done; } > $@
