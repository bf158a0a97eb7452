Release 6.0: power recovery at 800 ps
=====================================

Runs 60 to 66 took 5% off the cell power of both products of release 5.0
(goals 12.57 mW base, 12.63 mW compact, and the workload run no longer
than 27,694.8 ns). The goals and the baseline (runs 60 and 61, plan,
section Release 6.0) were committed before run 62. Cell power is
``power_mw - macro_power_mw`` of sign-off's power check on the workload at
TT. Flow slacks are OpenROAD's timer on the flow's extraction at SS (setup)
and FF (hold); sign-off's are marked.

Router's recovery (run 62)
--------------------------

Run 62 put the router's own recovery (``repair_timing -recover_power 100``)
after the last setup repair at global route, at a setup margin of 10 ps
and, in a trial, of 0 ps. It changed no cell in either case: every row of
its table reads 0 removed, 0 resized, 0 inserted. The router's setup repair
already sizes every cell for slack and area together, and the recovery
found nothing to give back. The same run moved the ``scan_en`` minimum
delay into the layout constraints of both products (review row Y2); hold
repair placed one more buffer at the clock tree stage of the base, and
the cell power did not move in the flow's estimate.

Threshold recovery on the extracted layout (run 63)
---------------------------------------------------

A stage of our own (``flow/power_recovery.tcl``) takes logic cells off
the clock trees, one at a time from the most slack down, to RVT or else
LVT of the same footprint on the extracted layout. A swap stands only if
every path through the cell keeps 13 ps of setup slack at SS (a margin of
10 ps and a guard of 3 ps for the swaps beside it) and a register's inputs
keep their hold. Cells from the reset ports to their synchronizers, the
spares and the clock gates are left. The wires do not change.

============================  ===============  ===============
Run 63                        Base             Compact
============================  ===============  ===============
Candidates                    9,851            9,243
SLVT to RVT / to LVT          2,680 / 980      1,674 / 964
LVT to RVT                    2,858            2,823
Setup before, after (flow)    +20.1, +12.4 ps  +14.6, +12.8 ps
Cell power, 5.0               13.231 mW        13.297 mW
Cell power, run 63            12.957 mW        12.896 mW
============================  ===============  ===============

Swapping every such cell to RVT with no regard to timing would have given
12.562 mW on the base in an estimate of our own from sign-off's activity
(13.207 mW on 5.0's layout against sign-off's 13.231 mW), so the slack
allowed about 40% of what threshold voltage can give.

Clock gates (run 64)
--------------------

33 clock gates in the RTL take 376 registers on the ungated ``core_clk``
that hold their value (plan, section Release 6.0). Each is enabled by the
group's own load condition. Groups with a synchronous reset are also
enabled by ``gate_reset``, a register of ``~core_reset_n``, since no gate
enable may come straight from the reset synchronizer (review row G4).
Those groups take their reset value at the second edge of a reset, which
lasts at least four cycles. Synthesis gave 26,325 cells against 26,495
(125 clock gates against 92), and both equivalence proofs passed.

============================  ===============  ===============
Run 64                        Base             Compact
============================  ===============  ===============
Setup before recovery (flow)  +6.1 ps          +22.2 ps
Swaps kept                    6,981            6,327
Cell power                    12.499 mW        12.489 mW
Setup at SS (sign-off)        -5.9 ps          met
============================  ===============  ===============

The base missed setup at SS by 5.9 ps on 31 endpoints of the replica
(``taps[19]`` to ``quad_held``), which the flow had at +6.0 ps. The clock
trim ran after the recovery and took the core tree's last two levels to
SLVT and RVT (50 buffers to RVT), which moved the arrivals that the
recovery had timed against. The trim now runs first, and recovery times
the final tree.

Trim order and the tree as built (run 65)
-----------------------------------------

With the trim first, the base's core tree still went to SLVT and RVT at its
last levels and took the flow's setup slack from +6.1 to +2.3 ps before
recovery. Built, the tree was 3.4 ps from 5.0's core mean at SS, inside the
5 ps bound. The trim now keeps a tree built within 3.5 ps of its reference
at every corner; the base's core tree stays as built (214.3 / 161.4 /
131.6 ps), the derivative's (4.1 ps off at SS) and both lane trees are
trimmed as before.

The derivative's sign-off of run 65 found three pins over the 320 ps slew
limit at SS, on a net that a recovered ``INVx1`` drives
(``u_crossbar._2478_/A2``, 334.8 ps). The recovery now keeps every net that
a swapped cell drives under 288 ps (90% of the limit) and, should a net
beside it still go over a slew or capacitance limit, sets its driver back;
any limit missed after that stops the flow.

Whole sign-off of the base (run 66)
-----------------------------------

Run 66 signed off the base with every check but ``record``, which failed
on the pushed figure (``cell_power_mw: 12.479, recorded as 13.231``), since
runs/signoff.csv held 5.0's. Setup was +6.1 ps at SS and hold +8.8 ps at
FF; the goals passed (12.479 mW, 27,694.8 ns, 2,062 cycles a trial). Its
own checks then ran on the layout of run 67 (the recovery had changed),
and ``check-reset-inputs`` failed: ``core_rst_n`` took 181.1 ps inside at
SS against 5.0's 168.0 ps (review row G5). Glitch power came out above
5.0's on both products (+1.921 mW base against +1.884, +2.023 mW compact
against +1.685).

Glitch power (runs 66 and 67)
-----------------------------

The derivative's layout before recovery (run 66's clock trim database,
with the clock gates) gave +1.890 mW of glitch power, so the new layout
added 0.205 mW over 5.0's (the replica 0.949 to 1.128 mW) and the recovery
0.133 mW more. Per unit on the derivative, from our own estimate with
sign-off's activity, the recovery saved 0.184 mW in the replica, 0.016 mW
in the locator and 0.013 mW in the syndrome unit, against 0.046, 0.044 and
0.040 mW of added glitch power. Run 67 left the syndrome unit and the
locator as built:

