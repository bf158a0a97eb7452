Release 4.0: paths at 800 ps and their fixes
============================================

Runs 37 to 49 took release 3.0 to ``core_clk`` at 800 ps. Placed slack is
from ``make placed-paths`` (ideal clocks, SS), routed slack from OpenROAD's
timer on the final extraction (``make routed-timing``, ``make port-paths``),
as sign-off times it.

Trial of 3.0's RTL
------------------

Run 37 (commit e2c4e6f) took the RTL and flow of 3.0 with the constraints at
800 ps to the routed layout. Before the placement repair 61 endpoints failed
(worst -246.6 ps at ``u_locator.roots``, whose start point fans out widely
before repair), after it 9 (worst -21.5 ps at ``scan_out[10]``). The classes
and the fix chosen for each are in the plan, section Release 4.0. Routed:

::

    mode func corner ss
    worst slack max 18.46
    worst slack min 30.19

Hold was +19.41 ps at TT and +11.73 ps at FF. Sign-off's power check gave
12.902 mW in the cells (``power_mw`` 71.648, ``macro_power_mw`` 58.747),
with 34,452 placed cells in 4,960.5 um2. The lane trim took one level to
SLVT and left the lane mean 3.7 ps from 3.0's. The folder of this run was
later rebuilt from newer sources by a make call whose dependencies had
changed, so only these figures remain of it.

Port paths
----------

Run 38 (commit 41326e7) put each handshake output's reset gate at its pin as
one kit cell, gave the gates reset branches of their own, kept the setting
registers in a band along their pins, formed the response queue's next
values from registers, and ended each scan chain toward its pin. Run 39
repeated it without the response queue change.

=====================================  ==========  ==========  ==========  ==========
Worst routed port path, slack (ps)     Run 37      Run 38      Run 39      Run 42
=====================================  ==========  ==========  ==========  ==========
``set_valid``                          +102.6                  +177.1      +167.1
Other setting outputs                                          +129.5      +129.1
``set_ready`` to its register          +100.7      +101.8      +66.6       +86.4
``cfg_in_ready``                       +71.4                   +95.1       +76.8
``cfg_out_valid``                                              +96.6       +78.1
``cfg_out_ready`` and ``cfg_in_*``     +18.5       +18.2       +4.3        +22.5
``scan_out``                           +57.9       +58.6       +67.0       +76.2
=====================================  ==========  ==========  ==========  ==========

In run 37 ``set_valid`` passed the reset synchronizer's flop (48.8 ps), an
inverter shared with the syndrome unit's resets (15.2 ps), a repair buffer
(44.3 ps), the AND gate (53.3 ps) and a port buffer (62.3 ps), 225.5 ps from
its flop's clock. From run 38 on it passes the flop, the branch inverter,
repeaters and the gate, which drives the pin. Without the response queue
change (run 39) synthesis took the pop as the carry-in of the pop count's
increment, four AND cells behind ``cfg_out_ready``; with it the port selects
between values formed from registers. ``set_ready``'s register now stands at
its pin, and the hold check from the flop mean at FF gave it two hold
buffers in run 39.

Ending each scan chain toward its pin gained nothing: the east chains' core
flops lie wholly in the east end, and their last flop stayed 138 to 172 um
from the pin. It was taken out after run 40 (commit 8c211b8).

Lane clock mean
---------------

Run 40 built run 38's commit again with the views and failed the lane
bound: before trim the lane flop mean was 208.6 ps at SS and 121.8 ps at FF,
and with the first four levels in SLVT still 10.3 ps late. The trim cannot
pull a tree in at FF, where SLVT gains 2 to 7 ps. Layouts that differed only
in core cells gave quite different lane trees:

