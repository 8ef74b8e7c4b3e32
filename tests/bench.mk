# Testbench runs that must fail

BENCH_BAD_OUT ?= build/bench_bad

LANE_BAD := bench-schedule-bad bench-meta-short-bad bench-push-bad bench-freeze-status-bad \
  bench-symbol-count-bad bench-symbol-end-bad bench-slip-pending-bad bench-slip-done-bad \
  bench-lane-period-bad

DEPTH_BAD := bench-deep-depth-bad bench-chip-depth-bad bench-write-cycle-bad bench-refusal-bad
RESET_BAD := bench-read-reset-bad

.PHONY: bench-bad bench-revision-bad bench-latency-bad bench-period-bad bench-loss-bad bench-loop-bad $(LANE_BAD) $(DEPTH_BAD) $(RESET_BAD)
bench-bad: bench-revision-bad bench-latency-bad bench-period-bad bench-loss-bad bench-loop-bad $(LANE_BAD) $(DEPTH_BAD) $(RESET_BAD)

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

# Run the deep-FIFO release's cases on release 2.1's 256-record chip. The workload run reads
# the other ID, and the exchange run, which reads no ID, finds the FIFO full at 256 records.
bench-deep-depth-bad:
	mkdir -p $(BENCH_BAD_OUT)
	$(SIM) tb/chip/files.f ppmrx_chip_tb +case=workload +case_root=tests/cases/chip_deep/ \
	  > $(BENCH_BAD_OUT)/deep_depth_id.log 2>&1 || true
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/deep_depth_id.log,read of ID: 50504d31$(comma) expected 50504d32)
	$(SIM) tb/chip/files.f ppmrx_chip_tb +case=enable_exchange +case_root=tests/cases/chip_deep/ \
	  > $(BENCH_BAD_OUT)/deep_depth.log 2>&1 || true
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/deep_depth.log,read of FIFO_LEVEL when full: 00000100$(comma) expected 00000400)

# Run release 2.1's cases on the 1024-record chip. The workload run reads the other ID, and the
# exchange run finds more than 256 records in the FIFO when a 256-record FIFO would be full.
bench-chip-depth-bad:
	mkdir -p $(BENCH_BAD_OUT)
	$(SIM) tb/chip/files_deep.f ppmrx_chip_tb +case=workload \
	  > $(BENCH_BAD_OUT)/chip_depth_id.log 2>&1 || true
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/chip_depth_id.log,read of ID: 50504d32$(comma) expected 50504d31)
	$(SIM) tb/chip/files_deep.f ppmrx_chip_tb +case=enable_exchange \
	  > $(BENCH_BAD_OUT)/chip_depth.log 2>&1 || true
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/chip_depth.log,read of FIFO_LEVEL when full: [0-9a-f]*$(comma) expected 00000100)

# Run the k = 1 bursts of the deep-FIFO stall run at 6.666 ns on a copy of the record FIFO whose
# write buffer passes every accepted record to the macro at once. The store's assertion must
# stop the run.
bench-write-cycle-bad:
	mkdir -p $(BENCH_BAD_OUT)
	sed 's#^  *assign store = ((buffer_count .*#    assign store = accept;#' rtl/chip/ppmrx_record_fifo.sv \
	  > $(BENCH_BAD_OUT)/record_fifo_unbuffered.sv
	grep -q "^    assign store = accept;$$" $(BENCH_BAD_OUT)/record_fifo_unbuffered.sv
	sed 's#^rtl/chip/ppmrx_record_fifo.sv$$#$(BENCH_BAD_OUT)/record_fifo_unbuffered.sv#' tb/chip/files.f \
	  > $(BENCH_BAD_OUT)/files_unbuffered.f
	grep -q "^$(BENCH_BAD_OUT)/record_fifo_unbuffered.sv$$" $(BENCH_BAD_OUT)/files_unbuffered.f
	sed 's#^-f tb/chip/files.f$$#-f $(BENCH_BAD_OUT)/files_unbuffered.f#' tb/chip/files_deep.f \
	  > $(BENCH_BAD_OUT)/files_deep_unbuffered.f
	grep -q "^-f $(BENCH_BAD_OUT)/files_unbuffered.f$$" $(BENCH_BAD_OUT)/files_deep_unbuffered.f
	! $(SIM) $(BENCH_BAD_OUT)/files_deep_unbuffered.f ppmrx_chip_tb +case=stalls \
	  +case_root=tests/cases/chip_deep_150/ +period_ns=6.666 > $(BENCH_BAD_OUT)/write_cycle.log 2>&1
	grep -q "record FIFO store: write enable high on two consecutive edges" $(BENCH_BAD_OUT)/write_cycle.log

