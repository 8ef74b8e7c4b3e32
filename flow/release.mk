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

# Build both levels to their final layouts and views
# A build failure stops here, since nothing after it can be judged.
signoff-build:
	$(MAKE) lane-final lane-views $(LANE_BUILD)/$(LANE_FINAL).v
	$(MAKE) chip-final chip-macro-timing

# Sign off each level at each grade, lane before chip, then run every own check on the routed chip
# Each run takes its grade from its configuration, never from the flow's CORE_PERIOD.
SIGNOFF_RUN := env -u CORE_PERIOD signoff run
signoff-steps: signoff-build
	rm -rf $(SIGNOFF_LOGS) $(SIGNOFF_RESULTS)
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,lane-signoff,$(SIGNOFF_RUN) signoff/$(LANE_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,lane_150-signoff,$(SIGNOFF_RUN) signoff/$(LANE_SIGNOFF_150).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,chip-signoff,$(SIGNOFF_RUN) signoff/$(CHIP_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,chip_150-signoff,$(SIGNOFF_RUN) signoff/$(CHIP_SIGNOFF_150).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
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

# Print each configuration's verdict and each check's result, and fail on any failure
signoff: signoff-steps
	@echo
	@echo "signoff summary"
	@for run in lane lane_150 chip chip_150; do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$run-signoff.log | tail -1); \
	  echo "  $$run: $${verdict:-no verdict line}"; \
	done
	@sed 's/^/  /' $(SIGNOFF_RESULTS)
	@! grep -q '^FAIL' $(SIGNOFF_RESULTS)
	@echo "signoff: every step passed"
