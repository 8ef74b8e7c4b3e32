# Property proofs

FORMAL_BUILD ?= build/formal

.PHONY: formal-lost formal-window

# Prove that no lane loses a decision, so the lost-decision mask never acts, and see each proof fail on a bad input
formal-lost:
	mkdir -p $(FORMAL_BUILD)
	python3 tests/formal/run_formal.py --out $(FORMAL_BUILD)/lost 2>&1 | tee $(FORMAL_BUILD)/lost.log

# Prove that the lanes' window-read registers are read only where their reset has acted, and see each proof fail on a bad input
formal-window:
	mkdir -p $(FORMAL_BUILD)
	python3 tests/formal/run_formal.py --set window --out $(FORMAL_BUILD)/window 2>&1 | tee $(FORMAL_BUILD)/window.log
