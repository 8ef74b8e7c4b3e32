# Releases 1.1 and 1.2: ECO stages on the rebuilt layouts of the release before
# The RTL, the bench and the model are those of the newest release. The layout chain starts from the
# committed release-1.0 netlists, inserts the committed release-1.1 patch netlist, and ends in the
# metal-only stage of release 1.2.

ECO_BUILD := build/eco
LANE_VIEWS_1_1 := $(LANE_BUILD)/views_1.1
LANE_SPEF_1_1 := $(foreach corner,$(CHIP_CORNERS),$(LANE_BUILD)/7_final_$(corner).spef)
CHIP_SPEF_1_1 := $(foreach corner,$(CHIP_CORNERS),$(CHIP_BUILD)/7_final_$(corner).spef)
CHIP_SYNTH_ECO := $(ECO_BUILD)/chip/synth.v
PATCH_NETLIST_1_1 := netlists/release-1.1/ppmrx_patch_1_1.v
CHIP_SPEF_FINAL := $(foreach corner,$(CHIP_CORNERS),$(CHIP_BUILD)/$(CHIP_FINAL)_$(corner).spef)
CHIP_RELEASE_TARGETS := chip-final-1.2 chip-macro-timing-1.2 chip-compare-1.2 chip-eco-images-1.2 eco-synth


.PHONY: eco-synth lane-spares lane-final-1.1 lane-views-1.1 lane-equiv-1.1 chip-patch \
        chip-eco-1.1 chip-final-1.1 chip-compare chip-equiv chip-macro-timing-1.1 eco-mutants

# Synthesize the chip's RTL on the 1.1 lane's views, the reference of sign-off's equivalence check
CHIP_SLOW_LIBS_ECO = $(filter-out $(CHIP_LANE_VIEWS)/%,$(CHIP_SLOW_LIBS)) $(LANE_VIEWS_1_1)/ppmrx_lane_slow_1p08V_125C.lib
$(CHIP_SYNTH_ECO): $(CHIP_SOURCES) $(CHIP_FUNC_SDC) $(CHIP_VIEWS) $(LANE_VIEWS_1_1)/ppmrx_lane.lef $(SYNTH_SCRIPT)
	mkdir -p $(ECO_BUILD)/chip/synth
	$(call synthesize,$(CHIP_TOP),$(CHIP_SOURCES),$(CHIP_FUNC_SDC),$(ECO_BUILD)/chip/synth,$(CHIP_SLOW_LIBS_ECO),$(CHIP_BLACKBOXES),rst_n)
	cp $(ECO_BUILD)/chip/synth/synth.v $@
eco-synth: $(CHIP_SYNTH_ECO)

# Lane: add the spare groups to the routed 1.0 lane, route their ties and write the 1.1 lane
$(LANE_BUILD)/7_final.odb $(LANE_BUILD)/7_final.def $(LANE_BUILD)/7_final.v $(LANE_SPEF_1_1) &: \
    $(LANE_BUILD)/6_final.odb eco/lane_spares.tcl eco/spares.tcl $(LANE_SETTINGS) $(FLOW_LIB) $(LANE_FUNC_SDC)
	$(call layout,eco/lane_spares.tcl,$(LANE_BUILD)/7_final.log)
lane-spares: $(LANE_BUILD)/7_final.odb

$(LANE_BUILD)/7_final.gds: $(LANE_BUILD)/7_final.def flow/lib/stream.py
	klayout -zz -r flow/lib/stream.py -rd input_def=$< -rd output_gds=$@ -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lef_files='$(LANE_STREAM_LEFS)' -rd gds_files='$(LANE_STREAM_GDS)' 2>&1 | tee $(LANE_BUILD)/7_final.stream.log
lane-final-1.1: $(LANE_BUILD)/7_final.gds $(LANE_BUILD)/7_final.png

