# Porphyry-FAC

Porphyry-FAC is the FEC-aware adaptation controller of an eight-lane 100G PAM4
SerDes cluster. It captures 16,384 ADC samples of one lane into sixteen
two-clock SRAM banks, replays them through a replica of the lane's 8-tap FFE
and PAM4 slicer for each trial setting, counts the RS(544,514) symbol errors of
six codewords per trial, and sends the setting with the most margin to the
15-error limit back to the lane. It is one flat block in ASAP7, with a
1.25 GHz core clock (1.0 GHz up to release 3.0) and an 830 MHz lane clock.

The current release is 6.1 (commit ec0ee77), which closes the open items of
release 6.0 in both of its products. The base, `porphyry_fac`, keeps the
358.128 x 61.56 um outline of 4.0 and answers requirement 7 (about 6:1 from
52% utilization). The compact derivative, `porphyry_fac_compact`, is
310.176 x 61.56 um for a second cluster floorplan with a shorter lane pitch;
its core is at 60.0% utilization and about 5.3:1, so it does not meet
requirement 7's figures, by design. Both keep 5.0's function, ports, pins,
pin order, straps and abstracts, and 6.0's RTL. In 6.1 the configuration
inputs' port buffers, logic and first registers stay at SLVT through the
router's sizing, and the power recovery leaves the registers of every port
path and the repair cells of the syndrome unit and locator.

![Routed layout of the base](doc/routed_release61.png)

Routed layout of the base, run 81 (`make picture-routed`); the compact
derivative's is [doc/routed_release61_compact.png](doc/routed_release61_compact.png).

## Targets and results

Every target of the specification is signed off on both products:
`signoff run` gives `SIGNOFF PASS` on each, and every own check passes but
one goal of the power work, which is reported open. The compact
derivative's glitch power is +1.922 mW against 5.0's +1.685 mW after three
attempts (row `glitch_power_compact` of `tb/pending`; plan, section Release
6.1). Limits are sign-off's, goals those in `signoff/` and the plan.
Figures of 6.1 are from the release run 81, those of 6.0 from runs 70 to
73. SRAM power and timing rest on the kit's typical-only models and are
estimates.

| Target | Limit or goal | Base 6.0 | Base 6.1 | Compact 6.0 | Compact 6.1 |
|---|---|---|---|---|---|
| Cell power, `power_mw - macro_power_mw` | goal <= 12.57 mW (base), <= 12.63 mW (compact) | 12.510 mW | 12.452 mW | 12.516 mW | 12.461 mW |
| Workload run | goal <= 27,694.8 ns | 27,694.8 ns | 27,694.8 ns | 27,694.8 ns | 27,694.8 ns |
| Mean cycles a trial | <= 2,100; goal <= 2,062 | 2,062 | 2,062 | 2,062 | 2,062 |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0; goal >= +9 ps | +6.0 ps | +12.8 ps | +12.8 ps | +12.6 ps |
| Configuration port group at SS (`make port-paths`) | goal >= 5.0's less 5 ps (+25.7 base, +25.2 compact) | +6.0 ps | +35.0 ps | +31.0 ps | +32.1 ps |
| Hold at SS / TT / FF | >= 0 | +24.2 / +15.7 / +9.0 ps | +27.7 / +18.4 / +11.3 ps | +23.9 / +15.3 / +8.5 ps | +19.7 / +13.0 / +7.2 ps |
| Port budgets | 320 ps inside (setting), 270 ps (configuration) | met | met | met | met |
| Static IR drop | <= 3% a rail | 1.28% | 1.28% | 1.34% | 1.64% |
| SLVT share (Vt check) | <= 25% | 8.8% | 8.0% | 9.6% | 10.2% |
| Cell leakage at SS, 100 C | <= 5.0's (0.404, 0.405 mW) | 0.245 mW | 0.257 mW | 0.262 mW | 0.274 mW |
| Glitch power, not in cell power | goal <= 5.0's (+1.884, +1.685 mW) | +1.946 mW | +1.815 mW | +1.980 mW | +1.922 mW (open) |
| Placed cells | goal <= 35,500 | 34,937 | 34,815 | 34,497 | 34,476 |
| Cell area | goal <= 5,110 um2 | 5,038.9 um2 | 5,023.9 um2 | 5,016.3 um2 | 5,008.8 um2 |
| `lane_clk` flop mean, SS / TT / FF | within 5 ps of 3.0's 175.1 / 129.9 / 104.7 ps | 173.1 / 130.7 / 107.1 ps | 173.1 / 130.9 / 107.2 ps | 174.4 / 130.0 / 105.7 ps | 174.2 / 129.9 / 105.7 ps |
| `core_clk` flop mean, SS / TT / FF | within 5 ps of the product's 5.0 figure (217.7 / 163.5 / 133.2, 204.1 / 149.6 / 119.1 ps) | 214.3 / 161.4 / 131.6 ps | 221.2 / 162.6 / 130.3 ps | 204.4 / 149.2 / 119.1 ps | 205.4 / 151.9 / 122.1 ps |
| Shift port skew bounds at FF | no tighter than 2.1's 34.4 and 32.5 ps | 45.7 and 56.9 ps | 47.9 and 59.3 ps | 39.3 and 58.6 ps | 52.3 and 55.9 ps |
| `core_rst_n` / `lane_rst_n` inside at SS | <= 5.0's (168.0 / 159.9, 139.1 / 164.6 ps) | 128.3 / 134.7 ps | 159.2 / 132.4 ps | 118.0 / 136.2 ps | 120.1 / 136.1 ps |
| Sign-off verdict | `SIGNOFF PASS` | `--release` PASS (run 72) | `SIGNOFF PASS`, 31 passed; `--release` PASS (run 81) | `--release` PASS (run 73) | `SIGNOFF PASS`, 31 passed; `--release` PASS (run 81) |