# Runs with resets under the reset checks
# The checks bind into the reset control's RTL, so they run here rather than under sign-off,
# which also simulates the netlists.
BENCH_RESET_OUT ?= build/bench_resets
RESET_CASES := resets kchange gains enable_resets stalls
RESET_CONFIGS := chip chip_150 chip_deep chip_deep_150
RESET_RUNS := $(foreach config,$(RESET_CONFIGS),$(foreach case,$(RESET_CASES),$(BENCH_RESET_OUT)/$(config)/$(case).log))

bench_files = $(if $(findstring deep,$(1)),tb/chip/files_deep.f,tb/chip/files.f)
bench_period = $(if $(findstring 150,$(1)),6.666,7.5)

.PHONY: bench-resets
bench-resets:
	$(MAKE) -j4 $(RESET_RUNS)
	@echo "bench-resets: $(words $(RESET_RUNS)) runs passed"

$(BENCH_RESET_OUT)/%.log: FORCE
	mkdir -p $(@D)
	$(SIM) $(call bench_files,$(*D)) ppmrx_chip_tb +case=$(*F) +case_root=tests/cases/$(notdir $(*D))/ \
	  +period_ns=$(call bench_period,$(notdir $(*D))) > $@ 2>&1 || { tail -n 20 $@; exit 1; }
	grep -q "^BENCH PASS" $@

# Run the reset run on a copy of the reset control whose core soft reset clears the FIFO read
# side straight from core_clk. The reset checks must stop the run.
bench-read-reset-bad:
	mkdir -p $(BENCH_BAD_OUT)
	sed 's#^    .rst_n(fifo_read_source_n),#    .rst_n(fifo_source_n),#' rtl/chip/ppmrx_reset_control.sv \
	  > $(BENCH_BAD_OUT)/reset_control_async.sv
	! grep -q "fifo_read_source_n)," $(BENCH_BAD_OUT)/reset_control_async.sv
	sed 's#^rtl/chip/ppmrx_reset_control.sv$$#$(BENCH_BAD_OUT)/reset_control_async.sv#' tb/chip/files.f \
	  > $(BENCH_BAD_OUT)/files_async_reset.f
	grep -q "^$(BENCH_BAD_OUT)/reset_control_async.sv$$" $(BENCH_BAD_OUT)/files_async_reset.f
	! $(SIM) $(BENCH_BAD_OUT)/files_async_reset.f ppmrx_chip_tb +case=resets > $(BENCH_BAD_OUT)/read_reset.log 2>&1
	grep -q "FIFO read side: core soft reset asserted [0-9.]* ns after the last out_clk edge" $(BENCH_BAD_OUT)/read_reset.log

# Run the deep-FIFO stall run with a prediction for segment 1 that puts lane 0's first refused
# record one later and the level before it one lower than the model does
REFUSAL_CASE := tests/cases/chip_deep/stalls
bench-refusal-bad:
	rm -rf $(BENCH_BAD_OUT)/refusal
	mkdir -p $(BENCH_BAD_OUT)/refusal
	cp tests/cases/chip_deep/release.hex $(BENCH_BAD_OUT)/refusal/
	cp -r $(REFUSAL_CASE) $(BENCH_BAD_OUT)/refusal/
	{ sed -n 1p $(REFUSAL_CASE)/overflow_1.hex; \
	  printf '%08X\n' $$((0x$$(sed -n 2p $(REFUSAL_CASE)/overflow_1.hex) + 1)); \
	  sed -n 3,7p $(REFUSAL_CASE)/overflow_1.hex; \
	  printf '%08X\n' $$((0x$$(sed -n 8p $(REFUSAL_CASE)/overflow_1.hex) - 1)); \
	  sed -n 9p $(REFUSAL_CASE)/overflow_1.hex; } > $(BENCH_BAD_OUT)/refusal/stalls/overflow_1.hex
	$(SIM) tb/chip/files_deep.f ppmrx_chip_tb +case=stalls +case_root=$(BENCH_BAD_OUT)/refusal/ \
	  > $(BENCH_BAD_OUT)/refusal.log 2>&1 || true
	$(call expect_bench_fail,$(BENCH_BAD_OUT)/refusal.log,FIFO_LEVEL 1024 with flags 001 at edge [0-9]*$(comma) expected 1023)
	grep -q "lane 0 lost records 256 to [0-9]* of segment 1$(comma) the model refuses from record 257" \
	  $(BENCH_BAD_OUT)/refusal.log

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
