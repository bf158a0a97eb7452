# OWN SIGN-OFF CHECKS
# Targets of the final layout that the sign-off command does not measure. Every check is run
# even when an earlier one fails, and the target fails if any did.
PYTHON ?= /usr/bin/python3
FINAL_NETLIST = $(FLOW_DIR)/final.v
READ_LATENCY_DIR := $(BUILD)/read_latency
READ_LATENCY_LOG := $(READ_LATENCY_DIR)/read_latency.log
SIGNOFF_OWN_CHECKS := check-floorplan-final vt-share read-latency check-abstract liberty-check scan-shift-final four-state-final \
  revision-ties-final check-spares check-abstract-release check-base-layers check-clock-bounds check-clock-bounds-selftest \
  check-leakage-hot check-leakage-hot-selftest check-reset-inputs check-reset-inputs-selftest check-glitch-power \
  check-glitch-power-selftest
# Files named in KEEP_BUILT are taken as built and never remade, in these calls too, since make
# does not hand its -o options down.
KEEP_BUILT ?=
SIGNOFF_OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix -o ,$(KEEP_BUILT))

.PHONY: signoff-own signoff-own-selftest $(SIGNOFF_OWN_CHECKS)

# FLOORPLAN AND THRESHOLD VOLTAGES
check-floorplan-final: $(FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --final $(FINAL_DEF)

vt-share: $(FINAL_DEF)
	$(PYTHON) scripts/check_vt_share.py $(FINAL_DEF)

# READ LATENCY
$(READ_LATENCY_LOG): $(FINAL_DEF) $(FINAL_SPEF) flow/report_read_latency.tcl flow/final_timing.tcl constraints/func.sdc
	@mkdir -p $(READ_LATENCY_DIR)
	@rm -f $@.tmp
	@for corner in ss tt ff; do \
	  echo "read latency at $$corner"; \
	  FLOW_DIR=$(FLOW_DIR) FLOW_CORNER=$$corner \
	    $(OPENROAD_RUN) flow/report_read_latency.tcl >> $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }; \
	done
	@mv $@.tmp $@

read-latency: $(READ_LATENCY_LOG)
	$(PYTHON) scripts/check_read_latency.py $(READ_LATENCY_LOG)

# ABSTRACT
# Signal layers closed over the block, and on M8 nothing but the supply straps.
check-abstract: $(VIEWS_DIR)/$(VIEW_CELL).lef $(FINAL_DEF)
	$(PYTHON) scripts/check_abstract.py --lef $(VIEWS_DIR)/$(VIEW_CELL).lef --def $(FINAL_DEF)

# SIMULATION OF THE FINAL NETLIST
scan-shift-final: $(FINAL_NETLIST)
	$(SIGNOFF_OWN_MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)

four-state-final: $(FLOW_NETLIST) $(FINAL_NETLIST)
	$(SIGNOFF_OWN_MAKE) four-state FOUR_STATE_NETLISTS="$(FLOW_NETLIST) $(FINAL_NETLIST)"

revision-ties-final: $(FINAL_NETLIST)
	$(SIGNOFF_OWN_MAKE) revision-ties REVISION_NETLIST=$(FINAL_NETLIST)

# ALL
# A check held open by a row of the pending list passes its make but adds its key to the file
# named by SIGNOFF_OWN_OPEN, so it is listed as open and not as passed.
SIGNOFF_OWN_OPEN_LIST := $(BUILD)/signoff_own/open.txt

signoff-own:
	@failed=""; open=""; \
	mkdir -p $(dir $(SIGNOFF_OWN_OPEN_LIST)); \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "== $$check"; \
	  rm -f $(SIGNOFF_OWN_OPEN_LIST); \
	  if SIGNOFF_OWN_OPEN=$(SIGNOFF_OWN_OPEN_LIST) $(SIGNOFF_OWN_MAKE) $$check; then \
	    test -s $(SIGNOFF_OWN_OPEN_LIST) && open="$${open:+$$open, }$$check ($$(paste -sd ' ' $(SIGNOFF_OWN_OPEN_LIST)))"; \
	  else \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	rm -f $(SIGNOFF_OWN_OPEN_LIST); \
	if [ -n "$$failed" ]; then echo "own sign-off failed:$$failed$${open:+; open: $$open}"; exit 1; fi; \
	echo "own sign-off passed$${open:+; open: $$open}"

signoff-own-selftest:
	$(PYTHON) scripts/check_vt_share.py --self-test
	$(PYTHON) scripts/check_read_latency.py --self-test
	FLOW_LAYOUT=base $(PYTHON) scripts/check_floorplan.py --self-test
	FLOW_LAYOUT=compact $(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_abstract.py --self-test
	$(PYTHON) scripts/rename_view.py --self-test
	$(GDS_RUN) -rd self_test=1 -r scripts/rename_gds.py
	$(PYTHON) scripts/compare_endpoints.py --self-test
	$(PYTHON) scripts/compare_liberty.py --self-test
	$(PYTHON) scripts/pin_map.py --self-test
	$(PYTHON) scripts/scan_chains.py --self-test
	$(PYTHON) scripts/base_layers.py --self-test
	$(PYTHON) scripts/compare_worst_paths.py --self-test
	$(PYTHON) scripts/glitch/compare_nets.py --self-test
	$(MAKE) --no-print-directory power-split-selftest
	$(MAKE) --no-print-directory check-leakage-hot-selftest check-reset-inputs-selftest check-glitch-power-selftest LAYOUT=base
	$(MAKE) --no-print-directory check-leakage-hot-selftest check-reset-inputs-selftest check-glitch-power-selftest LAYOUT=compact
