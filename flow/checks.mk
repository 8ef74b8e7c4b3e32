# Project checks beside sign-off

CHECK_BUILD := build/checks$(if $(filter chip_deep,$(CHIP_PRODUCT)),/chip_deep)
LANE_BUILD ?= build/lane
CHIP_BUILD ?= build/chip
TIMER ?= sta
PARASITICS ?= openroad

# Check the released chip once it exists; CHECK_CHIP_STAGE=5_place checks the placed one
CHECK_CHIP_STAGE ?= $(CHIP_FINAL)
CHECK_CHIP_DEF := $(CHIP_BUILD)/$(CHECK_CHIP_STAGE).def
CHECK_CHIP_NETLIST := $(if $(filter 5_place $(CHIP_FINAL),$(CHECK_CHIP_STAGE)),$(CHIP_BUILD)/$(CHECK_CHIP_STAGE).v,\
                      $(CHECK_BUILD)/timing/chip_$(CHECK_CHIP_STAGE).v)
CHECK_LANE_DEF := $(LANE_BUILD)/$(LANE_FINAL).def
CHECK_LANE_NETLIST := $(LANE_BUILD)/$(LANE_FINAL).v
CHECK_LANE_LEF := $(LANE_VIEWS)/ppmrx_lane.lef
CHECK_SIGNOFF := build/signoff

# The grade of the checks that depend on it, 133 or 150
# Its period reaches the checks' own commands alone. Set on make's command line, CORE_PERIOD would
# reach the flow too, and a layout that a check's prerequisites rebuild would take the wrong grade.
CHECK_GRADE ?= 150
CHECK_SUFFIX := $(if $(filter 150,$(CHECK_GRADE)),_150,)
CHECK_PERIOD := $(if $(filter 150,$(CHECK_GRADE)),6.666,7.5)

.PHONY: checks checks-bad check-reset check-reset-bad check-scan check-scan-lane check-scan-chip \
        check-scan-bad check-utilization check-utilization-bad check-keepout check-keepout-bad \
        check-flat-timing check-flat-timing-bad check-ir check-ir-case check-ir-bad check-exceptions \
        check-exceptions-bad check-liberty check-liberty-bad

checks: check-reset check-scan check-utilization check-keepout check-flat-timing check-ir check-exceptions
checks-bad: check-reset-bad check-scan-bad check-utilization-bad check-keepout-bad check-flat-timing-bad \
            check-ir-case check-ir-bad check-exceptions-bad check-liberty-bad

# Reset from an unknown state, on the RTL and the netlists that exist
# The chip netlist is the synthesized one; its lanes are the routed lane where it exists, else the RTL.
check-reset:
	mkdir -p $(CHECK_BUILD)/reset
	python3 scripts/reset_sim.py --simulator '$(SIM)' --out $(CHECK_BUILD)/reset --chip-rtl --lane-rtl \
	  --chip-design designs/$(CHIP_PRODUCT).json \
	  $(if $(wildcard $(CHIP_BUILD)/synth.v),--chip-netlist $(CHIP_BUILD)/synth.v) \
	  $(if $(wildcard $(CHECK_LANE_NETLIST)),--lane-netlist $(CHECK_LANE_NETLIST)) \
	  2>&1 | tee $(CHECK_BUILD)/reset.log

# Show that the reset check refuses a lane whose decision flag has no reset
check-reset-bad:
	mkdir -p $(CHECK_BUILD)/reset_bad
	! python3 scripts/reset_sim.py --simulator '$(SIM)' --out $(CHECK_BUILD)/reset_bad \
	  --lane-netlist tests/cases/reset_sim/bad_lane.v > $(CHECK_BUILD)/reset_bad.log
	grep FAIL $(CHECK_BUILD)/reset_bad.log
	@echo "the reset simulation refuses the bad case, as it should"

# Shift through every chain of the routed lane and of the chip
check-scan: check-scan-lane check-scan-chip

check-scan-lane: $(CHECK_LANE_NETLIST)
	mkdir -p $(CHECK_BUILD)/scan
	python3 scripts/scan_shift.py lane $(CHECK_LANE_NETLIST) --simulator '$(SIM)' --out $(CHECK_BUILD)/scan \
	  2>&1 | tee $(CHECK_BUILD)/scan_lane.log

