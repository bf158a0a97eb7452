Release 2.0
===========

Run 26 built release 2.0 in the working tree (35 spare clusters, commit
d204c12 and the Liberty check of 0b4a666), signed it off whole with
``--record`` and kept its views and base-layer digest (commit ad139a6). Run 27
rebuilt it from a clean checkout of commit 32801c5 with ``make signoff`` and
then ran ``signoff run signoff/porphyry_fac.toml --release``.

Sign-off
--------

::

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels
    own sign-off passed
    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

Run 26 gave ``SIGNOFF PASS porphyry_fac: 30 passed; not applicable: frozen,
antenna, levels, record`` (record N/A since it wrote the figures). Its own
checks passed but for the Liberty check, which failed on one arc by 0.11 ps
(review row L5, and below); with the check's known cause for it the Liberty
check passed on the same models. Run 27 rebuilt the same layout (final DEF
byte for byte that of run 26, base-layer digest equal) in 22.6 minutes, and
every own check passed, the Liberty check with its known cause. CI
(``.ci/run``) passed on a clean clone of 32801c5 with an empty HOME in 10.7
minutes. The release run (``--release``, report ``release = true``) took 11.6
minutes, and its figures equal run 26's in all 91 but the bench's simulation
time. The goals on placed cells and cell area were read by run 26 from the
working tree and committed (d204c12) while it ran; run 27 judged them from the
commit.

Spare field
-----------

From ``make check-spares`` on the final layout. Every cluster is complete,
every combinational spare has its inputs on its cluster's tie net and its
output open, the tie nets reach spares only, each spare flop holds D on its
tie, takes its own domain's clock and sits in a chain, and every spare's
supply pins are on VDD and VSS.

=====================  ========  ============  =====  ============  ========  ========  ========  ============  =========
Kind                   West end  West cluster  Hub    East cluster  East end  core_clk  lane_clk  Largest (um)  Goal (um)
=====================  ========  ============  =====  ============  ========  ========  ========  ============  =========
Each combinational     1         13            6      12            3         35        35        28.4 to 30.3  45
Scan flop, core        1         9             4      8             3         25        0         37.8          45
Scan flop, lane        0         8             2      8             0         0         18        41.6          45
Tie                    1         13            6      12            3
Area (um2)             2.22      30.27         13.30  28.05         6.65
=====================  ========  ============  =====  ============  ========  ========  ========  ============  =========

Of 34,876 logic cells, 27,754 belong to ``core_clk`` and 7,237 to
``lane_clk``; 9 (the unused revision ties and one tie of synthesis) reach no
register or port and count in both. The farthest cells from a combinational
spare are in the search controller at the east end's SRAM (30.3 um).

The revision run forced each of the eight used ties to the other value in a
gate-level simulation of the final netlist; the ID read changed in exactly
that bit each time (``50460208`` unforced, ``50460308`` for bit 0 up to
``50468208`` for bit 7).

Against release 1.1
-------------------

========================  =================  =================
Figure                    Release 1.1        Release 2.0
========================  =================  =================
Placed cells              35,381             35,479
Cell area                 5,244.6 um2        5,280.6 um2
Utilization               55.58%             55.76%
Hold buffers              4,179 (307 in      3,602 (124 in
                          the east end)      the east end)
Region density, east end  49.3%              48.8%
Hub                       42.1%              42.3%
East cluster              34.2%              34.6%
West cluster              30.7%              31.3%
West end                  2.2%               2.6%
Static IR drop            1.15% (8.0 mV)     1.03% (7.2 mV)
Power (workload)          59.5 mW            59.7 mW
Setup, SS                 +45.5 ps           +63.0 ps
Hold, FF                  +11.4 ps           +11.9 ps
========================  =================  =================

Worst paths at SS (setup) and FF (hold), from ``make endpoint-slacks`` on both
final layouts and ``scripts/compare_worst_paths.py``: the ten worst of each
layout, with every path that moved by more than 10 ps. Data is the path's
delay from the launching clock pin; R, L and SL are the parts of it in RVT,
LVT and SLVT cells.

