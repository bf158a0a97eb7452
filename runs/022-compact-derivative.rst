Release 5.0: the compact derivative's floorplan and first layouts
=================================================================

Runs 51 to 58 took release 4.0's netlist into the compact outline (310.176 x
61.56 um) beside the base. Placed slack is from ``make placed-paths`` (ideal
clocks, SS), region densities from ``scripts/check_floorplan.py``, routed
slack from OpenROAD's timer on the final extraction (``make routed-timing``).

The base from the shared scripts
--------------------------------

Run 51 (commit 6a2546f) rebuilt the base from floorplan to the final layout
with the scripts that both layouts share, in 3 min 37 s at eight threads. Its
final DEF and netlist are byte for byte those of release 4.0's build (run 50),
and ``make check-base-layers`` gave ``93488 instances, sha256
bee8c307efd53150: PASS``. Each later change of the shared scripts was
followed by the same rebuild, with the same DEF (after commits 05d64af and
bbd927d).

Trial
-----

Run 52 (commit 6a2546f) placed the derivative with 4.0's regions scaled: the
west end at 40 sites (the trial SRAM and its halo), the hub and east end
98:67 of the rest (52.272 and 35.856 um), and 4.0's unit regions. The
placed east end was at 83.5% and failed its 50% bound; the hub was at 48.7%.
At global route 70 gcells were over capacity (4.0: 46), 23 of them on M4
and 33 on M6, whose use rose to 44.6% and 52.7% (4.0: 40.8% and 48.8%),
and 0.2% of the die lay above what detailed routing can fill (the router's
lines are in the tools' excerpts, section Release 5.0). Setup after the repair at global route was +12.1 ps and hold +10.2 ps. The
placed endpoints by kind are in the plan, section Release 5.0.

Placement studies
-----------------

Run 53 placed six assignments of units to regions (a settings switch in the
working tree on commit 72d6dde, not kept). Densities are of the placed
layout, slack after the placement repair:

=====  =================================================  ========  ========  ========  ========  ===============
Case   Regions                                            West      Hub       East      East      Worst placed
                                                          cluster             cluster   end       kind (ps)
=====  =================================================  ========  ========  ========  ========  ===============
v1     locator and search over east cluster and east end  43.7%     50.1%     36.8%     32.3%     -37.6 reset
v2a    FFE over the hub, search over the east cluster's   42.1%     53.1%     35.4%     35.9%     +4.1 reset
       south band and channels, locator east end and
       half the east cluster
v2b    as v2a, locator in a 91-site east end only         42.2%     56.5%     26.4%     52.0%     +36.1 replica
v3a    locator in the east end, search free               34.6%     51.5%     33.4%     59.3%     +14.0 replica
v3b    as v3a, 91-site east end                           36.2%     51.9%     34.0%     51.9%     -8.9 replica
v3c    syndrome and locator over the syndrome band and    34.7%     50.2%     36.8%     52.8%     +8.0 replica
       the east end, search free
=====  =================================================  ========  ========  ========  ========  ===============

Port paths with ideal clocks are left out of the last column; they close once
the tree is built. A region keeps other cells out as well as its own in. In
v1 the FFE spilled 458 um2 into the west cluster and 225 um2 of capture
writers went into the hub, and in v2a and v2b every capture writer and
crossbar cell of pairs 4 to 7 went west of the hub. v3c was kept: 38
congested gcells at global route (v3a 53), setup +8.4 ps before the repair
there and +11.8 ps after it.

First layout
------------

Run 54 (commit 05d64af) took v3c to the final layout in 2 min 54 s:

::

    mode func corner ss
    worst slack max 21.77
    worst slack min 28.99

Hold was +19.98 ps at TT and +11.79 ps at FF. Final region densities: west
end 2.7%, west cluster 39.5%, hub 50.6%, east cluster 40.8%, east end 53.3%.
The lane trim left the lane means at 173.4 / 130.1 / 106.4 ps (SS, TT, FF).

Run 55 signed off run 54's layout with ``--record``: ``SIGNOFF PASS
porphyry_fac_compact: 30 passed; not applicable: frozen, antenna, levels,
record``, cell power 13.203 mW, 34,098 placed cells, 4,945.6 um2. A flow
rebuild of the derivative (run 56) overlapped the last part of this run, so
its later checks may have read run 56's files; its figures serve only this
record. The own checks passed but for the clock bounds:

::

    FAIL  skew ff lane_clk later than core_clk: 20.66 ps, reference 32.5 ps, difference -11.84 ps, bound at least 32.45 ps

Shift port skew
---------------

The least hold slack from ``core_clk`` to ``lane_clk`` registers in shift
ran from ``scan_en`` through its input buffer (22.5 ps) straight to the scan
enables of two lane spare flops in pair 3's channel and south band (11.3 ps
of wire). In 4.0 the same paths had 56.7 and 58.4 ps, and the worst, 41.4 ps,
ended on the hub's scan spare. The layout constraints false-path hold from
``scan_en`` to ``lane_clk`` (it is held at 0 in ``func``), and the repair
stages keep the spare flops from change. Run 56 added an inter-clock hold
uncertainty in the repairs and, in a second pass, freed the spare flops:
both gave the same layout and slack as before. Run 57 (commit bbd927d)
replaced the false path in the repairs by a 36 ps minimum delay from
``scan_en`` to ``lane_clk`` registers and freed the spare flops there:

==========================================  ========  ========
Shift port skew at FF (ps)                  Run 54    Run 57
==========================================  ========  ========
``core_clk`` to ``lane_clk`` (bound 32.5)   20.66     44.17
``lane_clk`` to ``core_clk`` (bound 34.4)   46.05     52.95
==========================================  ========  ========

::

    mode func corner ss
    worst slack max 22.58
    worst slack min 28.71

Hold was +19.68 ps at TT and +11.71 ps at FF. The worst core to lane path
now ends on the capture request synchronizer's first stage.
