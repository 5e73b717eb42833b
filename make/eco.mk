# Functional ECO 1: saturating ABORTS and LATE counters on the routed database of release 1.1

ECO_NAME := eco1
ECO_DIR ?= $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/are_top_eco1.toml
ECO_JSON := eco/design.json
# The changes of the RTL, the bench and the reference model, applied in this order to a copy of the release
ECO_PATCHES ?= eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_COPIED := $(shell git ls-files rtl tb model 2>/dev/null)

.PHONY: eco-src

eco-src: $(ECO_SRC)/copy.key

$(ECO_SRC)/source.key: $(ECO_COPIED) $(ECO_PATCHES) make/eco.mk flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(ECO_PATCHES))

# The copy is made again whole whenever a source or patch changes, so that no patch is applied twice.
$(ECO_SRC)/copy.key: $(ECO_SRC)/source.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	set -e; for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	cp $< $@
