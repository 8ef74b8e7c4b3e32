# First timing of the routed release 1.2 layouts at the 150 MHz grade

GRADE_BUILD := build/grade-1
GRADE_PERIOD := 6.666
GRADE_LANE_NETLIST := $(LANE_BUILD)/7_final.v
GRADE_LANE_SPEF := $(LANE_BUILD)/7_final_{corner}.spef
GRADE_LANE_LIBERTY := $(LANE_BUILD)/views_1.1/ppmrx_lane_{corner}.lib
GRADE_CHIP_NETLIST := $(CHIP_BUILD)/$(CHIP_FINAL).v
GRADE_CHIP_SPEF := $(CHIP_BUILD)/$(CHIP_FINAL)_{corner}.spef
GRADE_INPUTS := $(GRADE_LANE_NETLIST) $(CHIP_BUILD)/$(CHIP_FINAL).gds $(LANE_BUILD)/7_final.gds \
                $(ECO_BUILD)/chip/synth.v $(LANE_VIEWS_1_1)/ppmrx_lane.lef
# Every endpoint is listed, so that each class of path shows its worst one, failing or not.
GRADE_FLAT = CORE_PERIOD=$(GRADE_PERIOD) TIMING_LIST_SLACK=1000 python3 scripts/flat_timing.py

.PHONY: grade-1 grade-paths-bad

# Time both levels by sign-off, and the chip flat and with its lanes' views, prove the false paths
# inside one clock under the grade's constraints, then sort the paths by class. A timing run that
# finds failing paths exits 1, which is what is expected here; any other outcome stops the target.
grade-1: $(GRADE_INPUTS)
	mkdir -p $(GRADE_BUILD)
	signoff run signoff/lane_150.toml --only timing --out $(GRADE_BUILD)/lane_150 -j $(THREADS) \
	  > $(GRADE_BUILD)/lane_150.log || test $$? -eq 1
	signoff run signoff/chip_150.toml --only timing --out $(GRADE_BUILD)/chip_150 -j $(THREADS) \
	  > $(GRADE_BUILD)/chip_150.log || test $$? -eq 1
	$(GRADE_FLAT) lane $(GRADE_LANE_NETLIST) --top ppmrx_lane --sdc 'constraints/lane/{mode}.sdc' \
	  --spef '$(GRADE_LANE_SPEF)' --clock clk --timer $(TIMER) --jobs $(THREADS) --out $(GRADE_BUILD)/lane \
	  > $(GRADE_BUILD)/lane.log || test $$? -eq 1
	$(GRADE_FLAT) chip $(GRADE_CHIP_NETLIST) --top ppmrx_chip --sdc 'constraints/chip/{mode}.sdc' \
	  --spef '$(GRADE_CHIP_SPEF)' --block-liberty '$(GRADE_LANE_LIBERTY)' --clock core_clk \
	  --clock-pin u_fe/clk --timer $(TIMER) --jobs $(THREADS) --out $(GRADE_BUILD)/chip \
	  > $(GRADE_BUILD)/chip.log || test $$? -eq 1
	$(GRADE_FLAT) chip $(GRADE_CHIP_NETLIST) $(GRADE_LANE_NETLIST) --top ppmrx_chip \
	  --sdc 'constraints/chip/{mode}.sdc' --spef '$(GRADE_CHIP_SPEF)' --block-spef '$(GRADE_LANE_SPEF)' \
	  --clock core_clk --clock-pin u_fe/clk --timer $(TIMER) --jobs $(THREADS) --out $(GRADE_BUILD)/flat \
	  > $(GRADE_BUILD)/flat.log || test $$? -eq 1
	python3 scripts/check_exceptions.py $(GRADE_CHIP_NETLIST) $(GRADE_LANE_NETLIST) \
	  --sdc 'constraints/chip/{mode}.sdc' --var CORE_PERIOD=$(GRADE_PERIOD) > $(GRADE_BUILD)/exceptions.log
	python3 scripts/grade_paths.py --period $(GRADE_PERIOD) --signoff $(GRADE_BUILD) --out $(GRADE_BUILD) \
	  lane=$(GRADE_BUILD)/lane chip=$(GRADE_BUILD)/chip flat=$(GRADE_BUILD)/flat | tee $(GRADE_BUILD)/classes.txt

# Show that the sort refuses a session table with an unparsed line and missing sessions
grade-paths-bad:
	mkdir -p $(GRADE_BUILD)/bad
	! python3 scripts/grade_paths.py --period $(GRADE_PERIOD) --out $(GRADE_BUILD)/bad \
	  lane=tests/cases/grade_paths/bad > $(GRADE_BUILD)/bad.log
	grep "endpoints_setup_func_slow.tsv:2: unparsed line" $(GRADE_BUILD)/bad.log
	grep "grade paths FAIL" $(GRADE_BUILD)/bad.log
	@echo "the path sort refuses the bad case, as it should"