check-scan-chip: $(CHECK_CHIP_NETLIST) $(CHECK_LANE_NETLIST)
	mkdir -p $(CHECK_BUILD)/scan
	python3 scripts/scan_shift.py chip $(CHECK_CHIP_NETLIST) $(CHECK_LANE_NETLIST) --simulator '$(SIM)' \
	  --out $(CHECK_BUILD)/scan 2>&1 | tee $(CHECK_BUILD)/scan_chip.log

# Show that the scan check refuses a chain with a flop that does not shift
check-scan-bad:
	mkdir -p $(CHECK_BUILD)/scan_bad
	! python3 scripts/scan_shift.py lane tests/cases/scan_shift/bad_lane.v --simulator '$(SIM)' \
	  --out $(CHECK_BUILD)/scan_bad > $(CHECK_BUILD)/scan_bad.log
	grep FAIL $(CHECK_BUILD)/scan_bad.log
	@echo "the scan simulation refuses the bad case, as it should"
	! python3 scripts/scan_shift.py lane tests/cases/scan_shift/bad_spare_unchained.v --simulator '$(SIM)' \
	  --out $(CHECK_BUILD)/scan_bad > $(CHECK_BUILD)/scan_bad_spare.log
	grep "FAIL: 1 scan flops lie on no chain" $(CHECK_BUILD)/scan_bad_spare.log
	! python3 scripts/scan_shift.py lane tests/cases/scan_shift/bad_spare_select.v --simulator '$(SIM)' \
	  --out $(CHECK_BUILD)/scan_bad > $(CHECK_BUILD)/scan_bad_select.log
	grep "selects the scan input by another signal than scan_en" $(CHECK_BUILD)/scan_bad_select.log
	@echo "the scan check refuses a clocked spare flop off the chains and one whose multiplexer misses scan_en, as it should"

# Count both levels' cells and macros over the chip core
check-utilization: $(CHECK_CHIP_DEF) $(CHECK_LANE_DEF)
	mkdir -p $(CHECK_BUILD)
	python3 scripts/check_utilization.py $(CHECK_CHIP_DEF) $(CHECK_LANE_DEF) --product $(CHIP_PRODUCT) 2>&1 | tee $(CHECK_BUILD)/utilization.log

# Show that the utilization check refuses an overfull core
check-utilization-bad:
	mkdir -p $(CHECK_BUILD)
	! python3 scripts/check_utilization.py tests/cases/check_utilization/chip.def \
	  tests/cases/check_utilization/lane.def > $(CHECK_BUILD)/utilization_bad.log
	grep FAIL $(CHECK_BUILD)/utilization_bad.log
	! python3 scripts/check_utilization.py tests/cases/check_utilization/chip_large_die.def \
	  tests/cases/check_utilization/lane.def > $(CHECK_BUILD)/utilization_bad_outline.log
	grep "outline over the specification's" $(CHECK_BUILD)/utilization_bad_outline.log
	@echo "the utilization check refuses the bad cases, as it should"

# Keep core cells and core wiring out of the front end's keep-out
check-keepout: $(CHECK_CHIP_DEF) $(CHECK_LANE_LEF)
	mkdir -p $(CHECK_BUILD)
	python3 scripts/check_keepout.py $(CHECK_CHIP_DEF) --lef $(CHECK_LANE_LEF) 2>&1 | tee $(CHECK_BUILD)/keepout.log

# Show that the keep-out check refuses a cell and wires inside the ring
check-keepout-bad:
	mkdir -p $(CHECK_BUILD)
	! python3 scripts/check_keepout.py tests/cases/check_keepout/chip.def > $(CHECK_BUILD)/keepout_bad.log
	grep FAIL $(CHECK_BUILD)/keepout_bad.log
	@echo "the keep-out check refuses the bad case, as it should"

