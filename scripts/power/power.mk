# POWER SPLIT
# Sign-off's power per instance, split by class, unit, clock tree and domain. The sign-off run
# folder gives the table, report.json and the activity, and the DEF gives the connectivity.
PYTHON ?= /usr/bin/python3
OPENROAD_RUN ?= openroad -exit -no_splash
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
POWER_DEF ?= $(FLOW_DIR)/final.def
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_WORK := $(BUILD)/power_split
POWER_OUT = $(POWER_WORK)/$(notdir $(patsubst %/,%,$(POWER_RUN)))
POWER_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
POWER_LEF = $(foreach vt,R L SL,$(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(POWER_PLATFORM)/lef/fakeregfile_128x64.lef $(POWER_PLATFORM)/lef/fakeram_256x64.lef
# Output of leakage-hot, quoted in the split when given
POWER_LEAKAGE ?=
# Output of cell-slack, which adds the low-Vt cells by slack when given
POWER_SLACK ?=

.PHONY: power-split power-split-selftest leakage-hot cell-slack

power-split:
	$(PYTHON) scripts/power/split.py --run $(POWER_RUN) --def $(POWER_DEF) --lef $(POWER_LEF) \
	  --config $(POWER_CONFIG) $(if $(POWER_LEAKAGE),--leakage $(POWER_LEAKAGE)) \
	  $(if $(POWER_SLACK),--slack $(POWER_SLACK)) --out $(POWER_OUT)

# A small hand-written layout passes, and copies of it with one fault each must fail.
power-split-selftest:
	@mkdir -p $(POWER_WORK)
	$(PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(POWER_WORK)/selftest scripts/power/test_split.py

# LEAKAGE AT THE SLOW CORNER
LEAKAGE_ODB ?= build/signoff/$(SIGNOFF_NAME)/layout/final.odb
LEAKAGE_THREADS ?= 4
LEAKAGE_DIR := $(POWER_WORK)/leakage_hot

leakage-hot:
	@mkdir -p $(LEAKAGE_DIR)
	@test -f $(LEAKAGE_ODB) || { echo "no database $(LEAKAGE_ODB)"; exit 1; }
	FLOW_DIR=$(LEAKAGE_DIR) LEAKAGE_ODB=$(LEAKAGE_ODB) LEAKAGE_THREADS=$(LEAKAGE_THREADS) \
	  $(OPENROAD_RUN) flow/report_leakage.tcl > $(LEAKAGE_DIR)/leakage.log 2>&1 \
	  || { tail -20 $(LEAKAGE_DIR)/leakage.log; exit 1; }
	@grep -v "^leakage library" $(LEAKAGE_DIR)/leakage.log | grep "^leakage" > $(LEAKAGE_DIR)/leakage.txt
	@grep -q "^leakage cells_mw" $(LEAKAGE_DIR)/leakage.txt || { echo "no leakage figures in $(LEAKAGE_DIR)/leakage.log"; exit 1; }
	@cat $(LEAKAGE_DIR)/leakage.txt

# SETUP SLACK PER CELL
# The func mode at the slow corner, on sign-off's database of the layout (a DEF also serves) and
# the flow's extracted wires.
SLACK_LAYOUT ?= build/signoff/$(SIGNOFF_NAME)/layout/final.odb
SLACK_SPEF ?= $(FLOW_DIR)/final.spef
SLACK_THREADS ?= 4
SLACK_DIR := $(POWER_WORK)/cell_slack

cell-slack:
	@mkdir -p $(SLACK_DIR)
	@for file in $(SLACK_LAYOUT) $(SLACK_SPEF); do test -f $$file || { echo "no file $$file"; exit 1; }; done
	FLOW_DIR=$(SLACK_DIR) SLACK_LAYOUT=$(SLACK_LAYOUT) SLACK_SPEF=$(SLACK_SPEF) SLACK_THREADS=$(SLACK_THREADS) \
	  SLACK_FILE=$(SLACK_DIR)/cells.tsv.tmp $(OPENROAD_RUN) flow/report_cell_slack.tcl > $(SLACK_DIR)/slack.log 2>&1 \
	  || { tail -20 $(SLACK_DIR)/slack.log; exit 1; }
	@grep -q "^slack least_ps" $(SLACK_DIR)/slack.log || { echo "no slack figures in $(SLACK_DIR)/slack.log"; exit 1; }
	@mv $(SLACK_DIR)/cells.tsv.tmp $(SLACK_DIR)/cells.tsv
	@grep "^slack" $(SLACK_DIR)/slack.log
