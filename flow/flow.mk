# LAYOUT FLOW
# Synthesis, then the router's stages through placement. Each stage reads the database of the
# one before it. FLOW_DIR and FLOW_RTL_FILES may be set on the command line for trial netlists.
# Both layouts take the base's synthesized netlist (SYNTH_DIR), so the compact derivative has no
# synthesis of its own.
FLOW_DIR ?= $(BUILD)/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth
FLOW_SDC := constraints/func.sdc
FLOW_RTL_FILES ?= $(shell if [ -f design.json ]; then $(or $(PYTHON),python3) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/porphyry_pkg.sv; ls rtl/*.sv | grep -v porphyry_pkg; fi)
FLOW_NETLIST := $(SYNTH_DIR)/synth.v
FLOW_LOGS := $(FLOW_DIR)/logs
PLACED_DEF := $(FLOW_DIR)/3_4_repair.def
PLACED_PICTURE := $(FLOW_DIR)/placed.png
FLOW_SETTINGS := flow/settings.tcl $(FLOW_SDC)

# Runs one stage script in the router, with its log under the flow folder.
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) $(ROUTER_RUN) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/$(1).log; echo "stage $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }; \
	echo "stage $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: signoff signoff-layout signoff-base signoff-compact synth floorplan place flow-ci equivalence equivalence-synth equivalence-layout picture cts route final gds signoff-run routed-timing endpoint-slacks \
  placed-paths port-paths routed-paths

# SYNTHESIS
$(FLOW_NETLIST): $(FLOW_RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -A3 "^cells" $(SYNTH_DIR)/results.rpt || true

synth: $(FLOW_NETLIST)

# FLOORPLAN
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS)
	$(call flow_stage,floorplan)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/macros.tcl $(FLOW_SETTINGS)
	$(call flow_stage,macros)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb flow/pins.tcl $(FLOW_SETTINGS)
	$(call flow_stage,pins)

$(FLOW_DIR)/2_4_taps.odb: $(FLOW_DIR)/2_3_pins.odb flow/taps.tcl $(FLOW_SETTINGS)
	$(call flow_stage,taps)

$(FLOW_DIR)/2_5_pdn.odb: $(FLOW_DIR)/2_4_taps.odb flow/pdn.tcl $(FLOW_SETTINGS)
	$(call flow_stage,pdn)

$(FLOW_DIR)/2_6_scan_swap.odb: $(FLOW_DIR)/2_5_pdn.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(call flow_stage,scan_swap)

floorplan: $(FLOW_DIR)/2_6_scan_swap.odb

# PLACEMENT
$(FLOW_DIR)/3_1_place.odb: $(FLOW_DIR)/2_6_scan_swap.odb flow/place.tcl $(FLOW_SETTINGS)
	$(call flow_stage,place)

$(FLOW_DIR)/3_2_spares.odb: $(FLOW_DIR)/3_1_place.odb flow/spares.tcl $(FLOW_SETTINGS)
	$(call flow_stage,spares)

$(FLOW_DIR)/3_3_scan_stitch.odb: $(FLOW_DIR)/3_2_spares.odb flow/scan_stitch.tcl $(FLOW_SETTINGS)
	$(call flow_stage,scan_stitch)

$(FLOW_DIR)/3_4_repair.odb $(PLACED_DEF) $(FLOW_DIR)/3_4_repair.v: $(FLOW_DIR)/3_3_scan_stitch.odb flow/repair.tcl flow/port_cone.tcl $(FLOW_SETTINGS)
	$(call flow_stage,repair)

$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(FLOW_LOGS)
	FLOW_DIR=$(FLOW_DIR) $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }

# Timing of the placed layout in each sign-off mode.
$(FLOW_LOGS)/report_%.log: $(FLOW_DIR)/3_4_repair.odb flow/report.tcl constraints/%.sdc
	@echo "timing in mode $*"
	@FLOW_DIR=$(FLOW_DIR) FLOW_MODE=$* $(ROUTER_RUN) flow/report.tcl > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep "^worst slack" $@

place: $(FLOW_DIR)/3_4_repair.odb $(FLOW_LOGS)/report_func.log $(FLOW_LOGS)/report_shift.log

picture: $(PLACED_PICTURE)

flow-ci: place

# CLOCK TREE
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_4_repair.odb flow/cts.tcl $(FLOW_SETTINGS)
	$(call flow_stage,cts)

$(FLOW_DIR)/4_2_cts_repair.odb: $(FLOW_DIR)/4_1_cts.odb flow/cts_repair.tcl $(FLOW_SETTINGS)
	$(call flow_stage,cts_repair)

cts: $(FLOW_DIR)/4_2_cts_repair.odb

# ROUTING
$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/4_2_cts_repair.odb flow/global_route.tcl flow/port_cone.tcl $(FLOW_SETTINGS)
	$(call flow_stage,global_route)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_global_route.odb flow/detailed_route.tcl $(FLOW_SETTINGS)
	$(call flow_stage,detailed_route)

route: $(FLOW_DIR)/5_2_route.odb

# FINAL DATABASE
# The ECO stage works on the routed database. Its wires are extracted, the clock trim stage
# changes the threshold voltage of whole clock tree levels on them, and power recovery then
# changes the threshold voltage of logic cells with slack to spare, to hand on the final
# database, DEF and netlist. Cells keep their size, pins and place, so the extraction of the
# ECO stage's wires serves the final layout.
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
# The clock trim aims at the flop means of the product's clock bounds, lane and core alike, which
# check-clock-bounds then holds the final layout to. It is set, not defaulted, since make signoff
# calls make again for the derivative with this variable in its environment (run 72).
CLOCK_BOUNDS_REFERENCE := scripts/clock_bounds_release60_$(LAYOUT).txt
CLOCK_TRIM_REFERENCE := $(CLOCK_BOUNDS_REFERENCE)
export CLOCK_TRIM_REFERENCE

$(FLOW_DIR)/5_2_route.spef: $(FLOW_DIR)/5_2_route.odb flow/extract.tcl
	$(call flow_stage,extract)

$(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_eco.def: $(FLOW_DIR)/5_2_route.spef flow/eco.tcl $(FLOW_SETTINGS)
	$(call flow_stage,eco)

# The reports and the timing views read the final wires as OpenROAD's extractor gives them, and
# the reports time them in OpenROAD's timer, as sign-off does. The router's own extractor gave
# 7.5% more wire capacitance on the same layout and rules, and its timer up to 35 ps less slack
# at single endpoints (runs/ record 009).
OPENROAD_RUN ?= openroad -exit -no_splash
FINAL_SPEF := $(FLOW_DIR)/final.spef

$(FINAL_SPEF): $(FLOW_DIR)/5_3_eco.def flow/extract_final.tcl
	@mkdir -p $(FLOW_LOGS)
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD_RUN) flow/extract_final.tcl > $(FLOW_LOGS)/extract_final.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/extract_final.log; exit 1; }

$(FLOW_DIR)/5_4_clock_trim.odb: $(FLOW_DIR)/5_3_eco.odb $(FINAL_SPEF) flow/clock_trim.tcl $(CLOCK_TRIM_REFERENCE) \
  $(FLOW_SETTINGS)
	@mkdir -p $(FLOW_LOGS)
	@for corner in ss tt ff; do \
	  echo "stage clock_trim measure $$corner"; \
	  FLOW_DIR=$(FLOW_DIR) FLOW_CORNER=$$corner CLOCK_TRIM_STEP=measure $(ROUTER_RUN) flow/clock_trim.tcl \
	    > $(FLOW_LOGS)/clock_trim_$$corner.log 2>&1 || { tail -20 $(FLOW_LOGS)/clock_trim_$$corner.log; exit 1; }; \
	  grep -q "^clock trim measured" $(FLOW_LOGS)/clock_trim_$$corner.log || { echo "clock trim at $$corner ends early"; exit 1; }; \
	done
	@echo "stage clock_trim apply"
	@FLOW_DIR=$(FLOW_DIR) CLOCK_TRIM_STEP=apply $(ROUTER_RUN) flow/clock_trim.tcl > $(FLOW_LOGS)/clock_trim.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/clock_trim.log; exit 1; }
	@grep "^clock trim" $(FLOW_LOGS)/clock_trim.log

# Power recovery comes after the clock trim, since a tree level's threshold moves the clock
# arrivals that every path's slack counts from (run 64).
$(FLOW_DIR)/final.odb $(FINAL_DEF) $(FLOW_DIR)/final.v: $(FLOW_DIR)/5_4_clock_trim.odb $(FINAL_SPEF) \
  flow/power_recovery.tcl flow/port_cone.tcl $(FLOW_SETTINGS)
	$(call flow_stage,power_recovery)

final: $(FLOW_DIR)/final.odb

# The SRAMs have no layout, so the merge leaves them as empty cells.
GDS_RUN ?= klayout -zz
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	@mkdir -p $(FLOW_LOGS)
	$(GDS_RUN) -rd def_path=$(FINAL_DEF) -rd out=$@ -r flow/gds.py > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }

gds: $(FINAL_GDS)

# Timing of the routed layout, extracted, in each mode.
$(FLOW_LOGS)/routed_%.log: $(FINAL_DEF) $(FINAL_SPEF) flow/report_routed.tcl flow/final_timing.tcl constraints/%.sdc
	@echo "routed timing in mode $*"
	@rm -f $@.tmp
	@for corner in ss tt ff; do \
	  FLOW_DIR=$(FLOW_DIR) FLOW_MODE=$* FLOW_CORNER=$$corner $(OPENROAD_RUN) flow/report_routed.tcl >> $@.tmp 2>&1 \
	    || { tail -20 $@.tmp; exit 1; }; \
	done
	@mv $@.tmp $@
	@grep -E "^mode|^worst slack" $@

routed-timing: $(FLOW_LOGS)/routed_func.log $(FLOW_LOGS)/routed_shift.log

# Worst slack at every endpoint, named MODE_CORNER, for a comparison with sign-off's figures.
ENDPOINTS_DIR := $(BUILD)/endpoints

$(ENDPOINTS_DIR)/%.tsv: $(FINAL_DEF) $(FINAL_SPEF) flow/report_endpoints.tcl flow/final_timing.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(ENDPOINTS_DIR)
	FLOW_DIR=$(FLOW_DIR) FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) ENDPOINTS_FILE=$@.tmp \
	  $(OPENROAD_RUN) flow/report_endpoints.tcl > $(ENDPOINTS_DIR)/$*.log 2>&1 || { tail -20 $(ENDPOINTS_DIR)/$*.log; exit 1; }
	@test -s $@.tmp || { echo "no endpoints in $@"; exit 1; }
	@mv $@.tmp $@

endpoint-slacks: $(foreach corner,ss tt ff,$(ENDPOINTS_DIR)/func_$(corner).tsv)

# SIGN-OFF
# A clean build from the RTL to GDS, then every check in both modes and all corners.
SIGNOFF_JOBS ?= 8

# The views come first, since sign-off compares the kept ones with them.
signoff-run: gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

signoff-layout: signoff-run signoff-own

# Both products, one whole sign-off at a time.
signoff:
	$(MAKE) --no-print-directory LAYOUT=base signoff-layout
	$(MAKE) --no-print-directory LAYOUT=compact signoff-layout

signoff-base signoff-compact: signoff-%:
	$(MAKE) --no-print-directory LAYOUT=$* signoff-layout

# EQUIVALENCE
# Two proofs, both with scan held off and the scan outputs left out: the synthesized netlist
# against the RTL, then the placed and stitched netlist against the synthesized one.
EQUIV_LAYOUT_NETLIST := $(FLOW_DIR)/3_4_repair.v
EQUIV_LAYOUT_OPTIONS ?=

# The compact derivative shares the first proof with the base and runs the second on its own.
equivalence: equivalence-synth equivalence-layout

equivalence-synth: $(FLOW_NETLIST)
	$(EQUIV_PREPARE) --flow-dir $(FLOW_DIR) --work equivalence --rtl "$(FLOW_RTL_FILES)" \
	  --netlist $(FLOW_NETLIST) --stages $(SYNTH_DIR)/stages
	$(call EQUIV_RUN,equivalence)

equivalence-layout: $(FLOW_NETLIST) $(EQUIV_LAYOUT_NETLIST)
	$(EQUIV_PREPARE) --flow-dir $(FLOW_DIR) --work equivalence_layout --golden-netlist $(FLOW_NETLIST) \
	  --netlist $(EQUIV_LAYOUT_NETLIST) $(EQUIV_LAYOUT_OPTIONS)
	$(call EQUIV_RUN,equivalence_layout)

# SPARE PICTURE
# The spare cells and the revision ties highlighted on the final layout.
SPARES_PICTURE := $(FLOW_DIR)/spares.png

$(SPARES_PICTURE): $(FINAL_DEF) flow/picture_spares.tcl
	@mkdir -p $(FLOW_LOGS)
	FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui -no_splash flow/picture_spares.tcl > $(FLOW_LOGS)/picture_spares.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/picture_spares.log; exit 1; }

picture-spares: $(SPARES_PICTURE)

# PATH CLASSES OF A PLACED LAYOUT
# Setup slack of every endpoint at SS with ideal clocks, before and after the placement repair,
# by kind and unit.
PLACED_PATHS_DIR := $(FLOW_DIR)/paths
PLACED_PATHS_STAGES := 3_3_scan_stitch 3_4_repair

$(PLACED_PATHS_DIR)/%.tsv: $(FLOW_DIR)/%.odb flow/report_placed_endpoints.tcl constraints/func.sdc
	@mkdir -p $(PLACED_PATHS_DIR)
	FLOW_DIR=$(FLOW_DIR) FLOW_STAGE=$* ENDPOINTS_FILE=$@.tmp $(ROUTER_RUN) flow/report_placed_endpoints.tcl \
	  > $(PLACED_PATHS_DIR)/$*.log 2>&1 || { tail -20 $(PLACED_PATHS_DIR)/$*.log; exit 1; }
	@mv $@.tmp $@

placed-paths: $(foreach stage,$(PLACED_PATHS_STAGES),$(PLACED_PATHS_DIR)/$(stage).tsv) scripts/path_classes.py
	@for stage in $(PLACED_PATHS_STAGES); do \
	  echo "== $$stage"; $(PYTHON) scripts/path_classes.py $(PLACED_PATHS_DIR)/$$stage.tsv || exit 1; \
	done

# PORT PATHS OF THE FINAL LAYOUT
$(FLOW_LOGS)/port_paths.log: $(FINAL_DEF) $(FINAL_SPEF) flow/report_port_paths.tcl flow/final_timing.tcl constraints/func.sdc
	@mkdir -p $(FLOW_LOGS)
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD_RUN) flow/report_port_paths.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@test $$(grep -c "^port group" $@.tmp) -eq 9 || { echo "port groups missing in $@.tmp"; exit 1; }
	@mv $@.tmp $@

port-paths: $(FLOW_LOGS)/port_paths.log
	@grep "^port group" $<

# PATH CLASSES OF THE FINAL LAYOUT
# The setup endpoints of the final layout at SS, by kind and unit.
routed-paths: $(ENDPOINTS_DIR)/func_ss.tsv scripts/path_classes.py
	@awk -F'\t' '$$1 == "max" { printf "%.2f\t%s\t%s\n", $$2 * 1000, $$3, $$4 }' $< > $(ENDPOINTS_DIR)/func_ss_setup.tsv
	$(PYTHON) scripts/path_classes.py $(ENDPOINTS_DIR)/func_ss_setup.tsv --below 40
