# CLOCK WIRING OF THE ECO
# A metal-only ECO must leave every clock net as it was, its pins and its routed wiring alike.
PYTHON ?= /usr/bin/python3
CLOCK_START_DEF ?= build/flow/final.def
CLOCK_ECO_DEF ?= build/eco2/flow/final.def
CLOCK_WORK := build/clock_wiring

.PHONY: compare-clock-wiring compare-clock-wiring-selftest

compare-clock-wiring:
	$(PYTHON) scripts/compare_clock_wiring.py --start $(CLOCK_START_DEF) --eco $(CLOCK_ECO_DEF) \
	  --report $(CLOCK_WORK)/compare.txt

# Copies of the start layout with one clock wire moved by a track and one clock pin taken off
# must fail, and the layout against itself must pass.
compare-clock-wiring-selftest:
	$(PYTHON) scripts/compare_clock_wiring.py --self-test --def $(CLOCK_START_DEF) --work $(CLOCK_WORK)/selftest
