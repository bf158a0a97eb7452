# Porphyry-FAC

Porphyry-FAC is the FEC-aware adaptation controller of an eight-lane 100G PAM4
SerDes cluster. It captures 16,384 ADC samples of one lane into sixteen
two-clock SRAM banks, replays them through a replica of the lane's 8-tap FFE
and PAM4 slicer for each trial setting, counts the RS(544,514) symbol errors of
six codewords per trial, and sends the setting with the most margin to the
15-error limit back to the lane. It is one flat block, `porphyry_fac`, in
ASAP7, with a 1.0 GHz core clock and an 830 MHz lane clock.

The current release is 1.1, which is release 1.0 with ECO 1: a search in
which every trial has an uncorrectable codeword sends no setting, and the ID
register reads version 2.

![Routed layout](doc/routed.png)

Routed layout of release 1.0 (commit 1f9d7ac, run 15; signal wires on M4 to M7,
by `make picture-routed`, scaled to 1,200 pixels): the trial table at the west end, the bank pairs of
the two clusters, the FFE in the hub and the result table at the east end. The
placed cells are in [the placed picture](doc/placed.png) (`make picture`).

## Release 1.1

Release 1.1 is commit 672cc19. ECO 1 is a change of four cells on the
routed database of release 1.0, made by the script stage `eco/eco1.tcl`, with
its RTL and bench changes kept as patches in `eco/` (plan, section ECO 1).
From a clean checkout of it, `make signoff` rebuilt and signed off release 1.0
and then the ECO, ending with

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS porphyry_fac_eco1: 32 passed; not applicable: antenna, levels

with every own check passing on both layouts and both equivalence proofs of
the ECO netlist. Then `signoff run signoff/porphyry_fac_eco1.toml --release`
ended

    SIGNOFF PASS porphyry_fac_eco1: 32 passed; not applicable: antenna, levels

(run 18, [release record](runs/013-release-1.1.rst), [ECO record](runs/012-eco1.rst)). The new cells and the nets routed
again are in [the valid register picture](doc/eco1_valid.png) and [the ID
bits picture](doc/eco1_id.png) (`make eco-picture`). The views of 1.1 are kept
in `views/eco1/` (the LEF abstract of 105,380 bytes, six Liberty models of
1,721,736 to 1,736,283 and the two SDC files of 336,712 and 335,247), and
`make eco-views` also builds the GDS, netlist and SPEF into `build/eco/views/`.
The integration notes say what changed for the cluster: the function, the ID
version and the views, with the pins unchanged.

Figures of release 1.1 are from run 18, the release run of the ECO on a
clean checkout of commit 672cc19. Run 17 gave the same. SRAM timing rests on
typical-only views and is an estimate.

| Target | Limit or goal | Measured |
|---|---|---|
| No setting after a search without a clean trial | as specified | bench run `test=noclean` passes, and fails on release 1.0 |
| ID register | version 2 | read in every bench run and in the four-state reset run |
| Cells added, removed, resized, moved | <= 4, 0, 0, 0 | 4, 0, 0, 0 (sign-off `frozen`, all six items kept) |
| Nets routed again | <= 20 | 17 (16 of the new cells, one moved by the router) |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +45.5 ps `func`, +4.80 ns `shift` (touched paths keep at least 212 ps) |
| Hold at SS, TT and FF | >= 0 | +31.3 ps at SS, +11.4 ps at FF, as in 1.0 (at most 1.2 ps less at any endpoint) |
| SLVT share | <= 25% of cells | 4.3% of logic cells (own check) |
| Static IR drop | <= 3% a rail | 1.15% at 59.5 mW |
| Scan chains | 16, balanced | 16 chains, unchanged, shifted through on the ECO netlist (own check) |
| Replica read latency | equal, <= 7 | 5 cycles from every bank, least margin 17.3 ps of hold at FF (own check) |
| Mean cycles a trial | <= 2,100 | 2,062 (patched bench workload) |
| Outline | die 22,046 to 22,047 um2 | 22,046.4 um2, unchanged |
| Equivalence | proved | resynthesis against the patched RTL, ECO netlist against the resynthesis (own proofs and sign-off `equiv`, `rtl`) |
| Views | equal to the rebuilt ones | 9 of 9 in `views/eco1/` (sign-off `rebuilt`) |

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

### Targets of release 1.0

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
- ECO 1 and release 1.1: specification, patches in `eco/`, the ECO stage on
  the routed database of 1.0, its own sign-off configuration with the frozen
  table and goals, review rows E1 to E6, the views of 1.1, and the own checks
  and equivalence proofs on the ECO layout.

Open:

- Three mutant survivors of the first draw cannot be caught at the ports (see the
  [mutant survivors](runs/004-mutant-survivors.rst) record).
- The Liberty models are written by the router's timer, which reads up to
  35.5 ps less slack than sign-off's at single endpoints (at most 0.82 ps
  more), so they are pessimistic there. Their minimum pulse width arcs were not
  compared with the block's own figures.
- The scan shift simulation does not look at the SRAM contents.
- The bench finds the end of a search without a clean trial only by new values
  on `set_data` or `set_lane`. A sequence in which such a search ends with the
  word and lane that the outputs already held stops the bench with an error,
  so it is not tested.
- The ECO stage has no hold or slew repair, since none was needed (worst slack
  unchanged, hold at most 1.2 ps less). A later ECO that needs repair must add
  it to the stage.
- The resolved SDC of 1.1 names another reference register for the port
  budgets than that of 1.0 (the register nearest the mean clock arrival is
  chosen again). The difference between the two registers' arrivals was not
  measured.
- An equivalence proof of the 1.0 netlist against the ECO's resynthesis, meant
  to show that the proofs see the change, had no verdict after 900 s and was
  stopped. The bench run that fails on 1.0 and the planted fault show it
  instead.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, the unit benches, the self-tests of the own
checks, the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, every bench run in the four-state simulator, the flow through
placement repair, the equivalence proofs, `signoff run --early` on the placed
DEF, the floorplan check, the four-state reset check and the scan shift
simulation of the placed netlist. For ECO 1 it also runs the patched bench in
the sign-off's simulator and in the four-state one, and checks that the run
added by the ECO fails on the RTL of release 1.0.

`make signoff` rebuilds from the RTL to GDS and the views, and runs
`signoff run signoff/porphyry_fac.toml` (every check, both modes, SS, TT and
FF) and the own checks. It then applies ECO 1 to the routed database, builds
the views of 1.1, and runs `signoff run signoff/porphyry_fac_eco1.toml`, the
own checks on the ECO layout and the equivalence proofs of the ECO netlist
(`make eco-signoff`). `make views` builds the hand-off views and
`make views-keep` copies the kept ones into `views/`. Other targets:
`make cases`, `make sim TEST=name`, `make place`, `make picture`,
`make routed-timing`, `make endpoint-slacks`, `make liberty-check`,
`make integration-figures`.

Build output goes to `build/`. The team's tools, their versions and which one
runs each step are listed in [the team tools note](tools/README.rst) in tools/.

Needed tools: `signoff` (the project's sign-off command), Verilator, OpenROAD,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, GNU make
and patch, Python 3 with numpy, pytest and the Tcl binding tkinter (Debian's
python3-tk, which the floorplan check uses and `.ci/run` installs), and the team
tools named in tools/. Without tkinter the floorplan check of `make signoff`
stops with `No module named 'tkinter'`, though sign-off itself passes. Only
`SIGNOFF PASS` from `signoff run` counts as signed off: with
`signoff/porphyry_fac.toml` for release 1.0 and with
`signoff/porphyry_fac_eco1.toml` for release 1.1.
