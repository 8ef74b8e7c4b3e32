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

# Compare release 2.1's chip as built here with release 2.1's own final DEF, given on the command line
# (RELEASE_2_1_DEF=.../6_final.def). The record FIFO's macro now stands in a generate block of its
# wrapper, so its instance and its tie cells carry the block's name, and the DEF lists them in
# another order. The comparison names them back and sorts both files' lines.
.PHONY: compare-2-1-layout
compare-2-1-layout: build/chip/$(CHIP_FINAL).def
	test -n "$(RELEASE_2_1_DEF)" || { echo "compare FAIL: give RELEASE_2_1_DEF, release 2.1's chip DEF"; exit 1; }
	mkdir -p $(RECORDS_BUILD)
	sed 's/u_sram\.g_macro\.u_macro/u_sram.u_macro/g; s/u_sram_g_macro_u_macro/u_sram_u_macro/g' $< \
	  | sort > $(RECORDS_BUILD)/chip_2_1_renamed.sorted
	sort $(RELEASE_2_1_DEF) > $(RECORDS_BUILD)/chip_2_1_release.sorted
	cmp $(RECORDS_BUILD)/chip_2_1_renamed.sorted $(RECORDS_BUILD)/chip_2_1_release.sorted
	@echo "compare PASS: release 2.1's chip is release 2.1's layout, but for the FIFO macro's and its ties' names and the line order"
