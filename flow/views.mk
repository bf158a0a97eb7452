# HAND-OFF VIEWS
# What the level above takes from the final layout: GDS, LEF abstract, netlist, and the Liberty
# model and SPEF of each corner, with the SDC of each mode. Timing views are written one corner
# a session.
VIEWS_DIR := build/views
VIEW_CELL := porphyry_fac
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LOGS := $(VIEWS_DIR)/logs
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(VIEW_CELL),.gds .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_CELL)_$(corner).lib $(VIEWS_DIR)/$(VIEW_CELL)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_CELL)_$(mode).sdc)

.PHONY: views

$(VIEWS_DIR)/$(VIEW_CELL).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_CELL).v: $(FLOW_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_CELL).lef: $(FLOW_DIR)/final.odb flow/views_abstract.tcl
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(FLOW_DIR) VIEW_LEF=$@.unordered $(ROUTER_RUN) flow/views_abstract.tcl > $(VIEW_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/abstract.log; exit 1; }
	$(PYTHON) scripts/order_lef_pins.py --rtl rtl/porphyry_fac.sv --top porphyry_fac $@.unordered $@

$(VIEWS_DIR)/$(VIEW_CELL)_%.lib $(VIEWS_DIR)/$(VIEW_CELL)_%.spef: $(FLOW_DIR)/final.odb flow/views_timing.tcl $(FLOW_SDC)
	@mkdir -p $(VIEW_LOGS) $(VIEWS_DIR)/work
	FLOW_DIR=$(FLOW_DIR) FLOW_CORNER=$* VIEW_WORK_DIR=$(VIEWS_DIR)/work \
	  VIEW_SPEF=$(VIEWS_DIR)/$(VIEW_CELL)_$*.spef VIEW_LIB=$(VIEWS_DIR)/$(VIEW_CELL)_$*.lib \
	  $(ROUTER_RUN) flow/views_timing.tcl > $(VIEW_LOGS)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/timing_$*.log; exit 1; }

$(VIEWS_DIR)/$(VIEW_CELL)_%.sdc: $(FLOW_DIR)/final.odb flow/views_sdc.tcl constraints/%.sdc
	@mkdir -p $(VIEW_LOGS)
	FLOW_DIR=$(FLOW_DIR) FLOW_MODE=$* VIEW_SDC=$@ $(ROUTER_RUN) flow/views_sdc.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/sdc_$*.log; exit 1; }

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)
