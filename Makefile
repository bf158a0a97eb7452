# Porphyry-FAC build, test and implementation targets.
SHELL := /bin/bash
PYTHON ?= /usr/bin/python3

# LAYOUTS
# Two products build from one checkout and one synthesized netlist: the base outline of
# release 4.0 (LAYOUT=base) and the compact derivative (LAYOUT=compact), each with its own
# build folder, sign-off configuration and views.
LAYOUT ?= base
ifeq ($(LAYOUT),base)
BUILD := build
SIGNOFF_CONFIG := signoff/porphyry_fac.toml
else ifeq ($(LAYOUT),compact)
BUILD := build/compact
SIGNOFF_CONFIG := signoff/porphyry_fac_compact.toml
SYNTH_DIR := build/flow/synth
else
$(error LAYOUT is base or compact, not $(LAYOUT))
endif
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
export FLOW_LAYOUT := $(LAYOUT)

include tools/tools.mk
include flow/flow.mk
include tools/four_state.mk
include scripts/scan_shift/scan.mk
include flow/views.mk
include flow/liberty_check.mk
include flow/integration.mk
include scripts/signoff_own.mk
include scripts/revision_ties/revision.mk
include scripts/spares_digest_abstract.mk
include scripts/power/power.mk
include scripts/glitch/glitch.mk

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := sim/fakeregfile_128x64.sv sim/fakeram_256x64.sv sim/asap7_cells.sv

.PHONY: all ci ci-compact cases model-test unit-tests sim bench mutants early lock check-floorplan clean print-tool-commands \
  spares-placed revision-ties-placed

all: ci

# MODEL AND CASES
cases:
	$(PYTHON) -m model.make_cases

model-test:
	$(PYTHON) -m pytest -q tests/model

# UNIT BENCHES
unit-tests:
	bash tests/unit/replica/run.sh
	bash tests/unit/replica_compare/run.sh
	bash tests/unit/capture/run.sh
	bash tests/unit/control/run.sh
	$(MAKE) -C tests/unit/locator PYTHON=$(PYTHON)

# OWN SIMULATION OF THE BENCH
$(BUILD)/sim/Vporphyry_fac_tb: $(RTL_FILES) $(TB_FILES) $(SIM_MODELS)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O1 \
	  --top-module porphyry_fac_tb --Mdir $(BUILD)/sim/obj -o ../Vporphyry_fac_tb \
	  $(RTL_FILES) $(SIM_MODELS) $(TB_FILES)

sim: $(BUILD)/sim/Vporphyry_fac_tb
	$(BUILD)/sim/Vporphyry_fac_tb +test=$(or $(TEST),workload) +period_ns=1

# ROUTED PICTURE
$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.def flow/picture_routed.tcl
	FLOW_DIR=$(FLOW_DIR) $(PICTURE_RUN) flow/picture_routed.tcl > $(FLOW_DIR)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/picture_routed.log; exit 1; }

picture-routed: $(FLOW_DIR)/routed.png

# SIGN-OFF
lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out $(BUILD)/signoff_mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)

four-state scan-shift: $(FLOW_DIR)/3_4_repair.v

# The spare check and the revision ties on the placed layout, each with its self-test.
spares-placed: place
	$(MAKE) --no-print-directory check-spares check-spares-selftest SPARES_DEF=$(PLACED_DEF)

revision-ties-placed: place
	$(MAKE) --no-print-directory revision-ties revision-ties-selftest REVISION_NETLIST=$(FLOW_DIR)/3_4_repair.v

ci: model-test unit-tests signoff-own-selftest bench bench-four-state mutants flow-ci equivalence early check-floorplan four-state scan-shift \
  spares-placed revision-ties-placed ci-compact

# The compact derivative's layout leg, from the base's synthesized netlist: placement, its early
# sign-off, the floorplan and chain check, and the proof of its stitched netlist.
ci-compact: $(FLOW_NETLIST)
	$(MAKE) --no-print-directory LAYOUT=compact flow-ci early check-floorplan equivalence-layout

clean:
	rm -rf $(BUILD)/*

print-tool-commands:
	@echo $(SYNTH_TOOL) $(ROUTER_TOOL) $(EQUIV_TOOL) $(PICTURE_TOOL)
