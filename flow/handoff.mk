# Hand-off views

HANDOFF ?= build/handoff
CHIP_VIEW_DIR ?= $(CHIP_BUILD)/views

.PHONY: handoff chip-abstract

# Write the chip's outline and timing views, one corner a session
CHIP_ABSTRACT := $(CHIP_VIEW_DIR)/$(CHIP_TOP).lef
CHIP_LIBERTY := $(foreach corner,$(CHIP_CORNERS),$(CHIP_VIEW_DIR)/$(CHIP_TOP)_$(corner).lib)
CHIP_LANE_LIBERTY := $(foreach corner,$(CHIP_CORNERS),$(LANE_VIEWS)/$(LANE_TOP)_$(corner).lib)
$(CHIP_ABSTRACT) $(CHIP_LIBERTY) &: $(CHIP_BUILD)/$(CHIP_FINAL).odb $(CHIP_SPEF_FINAL) flow/chip/abstract.tcl $(CHIP_FLOW) \
    $(CHIP_FUNC_SDC) $(CHIP_VIEWS) $(CHIP_LANE_LIBERTY)
	mkdir -p $(CHIP_VIEW_DIR)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(CHIP_VIEW_DIR) VIEW_STAGE=$(CHIP_FINAL) CHIP_LANE_VIEWS=$(LANE_VIEWS) \
	    $(call layout,flow/chip/abstract.tcl,$(CHIP_VIEW_DIR)/abstract_$$corner.log) || exit 1; \
	done
chip-abstract: $(CHIP_ABSTRACT) $(CHIP_LIBERTY)

# Refuse a missing or stale IR report
# It comes from the whole sign-off run's IR check, which the hand-off never starts.
$(CHIP_BUILD)/handoff/photon_fe_ir_%.rpt: $(CHIP_BUILD)/$(CHIP_FINAL).def
	@echo "$@ is missing or older than $<: run make signoff, or the sign-off of both levels and make check-ir CHECK_GRADE=$*" >&2
	@exit 1

# Write the chip's constraints of each mode for each grade, with the core period as a number
GRADES := 133 150
HANDOFF_CHIP_SDC := $(foreach grade,$(GRADES),$(foreach mode,func shift,$(CHIP_BUILD)/handoff/$(CHIP_TOP)_$(mode)_$(grade).sdc))
define chip_grade_sdc
$(CHIP_BUILD)/handoff/$(CHIP_TOP)_%_$(1).sdc: $(CHIP_CONSTRAINTS)/%.sdc scripts/grade_sdc.py
	mkdir -p $$(dir $$@)
	python3 scripts/grade_sdc.py $$< $(1) $$@
endef
$(foreach grade,$(GRADES),$(eval $(call chip_grade_sdc,$(grade))))

# Write the lane's constraints of each mode for each grade as the timer holds them on the routed lane
# Its port budgets come from a helper of the sign-off install, so the written files carry them
# as numbers and source nothing. Each grade's period is given to the timer alone.
HANDOFF_LANE_SDC := $(foreach grade,$(GRADES),$(foreach mode,func shift,$(LANE_BUILD)/handoff/$(LANE_TOP)_$(mode)_$(grade).sdc))
GRADE_PERIOD = $(if $(filter 150,$(1)),6.666,7.5)
define lane_grade_sdc
$(LANE_BUILD)/handoff/$(LANE_TOP)_%_$(1).sdc: $(LANE_BUILD)/$(LANE_FINAL).odb $(LANE_SPEF) $(LANE_CONSTRAINTS)/%.sdc \
    flow/write_sdc.tcl $(FLOW_LIB)
	mkdir -p $(LANE_BUILD)/handoff
	CORE_PERIOD=$(call GRADE_PERIOD,$(1)) SIGNOFF_MODE=$$* SDC_MODE=$$* SDC_ODB=$$< SDC_MACROS=RM_IHPSG13_1P_256x32_c2_bm_bist \
	  SDC_LIBS= SDC_IN=$(LANE_CONSTRAINTS)/$$*.sdc SDC_SPEF=$(LANE_BUILD)/$(LANE_FINAL)_slow_1p08V_125C.spef SDC_OUT=$$@ \
	  SDC_GRADE='$(if $(filter 150,$(1)),150,133.3)' $$(call layout,flow/write_sdc.tcl,$(LANE_BUILD)/handoff/$(LANE_TOP)_$$*_$(1).sdc.log)
endef
$(foreach grade,$(GRADES),$(eval $(call lane_grade_sdc,$(grade))))

HANDOFF_CHIP := $(CHIP_BUILD)/$(CHIP_FINAL).gds $(CHIP_BUILD)/$(CHIP_FINAL).v $(CHIP_SPEF_FINAL) $(HANDOFF_CHIP_SDC) \
    $(CHIP_ABSTRACT) $(CHIP_LIBERTY)
HANDOFF_LANE := $(LANE_BUILD)/$(LANE_FINAL).gds $(LANE_BUILD)/$(LANE_FINAL).v $(LANE_SPEF) $(HANDOFF_LANE_SDC) \
    $(LANE_VIEWS)/$(LANE_TOP).lef $(foreach corner,$(CHIP_CORNERS),$(LANE_VIEWS)/$(LANE_TOP)_$(corner).lib)
