# Bond-out table

CHIP_BUILD ?= build/chip
BONDOUT_BUILD := build/bondout
BONDOUT_DEF ?= $(CHIP_BUILD)/$(CHIP_FINAL).def

.PHONY: bondout bondout-bad

# Assign the pads to the QFN pins and write the table into the documents
# The DEF is no prerequisite, since make remakes even an order-only prerequisite whose own inputs
# changed, so an existing layout is read as it is and a missing one stops the script.
# The deep-FIFO derivative's table (CHIP_PRODUCT=chip_deep) lists release 2.1's wires beside its own.
BONDOUT_DOC := doc/bondout$(if $(filter chip_deep,$(CHIP_PRODUCT)),_deep).rst
BONDOUT_OPTIONS := $(if $(filter chip_deep,$(CHIP_PRODUCT)),--title 'Bond-out of the deep-FIFO derivative' \
  --beside doc/bondout.rst --beside-name 'release 2.1' --command 'make bondout-deep')
bondout:
	mkdir -p $(BONDOUT_BUILD)
	python3 scripts/bondout.py $(BONDOUT_DEF) --out $(BONDOUT_DOC) $(BONDOUT_OPTIONS) \
	  2>&1 | tee $(BONDOUT_BUILD)/bondout$(if $(filter chip_deep,$(CHIP_PRODUCT)),_deep).log

# Show that the bond-out refuses a pad cell without its bond pad
bondout-bad:
	mkdir -p $(BONDOUT_BUILD)
	! python3 scripts/bondout.py tests/cases/bondout/missing_bond_pad.def --pads 8 \
	  --out $(BONDOUT_BUILD)/missing_bond_pad.rst > $(BONDOUT_BUILD)/bondout_bad.log
	grep "FAIL.*has no bond pad" $(BONDOUT_BUILD)/bondout_bad.log
	@echo "the bond-out refuses the bad case, as it should"
