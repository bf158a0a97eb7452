Frozen outline
==============

At RTL freeze the outline is set from the real cell area. In the scan-swapped
database (after the scan swap, before placement and repair buffers) the
standard cells take 4,484.5 um2 (25,991 cells) and the taps 121.4 um2. With
the macros' 5,898.8 um2, 52% utilization gives a core of 20,200 um2, or
353.808 x 57.24 um at 6.18:1. The die is 358.128 x 61.56 um.

The plan's share of the spare width (25:115:50 for the west end, hub and east
end) did not fit that strip. The east end holds the locator and the search
controller, about 1,130 um2 after repair, and would have started at 68%, while
the hub would have been at 36%. Keeping the plan's share needs a core of about
381 x 61 um, which is 45% utilization. We kept the 52% outline and shared the
spare width 25:98:67, from each region's placed cell area at 50% density.

=============  =========  =========
Region         Run 3      Run 4
=============  =========  =========
West end       1.3%       2.2%
West cluster   22.5%      25.8%
Hub            27.2%      41.5%
East cluster   24.1%      28.7%
East end       47.6%      47.8%
Utilization    45.3%      53.5%
=============  =========  =========

Placed timing on the new outline was +15.7 ps at SS with ideal clocks, with
hold at -5.1 ps before the tree. Placement repair left 83 slew misses, because
repair_timing had removed 1,022 long-wire buffers. A second repair_design after
repair_timing cleared them (run 5, +45.0 ps).

Neighbouring pairs now stand 0.432 um apart. Banks that abut joined their M1 to
M3 obstructions, which the router warned about.
