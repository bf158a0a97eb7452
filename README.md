# Porphyry-FAC

Porphyry-FAC is the FEC-aware adaptation controller of an eight-lane 100G PAM4
SerDes cluster. It captures 16,384 ADC samples of one lane into sixteen
two-clock SRAM banks, replays them through a replica of the lane's 8-tap FFE
and PAM4 slicer for each trial setting, counts the RS(544,514) symbol errors of
six codewords per trial, and sends the setting with the most margin to the
15-error limit back to the lane. It is one flat block, `porphyry_fac`, in
ASAP7, with a 1.25 GHz core clock (1.0 GHz up to release 3.0) and an 830 MHz
lane clock, and from release 5.0 on it comes in two outlines, the base and
the compact derivative `porphyry_fac_compact`.

The current release is 5.0, commit 0d07443, with two products of the
function and netlist of release 4.0 (`core_clk` 800 ps):

- `porphyry_fac`, the base, in the 358.128 x 61.56 um outline of 4.0. Its
  layout is 4.0's, rebuilt byte for byte from the scripts that both products
  share (base-layer digest bee8c307efd53150), and it answers requirement 7
  (about 6:1 from 52% utilization).
- `porphyry_fac_compact`, the compact derivative, in a 310.176 x 61.56 um
  outline for a second cluster floorplan with a shorter lane pitch. The core
  is at 60.0% utilization and about 5.3:1, so it does not meet requirement
  7's figures, by design: at this height 52% needs a core at least
  352.944 um wide. Its floorplan is derived again from the data flow: the
  syndrome unit and the locator share the syndrome band and the east end,
  and the search controller leaves the east end (plan, section Release 5.0;
  [runs record](runs/022-compact-derivative.rst), [release
  record](runs/023-release-5.0.rst)).

`make signoff` builds both from one checkout and one synthesis and signs
them off one after the other; `make LAYOUT=compact <target>` works on the
derivative alone, in `build/compact/`.

Releases before 5.0 rebuild from their commits to their layouts, views and
digests. 4.0 rebuilds from 5e20efd; the releases before it fail sign-off's
`lock` against the limits of 4.0, by design, since their constraints are at
1,000 ps: 3.0 rebuilds from 9acb299, 2.1 from 307e4ba, 2.0 from 32801c5, 1.1
from 672cc19 and 1.0 from 1f9d7ac. 2.1, 3.0, 4.0 and both products of 5.0
read ID version 3, and the integration notes tell them apart by their
base-layer digests.

![Routed layout of the compact derivative](doc/routed_release50_compact.png)

Final layout of the compact derivative (run 57, `make picture-routed
LAYOUT=compact`): the sixteen bank SRAMs in 4.0's pairs and pitch, the two
table SRAMs at the ends, the FFE in the hub, and the locator between the
east end and the syndrome band. The base's layout is that of
[release 4.0](doc/routed_release40.png). The pictures of 3.0
([routed](doc/routed_release30.png)), ECO 2 ([cluster](doc/eco2_cluster.png),
[band](doc/eco2_band.png)), the spare field and revision ties of release 2.0
([spares](doc/spares.png), [revision](doc/revision.png)) and the routed and
placed layouts of 2.0 ([routed](doc/routed.png), [placed](doc/placed.png))
are kept.

## Release 5.0

Release 5.0 is commit 0d07443. From a clean checkout of it beside the
lock, `make signoff` rebuilt both products from the RTL to GDS and the views
in 78 minutes, and ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS porphyry_fac_compact: 31 passed; not applicable: frozen, antenna, levels

each followed by every own check passing. Then `signoff run --release` on
each, from the same checkout and build, ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS porphyry_fac_compact: 31 passed; not applicable: frozen, antenna, levels

(run 59, [release record](runs/023-release-5.0.rst)). The base's final DEF
is byte for byte that of 4.0 (run 49) and its digest bee8c307efd53150; the
derivative's is that of run 57. CI, with the derivative's layout leg beside
the base's, passed on a clean clone of 720a195 with an empty HOME in 779 s
(13.0 minutes, against the 20-minute aim and 4.0's 1,078 s) with three make
jobs on 15 cores, and in 1,043 s on a clone of d64e92c while the release
build shared the machine. Later commits change documents
only.

The derivative's figures are from run 57 (signed off with `--record` in
run 58), which run 59 rebuilt byte for byte, beside 4.0's from run 49. The
base's figures are 4.0's, in the section below. SRAM power and timing rest
on the kit's typical-only models and are estimates.

