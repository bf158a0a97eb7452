# SCAN SHIFT SIMULATION
# Shifts every chain of a stitched netlist in Verilator with cell models made from the kit's
# Liberty. SCAN_NETLIST may name the routed netlist instead of the placed one.
PYTHON ?= /usr/bin/python3
SCAN_NETLIST ?= $(FLOW_DIR)/3_4_repair.v
SCAN_WORK := $(BUILD)/scan_shift

.PHONY: scan-shift scan-shift-selftest

scan-shift:
	$(PYTHON) scripts/scan_shift/run.py --netlist $(SCAN_NETLIST) \
	  --work $(SCAN_WORK)/$(basename $(notdir $(SCAN_NETLIST)))

# Two broken copies of the netlist (two scan inputs swapped, one SI tied low) and a missing
# netlist must each make the check fail.
scan-shift-selftest:
	$(PYTHON) scripts/scan_shift/selftest.py --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/selftest
