# GLITCH POWER
# Power of a routed layout from a simulation of a window of the workload with the layout's delays,
# against a zero-delay simulation of the same netlist and stimulus, by unit, at TT in func. The
# difference is the glitch power, reported beside the power goal and not counted in it. The
# layout folder holds final.v, final.def and final.spef.
PYTHON ?= /usr/bin/python3
OPENROAD_RUN ?= openroad -exit -no_splash
GLITCH_LAYOUT ?= $(FLOW_DIR)
GLITCH_SKIP ?= 1000
GLITCH_CYCLES ?= 4000
GLITCH_INPUT_DELAY_PS ?= 300
GLITCH_THREADS ?= 2
GLITCH_WORK := $(BUILD)/glitch
GLITCH_NAME = $(notdir $(patsubst %/,%,$(GLITCH_LAYOUT)))
GLITCH_OUT = $(GLITCH_WORK)/$(GLITCH_NAME)
GLITCH_RECORD = $(GLITCH_OUT)/rtl
GLITCH_KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
GLITCH_LEF = $(GLITCH_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(GLITCH_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(GLITCH_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(GLITCH_KIT)/lef/fakeregfile_128x64.lef \
  $(GLITCH_KIT)/lef/fakeram_256x64.lef
GLITCH_DESIGN_FILES = $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
  print("\n".join(d["files"] + ["sim/fakeregfile_128x64.sv", "sim/fakeram_256x64.sv", "sim/asap7_cells.sv"] \
  + d["bench"]["files"] + ["scripts/glitch/sram_state.sv", "scripts/glitch/port_recorder.sv"]))'
GLITCH_CORE_PERIOD = $(PYTHON) -c 'import json; \
  print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "core_clk"))'
GLITCH_WINDOW = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])' \
  $(GLITCH_OUT)/window.json
GLITCH_FAIL = { echo "glitch power: FAIL: $(1), see $(2)"; tail -5 $(2); exit 1; }

.PHONY: glitch-power glitch-power-selftest check-glitch-power glitch-power-bound check-glitch-power-selftest \
  glitch-compare glitch-compare-selftest

glitch-power:
	@test -n "$(GLITCH_SIM_RTL)" || { echo "glitch power: FAIL: no simulator commands (tools/glitch_sim.mk)"; exit 1; }
	@for file in final.v final.def final.spef; do \
	  test -f $(GLITCH_LAYOUT)/$$file || { echo "glitch power: FAIL: no $(GLITCH_LAYOUT)/$$file"; exit 1; }; \
	done
	@rm -rf $(GLITCH_OUT)
	@mkdir -p $(GLITCH_OUT)/logs $(GLITCH_RECORD)
	@date +%s > $(GLITCH_OUT)/logs/start

	@# Workload on the RTL
	@$(GLITCH_DESIGN_FILES) > $(GLITCH_RECORD)/files.f
	@period=$$($(GLITCH_CORE_PERIOD)) && \
	$(call GLITCH_SIM_RTL,$(GLITCH_RECORD)/files.f,$$period,+glitch_inputs=$(GLITCH_RECORD)/inputs.txt \
	  +glitch_outputs=$(GLITCH_RECORD)/outputs.txt +glitch_sram=$(GLITCH_RECORD)/sram.txt \
	  +glitch_skip=$(GLITCH_SKIP)) > $(GLITCH_RECORD)/sim.log 2>&1 \
	  || $(call GLITCH_FAIL,the workload failed on the RTL,$(GLITCH_RECORD)/sim.log)
	@grep -q "^BENCH PASS" $(GLITCH_RECORD)/sim.log \
	  || $(call GLITCH_FAIL,the workload did not pass,$(GLITCH_RECORD)/sim.log)

	@# Window and replay stimulus
	$(PYTHON) scripts/glitch/stimulus.py --inputs $(GLITCH_RECORD)/inputs.txt --outputs $(GLITCH_RECORD)/outputs.txt \
	  --sram $(GLITCH_RECORD)/sram.txt --skip $(GLITCH_SKIP) --cycles $(GLITCH_CYCLES) \
	  --input-delay-ps $(GLITCH_INPUT_DELAY_PS) --stimulus $(GLITCH_OUT)/stimulus.txt --window $(GLITCH_OUT)/window.json \
	  --sram-load $(GLITCH_OUT)/sram_load.txt --sram-rtl $(GLITCH_OUT)/sram_rtl.txt

	@# Netlist, cell models and SDF at TT
	$(PYTHON) scripts/glitch/netlist.py --netlist $(GLITCH_LAYOUT)/final.v --kit $(GLITCH_KIT)/verilog/stdcell \
	  --work $(GLITCH_OUT)
	@printf '%s\n' $(GLITCH_OUT)/netlist.v sim/fakeregfile_128x64.sv sim/fakeram_256x64.sv \
	  scripts/glitch/sram_state.sv scripts/glitch/replay_tb.sv > $(GLITCH_OUT)/files.f
	@cat $(GLITCH_OUT)/cells.f >> $(GLITCH_OUT)/files.f
	FLOW_DIR=$(GLITCH_LAYOUT) GLITCH_THREADS=$(GLITCH_THREADS) GLITCH_SDF=$(GLITCH_OUT)/layout.sdf \
	  $(OPENROAD_RUN) scripts/glitch/write_sdf.tcl > $(GLITCH_OUT)/logs/sdf.log 2>&1 \
	  || $(call GLITCH_FAIL,no SDF,$(GLITCH_OUT)/logs/sdf.log)

	@# Replays, zero-delay and annotated side by side
	@from=$$($(GLITCH_WINDOW) from_ps) || exit 1; \
	to=$$($(GLITCH_WINDOW) to_ps) || exit 1; \
	record=$$($(GLITCH_WINDOW) record_start_ps) || exit 1; \
	window="+glitch_stimulus=$(GLITCH_OUT)/stimulus.txt +glitch_record_ps=$$record +glitch_from_ps=$$from"; \
	window="$$window +glitch_to_ps=$$to +glitch_sram_load=$(GLITCH_OUT)/sram_load.txt"; \
	window="$$window +glitch_sram_rtl=$(GLITCH_OUT)/sram_rtl.txt"; \
	$(call GLITCH_SIM_NETLIST,$(GLITCH_OUT)/files.f,$(GLITCH_OUT)/zero.saif,$$from,,$$window \
	  +glitch_samples=$(GLITCH_OUT)/zero_samples.txt) > $(GLITCH_OUT)/logs/zero_sim.log 2>&1 & zero=$$!; \
	$(call GLITCH_SIM_NETLIST,$(GLITCH_OUT)/files.f,$(GLITCH_OUT)/annotated.saif,$$from,$(GLITCH_OUT)/layout.sdf, \
	  $$window +glitch_samples=$(GLITCH_OUT)/annotated_samples.txt) \
	  > $(GLITCH_OUT)/logs/annotated_sim.log 2>&1 & annotated=$$!; \
	wait $$zero; zero=$$?; wait $$annotated; annotated=$$?; \
	test $$zero = 0 || $(call GLITCH_FAIL,the zero-delay replay failed,$(GLITCH_OUT)/logs/zero_sim.log); \
	test $$annotated = 0 || $(call GLITCH_FAIL,the annotated replay failed,$(GLITCH_OUT)/logs/annotated_sim.log)
	@for run in zero annotated; do \
	  $(call GLITCH_SIM_SUMMARY,$(GLITCH_OUT)/logs/$${run}_sim.log) > $(GLITCH_OUT)/$${run}_annotation.txt; \
	done

	@# Power of each run
	for run in zero annotated; do \
	  $(PYTHON) scripts/glitch/pin_saif.py --saif $(GLITCH_OUT)/$$run.saif --def $(GLITCH_LAYOUT)/final.def \
	    --scope glitch_replay/dut --out $(GLITCH_OUT)/$${run}_pins.saif || exit 1; \
	done
	@for run in zero annotated; do \
	  FLOW_DIR=$(GLITCH_LAYOUT) GLITCH_THREADS=$(GLITCH_THREADS) GLITCH_SCOPE=glitch_replay/dut \
	    GLITCH_SAIF=$(GLITCH_OUT)/$${run}_pins.saif GLITCH_POWER=$(GLITCH_OUT)/$${run}_power.tsv \
	    $(OPENROAD_RUN) scripts/glitch/power.tcl > $(GLITCH_OUT)/logs/$${run}_power.log 2>&1 & \
	  eval "pid_$$run=$$!"; \
	done; \
	wait $$pid_zero; zero=$$?; wait $$pid_annotated; annotated=$$?; \
	test $$zero = 0 || $(call GLITCH_FAIL,no zero-delay power,$(GLITCH_OUT)/logs/zero_power.log); \
	test $$annotated = 0 || $(call GLITCH_FAIL,no annotated power,$(GLITCH_OUT)/logs/annotated_power.log)

	@# Table
	$(PYTHON) scripts/glitch/table.py --window $(GLITCH_OUT)/window.json --record $(GLITCH_RECORD)/outputs.txt \
	  $(foreach run,zero annotated,--$(run)-log $(GLITCH_OUT)/logs/$(run)_sim.log \
	  --$(run)-annotation $(GLITCH_OUT)/$(run)_annotation.txt --$(run)-samples $(GLITCH_OUT)/$(run)_samples.txt \
	  --$(run)-saif $(GLITCH_OUT)/$(run)_pins.saif --$(run)-power $(GLITCH_OUT)/$(run)_power.tsv \
	  --$(run)-power-log $(GLITCH_OUT)/logs/$(run)_power.log) \
	  --def $(GLITCH_LAYOUT)/final.def --lef $(GLITCH_LEF) --rtl rtl/porphyry_fac.sv --out $(GLITCH_OUT)
	@echo "glitch power: $(GLITCH_OUT)/glitch.md, $$(( $$(date +%s) - $$(cat $(GLITCH_OUT)/logs/start) )) s"

# The table of the last glitch-power run of GLITCH_LAYOUT must pass as made and fail on each
# faulty copy of its inputs. Two of them are real zero-delay replays: one whose stimulus stops
# half-way through the window, and one whose SRAMs are loaded with unknown words and read data
# after the scan shift, as the delayed preamble can leave them.
GLITCH_SELFTEST = $(GLITCH_OUT)/selftest

glitch-power-selftest:
	@test -f $(GLITCH_OUT)/glitch.tsv || { echo "glitch power selftest: FAIL: no run in $(GLITCH_OUT)"; exit 1; }
	@rm -rf $(GLITCH_SELFTEST)
	@mkdir -p $(GLITCH_SELFTEST)
	@date +%s > $(GLITCH_SELFTEST)/start
	@awk '{ bits = $$3; gsub(/[01]/, "x", bits); print $$1, $$2, bits }' $(GLITCH_OUT)/sram_load.txt \
	  > $(GLITCH_SELFTEST)/unknown_sram.txt
	@from=$$($(GLITCH_WINDOW) from_ps) || exit 1; \
	to=$$($(GLITCH_WINDOW) to_ps) || exit 1; \
	record=$$($(GLITCH_WINDOW) record_start_ps) || exit 1; \
	awk -v half=$$(( (from + to) / 2 )) '$$1 < half' $(GLITCH_OUT)/stimulus.txt \
	  > $(GLITCH_SELFTEST)/short_stimulus.txt || exit 1; \
	window="+glitch_record_ps=$$record +glitch_from_ps=$$from +glitch_to_ps=$$to"; \
	window="$$window +glitch_sram_rtl=$(GLITCH_OUT)/sram_rtl.txt"; \
	$(call GLITCH_SIM_NETLIST,$(GLITCH_OUT)/files.f,$(GLITCH_SELFTEST)/short.saif,$$from,,$$window \
	  +glitch_stimulus=$(GLITCH_SELFTEST)/short_stimulus.txt +glitch_sram_load=$(GLITCH_OUT)/sram_load.txt \
	  +glitch_samples=$(GLITCH_SELFTEST)/short_samples.txt) > $(GLITCH_SELFTEST)/short_sim.log 2>&1 & short=$$!; \
	$(call GLITCH_SIM_NETLIST,$(GLITCH_OUT)/files.f,$(GLITCH_SELFTEST)/unknown.saif,$$from,,$$window \
	  +glitch_stimulus=$(GLITCH_OUT)/stimulus.txt +glitch_sram_load=$(GLITCH_SELFTEST)/unknown_sram.txt \
	  +glitch_samples=$(GLITCH_SELFTEST)/unknown_samples.txt) > $(GLITCH_SELFTEST)/unknown_sim.log 2>&1 & unknown=$$!; \
	wait $$short; short=$$?; wait $$unknown; unknown=$$?; \
	test $$short = 0 || $(call GLITCH_FAIL,the short replay failed,$(GLITCH_SELFTEST)/short_sim.log); \
	test $$unknown = 0 || $(call GLITCH_FAIL,the replay with unknown SRAMs failed,$(GLITCH_SELFTEST)/unknown_sim.log)
	$(PYTHON) scripts/glitch/pin_saif.py --saif $(GLITCH_SELFTEST)/unknown.saif --def $(GLITCH_LAYOUT)/final.def \
	  --scope glitch_replay/dut --out $(GLITCH_SELFTEST)/unknown_pins.saif
	$(PYTHON) scripts/glitch/selftest.py --run $(GLITCH_OUT) --short-log $(GLITCH_SELFTEST)/short_sim.log \
	  --short-samples $(GLITCH_SELFTEST)/short_samples.txt --unknown-log $(GLITCH_SELFTEST)/unknown_sim.log \
	  --unknown-samples $(GLITCH_SELFTEST)/unknown_samples.txt --unknown-saif $(GLITCH_SELFTEST)/unknown_pins.saif \
	  --def $(GLITCH_LAYOUT)/final.def --lef $(GLITCH_LEF) --rtl rtl/porphyry_fac.sv --work $(GLITCH_SELFTEST)
	@echo "glitch power selftest: $$(( $$(date +%s) - $$(cat $(GLITCH_SELFTEST)/start) )) s"

# GLITCH POWER BOUND
# The final layout's glitch power (the total row's difference) may not rise above the product's
# own of release 5.0 on the same replay. Over the bound, a row of the pending list under the
# product's key holds the check open rather than failing it, and a row left while the figure is
# within the bound fails. An open check adds its key to the file that signoff-own names in
# SIGNOFF_OWN_OPEN.
GLITCH_BOUND := scripts/glitch/glitch_power_release50_$(LAYOUT).txt
GLITCH_PENDING_KEY := glitch_power_$(LAYOUT)
GLITCH_PENDING_LISTS := tb/pending signoff/pending
GLITCH_FINAL_TABLE = $(GLITCH_WORK)/$(notdir $(patsubst %/,%,$(FLOW_DIR)))/glitch.tsv
GLITCH_CHECK = $(PYTHON) scripts/glitch/check_glitch_power.py --bound $(GLITCH_BOUND) --key $(GLITCH_PENDING_KEY) \
  $(addprefix --pending ,$(GLITCH_PENDING_LISTS))

check-glitch-power: $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_SPEF)
	$(SIGNOFF_OWN_MAKE) glitch-power GLITCH_LAYOUT=$(FLOW_DIR)
	$(GLITCH_CHECK) $(if $(SIGNOFF_OWN_OPEN),--open-list $(SIGNOFF_OWN_OPEN)) $(GLITCH_FINAL_TABLE)

