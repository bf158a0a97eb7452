Routed timing against sign-off
==============================

Our routed timing report read SS setup 5.6 ps below sign-off's (+39.9 against
+45.5 ps) on the final layout of run 12 (commit 9163206). The read-latency
evidence rests on the same report, so we compared the two path by path on that
layout, rebuilt unchanged.

Worst SS path
-------------

Sign-off's worst setup path runs from an FFE product register to the adder
tree (``u_replica.g_output[5].g_tap[1].u_multiplier.product[2]`` to
``u_replica.g_output[5].u_tree.quad_held[0][14]``). Read line by line in our
report, every cell is the same, with the same derates, uncertainty and clock
reconvergence credit. Only the loads differ:

======================================  ==========  ==========
Line                                    Ours (old)  Sign-off
======================================  ==========  ==========
Launch clock network                    249.43      250.23
``product[2]/QN`` load (fF)             2.452       2.435
``_19883_/CON`` load (fF)               1.811       1.804
Data arrival                            1,129.58    1,125.53
Capture clock network                   210.53      211.72
Clock reconvergence credit              26.18       26.31
Library setup time                      36.91       37.04
Slack                                   +40.21      +45.46
======================================  ==========  ==========

Our report extracted the layout in the router. Sign-off extracts the same DEF
with OpenROAD's extractor and the same rules file. The router's extraction
holds no coupling capacitances, and its wire capacitance was 64.87 pF in all
against sign-off's 60.33 pF (7.5% more, +16% at the median net). Reading
sign-off's SPEF into the same report gave +45.46 ps on this path.

Every endpoint
--------------

With the wires taken from OpenROAD's extractor (``flow/extract_final.tcl``,
which equals sign-off's SPEF net for net), SS setup agreed, but TT and FF
setup read +243.0 and +291.5 ps against +250.4 and +303.5. A comparison of the
worst slack at every endpoint (``make endpoint-slacks`` and
``scripts/compare_endpoints.py`` against sign-off's timing facts of run 12)
showed the router's timer up to 35.5 ps below sign-off at single endpoints and
never more than 0.82 ps above:

======  =====================  =====================
Corner  Setup, ours less       Hold, ours less
        sign-off (ps)          sign-off (ps)
======  =====================  =====================
SS      -27.79 to +0.59        -35.52 to +0.82
TT      -19.59 to +0.78        -24.35 to +0.78
FF      -15.67 to +0.72        -18.26 to +0.74
======  =====================  =====================

The differences sit on cells whose Liberty gives several arcs for one pin pair
under different conditions. On the same path, input slew and load, the
router's timer took 97.1 ps for ``u_locator._06342_`` (AO32x1, setup) where
sign-off takes 85.4 ps, and 39.1 ps for ``u_replica._15987_`` (AO32x1, hold)
where sign-off takes 58.4 ps. Port paths also differed at TT and FF, because
the router's timer chose another register as the reference of the port
budgets and gave the output budget a clock reconvergence credit (13.1 ps on
``scan_out[12]`` at TT) that sign-off does not.

Fix
---

The routed reports (``make routed-timing``, the read-latency check and the
endpoint dump) now run in OpenROAD's timer, the one that sign-off uses, on the
final DEF and OpenROAD's extraction, with the wires read before the
constraints. The flow, the ECO and the timing views stay in the router.

==========  ==================  ==================  ==================
Corner      Old report          Now                 Sign-off, run 12
==========  ==================  ==================  ==================
SS setup    +39.9               +45.49              +45.49
TT setup    +233.6              +250.44             +250.44
FF setup    +297.8              +303.53             +303.53
SS hold     +32.3               +31.32              +31.32
TT hold     +20.1               +19.54              +19.54
FF hold     +11.7               +11.44              +11.44
==========  ==================  ==================  ==================

Shift agrees the same way (+4,803.77 ps setup at SS). The endpoint comparison
now differs by 0.00 ps at all 14,519 setup and 14,499 hold endpoints of the
``func`` mode at each corner, port paths included.

The read-latency check still passes: every stage of all 16 banks meets setup
and hold at SS, TT and FF, so every bank returns in five cycles. The least
margin is now 17.3 ps of hold at FF into bank 8's SRAM address inputs, where
the old report gave 20.0 ps.

The Liberty models are still written by the router's timer. Against
sign-off's timer it reads at most 0.82 ps more slack at any endpoint, so the
models are on the safe side of sign-off's timing by that much or more.
