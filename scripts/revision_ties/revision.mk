# REVISION TIES
# Gate-level check that each ID version bit is read from its tie cell.
PYTHON ?= /usr/bin/python3
REVISION_NETLIST ?= $(FLOW_DIR)/final.v
REVISION_RTL ?= rtl/config_engine.sv
REVISION_WORK := $(BUILD)/revision_ties

.PHONY: revision-ties revision-ties-selftest

revision-ties:
	$(PYTHON) scripts/revision_ties/run.py --netlist $(REVISION_NETLIST) --rtl $(REVISION_RTL) \
	  --work $(REVISION_WORK)/$(basename $(notdir $(REVISION_NETLIST)))

# A copy whose readers take the constants, the same copy with an open buffer on each tie, a
# missing netlist, a VERSION one off and a missing RTL file must each make the check fail, and
# the netlist itself must pass.
revision-ties-selftest:
	$(PYTHON) scripts/revision_ties/selftest.py --netlist $(REVISION_NETLIST) --rtl $(REVISION_RTL) \
	  --work $(REVISION_WORK)/selftest
