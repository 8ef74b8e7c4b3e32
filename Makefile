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

# Release 2.1: one layout of each level, built at the 150 MHz grade and signed off at both grades
# The flow's period holds against the environment and make's command line, so that no layout is
# built at the other grade. Sign-off and the checks take their grades from their own settings.
override export CORE_PERIOD := 6.666

# Note the flow's period in a file that changes only with it, so that synthesis, and each stage
# after it, is redone when the period changes and not only when a file's date does
FLOW_PERIOD_FILE := build/flow_period
$(FLOW_PERIOD_FILE): FORCE
	mkdir -p $(dir $@)
	if [ "$$(cat $@ 2>/dev/null)" != "$(CORE_PERIOD)" ]; then echo "$(CORE_PERIOD)" > $@; fi
.PHONY: FORCE
FORCE:
LANE_FINAL := 6_final
CHIP_FINAL := 6_final
CHIP_PRODUCT ?= chip
LANE_SIGNOFF := lane
CHIP_SIGNOFF := $(CHIP_PRODUCT)
LANE_SIGNOFF_150 := lane_150
CHIP_SIGNOFF_150 := $(CHIP_PRODUCT)_150
CONSTRAINTS := constraints
CHIP_CONSTRAINTS := $(CONSTRAINTS)/chip
LANE_CONSTRAINTS := $(CONSTRAINTS)/lane

include tools/tools.mk
include flow/lane.mk
include flow/chip.mk
include flow/checks.mk
include flow/bondout.mk
include flow/handoff.mk
include flow/release.mk
include flow/records.mk
include flow/spares.mk
include flow/padring.mk
include flow/formal.mk
include flow/antenna.mk
include tests/bench.mk

.PHONY: help ci
help:
	@echo "lane: make lane-synth lane-floorplan lane-pdn lane-stitch lane-place lane-cts lane-grt lane-route lane-final lane-views"
	@echo "chip: make chip-synth chip-floorplan chip-pdn chip-stitch chip-place chip-cts chip-grt chip-route chip-eco chip-final"
	@echo "checks: make ci (benches, coverage, mutants, model tests, both levels through placement, own checks)"
	@echo "sign-off: make signoff (release 2.1: both levels built from the RTL, signed off at both grades, own checks)"
	@echo "hand-off: make handoff (views under build/handoff, listed in its MANIFEST), make bondout"

# Checks on every landing
ci: ci-bench bench-resets ci-model ci-lane ci-chip ci-checks ci-eco formal-lost formal-window ci-chip-deep

# Own checks on the placed chip and on the Liberty that its early sign-off run read, and each on its bad case
ci-checks: ci-chip
	$(MAKE) CHECK_CHIP_STAGE=5_place check-reset check-scan check-utilization check-keepout check-exceptions \
	  check-reset-bad check-scan-bad check-utilization-bad check-keepout-bad check-flat-timing-bad \
	  check-ir-case check-ir-bad check-exceptions-bad
	$(MAKE) CHECK_LIBERTY_RUNS=$(CHIP_BUILD)/early check-liberty check-liberty-bad

# Testbenches, coverage and mutants at both levels of both products, and the testbenches at the 150 MHz grade
# The chip's sign-off configurations name the routed lane netlist as the lane's model, so it must exist.
# The chip's runs take the pads' cell models from the typical corner's Liberty, which the analog pad's
# entry brings and which is read only when every macro's Liberty, the lane's timing view among them, exists.
ci-bench: $(LANE_BUILD)/$(LANE_FINAL).v $(LANE_VIEWS)/ppmrx_lane.lef
	signoff run signoff/$(LANE_SIGNOFF).toml --only lock,design,bench,coverage,mutants --out build/ci/lane -j 8
	signoff run signoff/$(CHIP_SIGNOFF).toml --only lock,design,bench,coverage,mutants --out build/ci/chip -j 8
	signoff run signoff/$(LANE_SIGNOFF_150).toml --only lock,design,bench --out build/ci/lane_150 -j 8
	signoff run signoff/$(CHIP_SIGNOFF_150).toml --only lock,design,bench --out build/ci/chip_150 -j 8
	signoff run signoff/chip_deep.toml --only lock,design,bench,coverage,mutants --out build/ci/chip_deep -j 8
	signoff run signoff/chip_deep_150.toml --only lock,design,bench --out build/ci/chip_deep_150 -j 8

# Reference model's own tests
ci-model:
	python3 -m pytest -q model/tests

# The spare, pad ring, grade constraints' and marker count's bad cases, the chip bench's runs against a wrong revision,
# loop latency and period, and the lane bench's runs on cases with a wrong period or schedule word
ci-eco:
	$(MAKE) check-spares-bad check-padring-bad check-padring-order-bad bench-bad grade-sdc-bad antenna-strict-bad

# Deep-FIFO derivative
# Its chip runs the same flow in build/chip_deep, in a make of its own, on the lane that both chips share:
# make chip-deep-place runs chip-place for it, and so on.
ifneq ($(CHIP_PRODUCT),chip_deep)
chip-deep-%:
	$(MAKE) CHIP_PRODUCT=chip_deep chip-$*

# The derivative through placement in CI: synthesis, placement, the early sign-off run, the placed
# netlist proved equal to the RTL at depth 1,024, the floorplan checks, and the Liberty that the early run read
.PHONY: ci-chip-deep bondout-deep
bondout-deep:
	$(MAKE) CHIP_PRODUCT=chip_deep bondout

ci-chip-deep:
	$(MAKE) CHIP_PRODUCT=chip_deep ci-chip chip-equiv-place check-floorplan-chip
	$(MAKE) CHIP_PRODUCT=chip_deep CHECK_LIBERTY_RUNS=build/chip_deep/early check-liberty
endif

# Shrink the layout pictures for the documents: both products' final ones and the lane's
# The records of earlier runs keep the pictures that those runs made; make doc/images/chip_deep_place.png
# gives the derivative's placement.
.PHONY: images
images: doc/images/chip_deep_3_1.png doc/images/chip_3_1.png doc/images/lane_2_1.png
doc/images/chip_3_1.png: $(CHIP_BUILD)/$(CHIP_FINAL).png
	magick $< -resize 800x -set comment "Generated by make images from $<" $@
doc/images/chip_deep_3_1.png: build/chip_deep/$(CHIP_FINAL).png
	magick $< -resize 800x -set comment "Generated by make images from $<" $@
doc/images/chip_deep_place.png: build/chip_deep/5_place.png
	magick $< -resize 800x -set comment "Generated by make images from $<" $@
ifneq ($(CHIP_PRODUCT),chip_deep)
build/chip_deep/%.png: build/chip_deep/%.def
	$(MAKE) CHIP_PRODUCT=chip_deep $@
endif
doc/images/lane_2_1.png: $(LANE_BUILD)/$(LANE_FINAL).png
	magick $< -resize 500x -set comment "Generated by make images from $<" $@

# Regenerate the testbench cases from the reference model at both grades, for release 2.1 and
# for the deep-FIFO release 3.0
.PHONY: cases ci-bench ci-model ci-checks ci-eco
cases:
	python3 model/make_cases.py
	python3 model/make_cases.py --period-ps 6666 --chip-root chip_150 --lane-root lane_150
	python3 model/make_cases.py --release 3.0 --chip-root chip_deep
	python3 model/make_cases.py --release 3.0 --period-ps 6666 --chip-root chip_deep_150