# Write the 1.1 lane's views, one corner a session
$(LANE_VIEWS_1_1)/ppmrx_lane.lef: $(LANE_BUILD)/7_final.odb $(LANE_SPEF_1_1) flow/lane/abstract.tcl $(FLOW_LIB) \
    $(LANE_FUNC_SDC)
	mkdir -p $(LANE_VIEWS_1_1)
	for corner in $(LANE_VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_STAGE=7_final VIEW_DIR=$(LANE_VIEWS_1_1) \
	    $(call layout,flow/lane/abstract.tcl,$(LANE_VIEWS_1_1)/$$corner.log) || exit 1; \
	done
$(LANE_VIEWS_1_1)/ppmrx_lane_%.lib: $(LANE_VIEWS_1_1)/ppmrx_lane.lef
	test -f $@
lane-views-1.1: $(LANE_VIEWS_1_1)/ppmrx_lane.lef

# Prove the 1.1 lane equal to its RTL, which the ECO leaves unchanged
$(LANE_BUILD)/equiv_1.1/passed: $(LANE_BUILD)/7_final.v $(LANE_BUILD)/synth/synth.v $(LANE_SOURCES) $(EQUIV_SCRIPT)
	rm -f $@
	$(call equivalence,$(LANE_TOP),$(LANE_BUILD)/7_final.v,$(LANE_SOURCES),$(LANE_BUILD)/equiv_1.1,$(LANE_SLOW_LIBS),$(LANE_BUILD)/synth/stages,clk)
	touch $@
lane-equiv-1.1: $(LANE_BUILD)/equiv_1.1/passed

# Chip: list the cells and connections of the 1.1 patch, from its committed netlist
# The netlist was synthesized from eco/patch/ppmrx_patch_1_1.sv with the 1.1 sources, whose revision
# number it carries; make chip-patch at release 1.1's commit writes it again.
$(ECO_BUILD)/chip/patch/patch.tcl: $(PATCH_NETLIST_1_1) scripts/eco_patch.py
	mkdir -p $(dir $@)
	python3 scripts/eco_patch.py $< $@
chip-patch: $(ECO_BUILD)/chip/patch/patch.tcl

# Patch the routed 1.0 chip and add its spare groups, on the 1.1 lane's views
$(CHIP_BUILD)/7_eco.odb $(CHIP_BUILD)/7_eco.def &: $(CHIP_BUILD)/6_final.odb $(ECO_BUILD)/chip/patch/patch.tcl \
    $(CHIP_FLOW) eco/chip_eco.tcl eco/chip_spares.tcl eco/spares.tcl $(CHIP_SDC) $(LANE_VIEWS_1_1)/ppmrx_lane.lef
	CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) ECO_PATCH=$(ECO_BUILD)/chip/patch/patch.tcl \
	  $(call layout,eco/chip_eco.tcl,$(CHIP_BUILD)/7_eco.log)
chip-eco-1.1: $(CHIP_BUILD)/7_eco.odb

# Fill, write the netlist and extract each corner
$(CHIP_BUILD)/7_final.odb $(CHIP_BUILD)/7_final.def $(CHIP_BUILD)/7_final.v $(CHIP_SPEF_1_1) &: \
    $(CHIP_BUILD)/7_eco.odb $(CHIP_FLOW) flow/chip/finish.tcl $(CHIP_SDC)
	CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) FINISH_FROM=7_eco FINISH_STAGE=7_final \
	  $(call layout,flow/chip/finish.tcl,$(CHIP_BUILD)/7_final.log)

