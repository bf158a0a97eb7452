# HAND-OFF VIEWS
# What the level above takes from the final layout: GDS, LEF abstract, netlist, and the Liberty
# model and SPEF of each corner, with the SDC of each mode. Timing views are written one corner
# a session. The abstract, the Liberty models and the SDC files are also kept in views/, and
# sign-off compares those with the ones built here.
VIEWS_DIR := $(BUILD)/views
VIEW_TOP := porphyry_fac
ifeq ($(LAYOUT),compact)
VIEWS_KEPT := views/compact
VIEW_CELL := porphyry_fac_compact
else
VIEWS_KEPT := views
VIEW_CELL := $(VIEW_TOP)
endif
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LOGS := $(VIEWS_DIR)/logs
VIEW_SOURCE := the final layout of $(VIEW_CELL)

# The compact derivative is built and signed off under the top's own name, and its views take
# the cell name porphyry_fac_compact by renaming only, so that a chip or library can hold both
# products. The base's views keep the top's name.
ifeq ($(VIEW_CELL),$(VIEW_TOP))
VIEW_RENAME = true
VIEW_RENAME_GDS = cp $(1) $(2)
else
VIEW_RENAME = $(PYTHON) scripts/rename_view.py --from $(VIEW_TOP) --to $(VIEW_CELL) $(1)
VIEW_RENAME_GDS = $(GDS_RUN) -rd from=$(VIEW_TOP) -rd to=$(VIEW_CELL) -rd in_path=$(1) -rd out=$(2) -r scripts/rename_gds.py
endif
VIEW_KEPT_FILES := $(VIEW_CELL).lef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CELL)_$(mode)_$(corner).lib)) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CELL)_$(mode).sdc)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,$(VIEW_KEPT_FILES)) \
  $(addprefix $(VIEWS_DIR)/$(VIEW_CELL),.gds .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_CELL)_$(corner).spef)

.PHONY: views views-keep

$(VIEWS_DIR)/$(VIEW_CELL).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	$(call VIEW_RENAME_GDS,$<,$@)

$(VIEWS_DIR)/$(VIEW_CELL).v: $(FLOW_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
	$(call VIEW_RENAME,$@)

# The kit has one RC model, so every corner's SPEF holds the same extraction.
$(VIEWS_DIR)/$(VIEW_CELL)_%.spef: $(FINAL_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
	$(call VIEW_RENAME,$@)

# The block routes signals on M2 to M7, which the abstract closes over its whole area. On M8
# it has only its supply straps, so the level above may route between them.
$(VIEWS_DIR)/$(VIEW_CELL).lef: $(FLOW_DIR)/final.odb flow/views_abstract.tcl scripts/order_lef_pins.py scripts/view_header.py
	@mkdir -p $(VIEW_LOGS) $(VIEWS_DIR)/work
	FLOW_DIR=$(FLOW_DIR) VIEW_LEF=$(VIEWS_DIR)/work/abstract.lef $(ROUTER_RUN) flow/views_abstract.tcl > $(VIEW_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/abstract.log; exit 1; }
	$(PYTHON) scripts/order_lef_pins.py --rtl rtl/porphyry_fac.sv --top porphyry_fac --open-layers "M8 M9" \
	  $(VIEWS_DIR)/work/abstract.lef $(VIEWS_DIR)/work/ordered.lef
	$(call VIEW_RENAME,$(VIEWS_DIR)/work/ordered.lef)
	$(PYTHON) scripts/view_header.py --source "$(VIEW_SOURCE)" $(VIEWS_DIR)/work/ordered.lef $@

# A model for each mode and corner, named MODE_CORNER.
$(VIEWS_DIR)/$(VIEW_CELL)_%.lib: $(FLOW_DIR)/final.odb $(FINAL_SPEF) flow/views_timing.tcl constraints/func.sdc constraints/shift.sdc scripts/view_header.py
	@mkdir -p $(VIEW_LOGS) $(VIEWS_DIR)/work
	FLOW_DIR=$(FLOW_DIR) FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEW_WORK_DIR=$(VIEWS_DIR)/work VIEW_LIB=$(VIEWS_DIR)/work/timing_$*.lib \
	  $(ROUTER_RUN) flow/views_timing.tcl > $(VIEW_LOGS)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/timing_$*.log; exit 1; }
	$(call VIEW_RENAME,$(VIEWS_DIR)/work/timing_$*.lib)
	$(PYTHON) scripts/view_header.py --source "$(VIEW_SOURCE), mode $(word 1,$(subst _, ,$*)) at $(word 2,$(subst _, ,$*))" \
	  $(VIEWS_DIR)/work/timing_$*.lib $@

$(VIEWS_DIR)/$(VIEW_CELL)_%.sdc: $(FLOW_DIR)/final.odb $(FINAL_SPEF) flow/views_sdc.tcl constraints/%.sdc scripts/view_header.py
	@mkdir -p $(VIEW_LOGS) $(VIEWS_DIR)/work
	FLOW_DIR=$(FLOW_DIR) FLOW_MODE=$* VIEW_SDC=$(VIEWS_DIR)/work/mode_$*.sdc $(ROUTER_RUN) flow/views_sdc.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/sdc_$*.log; exit 1; }
	$(call VIEW_RENAME,$(VIEWS_DIR)/work/mode_$*.sdc)
	$(PYTHON) scripts/view_header.py --source "$(VIEW_SOURCE) and constraints/$*.sdc" $(VIEWS_DIR)/work/mode_$*.sdc $@

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# A release keeps the abstract, the models and the constraints in the repository.
views-keep: $(addprefix $(VIEWS_DIR)/,$(VIEW_KEPT_FILES))
	@mkdir -p $(VIEWS_KEPT)
	cp $^ $(VIEWS_KEPT)/
