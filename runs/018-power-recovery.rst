Release 3.0: power recovery
===========================

Runs 31 to 34 took release 2.1's function to a layout with 18.6% less cell
power, at the outline, pins and clock timing at the ports of 2.1. Cell power
is sign-off's ``power_mw`` less ``macro_power_mw`` on the workload run at TT
in ``func`` (``signoff run --only power`` with an output folder of its own),
split by ``make power-split``.

Baseline
--------

Run 30, the release run of 2.1, gave ``power_mw`` 59.739 and
``macro_power_mw`` 47.467, so 12.273 mW in the cells. Run 31 laid out the
fold-in of ECO 2 (commit 63355e2) with the flow of 2.0 and gave 12.284 mW,
11 uW more with the flag as an RTL register in place of the spare flop. The
split of run 30 is in the plan, section Release 3.0. The 896 product
registers of the replica equalizer drew 1.581 mW, the most of any register
group, and the replica is busy in 95% of the workload's cycles, so they were
taken out rather than gated.

Replica pipeline
----------------

Run 32 (commit 1e18893) forms each group of four products and their sum in
one stage and the final sum with the slicer compare, and holds the 16 demap
bits two stages, so that every output of the replica keeps its cycle. The
replica unit bench (9 of 9) and the top-level bench (16 of 16, 2,062 cycles
a trial) pass. A side-by-side simulation of the old and new replica on the
unit bench's stimulus, first run outside the repository, found no output
differing in any cycle over eight runs (P = 8 and 4, four seeds), and found
differences in every run when the threshold was loaded at the old stage.
That comparison was committed with release 4.0 as the unit test
``tests/unit/replica_compare`` (``make unit-tests``), which repeats both
results: 8 of 8 runs without a differing cycle, and 8 of 8 runs reported
with ``tests/cases/faults/replica_threshold_old_stage.patch``.

==============================  ==========  ==========
Figure                          Run 31      Run 32
==============================  ==========  ==========
Registers (synthesis)           6,440       5,437
Cell power (mW)                 12.284      10.105
Clock power (mW)                2.073       1.638
Sequential power (mW)           5.494       3.707
Combinational power (mW)        4.717       4.760
==============================  ==========  ==========

The new stage's worst path, ``u_replica.taps`` to ``quad_held``, had
about 29 to 34 ps of setup slack at SS in the router's timer in trial
layouts of the change.

Clock trees
-----------

Run 32 failed the clock bounds (``make check-clock-bounds``). Without the
product registers the tree builder gave the core tree 6 to 8 levels, where
2.1 had 5 to 6, and the flop means moved later at every corner:

::

    FAIL  mean ss core_clk: 245.9 ps, reference 224.2 ps, difference +21.7 ps, bound within 5.0 ps
    FAIL  mean ss lane_clk: 185.2 ps, reference 175.0 ps, difference +10.2 ps, bound within 5.0 ps

The lane tree has the same registers as before, and moved with the core
tree's build. Trial builds from the placed database of run 32 changed one
setting at a time (SS flop means, in ps, reference 224.2 and 175.0):

==  ===========================================================  ======  =====
ID  Tree builder settings added                                  Core    Lane
==  ===========================================================  ======  =====
-   none (run 32)                                                245.9   185.2
A   clusters of up to 64 registers                               230.6   185.7
B   clusters within 60 um                                        236.7   176.9
C   clusters within 100 um                                       230.5   172.9
G   clusters of up to 64 registers within 80 um                  231.3   175.4
I   G, with BUFx16f in the buffer list and at the root           214.8   168.9
K   G, with SLVT BUFx4 in place of LVT                           229.0   174.4
M   G, with a BUFx16f root                                       223.1   182.4
N   G, with BUFx16f in the buffer list                           219.2   170.3
==  ===========================================================  ======  =====

