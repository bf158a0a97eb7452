# Porphyry-FAC

Porphyry-FAC is the FEC-aware adaptation controller of an eight-lane 100G PAM4
SerDes cluster. It captures 16,384 ADC samples of one lane into sixteen
two-clock SRAM banks, replays them through a replica of the lane's 8-tap FFE
and PAM4 slicer for each trial setting, counts the RS(544,514) symbol errors of
six codewords per trial, and sends the setting with the most margin to the
15-error limit back to the lane. It is one flat block in ASAP7, with a
1.25 GHz core clock (1.0 GHz up to release 3.0) and an 830 MHz lane clock.

The current release is 6.0 (commit 83811b1), a power recovery of release 5.0
in both of its products. The base, `porphyry_fac`, keeps the 358.128 x
61.56 um outline of 4.0 and answers requirement 7 (about 6:1 from 52%
utilization). The compact derivative, `porphyry_fac_compact`, is 310.176 x
61.56 um for a second cluster floorplan with a shorter lane pitch; its core is
at 60.0% utilization and about 5.3:1, so it does not meet requirement 7's
figures, by design. Both keep 5.0's function, ports, pins, pin order, straps
and abstracts. More register groups are clock gated, and logic cells with
setup slack to spare take higher threshold voltages after routing.

![Routed layout of the base](doc/routed_release60.png)

Routed layout of the base, run 70 (`make picture-routed`); the compact
derivative's is [doc/routed_release60_compact.png](doc/routed_release60_compact.png).

## Targets and results