==================  =========  =========  =========  ==================
Glitch power (mW)   5.0        Run 66     Run 67     Run 67, replica /
                                                     syndrome / locator
==================  =========  =========  =========  ==================
Base                +1.884     +1.921     +1.929     1.016 / 0.596 /
                                                     0.256
Compact             +1.685     +2.023     +1.981     1.174 / 0.520 /
                                                     0.245
==================  =========  =========  =========  ==================

The two 5.0 layouts of one netlist differ by 0.17 mW in the replica's
glitch power alone (1.118 and 0.949 mW), so the figure follows the
placement as much as the recovery.

Port paths and reset inputs (runs 68 and 69)
--------------------------------------------

In run 67 the recovery had taken the setting port path's cells to RVT, and
``set_valid`` had +39.6 ps in the derivative (flow, SS) against +90.7 ps in
5.0. Run 68 leaves every cell between a port and the first or last
register, 2,848 cells in the base and 2,865 in the derivative, so the port
timing of the views stays that of the layout before recovery.

The derivative's reset inputs took 171.5 ps (``core_rst_n``) and 175.3 ps
(``lane_rst_n``) inside at SS against 139.1 and 164.6 ps in 5.0. The extra
time was hold buffers that the repair at the clock tree stage had put on
the inputs against estimated clocks: on the final layout the base's
``core_rst_n`` still had 39.1 ps of hold slack at FF with three buffers of
16.5 ps. Run 69's ECO stage reads the constraints after the extraction, so
the inputs are timed from the routed clocks' mean as in sign-off, and
removes hold buffers next to each synchronizer while the input keeps the
hold margin and 5 ps more: one on the base's ``core_rst_n``, one on each
input of the derivative.

The derivative then held its reset inputs at 138.0 ps (SS) but took
90.3 and 67.6 ps at TT and FF against 88.7 and 66.4 ps (run 69): the last
hold buffer of ``core_rst_n`` could not go. Run 70 gives such a buffer the
lowest threshold of its footprint at which hold keeps the margin and 5 ps
(SLVT on the derivative's ``core_rst_n``, LVT on its ``lane_rst_n``, SLVT on
the base's ``lane_rst_n``), with no change of wires. Every reset input is
now at or below 5.0's:

==============  ======================  ======================
Inside (ps)     Base SS / TT / FF       Compact SS / TT / FF
==============  ======================  ======================
``core_rst_n``  128.3 / 83.3 / 62.0     118.0 / 78.8 / 61.1
5.0             168.0 / 106.3 / 80.3    139.1 / 88.7 / 66.4
``lane_rst_n``  134.7 / 89.6 / 70.5     136.2 / 90.1 / 66.2
5.0             159.9 / 101.4 / 77.3    164.6 / 106.2 / 78.2
==============  ======================  ======================

Results (runs 70 and 71)
------------------------

Run 71 recorded both layouts of run 70 in sign-off (``--record`` with
``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``,
``electrical``, ``constrained``, ``exceptions`` and ``goals``), and the
split of its instance power gives (mW):

==================  ==========  ==========  ==========  ==========
Unit or class       Base 5.0    Base 6.0    Compact     Compact
                                            5.0         6.0
==================  ==========  ==========  ==========  ==========
u_replica           5.141       4.897       5.190       5.056
u_syndrome          1.671       1.643       1.628       1.643
u_locator           1.305       1.275       1.307       1.270
u_crossbar          0.912       0.825       0.943       0.875
u_config            0.649       0.444       0.644       0.421
u_search            0.272       0.062       0.269       0.059
u_capture           0.083       0.083       0.083       0.082
Clock trees         1.879       1.872       1.879       1.892
Repair buffers      1.153       1.210       1.189       1.054
Hold buffers        0.100       0.134       0.101       0.098
Spares, resets      0.065       0.065       0.065       0.065
Registers           4.808       4.171       4.831       4.213
Combinational       6.544       6.466       6.588       6.411
Cells, total        13.231      12.510      13.297      12.516
==================  ==========  ==========  ==========  ==========

The configuration engine and search controller fell by 0.205 and 0.210 mW
on the base, almost all clock pin power of gated groups; the holding
registers on an ungated clock went from 0.817 to 0.311 mW. The replica fell
by 0.244 mW, most of it from the recovery. Hot leakage fell to 0.245 and 0.262 mW
(``make leakage-hot`` on run 71's databases). Sign-off's lines of run 71:

.. code-block:: text

    figures: ... cell_area_um2=5038.9 wire_length_um=3.5606e+05 power_mw=71.257 period_ns=0.8 setup_slack_ns=0.00602 ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5016.3 wire_length_um=3.0833e+05 power_mw=71.263 period_ns=0.8 setup_slack_ns=0.012838 ...

The base's worst setup path at SS is ``cfg_out_ready`` to the response
queue's read pointer (+6.0 ps), a port path that recovery leaves; it had
+5.9 ps already in run 64, before any cell of it could be recovered, and
5.0's worst port path had +30.7 ps.

Not checked or open
-------------------

* Glitch power stays above 5.0's (+1.946 and +1.980 mW, run 70); see the
  glitch section above.
* The recovery's margin of 10 ps and guard of 3 ps were set once and not
  varied; the flow's worst setup slack after recovery and sign-off's agreed
  within 0.3 ps on the base in runs 66 and 70.
* Our own power estimate from sign-off's activity (13.207 against
  13.231 mW on 5.0's base) ranked the recovery's first trial only; every
  figure above is sign-off's.
