Release 6.1: the open items of 6.0
==================================

Runs 74 to 79 closed the base's configuration port path and tried glitch
power twice more on both products, in the order of the plan (section
Release 6.1): the setup fix first, then each glitch attempt on the layout
that the step before it left. The RTL is 6.0's. Port group slacks are
OpenROAD's timer on the final extraction at SS (``make port-paths``),
glitch power is ``make glitch-power`` (TT, func, SRAM state loaded, the
4,000-cycle window of 6.0), and cell power and worst slacks are sign-off's
(``signoff run --only slack,electrical,power``).

Reading of the path
-------------------

5.0's worst configuration input path (run 49) and 6.0's (run 72) were read
side by side, cell by cell, with the masters and places from each stage's
database (plan, section Release 6.1). Of the 24.7 ps, the port buffer took
10.5 ps (BUFx3 SLVT in 5.0, BUFx2 RVT in 6.0), the logic 9.4 ps and the
endpoint's setup 4.9 ps. The buffer was SLVT after placement repair and
became RVT in the router's sizing of all cells before detailed routing:

::

    Resized 2478 instances: 809 up, 0 up match, 125 down, 1544 VT
    (global route stage of run 72; router's summary, in our words: most of
    these cells are on paths that met)

Setup fix (runs 74 to 76)
-------------------------

=====  ======================================================  ==============  ==============
Run    Form                                                    Base (ps)       Compact (ps)
=====  ======================================================  ==============  ==============
74     whole cone at SLVT and kept from sizing at placement    +37.6           +17.7
75     cone at SLVT after the router's sizing, none kept       +35.0           +22.2
76     as 75, with the port buffers kept from placement on     +35.0           +32.1
=====  ======================================================  ==============  ==============

Run 74 froze the cone's logic at the placement's sizes, and the
derivative's path lost 30 ps in an AND2x2 with 9 loads (37.2 ps) where 6.0
had an AND2x4. Run 75 swapped the cone again after the router's setup
sizing, but the router's hold repair that follows took the derivative's
``cfg_out_ready`` buffer back to BUFx2 RVT (28.6 ps). Run 76 keeps the 34
port buffers from sizing from placement on and swaps the rest after the
setup sizing. Its endpoint is an SDFHx1 or SDFHx2 at SLVT (setup 18.4 and
20.0 ps at SS against 32.4 ps). Sign-off on run 76: worst setup at SS
+12.8 ps base, +12.6 ps compact; hold +11.3 and +7.2 ps; cell power 12.449
and 12.454 mW (6.0: 12.510 and 12.516 mW); glitch power +1.859 and
+1.974 mW (6.0: +1.946 and +1.980 mW). The setup fix lowered cell power
plus glitch power on both products.

Every other port group moved against 5.0; the moves over 5 ps and their
causes are in the integration notes, section Release 6.1.

Glitch comparison and attempts (runs 77 and 78)
-----------------------------------------------

``make glitch-compare`` on 5.0 against 6.0 and on 6.0 with its recovery
undone found two causes of the rises (plan, section Release 6.1): repair
inverters in the syndrome unit's and locator's paths that the recovery
swapped although it leaves those units (+0.083 mW base, +0.044 mW compact
with the locator), and the replica's structural glitch, which follows
synthesis's new mapping of the adder trees and the derivative's layout.

======  ==========================================  ==========  ==========  ==========  ==========  ============
Run     Step                                        Base        Base        Compact     Compact     Swaps base /
                                                    glitch      cell        glitch      cell        compact
======  ==========================================  ==========  ==========  ==========  ==========  ============
76      setup fix                                   +1.859      12.449      +1.974      12.454      n/a
77      units' repair cells left by recovery        +1.815      12.453      +1.922      12.461      5,241 / 4,936
78      swaps refused that widen a load's spread    +1.763      12.534        +1.897      12.543        3,214 / 3,164
======  ==========================================  ==========  ==========  ==========  ==========  ============

Run 77 keeps 124 (base) and 170 (compact) repair and hold cells out of
recovery, those that the glitch estimate counts with the syndrome unit and
the locator. Both products gain. Run 78 refused a swap that widened the
spread of input arrivals at any combinational load by more than 2 ps at SS
(5,217 and 4,604 trials refused). Sign-off's cell power rose 0.081 and
0.082 mW (the replay's zero-delay power 0.086 and 0.088 mW) against 0.052
and 0.025 mW less glitch, so cell power plus glitch power rose, and the
rule was taken back (commits 669de07 and
e461e1a). Run 79 is run 77's recovery run again on the same databases: its
final DEFs equal run 77's.

Result
------

The base meets all three goals: configuration port group +35.0 ps (goal
+25.7 ps), worst setup at SS +12.8 ps (goal +9 ps), glitch power
+1.815 mW (goal +1.884 mW). The derivative keeps its port group (+32.1 ps
against +25.2 ps) and setup (+12.6 ps), and misses glitch power at
+1.922 mW against +1.685 mW after three attempts (runs 67, 77 and 78), in
the pending list as ``glitch_power_compact``.

Not run or not checked: no sign-off of the whole set of checks on runs 74 to
79 (the release run 81 made that); glitch power from one window and one
replay per layout; no RTL change was tried for the replica's adder trees,
since the new mapping lowered the base's replica and raised the
derivative's.
