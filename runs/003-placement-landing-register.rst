Placement with the landing register
===================================

The configuration engine now takes ``host_table_read_data`` into a register
before the response queue's select. The engine tracks outstanding reads by
reservation, not by a fixed latency, so the extra cycle needs no other change.
The unit bench of the control units passes its 16 tests on three seeds.

============================  =========  =========
Figure                        Run 2      Run 3
============================  =========  =========
WNS ``core_clk`` (ps)         -17.8      +8.8
TNS (ps)                      n/a        0
WNS ``lane_clk`` (ps)         +564.5     +441
Hold, ideal clocks (ps)       -8.95      -5.0
Shift mode WNS (ps)           +4,710     +4,690
Utilization                   45.0%      45.3%
East end density              47.7%      47.6%
============================  =========  =========

Lines from the timing report:

::

    tns max 0.00
    worst slack max 8.75
    worst slack min -5.04

The floorplan check passes on the placed DEF: 18 macros in their regions and
orientations, channels of 7.90 um, 688 pins on their edges with every
``cap_data`` slice under its pair, 16 chains of 402 to 403 flops with one lockup
latch each. Both equivalence proofs pass (synthesized netlist against the RTL,
placed netlist against the synthesized one, scan held off).

Not checked yet: clock tree, hold repair, routing and anything extracted.