What each product gives the cluster (pins, clock means, port timing of the
models, reset bounds, power) is in the [integration notes](doc/integration.rst),
section Release 6.1.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, the unit benches (with an assertion for each
clock gate), the own checks' self-tests, sign-off's `lock`, `design`,
`bench`, `coverage` and `mutants`, the bench in the four-state simulator, and
both products' flows through placement repair from one synthesis with
`signoff run --early`, the equivalence proofs and the floorplan, four-state
reset, scan shift, spare and revision tie checks. `.ci/run` gives make three
jobs on twelve cores or more, two below. At release 6.1 CI passed on a clean
clone of ec0ee77 with an empty HOME in 994 s, beside the release build.

Needed tools: `signoff` (the project's sign-off command), Verilator, OpenROAD,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, GNU make
and patch, Python 3 with numpy, pytest and the Tcl binding tkinter (Debian's
python3-tk, which the floorplan check uses and `.ci/run` installs), and the
team tools named in tools/, whose versions and steps are listed in [the
team tools note](tools/README.rst).

## Sign-off

`make signoff` builds both products from one checkout and one synthesis, from
the RTL to GDS and the hand-off views, and signs them off one after the other
with `signoff run` and the own checks, which hold each product's clock means,
hot leakage, reset input delays, glitch power and abstract to 5.0's. An own
check that misses a power-work goal whose row stands in `tb/pending` is
reported open, not passed (`own sign-off passed; open: ...`). `make
signoff-base` and `make signoff-compact` sign off one product; other targets
take `LAYOUT=compact` for the derivative, which builds into `build/compact/`.
Only `SIGNOFF PASS` from `signoff run` counts as signed off, with
`signoff/porphyry_fac.toml` (base) or `signoff/porphyry_fac_compact.toml`.
A cluster takes the base's views from `views/` and the derivative's from
`views/compact/`; 5.0's abstracts are kept in `views/release_5.0/`. Other
targets: `make power-split`, `make cell-slack`, `make leakage-hot`, `make
glitch-power`, `make glitch-compare`, `make reset-inputs`, `make port-paths`
and those in the [release history](doc/releases.rst), section Use at
release 5.0.

## State

Closed:

- Release 6.1 is signed off from one clean checkout of ec0ee77 beside the
  lock (run 81): `make signoff` of both products, `SIGNOFF PASS` with 31
  passed on each, then `signoff run --release` on each (`SIGNOFF PASS`, 31 passed, `record` 17 of 17, on each).
- The base's configuration port path: +6.0 to +35.0 ps at SS, worst setup
  +12.8 ps in sign-off (goals +25.7 and +9 ps); its cause was read against
  5.0's path (plan, section Release 6.1). The derivative keeps +32.1 and
  +12.6 ps.
- The base's glitch power is +1.815 mW, below 5.0's +1.884 mW.
- Every target of 6.0 holds on both products, including cell power, the
  workload run, clock means, shift skew bounds, reset input delays, hot
  leakage and abstracts equal to 5.0's.
- Releases 1.0 to 6.0 rebuild from their commits (before 4.0 they fail
  sign-off's `lock`, by design).

Open:

- The compact derivative's glitch power, +1.922 mW against 5.0's
  +1.685 mW (goal of the power work, row `glitch_power_compact`), after
  three attempts (runs 67, 77 and 78). The replica's share follows
  synthesis's mapping of its adder trees and this layout's cell mix; a
  recovery rule that spares the replica's glitch costs more cell power
  than it saves (run 78).
- The compact derivative does not meet requirement 7's outline figures, by
  design (review row W1).

The full lists are in the [runs record](runs/026-open-items-6.0.rst), the
[release record](runs/027-release-6.1.rst) and the [release
history](doc/releases.rst). The figures of this page are from release 6.1,
commit ec0ee77, runs 76 to 82.

## Releases

| Release | Commit | What |
|---|---|---|
| 6.1 | ec0ee77 | open items of 6.0: configuration port path, glitch power |
| 6.0 | 83811b1 | power recovery of both products at 800 ps |
| 5.0 | 0d07443 | compact derivative beside the base |
| 4.0 | 5e20efd | 1.25 GHz grade |
| 3.0 | 9acb299 | power recovery at 1.0 GHz |

Earlier releases are in the [release history](doc/releases.rst).

## Documents

- [Release history](doc/releases.rst): releases 1.0 to 6.1, their commits,
  sign-off, figures and views, and the RTL freeze
- [Plan](doc/plan.rst)
- [Integration notes](doc/integration.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