# Estimate an unrouted chip's wires, and write the netlist that they name
CHECK_ESTIMATE_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM)/lib/$(CHIP_FIFO)_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  views/photon_fe/photon_fe_slow_1p08V_125C.lib $(LANE_BUILD)/views/ppmrx_lane_slow_1p08V_125C.lib
$(CHECK_BUILD)/timing/chip_%.spef $(CHECK_BUILD)/timing/chip_%.v &: $(CHIP_BUILD)/%.def $(CHECK_LANE_LEF) \
    scripts/estimate_parasitics.tcl
	mkdir -p $(CHECK_BUILD)/timing
	ESTIMATE_DEF=$< ESTIMATE_SPEF=$(CHECK_BUILD)/timing/chip_$*.spef ESTIMATE_NETLIST=$(CHECK_BUILD)/timing/chip_$*.v \
	  ESTIMATE_LEFS='views/photon_fe/photon_fe.lef $(CHECK_LANE_LEF)' ESTIMATE_LIBERTY='$(CHECK_ESTIMATE_LIBERTY)' \
	  $(PARASITICS) -no_init -no_splash -exit -threads $(THREADS) scripts/estimate_parasitics.tcl \
	  2>&1 | tail -3

# The routed chip is timed with its extracted parasitics, and an earlier stage with estimated ones
ifeq ($(CHECK_CHIP_STAGE),$(CHIP_FINAL))
CHECK_TIMING_NETLIST := $(CHIP_BUILD)/$(CHIP_FINAL).v
CHECK_CHIP_SPEF := $(CHIP_BUILD)/$(CHIP_FINAL)_{corner}.spef
CHECK_CHIP_SPEF_FILES := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(CHIP_BUILD)/$(CHIP_FINAL)_$(corner).spef)
else
CHECK_TIMING_NETLIST := $(CHECK_BUILD)/timing/chip_$(CHECK_CHIP_STAGE).v
CHECK_CHIP_SPEF := $(CHECK_BUILD)/timing/chip_$(CHECK_CHIP_STAGE).spef
CHECK_CHIP_SPEF_FILES := $(CHECK_CHIP_SPEF)
endif

# Time the chip flat with its lanes, and measure the core clock from its pad to every register
check-flat-timing: $(CHECK_TIMING_NETLIST) $(CHECK_LANE_NETLIST) $(CHECK_CHIP_SPEF_FILES) $(LANE_SPEF)
	mkdir -p $(CHECK_BUILD)/timing$(CHECK_SUFFIX)
	CORE_PERIOD=$(CHECK_PERIOD) python3 scripts/flat_timing.py chip $(CHECK_TIMING_NETLIST) $(CHECK_LANE_NETLIST) --top ppmrx_chip \
	  --sdc '$(CHIP_CONSTRAINTS)/{mode}.sdc' --spef '$(CHECK_CHIP_SPEF)' \
	  --block-spef '$(LANE_BUILD)/$(LANE_FINAL)_{corner}.spef' --clock core_clk --clock-pin u_fe/clk \
	  --timer $(TIMER) --jobs 2 --out $(CHECK_BUILD)/timing$(CHECK_SUFFIX) 2>&1 | tee $(CHECK_BUILD)/flat_timing$(CHECK_SUFFIX).log

# Show that the timing check refuses a front-end clock far behind the registers
check-flat-timing-bad:
	mkdir -p $(CHECK_BUILD)/timing_bad
	! python3 scripts/flat_timing.py chip tests/cases/flat_timing/bad_chip.v --top bad_chip \
	  --sdc 'tests/cases/flat_timing/{mode}.sdc' --modes func --clock core_clk --clock-pin u_fe/clk \
	  --timer $(TIMER) --out $(CHECK_BUILD)/timing_bad > $(CHECK_BUILD)/flat_timing_bad.log
	grep FAIL $(CHECK_BUILD)/flat_timing_bad.log
	@echo "the timing check refuses the bad case, as it should"
	mkdir -p $(CHECK_BUILD)/timing_bad_shift
	! python3 scripts/flat_timing.py chip tests/cases/flat_timing/bad_shift.v --top bad_shift \
	  --sdc 'tests/cases/flat_timing/bad_shift_{mode}.sdc' --clock core_clk --clock-pin u_fe/clk \
	  --timer $(TIMER) --out $(CHECK_BUILD)/timing_bad_shift > $(CHECK_BUILD)/flat_timing_bad_shift.log
	grep "skew .* in shift at slow, over" $(CHECK_BUILD)/flat_timing_bad_shift.log
	! grep "in func at .*, over" $(CHECK_BUILD)/flat_timing_bad_shift.log
	@echo "the timing check refuses skew in mode shift alone, as it should"

