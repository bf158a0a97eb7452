# GLITCH SIMULATION
# The workload on the RTL, with the port recorder of scripts/glitch bound into the block, and
# the replay of the recorded ports into a netlist, with or without the layout's SDF. The kit's
# cell models declare 1ns/10ps, which would round the cell delays to 10 ps, so every module is
# given 1 ps. Timing checks only report: a synchronizer's first stage may see a violation that
# the RTL never had, and an X from its notifier would spread through the block.
GLITCH_SIM_THREADS ?= 2

# $(1) file list, $(2) core period in ns, $(3) plusargs
GLITCH_SIM_RTL = $(SIM_TOOL) sim -f $(1) --top porphyry_fac_tb --seed 1 --threads $(GLITCH_SIM_THREADS) \
  --build-threads $(GLITCH_SIM_THREADS) +test=workload +period_ns=$(2) $(3)

# $(1) file list, $(2) activity file, $(3) window start in ps, $(4) SDF or nothing, $(5) plusargs
GLITCH_SIM_NETLIST = $(SIM_TOOL) sim -f $(1) --top glitch_replay --timescale-override 1ns/1ps -notimingchecks \
  -initreg 0 --x-initial 0 --threads $(GLITCH_SIM_THREADS) --build-threads $(GLITCH_SIM_THREADS) \
  --activity $(2) --activity-from $(3) $(if $(4),-sdf_mtm max -sdf max:glitch_replay.dut=$(4)) $(5)

# The annotation summary and the count of timing check violations of log $(1), in the words
# that scripts/glitch/table.py reads. A zero-delay run gives neither line.
GLITCH_SIM_SUMMARY = sed -n \
  -e 's/^\[sdf\] .*cells \([0-9]*\)\/\([0-9]*\) matched (\([0-9]*\) not found, \([0-9]*\) CELLTYPE mismatch); IOPATH \([0-9]*\) (\([0-9]*\) applied).* parse errors \([0-9]*\).*/annotation cells \1 of \2, missing \3, wrong type \4, paths \6 of \5, errors \7/p' \
  -e 's/^\[tchk\] .*: \([0-9]*\) violation(s).*/timing violations \1/p' $(1)
