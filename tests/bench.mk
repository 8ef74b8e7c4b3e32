# Testbench runs that must fail

BENCH_BAD_OUT ?= build/bench_bad

LANE_BAD := bench-schedule-bad bench-meta-short-bad bench-push-bad bench-freeze-status-bad \
  bench-symbol-count-bad bench-symbol-end-bad bench-slip-pending-bad bench-slip-done-bad \
  bench-lane-period-bad

.PHONY: bench-bad bench-revision-bad bench-latency-bad bench-period-bad bench-loss-bad bench-loop-bad $(LANE_BAD)
bench-bad: bench-revision-bad bench-latency-bad bench-period-bad bench-loss-bad bench-loop-bad $(LANE_BAD)

comma := ,

# Copy lane case $(2) into the case root $(1) with meta.hex word $(3) set to $(4)
define lane_case_with_word
	rm -rf $(1)
	mkdir -p $(1)
	cp -r tests/cases/lane/$(2) $(1)/
	awk 'NR == $(3) + 2 { $$0 = sprintf("%08X", $(4)) } { print }' \
	  tests/cases/lane/$(2)/meta.hex > $(1)/$(2)/meta.hex
endef

# Run lane case $(2) from the case root $(1) at 7.5 ns with the plusargs $(3), into $(1).log
define run_bad_lane
	$(SIM) tb/lane/files.f ppmrx_lane_tb +case=$(2) +case_root=$(1)/ +period_ns=7.5 $(3) \
	  > $(1).log 2>&1 || true
endef

# Expect the run logged in $(1) to fail, first with the message $(2)
define expect_bench_fail
	grep -q "^BENCH FAIL $(2)" $(1)
	! grep -q "BENCH PASS" $(1)
endef

# Expect release 1.1's REVISION, which no later chip reads
bench-revision-bad:
	mkdir -p $(BENCH_BAD_OUT)
	$(SIM) tb/chip/files.f ppmrx_chip_tb +case=enable +revision=0101 > $(BENCH_BAD_OUT)/revision.log 2>&1 || true
	grep -q "read of REVISION: [0-9A-Fa-f]*, expected 00000101" $(BENCH_BAD_OUT)/revision.log
	grep -q "^BENCH FAIL" $(BENCH_BAD_OUT)/revision.log
	! grep -q "BENCH PASS" $(BENCH_BAD_OUT)/revision.log

# Expect a loop latency beyond the 32-cycle bound, which no chip may show
bench-latency-bad:
	mkdir -p $(BENCH_BAD_OUT)
	$(SIM) tb/chip/files.f ppmrx_chip_tb +case=workload +loop_latency=33 > $(BENCH_BAD_OUT)/latency.log 2>&1 || true
	grep -q "loop latency [0-9]* cycles, expected 33" $(BENCH_BAD_OUT)/latency.log
	grep -q "^BENCH FAIL" $(BENCH_BAD_OUT)/latency.log
	! grep -q "BENCH PASS" $(BENCH_BAD_OUT)/latency.log

# Run the 133.3 MHz cases at the 150 MHz period
bench-period-bad:
	mkdir -p $(BENCH_BAD_OUT)
	$(SIM) tb/chip/files.f ppmrx_chip_tb +case=workload +case_root=tests/cases/chip/ +period_ns=6.666 > $(BENCH_BAD_OUT)/period.log 2>&1 || true
	grep -q "core_clk 6.666 ns, but the cases in tests/cases/chip/ are made for 7500 ps" $(BENCH_BAD_OUT)/period.log
	grep -q "^BENCH FAIL" $(BENCH_BAD_OUT)/period.log
	! grep -q "BENCH PASS" $(BENCH_BAD_OUT)/period.log

# Put the lock losses one edge before the first that leaves a write frame room at 7.5 ns
bench-loss-bad:
	rm -rf $(BENCH_BAD_OUT)/loss
	mkdir -p $(BENCH_BAD_OUT)/loss
	sed '$$ s/.*/00000100/' tests/cases/chip/release.hex > $(BENCH_BAD_OUT)/loss/release.hex
	$(SIM) tb/chip/files.f ppmrx_chip_tb +case=resets +case_root=$(BENCH_BAD_OUT)/loss/ > $(BENCH_BAD_OUT)/loss.log 2>&1 || true
	grep -q "lock-loss edge 256 from $(BENCH_BAD_OUT)/loss/release.hex is before edge 257" $(BENCH_BAD_OUT)/loss.log
	grep -q "^BENCH FAIL" $(BENCH_BAD_OUT)/loss.log
	! grep -q "BENCH PASS" $(BENCH_BAD_OUT)/loss.log

# Run the gains run on the register file of the first 2.0 fix (commit 8595d56), the later of
# the two older measurements, since a run can fail it too. No lane closes two 25-cycle symbols
# in a row, so no clamp read fails it, but it keeps a measurement open through the core soft
# reset and ends it at the restart's first NCO load with 63. The read at edge 94 of segment 4
# sees that at 7.5 ns only, since at 6.666 ns the read comes after the second load.
bench-loop-bad:
	mkdir -p $(BENCH_BAD_OUT)
	python3 tests/old_regfile.py first-fix $(BENCH_BAD_OUT)/regfile_first_fix.sv
	sed 's#^rtl/chip/ppmrx_regfile.sv$$#$(BENCH_BAD_OUT)/regfile_first_fix.sv#' tb/chip/files.f > $(BENCH_BAD_OUT)/files_first_fix.f
	grep -q "^$(BENCH_BAD_OUT)/regfile_first_fix.sv$$" $(BENCH_BAD_OUT)/files_first_fix.f
	$(SIM) $(BENCH_BAD_OUT)/files_first_fix.f ppmrx_chip_tb +case=gains > $(BENCH_BAD_OUT)/loop.log 2>&1 || true
	grep -q "lane 1 loop latency 63 cycles at edge 94 (symbol 1, after the first NCO load of the restart), expected 26" $(BENCH_BAD_OUT)/loop.log
	grep -q "^BENCH FAIL" $(BENCH_BAD_OUT)/loop.log
	! grep -q "BENCH PASS" $(BENCH_BAD_OUT)/loop.log

