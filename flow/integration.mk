# INTEGRATION FIGURES
# The figures of the integration notes, from the LEF abstract and the final layout: pin map and
# supplies, scan chains, and clock insertion delays at SS, TT and FF on the final wires.
PYTHON ?= /usr/bin/python3
INTEGRATION_DIR := $(BUILD)/integration
INTEGRATION_LEF = $(VIEWS_DIR)/$(VIEW_CELL).lef
INTEGRATION_CORNERS := ss tt ff
INTEGRATION_FIGURES := $(addprefix $(INTEGRATION_DIR)/,pin_map.txt scan_chains.txt clock_insertion.txt)

.PHONY: integration-figures integration-selftest check-clock-bounds check-clock-bounds-selftest reset-inputs \
  check-reset-inputs check-reset-inputs-selftest

$(INTEGRATION_DIR)/pin_map.txt: $(INTEGRATION_LEF) $(FINAL_DEF) scripts/pin_map.py flow/pdn.tcl flow/settings.tcl
	@mkdir -p $(INTEGRATION_DIR)
	$(PYTHON) scripts/pin_map.py $(INTEGRATION_LEF) $(FINAL_DEF) > $@.tmp || { rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

$(INTEGRATION_DIR)/scan_chains.txt: $(FINAL_DEF) scripts/scan_chains.py
	@mkdir -p $(INTEGRATION_DIR)
	$(PYTHON) scripts/scan_chains.py $(FINAL_DEF) > $@.tmp || { rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# One router session a corner, one after the other.
$(INTEGRATION_DIR)/clock_insertion.txt: $(FLOW_DIR)/final.odb $(FINAL_SPEF) flow/report_clock_insertion.tcl \
  flow/port_registers.tcl constraints/func.sdc flow/settings.tcl
	@mkdir -p $(INTEGRATION_DIR)
	@rm -f $@.tmp
	@for corner in $(INTEGRATION_CORNERS); do \
	  echo "clock insertion at $$corner"; \
	  log=$(INTEGRATION_DIR)/clock_insertion_$$corner.log; \
	  FLOW_DIR=$(FLOW_DIR) FLOW_CORNER=$$corner $(ROUTER_RUN) flow/report_clock_insertion.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep -q "^clock insertion done" $$log || { echo "$$log ends early"; exit 1; }; \
	  grep -E "^(sinks|ports|port skew) $$corner " $$log >> $@.tmp; \
	done
	@mv $@.tmp $@

integration-figures: $(INTEGRATION_FIGURES)
	@cat $^

# Each script must fail on a bad input: broken copies for the Python scripts, and for the clock
# report an unknown corner and a flow folder without the final layout. In a small design the port
# registers must come out exactly: both flops that launch to one output, and not the first
# stage of a reset synchronizer.
integration-selftest:
	$(PYTHON) scripts/pin_map.py --self-test
	$(PYTHON) scripts/scan_chains.py --self-test
	@mkdir -p $(INTEGRATION_DIR)/selftest/empty
	@for case in "sf $(FLOW_DIR)" "ss $(INTEGRATION_DIR)/selftest/empty"; do \
	  set -- $$case; \
	  if FLOW_DIR=$$2 FLOW_CORNER=$$1 $(ROUTER_RUN) flow/report_clock_insertion.tcl \
	       > $(INTEGRATION_DIR)/selftest/clock_insertion_$$1.log 2>&1; then \
	    echo "clock insertion self-test: corner $$1 in $$2 passed, expected a failure"; exit 1; \
	  fi; \
	  echo "clock insertion self-test: corner $$1 in $$2 fails as expected"; \
	done
	@SELFTEST_DIR=$(INTEGRATION_DIR)/selftest/port_registers FLOW_DIR=$(FLOW_DIR) \
	  $(ROUTER_RUN) flow/port_registers_selftest.tcl > $(INTEGRATION_DIR)/selftest/port_registers.log 2>&1 \
	  || { tail -5 $(INTEGRATION_DIR)/selftest/port_registers.log; exit 1; }
	@grep "^port registers self-test: passed" $(INTEGRATION_DIR)/selftest/port_registers.log

# CLOCK BOUNDS
# The flop means of both clocks at every corner must stay within 5 ps of the reference releases,
# and the shift port skew bounds at FF must be no tighter, so the cluster takes the layout
# without re-balancing. SS and TT skew bounds are printed against the reference but do not fail.
# Each product has its own bounds file (CLOCK_BOUNDS_REFERENCE, set with the clock trim's in
# flow/flow.mk), since the core means are the product's own of release 5.0.
CLOCK_BOUNDS_INSERTION ?= $(INTEGRATION_DIR)/clock_insertion.txt
CLOCK_BOUNDS_SHIFT_LOG ?= $(FLOW_LOGS)/routed_shift.log
CLOCK_BOUNDS_INPUTS := $(CLOCK_BOUNDS_INSERTION) $(CLOCK_BOUNDS_SHIFT_LOG) scripts/check_clock_bounds.py \
  $(CLOCK_BOUNDS_REFERENCE)

check-clock-bounds: $(CLOCK_BOUNDS_INPUTS)
	$(PYTHON) scripts/check_clock_bounds.py --reference $(CLOCK_BOUNDS_REFERENCE) \
	  $(CLOCK_BOUNDS_INSERTION) $(CLOCK_BOUNDS_SHIFT_LOG)

check-clock-bounds-selftest: $(CLOCK_BOUNDS_INPUTS)
	$(PYTHON) scripts/check_clock_bounds.py --reference $(CLOCK_BOUNDS_REFERENCE) \
	  --self-test $(INTEGRATION_DIR)/clock_bounds_selftest $(CLOCK_BOUNDS_INSERTION) $(CLOCK_BOUNDS_SHIFT_LOG)

# RESET INPUTS
# The block's own delay from each reset port to its synchronizer, for the bounds at the level above.
reset-inputs: $(FINAL_DEF) $(FINAL_SPEF) flow/report_reset_inputs.tcl flow/final_timing.tcl constraints/func.sdc
	@mkdir -p $(INTEGRATION_DIR)
	@for corner in ss tt ff; do \
	  FLOW_DIR=$(FLOW_DIR) FLOW_CORNER=$$corner $(OPENROAD_RUN) flow/report_reset_inputs.tcl \
	    > $(INTEGRATION_DIR)/reset_inputs_$$corner.log 2>&1 || { tail -20 $(INTEGRATION_DIR)/reset_inputs_$$corner.log; exit 1; }; \
	  test $$(grep -c "^reset input" $(INTEGRATION_DIR)/reset_inputs_$$corner.log) -eq 2 || { echo "reset inputs missing at $$corner"; exit 1; }; \
	  grep "^reset input" $(INTEGRATION_DIR)/reset_inputs_$$corner.log; \
	done

# Each product's delays may be no higher than its own of release 5.0 at any corner.
RESET_INPUTS_REFERENCE := scripts/reset_inputs_release50_$(LAYOUT).txt

check-reset-inputs: reset-inputs
	$(PYTHON) scripts/check_reset_inputs.py --reference $(RESET_INPUTS_REFERENCE) \
	  $(foreach corner,ss tt ff,$(INTEGRATION_DIR)/reset_inputs_$(corner).log)

check-reset-inputs-selftest:
	$(PYTHON) scripts/check_reset_inputs.py --reference $(RESET_INPUTS_REFERENCE) \
	  --self-test $(INTEGRATION_DIR)/reset_inputs_selftest