HANDOFF_FRONTEND := $(CHIP_VIEWS) views/photon_fe/photon_fe_model.sv

# Write the bond-out from the final chip and hold it to the documented one
# Each product's table in the documents must come out unchanged below its first line, which names
# the layout that it was written from.
HANDOFF_BONDOUT := $(CHIP_BUILD)/handoff/bondout.rst
$(HANDOFF_BONDOUT): $(CHIP_BUILD)/$(CHIP_FINAL).def scripts/bondout.py $(BONDOUT_DOC) doc/bondout.rst
	mkdir -p $(dir $@)
	python3 scripts/bondout.py $< --out $@ $(BONDOUT_OPTIONS) > $@.log
	cmp <(tail -n +2 $@) <(tail -n +2 $(BONDOUT_DOC)) || \
	  { echo "the final chip's bond-out differs from $(BONDOUT_DOC)" >&2; rm -f $@; exit 1; }
HANDOFF_REPORTS := $(foreach grade,$(GRADES),$(CHIP_BUILD)/handoff/photon_fe_timing_$(grade).rpt \
    $(CHIP_BUILD)/handoff/photon_fe_ir_$(grade).rpt)

# Copy a level's layout, netlist and parasitics under its top's name
# Arguments: build folder, top, target folder, final stage
define copy_layout
	cp $(1)/$(4).gds $(3)/$(2).gds
	cp $(1)/$(4).v $(3)/$(2).v
	for corner in $(CHIP_CORNERS); do cp $(1)/$(4)_$$corner.spef $(3)/$(2)_$$corner.spef || exit 1; done
endef

# Collect one chip's views and boundary reports afresh
# Release 2.1's chip goes to chip/ and reports/, the deep-FIFO derivative's to chip_deep/ and
# reports/chip_deep/.
HANDOFF_CHIP_DIR := $(HANDOFF)/$(CHIP_PRODUCT)
HANDOFF_REPORT_DIR := $(HANDOFF)/reports$(if $(filter chip_deep,$(CHIP_PRODUCT)),/chip_deep)
.PHONY: handoff-chip
handoff-chip: $(HANDOFF_CHIP) $(HANDOFF_REPORTS) $(HANDOFF_BONDOUT)
	rm -rf $(HANDOFF_CHIP_DIR)
	mkdir -p $(HANDOFF_CHIP_DIR) $(HANDOFF_REPORT_DIR)
	@echo "handoff: $(CHIP_PRODUCT) from $(CHIP_BUILD)"
	$(call copy_layout,$(CHIP_BUILD),$(CHIP_TOP),$(HANDOFF_CHIP_DIR),$(CHIP_FINAL))
	cp $(HANDOFF_CHIP_SDC) $(CHIP_ABSTRACT) $(CHIP_LIBERTY) $(HANDOFF_BONDOUT) $(HANDOFF_CHIP_DIR)/
	cp $(HANDOFF_REPORTS) $(HANDOFF_REPORT_DIR)/

# Collect every view of both products afresh, and list it with its size and checksum
# Every copy is made again, so that a collection from another build folder never stands as current.
handoff: $(HANDOFF_LANE) $(HANDOFF_FRONTEND)
	rm -rf $(addprefix $(HANDOFF)/,chip chip_deep lane photon_fe reports MANIFEST)
	$(MAKE) handoff-chip
	$(MAKE) CHIP_PRODUCT=chip_deep handoff-chip
	mkdir -p $(addprefix $(HANDOFF)/,lane photon_fe)
	@echo "handoff: lane from $(LANE_BUILD)"
	$(call copy_layout,$(LANE_BUILD),$(LANE_TOP),$(HANDOFF)/lane,$(LANE_FINAL))
	cp $(HANDOFF_LANE_SDC) $(filter $(LANE_VIEWS)/%,$(HANDOFF_LANE)) $(HANDOFF)/lane/
	@echo "handoff: front end"
	cp $(HANDOFF_FRONTEND) $(HANDOFF)/photon_fe/
	! grep -l '^ *source  */' $(HANDOFF)/chip/*.sdc $(HANDOFF)/chip_deep/*.sdc $(HANDOFF)/lane/*.sdc
	empty=$$(find $(HANDOFF) -type f -empty); \
	  if [ -n "$$empty" ]; then echo "handoff: empty files: $$empty" >&2; exit 1; fi
	cd $(HANDOFF) && find chip chip_deep lane photon_fe reports -type f | sort | while read -r file; do \
	  printf '%-44s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

# Show that the grade constraints refuse a file that sources another
.PHONY: grade-sdc-bad
grade-sdc-bad:
	mkdir -p build/handoff_bad
	! python3 scripts/grade_sdc.py $(LANE_CONSTRAINTS)/func.sdc 133 build/handoff_bad/lane_func_133.sdc \
	  > build/handoff_bad/grade_sdc.log 2>&1
	grep "sources a file; nothing written" build/handoff_bad/grade_sdc.log
	test ! -e build/handoff_bad/lane_func_133.sdc
	@echo "the grade constraints refuse the bad case, as they should"