# Run a lane case whose meta.hex lacks the loop schedule
bench-schedule-bad:
	rm -rf $(BENCH_BAD_OUT)/lane
	mkdir -p $(BENCH_BAD_OUT)/lane
	cp -r tests/cases/lane/ties $(BENCH_BAD_OUT)/lane/
	head -n 3 tests/cases/lane/ties/meta.hex > $(BENCH_BAD_OUT)/lane/ties/meta.hex
	$(SIM) tb/lane/files.f ppmrx_lane_tb +case=ties +case_root=$(BENCH_BAD_OUT)/lane/ +period_ns=7.5 > $(BENCH_BAD_OUT)/schedule.log 2>&1 || true
	grep -q "meta.hex has no loop schedule in words 2 and 3" $(BENCH_BAD_OUT)/schedule.log
	grep -q "^BENCH FAIL" $(BENCH_BAD_OUT)/schedule.log
	! grep -q "BENCH PASS" $(BENCH_BAD_OUT)/schedule.log

# Run a lane case whose meta.hex ends before the period in word 9
bench-meta-short-bad:
	rm -rf $(BENCH_BAD_OUT)/meta_short
	mkdir -p $(BENCH_BAD_OUT)/meta_short
	cp -r tests/cases/lane/ties $(BENCH_BAD_OUT)/meta_short/
	head -n 10 tests/cases/lane/ties/meta.hex > $(BENCH_BAD_OUT)/meta_short/ties/meta.hex
	$(call run_bad_lane,$(BENCH_BAD_OUT)/meta_short,ties)
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/meta_short.log,case ties: .*meta.hex has no core_clk period in word 9)

# Expect the decision push a cycle late, where no lost decision can match it
bench-push-bad:
	$(call lane_case_with_word,$(BENCH_BAD_OUT)/push,nominal,4,28)
	$(call run_bad_lane,$(BENCH_BAD_OUT)/push,nominal,+backpressure)
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/push.log,stat_dec_lost in a cycle without a decision push (s_close + 28))

# Expect the freeze status a cycle late
bench-freeze-status-bad:
	$(call lane_case_with_word,$(BENCH_BAD_OUT)/freeze_status,freeze_odd,5,3)
	$(call run_bad_lane,$(BENCH_BAD_OUT)/freeze_status,freeze_odd)
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/freeze_status.log,after symbol 29: stat_frozen 1 freeze symbol 30$(comma) expected 0 and 0)

# Expect the symbol count a cycle late
bench-symbol-count-bad:
	$(call lane_case_with_word,$(BENCH_BAD_OUT)/symbol_count,ties,6,3)
	$(call run_bad_lane,$(BENCH_BAD_OUT)/symbol_count,ties)
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/symbol_count.log,stat_symbol 1$(comma) expected 0)

# Run the slip case with every symbol's end set to its close in freeze.hex
bench-symbol-end-bad:
	rm -rf $(BENCH_BAD_OUT)/symbol_end
	mkdir -p $(BENCH_BAD_OUT)/symbol_end
	cp -r tests/cases/lane/slip $(BENCH_BAD_OUT)/symbol_end/
	awk 'NR > 1 { $$0 = substr($$0, 1, 8) "00" substr($$0, 11) } { print }' \
	  tests/cases/lane/slip/freeze.hex > $(BENCH_BAD_OUT)/symbol_end/slip/freeze.hex
	$(call run_bad_lane,$(BENCH_BAD_OUT)/symbol_end,slip)
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/symbol_end.log,no stat_slip_done after symbol 0$(comma) which ends at 31)

# Expect the slip pending flag a cycle late
bench-slip-pending-bad:
	$(call lane_case_with_word,$(BENCH_BAD_OUT)/slip_pending,slip,7,2)
	$(call run_bad_lane,$(BENCH_BAD_OUT)/slip_pending,slip)
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/slip_pending.log,stat_slip_pending high with no slip waiting)

# Expect the slip done strobe a cycle late
bench-slip-done-bad:
	$(call lane_case_with_word,$(BENCH_BAD_OUT)/slip_done,slip,8,2)
	$(call run_bad_lane,$(BENCH_BAD_OUT)/slip_done,slip)
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/slip_done.log,stat_slip_done for symbol 0$(comma) which ends at 50)

# Run the 133.3 MHz lane cases at the 150 MHz period
bench-lane-period-bad:
	mkdir -p $(BENCH_BAD_OUT)
	$(SIM) tb/lane/files.f ppmrx_lane_tb +case=nominal +period_ns=6.666 > $(BENCH_BAD_OUT)/lane_period.log 2>&1 || true
	grep -q "^BENCH FAIL clock 6.666 ns, but the case in tests/cases/lane/nominal/ is made for 7500 ps" $(BENCH_BAD_OUT)/lane_period.log
	! grep -q "BENCH PASS" $(BENCH_BAD_OUT)/lane_period.log

# Run the chip runs of the lane-enable and lock-loss logic on hand-made mutants of it
.PHONY: feature-mutants
feature-mutants:
	mkdir -p build/mutants
	python3 tests/enable_mutants.py --out build/mutants/enable 2>&1 | tee build/mutants/enable.log
	python3 tests/lock_mutants.py --out build/mutants/lock 2>&1 | tee build/mutants/lock.log
