# Galveston-ARE build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SIGNOFF_CONFIG := signoff/are_top.toml
# Extra options of the sign-off run, such as --record, which writes its figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

include tools/tools.mk
include make/flow.mk
include make/checks.mk
include make/configuration.mk
include make/eco.mk
include make/grade.mk
include make/eco2.mk
include make/sram128.mk
include make/narrow.mk
include make/base2.mk
include make/handoff.mk
include make/proofs.mk

.PHONY: help ci ci-checks model model-test cases signoff-ci signoff signoff-release

# Landing checks, two at a time, each one's output kept together

ci:
	$(MAKE) -j2 --output-sync=recurse ci-checks

ci-checks: model-test signoff-ci flow-ci checks-ci eco-model-test base2-ci grade-ci eco2-model-test \
  sram128-ci narrow-ci

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# Sign-off: every result from the committed files to GDS, the own checks, the whole sign-off run, then the
# cell count by class with that run's power; then the 850 MHz block of the mended sources (are_top-base2) laid
# out anew with the same, and the hand-off views of its layout, whose IR report comes from its sign-off run.
# Beside that chain the 1 GHz grade with its spare cells, its own checks, sign-off run and cell count, and after
# both the grade's hand-off views, which are compared with the 850 MHz block's. Beside both the two derivatives, with 256x128 ingress SRAMs and
# in the narrower outline, from synthesis to GDS with their own checks. Their sign-off runs and cell counts
# follow when both chains have ended, since a third sign-off run beside two others ran out of memory, and their
# hand-off views come last. Every step runs even when one misses, and a miss fails the target as sign-off's
# FAIL does.
signoff: flow-layout eco-src eco2-src sram128-src
	status=0; \
	$(MAKE) -j4 --output-sync=recurse signoff-release grade-signoff sram128-prepare narrow-prepare || status=1; \
	$(MAKE) -j3 --output-sync=recurse sram128-run narrow-run grade-handoff || status=1; \
	$(MAKE) -j2 --output-sync=recurse sram128-handoff narrow-handoff || status=1; \
	exit $$status

signoff-release:
	status=0; \
	$(MAKE) -k checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) cell-report || status=1; \
	$(MAKE) base2-signoff || status=1; \
	$(MAKE) -k handoff-release || status=1; \
	exit $$status

help:
	@echo "make ci         checks that run on every landing"
	@echo "make signoff    every level from a clean checkout to GDS, the whole sign-off, the 850 MHz block, the 1 GHz"
	@echo "                grade, and the derivatives with 256x128 ingress SRAMs and in the narrower outline"
	@echo "make handoff    the views for the switch top, from the 850 MHz block, the grade's and the derivatives' layouts"
	@echo "make base2-layout  the 850 MHz block of the mended sources under build/base2"
	@echo "make grade-layout  the 1 GHz grade's layout under build/grade1ghz"
	@echo "make eco-src    the patched RTL, bench and model of ECO 1 and the mend under build/eco1/src"
	@echo "make sram128-layout  the derivative with 256x128 ingress SRAMs under build/sram128"
	@echo "make narrow-layout  the derivative in the narrower outline under build/narrow"
	@echo "make model      model check of the round rules (outside CI, needs rumur)"
	@echo "make cases      regenerate tests/cases from the reference model"

# Reference model

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 model/gen_cases.py

MURPHI_BUILD := $(BUILD)/murphi
MURPHI_MODEL := model/murphi/are_rounds.m

model:
	bash model/murphi/run.sh $(MURPHI_MODEL) $(MURPHI_BUILD)