| Target | Limit or goal | Compact (run 57) | 4.0 and the base (run 49) |
|---|---|---|---|
| Outline | die 19,094 to 19,095 um2 (compact), 22,046 to 22,047 um2 (base) | 310.176 x 61.56 um, 19,094.4 um2, core 60.0% and 5.3:1 | 358.128 x 61.56 um, 22,046.4 um2, 52% and 6.2:1 |
| Core clock | 800 ps | 800 ps | 800 ps |
| Cell power, `power_mw - macro_power_mw` | <= 13.50 mW (compact), <= 15.341 mW (base) | 13.297 mW | 13.231 mW |
| Glitch power, not in the goal | reported | +1.685 mW, +11.7% of the cells | +1.884 mW, +13.2% |
| Power on the workload (TT, `func`) | reported | 72.044 mW, SRAMs 58.747 mW | 71.977 mW, 58.747 mW |
| Cell leakage at SS, 100 C | reported | 0.405 mW (SRAMs 2.320 mW) | 0.404 mW |
| Mean cycles a trial | <= 2,062 | 2,062 | 2,062 |
| Flop mean insertion, `lane_clk` | within 5 ps of 3.0's (175.1 / 129.9 / 104.7 ps) | 173.4 / 130.5 / 106.4 ps at SS / TT / FF | 175.8 / 130.2 / 105.5 ps |
| Flop mean insertion, `core_clk` | reported | 204.1 / 149.6 / 119.1 ps | 217.7 / 163.5 / 133.2 ps |
| Shift port skew bounds at FF | no tighter than 2.1's (34.4 and 32.5 ps) | 53.0 and 44.2 ps | 47.5 and 41.4 ps |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +22.6 ps `func`, +4.79 ns `shift` | +20.7 ps, +4.75 ns |
| Hold at SS, TT and FF | >= 0 | +28.7, +19.7, +11.7 ps | +30.2, +19.4, +9.7 ps |
| Port budgets | 320 and 270 ps inside at 800 ps | met (sign-off `sdc`, `slack`, `clocks`); worst port path +30.2 ps | met; +30.7 ps |
| SLVT share | <= 25% of cells | 16.7% of logic cells (own check) | 16.7% |
| Static IR drop | <= 3% a rail | 1.25% (8.8 mV) at 72.0 mW | 1.26% |
| Scan chains | 16, balanced | 16 chains of 342 or 343 flops, shifted through on the final netlist | same |
| Replica read latency | equal, <= 7 | 5 cycles from every bank (own check) | 5 |
| Cells | <= 52,000; goal <= 35,500 placed | 26,477 synthesized, 34,052 placed | 26,477, 34,831 |
| Cell area | goal <= 5,110 um2 | 4,961.1 um2 | 5,001.8 um2 |
| Region density | 50%; hub and east end 55% in the compact | hub 50.9%, east end 53.4%, east cluster 40.8%, west cluster 39.6%, west end 2.7% | east end 48.3%, hub 36.7% |
| Spare field | rules of 2.0; each kind within 45 um | 603 cells, each on its master; largest 27.6 um (combinational), 40.7 um (core flops), 36.1 um (lane flops) | 603 cells; 30.8, 34.3, 40.2 um |
| Revision ties | ID version 3 | ID 50460308; 8 of 8 forced bits change only their bit (final netlist) | same |
| Four-state reset runs | pass | RTL, synthesized and final netlists | same |
| Liberty check | every arc equal or a known cause | passed (both modes, SS, TT, FF) | passed |
| Abstract | compact: 4.0's pins and straps; base: 3.0's below its header | 688 pins and 6 straps as in 4.0 (own check) | 0 of 5,566 lines differ |
| Base layers | digest of each product | 81,382 instances, SHA-256 919e96efe515aba4... | 93,488, bee8c307efd53150... |
| Coverage and mutants | reported | 99.26% of lines, 98.80% of branches; 28 of 30 and 20 of 20 | same |
| Planted faults | each fails the bench | 5 of 5 | 5 of 5 |
| Views | equal to the rebuilt ones | 9 of 9 (sign-off `rebuilt`), cell name `porphyry_fac_compact` | 9 of 9 |

The cluster of 4.0 takes the base's views from `views/` as before; a cluster
of the second floorplan takes the derivative's from `views/compact/` (the
LEF abstract, the Liberty models of both modes at SS, TT and FF, the
resolved SDC of both modes and the base-layer digest), all named
`porphyry_fac_compact`; its GDS, netlist and SPEF are built into
`build/compact/views/`, renamed in the same way. What each product gives
the cluster (pins, clock means, port timing of the models, reset bounds,
power) is in the [integration notes](doc/integration.rst), section Release
5.0.

## Release 4.0

Release 4.0 is commit 5e20efd: the function of release 3.0 at a 1.25 GHz
grade (`core_clk` 800 ps), at the same outline, pins, pin order and
abstract, with the bench of 2.1 locked. No cycle was added: a trial takes
2,062 cycles, 1,649.6 ns against 2,062 ns at 1.0 GHz (plan, section Release
4.0; [release record](runs/021-release-4.0.rst), [paths and
fixes](runs/020-grade-800ps.rst)). Its layout is the base product of 5.0.
From a clean checkout of it, `make signoff`
rebuilt the block from the RTL to GDS and the views in 44 minutes and
ended

    SIGNOFF PASS porphyry_fac: 30 passed; not applicable: lock, frozen, antenna, levels

