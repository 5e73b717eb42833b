# The derivative are_top_sram128: release 1.2 (ECO 1 included) with the mend of release 1.8 at 850 MHz, with
# each ingress buffer in two 256x128 SRAMs, laid out anew as a base with spare cells in release 1.1's outline,
# with its pins and M9 straps

SRAM128_DIR ?= $(BUILD)/sram128
SRAM128_SRC := $(SRAM128_DIR)/src
SRAM128_JSON := sram128/design.json
SRAM128_CONFIG := signoff/are_top_sram128.toml
SRAM128_SIGNOFF := $(BUILD)/signoff_sram128
SRAM128_CHECKS_DIR := $(SRAM128_DIR)/ownchecks
SRAM128_HANDOFF_DIR := $(BUILD)/handoff_sram128
SRAM128_CELL_LIMIT := 61500
# The ingress wrapper's change, applied to a copy of ECO 1's patched sources, and a fault patch after it that
# the sign-off's planted fault names (SRAM128_FAULT=sram128/fault_swapped_halves.patch)
SRAM128_FAULT ?=
SRAM128_PATCHES := sram128/rtl.patch $(SRAM128_FAULT)
SRAM128_COPIED := rtl tb model tests

.PHONY: sram128-src

sram128-src: $(SRAM128_SRC)/copy.key

$(SRAM128_SRC)/source.key: $(ECO_SRC)/copy.key $(SRAM128_PATCHES) make/sram128.mk flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(SRAM128_PATCHES))

# The copy is made again whole whenever ECO 1's copy or a patch changes, so that no patch is applied twice.
$(SRAM128_SRC)/copy.key: $(SRAM128_SRC)/source.key
	rm -rf $(addprefix $(SRAM128_SRC)/,$(SRAM128_COPIED))
	mkdir -p $(SRAM128_SRC)
	tar cf - -C $(ECO_SRC) $(SRAM128_COPIED) | tar xf - -C $(SRAM128_SRC)
	set -e; for patch in $(SRAM128_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(SRAM128_SRC) < $$patch; done
	cp $< $@

# Every flow, check and hand-off target of the derivative runs in a make of its own with its folders, design
# description and settings file (flow/grade_sram128.tcl), at release 1.1's period, with release 1.1's pins.
sram128_make = $(MAKE) --no-print-directory DESIGN_JSON=$(SRAM128_JSON) SYNTH_DIR=$(SRAM128_DIR)/synth \
  FLOW_DIR=$(SRAM128_DIR)/flow FLOW_GRADE=sram128 SPARES=1 PIN_SOURCE=$(GRADE_PIN_SOURCE) SIGNOFF_CONFIG=$(SRAM128_CONFIG) \
  CHECKS_DIR=$(SRAM128_CHECKS_DIR) CELL_LIMIT=$(SRAM128_CELL_LIMIT) CELL_POWER=$(SRAM128_SIGNOFF)/power/instances.tsv \
  HANDOFF_DIR=$(SRAM128_HANDOFF_DIR) HANDOFF_SOURCE=$(SRAM128_DIR)/flow HANDOFF_SIGNOFF=$(SRAM128_SIGNOFF)

# The derivative's targets (make/configuration.mk). Its landing checks are the lock, design, bench, coverage and
# mutants of its sources and the placed base's spare cells; its views go to their own folder, with its abstract
# against the 850 MHz block's.
SRAM128_SOURCES := sram128-src
SRAM128_PINS := $(GRADE_PIN_SOURCE)
SRAM128_CI_SIGNOFF := lock,design,bench,coverage,mutants
SRAM128_CI_OUT := $(BUILD)/signoff_sram128_ci
SRAM128_CI_CHECKS := check-spares-placed
SRAM128_CHECKS := check-spares
SRAM128_HANDOFF_LAYOUT := sram128-layout
SRAM128_HANDOFF_CHECKS := check-lef-outline
SRAM128_RUN_FIRST :=
SRAM128_THEN :=

$(eval $(call configuration_targets,sram128,SRAM128))
