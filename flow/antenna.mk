# Stricter antenna probe

ANTENNA_BUILD := build/antenna$(if $(filter chip_deep,$(CHIP_PRODUCT)),/chip_deep)
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict antenna-strict-bad

# Run the kit's antenna deck with every driver counted that only a higher metal joins
# The deck credits such a driver's diffusion as a diode, which hides nets that a partition's
# edge or a long top-level route leaves without one. The changed copy is written into the build
# folder at each run and never kept.
antenna-strict: $(CHIP_BUILD)/$(CHIP_FINAL).gds scripts/count_markers.py
	mkdir -p $(ANTENNA_BUILD)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BUILD)/strict.drc
	! cmp -s $(ANTENNA_BUILD)/strict.drc $(ANTENNA_DECKS)/antenna.drc
	rm -f $(ANTENNA_BUILD)/antenna.lyrdb
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$< -rd topcell=$(CHIP_TOP) \
	  -rd report=$(abspath $(ANTENNA_BUILD))/antenna.lyrdb 2>&1 | tee $(ANTENNA_BUILD)/antenna.log
	python3 scripts/count_markers.py $(ANTENNA_BUILD)/antenna.lyrdb --top $(CHIP_TOP)

# Show that the marker count refuses a report with a marker
antenna-strict-bad:
	mkdir -p $(ANTENNA_BUILD)
	! python3 scripts/count_markers.py tests/cases/antenna/one_marker.lyrdb --top $(CHIP_TOP) > $(ANTENNA_BUILD)/bad.log
	grep "markers FAIL: 1 in" $(ANTENNA_BUILD)/bad.log
	! python3 scripts/count_markers.py tests/cases/antenna/one_marker.lyrdb --top ppmrx_lane >> $(ANTENNA_BUILD)/bad.log 2>&1
	@echo "the marker count refuses the bad cases, as it should"