with every own check passing, among them the clock bounds against 3.0's
lane means and 2.1's shift bounds, the spare field, the region densities,
the abstract against 3.0's and the base-layer digest of 4.0. Then `signoff
run signoff/porphyry_fac.toml --release`, on the same build from a second
checkout where sign-off finds the lock, ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

(run 50, [release record](runs/021-release-4.0.rst)). The first checkout
lay where sign-off found no lock to compare, so `lock` was not applicable
there; the second passed it. CI passed on a clean clone of c776c3b with an
empty HOME in 1,078 s, beside the release build. Later commits change
documents only.

Figures are from run 49, which run 50 rebuilt byte for byte, at 800 ps.
SRAM power and timing rest on the kit's typical-only models and are
estimates.

| Target | Limit or goal | Measured (run 49) | Release 3.0 (run 35) |
|---|---|---|---|
| Core clock | 800 ps | 800 ps | 1,000 ps |
| Cell power, `power_mw - macro_power_mw` | <= 15.341 mW (2.1's energy a cycle) | 13.231 mW, 10.585 pJ a cycle | 10.057 mW, 10.057 pJ |
| Glitch power, not in the goal | reported | +1.884 mW, +13.2% of the cells (delay-annotated replay, TT) | +1.825 mW, +13.6% (same replay at 800 ps) |
| Power on the workload (TT, `func`) | reported | 71.977 mW, SRAMs 58.747 mW with the 1.25 GHz assumption | 57.523 mW, 47.466 mW |
| Cell leakage at SS, 100 C | reported | 0.404 mW (SRAMs 2.320 mW) | 0.240 mW (2.320 mW) |
| Mean cycles a trial | <= 2,100 | 2,062, 1,649.6 ns | 2,062, 2,062 ns |
| Flop mean insertion, `lane_clk` | within 5 ps of 3.0's | 175.8 / 130.2 / 105.5 ps at SS / TT / FF | 175.1 / 129.9 / 104.7 ps |
| Flop mean insertion, `core_clk` | reported | 217.7 / 163.5 / 133.2 ps | 220.5 / 165.5 / 134.5 ps |
| Shift port skew bounds at FF | no tighter than 2.1's (34.4 and 32.5 ps) | 47.5 and 41.4 ps | 65.2 and 71.0 ps |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +20.7 ps `func`, +4.75 ns `shift` | +33.5 ps, +4.80 ns |
| Hold at SS, TT and FF | >= 0 | +30.2, +19.4, +9.7 ps | +28.0, +18.9, +11.6 ps |
| Port budgets | 480, 450, 500 ps (320 and 270 ps inside at 800 ps) | met (sign-off `sdc`, `slack`, `clocks`); worst port path +30.7 ps | met |
| SLVT share | <= 25% of cells | 16.7% of logic cells (own check) | 7.7% |
| Static IR drop | <= 3% a rail | 1.26% (8.8 mV) at 72.0 mW | 1.03% at 57.5 mW |
| Scan chains | 16, balanced | 16 chains of 342 or 343 flops, shifted through on the final netlist (own check) | same |
| Replica read latency | equal, <= 7 | 5 cycles from every bank (own check) | 5 |
| Cells | <= 52,000; goal <= 35,500 placed | 26,477 synthesized, 34,831 placed | 24,551, 33,918 |
| Cell area | goal <= 5,110 um2 | 5,001.8 um2 | 4,856.3 um2 |
| Region density | <= 50% | east end 48.3%, hub 36.7%, east cluster 34.5%, west cluster 31.2%, west end 2.6% | east end 48.9% |
| Outline | die 22,046 to 22,047 um2 | 22,046.4 um2 | 22,046.4 um2 |
| Spare field | about 1.5% of placed cells; each kind within 45 um | 603 cells (1.7%), each on its master; largest 30.8 um (combinational kinds), 34.3 um (core flops), 40.2 um (lane flops) | 603 cells (1.8%); 30.5, 40.9, 41.3 um |
| Revision ties | each tie drives its bit, ID from `VERSION` | ID 50460308; 8 of 8 forced bits change only their bit (final netlist) | same |
| Four-state reset runs | pass | RTL, synthesized and final netlists | same |
| Abstract | equal to 3.0's below its header | 0 of 5,566 lines differ (own check) | equal to 2.1's |
| Base layers | digest of 4.0 | 93,488 instances, SHA-256 bee8c307efd53150... | 91,547, c990c2661232c1fc... |
| Coverage and mutants | reported against 3.0 | 99.26% of lines, 98.80% of branches; 28 of 30 and 20 of 20 | 99.26%, 98.77%; 28 of 30, 20 of 20 |
| Planted faults | each fails the bench | 5 of 5 | 5 of 5 |
| Views | equal to the rebuilt ones | 9 of 9 (sign-off `rebuilt`) | 9 of 9 |

The cluster takes the views of 4.0 from `views/` (the LEF abstract, the
Liberty models of both modes at SS, TT and FF, the resolved SDC of both
modes and the base-layer digest); the GDS, netlist and SPEF are built into
`build/views/`. The views of 3.0 are kept in `views/release_3.0/`, those of
2.1 in `views/release_2.1/`. What changed for the cluster (clock means, SRAM
clock pins, shift bounds, port timing of the models, reset bounds, power)
is in the [integration notes](doc/integration.rst), section Release 4.0.

## Release 3.0

Release 3.0 is commit 9acb299: the function of release 2.1 laid out again
with 18.1% less power in the cells, at the same outline, pins, abstract and
clock timing at the ports (plan, section Release 3.0; [release
record](runs/019-release-3.0.rst), [power record](runs/018-power-recovery.rst)).
ECO 2's changes are folded into the RTL and the bench of 2.1 is locked since
3.0. From a clean checkout of it, `make signoff`
rebuilt the block from the RTL to GDS and the views in 29 minutes and ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

with every own check passing, among them the clock bounds against 2.1 and
the base-layer digest of 3.0. Then `signoff run signoff/porphyry_fac.toml
--release` ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

(run 36, [release record](runs/019-release-3.0.rst)). CI passed on a clean
clone of 9acb299 with an empty HOME in 766 s, beside the release build.
Later commits change documents only.

Figures are from run 35, which run 36 rebuilt byte for byte. SRAM power and
timing rest on the kit's typical-only models and are estimates.

| Target | Limit or goal | Measured (run 35) | Release 2.1 (run 30) |
|---|---|---|---|
| Cell power, `power_mw - macro_power_mw` | <= 11.045 mW (0.9 of 2.1's) | 10.057 mW | 12.273 mW |
| Power on the workload (TT, `func`) | reported | 57.523 mW, SRAMs 47.466 mW with the 37 mW assumption | 59.739 mW, 47.467 mW |
| Cell leakage at SS, 100 C | reported | 0.240 mW (SRAMs 2.320 mW) | 0.195 mW (2.320 mW) |
| Mean cycles a trial | <= 2,062 | 2,062 | 2,062 |
| Flop mean insertion, `core_clk` | within 5 ps of 2.1's | 220.5 / 165.5 / 134.5 ps at SS / TT / FF | 224.2 / 165.1 / 131.8 ps |
| Flop mean insertion, `lane_clk` | within 5 ps of 2.1's | 175.1 / 129.9 / 104.7 ps | 175.0 / 129.4 / 103.9 ps |
| Shift port skew bounds at FF | no tighter than 2.1's | 65.2 and 71.0 ps | 34.4 and 32.5 ps |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +33.5 ps `func`, +4.80 ns `shift` | +63.0 ps, +4.73 ns |
| Hold at SS, TT and FF | >= 0 | +28.0, +18.9, +11.6 ps | +31.0, +21.1, +11.9 ps |
| Port budgets | 480, 450, 500 ps | met (sign-off `sdc`, `slack`, `clocks`) | met |
| SLVT share | <= 25% of cells | 7.7% of logic cells (own check) | 5.4% |
| Static IR drop | <= 3% a rail | 1.03% (7.2 mV) at 57.5 mW | 1.03% at 59.7 mW |
| Scan chains | 16, balanced | 16 chains of 342 or 343 flops, shifted through on the final netlist (own check) | 405 or 406 |
| Replica read latency | equal, <= 7 | 5 cycles from every bank (own check) | 5 |
| Cells | <= 52,000; goal <= 36,000 placed | 24,551 synthesized, 33,918 placed | 26,140, 35,479 |
| Cell area | goal <= 5,340 um2 | 4,856.3 um2 | 5,280.6 um2 |
| Outline | die 22,046 to 22,047 um2 | 22,046.4 um2 | 22,046.4 um2 |
| Spare field | about 1.5% of placed cells; each kind within 45 um | 603 cells (1.8%); largest 30.5 um (combinational kinds), 40.9 um (core flops), 41.3 um (lane flops) | 33.3, 37.8, 41.6 um |
| Revision ties | each tie drives its bit, ID from `VERSION` | ID 50460308; 8 of 8 forced bits change only their bit (final netlist) | same |
| Four-state reset runs | pass | RTL, synthesized and final netlists | same |
| Abstract | equal to 2.1's below its header | 0 of 5,566 lines differ | |
| Base layers | digest of 3.0 | 91,547 instances, SHA-256 c990c2661232c1fc... | 95,251, 8a1dc8d3a37d8e0f... |
| Coverage and mutants | reported against 2.1 | 99.26% of lines, 98.77% of branches; 28 of 30 and 20 of 20 | 99.26%, 98.77%; 27 of 30, 20 of 20 |
| Planted faults | each fails the bench | 5 of 5, ECO 2's rewritten against the RTL | 4 and 1 in the ECO |
| Views | equal to the rebuilt ones | 9 of 9 (sign-off `rebuilt`) | 9 of 9 |

The cluster takes the views of 3.0 from `views/` (the LEF abstract, the
Liberty models of both modes at SS, TT and FF, the resolved SDC of both
modes and the base-layer digest); the GDS, netlist and SPEF are built into
`build/views/`. The views of 2.1 are kept in `views/release_2.1/`.

## Release 2.1

Release 2.1 is commit 307e4ba. ECO 2 is the script stage `eco/eco2.tcl` of
that commit on the routed database of release 2.0, with its RTL, model and
bench changes kept there as patches in `eco/` (plan, section ECO 2;
specification in the interface note, section Registers). From a clean
checkout of it,
`make signoff` rebuilt and signed off release 2.0, checked its base-layer
digest, made the ECO and signed it off, ending with

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS porphyry_fac_eco2: 32 passed; not applicable: antenna, levels

with every own check passing on both layouts, the clock wiring comparison
(475 clock nets with the same pins and wiring) and both equivalence proofs of
the ECO. Then `signoff run signoff/porphyry_fac_eco2.toml --release` ended

    SIGNOFF PASS porphyry_fac_eco2: 32 passed; not applicable: antenna, levels

(run 30, [release record](runs/017-release-2.1.rst), [ECO
record](runs/016-eco2.rst)). CI passed on a clean clone of 307e4ba with an
empty HOME in 987 s, and on 39e8b6a in 816 s. Later commits change documents and add
`make eco-equivalence-release20`, which shows the ECO's proof failing on the
netlist of 2.0 (10 to 16 minutes, left out of CI).

Figures are from run 30. SRAM timing rests on typical-only views and is an
estimate.

| Target | Limit or goal | Measured (run 30) |
|---|---|---|
| STATUS bit 9 `results_current` | as specified | bench run `test=noclean,then=results` (28 named checks) passes; on the RTL of 2.0 it fails at 24 checks, all of bit 9 |
| ID register | version 3 | read in every bench run, the four-state reset runs and the revision tie run (ID 50460308) |
| Cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 (sign-off `frozen`, keeping ports, pins, pin order, outline, base layers, clock tree) |
| Nets routed again | <= 20 | 18 (the 14 of the plan, four neighbours moved by the router) |
| Clock nets | wiring unchanged | 475 of 475 equal in pins and wiring (own comparison) |
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +63.0 ps `func`, +4.73 ns `shift`, as in 2.0; the new endpoint (spare flop D) has +215.9 ps, the other touched paths at least +224.2 ps |
| Hold at SS, TT and FF | >= 0 | +31.0, +21.1, +11.9 ps, as in 2.0 (at most 1.0 ps less at any endpoint) |
| Port budgets | 480, 450, 500 ps | met (sign-off `sdc`, `slack`, `clocks`) |
| SLVT share | <= 25% of cells | 5.4% of logic cells (own check) |
| Static IR drop | <= 3% a rail | 1.03% (7.2 mV) at 59.7 mW |
| Scan chains | 16, balanced | 16 chains of 405 or 406 flops, shifted through on the ECO netlist (own check) |
| Replica read latency | equal, <= 7 | 5 cycles from every bank (own check) |
| Mean cycles a trial | <= 2,100 | 2,062 (patched bench workload) |
| Cells | <= 52,000; goal <= 36,000 placed | 26,140 in the resynthesis, 35,479 placed |
| Abstract | equal to 1.1's but its header | 0 of 5,566 lines differ |
| Base layers | equal to 2.0's digest | 95,251 instances, SHA-256 8a1dc8d3a37d8e0f... equal |
| Spare field left | each kind within 45 um | 5 spares used; largest distance 33.3 um (combinational kinds), 37.8 um (core flops), 41.6 um (lane flops) |
| Equivalence | proved | resynthesis against the patched RTL, ECO netlist against the resynthesis (own proofs), sign-off `equiv` and `rtl` |
| Coverage and mutants | as for 2.0 | 99.26% of lines, 98.77% of branches; 27 of 30 and 20 of 20 |
| Views | equal to the rebuilt ones | 9 of 9 in `views/release_2.1/` (sign-off `rebuilt`) |

The views of 2.1 are kept in `views/release_2.1/`: the LEF abstract and the
resolved SDC equal those of 2.0 below their header lines, and the Liberty
models differ by at most 0.05 ps in table entries. The GDS, netlist and SPEF
were built into `build/eco2/views/` by commit 307e4ba.

## Release 2.0

Release 2.0 is commit 32801c5. From a clean checkout of it,
`make signoff` rebuilt the block from the RTL to GDS and the views, and
sign-off ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

with every own check passing: floorplan and scan targets, SLVT share, routed
read latency, abstract (and against release 1.1's), Liberty models against
the block's own timing, scan shift and four-state runs on the final netlist,
the revision ties, the spare field and the base-layer digest. Then
`signoff run signoff/porphyry_fac.toml --release` ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

(run 27, [release record](runs/015-release-2.0.rst), [spare field
record](runs/014-spare-field.rst)). The plan's section Release 2.0 gives the
spare budget, mix, goal and the method of a metal-only ECO, and the
integration notes say what changed for the cluster. CI passed on a clean
clone of the release commit with an empty HOME in 10.7 minutes. Later commits
change documents only.

| Target | Limit or goal | Measured (run 27) | Release 1.1 |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +63.0 ps `func`, +4.73 ns `shift` | +45.5 ps, +4.80 ns |
| Hold at SS, TT and FF | >= 0 | +31.0 ps at SS, +21.1 at TT, +11.9 at FF | +31.3, +19.5, +11.4 |
| Port budgets | 480, 450, 500 ps | met (sign-off `sdc`, `slack`, `clocks`) | met |
| SLVT share | <= 25% of cells | 5.4% of logic cells (own check) | 4.3% |
| Static IR drop | <= 3% a rail | 1.03% (7.2 mV) at 59.7 mW | 1.15% at 59.5 mW |
| Scan chains | 16, balanced | 16 chains of 405 or 406 flops, 43 spare flops among them (own check and shift simulation) | 402 or 403 |
| Replica read latency | equal, <= 7 | 5 cycles from every bank, least margin 23.0 ps of hold at FF (own check) | 5, 17.3 ps |
| Mean cycles a trial | <= 2,100 | 2,062 (bench workload) | 2,062 |
| Cells | <= 52,000 | 25,887 synthesized, 35,479 placed | 25,885, 35,381 |
| Cell area | goal <= 5,340 um2 | 5,280.6 um2 | 5,244.6 |
| Outline and abstract | die 22,046 to 22,047 um2, LEF of 1.1 | 22,046.4 um2; LEF equal to 1.1's but its header line | |
| Spare field | 1.5% of placed cells; each kind within 45 um of every logic cell of its domain | 568 spares and 35 ties in 35 clusters (1.6%), 80.5 um2; largest distance 30.3 um (combinational kinds), 37.8 um (core flops), 41.6 um (lane flops) | none |
| Region density | <= 50% | east end 48.8% (spares 6.7 um2), hub 42.3%, east cluster 34.6%, west cluster 31.3%, west end 2.6% | east end 49.3% |
| Revision ties | each tie drives its bit | ID changes in exactly the forced bit, 8 of 8 (gate-level, final netlist) | |
| Base layers | equal to the committed digest | 95,251 instances, SHA-256 8a1dc8d3a37d8e0f... equal | |
| Views | equal to the rebuilt ones | 9 of 9 (sign-off `rebuilt`) | 9 of 9 |

SRAM timing rests on typical-only views and is an estimate. The worst paths
of 2.0 against 1.1, each one that moved by more than 10 ps with its cause, are
in the release record.

The cluster takes these views of 2.0. Those in `views/` are kept in the
repository and compared by sign-off with the ones that `make views` builds;
the others are built into `build/views/` and never committed.
`views/porphyry_fac.base_layers` is the digest of the base layers, written by
`make base-layers` and checked by `make check-base-layers`.

| View | Size (bytes) | Where |
|---|---|---|
| `porphyry_fac.lef`, abstract in port order, M8 open between the straps | 105,368 | `views/` |
| `porphyry_fac_func_{ss,tt,ff}.lib`, functional timing models | 1,702,294 to 1,714,333 | `views/` |
| `porphyry_fac_shift_{ss,tt,ff}.lib`, scan shift timing models | 1,711,436 to 1,723,140 | `views/` |
| `porphyry_fac_func.sdc`, `porphyry_fac_shift.sdc`, resolved constraints | 330,829 and 329,345 | `views/` |
| `porphyry_fac.base_layers`, digest of the base layers | 757 | `views/` |
| `porphyry_fac.gds` | 54,308,376 | built |
| `porphyry_fac.v`, final netlist | 8,293,188 | built |
| `porphyry_fac_{ss,tt,ff}.spef`, one extraction for every corner | 60,830,323 each | built |

## Release 1.1

Release 1.1 is commit 672cc19, and `make signoff` on a clean checkout of it
rebuilds it. ECO 1 is a change of four cells on the routed database of
release 1.0, made by the script stage `eco/eco1.tcl`, with its RTL and bench
changes kept as patches in `eco/` (plan, section ECO 1). From a clean
checkout of it, `make signoff` rebuilt and signed off release 1.0 and then the
ECO, ending with

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS porphyry_fac_eco1: 32 passed; not applicable: antenna, levels

with every own check passing on both layouts and both equivalence proofs of
the ECO netlist. Then `signoff run signoff/porphyry_fac_eco1.toml --release`
ended

    SIGNOFF PASS porphyry_fac_eco1: 32 passed; not applicable: antenna, levels

(run 18, [release record](runs/013-release-1.1.rst), [ECO record](runs/012-eco1.rst)). The new cells and the nets routed
again are in [the valid register picture](doc/eco1_valid.png) and [the ID
bits picture](doc/eco1_id.png). The abstract of 1.1 is kept in
`views/release_1.1/`; its other views are in `views/eco1/` of commit 672cc19.
Release 2.0 carries ECO 1 in the RTL, and the patches, stage and
configuration of the ECO stay in that commit.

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
| Views | equal to the rebuilt ones | 9 of 9 in `views/eco1/` of 672cc19 (sign-off `rebuilt`) |

## Release 1.0

Release 1.0 is commit 1f9d7ac, and `make signoff` on a clean checkout of it
rebuilds it. From a clean checkout, `make signoff` rebuilt the block from the
RTL to GDS and the views, and sign-off ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

with every own check passing. Then `signoff run signoff/porphyry_fac.toml
--release` ended

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

(run 15, [release record](runs/011-release.rst)). The pending list is empty.

The cluster took these views of 1.0, kept in `views/` of commit 1f9d7ac.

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

The RTL was frozen at commit da06678, and the outline was fixed from it at
commit 897f9ea (core 353.808 x 57.24 um at 52% utilization, die 358.128 x
61.56 um). Release 2.0 changed the RTL twice, each for a reason on record:
ECO 1 (no setting after a search without a clean trial, ID version 2; review
rows E1 to E6) and the revision wrapper of the ID version bits (review rows S2
and L3). Release 3.0 folds in ECO 2 (STATUS bit 9, ID version 3) and
changes the replica equalizer's pipeline for power: the 896 product
registers drew 1.581 mW, the largest group in sign-off's power table of
2.1, and go with the 136 output-sum registers, while two stages of 16 demap
bits keep every output of the unit in the same cycle (plan, section Release
3.0). Release 4.0 changes the RTL at the ports only, for the paths of
the 800 ps grade (review row V1): each handshake output leaves through one
kit AND cell (`rtl/port_gate.sv`), and the response queue forms its next
values from registers so that `cfg_out_ready` only selects (review row Q1).
Later RTL changes need a reason from a report, a review or a failing
test.

## State

Closed:

- Specification ([interface](doc/interface.rst), [units](doc/units.rst),
  [plan](doc/plan.rst)), [design review](doc/design_review.rst) with rows R1
  to R9, C1 to C5, F1 to F4, E1 to E6, S1 to S4, L1 to L6, T1 to T5, M1 to
  M6, U1 to U5, P1 to P5, V1 to V4, Q1 to Q11, W1 to W5 and Y1 to Y6, and
  [integration notes](doc/integration.rst) for both products of 5.0.
- Reference model and generated test cases ([reference model](doc/model.rst)).
- Full-size RTL at P = 8 with ECO 1, ECO 2, the revision wrapper and the
  port gates of 4.0, unit benches, and the locked top-level testbench of
  2.1: 12 runs, coverage 99.26% of lines and 98.80% of branches, mutants
  28 of 30 and 20 of 20 (first draw), five planted faults caught. All runs
  also pass in the four-state simulator.
- The side-by-side comparison of 2.1's and 3.0's replica, committed as
  `tests/unit/replica_compare` (16 of 16 runs in `make unit-tests`, 8 of
  them with the threshold loaded a stage early, which it reports).
- CI runs both products' layout legs from one synthesis in 779 s (review
  row W2).
- Two products from one checkout and one synthesis (`LAYOUT=base` and
  `LAYOUT=compact`), each with its own build folder, sign-off configuration,
  locked limits, goals, views and own checks. The base rebuilds byte for
  byte to 4.0's layout from the shared scripts; the derivative's views are
  renamed `porphyry_fac_compact` and its abstract is checked against 4.0's
  pins and straps.
- Flow from synthesis to GDS and the hand-off views at 800 ps, with the
  port gates at their pins and their reset branches, the bank write gates
  off the lane tree, the core trunk without single-load buffers, the spare
  stage, the clock trim stage on the lane tree, and the whole sign-off with
  the own checks from a clean checkout of the release commit.
- Path reports by kind and unit at placement and after routing (`make
  placed-paths`, `make routed-paths`), port paths (`make port-paths`), and
  the reset inputs' own delays for the bounds above (`make reset-inputs`).
- Power: the split of sign-off's power (`make power-split`), the leakage at
  SS, 100 C (`make leakage-hot`), the goal of 4.0 met on the routed,
  extracted layout, and the glitch power of the layouts of 3.0 and 4.0 from
  a delay-annotated replay (`make glitch-power`, with a self-test that
  shows it failing).
- Clock timing at the ports: 3.0's lane flop means and 2.1's shift bounds
  checked on every final layout of both products (`make check-clock-bounds`,
  with a self-test that fails on a lane mean moved 6 ps). The clock
  insertion report counts one set of port registers at every corner
  (review row Y3).
- The glitch replay loads every SRAM with the RTL's state at its window, so
  a layout whose scan preamble leaves SRAM read data unknown gets a figure
  (review rows Q10 and Y4).
- Spare field (568 spares, 35 ties, 35 clusters), revision ties, base-layer
  digest and the abstract check against release 3.0, each with its own check
  and a self-test that shows it failing.
- Our routed timing reports equal sign-off's slack at every endpoint
  ([routed timing against sign-off](runs/009-routed-timing-correlation.rst)).
- Scan shift writes the SRAMs. This is kept, for the reasons in the plan, and
  the integration notes say what the cluster does after scan test.
- Releases 1.0, 1.1, 2.0, 2.1, 3.0, 4.0 and 5.0, each rebuilt by `make
  signoff` from its commit.

Open:

- The compact derivative does not meet requirement 7's outline figures
  (about 6:1 from 52%), by design: it answers the second cluster
  floorplan, and the base answers requirement 7 (review row W1).
- The core flop mean has no bound and moves with the layout: 217.7 to
  248.9 ps at SS over six 4.0 layouts (runs 42 to 49), and 204.1 ps in the
  compact derivative, 13.6 ps earlier than the base's. The port budgets
  count from each layout's own mean and the models carry it, so a cluster
  takes the figure of the product's views (review row Y5).
- Glitch power is estimated beside sign-off, not in it: +13.2% of the cells
  on the base at TT and +11.7% on the derivative. The replay's SRAM fix was
  shown on run 44's layout rebuilt from its commit at four threads, not
  compared with the original run 44, whose kept build folder turned out to
  hold run 49's layout.
- In the derivative the hold repairs give `scan_en`'s paths to `lane_clk`
  registers a 36 ps minimum delay, a repair target of the flow only, which
  holds the shift port skew at FF at 44.2 ps (review row Y2). The base
  does not need it.
- The derivative's `set_valid` has 22 ps less slack than the base's
  (+90.7 against +112.7 ps of its 320 ps budget); the cause was not looked
  into.
- Run 55, the first sign-off of the derivative, overlapped a flow rebuild,
  so its later checks may have read the next run's files; it served only
  to find the shift skew miss. Runs 58 and 59 ran alone.
- The energy a core cycle rose 5.2% over 3.0's (10.585 against 10.057 pJ),
  almost all in the replica's combinational cells, and cell leakage at SS,
  100 C from 0.240 to 0.404 mW with the SLVT share (16.7% against 7.7%).
  No power recovery was made at 800 ps.
- Registers on an ungated clock that load while holding their value still
  draw about 0.7 mW in some 190 small groups, and the repair buffers about
  1.2 mW; neither was changed (review row P5).
- Two mutant survivors of the first draw cannot be caught at the ports (see
  the [mutant survivors](runs/004-mutant-survivors.rst) record).
- The Liberty models are written by the router's timer, which reads up to
  35.5 ps less slack than sign-off's at single endpoints (at most 0.82 ps
  more), so they are pessimistic there. Their minimum pulse width arcs were not
  compared with the block's own figures.
- The Liberty check takes two known causes that rest on the timer's model
  writer: the `cfg_out_ready` hold arc of a gate with two inputs of one
  product term on one net (0.06 to 0.11 ps), and a least period of
  `core_clk` above the block's own but below its figure without
  reconvergence pessimism removal (1.82 ps at TT, review row Q11).
- Review row S2's fault does not show with our synthesis: a netlist
  synthesized without the kept nets still passes the revision run. The run's
  failing case is a netlist copy with the constants at the readers.
- The east end's density follows the locator's size and the hold buffers
  that each run places: 48.3% in release 4.0, 51.1% in run 48 before the
  search registers that serve the west left its region, and 53.4% of a 55%
  bound in the derivative, where the hub is at 50.9%.
- The bench takes twelve runs, so ECO 2's run follows ECO 1's in one
  simulation (review row M2).
- The core reset's clear of `search_since_arm` cannot be seen at the ports,
  since no search can start after a core reset before an accepted
  `CAPTURE_ARM` clears it; no test fails on that term alone (review row M6).
- The scan shift simulation does not look at the SRAM contents.
- The bench finds the end of a search without a clean trial only by new values
  on `set_data` or `set_lane`. A sequence in which such a search ends with the
  word and lane that the outputs already held stops the bench with an error,
  so it is not tested.
- Left open at releases 1.1 and 2.1, in their commits: the ECO stage of 1.1
  had no hold or slew repair, the resolved SDC of 1.1 named another
  reference register for the port budgets, an equivalence proof of the 1.0
  netlist against ECO 1's resynthesis had no verdict after 900 s, the own
  proof of ECO 2's netlist needed a name hint for the used spare flop
  (review row M1), the routing fallback for a moved clock net was not built,
  and ECO 2's detailed route moved four neighbour nets (review row M4).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, the unit benches, the self-tests of the own
checks, the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, every bench run in the four-state simulator, the flow through
placement repair, the equivalence proofs, `signoff run --early` on the placed
DEF, the floorplan check, the four-state reset check, the scan shift
simulation of the placed netlist, and the spare check and the revision tie
run on the placed layout, each with its self-test. Beside the base's layout
leg it runs the compact derivative's from the same synthesis (`make
ci-compact`: placement, `signoff run --early`, the floorplan and chain
check and the proof of its stitched netlist). `.ci/run` gives make three
jobs on twelve cores or more, two below.

`make signoff` rebuilds both products from the RTL to GDS and the views,
the base and then the compact derivative, and for each runs `signoff run`
with its configuration (`signoff/porphyry_fac.toml`,
`signoff/porphyry_fac_compact.toml`; every check, both modes, SS, TT and
FF) and the own checks (`make signoff-own`), which end with the spare
check, the abstract against release 3.0 (base) or 4.0's pins and straps
(derivative), the base-layer digest and the clock bounds (3.0's lane means,
2.1's shift bounds) with their self-test. `make signoff-base` and `make
signoff-compact` sign off one product. Every other target takes
`LAYOUT=compact` to work on the derivative in `build/compact/`, from the
base's synthesized netlist. `make views` builds the hand-off views and
`make views-keep` copies the kept ones into `views/` (`views/compact/`);
`make base-layers` writes the digest of a release. Other
targets: `make cases`, `make sim TEST=name`, `make place`, `make picture`,
`make picture-spares`, `make picture-routed`, `make routed-timing`, `make
endpoint-slacks`, `make placed-paths`, `make routed-paths`, `make
port-paths`, `make reset-inputs`, `make liberty-check`, `make
integration-figures`, `make revision-ties`, `make check-spares`, `make
check-clock-bounds`, `make power-split` (`POWER_RUN` names a sign-off run
folder), `make leakage-hot`, and `make glitch-power` (`GLITCH_LAYOUT` names a
folder with `final.v`, `final.def` and `final.spef`; about 5 minutes) with
`make glitch-power-selftest`. Releases 3.0, 2.1, 2.0, 1.1 and 1.0 rebuild
with `make signoff` on a clean checkout of commits 9acb299, 307e4ba,
32801c5, 672cc19 and 1f9d7ac; each of them now fails sign-off's `lock`
against the limits of 4.0, as said above. Release 4.0 rebuilds from
5e20efd.

Build output goes to `build/`, the derivative's to `build/compact/`. The team's tools, their versions and which one
runs each step are listed in [the team tools note](tools/README.rst) in tools/.

Needed tools: `signoff` (the project's sign-off command), Verilator, OpenROAD,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, GNU make
and patch, Python 3 with numpy, pytest and the Tcl binding tkinter (Debian's
python3-tk, which the floorplan check uses and `.ci/run` installs), and the team
tools named in tools/. Without tkinter the floorplan check of `make signoff`
stops with `No module named 'tkinter'`, though sign-off itself passes. Only
`SIGNOFF PASS` from `signoff run` counts as signed off: with
`signoff/porphyry_fac.toml` for the base and releases 4.0, 3.0, 2.0 and 1.0,
with `signoff/porphyry_fac_compact.toml` for the compact derivative, and with
`signoff/porphyry_fac_eco2.toml` of commit 307e4ba for release 2.1 and
`signoff/porphyry_fac_eco1.toml` of commit 672cc19 for release 1.1.
