# Chip level

# Product: release 2.1's chip, or the deep-FIFO derivative (CHIP_PRODUCT=chip_deep), each in its own build folder
CHIP_PRODUCT ?= chip
CHIP_BUILD := build/$(CHIP_PRODUCT)
ifeq ($(CHIP_PRODUCT),chip_deep)
CHIP_FIFO := RM_IHPSG13_2P_1024x32_c2_bm_bist
CHIP_DEFINES := PPMRX_FIFO_DEPTH=1024
else
CHIP_FIFO := RM_IHPSG13_2P_256x32_c2_bm_bist
CHIP_DEFINES :=
endif
CHIP_TOP := ppmrx_chip
CHIP_LANE_VIEWS ?= build/lane/views
CHIP_FUNC_SDC := $(CHIP_CONSTRAINTS)/func.sdc
CHIP_SHIFT_SDC := $(CHIP_CONSTRAINTS)/shift.sdc
CHIP_SDC := $(CHIP_FUNC_SDC) $(CHIP_SHIFT_SDC)

KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

# The lanes and the front end are black boxes here, and so are the pads, whose Liberty
# gives the analog pad no delays that synthesis can use. The kit's pad models give their ports.
CHIP_PADS := sg13g2_IOPadIn sg13g2_IOPadOut16mA sg13g2_IOPadAnalog sg13g2_IOPadVdd sg13g2_IOPadVss \
             sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