# Stream, seal and fill the 1.1 chip with the 1.1 lane's layout
CHIP_STREAM_LEFS_1_1 := $(filter-out $(CHIP_LANE_ABSTRACT),$(CHIP_STREAM_LEFS)) $(LANE_VIEWS_1_1)/ppmrx_lane.lef
CHIP_STREAM_GDS_1_1 := $(filter-out $(CHIP_LANE_GDS),$(CHIP_STREAM_GDS)) $(LANE_BUILD)/7_final.gds
$(CHIP_BUILD)/7_final.streamed.gds: $(CHIP_BUILD)/7_final.def flow/lib/stream.py $(LANE_BUILD)/7_final.gds
	klayout -zz -r flow/lib/stream.py -rd input_def=$< -rd output_gds=$@ -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lef_files='$(abspath $(CHIP_STREAM_LEFS_1_1))' -rd gds_files='$(abspath $(CHIP_STREAM_GDS_1_1))' \
	  -rd allow_empty=photon_fe 2>&1 | tee $(CHIP_BUILD)/7_final.stream.log
$(CHIP_BUILD)/7_final.sealed.gds: $(CHIP_BUILD)/7_final.streamed.gds
	read width height < <(python3 -c 'import klayout.db as db; layout = db.Layout(); layout.read("$<"); \
	  box = layout.top_cell().dbbox(); print(box.width(), box.height())') && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width -rd input=$< -rd output=$@ \
	  2>&1 | grep -v 'already destroyed' | tee $(CHIP_BUILD)/7_final.seal.log
$(CHIP_BUILD)/7_final.gds: $(CHIP_BUILD)/7_final.sealed.gds flow/lib/fill.py views/photon_fe/photon_fe.lef
	klayout -zz -r flow/lib/fill.py -rd input_gds=$< -rd output_gds=$@ -rd black_box_lefs=views/photon_fe/photon_fe.lef \
	  -rd black_box_margin=2.0 2>&1 | tee $(CHIP_BUILD)/7_final.fill.log
$(CHIP_BUILD)/7_final.png: $(CHIP_BUILD)/7_final.def flow/chip/image.tcl
	CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/chip/image.tcl 2>&1 | tail -3
$(CHIP_BUILD)/7_final.bus: $(CHIP_BUILD)/7_final.odb flow/chip/bus.tcl $(CHIP_FLOW) $(CHIP_FUNC_SDC)
	for corner in slow fast; do \
	  CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) BUS_STAGE=7_final BUS_CORNER=$$corner \
	    $(call layout,flow/chip/bus.tcl,$(CHIP_BUILD)/7_final.bus_$$corner.log) || exit 1; \
	done
	grep -h '^record bus at' $(CHIP_BUILD)/7_final.bus_slow.rpt $(CHIP_BUILD)/7_final.bus_fast.rpt | tee $@
chip-final-1.1: $(CHIP_BUILD)/7_final.gds $(CHIP_BUILD)/7_final.png $(CHIP_BUILD)/7_final.bus

# Front-end macro boundary timing of the 1.1 chip, one corner and one mode a session
$(ECO_BUILD)/chip/handoff/photon_fe_timing.rpt: $(CHIP_BUILD)/7_final.odb $(CHIP_SPEF_1_1) flow/chip/macro_timing.tcl \
    $(CHIP_FLOW) $(CHIP_SDC)
	mkdir -p $(ECO_BUILD)/chip/handoff
	for mode in func shift; do for corner in slow fast; do \
	  CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) MACRO_MODE=$$mode MACRO_CORNER=$$corner VIEW_STAGE=7_final \
	  MACRO_DIR=$(ECO_BUILD)/chip/handoff \
	    $(call layout,flow/chip/macro_timing.tcl,$(ECO_BUILD)/chip/handoff/photon_fe_timing_$${mode}_$$corner.log) \
	    || exit 1; \
	done; done
	cat $(ECO_BUILD)/chip/handoff/photon_fe_timing_{func,shift}_{slow,fast}.rpt > $@
	grep -h '^worst at' $@
chip-macro-timing-1.1: $(ECO_BUILD)/chip/handoff/photon_fe_timing.rpt

