# ECO 1 ON RELEASE 1.0
# The frozen design is built as before. The ECO's RTL, model, cases and bench are patches that
# are applied to a copy under ECO_DIR, and its layout is a script stage on the routed database
# of release 1.0.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SOURCES := $(shell ls rtl/*.sv tb/*.sv model/*.py tests/four_state/*.sv 2>/dev/null) design.json

.PHONY: eco-src eco-bench eco-bench-release10 eco-synth eco-layout eco-gds eco-views eco-views-keep eco-routed-timing eco-timing-change eco-picture eco-equivalence eco-bench-four-state eco-signoff-own eco-signoff-run eco-signoff

# PATCHED COPY
# The cases are written again from the patched model, so that they follow its changes. The copy
# also holds the four-state reset bench, which reads the ID register.
$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases tests/four_state $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) -m model.make_cases
	$(PYTHON) scripts/eco_design.py --root $(ECO_SRC) $(ECO_SRC)/design.json $@

eco-src: $(ECO_DESIGN)

# The patched bench, in the sign-off's simulator and then in the four-state one.
eco-bench: eco-src
	$(PYTHON) scripts/eco_design.py --self-test
	signoff run signoff/porphyry_fac_eco1.toml --only lock,design,bench --out $(BUILD)/signoff_eco1_bench

# The run added by the ECO must fail on the RTL of release 1.0, or it does not test the change.
ECO_OLD_SIM := $(ECO_DIR)/release10_sim

eco-bench-release10: eco-src
	@mkdir -p $(ECO_OLD_SIM)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O1 \
	  --top-module porphyry_fac_tb --Mdir $(ECO_OLD_SIM)/obj -o ../Vporphyry_fac_tb \
	  $(RTL_FILES) $(SIM_MODELS) $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))' 2>/dev/null) \
	  > $(ECO_OLD_SIM)/build.log 2>&1 || { tail -20 $(ECO_OLD_SIM)/build.log; exit 1; }
	$(ECO_OLD_SIM)/Vporphyry_fac_tb +test=noclean +cases=$(ECO_SRC)/tests/cases +period_ns=1 > $(ECO_OLD_SIM)/noclean.log 2>&1 || true
	@grep -E "^ERROR|^BENCH" $(ECO_OLD_SIM)/noclean.log | head -12
	@grep -qx "BENCH FAIL" $(ECO_OLD_SIM)/noclean.log && ! grep -q "BENCH PASS" $(ECO_OLD_SIM)/noclean.log \
	  || { echo "the noclean run did not fail on the RTL of release 1.0"; exit 1; }
	@echo "the noclean run fails on release 1.0, as it must"

ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# RESYNTHESIS
# The patched RTL synthesized as release 1.0 was. Equivalence compares the ECO's netlist with it.
# The stage rules of flow/flow.mk build it, called on the ECO's folder.
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) FLOW_RTL_FILES="$(ECO_RTL_FILES)" synth

# ECO STAGE
# The netlist change on the routed database of release 1.0, in the router: new cells in free
# sites, their nets routed again, fill put back.
ECO_BASE_DIR := build/flow
ECO_START_DB := $(ECO_BASE_DIR)/final.odb
ECO_LOGS := $(ECO_FLOW)/logs

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_START_DB) eco/eco1.tcl $(FLOW_SETTINGS)
	@mkdir -p $(ECO_LOGS)
	@echo "stage eco1"
	FLOW_DIR=$(ECO_FLOW) ECO_START_DB=$(ECO_START_DB) $(ROUTER_RUN) eco/eco1.tcl > $(ECO_LOGS)/eco1.log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/eco1.log; echo "stage eco1 failed, see $(ECO_LOGS)/eco1.log"; exit 1; }

eco-layout: $(ECO_FLOW)/final.odb

# STAGES AFTER THE ECO
# The rules of the frozen flow, views and own checks, called on the ECO's folders. The routed
# database of the ECO folder comes from the stage above, so the flow's stages before it are
# never made there: the last routed and placed files of the flow are taken as built.
ECO_KEEP_BUILT := $(ECO_FLOW)/5_2_route.spef $(ECO_FLOW)/3_3_repair.v
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) FLOW_RTL_FILES="$(ECO_RTL_FILES)" \
  VIEWS_DIR=$(ECO_DIR)/views VIEWS_KEPT=views/eco1 VIEW_SOURCE="the final layout of $(VIEW_CELL) after ECO 1" \
  READ_LATENCY_DIR=$(ECO_DIR)/read_latency LIBERTY_CHECK_DIR=$(ECO_DIR)/liberty_check \
  ENDPOINTS_DIR=$(ECO_DIR)/endpoints SCAN_WORK=$(ECO_DIR)/scan_shift FOUR_STATE_WORK=$(ECO_DIR)/four_state \
  FOUR_STATE_DESIGN=$(ECO_DESIGN) FOUR_STATE_TESTBENCH=$(ECO_SRC)/tests/four_state/four_state_tb.sv KEEP_BUILT="$(ECO_KEEP_BUILT)" $(addprefix -o ,$(ECO_KEEP_BUILT))

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

eco-views-keep: eco-views
	$(ECO_MAKE) views-keep

eco-routed-timing: eco-layout
	$(ECO_MAKE) routed-timing

# Slack at every endpoint before and after the ECO, in sign-off's timer at SS, TT and FF.
eco-timing-change: endpoint-slacks eco-layout
	$(ECO_MAKE) endpoint-slacks
	@for corner in ss tt ff; do \
	  echo "func $$corner"; \
	  $(PYTHON) scripts/endpoint_change.py $(ENDPOINTS_DIR)/func_$$corner.tsv $(ECO_DIR)/endpoints/func_$$corner.tsv || exit 1; \
	done

eco-bench-four-state: eco-src
	$(ECO_MAKE) bench-four-state

# Two proofs, as for release 1.0: the resynthesized netlist against the patched RTL, and the
# netlist of the ECO layout against the resynthesized one.
eco-equivalence: eco-synth eco-layout
	$(ECO_MAKE) EQUIV_LAYOUT_NETLIST=$(ECO_FLOW)/final.v equivalence

# The new cells and the nets routed again, in a window around each pair. Highlights need the
# viewer's window, drawn offscreen.
ECO_PICTURES := $(ECO_FLOW)/eco1_valid.png $(ECO_FLOW)/eco1_id.png

$(ECO_PICTURES) &: $(ECO_FLOW)/final.def eco/picture_eco1.tcl
	FLOW_DIR=$(ECO_FLOW) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui -no_splash eco/picture_eco1.tcl > $(ECO_LOGS)/picture_eco1.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/picture_eco1.log; exit 1; }
	@test -s $(ECO_FLOW)/eco1_valid.png && test -s $(ECO_FLOW)/eco1_id.png

eco-picture: $(ECO_PICTURES)

eco-signoff-own: eco-views
	$(ECO_MAKE) signoff-own

# SIGN-OFF OF THE ECO
eco-signoff-run: eco-synth eco-views
	signoff run signoff/porphyry_fac_eco1.toml -j $(SIGNOFF_JOBS)

eco-signoff: eco-signoff-run eco-signoff-own eco-equivalence

# make signoff signs off release 1.0 first and then the ECO on its database.
signoff: eco-signoff
