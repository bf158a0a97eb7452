# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_P ?= 8
SYNTH_THREADS ?= 8
SYNTH_CLOCK_GATING ?= 0
SYNTH_KEEP_REVISION_NETS ?= 1
SYNTH_RUN = SYNTH_RTL="$(FLOW_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_P=$(SYNTH_P) \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
  SYNTH_KEEP_REVISION_NETS=$(SYNTH_KEEP_REVISION_NETS) \
  $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ROUTER
# The stage scripts hold OpenROAD commands only and run in the router, which cannot hand its
# database to OpenROAD, so pictures and sign-off read the DEF.
ROUTER_TOOL ?= laypnr
ROUTER_RUN = $(ROUTER_TOOL) -exit -no_splash

# laypnr's tree builder keeps about 40 ps of any skew bound for legalization and routing, and
# a smaller bound is used up by that reserve (CTS-0911 named 56 ps as the least that leaves
# room; core_clk then had 29 ps of skew). Leaves aim at 50 ps of slew at SS, under sign-off's
# 60 ps at TT. Sink clusters of up to 64 registers within 80 um keep the core tree of release
# 3.0 at 5 to 7 levels; the tree builder's own default gave 6 to 8 and a flop mean 21.7 ps
# later than 2.1's at SS.
ROUTER_CTS_ARGS ?= -max_skew 56 -max_slew 50 -max_sink_slew 60 -sink_clustering_size 64 -sink_clustering_max_diameter 80
export ROUTER_CTS_ARGS

# PICTURES
PICTURE_TOOL ?= openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash

# SIMULATOR
SIM_TOOL ?= poppy

# GLITCH SIMULATION
include tools/glitch_sim.mk

# EQUIVALENCE
EQUIV_TOOL ?= eqcheck
EQUIV_PREPARE = $(PYTHON) tools/eqcheck_job.py
EQUIV_BUDGET_S ?= 3600
export EQUIV_BUDGET_S
EQUIV_RUN = cd $$(realpath $(FLOW_DIR))/$(1) && $(EQUIV_TOOL) --config job.yaml

# VERSIONS OF THE BASE LAYERS
# The tools that place every cell, for the base-layer digest of a release.
# The tools' own names are left out of the lines, which are kept outside this folder.
TOOL_VERSIONS = { echo "synthesis: $$($(SYNTH_TOOL) --version 2>&1 | head -1 | sed 's/$(SYNTH_TOOL) *//')"; \
  echo "router: $$($(ROUTER_TOOL) -version 2>&1 | head -1 | sed 's/ *$(ROUTER_TOOL)//')"; }
