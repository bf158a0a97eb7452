# ECO 2 ON RELEASE 2.0
# Release 2.0 is built and signed off as before. The ECO's RTL, model, cases and benches are
# patches applied to a copy under ECO_DIR, and its layout is a metal-only script stage on the
# routed database of release 2.0.
ECO_DIR := build/eco2
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_LOGS := $(ECO_FLOW)/logs
ECO_CONFIG := signoff/porphyry_fac_eco2.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SOURCES := $(shell ls rtl/*.sv tb/*.sv model/*.py tests/four_state/*.sv tests/unit/control/* 2>/dev/null) design.json

.PHONY: eco-src eco-bench

# PATCHED COPY
# The cases are written again from the patched model, so that they follow its changes. The copy
# also holds the four-state reset bench and the control unit bench, which read the ID register.
$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/unit
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases tests/four_state $(ECO_SRC)/tests/
	cp -r tests/unit/control $(ECO_SRC)/tests/unit/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) -m model.make_cases
	$(PYTHON) scripts/eco_design.py --root $(ECO_SRC) $(ECO_SRC)/design.json $@

eco-src: $(ECO_DESIGN)

# The patched bench in the sign-off's simulator.
eco-bench: eco-src
	$(PYTHON) scripts/eco_design.py --self-test
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_eco2_bench
