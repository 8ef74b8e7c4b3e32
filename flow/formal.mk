# Property proofs

FORMAL_BUILD ?= build/formal

.PHONY: formal-lost

# Prove that no lane loses a decision, so the lost-decision mask never acts, and see each proof fail on a bad input
formal-lost:
	mkdir -p $(FORMAL_BUILD)
	python3 tests/formal/run_formal.py --out $(FORMAL_BUILD)/lost 2>&1 | tee $(FORMAL_BUILD)/lost.log
