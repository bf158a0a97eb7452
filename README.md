# Porphyry-FAC

Porphyry-FAC is the FEC-aware adaptation controller of an eight-lane 100G PAM4
SerDes cluster. It captures 16,384 ADC samples of one lane into sixteen
two-clock SRAM banks, replays them through a replica of the lane's 8-tap FFE
and PAM4 slicer for each trial setting, counts the RS(544,514) symbol errors of
six codewords per trial, and sends the setting with the most margin to the
15-error limit back to the lane. It is one flat block in ASAP7, with a
1.25 GHz core clock (1.0 GHz up to release 3.0) and an 830 MHz lane clock.

The current release is 5.0 (commit 0d07443). It has two products with the
function and netlist of release 4.0. The base, `porphyry_fac`, keeps the
358.128 x 61.56 um outline and the layout of 4.0, rebuilt byte for byte, and
answers requirement 7 (about 6:1 from 52% utilization). The compact
derivative, `porphyry_fac_compact`, is 310.176 x 61.56 um for a second cluster
floorplan with a shorter lane pitch. Its core is at 60.0% utilization and about
5.3:1, so it does not meet requirement 7's figures, by design.

![Routed layout of the compact derivative](doc/routed_release50_compact.png)

Routed layout of the compact derivative, run 57 (`make picture-routed LAYOUT=compact`).

## Targets and results

Limits are sign-off's, and goals are those in `signoff/` now, which for cell
power and the workload run are the goals of release 6.0. The base's figures
are from run 49 and the derivative's from run 57, and the release run 59
rebuilt both layouts byte for byte. SRAM power and timing rest on the kit's
typical-only models and are estimates.

| Target | Limit or goal | Base, `porphyry_fac` (run 49) | Compact, `porphyry_fac_compact` (run 57) |
|---|---|---|---|
| Outline | die 22,046 to 22,047 um2 (base), 19,094 to 19,095 um2 (compact) | 358.128 x 61.56 um, 22,046.4 um2, core 52% and 6.2:1 | 310.176 x 61.56 um, 19,094.4 um2, core 60.0% and 5.3:1 |
| Clock periods | `core_clk` 800 ps (1.25 GHz grade), `lane_clk` 1,204 ps | 800 and 1,204 ps | 800 and 1,204 ps |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +20.7 ps `func`, +4.75 ns `shift` | +22.6 ps `func`, +4.79 ns `shift` |
| Hold at SS, TT and FF | >= 0 | +30.2, +19.4, +9.7 ps | +28.7, +19.7, +11.7 ps |
| Port budgets | 480, 450, 500 ps (320 and 270 ps inside at 800 ps) | met; worst port path +30.7 ps | met; worst port path +30.2 ps |
| Static IR drop | <= 3% a rail | 1.26% (8.8 mV) at 72.0 mW | 1.25% (8.8 mV) at 72.0 mW |
| SLVT share | <= 25% of cells | 16.7% of logic cells | 16.7% of logic cells |
| Cells | <= 52,000; goal <= 35,500 placed | 26,477 synthesized, 34,831 placed | 26,477 synthesized, 34,052 placed |
| Cell area | goal <= 5,110 um2 | 5,001.8 um2 | 4,961.1 um2 |
| Cell power, `power_mw - macro_power_mw` | goal of 6.0: <= 12.57 mW (base), <= 12.63 mW (compact) | 13.231 mW, not yet met (open) | 13.297 mW, not yet met (open) |
| Workload run | goal of 6.0: <= 27,694.8 ns | 27,694.8 ns | 27,694.8 ns |
| Cell leakage at SS, 100 C | reported | 0.404 mW (SRAMs 2.320 mW) | 0.405 mW (SRAMs 2.320 mW) |
| Glitch power, not in the goal | reported | +1.884 mW, +13.2% of the cells | +1.685 mW, +11.7% of the cells |
| Flop mean insertion, `lane_clk`, SS / TT / FF | within 5 ps of 3.0's (175.1 / 129.9 / 104.7 ps) | 175.8 / 130.2 / 105.5 ps | 173.4 / 130.5 / 106.4 ps |
| Flop mean insertion, `core_clk`, SS / TT / FF | reported | 217.7 / 163.5 / 133.2 ps | 204.1 / 149.6 / 119.1 ps |
| Shift port skew bounds at FF | no tighter than 2.1's (34.4 and 32.5 ps) | 47.5 and 41.4 ps | 53.0 and 44.2 ps |
| Mean cycles a trial | <= 2,100; goal <= 2,062 | 2,062 | 2,062 |
| Sign-off verdict (run 59, goals before 6.0) | `SIGNOFF PASS` | 31 passed; not applicable: frozen, antenna, levels | 31 passed; not applicable: frozen, antenna, levels |

