REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(REPO)/build/unit_locator
HERE := $(REPO)/tests/unit/locator
PYTHON ?= python3
VERILATOR ?= verilator
CODEWORDS ?= 2000
SEED ?= 1

RTL := $(REPO)/rtl/porphyry_pkg.sv \
       $(REPO)/rtl/gf_multiplier.sv \
       $(REPO)/rtl/gf_constant_multiplier.sv \
       $(REPO)/rtl/clock_gate.sv \
       $(REPO)/sim/asap7_cells.sv \
       $(REPO)/rtl/syndrome_unit.sv \
       $(REPO)/rtl/error_locator.sv

VFLAGS := --binary --timing --assert -j 4 -Wno-INITIALDLY --x-assign unique --x-initial unique

.PHONY: all test selftest clean

all: test selftest

VECTORS := $(BUILD)/vectors_$(CODEWORDS)_$(SEED).txt

$(VECTORS): $(HERE)/locator_golden.py
	mkdir -p $(BUILD)
	$(PYTHON) $< --count $(CODEWORDS) --seed $(SEED) --output $@

$(BUILD)/p%/Vlocator_tb: $(RTL) $(HERE)/locator_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) -GP=$* --top-module locator_tb -Mdir $(BUILD)/p$* $^ > $(BUILD)/p$*.build.log 2>&1 \
	  || (tail -40 $(BUILD)/p$*.build.log; exit 1)

$(BUILD)/overlap/Voverlap_tb: $(RTL) $(HERE)/overlap_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module overlap_tb -Mdir $(BUILD)/overlap $^ > $(BUILD)/overlap.build.log 2>&1 \
	  || (tail -40 $(BUILD)/overlap.build.log; exit 1)

# one run: width, gap mode
define run
	$(BUILD)/p$(1)/Vlocator_tb +vectors=$(VECTORS) +gaps=$(2) +seed=$(SEED) +verilator+rand+reset+2 \
	  > $(BUILD)/run_p$(1)_gaps$(2).log 2>&1 || (tail -20 $(BUILD)/run_p$(1)_gaps$(2).log; exit 1)
	grep "locator_tb:" $(BUILD)/run_p$(1)_gaps$(2).log
endef

test: $(VECTORS) $(BUILD)/p8/Vlocator_tb $(BUILD)/p4/Vlocator_tb
	$(call run,8,0)
	$(call run,8,1)
	$(call run,4,0)
	$(call run,4,1)

# Each case must fail. A run that passes makes the target fail.
define expect_failure
	if $(1) > $(2) 2>&1; then echo "FAILED: $(3) was not caught"; exit 1; fi
	grep -q "$(4)" $(2) || (echo "FAILED: $(3) stopped without the expected message"; tail -5 $(2); exit 1)
	echo "caught: $(3)"
endef

selftest: $(BUILD)/p8/Vlocator_tb $(BUILD)/overlap/Voverlap_tb
	$(PYTHON) $(HERE)/locator_golden.py --count 30 --seed $(SEED) --corrupt syndrome --output $(BUILD)/bad_syndrome.txt
	$(PYTHON) $(HERE)/locator_golden.py --count 30 --seed $(SEED) --corrupt count --output $(BUILD)/bad_count.txt
	@$(call expect_failure,$(BUILD)/p8/Vlocator_tb +vectors=$(BUILD)/bad_syndrome.txt,$(BUILD)/bad_syndrome.log,a wrong golden syndrome,syndromes)
	@$(call expect_failure,$(BUILD)/p8/Vlocator_tb +vectors=$(BUILD)/bad_count.txt,$(BUILD)/bad_count.log,a wrong golden count,errors [0-9]* uncorrectable)
	@$(call expect_failure,$(BUILD)/p8/Vlocator_tb +vectors=$(BUILD)/missing.txt,$(BUILD)/missing.log,a missing vector file,cannot open)
	@$(call expect_failure,$(BUILD)/overlap/Voverlap_tb,$(BUILD)/overlap.log,an early syndrome pulse,no_overlap)

clean:
	rm -rf $(BUILD)
