Release 2.1
===========

Run 30 rebuilt release 2.0 and ECO 2 from a clean checkout of commit 307e4ba
and signed off both, then ran the release bars on the ECO's configuration.

Rebuild
-------

``make signoff`` took 47 minutes from an empty build folder. It rebuilt
release 2.0 from the RTL to GDS and signed it off, checked its base layers,
made the ECO stage on that layout, and signed off the ECO:

::

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    own sign-off passed
    base layers: 95251 instances, sha256 8a1dc8d3a37d8e0f: PASS
    SIGNOFF PASS porphyry_fac_eco2: 32 passed; not applicable: antenna, levels
    own sign-off passed
    clock wiring: PASS, 475 clock nets with the same pins and wiring, 3.9 s
    own sign-off of the ECO passed

and both equivalence proofs of the ECO passed (resynthesis against the
patched RTL, ECO netlist against the resynthesis; the checker's verdict lines
are kept in the tools folder's excerpts note).

The final DEFs of 2.0 and of the ECO are byte for byte those of runs 26 and
29. The own checks passed on both layouts, among them, for the ECO:

::

    PASS  SLVT share 5.4% (limit 25%, LVT unrestricted)
    PASS  every stage of all 16 banks meets setup and hold at SS, TT and FF: read latency 5 cycles for every bank (limit 7)
    liberty check passed: every model arc is equal to the block's own timing or has a known cause
    scan_shift: 16 passed, 0 failed
    four-state build/eco2/flow/final.v: pass, 0 s
    run base: no force, ID 50460308, expected 50460308, pass
    revision ties: PASS, 9 runs
    PASS  spares off the spare connections all on the used list (5 off the rules, 5 listed in eco/used_spares.txt)
    abstract: 0 of 5566 lines below the header differ from views/release_1.1/porphyry_fac.lef
    base layers: 95251 instances, sha256 8a1dc8d3a37d8e0f: PASS

Release bars
------------

``signoff run signoff/porphyry_fac_eco2.toml --release`` on the same
checkout took 12 minutes and ended

::

    SIGNOFF PASS porphyry_fac_eco2: 32 passed; not applicable: antenna, levels

with ``release`` true in its report. ``frozen`` kept ports, pins, pin order,
outline, base layers and clock tree against the rebuilt 2.0 (0 changes each),
``rebuilt`` found the nine views of ``views/release_2.1/`` equal to the built
ones, ``record`` found the figures within 2% of ``signoff.csv``, and the five
planted faults failed the bench, ``eco2_arm_kept`` among them.

Figures
-------

=======================================  ==========================  =========================
Figure                                   Run 30 (2.1)                Release 2.0 (run 27)
=======================================  ==========================  =========================
Setup, ``func``, SS / TT / FF            +63.0 / +232.4 / +293.5 ps  the same
Setup, ``shift``, SS                     +4.73 ns                    the same
Hold, SS / TT / FF                       +31.0 / +21.1 / +11.9 ps    the same
Cells added, removed, resized, moved     0, 0, 0, 0 (goals 0)        --
Nets rerouted                            18 (goal at most 20)        --
Placed cells, cell area                  35,479, 5,280.6 um2         the same
Static IR drop, power                    1.03% (7.2 mV), 59.7 mW     the same
Coverage, lines / branches               99.26% / 98.77%             99.25% / 98.75%
Mutants, all / control (first draw)      27 of 30 / 20 of 20         the same
Mean cycles a trial                      2,062                       the same
=======================================  ==========================  =========================

CI (``.ci/run``, ``make ci``) passed on a clean clone of 307e4ba with an empty
HOME in 987 s, while the rebuild above ran beside it on the same machine.

Not checked
-----------

* The fallback routing with the other nets held as special wiring was not
  built, since no clock net moved.
* SRAM timing rests on typical-only views, as in every release.
