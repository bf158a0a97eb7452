Release 3.0
===========

Release 3.0 is commit 9acb299. It is the function of release 2.1, laid out
again with the replica pipeline and clock trees of the power record
(runs/ record 018).

Run 36 was made on a clean clone of 9acb299 with an empty build folder.
``make signoff`` took 29 minutes. It rebuilt the block from the
RTL to GDS and the views, signed it off and ran the own checks:

::

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    PASS  SLVT share 7.7% (limit 25%, LVT unrestricted)
    PASS  every stage of all 16 banks meets setup and hold at SS, TT and FF: read latency 5 cycles for every bank (limit 7)
    liberty check passed: every model arc is equal to the block's own timing or has a known cause
    scan_shift: 16 passed, 0 failed
    abstract: 0 of 5566 lines below the header differ from views/release_2.1/porphyry_fac.lef
    base layers: 91547 instances, sha256 c990c2661232c1fc: PASS
    clock bounds PASS: 12 of 12 figures pass, skew bounds enforced at ff
    own sign-off passed

The final DEF is byte for byte that of run 35, so every figure of the power
record holds for the release. Then

::

    signoff run signoff/porphyry_fac.toml --release
    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

CI (``.ci/run``, ``make ci``) passed on another clean clone of 9acb299 with
an empty HOME in 766 s, beside the release build.

=============================  =====================  ==================
Figure                         Release 3.0 (run 36)   Release 2.1 (run 30)
=============================  =====================  ==================
Cell power                     10.057 mW              12.273 mW
Goal                           at most 11.045 mW
Power on the workload          57.523 mW              59.739 mW
Cycles a trial                 2,062                  2,062
Setup at SS (``func``)         +33.5 ps               +63.0 ps
Hold at FF                     +11.6 ps               +11.9 ps
Placed cells                   33,918                 35,479
Base-layer digest              c990c2661232c1fc       8a1dc8d3a37d8e0f
=============================  =====================  ==================

The views built in run 36 equal those kept in ``views/`` (sign-off
``rebuilt``, 9 of 9), and the abstract equals 2.1's below its header.
Release 2.1 is kept in commit 307e4ba; its sign-off now fails ``lock``
against the locked bench, by design.
