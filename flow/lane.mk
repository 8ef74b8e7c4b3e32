# Lane partition

LANE_BUILD := build/lane
LANE_TOP := ppmrx_lane
LANE_DESIGN := designs/lane.json
LANE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))')
LANE_FUNC_SDC := $(LANE_CONSTRAINTS)/func.sdc
LANE_SHIFT_SDC := $(LANE_CONSTRAINTS)/shift.sdc
LANE_SDC := $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)
LANE_SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

FLOW_LIB := $(wildcard flow/lib/*.tcl)
LANE_SETTINGS := flow/lane/settings.tcl
LANE_VIEWS := $(LANE_BUILD)/views

export LANE_BUILD LANE_CONSTRAINTS

.PHONY: lane-synth lane-floorplan lane-pdn lane-stitch lane-place lane-image lane-views \
        lane-cts lane-grt lane-route lane-eco lane-final lane-equiv-routed \
        lane-equiv lane-check lane-check-bad lane-early ci-lane

lane-synth: $(LANE_BUILD)/synth/synth.v
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-pdn: $(LANE_BUILD)/3_pdn.odb
lane-stitch: $(LANE_BUILD)/4_stitch.odb
lane-place: $(LANE_BUILD)/5_place.odb $(LANE_BUILD)/5_place.png
lane-image: $(LANE_BUILD)/5_place.png
lane-cts: $(LANE_BUILD)/6_1_cts.odb
lane-grt: $(LANE_BUILD)/6_2_grt.odb
lane-route: $(LANE_BUILD)/6_3_route.odb
lane-eco: $(LANE_BUILD)/6_4_eco.odb
lane-final: $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/6_final.png
lane-views: $(LANE_BUILD)/views/ppmrx_lane.lef

# Synthesize the lane
# Its stages guide the equivalence proofs. Enabled words get clock gates with a test enable, which
# the floorplan puts on scan_en.
LANE_CLOCK_GATE := sg13g2_slgcp_1
$(LANE_BUILD)/synth/synth.v: $(LANE_DESIGN) $(LANE_SOURCES) $(LANE_FUNC_SDC) $(SYNTH_SCRIPT) $(FLOW_PERIOD_FILE)
	mkdir -p $(LANE_BUILD)/synth
	$(call synthesize,$(LANE_TOP),$(LANE_SOURCES),$(LANE_FUNC_SDC),$(LANE_BUILD)/synth,$(LANE_SLOW_LIBS),,rst_n,$(LANE_CLOCK_GATE))

# Lay out the synthesized netlist
$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth/synth.v
	cp $< $@

# Lay out the outline, banks and pins, and swap in scan flops
$(LANE_BUILD)/2_floorplan.odb $(LANE_BUILD)/2_floorplan.def &: $(LANE_BUILD)/synth.v \
    flow/lane/floorplan.tcl $(LANE_SETTINGS) $(FLOW_LIB) $(LANE_FUNC_SDC)
	$(call layout,flow/lane/floorplan.tcl,$(LANE_BUILD)/2_floorplan.log)

# Build the power grid
$(LANE_BUILD)/3_pdn.odb $(LANE_BUILD)/3_pdn.def &: $(LANE_BUILD)/2_floorplan.odb \
    flow/lane/pdn.tcl $(LANE_SETTINGS) $(FLOW_LIB)
	$(call layout,flow/lane/pdn.tcl,$(LANE_BUILD)/3_pdn.log)

# Place once and stitch the scan chain
$(LANE_BUILD)/4_stitch.odb $(LANE_BUILD)/4_stitch.def &: $(LANE_BUILD)/3_pdn.odb \
    flow/lane/stitch.tcl flow/lib/spares.tcl $(LANE_SETTINGS) $(FLOW_LIB) $(LANE_FUNC_SDC)
	$(call layout,flow/lane/stitch.tcl,$(LANE_BUILD)/4_stitch.log)

# Place, buffer the ports and repair
$(LANE_BUILD)/5_place.odb $(LANE_BUILD)/5_place.def $(LANE_BUILD)/5_place.v &: $(LANE_BUILD)/4_stitch.odb \
    flow/lane/place.tcl $(LANE_SETTINGS) $(FLOW_LIB) $(LANE_FUNC_SDC)
	$(call layout,flow/lane/place.tcl,$(LANE_BUILD)/5_place.log)

# Build the clock tree and repair setup and hold
$(LANE_BUILD)/6_1_cts.odb $(LANE_BUILD)/6_1_cts.def &: $(LANE_BUILD)/5_place.odb \
    flow/lane/cts.tcl $(LANE_SETTINGS) $(FLOW_LIB) $(LANE_SDC)
	$(call layout,flow/lane/cts.tcl,$(LANE_BUILD)/6_1_cts.log)

# Route globally, protect the inputs and repair antennas
$(LANE_BUILD)/6_2_grt.odb $(LANE_BUILD)/6_2_grt.def &: $(LANE_BUILD)/6_1_cts.odb \
    flow/lane/grt.tcl $(LANE_SETTINGS) $(FLOW_LIB) $(LANE_SDC)
	$(call layout,flow/lane/grt.tcl,$(LANE_BUILD)/6_2_grt.log)

# Route in detail
$(LANE_BUILD)/6_3_route.odb $(LANE_BUILD)/6_3_route.def &: $(LANE_BUILD)/6_2_grt.odb \
    flow/lane/route.tcl $(LANE_SETTINGS) $(FLOW_LIB) $(LANE_SDC)
	$(call layout,flow/lane/route.tcl,$(LANE_BUILD)/6_3_route.log)

# Mend what the routed layout leaves, on its extracted parasitics
$(LANE_BUILD)/6_4_eco.odb $(LANE_BUILD)/6_4_eco.def &: $(LANE_BUILD)/6_3_route.odb \
    flow/lane/eco.tcl $(LANE_SETTINGS) $(FLOW_LIB) $(LANE_SDC)
	$(call layout,flow/lane/eco.tcl,$(LANE_BUILD)/6_4_eco.log)

# Fill, write the netlist and extract each corner
LANE_SPEF := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(LANE_BUILD)/6_final_$(corner).spef)
$(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.def $(LANE_BUILD)/6_final.v $(LANE_SPEF) &: \
    $(LANE_BUILD)/6_4_eco.odb flow/lane/finish.tcl $(LANE_SETTINGS) $(FLOW_LIB) $(LANE_SDC)
	$(call layout,flow/lane/finish.tcl,$(LANE_BUILD)/6_final.log)

# Stream the layout with the kit's cell and bank layouts
LANE_STREAM_LEFS := $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
LANE_STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(SRAM)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.def flow/lib/stream.py
	klayout -zz -r flow/lib/stream.py -rd input_def=$< -rd output_gds=$@ -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lef_files='$(LANE_STREAM_LEFS)' -rd gds_files='$(LANE_STREAM_GDS)' 2>&1 | tee $(LANE_BUILD)/6_final.stream.log

# Draw the layout
$(LANE_BUILD)/%.png: $(LANE_BUILD)/%.def flow/lib/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_MACROS=RM_IHPSG13_1P_256x32_c2_bm_bist QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/lib/image.tcl 2>&1 | tail -3

# Write the timing and outline views, one corner a session
LANE_VIEW_CORNERS := slow typ fast
$(LANE_BUILD)/views/ppmrx_lane.lef: $(LANE_BUILD)/6_final.odb $(LANE_SPEF) flow/lane/abstract.tcl \
    $(FLOW_LIB) $(LANE_SDC)
	mkdir -p $(LANE_BUILD)/views
	for corner in $(LANE_VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(call layout,flow/lane/abstract.tcl,$(LANE_BUILD)/views/$$corner.log) || exit 1; \
	done

# Take each corner's Liberty from the same sessions
$(LANE_BUILD)/views/ppmrx_lane_%.lib: $(LANE_BUILD)/views/ppmrx_lane.lef
	test -f $@

# Prove the placed netlist equal to the RTL
$(LANE_BUILD)/equiv/passed: $(LANE_BUILD)/5_place.v $(LANE_BUILD)/synth/synth.v $(LANE_SOURCES) $(EQUIV_SCRIPT)
	rm -f $@
	$(call equivalence,$(LANE_TOP),$(LANE_BUILD)/5_place.v,$(LANE_SOURCES),$(LANE_BUILD)/equiv,$(LANE_SLOW_LIBS),$(LANE_BUILD)/synth/stages,clk)
	touch $@
lane-equiv: $(LANE_BUILD)/equiv/passed

# Prove the routed netlist equal to the RTL
$(LANE_BUILD)/equiv_routed/passed: $(LANE_BUILD)/6_final.v $(LANE_BUILD)/synth/synth.v $(LANE_SOURCES) $(EQUIV_SCRIPT)
	rm -f $@
	$(call equivalence,$(LANE_TOP),$(LANE_BUILD)/6_final.v,$(LANE_SOURCES),$(LANE_BUILD)/equiv_routed,$(LANE_SLOW_LIBS),$(LANE_BUILD)/synth/stages,clk)
	touch $@
lane-equiv-routed: $(LANE_BUILD)/equiv_routed/passed
lane-equiv-final: lane-equiv-routed

# Hold the placed lane to its floorplan and scan targets
# The utilization target is open while signoff/pending lists it under lane-floorplan, and the
# check then reports it as open instead of failing on it.
lane-check: $(LANE_BUILD)/5_place.def
	python3 scripts/check_floorplan.py lane $(LANE_BUILD)/5_place.def \
	  --pending signoff/pending --key lane-floorplan --open utilization

# Show that the check refuses a floorplan that breaks its targets
lane-check-bad: $(LANE_BUILD)/5_place.def
	mkdir -p $(LANE_BUILD)
	! python3 scripts/check_floorplan.py lane tests/cases/check_floorplan/bad_lane.def > $(LANE_BUILD)/check_bad.log
	grep FAIL $(LANE_BUILD)/check_bad.log
	! python3 scripts/check_floorplan.py lane tests/cases/check_floorplan/crowded_lane.def \
	  --pending tests/cases/check_floorplan/no_rows --key lane-floorplan --open utilization > $(LANE_BUILD)/check_unlisted.log
	grep "FAIL  utilization" $(LANE_BUILD)/check_unlisted.log
	@echo "the floorplan check refuses the bad case, as it should"

# Check the constraints and taps on the placed lane, at the grade that the flow works at
lane-early: signoff/$(LANE_SIGNOFF_150).toml $(LANE_BUILD)/5_place.def
	signoff run signoff/$(LANE_SIGNOFF_150).toml --early $(LANE_BUILD)/5_place.def --out $(LANE_BUILD)/early

ci-lane: lane-place lane-equiv lane-check lane-check-bad lane-early