Limits are sign-off's, goals those in `signoff/`. Figures of 6.0 are from
the release runs 72 (base) and 73 (compact), which rebuilt the layouts of
run 70 from clean checkouts (glitch power is run 70's), and those of 5.0
from runs 49 (base) and 57 (compact), with 5.0's glitch power from run 60.
SRAM power and timing rest on the kit's typical-only models and are
estimates.

| Target | Limit or goal | Base 5.0 | Base 6.0 | Compact 5.0 | Compact 6.0 |
|---|---|---|---|---|---|
| Cell power, `power_mw - macro_power_mw` | goal <= 12.57 mW (base), <= 12.63 mW (compact) | 13.231 mW | 12.510 mW | 13.297 mW | 12.516 mW |
| Workload run | goal <= 27,694.8 ns | 27,694.8 ns | 27,694.8 ns | 27,694.8 ns | 27,694.8 ns |
| Mean cycles a trial | <= 2,100; goal <= 2,062 | 2,062 | 2,062 | 2,062 | 2,062 |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +20.7 ps | +6.0 ps | +22.6 ps | +12.8 ps |
| Hold at SS / TT / FF | >= 0 | +30.2 / +19.4 / +9.7 ps | +24.2 / +15.7 / +9.0 ps | +28.7 / +19.7 / +11.7 ps | +23.9 / +15.3 / +8.5 ps |
| Port budgets | 320 ps inside (setting), 270 ps (configuration) | met | met | met | met |
| Static IR drop | <= 3% a rail | 1.26% | 1.28% | 1.25% | 1.34% |
| SLVT share (Vt check) | <= 25% | 16.7% | 8.8% | 16.7% | 9.6% |
| Cell leakage at SS, 100 C | <= 5.0's | 0.404 mW | 0.245 mW | 0.405 mW | 0.262 mW |
| Glitch power, not in the goal | <= 5.0's | +1.884 mW | +1.946 mW (open) | +1.685 mW | +1.980 mW (open) |
| Placed cells | goal <= 35,500 | 34,831 | 34,937 | 34,052 | 34,497 |
| Cell area | goal <= 5,110 um2 | 5,001.8 um2 | 5,038.9 um2 | 4,961.1 um2 | 5,016.3 um2 |
| `lane_clk` flop mean, SS / TT / FF | within 5 ps of 3.0's 175.1 / 129.9 / 104.7 ps | 175.8 / 130.2 / 105.5 ps | 173.1 / 130.7 / 107.1 ps | 173.4 / 130.5 / 106.4 ps | 174.4 / 130.0 / 105.7 ps |
| `core_clk` flop mean, SS / TT / FF | within 5 ps of the product's 5.0 figure | 217.7 / 163.5 / 133.2 ps | 214.3 / 161.4 / 131.6 ps | 204.1 / 149.6 / 119.1 ps | 204.4 / 149.2 / 119.1 ps |
| Shift port skew bounds at FF | no tighter than 2.1's 34.4 and 32.5 ps | 47.5 and 41.4 ps | 45.7 and 56.9 ps | 53.0 and 44.2 ps | 39.3 and 58.6 ps |
| `core_rst_n` / `lane_rst_n` inside at SS | <= 5.0's | 168.0 / 159.9 ps | 128.3 / 134.7 ps | 139.1 / 164.6 ps | 118.0 / 136.2 ps |
| Sign-off verdict | `SIGNOFF PASS` | run 59 | `SIGNOFF PASS`, 31 passed; `--release` PASS (run 72) | run 59 | `SIGNOFF PASS`, 31 passed; `--release` PASS (run 73) |

What each product gives the cluster (pins, clock means, port timing of the
models, reset bounds, power) is in the [integration notes](doc/integration.rst),
section Release 6.0.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, the unit benches (with an assertion for each
clock gate of release 6.0), the self-tests of the own checks, the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants`, every bench run in
the four-state simulator, the base's flow through placement repair with the
equivalence proofs, `signoff run --early`, the floorplan, four-state reset,
scan shift, spare and revision tie checks, and the compact derivative's
placement from the same synthesis with its own `signoff run --early`,
floorplan and chain check and proof (`make ci-compact`). `.ci/run` gives make
three jobs on twelve cores or more, two below. At release 6.0 CI passed on a clean clone of 67434c0 with an empty HOME in 953 s, beside the release build.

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
with `signoff run` and the own checks, which hold each product's clock means,
hot leakage, reset input delays and abstract to 5.0's. `make signoff-base` and
`make signoff-compact` sign off one product. Every other target takes
`LAYOUT=compact` to work on the derivative alone, in `build/compact/`; the
base builds into `build/`. Only `SIGNOFF PASS` from `signoff run` counts as
signed off, with `signoff/porphyry_fac.toml` for the base and
`signoff/porphyry_fac_compact.toml` for the compact derivative. A cluster
takes the base's views from `views/` and the derivative's from
`views/compact/`; 5.0's abstracts are kept in `views/release_5.0/`. Release
5.0 rebuilt from commit 0d07443 to its layouts, views and digests in its
release run 59; this release did not run that again. Other targets: `make power-split`, `make cell-slack`, `make leakage-hot`, `make
glitch-power`, `make reset-inputs` and those listed in the [release
history](doc/releases.rst), section Use at release 5.0.

## State

Closed:

- Release 6.0 is signed off from clean checkouts beside the lock: the base
  by `make signoff` and `signoff run --release` (run 72, commit 67434c0),
  the derivative by `make signoff-compact` and `--release` (run 73, commit
  83811b1, which sets the clock trim's reference per product). Both `--release` runs: `SIGNOFF PASS`, 31 passed, `record` 17 of 17.
- Cell power 5.4% (base) and 5.9% (compact) below 5.0 with the same
  workload run, from 33 clock gates in the RTL and a threshold recovery
  stage after routing; hot leakage down 39% and 35%, SLVT share halved.
- Clock means, shift skew bounds, reset input delays and abstracts held to
  5.0's on both products, by own checks with failing self-tests; the core
  flop mean now has a bound (review row Y5).
- Releases 1.0 to 5.0 rebuild from their commits; those before 4.0 fail
  sign-off's `lock` against the limits of 4.0, by design.

Open:

- Glitch power is above 5.0's on both products, by 0.062 mW (base) and
  0.295 mW (compact); with glitches counted the cells still draw 0.60 and
  0.54 mW less than in 5.0 (review row G3, runs/ record 024).
- The base's setup slack at SS fell from +20.7 to +6.0 ps, on a port path of
  the configuration engine that the gated RTL's placement lengthened.
- The compact derivative does not meet requirement 7's outline figures, by
  design (review row W1).

The full lists are in the [runs record](runs/024-power-recovery-800ps.rst)
and the [release history](doc/releases.rst). The figures of this page are
from release 6.0, commit 83811b1, runs 70 to 73.

## Documents

- [Release history](doc/releases.rst): releases 1.0 to 6.0, their commits,
  sign-off, figures and views, and the RTL freeze
- [Plan](doc/plan.rst)
- [Integration notes](doc/integration.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst)
