# ECO 2's sources: a TIMEOUT of 1 acts as 2 in the 1 GHz grade, in a copy of ECO 1's patched sources, from which
# the grade is built

ECO2_DIR ?= $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_JSON := eco2/design.json
# The changes of the RTL, the bench and the reference model, applied in this order to a copy of ECO 1's patched
# sources, then the mend's change of ECO 2's bench. ECO2_RTL_PATCH= leaves the grade's RTL in the copy, for the
# sign-off fault that runs the new bench on it.
ECO2_RTL_PATCH ?= eco2/rtl.patch
ECO2_PATCHES ?= $(ECO2_RTL_PATCH) eco2/tb.patch eco2/model.patch mend/eco2_tb.patch
ECO2_COPIED := rtl tb model tests

.PHONY: eco2-src eco2-model-test

eco2-src: $(ECO2_SRC)/copy.key

$(ECO2_SRC)/source.key: $(ECO_SRC)/copy.key $(ECO2_PATCHES) make/eco2.mk flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(ECO2_PATCHES))

# The copy is made again whole whenever ECO 1's copy or a patch changes, so that no patch is applied twice.
$(ECO2_SRC)/copy.key: $(ECO2_SRC)/source.key
	rm -rf $(addprefix $(ECO2_SRC)/,$(ECO2_COPIED))
	mkdir -p $(ECO2_SRC)
	tar cf - -C $(ECO_SRC) $(ECO2_COPIED) | tar xf - -C $(ECO2_SRC)
	set -e; for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch; done
	cp $< $@

# The reference model's tests on the patched copy
eco2-model-test: eco2-src
	cd $(ECO2_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

# ECO 2's metal-only stage on the grade's routed base (flow/eco2.tcl) and its sign-off configuration
# (signoff/are_top_1ghz_eco2.toml) built the grade's delivered layout from release 1.4 up to release 1.7. Release
# 1.8 lays out the grade anew from these sources, so they are no longer built.
