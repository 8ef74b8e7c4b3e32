# Bankswallow-PPMRX

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# Kit, with the cells' views from the open flow's copy that sign-off reads
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef

include tools/tools.mk
include flow/lane.mk
-include flow/chip.mk
include flow/checks.mk

.PHONY: help ci
help:
	@echo "lane: make lane-synth lane-floorplan lane-pdn lane-stitch lane-place lane-views"
	@echo "chip: make chip-floorplan chip-pdn chip-stitch chip-place"
	@echo "checks: make ci (benches, coverage, mutants, model tests, both levels through placement, own checks)"

# Checks on every landing
ci: ci-bench ci-model ci-lane ci-chip ci-checks

# Own checks on the placed chip, and each on its bad case
ci-checks: ci-chip
	$(MAKE) CHECK_CHIP_STAGE=5_place check-reset check-scan check-utilization check-keepout check-exceptions \
	  check-reset-bad check-scan-bad check-utilization-bad check-keepout-bad check-flat-timing-bad \
	  check-ir-case check-ir-bad check-exceptions-bad

# Testbenches, coverage and mutants at both levels
ci-bench:
	signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants --out build/ci/lane -j 8
	signoff run signoff/chip.toml --only lock,design,bench,coverage,mutants --out build/ci/chip -j 8

# Reference model's own tests
ci-model:
	python3 -m pytest -q model/tests

# Regenerate the testbench cases from the reference model
.PHONY: cases ci-bench ci-model ci-checks
cases:
	python3 model/make_cases.py
