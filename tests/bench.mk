# Testbench runs that must fail

BENCH_BAD_OUT ?= build/bench_bad

.PHONY: bench-bad bench-revision-bad bench-latency-bad bench-period-bad bench-schedule-bad
.PHONY: bench-loss-bad bench-loop-bad
bench-bad: bench-revision-bad bench-latency-bad bench-period-bad bench-schedule-bad
bench-bad: bench-loss-bad bench-loop-bad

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
	$(SIM) tb/lane/files.f ppmrx_lane_tb +case=ties +case_root=$(BENCH_BAD_OUT)/lane/ +period_ns=6.666 > $(BENCH_BAD_OUT)/schedule.log 2>&1 || true
	grep -q "meta.hex has no loop schedule in words 2 and 3" $(BENCH_BAD_OUT)/schedule.log
	grep -q "^BENCH FAIL" $(BENCH_BAD_OUT)/schedule.log
	! grep -q "BENCH PASS" $(BENCH_BAD_OUT)/schedule.log

# Run the chip runs of the lane-enable and lock-loss logic on hand-made mutants of it
.PHONY: feature-mutants
feature-mutants:
	mkdir -p build/mutants
	python3 tests/enable_mutants.py --out build/mutants/enable 2>&1 | tee build/mutants/enable.log
	python3 tests/lock_mutants.py --out build/mutants/lock 2>&1 | tee build/mutants/lock.log
