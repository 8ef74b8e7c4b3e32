# Chip equivalence

CHIP_EQUIV := $(CHIP_BUILD)/equiv_routed
CHIP_CLOCKS := core_clk out_clk spi_sck

# Compare the lanes and the front end at their pins, and take the pads from the equivalence
# set-up's own models, so the kit's pad text and the macros' timing views stay out
CHIP_EQUIV_BOXES = $(filter-out $(CHIP_PADS),$(CHIP_BLACKBOXES))
CHIP_EQUIV_SOURCES = $(filter-out $(KIT)/%,$(CHIP_SOURCES))
CHIP_EQUIV_LIBS = $(filter $(KIT)/%,$(CHIP_SLOW_LIBS))

.PHONY: chip-equiv-routed

# Prove the routed 1.1 chip equal to the RTL, with scan held off
# The check runs on the default four threads, not on the six of the chip's layout steps.
$(CHIP_EQUIV)/passed: THREADS := 4
$(CHIP_EQUIV)/passed: $(CHIP_BUILD)/7_final.v $(CHIP_SOURCES) $(CHIP_BUILD)/synth.v $(EQUIV_SCRIPT)
	rm -f $@
	$(call equivalence_chip,$(CHIP_TOP),$(CHIP_BUILD)/7_final.v,$(CHIP_EQUIV_SOURCES),$(CHIP_EQUIV),\
	  $(CHIP_EQUIV_LIBS),$(CHIP_BUILD)/synth/stages,$(CHIP_CLOCKS),$(CHIP_EQUIV_BOXES))
	touch $@
chip-equiv-routed: $(CHIP_EQUIV)/passed