What each product gives the cluster (pins, clock means, port timing of the
models, reset bounds, power) is in the [integration notes](doc/integration.rst),
section Release 5.0.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, the unit benches, the self-tests of the own
checks, the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, every bench run in the four-state simulator, the base's flow
through placement repair with the equivalence proofs, `signoff run --early`,
the floorplan, four-state reset, scan shift, spare and revision tie checks,
and the compact derivative's placement from the same synthesis with its own
`signoff run --early`, floorplan and chain check and proof (`make
ci-compact`). `.ci/run` gives make three jobs on twelve cores or more, two
below. At release 5.0 CI passed on a clean clone in 779 s.

Needed tools: `signoff` (the project's sign-off command), Verilator, OpenROAD,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, GNU make
and patch, Python 3 with numpy, pytest and the Tcl binding tkinter (Debian's
python3-tk, which the floorplan check uses and `.ci/run` installs), and the
team tools named in tools/. Without tkinter the floorplan check of `make
signoff` stops with `No module named 'tkinter'`, though sign-off itself
passes. The team's tools, their versions and which one runs each step are
listed in [the team tools note](tools/README.rst).

## Sign-off

`make signoff` builds both products from one checkout and one synthesis, from
the RTL to GDS and the hand-off views, and signs them off one after the other
with `signoff run` and the own checks. `make signoff-base` and `make
signoff-compact` sign off one product. Every other target takes
`LAYOUT=compact` to work on the derivative alone, in `build/compact/`; the
base builds into `build/`. Only `SIGNOFF PASS` from `signoff run` counts as
signed off, with `signoff/porphyry_fac.toml` for the base and
`signoff/porphyry_fac_compact.toml` for the compact derivative. A cluster
takes the base's views from `views/` and the derivative's, named
`porphyry_fac_compact`, from `views/compact/`. The other targets are listed in
the [release history](doc/releases.rst), section Use at release 5.0.

## State

Closed:

- Release 5.0 is signed off. From a clean checkout beside the lock, `make
  signoff` and `signoff run --release` passed on both products (run 59).
- Every limit and goal in the table above is met on both products, except the
  cell power goal of release 6.0.
- Releases 1.0 to 4.0 rebuild from their commits. Those before 4.0 fail
  sign-off's `lock` against the limits of 4.0, by design.

Open:

- Cell power: 13.231 mW against 12.57 mW on the base and 13.297 mW against
  12.63 mW on the derivative, with the workload run no longer than 27,694.8 ns.
  This is the work of release 6.0.
- The compact derivative does not meet requirement 7's outline figures, by
  design: it answers the second cluster floorplan (review row W1).
- The core flop mean has no bound and moves with the layout, so a cluster
  takes the figure of the product's views (review row Y5).
- Glitch power is estimated beside sign-off, not in it.

The full lists are in the [release history](doc/releases.rst), section State
at release 5.0. The figures of this page are from release 5.0, commit 0d07443,
runs 49, 57 and 59.

## Documents

- [Release history](doc/releases.rst): releases 1.0 to 5.0, their commits,
  sign-off, figures and views, and the RTL freeze
- [Plan](doc/plan.rst)
- [Integration notes](doc/integration.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
