# Chip level

CHIP_BUILD := build/chip
CHIP_TOP := ppmrx_chip
CHIP_LANE_VIEWS ?= build/lane/views
CHIP_FUNC_SDC := constraints/chip/func.sdc
CHIP_SHIFT_SDC := constraints/chip/shift.sdc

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
                 $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                 views/photon_fe/photon_fe_slow_1p08V_125C.lib \
                 $(CHIP_LANE_VIEWS)/ppmrx_lane_slow_1p08V_125C.lib

CHIP_VIEWS := views/photon_fe/photon_fe.lef $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
              views/photon_fe/photon_fe_$(corner).lib) views/photon_fe/photon_fe.cdl
CHIP_LANE_ABSTRACT := $(CHIP_LANE_VIEWS)/ppmrx_lane.lef
CHIP_FLOW := $(wildcard flow/lib/*.tcl) flow/chip/settings.tcl flow/chip/procs.tcl flow/chip/scan.tcl

export CHIP_BUILD CHIP_LANE_VIEWS

.PHONY: chip-views chip-views-check chip-synth chip-floorplan chip-pdn chip-stitch chip-place \
        chip-image ci-chip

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
$(CHIP_BUILD)/synth.v: $(CHIP_SOURCES) $(CHIP_FUNC_SDC) $(CHIP_VIEWS) $(CHIP_SLOW_LIBS) $(SYNTH_SCRIPT)
	mkdir -p $(CHIP_BUILD)/synth
	$(call synthesize,$(CHIP_TOP),$(CHIP_SOURCES),$(CHIP_FUNC_SDC),$(CHIP_BUILD)/synth,$(CHIP_SLOW_LIBS),$(CHIP_BLACKBOXES),rst_n)
	cp $(CHIP_BUILD)/synth/synth.v $@
chip-synth: $(CHIP_BUILD)/synth.v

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

# Picture
$(CHIP_BUILD)/5_place.png: $(CHIP_BUILD)/5_place.def flow/chip/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/chip/image.tcl 2>&1 | tail -3
chip-image: $(CHIP_BUILD)/5_place.png

ci-chip: chip-views-check chip-place
