# LIBERTY CHECK
# Every timing model beside the block's own boundary timing of the same mode and corner, one
# router session at a time. The table of every arc is left in the check folder.
LIBERTY_CHECK_DIR := $(BUILD)/liberty_check
LIBERTY_CHECK_MODES := func shift
LIBERTY_CHECK_CORNERS := ss tt ff
LIBERTY_CHECK_MODELS := $(foreach mode,$(LIBERTY_CHECK_MODES),$(foreach corner,$(LIBERTY_CHECK_CORNERS),$(VIEWS_DIR)/$(VIEW_CELL)_$(mode)_$(corner).lib))
LIBERTY_CHECK_REPORTS := $(foreach mode,$(LIBERTY_CHECK_MODES),$(foreach corner,$(LIBERTY_CHECK_CORNERS),$(LIBERTY_CHECK_DIR)/boundary_$(mode)_$(corner).rpt))

.PHONY: liberty-check

$(LIBERTY_CHECK_DIR)/boundary_%.rpt: $(FLOW_DIR)/final.odb $(FINAL_SPEF) flow/report_boundary.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(LIBERTY_CHECK_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) BOUNDARY_REPORT=$@.tmp \
	  $(ROUTER_RUN) flow/report_boundary.tcl > $(LIBERTY_CHECK_DIR)/logs/boundary_$*.log 2>&1 \
	  || { rm -f $@.tmp; tail -20 $(LIBERTY_CHECK_DIR)/logs/boundary_$*.log; exit 1; }
	mv $@.tmp $@

liberty-check: $(LIBERTY_CHECK_MODELS) $(LIBERTY_CHECK_REPORTS) scripts/compare_liberty.py
	$(PYTHON) scripts/compare_liberty.py --self-test
	$(PYTHON) scripts/compare_liberty.py --models $(VIEWS_DIR) --cell $(VIEW_CELL) --reports $(LIBERTY_CHECK_DIR) \
	  --constraints $(foreach mode,$(LIBERTY_CHECK_MODES),$(mode)=constraints/$(mode).sdc) \
	  --modes $(LIBERTY_CHECK_MODES) --corners $(LIBERTY_CHECK_CORNERS) --out $(LIBERTY_CHECK_DIR)/arcs.tsv \
	  | tee $(LIBERTY_CHECK_DIR)/summary.txt; exit $${PIPESTATUS[0]}
