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

.PHONY: power-split power-split-selftest leakage-hot check-leakage-hot check-leakage-hot-selftest

power-split:
	$(PYTHON) scripts/power/split.py --run $(POWER_RUN) --def $(POWER_DEF) --lef $(POWER_LEF) \
	  --config $(POWER_CONFIG) $(if $(POWER_LEAKAGE),--leakage $(POWER_LEAKAGE)) --out $(POWER_OUT)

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

# HOT LEAKAGE BOUND
# Cell leakage at SS, 100 C may not rise above the product's own of release 5.0: 0.404 mW for
# the base (run 49) and 0.405 mW for the compact derivative (run 57). The SLVT share of vt-share
# is printed beside 5.0's 16.7% of logic cells, held to no bound here.
ifeq ($(LAYOUT),compact)
LEAKAGE_BOUND_MW := 0.405
else
LEAKAGE_BOUND_MW := 0.404
endif
LEAKAGE_SLVT_RELEASE := 16.7
LEAKAGE_VT_SHARE := $(LEAKAGE_DIR)/vt_share.txt

# The share's own limit fails in vt-share, so its exit status is not taken here. Output without
# the share line fails the check.
check-leakage-hot: leakage-hot $(FINAL_DEF)
	$(PYTHON) scripts/check_vt_share.py $(FINAL_DEF) > $(LEAKAGE_VT_SHARE) || true
	$(PYTHON) scripts/power/check_leakage_hot.py --bound $(LEAKAGE_BOUND_MW) --slvt-release $(LEAKAGE_SLVT_RELEASE) \
	  --vt-share $(LEAKAGE_VT_SHARE) $(LEAKAGE_DIR)/leakage.txt

check-leakage-hot-selftest:
	$(PYTHON) scripts/power/check_leakage_hot.py --bound $(LEAKAGE_BOUND_MW) --slvt-release $(LEAKAGE_SLVT_RELEASE) \
	  --self-test $(LEAKAGE_DIR)/selftest
