# Porphyry-FAC

Porphyry-FAC is the FEC-aware adaptation controller of an eight-lane 100G PAM4
SerDes cluster. It captures 16,384 ADC samples of one lane into sixteen
two-clock SRAM banks, replays them through a replica of the lane's 8-tap FFE
and PAM4 slicer for each trial setting, counts the RS(544,514) symbol errors of
six codewords per trial, and sends the setting with the most margin to the
15-error limit back to the lane. It is one flat block, `porphyry_fac`, in
ASAP7, with a 1.0 GHz core clock and an 830 MHz lane clock.

![Routed layout](doc/routed.png)

Routed layout of release 1.0 (commit 1f9d7ac, run 15; signal wires on M4 to M7,
by `make picture-routed`, scaled to 1,200 pixels): the trial table at the west end, the bank pairs of
the two clusters, the FFE in the hub and the result table at the east end. The
placed cells are in [the placed picture](doc/placed.png) (`make picture`).

## Release 1.0

Release 1.0 is commit 1f9d7ac. From a clean checkout of it, `make signoff`
rebuilt the block from the RTL to GDS and the views, and sign-off ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

with every own check passing. Then `signoff run signoff/porphyry_fac.toml
--release` ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

(run 15, [release record](runs/011-release.rst)). The pending list is empty.

The cluster takes these views. Those in `views/` are kept in the repository
and compared by sign-off with the ones that `make views` builds. The others are
built by `make views` into `build/views/` and never committed.

| View | Size (bytes) | Where |
|---|---|---|
| `porphyry_fac.lef`, abstract in port order, M8 open between the straps | 105,368 | `views/` |
| `porphyry_fac_func_{ss,tt,ff}.lib`, functional timing models | 1,721,824 to 1,726,942 | `views/` |
| `porphyry_fac_shift_{ss,tt,ff}.lib`, scan shift timing models | 1,730,866 to 1,736,342 | `views/` |
| `porphyry_fac_func.sdc`, `porphyry_fac_shift.sdc`, resolved constraints | 333,610 and 332,135 | `views/` |
| `porphyry_fac.gds` | 53,639,492 | built |
| `porphyry_fac.v`, final netlist | 8,207,300 | built |
| `porphyry_fac_{ss,tt,ff}.spef`, one extraction for every corner | 60,078,088 each | built |

What each view holds and leaves out, the pin map, clocks, power, resets, scan
and the boundary timing are in the [integration notes](doc/integration.rst).

## Targets

Figures are from run 15, the release run of commit 1f9d7ac, unless the row
says otherwise. SRAM timing rests on typical-only views and is an estimate.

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
| Replica read latency | equal, <= 7 | 5 cycles from every bank: RTL assertion, unit bench, and every stage met at SS, TT and FF on the routed layout in sign-off's timer (own check), least margin 17.3 ps of hold at FF |
| Standard cells | about 26,000 planned, <= 52,000 | 25,991 synthesized at P = 8, the largest P; 35,518 routed |
| Outline | die 22,046 to 22,047 um2 | 358.128 x 61.56 um, 22,046.4 um2 |
| Views | equal to the rebuilt ones | 9 of 9 (sign-off `rebuilt`) |

Runs are recorded in the [runs table](runs/README.rst).

## RTL freeze

The RTL is frozen as it stands at commit da06678, its last change, and the
outline was fixed from it at commit 897f9ea (core 353.808 x 57.24 um at 52%
utilization, die 358.128 x 61.56 um). Later RTL changes need a reason from a
report, a review or a failing test.

## State

Closed:

- Specification ([interface](doc/interface.rst), [units](doc/units.rst),
  [plan](doc/plan.rst)), [design review](doc/design_review.rst) with rows R1
  to R9, C1 to C5 and F1 to F4, and [integration notes](doc/integration.rst).
- Reference model and generated test cases ([reference model](doc/model.rst)).
- Full-size RTL at P = 8, unit benches, and the top-level testbench: 11 runs,
  coverage 99.3% of lines and 98.8% of branches, mutants 27 of 30 and 20 of 20
  (first draw), three planted faults caught. All runs also pass in the
  four-state simulator.
- Flow from synthesis to GDS and the hand-off views, and the whole sign-off
  with the own checks (floorplan and scan targets, SLVT share, routed read
  latency, abstract, Liberty models against the block's own timing, scan shift
  and four-state runs on the final netlist), from a clean checkout of the
  release commit.
- Our routed timing reports equal sign-off's slack at every endpoint
  ([routed timing against sign-off](runs/009-routed-timing-correlation.rst)).
- Scan shift writes the SRAMs. This is kept, for the reasons in the plan, and
  the integration notes say what the cluster does after scan test.

Open:

- Three mutant survivors of the first draw cannot be caught at the ports (see the
  [mutant survivors](runs/004-mutant-survivors.rst) record).
- The Liberty models are written by the router's timer, which reads up to
  35.5 ps less slack than sign-off's at single endpoints (at most 0.82 ps
  more), so they are pessimistic there. Their minimum pulse width arcs were not
  compared with the block's own figures.
- The scan shift simulation does not look at the SRAM contents.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, the unit benches, the self-tests of the own
checks, the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, every bench run in the four-state simulator, the flow through
placement repair, the equivalence proofs, `signoff run --early` on the placed
DEF, the floorplan check, the four-state reset check and the scan shift
simulation of the placed netlist.

`make signoff` rebuilds from the RTL to GDS and the views, and runs
`signoff run signoff/porphyry_fac.toml` (every check, both modes, SS, TT and
FF) and the own checks. `make views` builds the hand-off views and
`make views-keep` copies the kept ones into `views/`. Other targets:
`make cases`, `make sim TEST=name`, `make place`, `make picture`,
`make routed-timing`, `make endpoint-slacks`, `make liberty-check`,
`make integration-figures`.

Build output goes to `build/`. The team's tools, their versions and which one
runs each step are listed in [the team tools note](tools/README.rst) in tools/.

Needed tools: `signoff` (the project's sign-off command), Verilator, OpenROAD,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3
with numpy and pytest, and the team tools named in tools/. Only `SIGNOFF PASS`
from `signoff run signoff/porphyry_fac.toml` counts as signed off.
