First routed layout
===================

The first detailed route on the frozen outline (run 5) showed three kinds of
fault.

* All 688 pins were off the M5 tracks of the block, since they had been placed
  on the LEF grid, and each made a router violation. Pins are now placed on the
  block's tracks. The router then reported no violation.
* Sign-off's timing of the routed layout gave -185 ps of setup on the scan input
  of the flop after each lockup latch. Sign-off times that path in ``func`` with
  ``scan_en`` at 0, and the lockup exception had stood only in the layout's view
  of the constraints. It now stands in both.
* Hold missed by -47 ps in ``func`` and -50 ps in ``shift``. Six ports had no
  buffer. The clock latency estimate before extraction was a mean of 263 ps
  against 168 ps extracted, which hid hold misses. We added buffer_ports, and a
  hold repair on extracted wires as an ECO stage on the routed database.

=========================  ============  ============
Figure                     Run 5         Run 6
=========================  ============  ============
Router violations          688, then 0   0
Setup, sign-off (ps)       -185          +56.7
Hold func / shift (ps)     -47 / -50     0 / -17.6
Ports without buffer       6             0
=========================  ============  ============

Run 7 kept the hold checks of the reset ports and synchronizer inputs in the
layout's view, since ``shift`` makes them with one clock on both ports. That
left -1.5 ps of hold, 71 ps of clock slew at TT on the leaf that also drove a
table SRAM, and two exceptions without a written reason.