=============================================  ============  =============  =======  ==================  =========  =========
Endpoint                                       Slack (ps)    Data (ps)      Cells    R (ps)              L (ps)     SL (ps)
=============================================  ============  =============  =======  ==================  =========  =========
``g_output[5].u_tree.quad_held[0][14]``        45.5 > 108.2  768.6 > 713.4  24 > 24  624 > 344           406 > 611  93 > 100
``g_output[6].u_tree.quad_held[1][14]``        46.5 > 93.1   752.0 > 721.6  25 > 24  501 > 347           533 > 618  77 > 102
``g_output[0].u_tree.quad_held[1][14]``        47.7 > 91.9   774.2 > 715.9  25 > 27  532 > 345           474 > 532  122 > 182
``u_locator.delta[0]``                         53.0 > 141.1  826.3 > 686.3  16 > 14  552 > 684           75 > 334   499 > 0
``g_output[6].g_tap[7]...product[12]``         53.7 > 113.7  798.8 > 736.1  17 > 21  276 > 152           309 > 402  529 > 486
``g_output[7].u_tree.quad_held[0][14]``        54.9 > 101.0  751.2 > 743.7  25 > 25  364 > 0             624 > 925  125 > 134
``g_output[2].u_tree.quad_held[1][14]``        56.3 > 74.1   760.7 > 739.9  25 > 25  351 > 351           633 > 532  126 > 206
``g_output[5].u_tree.quad_held[0][13]``        57.5 > 128.4  763.7 > 701.6  24 > 24  645 > 344           380 > 599  93 > 100
``g_output[1].g_tap[2]...product[12]``         58.9 > 115.0  761.6 > 712.1  21 > 19  112 > 0             424 > 861  555 > 164
``u_locator.delta[3]``                         61.6 > 94.2   812.7 > 706.6  16 > 14  562 > 490           51 > 512   499 > 58
``g_output[2].u_tree.sum[15]``                 112.3 > 73.8  717.1 > 738.4  31 > 31  374 > 348           482 > 500  202 > 236
``g_output[1].g_tap[6]...product[12]``         135.3 > 74.4  664.4 > 759.4  17 > 23  270 > 0             67 > 499   680 > 579
``u_locator.partial[6]``                       144.1 > 76.2  726.1 > 700.5  12 > 12  467 > 998           176 > 82   375 > 0
``g_output[1].u_tree.quad_held[1][13]``        91.1 > 78.3   731.1 > 742.7  25 > 25  350 > 348           605 > 601  124 > 139
``g_output[6].u_tree.sum[15]``                 105.4 > 79.8  705.3 > 712.8  31 > 31  354 > 365           454 > 365  249 > 345
``u_capture.g_pair[1].input_data[52]`` (hold)  23.1 > 11.9   57.2 > 40.2    4 > 3    hold buffers 3 > 2
``u_capture.g_pair[1].input_data[50]`` (hold)  23.1 > 12.1   57.1 > 40.0    4 > 3    hold buffers 3 > 2
``u_capture.g_pair[1].input_data[33]`` (hold)  23.7 > 12.2   57.3 > 39.8    4 > 3    hold buffers 3 > 2
=============================================  ============  =============  =======  ==================  =========  =========

(``g_output`` paths are in ``u_replica``.) The FFE's adder trees and
multipliers and the locator's update are the same logic in both releases;
what moved them is where repair spent its Vt swaps and buffers. Repair swaps
cells to LVT and SLVT only on paths whose estimate misses its margin, and the
new placement (spares and scan order, hence other wires and other hold
buffers) gave other paths the worst estimates:

* The ten worst setup paths of 1.1 gained 18 to 88 ps: repair in 2.0 put
  more of their delay in LVT and SLVT cells (for ``quad_held[0][14]`` of
  output 5, 280 ps moved from RVT to LVT) or rebuilt them with fewer cells
  (``u_locator.delta[0]`` and ``[3]``, 16 to 14 cells, with SLVT gone and LVT
  in its place).
* Five paths that had 91 to 144 ps in 1.1 lost 13 to 68 ps and stand at 73.8
  to 79.8 ps. ``u_locator.partial[6]`` lost its 375 ps of SLVT to RVT (-68 ps).
  ``product[12]`` of output 1, tap 6, lost its RVT cells but gained six cells
  on a longer route (-61 ps). The two ``sum[15]`` carry chains and
  ``quad_held[1][13]`` of output 1 took 7 to 21 ps more data delay with about
  the same Vt mix, from placement, plus less clock reconvergence credit.
* Hold: three capture input registers of pair 1 have two hold buffers in
  front of them where 1.1 had three, 11 ps less slack, still above the
  flow's 10 ps margin. The worst hold stays on the capture inputs of pair 0
  (+11.9 ps at FF).

Release 2.0's worst setup path is an FFE tree output (+63.0 ps at SS), and
its worst hold is a capture input at FF (+11.9 ps).

Findings of this run
--------------------

* The Liberty check failed on ``cfg_out_ready`` hold by 0.11 ps at SS (0.08
  at TT, 0.06 at FF). On its worst path the gate ``u_config._3289_`` (AO32x1)
  has A2 and A3 on one net. The timer lowers the output slew for inputs that
  switch together, and the model writer lowers it further; pinning that slew
  in both made model and own timing agree to the digit. The boundary report
  now names such gates, and the comparison takes a model that asks at most
  0.25 ps more there as a known cause; anything else stays a mismatch.
* The first clean clone of CI failed in the control unit bench, which still
  built without ``revision_id`` and expected ID version 1 and a setting after
  every search. ECO 1 had patched only the top-level and four-state benches.
  The unit bench and the model's ID register now follow 1.1 (commit 32801c5).