# Add the levels' drops and check the straps, from both levels' whole sign-off runs
check-ir: $(CHECK_CHIP_DEF) $(CHECK_LANE_DEF)
	mkdir -p $(CHECK_BUILD)
	python3 scripts/check_ir.py --lane $(CHECK_SIGNOFF)/$(LANE_SIGNOFF)$(CHECK_SUFFIX) --chip $(CHECK_SIGNOFF)/$(CHIP_SIGNOFF)$(CHECK_SUFFIX) \
	  --lane-def $(CHECK_LANE_DEF) --chip-def $(CHECK_CHIP_DEF) --lef $(CHECK_LANE_LEF) \
	  2>&1 | tee $(CHECK_BUILD)/ir$(CHECK_SUFFIX).log
	mkdir -p $(CHIP_BUILD)/handoff
	grep -E '^(VDDA|VSSA):' $(CHECK_BUILD)/ir$(CHECK_SUFFIX).log > $(CHIP_BUILD)/handoff/photon_fe_ir_$(CHECK_GRADE).rpt

# Run the IR check on a small hand-made case that meets every limit
check-ir-case:
	mkdir -p $(CHECK_BUILD)
	python3 scripts/check_ir.py --lane tests/cases/check_ir/good/lane --chip tests/cases/check_ir/good/chip \
	  --lane-def tests/cases/check_ir/lane.def --chip-def tests/cases/check_ir/chip.def \
	  2>&1 | tee $(CHECK_BUILD)/ir_case.log

# Show that the IR check refuses drops and a rail current over their limits
check-ir-bad:
	mkdir -p $(CHECK_BUILD)
	! python3 scripts/check_ir.py --lane tests/cases/check_ir/bad/lane --chip tests/cases/check_ir/bad/chip \
	  --lane-def tests/cases/check_ir/lane.def --chip-def tests/cases/check_ir/chip.def \
	  > $(CHECK_BUILD)/ir_bad.log
	grep FAIL $(CHECK_BUILD)/ir_bad.log
	@echo "the IR check refuses the bad case, as it should"

# Prove the false paths inside one clock on the routed chip
# The netlists are not prerequisites, so that the check never starts a chip run. It fails when they are missing.
check-exceptions:
	mkdir -p $(CHECK_BUILD)
	python3 scripts/check_exceptions.py $(CHECK_CHIP_NETLIST) $(CHECK_LANE_NETLIST) --rtl-root . \
	  --sdc '$(CHIP_CONSTRAINTS)/{mode}.sdc' --var CORE_PERIOD=$(CHECK_PERIOD) 2>&1 | tee $(CHECK_BUILD)/exceptions$(CHECK_SUFFIX).log

# Show that the proof refuses a lock flag that also reaches a plain register, an unproved multicycle
# path, and the main line's constraints without a grade
check-exceptions-bad:
	mkdir -p $(CHECK_BUILD)/exceptions_bad
	lock_net=$$(sed -n 's/^ *\.lock(\([^)]*\)).*/\1/p' $(CHECK_CHIP_NETLIST)); \
	  sed '/u_core\.u_regfile\.ready\$$_DFF/,/;/ s/\.D([^)]*)/.D('"$$lock_net"')/' $(CHECK_CHIP_NETLIST) \
	  > $(CHECK_BUILD)/exceptions_bad/chip.v
	! python3 scripts/check_exceptions.py $(CHECK_BUILD)/exceptions_bad/chip.v $(CHECK_LANE_NETLIST) \
	  --sdc '$(CHIP_CONSTRAINTS)/{mode}.sdc' --var CORE_PERIOD=$(CHECK_PERIOD) > $(CHECK_BUILD)/exceptions_bad.log
	grep "ready.* not the first stage of a synchronizer" $(CHECK_BUILD)/exceptions_bad.log
	grep FAIL $(CHECK_BUILD)/exceptions_bad.log
	cp $(CHIP_CONSTRAINTS)/shift.sdc $(CHECK_BUILD)/exceptions_bad/shift.sdc
	{ cat $(CHIP_CONSTRAINTS)/func.sdc; echo 'set_multicycle_path 2 -setup -to [get_ports {out_data[*]}]'; } \
	  > $(CHECK_BUILD)/exceptions_bad/func.sdc
	! python3 scripts/check_exceptions.py $(CHECK_CHIP_NETLIST) $(CHECK_LANE_NETLIST) \
	  --sdc '$(CHECK_BUILD)/exceptions_bad/{mode}.sdc' --var CORE_PERIOD=$(CHECK_PERIOD) > $(CHECK_BUILD)/exceptions_bad_sdc.log
	grep "set_multicycle_path .* has no proof" $(CHECK_BUILD)/exceptions_bad_sdc.log
	grep FAIL $(CHECK_BUILD)/exceptions_bad_sdc.log
	! python3 scripts/check_exceptions.py $(CHECK_CHIP_NETLIST) $(CHECK_LANE_NETLIST) \
	  --sdc 'constraints/chip/{mode}.sdc' > $(CHECK_BUILD)/exceptions_bad_period.log
	grep "the constraints stop: .*CORE_PERIOD is not set" $(CHECK_BUILD)/exceptions_bad_period.log
	@echo "the exception proof refuses the bad cases, as it should"

