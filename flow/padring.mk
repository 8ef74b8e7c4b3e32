# Pad ring and bond-out against release 1.2

PADRING_BUILD := build/padring
PADRING_DEF = $(CHIP_BUILD)/$(CHIP_FINAL).def
PADRING_REFERENCE := views/pads/padring_1_2.txt
PADRING_CASE := tests/cases/padring/moved_pad.def
PADRING_MOVED_PAD := g_pad_out_data[3].u_pad.u_cell

.PHONY: check-padring check-padring-bad padring-reference padring-case

# Compare the chip's pad ring and bond-out with release 1.2
# The DEF is not a prerequisite, not even an order-only one, because make still remakes an order-only
# prerequisite whose own prerequisites are out of date and would start a layout run. The script fails
# on a missing DEF instead.
check-padring:
	mkdir -p $(PADRING_BUILD)
	python3 scripts/compare_padring.py $(PADRING_DEF) $(PADRING_REFERENCE) 2>&1 | tee $(PADRING_BUILD)/padring.log

# Show that the comparison refuses a moved pad
check-padring-bad:
	mkdir -p $(PADRING_BUILD)
	! python3 scripts/compare_padring.py $(PADRING_CASE) $(PADRING_REFERENCE) > $(PADRING_BUILD)/padring_bad.log
	grep -F 'difference: cell $(PADRING_MOVED_PAD):' $(PADRING_BUILD)/padring_bad.log
	grep 'padring FAIL: [0-9]* differences' $(PADRING_BUILD)/padring_bad.log
	@echo "the pad ring check refuses a moved pad, as it should"

# Write the reference and cut the bad case from release 1.2's routed chip
# Both stand for that release, so its DEF is named on the command line (PADRING_RELEASE_DEF=.../8_final.def)
# rather than taken from the current build.
padring-reference:
	test -n "$(PADRING_RELEASE_DEF)" || { echo "padring FAIL: give PADRING_RELEASE_DEF, the 1.2 chip DEF"; exit 1; }
	python3 scripts/compare_padring.py $(PADRING_RELEASE_DEF) --write-reference $(PADRING_REFERENCE)

# Move one output pad and its bond pad 10 um up the right side
padring-case:
	test -n "$(PADRING_RELEASE_DEF)" || { echo "padring FAIL: give PADRING_RELEASE_DEF, the 1.2 chip DEF"; exit 1; }
	python3 scripts/compare_padring.py $(PADRING_RELEASE_DEF) $(PADRING_REFERENCE)
	python3 scripts/padring_case.py $(PADRING_RELEASE_DEF) --pad '$(PADRING_MOVED_PAD)' --offset 0 10 \
	  --out $(PADRING_CASE)

# Compare a chip of another outline with release 1.2's ring, which release 2.1 keeps: every pad on its
# side and in its order, the same package pins, and the analog pads, which line up with the front end,
# in place
PADRING_ANCHORED := u_pad_vdda0 u_pad_vssa0 u_pad_vdda1 u_pad_vssa1
PADRING_ORDER_DEF ?= $(PADRING_DEF)
check-padring-order:
	mkdir -p $(PADRING_BUILD)
	python3 scripts/compare_padring.py $(PADRING_ORDER_DEF) $(PADRING_REFERENCE) --order --anchored $(PADRING_ANCHORED) \
	  2>&1 | tee $(PADRING_BUILD)/padring_order$(if $(filter chip_deep,$(CHIP_PRODUCT)),_deep).log

# Show that the order comparison refuses a pad moved past its neighbour, and an analog pad moved
check-padring-order-bad:
	mkdir -p $(PADRING_BUILD)
	python3 scripts/padring_case.py $(PADRING_CASE) --pad '$(PADRING_MOVED_PAD)' --offset 0 150 \
	  --out $(PADRING_BUILD)/swapped_pad.def
	! python3 scripts/compare_padring.py $(PADRING_BUILD)/swapped_pad.def $(PADRING_REFERENCE) --order \
	  --anchored $(PADRING_ANCHORED) > $(PADRING_BUILD)/padring_order_bad.log
	grep -F 'east side: order changed' $(PADRING_BUILD)/padring_order_bad.log
	python3 scripts/padring_case.py $(PADRING_CASE) --pad u_pad_vssa1 --offset 10 0 --out $(PADRING_BUILD)/moved_analog.def
	! python3 scripts/compare_padring.py $(PADRING_BUILD)/moved_analog.def $(PADRING_REFERENCE) --order \
	  --anchored $(PADRING_ANCHORED) > $(PADRING_BUILD)/padring_order_analog_bad.log
	grep -F 'anchored pad u_pad_vssa1:' $(PADRING_BUILD)/padring_order_analog_bad.log
	@echo "the pad ring order check refuses a pad moved past its neighbour and a moved analog pad, as it should"