# The comparison alone, on the last estimate of GLITCH_LAYOUT
glitch-power-bound:
	$(GLITCH_CHECK) $(GLITCH_OUT)/glitch.tsv

check-glitch-power-selftest:
	$(GLITCH_CHECK) --self-test $(GLITCH_WORK)/bound_selftest

# GLITCH BY NET
# Two glitch-power runs, each named with the layout it was made on, compared net by net: glitch
# transitions and power, routed length, extracted capacitance, driver cell and threshold, and
# the spread of input arrivals at the driver from the timer at TT in func.
GLITCH_REFERENCE ?=
GLITCH_CURRENT ?=
GLITCH_REFERENCE_LAYOUT ?=
GLITCH_CURRENT_LAYOUT ?=
GLITCH_COMPARE_THREADS ?= 4
GLITCH_COMPARE = $(GLITCH_WORK)/compare/$(notdir $(patsubst %/,%,$(GLITCH_REFERENCE)))_to_$(notdir \
  $(patsubst %/,%,$(GLITCH_CURRENT)))

glitch-compare:
	@$(foreach name,GLITCH_REFERENCE GLITCH_CURRENT GLITCH_REFERENCE_LAYOUT GLITCH_CURRENT_LAYOUT,\
	  test -n "$($(name))" || { echo "glitch compare: FAIL: $(name) is not set"; exit 1; };)
	@for file in $(GLITCH_REFERENCE_LAYOUT)/final.def $(GLITCH_REFERENCE_LAYOUT)/final.spef \
	  $(GLITCH_CURRENT_LAYOUT)/final.def $(GLITCH_CURRENT_LAYOUT)/final.spef; do \
	  test -f $$file || { echo "glitch compare: FAIL: no $$file"; exit 1; }; \
	done
	@rm -rf $(GLITCH_COMPARE)
	@mkdir -p $(GLITCH_COMPARE)

	@# Input arrivals of both layouts
	@for side in reference current; do \
	  if [ $$side = reference ]; then layout=$(GLITCH_REFERENCE_LAYOUT); else layout=$(GLITCH_CURRENT_LAYOUT); fi; \
	  FLOW_DIR=$$layout GLITCH_THREADS=$(GLITCH_COMPARE_THREADS) GLITCH_ARRIVALS=$(GLITCH_COMPARE)/$${side}_arrivals.tsv \
	    $(OPENROAD_RUN) -threads $(GLITCH_COMPARE_THREADS) scripts/glitch/arrivals.tcl \
	    > $(GLITCH_COMPARE)/$${side}_arrivals.log 2>&1 & \
	  eval "pid_$$side=$$!"; \
	done; \
	wait $$pid_reference; reference=$$?; wait $$pid_current; current=$$?; \
	test $$reference = 0 || $(call GLITCH_FAIL,no arrivals of the reference,$(GLITCH_COMPARE)/reference_arrivals.log); \
	test $$current = 0 || $(call GLITCH_FAIL,no arrivals of the current layout,$(GLITCH_COMPARE)/current_arrivals.log)

	$(PYTHON) scripts/glitch/compare_nets.py --reference $(GLITCH_REFERENCE) --current $(GLITCH_CURRENT) \
	  --reference-layout $(GLITCH_REFERENCE_LAYOUT) --current-layout $(GLITCH_CURRENT_LAYOUT) \
	  --reference-arrivals $(GLITCH_COMPARE)/reference_arrivals.tsv \
	  --current-arrivals $(GLITCH_COMPARE)/current_arrivals.tsv \
	  --lef $(GLITCH_LEF) --out $(GLITCH_COMPARE)

glitch-compare-selftest:
	$(PYTHON) scripts/glitch/compare_nets.py --self-test
