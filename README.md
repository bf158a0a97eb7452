# Porphyry-FAC

Porphyry-FAC is the FEC-aware adaptation controller of an eight-lane 100G PAM4
SerDes cluster. It captures 16,384 ADC samples of one lane into sixteen
two-clock SRAM banks, replays them through a replica of the lane's 8-tap FFE
and PAM4 slicer for each trial setting, counts the RS(544,514) symbol errors of
six codewords per trial, and sends the setting with the most margin to the
15-error limit back to the lane. It is one flat block, `porphyry_fac`, in
ASAP7, with a 1.0 GHz core clock and an 830 MHz lane clock.

![Routed layout](doc/routed.png)

Routed layout at commit bcf27a2 (the layout is unchanged at 9163206) (signal wires on M4 to M7, by `make
picture-routed`): the trial table at the west end, the bank pairs of the two
clusters, the FFE in the hub and the result table at the east end. The placed
cells are in [the placed picture](doc/placed.png) (`make picture`).

## Targets

Figures are from the whole sign-off of the routed, extracted layout, rebuilt
from a clean checkout of commit 9163206 by `make signoff` (run 12), unless the
row says otherwise. That run ends `SIGNOFF PASS`, and the own checks pass. SRAM
timing rests on typical-only views and is an estimate.

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +45.5 ps `func`, +4.80 ns `shift` |
| Hold at SS and FF | >= 0 | +31.3 ps at SS, +11.4 ps at FF (worst of both modes) |
| Capture input delay | 480 ps | met (sign-off `sdc` and `slack`) |
| Setting output delay | 450 ps | met |
| Configuration delays | 500 ps | met |
| SLVT share | <= 25% of cells | 4.3% of logic cells, 3.6% with fill (own check) |
| Static IR drop | <= 3% a rail | 1.15% (8.0 mV) at 59.5 mW with the stated macro powers |
| Scan chains | 16, balanced | 16 chains of 402 to 403 flops (own check and shift simulation) |
| Mean cycles a trial | <= 2,100 | 2,062 (bench workload) |
| Replica read latency | equal, <= 7 | 5 cycles from every bank: RTL assertion, unit bench, and every stage met at SS, TT and FF on the routed layout (own check) |
| Standard cells | about 26,000 planned, <= 52,000 | 25,991 synthesized at P = 8, the largest P; 35,518 routed |

Runs are recorded in the [runs table](runs/README.rst).

## RTL freeze

The RTL is frozen as it stands at commit da06678, its last change, and the
outline below was fixed from it at commit 897f9ea. Later RTL changes need a
reason from a report, a review or a failing test.

| Figure | Value |
|---|---|
| Standard cells after scan insertion | 4,484.5 um2 (25,991 cells), taps 121.4 um2 |
| Macros | 5,898.8 um2 (16 banks of 8.36 x 33.60 um, 2 tables of 16.72 x 42.00 um) |
| Core at 52% utilization | 353.808 x 57.24 um (6.18:1) |
| Die | 358.128 x 61.56 um |

## State

Closed:

- Specification ([interface](doc/interface.rst), [units](doc/units.rst),
  [plan](doc/plan.rst)), [design review](doc/design_review.rst)
  and [integration notes](doc/integration.rst).
- Reference model and generated test cases ([reference model](doc/model.rst)).
- Full-size RTL at P = 8, unit benches, and the top-level testbench: 11 runs,
  coverage 99.3% of lines and 98.8% of branches, mutants 27 of 30 and 20 of 20
  (first draw). All runs also pass in the four-state simulator.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS:
  floorplan, power grid, scan swap and stitching, placement, clock trees,
  routing, extraction, hold ECO and GDS merge.
- The whole sign-off: `SIGNOFF PASS` at commit 9163206 (30 checks passed,
  the planted faults included), rebuilt from a clean checkout, with no pending
  row. Own checks (SLVT share, floorplan and scan
  targets, routed read latency, scan shift and four-state runs on the final
  netlist) pass.
- Three planted faults, one for each of the review rows R4, R5 and C3, each
  make the bench fail in sign-off's `faults` check.
- Hand-off views by `make views`: GDS, LEF in port order, Liberty and SPEF at
  SS, TT and FF, netlist, and the SDC of each mode.

Open:

- Three mutant survivors of the first draw cannot be caught at the ports (see the
  [mutant survivors](runs/004-mutant-survivors.rst) record).
- The Liberty models leave out bounds given with `-through` or `-to` (the
  lockup latch and synchronizer bounds), so they may be too tight there.
- The LEF abstract closes M1 to M8 over the whole block, and the level above
  must land its grid on the M8 supply pins.
- Our own routed timing report (`make routed-timing`) reads setup at SS 5.6 ps
  below sign-off's (+39.9 against +45.5 ps); hold agrees within 1 ps. The
  cause of the setup difference is not found.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, the unit benches, the sign-off checks `lock`,
`design`, `bench`, `coverage` and `mutants`, every bench run in the four-state
simulator, the flow through placement repair, the equivalence proofs,
`signoff run --early` on the placed DEF, the floorplan check, the four-state
reset check and the scan shift simulation of the placed netlist.

`make signoff` rebuilds from the RTL to GDS and runs
`signoff run signoff/porphyry_fac.toml` (every check, both modes, SS, TT and
FF) and the own checks. `make views` builds the hand-off views. Other targets:
`make cases`, `make sim TEST=name`, `make place`, `make picture`.

Build output goes to `build/`. The team's tools, their versions and which one
runs each step are listed in [the team tools note](tools/README.rst) in tools/.

Needed tools: `signoff` (the project's sign-off command), Verilator, OpenROAD,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3
with numpy and pytest, and the team tools named in tools/. Only `SIGNOFF PASS`
from `signoff run signoff/porphyry_fac.toml` counts as signed off.
