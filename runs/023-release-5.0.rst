Release 5.0
===========

Run 59 built release 5.0 from a clean clone of commit 0d07443, laid beside
the lock so that sign-off compares it, with ``build`` a link to an empty
folder. One ``make signoff`` rebuilt both products from the RTL to GDS and
their views, one after the other, with one synthesis, and signed each off
with its own checks, in 78 minutes (a CI run of a later commit, which
changes documents only, shared the machine for its first 17 minutes). Then
``signoff run --release`` ran on each product from the same checkout and
build.

Base
----

::

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    floorplan and scan targets met
    PASS  SLVT share 16.7% (limit 25%, LVT unrestricted)
    PASS  every stage of all 16 banks meets setup and hold at SS, TT and FF: read latency 5 cycles for every bank (limit 7)
    liberty check passed: every model arc is equal to the block's own timing or has a known cause
    scan_shift: 16 passed, 0 failed
    revision ties: PASS, 9 runs
    spares: every cluster complete and within reach
    base layers: 93488 instances, sha256 bee8c307efd53150: PASS
    clock bounds PASS: 9 of 9 figures pass, skew bounds enforced at ff
    own sign-off passed

The base's final DEF is byte for byte that of release 4.0 (runs 49 and 50),
and sign-off's ``record`` found its figures within 2% of 4.0's row.

Compact derivative
------------------

::

    SIGNOFF PASS porphyry_fac_compact: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       17 of 17 items passed, 0 s
    floorplan and scan targets met
    PASS  SLVT share 16.7% (limit 25%, LVT unrestricted)
    PASS  every stage of all 16 banks meets setup and hold at SS, TT and FF: read latency 5 cycles for every bank (limit 7)
    abstract: PASS
    liberty check passed: every model arc is equal to the block's own timing or has a known cause
    scan_shift: 16 passed, 0 failed
    revision ties: PASS, 9 runs
    spares: every cluster complete and within reach
    base layers: 81382 instances, sha256 919e96efe515aba4: PASS
    PASS  mean ss lane_clk: 173.4 ps, reference 175.1 ps, difference -1.7 ps, bound within 5.0 ps
    PASS  skew ff core_clk later than lane_clk: 52.95 ps, reference 34.4 ps, difference +18.55 ps, bound at least 34.35 ps
    PASS  skew ff lane_clk later than core_clk: 44.17 ps, reference 32.5 ps, difference +11.67 ps, bound at least 32.45 ps
    INFO  mean ss core_clk: 204.1 ps, no bound
    clock bounds PASS: 9 of 9 figures pass, skew bounds enforced at ff
    own sign-off passed

The derivative's final DEF is byte for byte that of run 57, which run 58
signed off with ``--record``.

Release runs
------------

::

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS porphyry_fac_compact: 31 passed; not applicable: frozen, antenna, levels

The base's release run took 24 minutes and the derivative's 20, one after
the other. Each passed ``lock`` and compared its figures with its row of
``runs/signoff.csv`` (``record``, 17 of 17 items).

CI
--

``.ci/run`` passed on a clean clone of 720a195 with an empty HOME in 779 s
on 15 cores with three make jobs, the machine otherwise idle, and on a
clean clone of d64e92c in 1,043 s while the first 17 minutes of the release
build ran beside it. Both runs took the compact derivative's layout leg
(``make ci-compact``: placement, ``--early``, the floorplan and chain check
and the proof of its stitched netlist) beside the base's. 4.0's CI took
1,078 s with two make jobs and one layout.
