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

.PHONY: help ci
help:
	@echo "lane: make lane-synth lane-floorplan lane-pdn lane-stitch lane-place lane-views"
	@echo "checks: make ci-lane (synthesis to placement, equivalence, floorplan check)"

# Checks on every landing
ci: ci-lane