CHIP_BLACKBOXES := ppmrx_lane photon_fe $(CHIP_PADS)
CHIP_SOURCES = rtl/common/ppmrx_pkg.sv $(filter-out rtl/common/ppmrx_pkg.sv,$(wildcard rtl/common/*.sv)) \
               $(wildcard rtl/chip/*.sv) $(wildcard rtl/lane/*.sv) views/photon_fe/photon_fe_stub.sv \
               $(KIT)/sg13g2_io/verilog/sg13g2_io.v
CHIP_SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT)/sg13g2_sram/lib/$(CHIP_FIFO)_slow_1p08V_125C.lib \
                 views/photon_fe/photon_fe_slow_1p08V_125C.lib \
                 $(CHIP_LANE_VIEWS)/ppmrx_lane_slow_1p08V_125C.lib

CHIP_VIEWS := views/photon_fe/photon_fe.lef $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
              views/photon_fe/photon_fe_$(corner).lib) views/photon_fe/photon_fe.cdl
CHIP_LANE_ABSTRACT := $(CHIP_LANE_VIEWS)/ppmrx_lane.lef
CHIP_FLOW := $(wildcard flow/lib/*.tcl) flow/chip/settings.tcl flow/chip/procs.tcl flow/chip/scan.tcl flow/chip/spares.tcl \
             $(if $(CHIP_DEFINES),flow/chip/deep.tcl)

export CHIP_PRODUCT CHIP_BUILD CHIP_LANE_VIEWS CHIP_CONSTRAINTS CHIP_FIFO

# The chip's layout steps run on six threads
$(CHIP_BUILD)/%: THREADS := 6

.PHONY: chip-equiv chip-equiv-place chip-early chip-macro-timing
.PHONY: chip-views chip-views-check chip-synth chip-floorplan chip-pdn chip-stitch chip-place \
        chip-image chip-cts chip-grt chip-route chip-eco chip-final ci-chip chip-equiv-2-1 chip-crossings-place

# Front-end views
$(CHIP_VIEWS) &: views/photon_fe/make_views.tcl
	tclsh views/photon_fe/make_views.tcl
chip-views: $(CHIP_VIEWS)

$(CHIP_BUILD)/views/passed: $(CHIP_VIEWS) views/photon_fe/photon_fe_stub.sv views/photon_fe/check_views.tcl
	mkdir -p $(CHIP_BUILD)/views
	rm -f $@
	VIEWS_OUT=$(CHIP_BUILD)/views openroad -no_init -no_splash -exit views/photon_fe/check_views.tcl \
	  2>&1 | tee $(CHIP_BUILD)/views/check.log
	touch $@
chip-views-check: $(CHIP_BUILD)/views/passed

# Synthesis
$(CHIP_BUILD)/synth/synth.v: $(CHIP_SOURCES) $(CHIP_FUNC_SDC) $(CHIP_VIEWS) $(CHIP_SLOW_LIBS) $(SYNTH_SCRIPT) $(FLOW_PERIOD_FILE)
	mkdir -p $(CHIP_BUILD)/synth
	$(call synthesize,$(CHIP_TOP),$(CHIP_SOURCES),$(CHIP_FUNC_SDC),$(CHIP_BUILD)/synth,$(CHIP_SLOW_LIBS),$(CHIP_BLACKBOXES),rst_n,,$(CORE_PERIOD),$(CHIP_DEFINES))
chip-synth: $(CHIP_BUILD)/synth/synth.v

# Lay out the synthesized netlist
$(CHIP_BUILD)/synth.v: $(CHIP_BUILD)/synth/synth.v
	cp $< $@

# Floorplan, pad ring, macros, lanes, keep-out and scan swap
$(CHIP_BUILD)/2_floorplan.odb $(CHIP_BUILD)/2_floorplan.def &: $(CHIP_BUILD)/synth.v $(CHIP_FLOW) \
    flow/chip/floorplan.tcl flow/chip/macros.tcl flow/chip/pads.tcl flow/chip/keepout.tcl \
    $(CHIP_FUNC_SDC) $(CHIP_VIEWS) $(CHIP_LANE_ABSTRACT)
	$(call layout,flow/chip/floorplan.tcl,$(CHIP_BUILD)/2_floorplan.log)
chip-floorplan: $(CHIP_BUILD)/2_floorplan.odb

# Power grid and analog feeds
$(CHIP_BUILD)/3_pdn.odb $(CHIP_BUILD)/3_pdn.def &: $(CHIP_BUILD)/2_floorplan.odb $(CHIP_FLOW) flow/chip/pdn.tcl
	$(call layout,flow/chip/pdn.tcl,$(CHIP_BUILD)/3_pdn.log)
chip-pdn: $(CHIP_BUILD)/3_pdn.odb

# First placement and scan stitch
$(CHIP_BUILD)/4_stitch.odb $(CHIP_BUILD)/4_stitch.def &: $(CHIP_BUILD)/3_pdn.odb $(CHIP_FLOW) flow/chip/stitch.tcl
	$(call layout,flow/chip/stitch.tcl,$(CHIP_BUILD)/4_stitch.log)
chip-stitch: $(CHIP_BUILD)/4_stitch.odb

# Placement and repair
$(CHIP_BUILD)/5_place.odb $(CHIP_BUILD)/5_place.def $(CHIP_BUILD)/5_place.v &: $(CHIP_BUILD)/4_stitch.odb \
    $(CHIP_FLOW) flow/chip/place.tcl $(CHIP_FUNC_SDC) $(CHIP_VIEWS)
	$(call layout,flow/chip/place.tcl,$(CHIP_BUILD)/5_place.log)
chip-place: $(CHIP_BUILD)/5_place.odb $(CHIP_BUILD)/5_place.png

# Clock trees and repair
$(CHIP_BUILD)/6_1_cts.odb $(CHIP_BUILD)/6_1_cts.def &: $(CHIP_BUILD)/5_place.odb $(CHIP_FLOW) flow/chip/cts.tcl \
    $(CHIP_SDC)
	$(call layout,flow/chip/cts.tcl,$(CHIP_BUILD)/6_1_cts.log)
chip-cts: $(CHIP_BUILD)/6_1_cts.odb $(CHIP_BUILD)/6_1_cts.bus

# Antenna diodes, global route and repair
$(CHIP_BUILD)/6_2_grt.odb $(CHIP_BUILD)/6_2_grt.def &: $(CHIP_BUILD)/6_1_cts.odb $(CHIP_FLOW) flow/chip/grt.tcl \
    $(CHIP_SDC)
	$(call layout,flow/chip/grt.tcl,$(CHIP_BUILD)/6_2_grt.log)
chip-grt: $(CHIP_BUILD)/6_2_grt.odb $(CHIP_BUILD)/6_2_grt.bus

# Detailed route
$(CHIP_BUILD)/6_3_route.odb $(CHIP_BUILD)/6_3_route.def &: $(CHIP_BUILD)/6_2_grt.odb $(CHIP_FLOW) flow/chip/route.tcl \
    $(CHIP_SDC)
	$(call layout,flow/chip/route.tcl,$(CHIP_BUILD)/6_3_route.log)
chip-route: $(CHIP_BUILD)/6_3_route.odb

# Mend what the routed layout leaves, on its extracted parasitics
$(CHIP_BUILD)/6_4_eco.odb $(CHIP_BUILD)/6_4_eco.def &: $(CHIP_BUILD)/6_3_route.odb $(CHIP_FLOW) flow/chip/eco.tcl \
    $(CHIP_SDC)
	$(call layout,flow/chip/eco.tcl,$(CHIP_BUILD)/6_4_eco.log)
chip-eco: $(CHIP_BUILD)/6_4_eco.odb

# Fill the rows, write the netlist and extract each corner
CHIP_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHIP_SPEF := $(foreach corner,$(CHIP_CORNERS),$(CHIP_BUILD)/6_final_$(corner).spef)
$(CHIP_BUILD)/6_final.odb $(CHIP_BUILD)/6_final.def $(CHIP_BUILD)/6_final.v $(CHIP_SPEF) &: \
    $(CHIP_BUILD)/6_4_eco.odb $(CHIP_FLOW) flow/chip/finish.tcl $(CHIP_SDC)
	$(call layout,flow/chip/finish.tcl,$(CHIP_BUILD)/6_final.log)

# Stream the layout with the kit's cells, pads and SRAM and the lanes' own layout
# The front end has no layout of its own here, so its cell stays empty.
CHIP_LANE_GDS ?= build/lane/6_final.gds
# KLayout finds LEF files from the DEF's folder, so every path is made absolute.
CHIP_STREAM_LEFS := $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
    $(PLATFORM)/lef/bondpad_70x70.lef $(SRAM)/lef/$(CHIP_FIFO).lef \
    views/photon_fe/photon_fe.lef $(CHIP_LANE_ABSTRACT)
CHIP_STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds \
    $(PLATFORM)/gds/bondpad_70x70.gds $(SRAM)/gds/$(CHIP_FIFO).gds $(CHIP_LANE_GDS)
$(CHIP_BUILD)/6_final.streamed.gds: $(CHIP_BUILD)/6_final.def flow/lib/stream.py $(CHIP_LANE_GDS)
	klayout -zz -r flow/lib/stream.py -rd input_def=$< -rd output_gds=$@ -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lef_files='$(abspath $(CHIP_STREAM_LEFS))' -rd gds_files='$(abspath $(CHIP_STREAM_GDS))' -rd allow_empty=photon_fe \
	  2>&1 | tee $(CHIP_BUILD)/6_final.stream.log

# Add the kit's seal ring around the die
# The seal ring cell takes the die's height as its width and its width as its length.
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
$(CHIP_BUILD)/6_final.sealed.gds: $(CHIP_BUILD)/6_final.streamed.gds
	read width height < <(python3 -c 'import klayout.db as db; layout = db.Layout(); layout.read("$<"); \
	  box = layout.top_cell().dbbox(); print(box.width(), box.height())') && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width -rd input=$< -rd output=$@ \
	  2>&1 | grep -v 'already destroyed' | tee $(CHIP_BUILD)/6_final.seal.log

# Fill Activ, GatPoly and the lower metals to the kit's densities
# The front end is kept clear by 2 um, since its own layout comes in later.
$(CHIP_BUILD)/6_final.gds: $(CHIP_BUILD)/6_final.sealed.gds flow/lib/fill.py views/photon_fe/photon_fe.lef
	klayout -zz -r flow/lib/fill.py -rd input_gds=$< -rd output_gds=$@ -rd black_box_lefs=views/photon_fe/photon_fe.lef \
	  -rd black_box_margin=2.0 2>&1 | tee $(CHIP_BUILD)/6_final.fill.log
chip-final: $(CHIP_BUILD)/6_final.gds $(CHIP_BUILD)/6_final.png $(CHIP_BUILD)/6_final.bus

# Record bus against the forwarded clock, one corner a session
$(CHIP_BUILD)/%.bus: $(CHIP_BUILD)/%.odb flow/chip/bus.tcl $(CHIP_FLOW) $(CHIP_FUNC_SDC)
	for corner in slow fast; do \
	  BUS_STAGE=$* BUS_CORNER=$$corner $(call layout,flow/chip/bus.tcl,$(CHIP_BUILD)/$*.bus_$$corner.log) || exit 1; \
	done
	grep -h '^record bus at' $(CHIP_BUILD)/$*.bus_slow.rpt $(CHIP_BUILD)/$*.bus_fast.rpt | tee $@

# Pictures
$(CHIP_BUILD)/%.png: $(CHIP_BUILD)/%.def flow/chip/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/chip/image.tcl 2>&1 | tail -3
chip-image: $(CHIP_BUILD)/5_place.png

# Check the constraints on the placed chip, at the grade that the flow works at
chip-early: signoff/$(CHIP_SIGNOFF_150).toml $(CHIP_BUILD)/5_place.def
	signoff run signoff/$(CHIP_SIGNOFF_150).toml --early $(CHIP_BUILD)/5_place.def --out $(CHIP_BUILD)/early

# Check the clock-domain crossings of the placed chip, which holds the scan chains already
chip-crossings-place: signoff/$(CHIP_SIGNOFF).toml $(CHIP_BUILD)/5_place.def
	signoff run signoff/$(CHIP_SIGNOFF).toml --only crossings -D chip=$(CHIP_BUILD)/5_place --out $(CHIP_BUILD)/crossings_place

ci-chip: chip-views-check chip-place chip-early chip-crossings-place

# Prove the routed chip equal to the RTL, with scan held off
CHIP_CLOCKS := core_clk out_clk spi_sck
CHIP_EQUIV_BOXES = $(filter-out $(CHIP_PADS),$(CHIP_BLACKBOXES))
CHIP_EQUIV_LIBS = $(filter $(KIT)/%,$(CHIP_SLOW_LIBS))
CHIP_EQUIV_SOURCES = $(filter-out $(KIT)/%,$(CHIP_SOURCES))
$(CHIP_BUILD)/equiv/passed: $(CHIP_BUILD)/$(CHIP_FINAL).v $(CHIP_SOURCES) $(CHIP_BUILD)/synth/synth.v $(EQUIV_SCRIPT)
	rm -f $@
	$(call equivalence_chip,$(CHIP_TOP),$(CHIP_BUILD)/$(CHIP_FINAL).v,$(CHIP_EQUIV_SOURCES),$(CHIP_BUILD)/equiv,$(CHIP_EQUIV_LIBS),$(CHIP_BUILD)/synth/stages,$(CHIP_CLOCKS),$(CHIP_EQUIV_BOXES),$(CHIP_DEFINES))
	touch $@
chip-equiv: $(CHIP_BUILD)/equiv/passed

# Prove the placed chip equal to the RTL, for a check ahead of the tree and routing
$(CHIP_BUILD)/equiv_place/passed: $(CHIP_BUILD)/5_place.v $(CHIP_SOURCES) $(CHIP_BUILD)/synth/synth.v $(EQUIV_SCRIPT)
	rm -f $@
	$(call equivalence_chip,$(CHIP_TOP),$(CHIP_BUILD)/5_place.v,$(CHIP_EQUIV_SOURCES),$(CHIP_BUILD)/equiv_place,$(CHIP_EQUIV_LIBS),$(CHIP_BUILD)/synth/stages,$(CHIP_CLOCKS),$(CHIP_EQUIV_BOXES),$(CHIP_DEFINES))
	touch $@
chip-equiv-place: $(CHIP_BUILD)/equiv_place/passed

# Prove the synthesized chip at the default FIFO depth equal to release 2.1's RTL, so that the
# depth parameter is seen to leave release 2.1's chip as it was
CHIP_RELEASE_2_1 := 4f5bb00
CHIP_RELEASE_2_1_RTL := $(CHIP_BUILD)/release_2_1
$(CHIP_BUILD)/equiv_2_1/passed: $(CHIP_BUILD)/synth/synth.v $(EQUIV_SCRIPT)
	rm -rf $(CHIP_RELEASE_2_1_RTL) $@
	mkdir -p $(CHIP_RELEASE_2_1_RTL)
	git archive $(CHIP_RELEASE_2_1) rtl views | tar -x -C $(CHIP_RELEASE_2_1_RTL)
	$(call equivalence_chip,$(CHIP_TOP),$(CHIP_BUILD)/synth/synth.v,$(addprefix $(CHIP_RELEASE_2_1_RTL)/,$(CHIP_EQUIV_SOURCES)),$(CHIP_BUILD)/equiv_2_1,$(CHIP_EQUIV_LIBS),$(CHIP_BUILD)/synth/stages,$(CHIP_CLOCKS),$(CHIP_EQUIV_BOXES))
	touch $@
chip-equiv-2-1: $(CHIP_BUILD)/equiv_2_1/passed

# Front-end macro boundary timing for the hand-off, at each grade, one corner and one mode a session
# Each grade's period is given to the timer alone; the layout is the one built at the flow's period.
define macro_timing_grade
$(CHIP_BUILD)/handoff/photon_fe_timing_$(1).rpt: $(CHIP_BUILD)/6_final.odb flow/chip/macro_timing.tcl $(CHIP_FLOW) $(CHIP_SDC)
	mkdir -p $(CHIP_BUILD)/handoff/$(1)
	for mode in func shift; do for corner in slow fast; do \
	  CORE_PERIOD=$(2) MACRO_MODE=$$$$mode MACRO_CORNER=$$$$corner MACRO_DIR=$(CHIP_BUILD)/handoff/$(1) MACRO_GRADE=$(3) \
	    $$(call layout,flow/chip/macro_timing.tcl,$(CHIP_BUILD)/handoff/$(1)/photon_fe_timing_$$$${mode}_$$$$corner.log) || exit 1; \
	done; done
	cat $(CHIP_BUILD)/handoff/$(1)/photon_fe_timing_{func,shift}_{slow,fast}.rpt > $$@
	grep -h '^worst at' $$@
endef
$(eval $(call macro_timing_grade,133,7.5,133.3))
$(eval $(call macro_timing_grade,150,6.666,150))
chip-macro-timing: $(CHIP_BUILD)/handoff/photon_fe_timing_133.rpt $(CHIP_BUILD)/handoff/photon_fe_timing_150.rpt

# Long paths of the placed chip at both grades, with ideal clocks, and the clock pins' distance from the pad
CHIP_PLACE_PATHS := $(foreach mode,func shift,$(foreach period,7.5 6.666,$(CHIP_BUILD)/5_place.paths_$(mode)_$(period).rpt))
$(CHIP_BUILD)/5_place.paths_%.rpt: $(CHIP_BUILD)/5_place.odb flow/chip/place_paths.tcl $(CHIP_FLOW) $(CHIP_SDC)
	PATHS_MODE=$(word 1,$(subst _, ,$*)) CORE_PERIOD=$(word 2,$(subst _, ,$*)) \
	  $(call layout,flow/chip/place_paths.tcl,$(CHIP_BUILD)/5_place.paths_$*.log)
chip-place-paths: $(CHIP_PLACE_PATHS)
	cat $^

# The same paths on the final chip, with its trees and extracted parasitics
CHIP_FINAL_PATHS := $(foreach mode,func shift,$(foreach period,7.5 6.666,$(CHIP_BUILD)/$(CHIP_FINAL).paths_$(mode)_$(period).rpt))
$(CHIP_BUILD)/$(CHIP_FINAL).paths_%.rpt: $(CHIP_BUILD)/$(CHIP_FINAL).odb flow/chip/place_paths.tcl $(CHIP_FLOW) $(CHIP_SDC)
	PATHS_STAGE=$(CHIP_FINAL) PATHS_MODE=$(word 1,$(subst _, ,$*)) CORE_PERIOD=$(word 2,$(subst _, ,$*)) \
	  $(call layout,flow/chip/place_paths.tcl,$(CHIP_BUILD)/$(CHIP_FINAL).paths_$*.log)
chip-final-paths: $(CHIP_FINAL_PATHS)
	cat $^