# Compare the 1.1 chip's GDS with 1.0's, layer by layer
$(ECO_BUILD)/chip/compare_1_0.txt: $(CHIP_BUILD)/6_final.gds $(CHIP_BUILD)/7_final.gds scripts/compare_gds.py
	mkdir -p $(ECO_BUILD)/chip
	python3 scripts/compare_gds.py $(CHIP_BUILD)/6_final.gds $(CHIP_BUILD)/7_final.gds \
	  --names $(PLATFORM)/sg13g2.map --out $@ 2>&1 | tee $(ECO_BUILD)/chip/compare_1_0.log
chip-compare: $(ECO_BUILD)/chip/compare_1_0.txt

# Prove the released chip equal to the RTL, with scan held off
CHIP_CLOCKS := core_clk out_clk spi_sck
CHIP_EQUIV_BOXES = $(filter-out $(CHIP_PADS),$(CHIP_BLACKBOXES))
CHIP_EQUIV_LIBS = $(filter $(KIT)/%,$(CHIP_SLOW_LIBS))
CHIP_EQUIV_SOURCES = $(filter-out $(KIT)/%,$(CHIP_SOURCES))
$(ECO_BUILD)/chip/equiv/passed: $(CHIP_BUILD)/$(CHIP_FINAL).v $(CHIP_SOURCES) $(CHIP_SYNTH_ECO) $(EQUIV_SCRIPT)
	rm -f $@
	$(call equivalence_chip,$(CHIP_TOP),$(CHIP_BUILD)/$(CHIP_FINAL).v,$(CHIP_EQUIV_SOURCES),$(ECO_BUILD)/chip/equiv,$(CHIP_EQUIV_LIBS),$(ECO_BUILD)/chip/synth/stages,$(CHIP_CLOCKS),$(CHIP_EQUIV_BOXES))
	touch $@
chip-equiv: $(ECO_BUILD)/chip/equiv/passed

# Pictures of the 1.1 chip with the patch's cells in red and the spare groups in yellow
ECO_IMAGE_AREA := 840 1020 1440 1360
$(CHIP_BUILD)/7_final.eco.png $(CHIP_BUILD)/7_final.eco_zoom.png &: $(CHIP_BUILD)/7_final.def eco/image.tcl \
    scripts/mark_cells.py
	CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) IMAGE_DEF=$< IMAGE_PNG=$(CHIP_BUILD)/7_final.plain.png \
	  IMAGE_ZOOM_PNG=$(CHIP_BUILD)/7_final.plain_zoom.png IMAGE_AREA='$(ECO_IMAGE_AREA)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit eco/image.tcl 2>&1 | tail -1
	python3 scripts/mark_cells.py $< $(CHIP_BUILD)/7_final.plain.png $(CHIP_BUILD)/7_final.eco.png \
	  --area "0 0 $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $<)" --resolution 1.0 --least 14 \
	  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
	python3 scripts/mark_cells.py $< $(CHIP_BUILD)/7_final.plain_zoom.png $(CHIP_BUILD)/7_final.eco_zoom.png \
	  --area '$(ECO_IMAGE_AREA)' --resolution 0.25 --lef $(PLATFORM)/lef/sg13g2_stdcell.lef
chip-eco-images: $(CHIP_BUILD)/7_final.eco.png $(CHIP_BUILD)/7_final.eco_zoom.png

# Run the chip runs of the ECOs' logic on hand-made mutants of it
eco-mutants:
	mkdir -p $(ECO_BUILD)
	python3 tests/enable_mutants.py --out $(ECO_BUILD)/mutants 2>&1 | tee $(ECO_BUILD)/mutants.log
	python3 tests/lock_mutants.py --out $(ECO_BUILD)/lock_mutants 2>&1 | tee $(ECO_BUILD)/lock_mutants.log

