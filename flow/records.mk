# Worst paths and exceptions for the run records

RECORDS_BUILD := build/paths
RECORDS_SIGNOFF := build/signoff
LANE_BUILD ?= build/lane
CHIP_BUILD ?= build/chip
TIMER ?= sta

RECORDS_CHIP_ARGS = chip $(CHIP_BUILD)/$(CHIP_FINAL).v $(LANE_BUILD)/$(LANE_FINAL).v --top ppmrx_chip \
  --spef '$(CHIP_BUILD)/$(CHIP_FINAL)_{corner}.spef' --block-spef '$(LANE_BUILD)/$(LANE_FINAL)_{corner}.spef' \
  --signoff $(RECORDS_SIGNOFF)/$(CHIP_SIGNOFF) --timer $(TIMER) --jobs 4

.PHONY: path-report-chip path-report-lane path-report-bad

# Summarize the routed chip, flat with its lanes
path-report-chip:
	mkdir -p $(RECORDS_BUILD)/$(notdir $(CHIP_BUILD))
	python3 scripts/path_report.py $(RECORDS_CHIP_ARGS) --sdc '$(CHIP_CONSTRAINTS)/{mode}.sdc' \
	  --out $(RECORDS_BUILD)/$(notdir $(CHIP_BUILD)) 2>&1 | tee $(RECORDS_BUILD)/$(notdir $(CHIP_BUILD)).log

# Summarize the routed lane alone
path-report-lane:
	mkdir -p $(RECORDS_BUILD)/lane
	python3 scripts/path_report.py lane $(LANE_BUILD)/$(LANE_FINAL).v --top ppmrx_lane --sdc '$(LANE_CONSTRAINTS)/{mode}.sdc' \
	  --spef '$(LANE_BUILD)/$(LANE_FINAL)_{corner}.spef' --signoff $(RECORDS_SIGNOFF)/$(LANE_SIGNOFF) --timer $(TIMER) --jobs 4 \
	  --out $(RECORDS_BUILD)/lane 2>&1 | tee $(RECORDS_BUILD)/lane.log

# Show that the report refuses a false path inside core_clk that no proof covers
path-report-bad:
	mkdir -p $(RECORDS_BUILD)/bad
	! python3 scripts/path_report.py $(RECORDS_CHIP_ARGS) --sdc '$(CHIP_CONSTRAINTS)/{mode}.sdc' \
	  --sdc tests/cases/path_report/extra_false_path.sdc --corners slow --out $(RECORDS_BUILD)/bad \
	  > $(RECORDS_BUILD)/bad.log
	grep -A1 "extra_false_path.sdc:5 " $(RECORDS_BUILD)/bad/path_report.txt | grep "NOT COVERED"
	grep "path report FAIL" $(RECORDS_BUILD)/bad.log
	@echo "the path report refuses the bad case, as it should"
