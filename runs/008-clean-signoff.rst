Sign-off from a clean checkout
==============================

``make signoff`` in a fresh clone of commit bcf27a2 rebuilt the block from the
RTL to GDS (synthesis, floorplan, placement, clock trees, routing, extraction,
ECO and merge), ran the whole sign-off in both modes at SS, TT and FF, and then
the own checks. It took 16 minutes on eight threads. The figures equal the
recorded ones, so the flow repeats exactly.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS porphyry_fac: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Own checks on the final layout:

::

    PASS  16 chains balanced within one flop (402 to 403)
    PASS  SLVT share 4.3% (limit 25%, LVT unrestricted)
    PASS  every stage of all 16 banks meets setup and hold at SS, TT and FF:
          read latency 5 cycles for every bank (limit 7)
    scan_shift: 16 passed, 0 failed
    own sign-off passed

Figures: 25,991 synthesized cells, die 22,046 um2, core 20,252 um2, cells
5,243.9 um2, 352,890 um of signal wire, 59.5 mW, setup slack +45.5 ps, hold
slack +11.4 ps, 11 exceptions on 40 endpoints, longest bound 1.0 ns.

The not-applicable checks: no frozen start (no ECO asked for), no antenna
rules in the kit, no committed views compared (the hand-off views are built by
``make views``, not committed), no hardened block, and no project fault listed.
The SRAM figures rest on typical-only views and are estimates.

Run 12 repeated it at commit 9163206, after the bench ended failing runs with a
fatal error and three planted faults were listed. The layout and every figure
came out the same, and the faults check passed as well:

::

    PASS  faults       3 of 3 items passed
    SIGNOFF PASS porphyry_fac: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels
    own sign-off passed
