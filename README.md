# Porphyry-FAC

Porphyry-FAC is the FEC-aware adaptation controller of an eight-lane 100G PAM4
SerDes cluster. It captures 16,384 ADC samples of one lane into sixteen
two-clock SRAM banks, replays them through a replica of the lane's 8-tap FFE
and PAM4 slicer for each trial setting, counts the RS(544,514) symbol errors of
six codewords per trial, and sends the setting with the most margin to the
15-error limit back to the lane. It is one flat block, `porphyry_fac`, in
ASAP7, with a 1.0 GHz core clock and an 830 MHz lane clock.

![Placed layout](doc/placed.png)

Placed layout of run 3 (commit 3ab4810, picture by `make picture`): the trial
table at the west end, the bank pairs of the two clusters with their channels,
the FFE in the hub and the result table at the east end.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +8.8 ps `core_clk`, +441 ps `lane_clk`, placed, ideal clocks | run 3, 3ab4810 |
| Hold at SS and FF | >= 0 | -5.0 ps at SS before the clock tree; FF not run | run 3, 3ab4810 |
| Capture input delay | 480 ps | in the constraints; early sign-off passes | run 3, 3ab4810 |
| Setting output delay | 450 ps | in the constraints; early sign-off passes | run 3, 3ab4810 |
| Configuration delays | 500 ps | in the constraints; early sign-off passes | run 3, 3ab4810 |
| SLVT share | <= 25% of cells | 3.5% placed | run 3, 3ab4810 |
| Static IR drop | <= 3% a rail | not measured yet | |
| Scan chains | 16, balanced | 16 chains of 402 to 403 flops | run 3, 3ab4810 |
| Mean cycles a trial | <= 2,100 | 2,062 (bench, RTL) | bench, cfac8db |
| Replica read latency | equal, <= 7 | 5 from every bank (RTL assertion and unit bench); routed timing not run | da06678 |
| Standard cells | about 50,000 | 26,009 at P = 8, the largest P | run 1, 85d04da |

Runs are recorded in [runs/](runs/README.rst).

## State

Closed:

- Specification ([doc/interface.rst](doc/interface.rst), [doc/units.rst](doc/units.rst),
  [doc/plan.rst](doc/plan.rst)) and the review table ([doc/design_review.rst](doc/design_review.rst)).
- Reference model and generated test cases ([doc/model.rst](doc/model.rst)).
- Full-size RTL of every unit at P = 8, with unit benches.
- Top-level testbench: 11 runs pass in the sign-off bench check (commit cfac8db);
  coverage 99.3% of lines and 98.8% of branches; mutants 27 of 30 over all
  modules and 20 of 20 in control logic (commit 5bbefd4). All runs also pass in
  the four-state simulator.
- Scan shift simulation through all 16 chains of the placed netlist, and a
  four-state reset check on the RTL, synthesized and placed netlists.
- Constraints for the `func` and `shift` modes, and the flow through synthesis,
  floorplan, power grid, scan swap, placement, scan stitching and placement
  repair, with equivalence proofs and the floorplan check.

Open:

- Clock trees, routing, GDS, extraction and the whole sign-off.
- RTL freeze and the final outline. The outline is still the estimate of the
  plan (core 385 x 62 um), which gives 45% utilization against the 52% it will be
  set from.
- The block has about half the planned 50,000 cells at the largest P, so the
  size estimate of the plan does not hold.
- Three mutant survivors of the first draw, none of which a test at the ports
  can catch: a reduction step of a GF multiplier whose four flips cancel in the
  Berlekamp-Massey discrepancy, a counter bit that P = 8 never sets, and the
  reset value of a bank read enable whose spurious read is overwritten before
  it is used. The second draw has none. See [runs/](runs/README.rst).

Not signed off: no whole sign-off run has been made.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, the unit benches, the sign-off checks `lock`,
`design`, `bench` and `mutants`, the flow through placement repair, the
equivalence proofs, `signoff run --early` on the placed DEF and the floorplan
check. Other targets: `make cases` regenerates the test cases, `make sim
TEST=name` runs one bench run, `make place` and `make picture` run the flow.

Build output goes to `build/`. The team's tools, their versions and which one
runs each step are listed in [tools/README.rst](tools/README.rst).

Needed tools: `signoff` (the project's sign-off command), Verilator, OpenROAD,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with numpy
and pytest, and the team tools named in tools/. Only `SIGNOFF PASS` from
`signoff run signoff/porphyry_fac.toml` counts as signed off.