=======================================  ============  ============
Lane flop mean before trim (ps)          SS            FF
=======================================  ============  ============
Run 40                                   208.6         121.8
Run 40 without the setting band          172.1         103.2
Run 40 without the chain reversal        185.6         111.7
Run 41 (root at the pin)                 199.3         124.7
Run 41 without the setting band          170.0         102.3
Run 41 without the chain reversal        185.3         111.5
Run 42                                   183.1         110.3
Run 42 without the setting band          183.9         110.5
Run 42 with the chain reversal           183.5         110.6
=======================================  ============  ============

The capture flops of a pair sit behind the same gates in every layout, and
the gates stand within 3.4 um of their flops' centre. The difference lay
above the gates. In run 40 the tree's first level served the capture gates
in the south band and the 16 bank write gates at the SRAM pins in the bank
row, and stood between them at 21 to 27 um. In run 41 it took 12 to 15 ps
longer to reach than the first level of the variant without the setting
band, which stood along the south edge. Run 42 (commit 13ae659) takes the
bank write gates off the lane tree and hangs each beside the capture write
gate of its SRAM's data registers, so the tree builder sees the south band
alone. The three layouts of run 42 then agree within 0.8 ps at SS.

Whole runs of levels moved the lane mean in steps of 7 to 9 ps at SS, so
the best whole-level state of run 42 was 4.0 ps from 3.0's mean at FF. The
trim now takes each of the first four levels to LVT, SLVT or RVT on its own
(commit 702ad4c):

::

    clock trim lane_clk: levels L.SL.SL.L, means 173.4 / 130.3 / 106.8 ps at SS, TT, FF, at most 2.1 ps from the reference
    clock bounds PASS: 9 of 9 figures pass, skew bounds enforced at ff

Run 42 routed with +22.54 ps of setup at SS and +31.03, +19.91 and +12.03 ps
of hold at SS, TT and FF. The core flop mean is 241.4, 179.0 and 143.9 ps
at SS, TT and FF, against 220.5, 165.5 and 134.5 ps in 3.0. It has no bound
in 4.0, and the integration notes give it.

Sign-off of run 42 and the fixes of runs 43 and 44
--------------------------------------------------

Run 42's whole sign-off (``make signoff``) failed three checks besides the
record of runs: ``electrical`` (389 ps of slew at SS on each bank write
gate's wire to its SRAM, and no port buffer on the three handshake
outputs), ``goals`` (37,593 placed cells and 5,215.2 um2 against 35,500 and
5,110) and ``faults`` (two planted faults no longer applied to the changed
RTL; rewritten in commit 06e27e8). The rest passed, with 13.399 mW in the
cells. Left at the SRAM pins, the bank write gates clocked the SRAMs 30 ps
late at FF, and hold repair at the SRAM inputs took about 2,000 more
buffers.

Run 43 moved each bank write gate beside its capture write gate with a
BUFx12 of its own driving the wire to the SRAM, and let repair give each
handshake output its port buffer after the gate. It had 34,802 placed
cells and +22.5 ps of setup at SS, but ``cfg_in_ready`` fell to +49.8 ps:
the inverters on the core reset synchronizer's second stage, on a net that
repair leaves alone, stood beside their loads and gave the net 25 fF and
the flop 75 ps. Run 44 (commit 9684f13) puts them beside the flop:

=====================================  ==========  ==========
Routed figure, SS unless named         Run 43      Run 44
=====================================  ==========  ==========
Setup, ``func`` (ps)                   +22.5       +19.87
Hold at SS / TT / FF (ps)              +31.1 /     +23.45 /
                                       +20.2 /     +14.92 /
                                       +12.0       +8.20
``set_valid`` (ps)                     +116.0      +110.2
``cfg_in_ready`` (ps)                  +49.8       +93.6
``cfg_out_valid`` (ps)                 +49.9       +91.1
``set_ready`` (ps)                                 +71.5
``cfg_inputs`` (ps)                    +28.7       +25.7
``scan_out`` (ps)                      +61.9       +76.2
Lane flop mean SS / TT / FF (ps)       174.6 /     174.9 /
                                       129.9 /     130.2 /
                                       105.1       105.2