# Release 1.2: rewire spare cells of the routed 1.1 chip in the metal layers alone
CHIP_SPEF_1_2 := $(foreach corner,$(CHIP_CORNERS),$(CHIP_BUILD)/8_final_$(corner).spef)
.PHONY: chip-eco-1.2 chip-final-1.2 chip-compare-1.2 chip-macro-timing-1.2 chip-eco-images-1.2
$(CHIP_BUILD)/8_eco.odb $(CHIP_BUILD)/8_eco.def &: $(CHIP_BUILD)/7_final.odb eco/chip_eco_1_2.tcl \
    eco/spares_used_1_2.txt $(CHIP_FLOW) $(CHIP_SDC) $(LANE_VIEWS_1_1)/ppmrx_lane.lef
	CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) $(call layout,eco/chip_eco_1_2.tcl,$(CHIP_BUILD)/8_eco.log)
chip-eco-1.2: $(CHIP_BUILD)/8_eco.odb

# Write the netlist and extract each corner; the rows are full already
$(CHIP_BUILD)/8_final.odb $(CHIP_BUILD)/8_final.def $(CHIP_BUILD)/8_final.v $(CHIP_SPEF_1_2) &: \
    $(CHIP_BUILD)/8_eco.odb $(CHIP_FLOW) flow/chip/finish.tcl $(CHIP_SDC)
	CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) FINISH_FROM=8_eco FINISH_STAGE=8_final \
	  $(call layout,flow/chip/finish.tcl,$(CHIP_BUILD)/8_final.log)

# Stream and seal the 1.2 chip, and fill its metal; the base-layer fill is 1.1's
$(CHIP_BUILD)/8_final.streamed.gds: $(CHIP_BUILD)/8_final.def flow/lib/stream.py $(LANE_BUILD)/7_final.gds
	klayout -zz -r flow/lib/stream.py -rd input_def=$< -rd output_gds=$@ -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lef_files='$(abspath $(CHIP_STREAM_LEFS_1_1))' -rd gds_files='$(abspath $(CHIP_STREAM_GDS_1_1))' \
	  -rd allow_empty=photon_fe 2>&1 | tee $(CHIP_BUILD)/8_final.stream.log
$(CHIP_BUILD)/8_final.sealed.gds: $(CHIP_BUILD)/8_final.streamed.gds
	read width height < <(python3 -c 'import klayout.db as db; layout = db.Layout(); layout.read("$<"); \
	  box = layout.top_cell().dbbox(); print(box.width(), box.height())') && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width -rd input=$< -rd output=$@ \
	  2>&1 | grep -v 'already destroyed' | tee $(CHIP_BUILD)/8_final.seal.log
$(CHIP_BUILD)/8_final.gds: $(CHIP_BUILD)/8_final.sealed.gds $(CHIP_BUILD)/7_final.gds flow/lib/fill.py \
    views/photon_fe/photon_fe.lef
	klayout -zz -r flow/lib/fill.py -rd input_gds=$< -rd output_gds=$@ -rd black_box_lefs=views/photon_fe/photon_fe.lef \
	  -rd black_box_margin=2.0 -rd base_fill=$(CHIP_BUILD)/7_final.gds 2>&1 | tee $(CHIP_BUILD)/8_final.fill.log
$(CHIP_BUILD)/8_final.png: $(CHIP_BUILD)/8_final.def flow/chip/image.tcl
	CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/chip/image.tcl 2>&1 | tail -3
$(CHIP_BUILD)/8_final.bus: $(CHIP_BUILD)/8_final.odb flow/chip/bus.tcl $(CHIP_FLOW) $(CHIP_FUNC_SDC)
	for corner in slow fast; do \
	  CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) BUS_STAGE=8_final BUS_CORNER=$$corner \
	    $(call layout,flow/chip/bus.tcl,$(CHIP_BUILD)/8_final.bus_$$corner.log) || exit 1; \
	done
	grep -h '^record bus at' $(CHIP_BUILD)/8_final.bus_slow.rpt $(CHIP_BUILD)/8_final.bus_fast.rpt | tee $@
