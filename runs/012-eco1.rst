ECO 1 on release 1.0
====================

ECO 1 stops the setting output after a search without a clean trial and sets
the ID version to 2 (plan, section ECO 1). Run 16 applied it with ``make
eco-layout`` to the routed database of release 1.0 (commit 1f9d7ac, the
database that run 15 rebuilt) and signed it off with
``signoff run signoff/porphyry_fac_eco1.toml``.

Gate-level change
-----------------

The change was written from the 1.0 netlist and the patched RTL. The valid
register's next state was one AO32 (``u_search._3083_``,
``rst & q & ~set_ready | rst & final_write``). The ID bits are the nets
``u_config._1241_`` (``push_second[8]``) and ``u_config._1246_``
(``push_second[9]``), each feeding the ten queue entries.

=====================  ==========  ===============  =====================================
New cell               Type        Place (um)       Function
=====================  ==========  ===============  =====================================
eco1_valid_load_and    AND2x2 RVT  306.666, 42.660  ``final_write & clean`` to the AO32's B2
eco1_valid_keep_and    AND2x2 RVT  307.098, 42.660  ``~set_ready & ~final_write`` to its A3
eco1_id_bit8_or        OA31x2 RVT  106.542, 53.190  bit 8 cleared on a read of address 0
eco1_id_bit9_and       AO31x2 RVT  100.008, 53.190  bit 9 set on a read of address 0
=====================  ==========  ===============  =====================================

``clean`` is ``u_search._1756_``, the AND3 of the inverted best-key
uncorrectable bits that already gives the next state of ``no_clean``. The
read select is ``respond_push`` with command bits 1:0 at 0, from nets that
exist in both polarities.

Frozen figures
--------------

Sign-off's ``frozen`` check against ``build/flow/final.def`` passed all six
items (ports, pins, pin order, outline, clock tree, placement):

=================  =====  ====
Figure             Run    Goal
=================  =====  ====
cells_added        4      <= 4
cells_removed      0      0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      17     <= 20
=================  =====  ====

Sixteen of the rerouted nets are those of the new cells. The 17th,
``net5992``, was moved by the detailed router to clear one M2 spacing
violation that the first pass left. Seven fill cells of release 1.0 in the
two row gaps that the new cells took were replaced by seven new fill cells.
Sign-off does not count fill as cells. The stage took 5 s in the router,
with 0 router violations and 0 antenna violations after it.

Timing before and after
-----------------------

``make eco-timing-change`` compares the worst slack at every endpoint in
sign-off's timer (``func``, extracted, 5% OCV) before and after the change.
The worst slack of the block did not move at SS or FF. At TT the worst setup
slack went from +250.44 to +249.66 ps. Hold moved by 1.2 ps at most, at
``u_search.trial_held`` (TT).

=====================================  ===============  ===============  ===============
Endpoint, setup slack (ps)             SS               TT               FF
=====================================  ===============  ===============  ===============
``entry_word[9]``, worst of ten        266.8 -> 212.0   507.9 -> 471.9   623.1 -> 604.8
``entry_word[8]``, worst of ten        284.4 -> 238.1   505.4 -> 474.1   617.1 -> 592.4
``set_valid_reg/D`` from ``set_ready``  332.4 -> 297.7   395.5 -> 371.4   427.2 -> 410.1
Block                                  45.49 -> 45.49   250.44 -> 249.66 303.53 -> 303.53
=====================================  ===============  ===============  ===============

No hold or slew repair was needed, so the stage has none.

Layout
------

The new cells (highlighted) and the nets routed again, 24 x 16 um around
each pair, drawn by ``make eco-picture`` from the ECO's final DEF and scaled
to 800 pixels:

.. image:: ../doc/eco1_valid.png

The two AND2 cells beside the valid register in the east end, west of them
the result table.

.. image:: ../doc/eco1_id.png

The OA31 and the AO31 in the configuration band, among the response queue.

Bench and proofs
----------------

The patched bench adds the run ``test=noclean``. ``make eco-bench-release10``
builds it against the RTL of release 1.0, where it fails as it must::

    ERROR at 18.500 ns, core cycle 18: ID after power-up: data word 0 is 50460108, expected 50460208 under mask ffffffff
    ERROR at 6970.500 ns, core cycle 6970: setting 300303b000600000 lane 1 offered after a search without a clean trial
    ERROR at 16331.500 ns, core cycle 16331: STATUS 020101d2 in the first cycle after search A, expected 020100d2
    ERROR at 16333.500 ns, core cycle 16333: SEARCH_START N = 4: response header 80330000 (BUSY), expected 80300000 (OK)
    ERROR at 31734.500 ns, core cycle 31734: search of 4 trials never finished
    BENCH FAIL

Given the ECO RTL in place of release 1.0's, the same target fails because the
run passes, which shows that the target can fail. On the ECO RTL all 12 runs
pass in the sign-off bench check and in the four-state simulator.

The equivalence checker proved the resynthesized netlist equal to the patched
RTL, and the netlist of the ECO layout equal to the resynthesized one, with
``scan_en`` held at 0 (``make eco-equivalence``). A proof of the 1.0 netlist
against the resynthesis, meant to show a difference, had no verdict after
900 s and was stopped, so it shows nothing.

Sign-off
--------

The first run of the ECO configuration passed every check but ``record``,
since ``runs/signoff.csv`` had no row for it yet::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF FAIL porphyry_fac_eco1 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Coverage is 99.25% of lines and 98.75% of branches, and the mutants 27 of
30 and 20 of 20, with the three survivors of release 1.0 (runs record
*Mutant survivors*). The planted fault, which restores the 1.0 load of the
valid register, fails the bench. The goals then grew to the ECO's targets
and every setup and hold target of release 1.0, and a second run wrote the
record (run 17).
