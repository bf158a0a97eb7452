Release 6.1
===========

Run 81 built release 6.1 from one clean clone of commit ec0ee77, laid
beside the lock so that sign-off compares it, with ``build`` a link to an
empty folder. One ``make signoff`` rebuilt both products from the RTL to
GDS and their views with one synthesis, signed off each and ran the own
checks, in 108 minutes (the own checks of run 79 and a CI run shared the
machine for part of it). Both final DEFs are byte for byte those of run 77.

Run 80, from a clean clone of 33f2df0, was stopped after the base's
sign-off: ``rebuilt`` failed on 8 of 9 views and the base-layer digest
check failed, since the views and digests of the new layouts had not been
committed. Commit 5e1fc1e keeps them, and run 81 followed.

Base
----

::

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    floorplan and scan targets met
    PASS  SLVT share 8.0% (limit 25%, LVT unrestricted)
    PASS  every stage of all 16 banks meets setup and hold at SS, TT and FF: read latency 5 cycles for every bank (limit 7)
    liberty check passed: every model arc is equal to the block's own timing or has a known cause
    scan_shift: 16 passed, 0 failed
    revision ties: PASS, 9 runs
    spares: every cluster complete and within reach
    abstract: 0 of 5566 lines below the header differ from views/release_5.0/porphyry_fac.lef
    base layers: 93489 instances, sha256 f52cd5cfd8c15daf: PASS
    clock bounds PASS: 12 of 12 figures pass, skew bounds enforced at ff
    PASS  cell leakage at SS, 100 C: 0.2572 mW, bound 0.404 mW, difference -0.1468 mW
    reset inputs PASS: 6 of 6 delays at or below scripts/reset_inputs_release50_base.txt, 0.05 ps allowed for rounding
    PASS  glitch power +1.8146 mW, bound +1.884 mW, difference -0.0694 mW
    own sign-off passed

Cell power 12.452 mW, setup +12.8 ps at SS, hold +27.7 / +18.4 / +11.3 ps
at SS / TT / FF, static drop 1.28%, 34,815 placed cells, 5,023.9 um2.
Coverage is 99.29% of lines and 98.55% of branches, mutants 28 of 30 and
20 of 20, as in 6.0.

Compact derivative
------------------

::

    SIGNOFF PASS porphyry_fac_compact: 31 passed; not applicable: frozen, antenna, levels
    floorplan and scan targets met
    PASS  SLVT share 10.2% (limit 25%, LVT unrestricted)
    PASS  every stage of all 16 banks meets setup and hold at SS, TT and FF: read latency 5 cycles for every bank (limit 7)
    liberty check passed: every model arc is equal to the block's own timing or has a known cause
    scan_shift: 16 passed, 0 failed
    revision ties: PASS, 9 runs
    spares: every cluster complete and within reach
    abstract: 0 of 5566 lines below the header differ from views/release_5.0/porphyry_fac_compact.lef
    base layers: 81865 instances, sha256 61e4bf90e432499c: PASS
    clock bounds PASS: 12 of 12 figures pass, skew bounds enforced at ff
    PASS  cell leakage at SS, 100 C: 0.2735 mW, bound 0.405 mW, difference -0.1315 mW
    reset inputs PASS: 6 of 6 delays at or below scripts/reset_inputs_release50_compact.txt, 0.05 ps allowed for rounding
    OPEN  glitch power +1.9220 mW, bound +1.685 mW, difference +0.2370 mW
    own sign-off passed; open: check-glitch-power (glitch_power_compact)

Cell power 12.461 mW, setup +12.6 ps at SS, hold +19.7 / +13.0 / +7.2 ps,
static drop 1.64% (1.34% in 6.0; not looked into), 34,476 placed cells,
5,008.8 um2.

Release runs
------------

``signoff run --release`` on each product in the same checkout after
``make signoff`` (23 minutes each):

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS porphyry_fac_compact: 31 passed; not applicable: frozen, antenna, levels

``record`` compared the figures with 6.0's rows of ``runs/signoff.csv``.
Run 82 then wrote 6.1's figures there with ``--record`` and the checks
``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``,
``electrical``, ``constrained``, ``exceptions`` and ``goals`` on each
product's run 81 layout, from a second clone of ec0ee77 that shared the
build folder. The project's own row ``glitch_power_compact`` is not a
sign-off check, so ``--release`` does not see it; ``make signoff``
reported it open.

Not run: 6.0 was not rebuilt from its commit in this release. The static
drop of the derivative rose from 1.34% to 1.64% and was not read.
