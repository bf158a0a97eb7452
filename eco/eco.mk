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
ECO_SOURCES := $(shell ls rtl/*.sv tb/*.sv model/*.py tests/model/*.py tests/four_state/*.sv tests/unit/control/* 2>/dev/null) design.json

.PHONY: eco-src eco-bench

# PATCHED COPY
# The cases are written again from the patched model, so that they follow its changes. The copy
# also holds the model's tests, the four-state reset bench and the control unit bench, which read
# the ID register.
$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/unit
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases tests/four_state tests/model $(ECO_SRC)/tests/
	cp -r tests/unit/control $(ECO_SRC)/tests/unit/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) -m model.make_cases
	$(PYTHON) scripts/eco_design.py --root $(ECO_SRC) $(ECO_SRC)/design.json $@

eco-src: $(ECO_DESIGN)

.PHONY: eco-model-test
eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/model

# The patched bench in the sign-off's simulator.
eco-bench: eco-src
	$(PYTHON) scripts/eco_design.py --self-test
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_eco2_bench

ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# RESYNTHESIS
# The patched RTL synthesized as release 2.0 was. Equivalence compares the ECO's netlist with it.
.PHONY: eco-synth eco-start eco-layout

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) FLOW_RTL_FILES="$(ECO_RTL_FILES)" synth

# START OF THE ECO
# The routed database of release 2.0, rebuilt, must match its committed base-layer digest.
ECO_BASE_DIR := build/flow
ECO_START_DB := $(ECO_BASE_DIR)/final.odb
ECO_START_SPEF := $(ECO_BASE_DIR)/final.spef
ECO_START_DEF := $(ECO_BASE_DIR)/final.def
ECO_START_STAMP := $(ECO_DIR)/start.ok

$(ECO_START_STAMP): $(ECO_START_DB) $(ECO_START_SPEF) $(ECO_START_DEF) views/$(VIEW_CELL).base_layers
	@mkdir -p $(ECO_DIR)
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_BASE_DIR) check-base-layers
	touch $@

eco-start: $(ECO_START_STAMP)

# ECO STAGE
# Spares and one revision tie rewired on the routed database of release 2.0, and only the nets
# whose pins changed routed again.
$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v &: $(ECO_START_STAMP) eco/eco2.tcl $(FLOW_SETTINGS)
	@mkdir -p $(ECO_LOGS)
	@echo "stage eco2"
	FLOW_DIR=$(ECO_FLOW) ECO_START_DB=$(ECO_START_DB) ECO_START_SPEF=$(ECO_START_SPEF) $(ROUTER_RUN) eco/eco2.tcl > $(ECO_LOGS)/eco2.log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/eco2.log; echo "stage eco2 failed, see $(ECO_LOGS)/eco2.log"; exit 1; }

eco-layout: $(ECO_FLOW)/final.odb

# STAGES AFTER THE ECO
# The rules of the flow, views and own checks, called on the ECO's folders. The routed database
# of the ECO folder comes from the stage above, so the flow's stages before it are never made
# there: the last routed and placed files of the flow are taken as built.
ECO_KEEP_BUILT := $(ECO_FLOW)/5_2_route.spef $(ECO_FLOW)/3_4_repair.v $(ECO_START_STAMP)
ECO_USED_SPARES := eco/used_spares.txt
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) FLOW_RTL_FILES="$(ECO_RTL_FILES)" \
  VIEWS_DIR=$(ECO_DIR)/views VIEWS_KEPT=views/release_2.1 VIEW_SOURCE="the final layout of $(VIEW_CELL) after ECO 2" \
  READ_LATENCY_DIR=$(ECO_DIR)/read_latency LIBERTY_CHECK_DIR=$(ECO_DIR)/liberty_check \
  ENDPOINTS_DIR=$(ECO_DIR)/endpoints SCAN_WORK=$(ECO_DIR)/scan_shift FOUR_STATE_WORK=$(ECO_DIR)/four_state \
  FOUR_STATE_DESIGN=$(ECO_DESIGN) FOUR_STATE_TESTBENCH=$(ECO_SRC)/tests/four_state/four_state_tb.sv \
  REVISION_WORK=$(ECO_DIR)/revision_ties REVISION_RTL=$(ECO_SRC)/rtl/config_engine.sv \
  SPARES_USED=$(ECO_USED_SPARES) BASE_LAYERS_DIR=$(ECO_DIR)/base_layers \
  KEEP_BUILT="$(ECO_KEEP_BUILT)" $(addprefix -o ,$(ECO_KEEP_BUILT))

.PHONY: eco-gds eco-views eco-views-keep eco-routed-timing eco-timing-change eco-bench-four-state eco-equivalence \
  eco-signoff-own eco-signoff-run eco-signoff eco-clock-wiring

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

eco-views-keep: eco-views
	$(ECO_MAKE) views-keep

eco-routed-timing: eco-layout
	$(ECO_MAKE) routed-timing

# Slack at every endpoint before and after the ECO, in sign-off's timer at SS, TT and FF. The
# spare flop's D was tied in release 2.0 and is timed only now.
eco-timing-change: eco-layout
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_BASE_DIR) endpoint-slacks
	$(ECO_MAKE) endpoint-slacks
	@for corner in ss tt ff; do \
	  echo "func $$corner"; \
	  $(PYTHON) scripts/endpoint_change.py $(ENDPOINTS_DIR)/func_$$corner.tsv $(ECO_DIR)/endpoints/func_$$corner.tsv \
	    --new 'spare_config_4_flop_core/D' --list '*entry_word[[]9]*' --show 12 || exit 1; \
	done

eco-bench-four-state: eco-src
	$(ECO_MAKE) bench-four-state

# Two proofs, as for release 2.0: the resynthesized netlist against the patched RTL, and the
# netlist of the ECO layout against the resynthesized one. The spare flop that the ECO uses
# takes the name of the resynthesized register in the proof's copy of the netlist, since the
# checker pairs registers by name and found no partner for it otherwise.
eco-equivalence: eco-synth eco-layout
	$(ECO_MAKE) EQUIV_LAYOUT_NETLIST=$(ECO_FLOW)/final.v EQUIV_LAYOUT_OPTIONS="--rename eco/register_names.txt" equivalence

# The own checks of release 2.0 on the ECO's layout, with the spares that it uses, then the
# clock wiring against release 2.0's layout.
eco-signoff-own: eco-views
	@status=0; \
	$(ECO_MAKE) signoff-own || status=1; \
	echo "== compare-clock-wiring"; \
	$(MAKE) --no-print-directory CLOCK_START_DEF=$(ECO_START_DEF) CLOCK_ECO_DEF=$(ECO_FLOW)/final.def \
	  CLOCK_WORK=$(ECO_DIR)/clock_wiring compare-clock-wiring compare-clock-wiring-selftest || status=1; \
	if [ $$status != 0 ]; then echo "own sign-off of the ECO failed"; exit 1; fi; \
	echo "own sign-off of the ECO passed"

# SIGN-OFF OF THE ECO
eco-signoff-run: eco-synth eco-views
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)

eco-signoff: eco-signoff-run eco-signoff-own eco-equivalence

# make signoff signs off release 2.0 first and then the ECO on its database.
signoff: eco-signoff
include eco/bench.mk

# PICTURE
# The spares in use, the revision tie and the nets routed again.
ECO_PICTURES := $(ECO_FLOW)/eco2_cluster.png $(ECO_FLOW)/eco2_band.png

$(ECO_PICTURES) &: $(ECO_FLOW)/final.def eco/picture_eco2.tcl eco/used_spares.txt
	FLOW_DIR=$(ECO_FLOW) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui -no_splash eco/picture_eco2.tcl > $(ECO_LOGS)/picture_eco2.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/picture_eco2.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_PICTURES)

# INTEGRATION FIGURES OF RELEASE 2.1
.PHONY: eco-integration-figures
eco-integration-figures: eco-views
	$(ECO_MAKE) INTEGRATION_DIR=$(ECO_DIR)/integration INTEGRATION_LEF=$(ECO_DIR)/views/$(VIEW_CELL).lef integration-figures

# CONTINUOUS INTEGRATION
# The ECO's patched copy, its benches and their failing cases, then the ECO stage on the routed
# layout of release 2.0 with the clock wiring, spare and equivalence checks.
.PHONY: eco-ci eco-ci-layout

eco-ci-layout: eco-layout
	$(MAKE) --no-print-directory CLOCK_START_DEF=$(ECO_START_DEF) CLOCK_ECO_DEF=$(ECO_FLOW)/final.def \
	  CLOCK_WORK=$(ECO_DIR)/clock_wiring compare-clock-wiring compare-clock-wiring-selftest
	$(MAKE) --no-print-directory SPARES_DEF=$(ECO_FLOW)/final.def SPARES_USED=$(ECO_USED_SPARES) check-spares

eco-ci: eco-model-test eco-unit-control eco-bench eco-bench-release20 eco-fault-selftest eco-ci-layout eco-equivalence

# The proof must see the change: the netlist of release 2.0 against the resynthesized patched
# RTL, with the same name hint, must come out not equivalent (exit 1). 10 to 16 minutes on
# eight threads, so CI leaves it out.
# Given the ECO's own netlist as ECO_OLD_NETLIST, the target must fail.
ECO_OLD_NETLIST ?= $(ECO_BASE_DIR)/final.v

.PHONY: eco-equivalence-release20
eco-equivalence-release20: eco-synth
	$(EQUIV_PREPARE) --flow-dir $(ECO_DIR) --work equivalence_release20 --golden-netlist $(ECO_FLOW)/synth/synth.v \
	  --netlist $(ECO_OLD_NETLIST) --rename eco/register_names.txt
	@work=$$(realpath $(ECO_DIR))/equivalence_release20; cd $$work || exit 1; \
	status=0; $(EQUIV_TOOL) --config job.yaml > $$work/run.log 2>&1 || status=$$?; \
	grep -E "Verdict|why" $$work/run.log | cut -c1-300; \
	if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" $$work/run.log; then \
	  echo "the release 2.0 netlist was not found different from the ECO's resynthesis (exit $$status)"; exit 1; \
	fi; \
	echo "the release 2.0 netlist differs from the ECO's resynthesis, as it must"
