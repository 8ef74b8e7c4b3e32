# Spare cells

SPARE_CHECK_BUILD := build/checks/spares
SPARE_CASES := tests/cases/check_spares

# Distance from any register to the nearest group, in um, as the specification's floorplan derives it
SPARE_BOUND_LANE := 160
SPARE_BOUND_CHIP := 250

.PHONY: check-spares check-spares-lane check-spares-chip check-spares-bad

check-spares: check-spares-lane check-spares-chip

# Check the ties, the unloaded outputs and the reach of the groups on each final level
check-spares-lane: $(LANE_BUILD)/$(LANE_FINAL).def
	mkdir -p $(SPARE_CHECK_BUILD)
	python3 scripts/check_spares.py $< --bound $(SPARE_BOUND_LANE) 2>&1 | tee $(SPARE_CHECK_BUILD)/lane.log

check-spares-chip: $(CHIP_BUILD)/$(CHIP_FINAL).def
	mkdir -p $(SPARE_CHECK_BUILD)
	python3 scripts/check_spares.py $< --bound $(SPARE_BOUND_CHIP) \
	  2>&1 | tee $(SPARE_CHECK_BUILD)/$(CHIP_PRODUCT).log

# Show that the check refuses each bad case for its own fault, and passes the good one
SPARE_BAD_CASES := untied_input:'FAIL spare_0_nand2: input B on d' \
                   loaded_output:'FAIL spare_0_buf: output X on spare_out' \
                   far_register:'FAIL register data_reg' \
                   no_spares:'FAIL spares: no spare cells' \
                   unreadable:'FAIL parse: line 16' \
                   scan_flop_off_chain:'FAIL spare_0_flop: output Q on chain loads data_gate/A, off the scan chain'
check-spares-bad:
	mkdir -p $(SPARE_CHECK_BUILD)
	python3 scripts/check_spares.py $(SPARE_CASES)/good.def --bound $(SPARE_BOUND_LANE) > $(SPARE_CHECK_BUILD)/good.log
	python3 scripts/check_spares.py $(SPARE_CASES)/scan_flop.def --bound $(SPARE_BOUND_LANE) > $(SPARE_CHECK_BUILD)/scan_flop.log
	@echo "the spare check passes the good cases, with a spare flop off and on a scan chain"
	for entry in $(SPARE_BAD_CASES); do \
	  name=$${entry%%:*}; \
	  ! python3 scripts/check_spares.py $(SPARE_CASES)/$$name.def --bound $(SPARE_BOUND_LANE) \
	    > $(SPARE_CHECK_BUILD)/$$name.log || exit 1; \
	  grep -F "$${entry#*:}" $(SPARE_CHECK_BUILD)/$$name.log || exit 1; \
	  echo "the spare check refuses $$name, as it should"; \
	done
	! python3 scripts/check_spares.py $(SPARE_CASES)/good.def --bound $(SPARE_BOUND_LANE) \
	  --used $(SPARE_CASES)/used_tied.txt > $(SPARE_CHECK_BUILD)/used_tied.log
	grep -F 'FAIL spare_0_nand2: input A still on the tie net' $(SPARE_CHECK_BUILD)/used_tied.log
	@echo "the spare check refuses a used spare left on its tie, as it should"
