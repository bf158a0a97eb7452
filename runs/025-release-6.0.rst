Release 6.0
===========

Run 72 built release 6.0 from a clean clone of commit 67434c0, laid beside
the lock so that sign-off compares it, with ``build`` a link to an empty
folder. One ``make signoff`` rebuilt both products from the RTL to GDS and
their views, one after the other, with one synthesis, in 75 minutes (a CI
run of the same commit shared the machine from its 8th to its 24th
minute). The base signed off with every own check passing, and its final
DEF is byte for byte that of run 70. The derivative failed sign-off's
``rebuilt``: its Liberty and SDC views differed from the committed ones.

The derivative's clock trim had chosen core levels L.R.L.R, with means of
222.4 / 161.3 / 126.9 ps, "at most 6.3 ps from the reference", where run
70 had R.SL.R.L within 0.4 ps of its 5.0 means. ``make signoff`` calls make
again for the derivative, and the clock trim's reference, exported and
only defaulted in ``flow/flow.mk``, kept the base's bounds file from the
first call; the derivative's trim aimed at the base's core means. Its own
clock bound check, which sets its file per product, would have failed too.
Commit 83811b1 sets the reference per product. The base's layout does not
depend on it, so run 72's base stands, and ``signoff run --release`` ran on
it in the same checkout.

Run 73 built the derivative from a clean clone of 83811b1 beside the lock
(``make signoff-compact``) and ran ``--release`` on it.

Base
----

::

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    floorplan and scan targets met
    PASS  SLVT share 8.8% (limit 25%, LVT unrestricted)
    PASS  every stage of all 16 banks meets setup and hold at SS, TT and FF: read latency 5 cycles for every bank (limit 7)
    liberty check passed: every model arc is equal to the block's own timing or has a known cause
    scan_shift: 16 passed, 0 failed
    revision ties: PASS, 9 runs
    spares: every cluster complete and within reach
    abstract: 0 of 5566 lines below the header differ from views/release_5.0/porphyry_fac.lef
    base layers: 93549 instances, sha256 b8cb645ca223cc12: PASS
    clock bounds PASS: 12 of 12 figures pass, skew bounds enforced at ff
    PASS  cell leakage at SS, 100 C: 0.2453 mW, bound 0.404 mW, difference -0.1587 mW
    reset inputs PASS: 6 of 6 delays at or below scripts/reset_inputs_release50_base.txt, 0.05 ps allowed for rounding
    own sign-off passed

Sign-off's ``record`` passed against run 71's row. Coverage is 99.29% of
lines and 98.55% of branches (5.0: 99.26% and 98.80%), mutants 28 of 30
and 20 of 20 as in 5.0, the five planted faults fail the bench, and the
static drop is 1.28% (8.98 mV).

Compact derivative
------------------

::

    SIGNOFF PASS porphyry_fac_compact: 31 passed; not applicable: frozen, antenna, levels
    floorplan and scan targets met
    PASS  SLVT share 9.6% (limit 25%, LVT unrestricted)
    PASS  every stage of all 16 banks meets setup and hold at SS, TT and FF: read latency 5 cycles for every bank (limit 7)
    liberty check passed: every model arc is equal to the block's own timing or has a known cause
    scan_shift: 16 passed, 0 failed
    revision ties: PASS, 9 runs
    spares: every cluster complete and within reach
    abstract: 0 of 5566 lines below the header differ from views/release_5.0/porphyry_fac_compact.lef
    base layers: 82619 instances, sha256 12f2d5c79b7b8b16: PASS
    clock bounds PASS: 12 of 12 figures pass, skew bounds enforced at ff
    PASS  cell leakage at SS, 100 C: 0.2622 mW, bound 0.405 mW, difference -0.1428 mW
    reset inputs PASS: 6 of 6 delays at or below scripts/reset_inputs_release50_compact.txt, 0.05 ps allowed for rounding
    own sign-off passed

This is run 73's ``make signoff-compact`` (39 minutes). The derivative's
final DEF is byte for byte that of run 70, and its views equal the
committed ones. Its static drop is 1.34%.

Release runs
------------

::

    run 72, base: SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    run 72, base: PASS  record       17 of 17 items passed, 0 s
    run 73, compact: SIGNOFF PASS porphyry_fac_compact: 31 passed; not applicable: frozen, antenna, levels
    run 73, compact: PASS  record       17 of 17 items passed, 0 s

What was not run
----------------

* The glitch power of the release layouts is that of run 70, whose DEFs
  they equal; the replay was not run again.
* The router's own messages are not quoted; the flow's figures are in runs
  record 024.
