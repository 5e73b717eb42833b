# Galveston-ARE build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SIGNOFF_CONFIG := signoff/are_top.toml

include tools/tools.mk
include make/flow.mk
include make/checks.mk

.PHONY: help ci model model-test cases signoff-ci signoff

# Landing checks

ci: model-test signoff-ci flow-ci checks-ci

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff_ci

help:
	@echo "make ci         checks that run on every landing"
	@echo "make signoff    every level from a clean checkout to GDS, then the whole sign-off"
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
