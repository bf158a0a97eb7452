ECO 2 on release 2.0
====================

ECO 2 adds STATUS bit 9, ``results_current``, and ID version 3 to release 2.0
in metal alone (plan, section ECO 2). The runs below are the ECO stage on the
rebuilt layout of 2.0, its equivalence proofs, and the first two sign-off
runs of ``signoff/porphyry_fac_eco2.toml`` (runs 28 and 29).

Order
-----

The specification (commit 0b57eb8) came first. The plan's gate list, spares,
nets and ``nets_rerouted`` margin, with the sign-off configuration and its
goals, were committed in b6d0839, before the first run of the ECO stage. The
stage, the proof's name hint and the views followed (41c244a, 5dee5c2), then
the model and bench patches (e69de20). Run 28 was the first sign-off run of
the ECO, on e69de20 with only CI targets and documents changed in the working
tree.

Start
-----

``make eco-start`` rebuilt release 2.0 from its committed files and checked
its base-layer digest before the stage:

::

    base layers: 95251 instances, sha256 8a1dc8d3a37d8e0f: PASS

The first run of the stage stopped before it wrote a database, because the
revision nets' names hold escaped brackets in the database. The second run
wired the plan's gates unchanged and routed in under a second of detailed
routing (one violation after the first pass, none after the second):

::

    14 nets routed again: eco2_clear eco2_flag eco2_flag_next eco2_push_second_9 net2117 net2213 net5 net5260
      spare_config_4_flop_core_QN spare_config_4_low u_config._0697_ u_config._1246_ u_config._1950_
      {u_config.u_revision.g_bit\[0\].low}
    cells unchanged: 95251

The detailed router's own check then found no violation (its message is kept
in the tools folder's excerpts note).

Gates as made
-------------

==========================  ========  ================================================================
Spare                       Cell      Pins
==========================  ========  ================================================================
spare_config_4_nand2        NAND2x1   A=net5 B=net2213 Y=eco2_clear
spare_config_4_aoi21        AOI21x1   A1=u_config._0697_ A2=spare_config_4_flop_core_QN B=eco2_clear
                                      Y=eco2_flag_next
spare_config_4_flop_core    SDFHx1    CLK=clknet_leaf_23_core_clk D=eco2_flag_next SE=net2227
                                      SI=u_config._0708_ QN=spare_config_4_flop_core_QN
spare_config_4_inv          INVx1     A=spare_config_4_flop_core_QN Y=eco2_flag
spare_config_4_ao31         AO31x2    A1=net2117 A2=net5260 A3=eco2_flag B=u_config._1246_
                                      Y=eco2_push_second_9
==========================  ========  ================================================================

Pin B3 of ``u_config._2579_`` moved from the TIELO of version bit 0 to its
TIEHI. The spare check of the ECO layout lists these five spares as used and
holds the other 598 cells of the field to the 2.0 rules. The field that is
left keeps every kind within the 45 um goal: the largest distance grew to
32.9 um (INV), 33.3 um (NAND2), 33.1 um (AOI21) and 33.2 um (AO31) from 28.4
to 30.3 um, and stayed 37.8 um for core flops and 41.6 um for lane flops.

Frozen figures
--------------

Sign-off ``frozen`` against the rebuilt DEF of 2.0 kept ports, pins, pin
order, outline, base layers and clock tree (0 changes each). The goals:

=====================  ==========  ========
Figure                 Goal        Run 28
=====================  ==========  ========
``cells_added``        0           0
``cells_removed``      0           0
``cells_resized``      0           0
``cells_moved``        0           0
``nets_rerouted``      at most 20  18
=====================  ==========  ========

An own comparison of every net of the two DEFs found the 14 listed nets and
four more: ``_2068_``, ``_2072_``, ``net2118`` and ``u_config._1291_``. Each
moved by one or two tracks on M2 to M5 between x = 113.7 and 113.9 um and
y = 49.6 and 50.1 um, at the pins of ``u_config._2635_`` and
``u_config._2659_``, two loads of ``net2117``. That net lost its wires and
was routed again in full, and the detailed router's first pass found one
spacing violation there, which its second pass cleared by moving these
neighbours. None of the four is a clock net.

Clock wiring
------------

``compare-clock-wiring`` read 475 clock nets in each DEF (every net with
``USE CLOCK``; 309 reach a register or clock gate, 34 an SRAM clock pin) and
found their pins and wiring equal, so the fallback with the other nets held
as special wiring was not needed. Its self-test fails as it must:

::

    == case one clock wire moved by a track
    FAIL  _1157_: wiring 1 items removed, 1 added
    == case one clock pin taken off its net
    FAIL  clknet_0_u_config__0710_: pins removed u_config.command[9]$_DFF_P_/CLK

Touched paths
-------------

``make eco-timing-change`` compares every endpoint of the two layouts in
sign-off's timer. The worst slacks did not move: setup +63.03 ps at SS,
hold +11.91 ps at FF. The spare flop's D pin was tied in 2.0 and is timed
now. Groups of endpoints that moved by more than 1 ps, ``func`` mode:

==============================================  ================  ================  ===============
Endpoints                                       Setup SS (ps)     Setup FF (ps)     Hold FF (ps)
==============================================  ================  ================  ===============
``spare_config_4_flop_core/D`` (new)            +215.9            +541.2            +36.5
``entry_word[9]`` of the ten queue entries      up to -50.2,      up to -16.0,      under 1 ps
                                                least +256.5      least +582.0
``u_config.u_capture`` (arm_request,            -12.4 to -15.4,   -6.7 to -8.9,     arm_request SI
capture_lane, capture_complete, capture_armed)  least +224.2      least +540.3      +9.4, now +28.3
``u_search`` registers behind                   -10.7 to -12.2,   -5.4 to -6.8,     under 1 ps
``search_start``                                least +310.5      least +620.6
``u_crossbar.access_pair`` SI (chain after      -12.5             -6.7              +5.7, now +38.6
``search_start``)
==============================================  ================  ================  ===============

At SS 176 setup endpoints moved by more than 1 ps. Beside the groups above
they are ``u_config.command``, ``table_low_word`` and ``table_high_word``
(up to -13.1 ps, least +392.5), ``u_config.status`` and ``respond_two``
(-11.0 to -12.4, least +250.7), and registers of the crossbar, the replica
and the response pointers (1.1 to 2.3 ps). The least slack of any moved
endpoint is +224.2 ps (``capture_lane`` at SS). The ``u_search`` registers
lost slack because the AOI21 now loads ``u_config._0697_``, which carries
``search_start`` to the search controller, and the AO31 puts one gate in
front of the queue entries' bit 9. Hold moved by at most 1.0 ps the wrong
way at any endpoint, at SS, TT and FF.

Equivalence
-----------

The resynthesis of the patched RTL was proved equivalent to the patched RTL.
The first proof of the ECO netlist against the resynthesis ended after
521 s of search without a verdict. The checker reported registers without a
partner, among them the scan lockup latches, and no relation between the
registers (its lines are kept in the tools folder's excerpts note).

The spare flop's name differs from that of the resynthesized register
``u_config.search_since_arm``, so the checker found no partner for it. With
the flop named after that register in the proof's copy of the netlist
(``eco/register_names.txt``), the proof ended equivalent in 10 s. Sign-off's
``equiv`` proved 6,525 of 6,525 registers' next states against the
resynthesis, and ``rtl`` 5,693 of 6,535 against the patched RTL, with 842
compare points in the error locator's datapath resting on 64 random runs of
20,000 cycles, as in 2.0 (841 of 22,001).

The proof sees the change. The netlist of release 2.0 against the ECO's
resynthesis, with the same name hint (``make eco-equivalence-release20``,
after the release run), ended not equivalent in 10 to 16 minutes on eight
threads, with 21 differing points, all of those it names at bits 8 and 9 of
the queue entries and at ``cfg_out_data[8]``, where it found the first
difference 24 cycles after reset (the checker's lines are kept in the tools
folder's excerpts note).

Given the ECO's own netlist in its place, the target fails, as it must.

Bench
-----

The new run (``+test=noclean +then=results``, review rows T1, T2, M2) and the
patched STATUS checks pass on the patched RTL, 12 runs. On the RTL of 2.0,
with the ID expectation at version 2, ``make eco-bench-release20`` fails at
24 checks, all of STATUS bit 9. The first lines:

::

    ERROR at 25440.500 ns, core cycle 25440: STATUS after search: STATUS bit 9 (results_current) is 0, expected 1 (STATUS 0b06004a)
    ERROR at 25451.500 ns, core cycle 25451: STATUS after the first search: STATUS bit 9 (results_current) is 0, expected 1 (STATUS 0b06004a)
    ERROR at 25810.500 ns, core cycle 25810: STATUS after the reads: STATUS bit 9 (results_current) is 0, expected 1 (STATUS 0b06004a)

The planted fault ``eco2_arm_kept`` (the flag not cleared by an accepted
``CAPTURE_ARM``) failed sign-off's bench in the ranking run:

::

    ERROR at 17832.500 ns, core cycle 17832: STATUS 070602ce after a CAPTURE_ARM: STATUS bit 9 (results_current) is 1, expected 0

Coverage of the patched RTL is 99.26% of lines and 98.77% of branches;
mutants 27 of 30 and 20 of 20 in control logic, as for 2.0.

Sign-off
--------

Run 28 passed every check but ``record``, which had no row for the new
configuration:

::

    SIGNOFF FAIL porphyry_fac_eco2 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Run 29 repeated it with ``--record`` and wrote the configuration's rows into
``signoff.csv``. The own checks of the ECO layout (``make eco-signoff-own``)
passed: floorplan and scan targets, SLVT 5.4%, read latency 5 cycles from
every bank, abstract and abstract against 1.1, Liberty check, scan shift of
16 chains on the ECO netlist, four-state reset of the patched RTL, the
resynthesis and the ECO netlist (ID 50460308), revision ties (bit 0 now from
its TIEHI), spare field with the used list, base-layer digest, and the clock
wiring comparison.

Not done
--------

* The fallback routing with other nets held as special wiring was written
  into the plan but not built, since no clock net moved.
* The four neighbour nets' endpoints are among those above; no run measured
  their own wires' delays apart from the endpoint slacks.
