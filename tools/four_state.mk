# FOUR-STATE SIMULATION
# The reset check runs on the RTL and on each netlist in FOUR_STATE_NETLISTS, where the routed
# netlist can be added. Every run is made even when an earlier one fails. The ID that the bench
# expects is taken from the VERSION in the config_engine.sv of FOUR_STATE_DESIGN.
PYTHON ?= /usr/bin/python3
SIM_TOOL ?= poppy
export SIM_TOOL
FOUR_STATE_WORK := $(BUILD)/four_state
FOUR_STATE_NETLISTS ?= $(FLOW_NETLIST) $(FLOW_DIR)/3_4_repair.v
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_TESTBENCH ?= tests/four_state/four_state_tb.sv
FOUR_STATE_ID = $(PYTHON) scripts/revision_ties/version.py --design

.PHONY: four-state four-state-selftest bench-four-state

four-state:
	@status=0; \
	id=$$($(FOUR_STATE_ID) $(FOUR_STATE_DESIGN)) || status=1; \
	$(PYTHON) tools/four_state/run.py --design $(FOUR_STATE_DESIGN) --testbench $(FOUR_STATE_TESTBENCH) \
	  --work $(FOUR_STATE_WORK)/rtl --plusargs $${id:+"+expected_id=$$id"} || status=1; \
	for netlist in $(FOUR_STATE_NETLISTS); do \
	  $(PYTHON) tools/four_state/run.py --netlist $$netlist --testbench $(FOUR_STATE_TESTBENCH) \
	    --work $(FOUR_STATE_WORK)/$$(basename $$netlist .v) --plusargs $${id:+"+expected_id=$$id"} || status=1; \
	done; \
	exit $$status

# The self-test changes files of the project's own RTL, so its ID comes from design.json.
four-state-selftest:
	@id=$$($(FOUR_STATE_ID) design.json) || exit 1; \
	$(PYTHON) tools/four_state/selftest.py --netlist $(firstword $(FOUR_STATE_NETLISTS)) \
	  --work $(FOUR_STATE_WORK)/selftest --expected-id $$id

# Every run of the top-level bench on the RTL with the SRAM models of sim/.
bench-four-state:
	$(PYTHON) tools/four_state/bench.py --design $(FOUR_STATE_DESIGN) --work $(FOUR_STATE_WORK)/bench