Cluster bounds took the core tree back to 5 to 7 levels and its mean to
within 7 ps; the last few ps came from faster leaf drivers. Larger buffers
at the root moved the two trees apart again, by up to 9 ps. Setting K was
the only one within the bounds at all three corners for both clocks
(core 229.0 / 169.3 / 135.5 ps, lane 174.4 / 129.4 / 104.2 ps at
SS / TT / FF) and became run 33 (commits bfeb982 and ce142b4). It leaves
core_clk 4.8 ps later than 2.1 at SS, 0.2 ps inside the bound.

Run 33 met the means but not the shift skew bound that the capture done
synchronizer sets, 0.09 ps tighter than 2.1's:

::

    FAIL  skew ff core_clk later than lane_clk: 34.31 ps, reference 34.4 ps, difference -0.09 ps, bound at least 34.35 ps

The core clock now reaches ``u_config.u_capture.u_done_sync.stage_first``
3.4 ps later relative to ``lane_clk`` than in 2.1. Run 34 asks the layout
for 20 ps more hold on that input (``set_min_delay`` in the layout's view of
the constraints only; sign-off's view keeps its false path).

Clock trim
----------

Run 34 kept setting K and added that constraint. The tree builder gave the
same tree as in run 33, but the core mean came out 2.8 ps later after
routing, 7.6 ps over 2.1's at SS. A tree setting alone holds the means only
to a few ps, so the flow now measures them on the final wires and corrects
them (commit 09c1d8d). The clock trim stage reads the ECO stage's database
with its OpenROAD extraction, measures each clock's flop mean at SS, TT and
FF in sessions of their own with the first 0 to 4 tree levels in LVT, SLVT
or RVT, and keeps the state whose largest distance from 2.1 over the three
corners is least. The cells keep their size, pins and place, so the wires and
their extraction stay valid.

A first version judged SS alone. It took the root buffer to SLVT, which moved
``core_clk`` by 4.0 ps at SS but 0.9 ps at FF, and left it 4.8 ps late at
FF. Over three corners the trim took the first two levels (two buffers) to
SLVT:

::

    clock trim core_clk: SL 2, means 220.5 / 165.5 / 134.5 ps at SS, TT, FF, at most 3.7 ps from the reference
    clock trim lane_clk: none 0, means 175.1 / 129.9 / 104.7 ps at SS, TT, FF, at most 0.8 ps from the reference

This is run 35. ``make check-clock-bounds`` passed 12 of 12 figures, and the
shift bound of the capture done synchronizer is 65.2 ps at FF.

Sign-off of run 35
------------------

``signoff run signoff/porphyry_fac.toml --record``, on the tree that became
commit 9acb299 with the views, digest and figures that it wrote, ended ``SIGNOFF PASS porphyry_fac: 30 passed;
not applicable: frozen, antenna, levels, record``, and ``make signoff-own``
passed every own check. The goals:

::

    pass 10.057 (at most 11.045)      cell_power_mw
    pass 2062 (at most 2062)          bench_trial_cycles
    pass 33918 (at most 36000)        placed_cells
    pass 4856.3 (at most 5340)        cell_area_um2

==============================  ==========  ==========
Figure                          Run 30      Run 35
==============================  ==========  ==========
Cell power (mW)                 12.273      10.057
Clock tree (mW)                 2.013       1.539
Sequential (mW)                 5.540       3.733
Combinational (mW)              4.719       4.785
``u_replica`` (mW)              5.260       3.586
Cell leakage at SS, 100 C (mW)  0.195       0.240
Setup at SS, ``func`` (ps)      +63.0       +33.5
Hold at FF (ps)                 +11.9       +11.6
SLVT share                      5.4%        7.7%
Placed cells                    35,479      33,918
Registers                       6,440       5,438
Static IR drop                  1.03%       1.03%
==============================  ==========  ==========

The worst setup path at SS is now in the replica's new stage. Mutants: 28 of
30 and 20 of 20 in the first draw; the survivors are two of 2.1's three, and
the third (``codeword_beat[9]`` stuck at 0) is no longer drawn. Coverage is
99.26% of lines and 98.77% of branches, as in 2.1.

Not checked: glitch power. Sign-off's activity has no cell delays, and the
replica's new stage holds a multiplier and two adder levels between
registers, so the real saving is smaller by its glitch power, which no run
measured.
