Porphyry-FAC runs
=================

One row a run that decided something. ``signoff.csv`` is written by
``signoff run signoff/porphyry_fac.toml --record`` (and
``signoff/porphyry_fac_compact.toml`` for the compact derivative) and holds
the main figures that later sign-off runs are compared with. Slacks are at SS (0.63 V, 100 C) with
5% OCV and the clock uncertainties, in the ``func`` mode, with ideal clocks
until the clock tree is built. SRAM figures rest on typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / lane (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 85d04da
     - synthesis, P = 8
     - -66.7 (estimate)
     - -2,299 (estimate)
     - n/a
     - n/a
     - n/a
     - 3,895 cells, 5,899 macros
     - `Trial synthesis <001-trial-synthesis.rst>`_
   * - 2
     - 3ab4810 less its landing register
     - placement repair
     - -17.8 / +564.5
     - n/a
     - -8.95
     - 0.098 (placer)
     - n/a
     - util. 45.0%
     - `First placement <002-first-placement.rst>`_
   * - 3
     - 3ab4810
     - placement repair
     - +8.8 / +441
     - 0
     - -5.0
     - 0.098 (placer)
     - n/a
     - util. 45.3%
     - `Placement with the landing register <003-placement-landing-register.rst>`_
   * - 4
     - 897f9ea, earlier state
     - placement repair, frozen outline
     - +15.7 / n/a
     - n/a
     - -5.1 (ideal)
     - n/a
     - 83 slew misses
     - util. 53.5%
     - `Frozen outline <005-frozen-outline.rst>`_
   * - 5
     - 897f9ea, earlier state
     - detailed route
     - -185 (sign-off)
     - n/a
     - -47 func, -50 shift
     - 0
     - 688 (pins off track), then 0
     - n/a
     - `First routed layout <006-first-route.rst>`_
   * - 6 to 10
     - 897f9ea
     - GDS, whole sign-off
     - +45.5 / +424.5 (SS, extracted)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 5,252.7 cells, util. 55.6%
     - `Routed sign-off <007-routed-signoff.rst>`_
   * - 11
     - bcf27a2
     - clean rebuild, whole sign-off
     - +45.5 / +424.5 (SS, extracted)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 5,243.9 cells, core 20,252
     - `Sign-off from a clean checkout <008-clean-signoff.rst>`_
   * - 12
     - 9163206
     - clean rebuild, whole sign-off
     - +45.5 / +424.5 (SS, extracted)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 5,243.9 cells, core 20,252
     - `Sign-off from a clean checkout <008-clean-signoff.rst>`_
   * - 13
     - 44bda85, layout of run 12
     - routed reports against sign-off, every endpoint
     - +45.49 (SS), +250.44 (TT), +303.53 (FF)
     - 0
     - +11.44 (FF)
     - 0
     - 0
     - unchanged
     - `Routed timing against sign-off <009-routed-timing-correlation.rst>`_
   * - 14
     - 7f3fb89, layout of run 12
     - Liberty models against own boundary timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
     - `Liberty models against the block's own timing <010-liberty-models.rst>`_
   * - 15
     - 1f9d7ac
     - clean rebuild, whole sign-off, release
     - +45.5 / +424.5 (SS, extracted)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 5,243.9 cells, core 20,252
     - `Release 1.0 <011-release.rst>`_
   * - 16
     - 0a92545, database of run 15
     - ECO 1 stage, sign-off of the ECO
     - +45.5 / +424.5 (SS, extracted)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 5,244.6 cells (4 added)
     - `ECO 1 on release 1.0 <012-eco1.rst>`_
   * - 17
     - 43445cc, layout of run 16
     - ECO sign-off with goals, recorded
     - +45.5 / +424.5 (SS, extracted)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 5,244.6 cells (4 added)
     - `ECO 1 on release 1.0 <012-eco1.rst>`_
   * - 18
     - 672cc19
     - clean rebuild, sign-off of 1.0 and of the ECO, release
     - +45.5 / +424.5 (SS, extracted)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 5,244.6 cells (4 added)
     - `Release 1.1 <013-release-1.1.rst>`_
   * - 19
     - 4c2e1eb and the spare stage
     - final layout, 33 clusters
     - +39.6 (SS, extracted)
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - east end 51.1% FAIL
     - `Spare field <014-spare-field.rst>`_
   * - 20 to 21
     - same, table SRAM clock changes
     - final layout
     - not timed
     - n/a
     - not timed
     - 0
     - 0
     - east end 50.9%, 50.2% FAIL
     - `Spare field <014-spare-field.rst>`_
   * - 22
     - same, scan order by clock gate
     - final layout, equivalence
     - +59.0 (SS, extracted)
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - east end 48.7%
     - `Spare field <014-spare-field.rst>`_
   * - 23 to 24
     - 19acdb7, revision nets kept
     - final layout
     - not timed
     - n/a
     - not timed
     - 0
     - 0
     - east end 49.9%, 50.7% FAIL
     - `Spare field <014-spare-field.rst>`_
   * - 25
     - 9ef98f9
     - final layout, sign-off of 22 checks
     - +35.9 (SS, extracted)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 5,263.3 cells, east end 49.1%
     - `Spare field <014-spare-field.rst>`_
   * - 26
     - d204c12, Liberty check of 0b4a666
     - whole sign-off, recorded
     - +63.0 / +409.5 (SS, extracted)
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 5,280.6 cells, east end 48.8%
     - `Release 2.0 <015-release-2.0.rst>`_
   * - 27
     - 32801c5
     - clean rebuild, whole sign-off, release
     - +63.0 (SS, extracted)
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 5,280.6 cells
     - `Release 2.0 <015-release-2.0.rst>`_
   * - 28
     - e69de20
     - ECO 2 on the rebuilt 2.0 layout, first whole sign-off of the ECO
     - +63.0 (SS, extracted)
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 5,280.6 cells, 18 nets rerouted
     - `ECO 2 <016-eco2.rst>`_
   * - 29
     - e69de20
     - the same, with ``--record``
     - +63.0 (SS, extracted)
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 5,280.6 cells
     - `ECO 2 <016-eco2.rst>`_
   * - 30
     - 307e4ba
     - clean rebuild of 2.0 and ECO 2, whole sign-off of both, release
     - +63.0 (SS, extracted)
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 5,280.6 cells, 18 nets rerouted
     - `Release 2.1 <017-release-2.1.rst>`_

   * - 31
     - 63355e2
     - fold-in of ECO 2 laid out with the flow of 2.0, ``--only power``
     - +43.1 (router)
     - n/a
     - +11.7 (router)
     - 0
     - 0
     - cell power 12.284 mW
     - `Power recovery <018-power-recovery.rst>`_
   * - 32
     - 1e18893
     - replica pipeline without product and sum registers, ``--only power``; clock bounds failed
     - +31.2 (router)
     - n/a
     - +9.7 (router)
     - 0
     - 0
     - cell power 10.105 mW
     - `Power recovery <018-power-recovery.rst>`_
   * - 33
     - ce142b4
     - sink cluster bounds and SLVT leaf drivers, ``--only power``; shift bound 0.09 ps short
     - +17.6 (router)
     - n/a
     - +10.6 (router)
     - 0
     - 0
     - cell power 9.990 mW
     - `Power recovery <018-power-recovery.rst>`_
   * - 34
     - ce142b4
     - run 33 with 20 ps more hold at the capture done synchronizer; core mean 7.6 ps late
     - +27.2 (router)
     - n/a
     - +10.2 (router)
     - 0
     - 0
     - n/a
     - `Power recovery <018-power-recovery.rst>`_
   * - 35
     - 9acb299
     - clock trim stage on run 34's routed layout, whole sign-off with ``--record``
     - +33.5 (SS, extracted)
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - cell power 10.057 mW, 4,856.3 cells
     - `Power recovery <018-power-recovery.rst>`_
   * - 36
     - 9acb299
     - clean rebuild, whole sign-off with own checks, release
     - +33.5 (SS, extracted)
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - cell power 10.057 mW, 4,856.3 cells
     - `Release 3.0 <019-release-3.0.rst>`_
   * - 37
     - e2c4e6f
     - 3.0's RTL and flow at ``core_clk`` 800 ps, to the routed layout and sign-off's power check
     - +18.46 (SS, extracted)
     - n/a
     - +11.73 (FF)
     - 0
     - n/a
     - 4,960.5, 34,452 placed cells, cell power 12.902 mW
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 38
     - 41326e7
     - port paths by design: gates at the pins, reset branches, setting band, response queue from registers, chain reversal
     - +18.18 (SS, extracted)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 39
     - 41326e7 less the response queue change
     - run 38 without the response queue change; ``cfg_out_ready`` +4.3 ps
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 40
     - 41326e7
     - run 38 rebuilt with views; lane mean 10.3 ps late after trim
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 41
     - 8c211b8 with the lane root at the pin
     - lane tree root beside the ``lane_clk`` pin; lane mean before trim 199.3 ps at SS
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 42
     - 702ad4c
     - bank write gates off the lane tree, trim by level; whole sign-off failed ``electrical``, ``goals``, ``faults``
     - +22.54 (SS, extracted)
     - n/a
     - +12.03 (FF)
     - 0
     - n/a
     - 5,215.2, 37,593 placed cells, cell power 13.399 mW
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 43
     - 702ad4c with the changes of 23d5302 and the port buffers
     - bank write gate and its buffer beside the capture write gate; port buffers after the gates
     - +22.5 (SS, extracted)
     - n/a
     - +12.0 (FF)
     - 0
     - n/a
     - 34,802 placed cells
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 44
     - 9684f13
     - reset inverters beside the synchronizer
     - +19.87 (SS, extracted)
     - n/a
     - +8.20 (FF)
     - 0
     - n/a
     - n/a
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 45
     - 3a4abc8
     - ``make signoff`` on run 44's layout; ``record`` failed as expected, own spare check failed (two spare flops sized), floorplan check could not start
     - +19.87 (SS, extracted)
     - 0
     - +8.20 (FF)
     - 0
     - 0
     - 5,002.8, 34,933 placed cells, cell power 13.199 mW
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 46
     - 3a4abc8 and 9acb299
     - glitch power of 3.0's layout (+13.6%) and run 44's (stopped on unknown SRAM read data)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 47
     - c8d46f6
     - repair keeps the spare flops from sizing; core mean 248.9 ps
     - +13.47 (SS, extracted)
     - n/a
     - +10.28 (FF)
     - 0
     - n/a
     - n/a
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 48
     - 4f54f7e
     - single-load core trunk buffer taken out; ``--record`` sign-off passed, own floorplan check failed (east end 51.1%)
     - +6.75 (SS, extracted)
     - 0
     - +9.95 (FF)
     - 0
     - 0
     - 5,047.5, cell power 13.413 mW
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 49
     - 0bd8b23, views and record 5e20efd
     - search registers that serve the west out of the east end's region; sign-off with ``--record``, own checks, glitch power
     - +20.74 (SS, extracted)
     - 0
     - +9.68 (FF)
     - 0
     - 0
     - 5,001.8, 34,831 placed cells, cell power 13.231 mW
     - `Release 4.0: paths at 800 ps <020-grade-800ps.rst>`_
   * - 50
     - 5e20efd
     - clean rebuild, whole sign-off with own checks, release
     - +20.74 (SS, extracted)
     - 0
     - +9.68 (FF)
     - 0
     - 0
     - 5,001.8, cell power 13.231 mW
     - `Release 4.0 <021-release-4.0.rst>`_
   * - 51
     - 6a2546f
     - base rebuilt from the scripts of both layouts: final DEF equal to 4.0's, digest bee8c307efd53150
     - +20.74 (SS, extracted)
     - 0
     - +9.68 (FF)
     - 0
     - 0
     - 5,001.8
     - `Release 5.0: compact derivative <022-compact-derivative.rst>`_
   * - 52
     - 6a2546f
     - compact trial: 4.0's regions scaled, placement and global route
     - +12.1 (SS, global route)
     - 0
     - +10.2
     - 70 gcells
     - n/a
     - east end 83.5% placed
     - `Release 5.0: compact derivative <022-compact-derivative.rst>`_
   * - 53
     - 72d6dde and a settings switch, not kept
     - compact placement studies, six region assignments
     - +8.0 to -8.9 (placed, worst logic kind)
     - n/a
     - n/a
     - 38 to 53 gcells (two cases)
     - n/a
     - hub 50.1 to 56.5%, east end 32.3 to 59.3%
     - `Release 5.0: compact derivative <022-compact-derivative.rst>`_
   * - 54
     - 05d64af
     - compact: syndrome and locator share a region, search controller unfenced, to the final layout
     - +21.77 (SS, extracted)
     - 0
     - +11.79 (FF)
     - 0
     - 0
     - hub 50.6%, east end 53.3%
     - `Release 5.0: compact derivative <022-compact-derivative.rst>`_
   * - 55
     - 05d64af
     - sign-off of run 54 with ``--record``; own clock bounds fail on the shift skew (20.66 ps at FF)
     - +21.77
     - 0
     - +11.79
     - 0
     - 0
     - 4,945.6, cell power 13.203 mW
     - `Release 5.0: compact derivative <022-compact-derivative.rst>`_
   * - 56
     - 05d64af and working tree
     - inter-clock hold uncertainty in the repairs, spare flops kept and freed: no change
     - +24.07
     - 0
     - +11.76
     - 0
     - 0
     - n/a
     - `Release 5.0: compact derivative <022-compact-derivative.rst>`_
   * - 57
     - bbd927d
     - compact: 36 ps minimum delay from scan_en to lane registers in the hold repairs
     - +22.58 (SS, extracted)
     - 0
     - +11.71 (FF)
     - 0
     - 0
     - shift skew 44.17 and 52.95 ps at FF
     - `Release 5.0: compact derivative <022-compact-derivative.rst>`_
   * - 58
     - bbd927d, views and record 8168c2b
     - sign-off of run 57 with ``--record``, own checks, glitch power
     - +22.58
     - 0
     - +11.71
     - 0
     - 0
     - 4,961.1, 34,052 placed cells, cell power 13.297 mW
     - `Release 5.0: compact derivative <022-compact-derivative.rst>`_
   * - 59
     - 0d07443
     - clean rebuild of both products, whole sign-off of each with own checks, ``--release`` on each
     - +20.74 base, +22.58 compact (SS, extracted)
     - 0
     - +9.68 base, +11.71 compact (FF)
     - 0
     - 0
     - 5,001.8 and 4,961.1; cell power 13.231 and 13.297 mW
     - `Release 5.0 <023-release-5.0.rst>`_
   * - 60
     - 0d07443
     - glitch power of both 5.0 layouts with the replay that loads the SRAM state, twice each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - glitch +1.884 mW (+13.2%) base, +1.685 mW (+11.7%) compact, both runs equal
     - plan, section Release 6.0, Baseline
   * - 61
     - 0d07443
     - power split of both 5.0 layouts (runs 49 and 57): class, unit, buffers by reason, clock levels, holding groups, low-Vt cells by slack, hot leakage
     - +20.7 base, +22.6 compact (cell slack, SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - hot leakage 0.404 and 0.405 mW
     - plan, section Release 6.0, Baseline
   * - 62
     - 5ed65e0 and a trial line
     - both products to GDS with the shift skew rule in the layout constraints and the router's own power recovery after the last setup repair
     - +11.0 base at global route (flow's estimate)
     - 0
     - n/a
     - 16 gcell edges over
     - 0
     - router's recovery changed no cell at a margin of 10 or 0 ps
     - `Power recovery at 800 ps <024-power-recovery-800ps.rst>`_
   * - 63
     - eef2356
     - both products to GDS with the threshold recovery stage on the extracted layout; sign-off's power check only
     - +12.4 base, +12.8 compact (flow's extraction, SS)
     - 0
     - +10.3 base, +12.4 compact (flow, FF)
     - n/a
     - 0
     - cell power 12.957 base, 12.896 compact (sign-off)
     - `Power recovery at 800 ps <024-power-recovery-800ps.rst>`_
   * - 64
     - 8cca6ef (trial tree)
     - both products with the clock gates of the RTL and the recovery before the clock trim; whole sign-off of the base, sign-off's slack and power of the compact
     - -5.9 base (sign-off, SS), met compact
     - -109 base (sign-off)
     - n/a
     - n/a
     - 0
     - cell power 12.499 base, 12.489 compact (sign-off)
     - `Power recovery at 800 ps <024-power-recovery-800ps.rst>`_
   * - 65
     - 8cca6ef (trial tree)
     - clock trim before recovery; the base's core tree trimmed to SLVT and RVT levels; compact whole sign-off stopped on three slew misses
     - +2.3 base before recovery (flow)
     - 0
     - n/a
     - n/a
     - 0
     - slew 334.8 ps against 320 ps on three compact pins
     - `Power recovery at 800 ps <024-power-recovery-800ps.rst>`_
   * - 66
     - 8cca6ef
     - trees built within 3.5 ps kept, slew held in recovery; whole sign-off and own checks of the base, sign-off's slack, electrical and power of the compact, glitch power of both
     - +6.1 base (sign-off), met compact
     - 0
     - +8.8 base (sign-off, FF)
     - n/a
     - 0
     - cell power 12.479 base, 12.484 compact; glitch +1.921 and +2.023 mW; base reset input 181.1 ps at SS against 168.0
     - `Power recovery at 800 ps <024-power-recovery-800ps.rst>`_
   * - 67
     - 6dad5c1
     - syndrome unit and locator left as built by recovery; glitch power of both
     - +6.0 base, +12.2 compact (flow)
     - 0
     - n/a
     - n/a
     - 0
     - glitch +1.929 and +1.981 mW; compact set_valid +39.6 ps (flow) against +90.7 in 5.0
     - `Power recovery at 800 ps <024-power-recovery-800ps.rst>`_
   * - 68
     - 6dad5c1 (trial tree)
     - recovery leaves the cells between ports and registers; compact reset inputs 171.5 and 175.3 ps at SS against 139.1 and 164.6
     - +5.8 base, +12.2 compact (flow)
     - 0
     - n/a
     - n/a
     - 0
     - cell power 12.487 base, 12.494 compact (own estimate)
     - `Power recovery at 800 ps <024-power-recovery-800ps.rst>`_
   * - 69
     - 844083a (trial tree)
     - ECO stage timed from the routed mean, surplus hold buffers on the reset inputs taken back
     - +5.8 base, +12.2 compact (flow)
     - 0
     - n/a
     - n/a
     - 0
     - reset inputs at or below 5.0's but the compact's core_rst_n at TT and FF (+1.6, +1.2 ps)
     - `Power recovery at 800 ps <024-power-recovery-800ps.rst>`_
   * - 70
     - 67434c0
     - the last hold buffer of a reset input to a lower threshold where hold allows; both products to GDS, views kept, glitch power, reset inputs, port paths
     - +5.8 base, +12.1 compact (flow)
     - 0
     - +9.0 base, +8.5 compact (flow, FF)
     - n/a
     - 0
     - glitch +1.946 and +1.980 mW; every reset input at or below 5.0's
     - `Power recovery at 800 ps <024-power-recovery-800ps.rst>`_
   * - 71
     - b3bf885
     - sign-off's record of both run 70 layouts (``--record``, ten groups)
     - +6.0 base, +12.8 compact (sign-off, SS)
     - 0
     - +9.0 base, +8.5 compact (sign-off, FF)
     - n/a
     - 0
     - 5,038.9 and 5,016.3; cell power 12.510 and 12.516 mW
     - `Power recovery at 800 ps <024-power-recovery-800ps.rst>`_
   * - 72
     - 67434c0
     - release run: clean clone beside the lock, ``make signoff`` of both products, ``--release`` on the base
     - +6.0 base (sign-off, SS)
     - 0
     - +9.0 base (sign-off, FF)
     - 0
     - 0
     - base SIGNOFF PASS and own checks passed; compact failed ``rebuilt`` (clock trim aimed at the base's means)
     - `Release 6.0 <025-release-6.0.rst>`_
   * - 73
     - 83811b1
     - release run of the derivative: clean clone beside the lock, ``make signoff-compact``, ``--release``
     - +12.8 compact (sign-off, SS)
     - 0
     - +8.5 compact (sign-off, FF)
     - 0
     - 0
     - compact SIGNOFF PASS and own checks passed; ``--release`` SIGNOFF PASS, 31 passed
     - `Release 6.0 <025-release-6.0.rst>`_
   * - 74
     - 50f4a47
     - configuration inputs' cone at SLVT and kept from sizing at placement; recovery leaves the ports' first and last registers; both products to the final layout
     - +37.6 base, +17.7 compact (port group, flow)
     - 0
     - n/a
     - n/a
     - n/a
     - derivative's cone logic frozen at placement sizes, +30 ps on its path
     - `Open items of 6.0 <026-open-items-6.0.rst>`_
   * - 75
     - 3e90353
     - cone taken to SLVT after the router's setup sizing, nothing kept
     - +35.0 base, +22.2 compact (port group, flow)
     - 0
     - n/a
     - n/a
     - n/a
     - router's hold repair took the derivative's port buffer back to RVT
     - `Open items of 6.0 <026-open-items-6.0.rst>`_
   * - 76
     - 553dca8
     - setup fix: port buffers kept from placement on; glitch power and sign-off's slack, electrical and power of both
     - +12.8 base, +12.6 compact (sign-off); port group +35.0 and +32.1 (flow)
     - 0
     - +11.3 base, +7.2 compact (sign-off)
     - n/a
     - n/a
     - cell power 12.449 and 12.454 mW; glitch +1.859 and +1.974 mW
     - `Open items of 6.0 <026-open-items-6.0.rst>`_
   * - 77
     - c97c6a4
     - glitch attempt: recovery leaves the syndrome unit's and locator's repair cells
     - +12.8 base, +12.6 compact (sign-off)
     - 0
     - +11.3 base, +7.2 compact (sign-off)
     - n/a
     - n/a
     - cell power 12.453 and 12.461 mW; glitch +1.815 and +1.922 mW (kept)
     - `Open items of 6.0 <026-open-items-6.0.rst>`_
   * - 78
     - 669de07
     - glitch attempt: recovery refuses swaps that widen a load's arrival spread
     - +12.4 base, +12.4 compact (sign-off)
     - 0
     - +11.3 base, +7.2 compact (sign-off)
     - n/a
     - n/a
     - cell power 12.534 and 12.543 mW; glitch +1.763 and +1.897 mW; sum rose, taken back (e461e1a)
     - `Open items of 6.0 <026-open-items-6.0.rst>`_
   * - 79
     - e461e1a
     - run 77's recovery again after the rule was taken back
     - as run 77
     - 0
     - as run 77
     - n/a
     - n/a
     - final DEFs equal run 77's
     - `Open items of 6.0 <026-open-items-6.0.rst>`_
   * - 80
     - 33f2df0
     - release run stopped after the base's sign-off: views and base-layer digests of the new layouts not committed
     - +12.8 base (sign-off, SS)
     - 0
     - +11.3 base (sign-off, FF)
     - 0
     - 0
     - ``rebuilt`` 1 of 9 and the base-layer digest check failed
     - `Release 6.1 <027-release-6.1.rst>`_
   * - 81
     - ec0ee77
     - release run: one clean clone beside the lock, ``make signoff`` of both products, ``--release`` on each
     - +12.8 base, +12.6 compact (sign-off, SS)
     - 0
     - +11.3 base, +7.2 compact (sign-off, FF)
     - 0
     - 0
     - 5,023.9 and 5,008.8; cell power 12.452 and 12.461 mW; both SIGNOFF PASS, own checks passed, compact glitch open
     - `Release 6.1 <027-release-6.1.rst>`_
   * - 82
     - ec0ee77
     - sign-off's record of both run 81 layouts (``--record``, ten groups)
     - +12.8 base, +12.6 compact (sign-off, SS)
     - 0
     - +11.3 base, +7.2 compact (sign-off, FF)
     - n/a
     - 0
     - 5,023.9 and 5,008.8; cell power 12.452 and 12.461 mW; 15 figures each written to ``signoff.csv``
     - `Release 6.1 <027-release-6.1.rst>`_

Verification runs
-----------------

* Bench and mutants of release 6.1, run 81, on both products: the sign-off
  bench check passes 16 of 16 items, 2,062 cycles a trial, and the bench
  passes on the synthesized and both final netlists (``gatesim``, 24 of 24
  items). Coverage 99.29% of lines and 98.55% of branches, mutants 28 of 30
  and 20 of 20 (first draw), as in 6.0.
* Bench and mutants of release 5.0, runs 58 and 59, on both products: 12
  runs pass in the sign-off bench check, 2,062 cycles a trial, and the
  bench passes on the synthesized and both final netlists (``gatesim``).
  Coverage 99.26% of lines and 98.80% of branches, mutants 28 of 30 and 20
  of 20 (first draw), five planted faults caught in each configuration.
* Bench and mutants of release 4.0, run 49: 12 runs pass in the sign-off
  bench check, 2,062 cycles a trial. Coverage 99.26% of lines (802 of 808)
  and 98.80% of branches (330 of 334), mutants 28 of 30 and 20 of 20 (first
  draw), five planted faults caught. ``tests/unit/replica_compare``: 16 of
  16 runs.
* Bench and mutants of release 3.0, run 36: 12 runs pass in the sign-off
  bench check, 2,062 cycles a trial. Coverage 99.26% of lines and 98.77% of
  branches, mutants 28 of 30 and 20 of 20 (first draw), five planted faults
  caught.
* Bench, commit 5bbefd4: 11 runs pass in the sign-off bench check, about 8 s of
  simulation in all. ``trial_cycles`` is 2,062.
* Coverage, commit 5bbefd4: 99.25% of lines (795 of 801) and 98.75% of branches
  (316 of 320).
* Patched bench of ECO 2, run 29: 12 runs pass in the sign-off bench check.
  Coverage 99.26% of lines and 98.77% of branches, mutants 27 of 30 and 20 of
  20 (first draw).
* Patched bench of ECO 1, run 17: 12 runs pass in the sign-off bench check and
  in the four-state simulator. Coverage 99.25% of lines and 98.75% of
  branches, mutants 27 of 30 and 20 of 20 (first draw).
* Mutants, commit 5bbefd4: the first draw catches 27 of 30 over all modules and
  20 of 20 in control logic, the second draw (``--seed 2``) 30 of 30 and 20 of
  20. See `Mutant survivors <004-mutant-survivors.rst>`_.
