# Sign-off of both levels from the sources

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
	$(MAKE) lane-final lane-views $(LANE_BUILD)/6_final.v
	$(MAKE) lane-final-1.1 lane-views-1.1
	$(MAKE) $(CHIP_RELEASE_TARGETS)

# Sign off the lane, then the chip, then run every own check on the routed chip
signoff-steps: signoff-build
	rm -rf $(SIGNOFF_LOGS) $(SIGNOFF_RESULTS)
	mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,lane-signoff,signoff run signoff/$(LANE_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,chip-signoff,signoff run signoff/$(CHIP_SIGNOFF).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,lane-equivalence,$(MAKE) lane-equiv-1.1)
	$(call signoff_step,chip-equivalence,$(MAKE) chip-equiv)
	$(call signoff_step,spares,$(MAKE) check-spares)
	$(call signoff_step,reset,$(MAKE) check-reset)
	$(call signoff_step,scan-shift,$(MAKE) check-scan)
	$(call signoff_step,flat-timing,$(MAKE) check-flat-timing)
	$(call signoff_step,utilization,$(MAKE) check-utilization)
	$(call signoff_step,keep-out,$(MAKE) check-keepout)
	$(call signoff_step,ir-and-current,$(MAKE) check-ir)
	$(call signoff_step,false-paths,$(MAKE) check-exceptions)
	$(call signoff_step,lane-floorplan-and-scan,$(MAKE) lane-check)

# Print each level's verdict and each check's result, and fail on any failure
signoff: signoff-steps
	@echo
	@echo "signoff summary"
	@for level in lane chip; do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$level-signoff.log | tail -1); \
	  echo "  $$level: $${verdict:-no verdict line}"; \
	done
	@sed 's/^/  /' $(SIGNOFF_RESULTS)
	@! grep -q '^FAIL' $(SIGNOFF_RESULTS)
	@echo "signoff: every step passed"