chip-final-1.2: $(CHIP_BUILD)/8_final.gds $(CHIP_BUILD)/8_final.png $(CHIP_BUILD)/8_final.bus

# Front-end macro boundary timing of the 1.2 chip, one corner and one mode a session
$(ECO_BUILD)/chip_1_2/handoff/photon_fe_timing.rpt: $(CHIP_BUILD)/8_final.odb $(CHIP_SPEF_1_2) \
    flow/chip/macro_timing.tcl $(CHIP_FLOW) $(CHIP_SDC)
	mkdir -p $(ECO_BUILD)/chip_1_2/handoff
	for mode in func shift; do for corner in slow fast; do \
	  CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) MACRO_MODE=$$mode MACRO_CORNER=$$corner VIEW_STAGE=8_final \
	  MACRO_DIR=$(ECO_BUILD)/chip_1_2/handoff \
	    $(call layout,flow/chip/macro_timing.tcl,$(ECO_BUILD)/chip_1_2/handoff/photon_fe_timing_$${mode}_$$corner.log) \
	    || exit 1; \
	done; done
	cat $(ECO_BUILD)/chip_1_2/handoff/photon_fe_timing_{func,shift}_{slow,fast}.rpt > $@
	grep -h '^worst at' $@
chip-macro-timing-1.2: $(ECO_BUILD)/chip_1_2/handoff/photon_fe_timing.rpt

# Compare the 1.2 chip's GDS with 1.1's, layer by layer; a base-layer or top-metal change fails
$(ECO_BUILD)/chip_1_2/compare_1_1.txt: $(CHIP_BUILD)/7_final.gds $(CHIP_BUILD)/8_final.gds scripts/compare_gds.py
	mkdir -p $(ECO_BUILD)/chip_1_2
	python3 scripts/compare_gds.py $(CHIP_BUILD)/7_final.gds $(CHIP_BUILD)/8_final.gds \
	  --names $(PLATFORM)/sg13g2.map --metal-only --out $@ 2>&1 | tee $(ECO_BUILD)/chip_1_2/compare_1_1.log
chip-compare-1.2: $(ECO_BUILD)/chip_1_2/compare_1_1.txt

# Pictures of the 1.2 chip with the spare cells it took in red, the 1.1 patch in cyan and the
# other spares in yellow
ECO_IMAGE_AREA_1_2 := 760 860 1440 1680
$(CHIP_BUILD)/8_final.eco.png $(CHIP_BUILD)/8_final.eco_zoom.png &: $(CHIP_BUILD)/8_final.def eco/image.tcl \
    scripts/mark_cells.py eco/spares_used_1_2.txt
	CHIP_LANE_VIEWS=$(LANE_VIEWS_1_1) IMAGE_DEF=$< IMAGE_PNG=$(CHIP_BUILD)/8_final.plain.png \
	  IMAGE_ZOOM_PNG=$(CHIP_BUILD)/8_final.plain_zoom.png IMAGE_AREA='$(ECO_IMAGE_AREA_1_2)' \
	  IMAGE_ZOOM_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit eco/image.tcl 2>&1 | tail -1
	python3 scripts/mark_cells.py $< $(CHIP_BUILD)/8_final.plain.png $(CHIP_BUILD)/8_final.eco.png \
	  --area "0 0 $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $<)" --resolution 1.0 --least 14 \
	  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --used eco/spares_used_1_2.txt
	python3 scripts/mark_cells.py $< $(CHIP_BUILD)/8_final.plain_zoom.png $(CHIP_BUILD)/8_final.eco_zoom.png \
	  --area '$(ECO_IMAGE_AREA_1_2)' --resolution 0.5 --least 8 --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  --used eco/spares_used_1_2.txt
chip-eco-images-1.2: $(CHIP_BUILD)/8_final.eco.png $(CHIP_BUILD)/8_final.eco_zoom.png