# Hold the placed chip to its floorplan: outline and utilization, the keep-out, the pad ring's sides and
# order with the analog pads in place, and the reach of the spare groups
.PHONY: check-floorplan-chip
check-floorplan-chip: $(CHIP_BUILD)/5_place.def $(CHECK_LANE_DEF) $(CHECK_LANE_LEF)
	$(MAKE) CHECK_CHIP_STAGE=5_place check-utilization check-keepout
	$(MAKE) PADRING_ORDER_DEF=$(CHIP_BUILD)/5_place.def check-padring-order
	mkdir -p $(CHECK_BUILD)
	python3 scripts/check_spares.py $(CHIP_BUILD)/5_place.def --bound $(SPARE_BOUND_CHIP) \
	  2>&1 | tee $(CHECK_BUILD)/spares_placed.log

# Each cell defined once in the Liberty that a sign-off run's timer read at each corner
# By default the check reads the six whole runs of the sign-off; CHECK_LIBERTY_RUNS=$(CHIP_BUILD)/early
# reads the placed chip's early run. It never starts a run, and fails where a run's timer scripts are missing.
CHECK_LIBERTY_RUNS ?= $(addprefix $(CHECK_SIGNOFF)/,lane lane_150 chip chip_150 chip_deep chip_deep_150)
check-liberty:
	mkdir -p $(CHECK_BUILD)
	python3 scripts/check_liberty.py $(CHECK_LIBERTY_RUNS) 2>&1 | tee $(CHECK_BUILD)/liberty.log

# Show that the check refuses the kit's two pad libraries of one corner, one file read twice, a timer script
# without its list of Liberty files, and a run without timer scripts
check-liberty-bad:
	mkdir -p $(CHECK_BUILD)
	! python3 scripts/check_liberty.py tests/cases/check_liberty/shadowed > $(CHECK_BUILD)/liberty_bad_shadowed.log
	grep "sg13g2_IOPadIn is defined in sg13g2_io_slow_1p08V_3p0V_125C.lib, sg13g2_io_slow_1p35V_3p0V_125C.lib" \
	  $(CHECK_BUILD)/liberty_bad_shadowed.log
	! python3 scripts/check_liberty.py tests/cases/check_liberty/twice > $(CHECK_BUILD)/liberty_bad_twice.log
	grep "sg13g2_io_slow_1p08V_3p0V_125C.lib is read 2 times" $(CHECK_BUILD)/liberty_bad_twice.log
	! python3 scripts/check_liberty.py tests/cases/check_liberty/unread > $(CHECK_BUILD)/liberty_bad_unread.log
	grep "0 lines set ::so::libs" $(CHECK_BUILD)/liberty_bad_unread.log
	! python3 scripts/check_liberty.py tests/cases/check_liberty/missing > $(CHECK_BUILD)/liberty_bad_missing.log
	grep "no timer script" $(CHECK_BUILD)/liberty_bad_missing.log
	@echo "the Liberty check refuses the bad cases, as it should"