Core flop mean SS / TT / FF (ps)       249.3 /     225.4 /
                                       182.0       167.4 /
                                       144.7       134.6
=====================================  ==========  ==========

In run 44 ``set_valid`` passes its flop (78.8 ps), an inverter (50.6 ps),
the AND cell at the pin (41.4 ps) and the port buffer (48.8 ps): 209.8 ps
from the constraints' reference clock to the pin against 217.4 ps in run 37
and about 351 ps in release 1.0's models, with 320 ps allowed. The worst
setup endpoints below 40 ps in run 44 (``make routed-paths``) are 59 in the
replica's arithmetic (worst +19.9 ps, a four-product sum), 2 port paths
(+25.7 ps, ``cfg_out_ready`` to the response read pointer) and 6 in the
locator (+29.0 ps, ``u_locator.delta``). Run 44's trim took the lane levels
to L.L.R.L, 0.5 ps from 3.0's mean at worst.

Whole sign-off of run 44, and the last three layouts
----------------------------------------------------

Run 45 was ``make signoff`` on run 44's layout, the first on a machine
rebuilt from the committed files. Sign-off passed 30 checks and failed
``record`` alone, as expected before the figures of 4.0 are recorded:
13.199 mW in the cells, 34,933 placed cells in 5,002.8 um2, 1.26% of static
drop. The own checks then failed twice: the floorplan check could not start
(no tkinter on the new machine; installed since, as ``.ci/run`` does), and
the spare check found two spare flops sized to SDFHx2 by the placement
repair, each at the end of a long scan wire (review row Q9).

Run 46 measured glitch power (``make glitch-power``) on 3.0's layout, rebuilt
from commit 9acb299 with its base-layer digest c990c2661232c1fc equal, and
on run 44's layout. The figures of 3.0 are in the plan, section Release
4.0. The replay of run 44's layout stopped on 28 unknown pins of the result
SRAM (review row Q10).

=====================================  ==========  ==========  ==========
Routed figure, SS unless named         Run 47      Run 48      Run 49
=====================================  ==========  ==========  ==========
Commit                                 c8d46f6     4f54f7e     0bd8b23
Setup, ``func`` (ps)                   +13.47      +6.75       +20.74
Hold at FF (ps)                        +10.28      +9.95       +9.68
Core flop mean SS / TT / FF (ps)       248.9 /     231.3 /     217.7 /
                                       185.2 /     174.7 /     163.5 /
                                       149.4       142.8       133.2
Lane flop mean SS / TT / FF (ps)       174.7 /     175.0 /     175.8 /
                                       129.5 /     129.7 /     130.2 /
                                       105.1       105.1       105.5
``cfg_inputs`` (ps)                    +21.1       +6.7        +30.7
``cfg_in_ready`` (ps)                  +60.4       +85.7       +88.8
``set_valid`` (ps)                     +147.2      +129.1      +112.7
East end density                       n/a         51.1%       48.3%
=====================================  ==========  ==========  ==========

Run 47 kept the spare flops from sizing in every repair stage; the spare
check passed, but the core tree came out with a trunk buffer below the root
that drove the four branch buffers alone, a level more than run 44 for the
same sinks. Run 48 takes such a buffer out after the tree is built. Its
whole sign-off with ``--record`` passed, and the own floorplan check failed
on the east end at 51.1%: the locator had grown from 698 to 741 um2 at
800 ps, and the east end held 239 hold buffers (115 in 3.0), 34 chains of
them at the setting output registers. Run 49 leaves the search
controller's registers toward the trial SRAM and the host table out of the
east end's region; they took 50 um2 there and ran their wires twice along
the strip. Run 49 is the layout of release 4.0.

Not checked in these runs: the run-to-run spread of the core mean beyond
these six layouts (217.7 to 248.9 ps at SS).
