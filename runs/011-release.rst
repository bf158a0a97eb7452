Release 1.0
===========

Run 15 rebuilt the block from a clean checkout of commit 1f9d7ac with
``make signoff``: synthesis to GDS, the hand-off views, the whole sign-off and
the own checks, in 1,058 s on 8 threads. ``signoff run
signoff/porphyry_fac.toml --release`` then ran on the same build. The first
clean run of this work (commit 394659a) passed sign-off, but its own abstract
check stopped on an empty file name, because the Makefile read the check's
prerequisites before the views' names were defined. Commit 1f9d7ac moved the
include, and run 15 started again from a clean checkout.

::

    make signoff
      PASS  rebuilt      9 of 9 items passed
      PASS  goals        3 of 3 items passed
      PASS  faults       3 of 3 items passed
      PASS  record       16 of 16 items passed
      SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
      own sign-off passed

    signoff run signoff/porphyry_fac.toml --release
      SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

The figures equal those of run 12, since the RTL, constraints and flow are
unchanged and the flow repeats exactly at a fixed thread count:

======================  =====================  =====================
Figure                  Run 15                 Limit or goal
======================  =====================  =====================
Setup, ``func`` SS      +45.5 ps               >= 0
Setup, ``func`` TT, FF  +250.4, +303.5 ps      >= 0
Setup, ``shift`` SS     +4,803.8 ps            >= 0
Hold, SS, TT, FF        +31.3, +19.5, +11.4    >= 0
Static IR drop          1.15% at 59.5 mW       <= 3%
Die                     22,046.4 um2           22,046 to 22,047
Synthesized cells       25,991                 <= 52,000
Mean cycles a trial     2,062                  <= 2,100
Views                   9 of 9 equal           equal
======================  =====================  =====================

Own checks on the final layout: floorplan and scan targets, SLVT share 4.3%,
read latency of 5 cycles from every bank with the least margin 17.3 ps of hold
at FF (bank 8 address), abstract (M1 to M7 closed, 6 M8 supply pins on the 6
straps), Liberty models against the block's own timing (every setup and hold
arc within 0.01 ps), scan shift through all 16 chains, four-state runs of the
RTL and both netlists.

The views built in run 15 are byte for byte the ones kept in ``views/``. The
layout picture in the README was drawn from this build.

``make ci`` through ``.ci/run`` passed on a clean clone of commit 76b3666,
which follows the release with documents only, with an empty HOME in 355 s.
