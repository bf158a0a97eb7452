ECO_SIM := $(ECO_DIR)/sim
ECO_OLD_SIM := $(ECO_DIR)/release20_sim
ECO_UNIT := $(ECO_DIR)/unit_control
ECO_FAULT := $(ECO_DIR)/fault_selftest
ECO_FAULT_PATCH ?= tests/cases/faults/eco2_arm_kept.patch
ECO_BENCH_DEFINES ?=

.PHONY: eco-bench-sim eco-bench-release20 eco-unit-control eco-fault-src eco-fault-selftest

# FILE LISTS
# $(1) design description, $(2) files or bench
eco_design_list = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] if sys.argv[2] == "files" else design["bench"]["files"]))' $(1) $(2))

# Name and plusargs of each bench run, one run a line
ECO_RUNS = $(PYTHON) -c 'import json, re, sys; \
  [print(re.sub(r"\W+", "_", args.split(" +cases=")[0].replace("+test=", "")).strip("_"), args) \
   for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]]'

# $(1) build folder, $(2) RTL files, $(3) bench files, $(4) more options
define eco_verilate
	@mkdir -p $(1)
	@test -n "$(strip $(2))" && test -n "$(strip $(3))" || { echo "no RTL or bench files for $(1)"; exit 1; }
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O1 $(4) \
	  --top-module porphyry_fac_tb --Mdir $(1)/obj -o ../Vporphyry_fac_tb \
	  $(2) $(SIM_MODELS) $(3) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# PATCHED BENCH ON THE PATCHED RTL
eco-bench-sim: eco-src
	$(call eco_verilate,$(ECO_SIM),$(call eco_design_list,$(ECO_DESIGN),files),$(call eco_design_list,$(ECO_DESIGN),bench),$(ECO_BENCH_DEFINES))
	@passed=0; failed=0; \
	while read -r name args; do \
	  log=$(ECO_SIM)/$$name.log; \
	  if $(ECO_SIM)/Vporphyry_fac_tb $$args +period_ns=1 < /dev/null > $$log 2>&1 && grep -qx "BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); \
	    echo "$$name: $$(grep -m 1 '^test .* errors,' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "$$name: failed, see $$log"; \
	    grep -m 3 "^ERROR" $$log || tail -3 $$log; \
	  fi; \
	done < <($(ECO_RUNS) $(ECO_DESIGN)); \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -gt 0 && test $$failed -eq 0

# NEW RUN ON RELEASE 2.0
# The bench of the patched copy, expecting version 2 in the ID register, on the RTL of the
# repository. The run must fail, and only at its checks of STATUS bit 9.
eco-bench-release20: eco-src
	$(call eco_verilate,$(ECO_OLD_SIM),$(RTL_FILES),$(call eco_design_list,$(ECO_DESIGN),bench),-DID_VERSION=2)
	$(ECO_OLD_SIM)/Vporphyry_fac_tb +test=results +cases=$(ECO_SRC)/tests/cases +period_ns=1 > $(ECO_OLD_SIM)/results.log 2>&1 || true
	@grep -E "^ERROR|^BENCH" $(ECO_OLD_SIM)/results.log | head -12
	@grep -qx "BENCH FAIL" $(ECO_OLD_SIM)/results.log && ! grep -q "BENCH PASS" $(ECO_OLD_SIM)/results.log \
	  || { echo "the results run did not fail on the RTL of release 2.0"; exit 1; }
	@grep -m 1 "^ERROR" $(ECO_OLD_SIM)/results.log | grep -q "STATUS bit 9" \
	  || { echo "the first failure of the results run on release 2.0 is not a check of STATUS bit 9"; exit 1; }
	@! grep "^ERROR" $(ECO_OLD_SIM)/results.log | grep -v "STATUS bit 9" \
	  || { echo "the results run on release 2.0 fails at checks other than those of STATUS bit 9"; exit 1; }
	@echo "the results run fails on release 2.0 at $$(grep -c '^ERROR' $(ECO_OLD_SIM)/results.log) checks of STATUS bit 9, as it must"

# CONTROL UNIT BENCH
# run.sh takes its sources from the tree that it sits in, so it runs from a tree with the patched
# RTL and the shared simulation models linked in.
eco-unit-control: eco-src
	rm -rf $(ECO_UNIT)/tree
	mkdir -p $(ECO_UNIT)/tree/tests/unit
	ln -s $(abspath $(ECO_SRC)/rtl) $(ECO_UNIT)/tree/rtl
	ln -s $(abspath sim) $(ECO_UNIT)/tree/sim
	cp -r $(ECO_SRC)/tests/unit/control $(ECO_UNIT)/tree/tests/unit/
	bash $(ECO_UNIT)/tree/tests/unit/control/run.sh

# PLANTED FAULT OF THE ECO
# The fault patches eco/rtl.patch, so it is applied to a copy of the ECO's patches, and the
# patched copy is built from them in a folder of its own. The file lists are read only once
# that copy exists, so the build is a second target.
eco-fault-src:
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)/tree/eco
	cp eco/*.patch $(ECO_FAULT)/tree/eco/
	patch -p1 --no-backup-if-mismatch -d $(ECO_FAULT)/tree < $(ECO_FAULT_PATCH)
	$(MAKE) --no-print-directory ECO_DIR=$(ECO_FAULT) ECO_PATCHES="$$(ls $(ECO_FAULT)/tree/eco/*.patch | sort | tr '\n' ' ')" eco-src

eco-fault-selftest: eco-fault-src
	$(call eco_verilate,$(ECO_FAULT)/sim,$(call eco_design_list,$(ECO_FAULT)/design.json,files),$(call eco_design_list,$(ECO_FAULT)/design.json,bench),)
	$(ECO_FAULT)/sim/Vporphyry_fac_tb +test=results +cases=$(ECO_FAULT)/src/tests/cases +period_ns=1 > $(ECO_FAULT)/sim/results.log 2>&1 || true
	@grep -E "^ERROR|^BENCH" $(ECO_FAULT)/sim/results.log | head -12
	@grep -qx "BENCH FAIL" $(ECO_FAULT)/sim/results.log && ! grep -q "BENCH PASS" $(ECO_FAULT)/sim/results.log \
	  || { echo "the results run did not fail with $(ECO_FAULT_PATCH)"; exit 1; }
	@grep -q "^ERROR.*STATUS bit 9" $(ECO_FAULT)/sim/results.log \
	  || { echo "no check of STATUS bit 9 failed with $(ECO_FAULT_PATCH)"; exit 1; }
	@echo "the results run fails with $(ECO_FAULT_PATCH), as it must"
