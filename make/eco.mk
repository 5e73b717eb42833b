# ECO 1's sources: saturating ABORTS and LATE counters, and the mend of release 1.8, in a copy of release 1.1's
# sources, from which every delivered configuration is built

ECO_NAME := eco1
ECO_DIR ?= $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_JSON := eco/design.json
# The changes of the RTL, the bench and the reference model, applied in this order to a copy of the release:
# ECO 1's, then the mend's (held rows, CLEAR, and the crossings' resets), then the second mend's (the crossings'
# checks at a fabric reset, and the bench's tests of a cleared child's rule and of fabric resets with a fast
# fabric clock). ECO_RTL_PATCH= leaves the release's counters in the copy; MEND_FAULT names one of the mends'
# faults (mend/fault_*.patch), applied last, for the sign-off's planted faults.
ECO_RTL_PATCH ?= eco/rtl.patch
MEND_FAULT ?=
MEND_PATCHES := mend/rtl.patch mend/tb.patch mend/model.patch mend/rtl2.patch mend/tb2.patch $(MEND_FAULT)
ECO_PATCHES ?= $(ECO_RTL_PATCH) eco/tb.patch eco/model.patch $(MEND_PATCHES)
ECO_COPIED := $(shell git ls-files rtl tb model tests/cases 2>/dev/null)

.PHONY: eco-src eco-model-test

eco-src: $(ECO_SRC)/copy.key

$(ECO_SRC)/source.key: $(ECO_COPIED) $(ECO_PATCHES) make/eco.mk flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(ECO_PATCHES))

# The copy is made again whole whenever a source or patch changes, so that no patch is applied twice.
$(ECO_SRC)/copy.key: $(ECO_SRC)/source.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	set -e; for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	cp $< $@

# The reference model's tests on the patched copy, the new rule's among them
eco-model-test: eco-src
	cd $(ECO_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

# ECO 1's layout stage on release 1.1's routed database (flow/eco1.tcl) and its sign-off configuration
# (signoff/are_top_eco1.toml) built release 1.2 up to release 1.7. Release 1.8 lays out the mended sources anew
# (make/base2.mk), so they are no longer built.
