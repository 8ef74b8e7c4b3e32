# Sign-off

SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff
SIGNOFF_LOGS := $(SIGNOFF_OUT)/steps
SIGNOFF_RESULTS := $(SIGNOFF_OUT)/summary.txt

.PHONY: signoff signoff-build signoff-steps

# Run one step, log it and note its result, without stopping the others
# Arguments: step name, command
define signoff_step
	@echo "signoff: $(1)"
	@if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	  printf '%-4s  %s\n' $$result "$(1)" >> $(SIGNOFF_RESULTS); \
	  echo "signoff: $(1) $$result (log $(SIGNOFF_LOGS)/$(1).log)"
endef

# Build the lane once and both chips to their final layouts and views
# A build failure stops here, since nothing after it can be judged.
# The two chips are built side by side, six threads each.
.PHONY: signoff-build-chip signoff-build-chip-deep
signoff-build:
	$(MAKE) lane-final lane-views $(LANE_BUILD)/$(LANE_FINAL).v
	$(MAKE) -j2 signoff-build-chip signoff-build-chip-deep
signoff-build-chip:
	$(MAKE) chip-final chip-macro-timing
signoff-build-chip-deep:
	$(MAKE) CHIP_PRODUCT=chip_deep chip-final chip-macro-timing

# The deep-FIFO derivative's own checks, those of release 2.1's chip but for the pad ring, which is
# held to release 2.1's sides and order on the taller die
DEEP := CHIP_PRODUCT=chip_deep
define deep_checks
	$(call signoff_step,chip_deep-equivalence,$(MAKE) $(DEEP) chip-equiv)
	$(call signoff_step,chip_deep-spares,$(MAKE) $(DEEP) check-spares-chip)
	$(call signoff_step,chip_deep-reset,$(MAKE) $(DEEP) check-reset)
	$(call signoff_step,chip_deep-scan-shift,$(MAKE) $(DEEP) check-scan-chip)
	$(call signoff_step,chip_deep-flat-timing,$(MAKE) $(DEEP) check-flat-timing CHECK_GRADE=133)
	$(call signoff_step,chip_deep-flat-timing-150,$(MAKE) $(DEEP) check-flat-timing CHECK_GRADE=150)
	$(call signoff_step,chip_deep-utilization,$(MAKE) $(DEEP) check-utilization)
	$(call signoff_step,chip_deep-keep-out,$(MAKE) $(DEEP) check-keepout)
	$(call signoff_step,chip_deep-ir-and-current,$(MAKE) $(DEEP) check-ir CHECK_GRADE=133)
	$(call signoff_step,chip_deep-ir-and-current-150,$(MAKE) $(DEEP) check-ir CHECK_GRADE=150)
	$(call signoff_step,chip_deep-false-paths,$(MAKE) $(DEEP) check-exceptions CHECK_GRADE=133)
	$(call signoff_step,chip_deep-false-paths-150,$(MAKE) $(DEEP) check-exceptions CHECK_GRADE=150)
	$(call signoff_step,chip_deep-pad-ring,$(MAKE) $(DEEP) check-padring-order)
endef

# Sign off each level of both products at each grade, lane before the chips, then run every own check on
# each routed chip
# Each run takes its grade from its configuration, never from the flow's CORE_PERIOD.
SIGNOFF_RUN := env -u CORE_PERIOD signoff run
signoff-steps: signoff-build
	rm -rf $(SIGNOFF_LOGS) $(SIGNOFF_RESULTS)
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,lane-signoff,$(SIGNOFF_RUN) signoff/$(LANE_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,lane_150-signoff,$(SIGNOFF_RUN) signoff/$(LANE_SIGNOFF_150).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,chip-signoff,$(SIGNOFF_RUN) signoff/$(CHIP_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,chip_150-signoff,$(SIGNOFF_RUN) signoff/$(CHIP_SIGNOFF_150).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,chip_deep-signoff,$(SIGNOFF_RUN) signoff/chip_deep.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,chip_deep_150-signoff,$(SIGNOFF_RUN) signoff/chip_deep_150.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,liberty-once,$(MAKE) check-liberty)
	$(call signoff_step,lane-equivalence,$(MAKE) lane-equiv-routed)
	$(call signoff_step,chip-equivalence,$(MAKE) chip-equiv)
	$(call signoff_step,spares,$(MAKE) check-spares)
	$(call signoff_step,reset,$(MAKE) check-reset)
	$(call signoff_step,scan-shift,$(MAKE) check-scan)
	$(call signoff_step,flat-timing,$(MAKE) check-flat-timing CHECK_GRADE=133)
	$(call signoff_step,flat-timing-150,$(MAKE) check-flat-timing CHECK_GRADE=150)
	$(call signoff_step,utilization,$(MAKE) check-utilization)
	$(call signoff_step,keep-out,$(MAKE) check-keepout)
	$(call signoff_step,ir-and-current,$(MAKE) check-ir CHECK_GRADE=133)
	$(call signoff_step,ir-and-current-150,$(MAKE) check-ir CHECK_GRADE=150)
	$(call signoff_step,false-paths,$(MAKE) check-exceptions CHECK_GRADE=133)
	$(call signoff_step,false-paths-150,$(MAKE) check-exceptions CHECK_GRADE=150)
	$(call signoff_step,pad-ring,$(MAKE) check-padring)
	$(call signoff_step,lane-floorplan-and-scan,$(MAKE) lane-check)
	$(deep_checks)

# Print each configuration's verdict and each check's result, and fail on any failure
signoff: signoff-steps
	@echo
	@echo "signoff summary"
	@for run in lane lane_150 chip chip_150 chip_deep chip_deep_150; do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$run-signoff.log | tail -1); \
	  echo "  $$run: $${verdict:-no verdict line}"; \
	done
	@sed 's/^/  /' $(SIGNOFF_RESULTS)
	@! grep -q '^FAIL' $(SIGNOFF_RESULTS)
	@echo "signoff: every step passed"
