Release 1.1
===========

Run 18 rebuilt everything from a clean checkout of commit 672cc19 with
``make signoff`` in 2,328 s on 8 threads: release 1.0 from the RTL to GDS
and its views, its sign-off and own checks, then ECO 1 on the routed
database, the views of 1.1, the ECO's sign-off, its own checks and its
equivalence proofs. ``signoff run signoff/porphyry_fac_eco1.toml --release``
then ran on the same build.

::

    make signoff
      SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
      own sign-off passed
      PASS  frozen       6 of 6 items passed
      PASS  goals        21 of 21 items passed
      PASS  faults       1 of 1 items passed
      PASS  record       16 of 16 items passed
      SIGNOFF PASS porphyry_fac_eco1: 32 passed; not applicable: antenna, levels
      own sign-off passed
      (both equivalence proofs of the ECO passed: resynthesis against the
      patched RTL, ECO netlist against the resynthesis)

    signoff run signoff/porphyry_fac_eco1.toml --release
      SIGNOFF PASS porphyry_fac_eco1: 32 passed; not applicable: antenna, levels

The final DEF of release 1.0 and that of the ECO are byte for byte those of
runs 15 and 16, so every figure of the ECO record holds for this build. The
views built here equal the ones kept in ``views/`` and ``views/eco1/``.

======================  ======================  ======================
Figure                  Release 1.0 (run 15)    Release 1.1 (run 18)
======================  ======================  ======================
Setup, ``func`` SS      +45.5 ps                +45.5 ps
Setup, ``func`` TT, FF  +250.4, +303.5 ps       +249.7, +303.5 ps
Setup, ``shift`` SS     +4,803.8 ps             +4,803.8 ps
Hold, SS, TT, FF        +31.3, +19.5, +11.4     +31.3, +19.5, +11.4
Static IR drop          1.15% at 59.5 mW        1.15% at 59.5 mW
Cell area               5,243.9 um2             5,244.6 um2
Synthesized cells       25,991                  25,885 (resynthesis)
Mean cycles a trial     2,062                   2,062
======================  ======================  ======================

Own checks on the ECO layout: floorplan and scan targets, SLVT share 4.3%,
read latency of 5 cycles from every bank (least margin 17.3 ps of hold at
FF, bank 8 address, as in 1.0), abstract, Liberty models against the
block's own timing, scan shift through all 16 chains, four-state reset runs
of the patched RTL, the resynthesis and the ECO netlist.

``make ci`` through ``.ci/run`` passed on a clean clone of commit 672cc19
with an empty HOME in 360 s.
