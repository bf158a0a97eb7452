Porphyry-FAC integration notes
==============================

One ``porphyry_fac`` serves one eight-lane cluster. It is a flat strip of
358.128 x 61.56 um between the lane DSP row to the south and the PCS to the
north; from release 5.0 on, a cluster with a shorter lane pitch takes the
compact derivative ``porphyry_fac_compact``, 310.176 x 61.56 um, instead. The lane mux drives the capture port on ``lane_clk`` from the south, the
setting output goes back to the lanes from the south edge at the east end, and
the cluster's host reaches the configuration port on ``core_clk`` from the
north. What the ports, packets and resets do is specified in *Porphyry-FAC
interface*.

The layout figures in this note are from the final layout of run 12 (commit
9163206), and those of each later release from its own runs, as its section
says. The release run 15 (commit 1f9d7ac) rebuilt that layout unchanged,
with the same sign-off figures. ``make integration-figures``
prints them into ``build/integration/`` from the LEF abstract and the final
layout (pin map and supplies, scan chains, and clock insertion delays at SS,
TT and FF).

Release 6.1
-----------

Release 6.1 takes back the setup slack that 6.0 lost on the base's
configuration inputs. It keeps the function, ports, pins, pin order,
supplies and straps of 6.0, and each product's LEF abstract, which equals
5.0's below its header line. The ID register keeps version 3. The Liberty
models, SDC, netlist, SPEF and GDS in ``views/`` and ``views/compact/`` are
those of the 6.1 layouts. The port figures are from the layouts of run 77,
whose port paths equal run 76's.

==========================  ==================  ==================
Product                     Release 6.0         Release 6.1
==========================  ==================  ==================
``porphyry_fac``            b8cb645ca223cc12    f52cd5cfd8c15daf
``porphyry_fac_compact``    12f2d5c79b7b8b16    61e4bf90e432499c
==========================  ==================  ==================

The table gives the base-layer digests by which the releases are told
apart. The other figures of this section are from the release run 81,
whose final layouts equal those of run 77.

* Power is 71.20 mW on the bench workload at TT with the stated macro
  powers in both products, of which the cells draw 12.452 mW (base) and
  12.461 mW (compact), against 12.510 and 12.516 mW in 6.0. Cell leakage
  at SS, 100 C is 0.257 and 0.274 mW (6.0: 0.245 and 0.262 mW; 5.0: 0.404
  and 0.405 mW). The static drop is 1.28% (base) and 1.64% (compact) a
  rail, against 1.28% and 1.34% in 6.0. Glitch power, which sign-off does
  not count, adds 1.815 and 1.922 mW in a delay-annotated replay, against
  5.0's 1.884 and 1.685 mW.
* The flop means stay within 5 ps of 3.0's lane mean and of each product's
  own 5.0 core mean:

==========  ======  ==============  ==============  ==============  ==============
Clock       Corner  Base 6.0 (ps)   Base 6.1 (ps)   Compact 6.0     Compact 6.1
                                                    (ps)            (ps)
==========  ======  ==============  ==============  ==============  ==============
core_clk    SS      214.3           221.2           204.4           205.4
core_clk    TT      161.4           162.6           149.2           151.9
core_clk    FF      131.6           130.3           119.1           122.1
lane_clk    SS      173.1           173.1           174.4           174.2
lane_clk    TT      130.7           130.9           130.0           129.9
lane_clk    FF      107.1           107.2           105.7           105.7
==========  ======  ==============  ==============  ==============  ==============

* The shift port skew bounds at FF are 47.9 ps (``core_clk`` after
  ``lane_clk``) and 59.3 ps (``lane_clk`` after ``core_clk``) on the base,
  52.3 and 55.9 ps on the derivative, no tighter than 2.1's 34.4 and
  32.5 ps.
* Each reset input's own delay to its synchronizer is at or below 5.0's at
  every corner, so the reset bounds of 5.0 stand for both products. The
  base's ``core_rst_n`` takes 30.9 ps more than in 6.0: a larger port
  buffer (39.9 against 29.1 ps) and a third hold buffer (19.1 ps) that the
  hold repair left; what set them was not read.

==============  ======================  ======================
Inside (ps)     Base SS / TT / FF       Compact SS / TT / FF
==============  ======================  ======================
``core_rst_n``  159.2 / 101.8 / 78.0    120.1 / 80.8 / 62.2
``lane_rst_n``  132.4 / 88.0 / 69.2     136.1 / 89.9 / 66.2
==============  ======================  ======================

On the configuration inputs (``cfg_in_valid``, ``cfg_in_data`` and
``cfg_out_ready``) the 34 port buffers, the logic behind them and the first
registers that they reach are SLVT cells, apart from an RVT hold buffer
(38.6 ps) on the base's worst path. The power recovery leaves every cell of
a port path, its first and last registers included. The configuration input
group has +35.0 ps on the base and +32.1 ps on the derivative at SS,
against +30.7 and +30.2 ps in 5.0 and +6.0 and +31.0 ps in 6.0.

Every port group moved against 5.0. The tables give the worst slack of each
group at SS from ``make port-paths`` (OpenROAD's timer on the final
extraction), with 5.0's from runs 49 (base) and 57 (compact) and 6.0's from
its release layouts. The budgets count from the core clock's mean, which in
these reports is 5.1 ps later than 5.0's in the base (238.3 against
233.2 ps) and 1.0 ps later in the derivative, so every core output of the
base gains 5.1 ps and every core input loses as much before any path
changes. A move over 5 ps has its cause beside it.

.. list-table:: Base, ``porphyry_fac``
   :header-rows: 1
   :widths: 17 9 9 9 56

   * - Port group
     - 5.0 (ps)
     - 6.0 (ps)
     - 6.1 (ps)
     - Cause
   * - ``set_outputs``
     - +112.7
     - +114.7
     - +120.1
     - The ``set_valid`` register is SLVT (54.7 ps against 98.1 ps from
       clock to output), which outweighs its clock, 14.7 ps later against
       the mean, a slower inverter and a longer net after the port gate.
   * - ``set_ready``
     - +65.6
     - +39.1
     - +116.5
     - One hold buffer (39.4 ps) where 5.0 had two (81.1 ps). The capture
       clock is 7.1 ps later, and the SLVT register needs 12.6 ps of setup
       against 17.4 ps.
   * - ``cfg_outputs``
     - +88.8
     - +85.6
     - +70.4
     - The worst port is ``cfg_out_valid`` instead of ``cfg_in_ready``
       (rows below).
   * - ``cfg_inputs``
     - +30.7
     - +6.0
     - +35.0
     -
   * - ``scan_outputs``
     - +78.2
     - +57.6
     - +60.0
     - Another path, from ``u_syndrome.accumulator[16][9]`` to
       ``scan_out[8]``, whose register, load buffer and port buffer are
       LVT, as the router's setup sizing left them.
   * - ``capture``
     - +466.9
     - +470.4
     - +470.7
     -
   * - ``set_valid``
     - +112.7
     - +114.7
     - +120.1
     - As ``set_outputs``.
   * - ``cfg_in_ready``
     - +88.8
     - +85.6
     - +77.7
     - The reset synchronizer's second stage is clocked 10.0 ps later
       against the mean. A stronger reset inverter and port buffer make up
       for the reset net, now 193 um long against 92.5 um.
   * - ``cfg_out_valid``
     - +97.5
     - +89.8
     - +70.4
     - The same 10.0 ps of clock, and 17.1 ps more data on the 193 um reset
       net and an LVT port buffer.

.. list-table:: Compact derivative, ``porphyry_fac_compact``
   :header-rows: 1
   :widths: 17 9 9 9 56

   * - Port group
     - 5.0 (ps)
     - 6.0 (ps)
     - 6.1 (ps)
     - Cause
   * - ``set_outputs``
     - +90.7
     - +87.9
     - +125.5
     - The worst port is ``set_data[62]``. On 5.0's worst path, from the
       reset synchronizer to ``set_valid`` (now +126.3 ps), the setting
       reset inverter is SLVT (28.1 ps against 48.0 ps) and the port gate
       larger.
   * - ``set_ready``
     - +143.6
     - +112.8
     - +76.3
     - Two hold buffers (70.1 ps) where 5.0 had none, and a slower port
       buffer, a BUFx4 at RVT (34.3 ps against 27.7 ps). The SLVT register gives back
       8.4 ps of setup.
   * - ``cfg_outputs``
     - +100.4
     - +60.6
     - +50.7
     - The worst port is ``cfg_in_ready``, launched by the reset
       synchronizer, instead of ``cfg_out_valid`` (rows below).
   * - ``cfg_inputs``
     - +30.2
     - +31.0
     - +32.1
     -
   * - ``scan_outputs``
     - +98.8
     - +37.8
     - +71.0
     - ``scan_out[14]`` is fed by ``u_locator.locator[2][3]`` instead of
       ``window[2][8]``, and its output drives eight loads over 77 um
       (93.9 ps against 52.9 ps).
   * - ``capture``
     - +471.5
     - +468.0
     - +469.7
     -
   * - ``set_valid``
     - +90.7
     - +87.9
     - +125.8
     - As ``set_outputs``. The worst path starts at the ``set_valid``
       register.
   * - ``cfg_in_ready``
     - +102.3
     - +70.5
     - +50.7
     - The configuration reset inverter beside the synchronizer drives
       85 um to a repair buffer, which drives 64 um to the port gates. The
       synchronizer to the gate's output takes 125.0 ps against 72.9 ps.
   * - ``cfg_out_valid``
     - +100.4
     - +72.5
     - +53.3
     - The reset path through that repair buffer is now the worst. From
       ``output_valid``, 5.0's startpoint, the port has +144.7 ps.

Release 6.0
-----------

Release 6.0 lowers the power of both products of release 5.0 and keeps
everything that a cluster sees: the function, ports, pins, pin order,
supplies and straps, and each product's LEF abstract, which equals 5.0's
below its header line (5.0's are kept in ``views/release_5.0/``). The
Liberty models, SDC, netlist, SPEF and GDS in ``views/`` and
``views/compact/`` are those of the 6.0 layouts. The figures of this section
are from the release layouts (run 70, recorded in run 71 and rebuilt in the
release runs 72 and 73). The ID register keeps version 3; the releases are told
apart by their base-layer digests:

==========================  ==================  ==================
Product                     Release 5.0         Release 6.0
==========================  ==================  ==================
``porphyry_fac``            bee8c307efd53150    b8cb645ca223cc12
``porphyry_fac_compact``    919e96efe515aba4    12f2d5c79b7b8b16
==========================  ==================  ==================

* Power is 71.26 mW on the bench workload at TT with the stated macro
  powers in both products, of which the cells draw 12.510 mW (base) and
  12.516 mW (compact), against 13.231 and 13.297 mW in 5.0. Cell leakage at
  SS, 100 C is 0.245 and 0.262 mW (0.404 and 0.405 mW), and the SRAMs'
  2.320 mW is unchanged. The static drop is 1.28% (base) and 1.34% (compact) a rail. Glitch power,
  which sign-off does not count, adds 1.946 and 1.980 mW in a
  delay-annotated replay, more than 5.0's 1.884 and 1.685 mW, while the
  cells with glitches draw 0.60 and 0.54 mW less than in 5.0.
* The flop means stay where the cluster balanced 5.0's, each within 5 ps
  of 3.0's lane mean and of the product's own 5.0 core mean:

==========  ======  ==============  ==============  ==============  ==============
Clock       Corner  Base 5.0 (ps)   Base 6.0 (ps)   Compact 5.0     Compact 6.0
                                                    (ps)            (ps)
==========  ======  ==============  ==============  ==============  ==============
core_clk    SS      217.7           214.3           204.1           204.4
core_clk    TT      163.5           161.4           149.6           149.2
core_clk    FF      133.2           131.6           119.1           119.1
lane_clk    SS      175.8           173.1           173.4           174.4
lane_clk    TT      130.2           130.7           130.5           130.0
lane_clk    FF      105.5           107.1           106.4           105.7
==========  ======  ==============  ==============  ==============  ==============

* The shift port skew bounds at FF are 45.7 ps (``core_clk`` after ``lane_clk``) and 56.9 ps (``lane_clk`` after ``core_clk``) on the base, 39.3 and 58.6 ps on the derivative, no tighter than 2.1's
  34.4 and 32.5 ps.
* Each reset input's own delay to its synchronizer is at or below 5.0's at
  every corner, so the bounds of 5.0 below stand for both products with
  more margin:

==============  ======================  ======================
Inside (ps)     Base SS / TT / FF       Compact SS / TT / FF
==============  ======================  ======================
``core_rst_n``  128.3 / 83.3 / 62.0     118.0 / 78.8 / 61.1
``lane_rst_n``  134.7 / 89.6 / 70.5     136.2 / 90.1 / 66.2
==============  ======================  ======================

* The port budgets hold in both products. ``set_valid`` has +114.7 ps in
  the base and +87.9 ps in the derivative at SS (OpenROAD's timer, ``make
  port-paths``), against +112.7 and +90.7 ps in 5.0 (runs 49 and 57). The base's worst
  setup path at SS is the configuration input ``cfg_out_ready`` into the
  response queue, at +6.0 ps in sign-off.
* Inside, 33 more clock gates hold register groups on ``core_clk``; a
  gated group with a reset reaches its reset value at the second edge of a
  reset, within the four cycles that a reset must last.

Release 5.0
-----------

Release 5.0 has two products with the function, netlist, constraints,
modes, clocks, grade, pins and pin order of release 4.0:

* ``porphyry_fac``, the base, in its 358.128 x 61.56 um outline. Its
  layout, views and base-layer digest (bee8c307efd53150) are 4.0's
  unchanged, and everything in the section Release 4.0 holds for it. It
  answers requirement 7 (about 6:1 from 52% utilization).
* ``porphyry_fac_compact``, the compact derivative, in a 310.176 x 61.56 um
  outline (19,094.4 um2) for the second cluster floorplan, whose strip is
  48 um shorter. Its core is at 60.0% of the frozen cell and macro area and
  about 5.3:1, so it does not meet requirement 7's figures, by design
  (review row W1). Its views in ``views/compact/`` carry the cell name
  ``porphyry_fac_compact`` in the LEF MACRO, the Liberty cell of both modes
  at SS, TT and FF, the GDS top structure, the netlist module and the SPEF
  design, so a chip or library can hold both products. They are the
  signed-off build's views, renamed only.

For the derivative, against 4.0:

* Pins keep their edges, layer (M5, 0.024 x 0.24 um) and order. The
  ``cap_data`` slices stay under their pairs at the same pitch, and pairs
  0 to 3 stand 3.024 um and pairs 4 to 7 29.808 um further west. The hub's pins
  are 16.4 um further west, and the setting pins lie at 272.400 to
  307.752 um with a least pitch of 0.480 um (0.768 um in 4.0). The full
  map is in ``make integration-figures LAYOUT=compact``.
* The supply pins are the same six M8 straps at the same y (VDD 9.36,
  29.36 and 49.36 um, VSS 6.16, 26.16 and 46.16 um), 305.856 um long.
* The lane flop mean is within 1.7 ps of 3.0's, as the base's is. The core
  flop mean is about 14 ps earlier than 4.0's at every corner, since the
  core tree is shorter; it has no bound, and a cluster that balances
  ``core_clk`` takes the figure of the views it uses.
* The shift port skew bounds at FF are 53.0 ps (``core_clk`` after
  ``lane_clk``) and 44.2 ps (``lane_clk`` after ``core_clk``), against 47.5
  and 41.4 ps in 4.0 and 2.1's 34.4 and 32.5 ps.
* Power is 72.04 mW on the bench workload at TT with the stated macro
  powers, of which the cells draw 13.297 mW (4.0: 13.231 mW). The static
  drop is 1.25% (8.8 mV) a rail. Glitch power adds about 12% of the cells'
  power in a delay-annotated replay.

==========  ======  ===========  ===========  ==============================
Clock       Corner  4.0 (ps)     Compact      Compact SRAM clock pins (ps)
                                 (ps)
==========  ======  ===========  ===========  ==============================
core_clk    SS      217.7        204.1        212.8 (167.1 to 225.2)
core_clk    TT      163.5        149.6        155.4 (124.0 to 162.0)
core_clk    FF      133.2        119.1        123.1 (100.1 to 128.8)
lane_clk    SS      175.8        173.4        175.5 (173.4 to 178.7)
lane_clk    TT      130.2        130.5        130.9 (129.4 to 133.9)
lane_clk    FF      105.5        106.4        105.8 (104.0 to 108.9)
==========  ======  ===========  ===========  ==============================

==========  ======  =========  ==========  ======================
Clock       Corner  Registers  Skew (ps)   Farthest from mean (ps)
==========  ======  =========  ==========  ======================
core_clk    SS      160        19.5        13.8
core_clk    TT      160        14.6        8.4
core_clk    FF      160        13.3        7.0
lane_clk    SS      525        10.5        6.7
lane_clk    TT      525        8.1         5.8
lane_clk    FF      525        7.8         5.9
==========  ======  =========  ==========  ======================

Port timing of the derivative's ``func`` models, as the cluster's timer reads
it from the clock port (worst over the port group; ``make liberty-check
LAYOUT=compact``, ``arcs.tsv``):

=====================================  =============  =============  =============
Input group, setup / hold (ps)         SS             TT             FF
=====================================  =============  =============  =============
``cap_*`` to ``lane_clk``              30.5 / 90.4    0.4 / 79.1     -8.8 / 72.8
``set_ready``                          -38.8 / 111.1  -40.5 / 92.8   -38.3 / 78.1
``cfg_in_valid``, ``cfg_in_data``      -8.9 / 113.4   -20.4 / 92.7   -22.9 / 80.4
``cfg_out_ready``                      26.3 / 119.0   16.6 / 94.9    10.3 / 81.3
=====================================  =============  =============  =============

=====================================  =============  =============  =============
Output group, delay max / min (ps)     SS             TT             FF
=====================================  =============  =============  =============
``set_valid``, ``set_data``,           411.8 / 333.6  296.8 / 238.5  235.2 / 185.0
``set_lane``
``cfg_in_ready``                       353.4 / 311.9  260.5 / 228.2  209.8 / 179.6
``cfg_out_valid``,                     355.3 / 298.7  256.2 / 216.2  206.4 / 169.3
``cfg_out_data``
``scan_out``                           356.5 / 289.8  264.7 / 211.9  212.2 / 167.7
=====================================  =============  =============  =============

The derivative's own delays from the reset ports to their synchronizers
(``make reset-inputs LAYOUT=compact``) give its bounds at the level above:

==============  ========  ========  ========
Inside (ps)     SS        TT        FF
==============  ========  ========  ========
``core_rst_n``  139.1     88.7      66.4
``lane_rst_n``  164.6     106.2     78.2
==============  ========  ========  ========

.. code-block:: tcl

    # Release 5.0, porphyry_fac_compact: asynchronous reset inputs, bounded to its synchronizer input
    set_max_delay 660 -ignore_clock_latency -to [get_pins u_fac/core_rst_n]
    set_max_delay 635 -ignore_clock_latency -to [get_pins u_fac/lane_rst_n]

The figures of the derivative are from its release layout (run 57, signed
off in run 58 and rebuilt in the release run 59).

Release 4.0
-----------

Release 4.0 is the function of release 3.0 at a 1.25 GHz grade: ``core_clk``
has a period of 800 ps, while ``lane_clk`` stays at 1,204 ps and the shift
clock at 10 ns. The outline, pins, pin order, supplies and macro places are
those of 3.0, and the LEF abstract equals 3.0's below its header line. The
figures of this section are from the release layout (run 49, rebuilt in
the release run 50). For the cluster it changes the following.

* ``core_clk`` runs at 800 ps. The port budgets keep their figures in ps
  (480 ps on the capture inputs, 450 ps on the setting port, 500 ps on the
  configuration port and on the scan ports in ``func``), so the block keeps
  320 ps from the flop mean for the setting port and 270 ps for the
  configuration and scan ports, each less 30 ps of clock uncertainty. The
  crossing bounds and the reset bounds are 0.8 ns.
* The Liberty models of both modes at SS, TT and FF and the resolved SDC of
  both modes in ``views/`` are those of the 4.0 layout at 800 ps. The views
  of 3.0 are kept in ``views/release_3.0/``.
* The lane flop mean stays within 0.8 ps of 3.0's, so the lane mux takes 4.0
  as it took 3.0. The core flop mean has no bound in 4.0; on the release
  layout it is 2.8 ps earlier than 3.0's at SS and 1.3 ps earlier at FF.
  The layouts at 800 ps gave core means from 217.7 to 248.9 ps at SS (runs
  42 to 49), and two that differed only in two spare flops' size gave 225.4
  and 248.9 ps, so a change of the block's layout may move it by a tree
  level, about 25 ps at SS: a cluster that rebalances ``core_clk`` takes
  the figure of the views it uses.
* The shift port skew bounds at FF are 47 ps (``core_clk`` after
  ``lane_clk``) and 41 ps (``lane_clk`` after ``core_clk``), against 65 and
  71 ps in 3.0 and 34.4 and 32.5 ps in 2.1.
* Power is 71.98 mW on the bench workload at TT with the stated macro
  powers at 1.25 GHz (2.5 mW a capture bank, 3.125 mW a table), of which
  the cells draw 13.231 mW (10.585 pJ a core cycle, 10.057 pJ in 3.0). The
  static drop is 1.26% (8.8 mV) a rail. Cell leakage at SS, 100 C is
  0.404 mW (0.240 mW in 3.0), and the SRAMs' 2.320 mW is unchanged.
  Glitch power, which sign-off does not count, adds about 13% of the cells'
  power in a delay-annotated replay (plan, section Release 4.0).

==========  ======  ===========  ===========  ==============================
Clock       Corner  3.0 (ps)     4.0 (ps)     4.0 SRAM clock pins (ps)
==========  ======  ===========  ===========  ==============================
core_clk    SS      220.5        217.7        222.3 (197.6 to 234.3)
core_clk    TT      165.5        163.5        164.6 (152.3 to 176.9)
core_clk    FF      134.5        133.2        132.1 (125.5 to 144.6)
lane_clk    SS      175.1        175.8        178.3 (170.5 to 184.5)
lane_clk    TT      129.9        130.2        131.8 (124.7 to 137.9)
lane_clk    FF      104.7        105.5        106.1 (99.2 to 112.3)
==========  ======  ===========  ===========  ==============================

The flop means and the SRAM clock pins are from ``make
integration-figures``, and ``make check-clock-bounds`` compares the lane
means and the shift bounds with their references. The bank SRAMs' write
clocks now come from a buffer beside the capture write gate of their data
registers, so they arrive within 3 ps of the lane flop mean on average
(19.6 ps after it in 3.0).

The port registers' spread around the flop mean is inside the budgets, as
before. On ``core_clk`` the configuration registers sit 15.5 ps before the
mean at SS (197.2 to 216.3 ps, the reset synchronizer's second stage
included), and the scan outputs' last flops spread from 203.9 to
236.8 ps:

==========  ======  =========  ==========  ======================
Clock       Corner  Registers  Skew (ps)   Farthest from mean (ps)
==========  ======  =========  ==========  ======================
core_clk    SS      160        39.6        20.6
core_clk    TT      160        34.0        18.3
core_clk    FF      160        31.2        16.9
lane_clk    SS      525        9.3         5.0
lane_clk    TT      525        8.5         4.6
lane_clk    FF      525        10.2        5.2
==========  ======  =========  ==========  ======================

Until release 5.0 the report took one launching register an output and
counted the reset synchronizers' first stages, and found 161 ``core_clk``
port registers at TT and FF and 526 ``lane_clk`` ones. It now counts the
set that sign-off lists at every corner; no skew or distance from the mean
moved (review row Y3).

Port timing of the ``func`` models, as the cluster's timer reads it from
the clock port (insertion delay included; worst over the port group):

=====================================  =============  =============  =============
Input group, setup / hold (ps)         SS             TT             FF
=====================================  =============  =============  =============
``cap_*`` to ``lane_clk``              32.4 / 94.4    2.7 / 82.2     -7.3 / 76.4
``set_ready``                          21.6 / 64.8    -7.6 / 67.8    -17.9 / 70.0
``cfg_in_valid``, ``cfg_in_data``      -42.3 / 144.9  -42.9 / 112.5  -37.9 / 95.0
``cfg_out_ready``                      11.4 / 145.1   2.8 / 112.2    3.0 / 93.8
=====================================  =============  =============  =============

=====================================  =============  =============  =============
Output group, delay max / min (ps)     SS             TT             FF
=====================================  =============  =============  =============
``set_valid``, ``set_data``,           410.4 / 346.8  305.6 / 255.8  246.6 / 204.2
``set_lane``
``cfg_in_ready``                       385.4 / 353.4  282.8 / 254.7  226.2 / 198.9
``cfg_out_valid``,                     377.1 / 310.0  277.0 / 226.6  221.6 / 179.0
``cfg_out_data``
``scan_out``                           395.2 / 298.9  297.2 / 220.7  241.6 / 177.1
=====================================  =============  =============  =============

The figures are the models' own (``make liberty-check``, ``arcs.tsv``),
which the check found equal to the block's own timing within 0.01 ps, or
above it by the derates on output delays. The models carry no arcs on the
resets: the level above bounds each reset port by ``set_max_delay`` with
800 ps less the block's own delay to its synchronizer (``make
reset-inputs``):

==============  ========  ========  ========
Inside (ps)     SS        TT        FF
==============  ========  ========  ========
``core_rst_n``  168.0     106.3     80.3
``lane_rst_n``  159.9     101.4     77.3
==============  ========  ========  ========

.. code-block:: tcl

    # Release 4.0: asynchronous reset inputs of the block, bounded to its synchronizer input
    set_max_delay 632 -ignore_clock_latency -to [get_pins u_fac/core_rst_n]
    set_max_delay 640 -ignore_clock_latency -to [get_pins u_fac/lane_rst_n]

Release 3.0
-----------

Release 3.0 is the function of release 2.1 laid out again for less power, at
the same outline, pins, supplies and macro places. The replica equalizer
lost its product and output-sum registers, so the block holds 5,438
registers in place of 6,440, and the cells draw 10.057 mW on the bench
workload against 12.273 mW in 2.1 (plan, section Release 3.0). For the
cluster it changes the following.

* Nothing at the pins. The function, the registers, the command outcomes
  and the ID register (version 3) are those of 2.1, and the LEF abstract
  equals 2.1's below its header line.
* The Liberty models, the resolved SDC and the base layers are those of the
  new layout, in ``views/``.
* Each clock's flop mean stays within 5 ps of 2.1's, so a cluster balanced
  to 2.1 takes 3.0 as it is. The port registers' spread around the mean is
  inside the budgets, as before.
* Power is 57.5 mW on the bench workload with the stated macro powers (59.7
  in 2.1), and the static drop 1.03% (7.2 mV). Cell leakage at SS, 100 C is
  0.240 mW (0.195 mW in 2.1), and the SRAMs' 2.320 mW is unchanged.

==========  ======  ===========  ===========  ==============================
Clock       Corner  2.1 (ps)     3.0 (ps)     3.0 SRAM clock pins (ps)
==========  ======  ===========  ===========  ==============================
core_clk    SS      224.2        220.5        236.7 (219.8 to 241.8)
core_clk    TT      165.1        165.5        175.7 (166.2 to 180.5)
core_clk    FF      131.8        134.5        141.2 (136.2 to 145.9)
lane_clk    SS      175.0        175.1        194.7 (190.2 to 199.0)
lane_clk    TT      129.4        129.9        144.7 (140.7 to 148.3)
lane_clk    FF      103.9        104.7        116.7 (112.9 to 120.6)
==========  ======  ===========  ===========  ==============================

The flop means and the SRAM clock pins are from the final layout of run 35
(``make integration-figures``), and ``make check-clock-bounds`` compares
the means and the shift bounds with 2.1's. The SRAM clock pins of
``core_clk`` arrive on average 16 ps after the flop mean at SS, against 5 ps
in 2.1, and the SRAM timing is in the Liberty models. In scan shift ``core_clk`` may reach its port at most 65 ps after
``lane_clk`` at FF (34 ps in 2.1), and ``lane_clk`` at most 71 ps after
``core_clk`` (32 ps in 2.1).

Releases 2.1, 3.0, 4.0 and both products of 5.0 read ID version 3. They
are told apart by the digest of their base layers
(``views/porphyry_fac.base_layers`` and, for the compact derivative,
``views/compact/porphyry_fac_compact.base_layers``, first 16 digits of its
SHA-256); the base of 5.0 is 4.0's layout:

=============  ==========  =========  ==================
Release        ID version  Instances  Base-layer digest
=============  ==========  =========  ==================
1.0            1           none kept  none kept
1.1            2           none kept  none kept
2.0            2           95,251     8a1dc8d3a37d8e0f
2.1            3           95,251     8a1dc8d3a37d8e0f
3.0            3           91,547     c990c2661232c1fc
4.0            3           93,488     bee8c307efd53150
5.0, base      3           93,488     bee8c307efd53150
5.0, compact   3           81,382     919e96efe515aba4
=============  ==========  =========  ==================

2.0 and 2.1 share their base layers, since ECO 2 changed the wiring alone,
and differ in the ID version.

Release 2.1
-----------

Release 2.1 is release 2.0 with ECO 2, made in metal alone on the routed
layout of 2.0: five spare cells of the configuration band and one revision
tie are rewired, and no cell is added, removed, resized or moved. For the
cluster it changes the following.

* STATUS bit 9, ``results_current``, tells whether the results in the table
  belong to the capture that the banks now hold (*Porphyry-FAC interface*,
  section Registers). A host that restarts its software without a core reset
  reads bit 9, not ``search_done`` with ``capture_complete``.
* The ID register reads version 3 in bits 15:8.
* The LEF abstract and the resolved SDC of both modes equal those of 2.0 but
  for their header lines. The LEF abstract still equals that of release 1.1
  below its header. The Liberty models are those of the ECO layout, in
  ``views/release_2.1/``. Their table entries differ from 2.0's by at most
  0.05 ps (at SS).
* The base layers (master, place and orientation of every instance, spares
  and fill included) equal the digest of 2.0. The change is in the wiring
  alone.

The figures of this note were read again on the layout of release 2.1
(run 29, which the release run 30 rebuilt byte for byte). The pin map, the capture slices, the scan chains and the clock
insertion delays and port register spread at SS, TT and FF
(``make eco-integration-figures``) equal those of 2.0 line for line, and so
do the shift port skew bounds (34.4 and 32.5 ps at FF, ``make
eco-routed-timing``). Sign-off records 11 exceptions on 40 endpoints, as in
2.0. The own Liberty check on the models of 2.1 found every setup and hold
arc equal to the block's own timing within 0.01 ps in both modes at all three
corners (2,260 arcs in ``func`` at SS), the one ``cfg_out_ready`` hold arc of
2.0's known cause 0.11 ps above it at SS, and the delay arcs without the
derates at most 25.8 ps from the block's own timing (``scan_out[14]`` at SS).
Power is 59.7 mW on the bench workload and the static drop 1.03% (7.2 mV),
as in 2.0.

Release 2.0
-----------

Release 2.0 is a new layout of the block with the function of release 1.1,
at the same outline, pins, supplies and macro places. For the cluster it
changes the following.

* The function and the ID register are those of release 1.1 (version 2).
* The LEF abstract equals that of release 1.1 but for its header line. Every
  pin keeps its place, layer and order, and M8 holds the same six supply
  straps.
* The Liberty models and the resolved SDC are those of the new layout, kept
  in ``views/``. The clock insertion delays and the port registers' spread
  in the Clocks section below are those of 2.0; the cluster balances each
  clock to the new flop mean (224.2 ps on ``core_clk`` and 175.0 ps on
  ``lane_clk`` at SS, against 231.1 and 173.7 ps in release 1.0).
* The scan chains hold 43 spare flops more and keep each clock gate's flops
  together, so their lengths and inversions change (section Scan). The
  chains still start on ``lane_clk`` and pass one lockup latch.
* The block holds 568 spare cells in 35 clusters, and the ID version bits
  come from tie cells, so later fixes can be made in metal alone. A later
  release made that way keeps this abstract and the base layers of 2.0. The
  spare cells and their ties take 80.5 um2 and draw leakage only.
* In scan shift ``lane_clk`` may reach its port at most 32 ps after
  ``core_clk`` at FF, against 68 ps in release 1.0 (section Clocks).
* Power is 59.7 mW on the bench workload with the stated macro powers, and
  the static drop 1.03% (7.2 mV), against 59.5 mW and 1.15% in release 1.0.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, a netlist change of four cells on the
routed layout. For the cluster it changes the following.

* A search in which every trial has an uncorrectable codeword sends no
  setting. ``set_valid`` stays 0, so the lane keeps its setting, and the
  host reads ``no_clean_trial`` in STATUS and may start another search at
  once. Searches with a clean trial send their setting as before.
* The ID register reads version 2 in bits 15:8 (release 1.0 reads 1), so the
  host can tell the two releases apart.
* The views of 1.1 were built from the ECO layout and kept in ``views/eco1/``
  of commit 672cc19; its abstract stays in ``views/release_1.1/``.
  The pins, the outline, the supplies, the clock trees and the scan chains
  are those of release 1.0. The LEF abstract differs from that of 1.0 only
  in its header line. The Liberty models differ where the new cells sit,
  mainly the ``set_ready`` arcs, whose path to the valid register gained one
  cell. The resolved SDC names another reference register for the port
  budgets, since the register nearest the mean clock arrival is chosen
  again on the new extraction.

The figures in the rest of this note are those of release 1.0, and hold for
1.1 and 2.0 as well unless stated.

Pins
----

Every signal pin is an M5 shape of 0.024 x 0.24 um on the north or south edge.
The pins of a bus run west to east from bit 0 up.

======================  ========================  =====  =====  ==================
Interface               Ports                     Edge   Layer  x (um)
======================  ========================  =====  =====  ==================
Capture data            ``cap_data`` (512)        south  M5     22.656 to 301.368
Capture control         ``cap_valid``,            south  M5     159.216 to 161.208
                        ``cap_start``
Lane clock and reset    ``lane_rst_n``,           south  M5     163.200 to 165.240
                        ``lane_clk``
Setting output          ``set_*`` (69)            south  M5     302.352 to 355.608
Configuration           ``cfg_*`` (68)            north  M5     33.024 to 112.104
Scan enable and inputs  ``scan_en``,              north  M5     133.440 to 157.464
                        ``scan_in`` (17)
Core clock and reset    ``core_rst_n``,           north  M5     160.224 to 164.232
                        ``core_clk``
Scan outputs            ``scan_out`` (16)         north  M5     166.992 to 190.968
======================  ========================  =====  =====  ==================

West to east, the setting output is ``set_valid``, ``set_ready``,
``set_lane[0..2]``, ``set_data[0..63]``, and the configuration port is
``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data[0..31]``,
``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data[0..31]``. The closest
pins are those of ``cap_data``, at 0.384 um.

Slice ``k`` of the capture bus lies under bank pair ``k`` (banks ``k`` and
``k + 8``), which stores it, so the lane mux must deliver each slice to its
own stretch of the south edge:

====  ==================  =====================  ==================
Pair  Pair x (um)         Slice                  Pins x (um)
====  ==================  =====================  ==================
0     22.464 to 47.088    ``cap_data[63:0]``     22.656 to 46.920
1     47.520 to 72.144    ``cap_data[127:64]``   47.712 to 71.976
2     72.576 to 97.200    ``cap_data[191:128]``  72.768 to 97.032
3     97.632 to 122.256   ``cap_data[255:192]``  97.824 to 122.088
4     201.744 to 226.368  ``cap_data[319:256]``  201.936 to 226.200
5     226.800 to 251.424  ``cap_data[383:320]``  226.992 to 251.256
6     251.856 to 276.480  ``cap_data[447:384]``  252.048 to 276.312
7     276.912 to 301.536  ``cap_data[511:448]``  277.104 to 301.368
====  ==================  =====================  ==================

The abstract lists the pins in the RTL's port order, each bus from bit 0 up,
then the supplies:

==========  ==========================================
Position    Pins
==========  ==========================================
1 to 4      ``core_clk``, ``core_rst_n``, ``lane_clk``, ``lane_rst_n``
5 to 6      ``cap_valid``, ``cap_start``
7 to 518    ``cap_data[0..511]``
519 to 587  ``set_valid``, ``set_data[0..63]``, ``set_lane[0..2]``, ``set_ready``
588 to 655  ``cfg_in_valid``, ``cfg_in_data[0..31]``, ``cfg_in_ready``,
            ``cfg_out_valid``, ``cfg_out_data[0..31]``, ``cfg_out_ready``
656 to 688  ``scan_en``, ``scan_in[0..15]``, ``scan_out[0..15]``
689 to 690  ``VDD``, ``VSS``
==========  ==========================================

Clocks
------

The cluster must balance each clock to the block as if the clock port were
one sink with the block's mean insertion delay to its flops, because every
port budget counts from that mean. The table gives the insertion delay from
each clock port, midway between early and late arrival (the 5% derates widen
it by about 5% on each side), in the ``func`` mode on the extracted wires.
``core_clk`` reaches 5,351 flops and 18 SRAM clock pins (16 bank read clocks
and the two tables), ``lane_clk`` 1,131 flops and the 16 bank write clocks.
The figures are those of release 2.0.

==========  ======  =========================  =========================
Clock       Corner  Flops (ps)                 SRAM clock pins (ps)
==========  ======  =========================  =========================
core_clk    SS      224.2 (208.7 to 238.4)     229.5 (183.7 to 239.6)
core_clk    TT      165.1 (152.6 to 176.1)     167.7 (135.5 to 174.8)
core_clk    FF      131.8 (120.5 to 141.7)     132.5 (108.4 to 138.4)
lane_clk    SS      175.0 (168.3 to 184.0)     193.1 (189.5 to 199.6)
lane_clk    TT      129.4 (123.3 to 137.0)     143.1 (140.5 to 148.6)
lane_clk    FF      103.9 (97.2 to 110.6)      114.9 (111.5 to 120.0)
==========  ======  =========================  =========================

Figures are the mean, with the least and the most in parentheses. The bank
SRAMs are clocked through clock gates of their own, so their clock pins
arrive after the flop mean. The result table's clock is taken beside the
clock gate of its write data registers and arrives up to 40 ps before the
flop mean; the trial table's hangs beside a leaf. Release 1.0 had a flop mean
of 231.1 ps on ``core_clk`` and 173.7 ps on ``lane_clk`` at SS.

The port registers are the flops that a port feeds or that feed a port.
Sign-off times the port paths to these registers, so their spread around the
flop mean is already inside the budgets:

==========  ======  =========  ==========  ======================
Clock       Corner  Registers  Skew (ps)   Farthest from mean (ps)
==========  ======  =========  ==========  ======================
core_clk    SS      161        25.0        15.3
core_clk    TT      161        20.8        11.2
core_clk    FF      161        19.0        9.9
lane_clk    SS      526        11.6        6.7
lane_clk    TT      526        10.8        6.2
lane_clk    FF      526        11.6        6.7
==========  ======  =========  ==========  ======================

The widest spread on ``core_clk`` is at the last flops of the scan chains,
which drive ``scan_out`` (212.0 to 233.9 ps at SS in release 2.0). The
setting and configuration registers span 208.9 to 226.7 ps at SS. One clock
gate also ends a port path (``cfg_out_ready`` reaches the load enable of the
response output), with its clock pin at 168.4 ps at SS.

In scan shift the tester drives both clock ports from one 10 ns clock.
Sign-off times that mode with the clock reaching both ports at the same
instant, so the cluster must deliver it to ``core_clk`` and ``lane_clk`` with
matched delay. The least hold slack between the two clocks in ``shift`` bounds
the skew that the ports may take (``make routed-timing`` on the layout of
release 2.0, 8 ps of hold uncertainty included; release 1.0 in parentheses).
Setup between them has at least 4.7 ns.

============================================  ==============  =============  =============
Port skew in shift, least hold slack (ps)     SS              TT             FF
============================================  ==============  =============  =============
``core_clk`` later than ``lane_clk`` by       93.1 (112.3)    55.5 (65.8)    34.4 (37.5)
``lane_clk`` later than ``core_clk`` by       69.0 (154.3)    46.6 (101.6)   32.5 (68.2)
============================================  ==============  =============  =============

At the fast corner ``core_clk`` may therefore reach its port at most 34 ps
after ``lane_clk``, and ``lane_clk`` at most 32 ps after ``core_clk``, half
of what release 1.0 allowed. In 2.0 the second bound is set by ``scan_en``,
timed against ``core_clk``, at the SE pin of the spare lane flop beside the
scan ports (32.5 ps at FF); the capture request synchronizer, which set it
in 1.0, comes next at 52.4 ps.

Timing at the boundary
----------------------

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
with 10 fF. Delays count from the clock's mean arrival at the block's flops,
and the least delay of every port is 0.

==================  =========  ===================================  ==========  ==========
Interface           Clock      Ports                                In (ps)     Out (ps)
==================  =========  ===================================  ==========  ==========
Capture             lane_clk   ``cap_valid``, ``cap_start``,        480
                               ``cap_data``
Setting             core_clk   ``set_ready`` in, ``set_valid``,     450         450
                               ``set_data``, ``set_lane`` out
Configuration       core_clk   ``cfg_*``                            500         500
Scan                lane_clk   ``scan_in``                          500
Scan                core_clk   ``scan_out``                                     500
Resets              own clock  ``core_rst_n``, ``lane_rst_n``       0, bounded
==================  =========  ===================================  ==========  ==========

Outside the block the level above has these delays. Inside, the capture path
keeps 1,204 - 480 - 35 = 689 ps to the input register, the setting ports
800 - 450 - 30 = 320 ps and the configuration and scan ports 800 - 500 - 30 =
270 ps at the 1.25 GHz grade of release 4.0 (520 and 470 ps at 1.0 GHz).
``scan_en`` is held at 0 in ``func``.

In ``shift`` every port has 3.0 ns in and out of the 10 ns tester clock. The
lane inputs (``lane_rst_n``, ``cap_*``, ``scan_in``) count from ``lane_clk``,
and the core inputs (``core_rst_n``, ``scan_en``, ``set_ready``, ``cfg_*``)
and every output from ``core_clk``.

A level above that times the block from its netlist and SPEF must carry the
exceptions below, which the resolved SDC of each mode holds. Sign-off records
11 of them on 40 endpoints (run 12). They are all in ``func``, and ``shift``
has none, since both clocks are one.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Exception
     - Reason
   * - ``scan_en`` at 0 by case analysis
     - In functional use the tester never raises ``scan_en``.
   * - 0.8 ns (1.0 ns before release 4.0), no hold, from ``lane_clk`` to
       ``core_clk`` through ``scan_lockup_*/Q``
     - The lockup latches carry data only in shift, where both clocks are one
       tester clock.
   * - 0.8 ns, no hold, from ``core_clk`` to the first stage of the capture
       writer's synchronizer
     - The capture request is a core level held for at least eight core
       cycles.
   * - 0.8 ns, no hold, from ``lane_clk`` to the first stage of the
       configuration engine's synchronizer
     - Capture done is a lane level held until the request falls.
   * - 0.8 ns from ``core_rst_n`` and from ``lane_rst_n`` to the first stage
       of its synchronizer, no hold from either port
     - Each reset is asynchronous and enters only the first stage of its
       reset synchronizer.

The two clocks must not be declared asynchronous with a clock group at the
level above, because that would remove the bounds on the crossings.

Timing models
-------------

The block comes with one Liberty model for each mode and corner, named
``porphyry_fac_MODE_CORNER`` (``func`` and ``shift``, at SS, TT and FF). Each
is written in a session of its own corner from the final layout, its
extraction and the mode's constraints, without the input driving cell. The
level above loads the ``func`` models in functional timing and the ``shift``
models in scan shift, one corner at a time.

Every arc counts from the rising edge at the block's clock port, with no driver
on the block's inputs. A model holds:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arcs
   * - ``core_clk``, ``lane_clk``
     - clock tree delay (min and max), least period, minimum pulse width
   * - Capture inputs, ``scan_in``
     - setup and hold to ``lane_clk``
   * - Setting and configuration inputs
     - setup and hold to ``core_clk``
   * - Outputs, ``scan_out``
     - clock-to-output from ``core_clk`` (max, and min in the groups with an
       ``sdf_cond``)
   * - ``scan_en``
     - ``shift`` only: setup and hold to both clocks
   * - ``core_rst_n``, ``lane_rst_n``
     - ``shift`` only: setup and hold to their own clock; no arc in ``func``

The models leave out clock uncertainty, the port budgets and the bounds inside
the block (lockup latches and synchronizer crossings), which the block meets on
its own. In the run record *Liberty models against the block's own timing*
(final layout of run 12, commit 9163206, rebuilt unchanged), every setup and
hold arc equalled the block's own timing to 0.01 ps in both modes and at all
three corners.

The models are written by the router's timer. On the same layout it reads at
most 0.82 ps more slack than sign-off's timer at any endpoint, and up to
35.5 ps less on cells with several arcs for one pin pair (run record *Routed
timing against sign-off*). The models carry that pessimism, and are at most
0.82 ps optimistic anywhere.

Derates
~~~~~~~

The delay arcs (clock-to-output and clock tree) are written without the
block's derates, while the setup and hold arcs include them. The level above
must therefore apply ``set_timing_derate -late 1.05 -early 0.95 -cell_delay``
to the block's cells, as the block's own constraints do. With these derates the
delay arcs matched the block's own timing within 0.61 ps at SS in that run.
Without them, the latest clock-to-output reads 27.4 ps early (``set_valid`` at
SS, 582.6 ps against 555.3 ps in the model) and the earliest 25.3 ps late,
which hides hold at the level above.

Scan shift
~~~~~~~~~~

Scan shift is timed with the ``shift`` models and the block's shift
constraints, with one 10 ns tester clock on both clock ports. The ``func``
models cannot stand in for them, because ``scan_en`` is held at 0 in ``func``
and has no arc there. In the run above, ``scan_en`` needed 1,228 ps of setup to
``core_clk`` and 1,078 ps to ``lane_clk`` at SS, and the resets were timed
inputs with hold. The ``scan_in`` and ``scan_out`` arcs are the same in both
models.

Resets
~~~~~~

``core_rst_n`` and ``lane_rst_n`` enter only the first flop of a two-flop
reset synchronizer. The block's constraints bound each by ``set_max_delay 800
-ignore_clock_latency`` to that flop (1000 before release 4.0) and check no
hold in ``func``. The model
writer cannot express such a bound, so the ``func`` models carry no arc on
the resets, and the level above must bound them itself:

.. code-block:: tcl

    # Asynchronous reset inputs of the block, bounded to its synchronizer input
    set_max_delay 837 -ignore_clock_latency -to [get_pins u_fac/core_rst_n]
    set_max_delay 866 -ignore_clock_latency -to [get_pins u_fac/lane_rst_n]

These limits are those of release 1.0; release 4.0's, 800 ps less its own
delays, are in its section. Each limit of 1.0 is 1,000 ps less the block's
own delay from the pin to the first flop with its setup time, at SS in the
run above:

==============  ========  ========  ========
Inside (ps)     SS        TT        FF
==============  ========  ========  ========
``core_rst_n``  162.5     103.2     77.8
``lane_rst_n``  133.5     88.2      63.6
==============  ========  ========  ========

No hold check is needed on these paths. OpenSTA times such a bound as an
internal path endpoint, with warning 1551. Without the bound the reset pins are
unconstrained at the level above, and no message says so.

Power
-----

The supply pins are six horizontal M8 straps over the whole core length. The
level above must land its grid on them, by vias from its own straps above, and
has no other supply connection to the block. M8 carries nothing else in the
block, so the level above may route M8 between the straps.

===  =====  ==========  ==========  ==================  ================
Net  Layer  Width (um)  Pitch (um)  Centre y (um)       x (um)
===  =====  ==========  ==========  ==================  ================
VDD  M8     1.600       20.0        9.36, 29.36, 49.36  2.160 to 355.968
VSS  M8     1.600       20.0        6.16, 26.16, 46.16  2.160 to 355.968
===  =====  ==========  ==========  ==================  ================

Inside the block the grid runs from the M8 straps down to the cell rails.
Offsets count from the core's origin at (2.16, 2.16) um, and those of the
SRAM straps from the SRAM's edge.

=====  ==========  ==========  ===========  =====================================
Layer  Width (um)  Pitch (um)  Offset (um)  Use
=====  ==========  ==========  ===========  =====================================
M8     1.600       20.000      4.000        supply pins, VSS and VDD 3.2 um apart
M7     0.544       21.600      2.000        vertical trunks
M6     0.288       5.400       0.513        horizontal straps
M5     0.120       5.400       0.300        vertical straps
M5     0.120       2.160       1.000        over each SRAM, down to its M4 pins
M1/M2  0.018       0.540       0            cell rails
=====  ==========  ==========  ===========  =====================================

Sign-off feeds each net over its M8 pins and finds a static drop of 1.15%
(8.0 mV of the 0.70 V typical supply) at 59.5 mW, against a limit of 3% a
rail (run 12). The power is that of the bench workload at TT with the stated
macro powers added: 2.0 mW on each capture bank and 2.5 mW on each table, or
37 mW in all. The level above must leave the block its whole 3% (21 mV)
below the M8 pins, and hold its own drop to the pins within the rest of the
chip's budget. The block's share assumes the pins stay at the supply along
their whole length, so the grid above must land on every strap along the
strip rather than at its ends only.

Resets
------

Each reset may be asserted alone, with the other domain running. Both ports
are asynchronous and pass through a two-flop synchronizer on their own clock,
so the block takes and releases a reset at the second rising edge of that
clock.

============  ========  ======================  ==================================================
Reset         Clock     Least low time          After the release
============  ========  ======================  ==================================================
core_rst_n    core_clk  4 cycles (3.2 ns)       ``cfg_in_ready`` is 1 from the second edge, so the
                                                third edge can take a word
lane_rst_n    lane_clk  4 cycles (4.816 ns)     capture words are taken from the third edge, and
                                                those at the first two are dropped
============  ========  ======================  ==================================================

The clock must run through the reset. The SRAMs have no reset, so the trial
table, the result table and the capture banks keep their contents through
either reset.

After a core reset the cluster's host controller must start again from a
clean packet boundary. A packet cut by the reset is lost in both directions,
and the ports carry no packet marker, so the host must drop any word it holds
on ``cfg_in_data`` and any partly received response, and send its next
command from a header. A running search stops without a setting, and a
setting still waiting on the output is dropped. The capture is no longer
valid, so the host must send ``CAPTURE_ARM`` and wait for the capture before
the next ``SEARCH_START``. The trial table is kept and need not be written
again. A ``TRIAL_WRITE`` cut by the reset may have written some of its
entries, so the host should write it again whole.

A lane reset alone abandons a capture in progress. If the capture is still
armed, it completes from the next flagged word after the release. Searches,
readback and configuration go on.

Scan
----

The block has 16 scan chains of 405 or 406 flops, 6,482 flops in all (the
6,439 of the RTL and 43 spare flops), from ``scan_in[k]`` to ``scan_out[k]``.
Each chain starts with its ``lane_clk``
flops, passes one lockup latch (``scan_lockup_k``) on ``lane_clk``, and ends
with its ``core_clk`` flops. The latch is open while ``lane_clk`` is low, so
the first core flop takes the bit half a tester cycle after the last lane flop
launches it. Chains 2 to 15 deliver the inverse of what they were given. The
flops behind one clock gate follow each other in a chain.

=====  =====  ========  ========  ===============  =======
Chain  Flops  lane_clk  core_clk  Flops at x (um)  Inverts
=====  =====  ========  ========  ===============  =======
0      406    71        335       12.5 to 95.3     no
1      406    71        335       26.6 to 104.9    no
2      405    71        334       51.9 to 123.2    yes
3      405    71        334       49.4 to 141.5    yes
4      405    71        334       74.1 to 155.1    yes
5      405    71        334       77.0 to 169.9    yes
6      405    71        334       100.1 to 186.8   yes
7      405    71        334       102.5 to 195.0   yes
8      405    71        334       131.6 to 223.9   yes
9      405    71        334       204.6 to 279.9   yes
10     405    71        334       210.8 to 297.1   yes
11     405    70        335       227.3 to 306.4   yes
12     405    70        335       240.6 to 313.7   yes
13     405    70        335       255.7 to 320.8   yes
14     405    70        335       260.9 to 337.2   yes
15     405    70        335       277.2 to 343.7   yes
=====  =====  ========  ========  ===============  =======

In shift ``scan_en`` is timed like every core input, with 3.0 ns of the 10 ns
tester cycle outside the block, and it drives the scan flops and the test
enables of the clock gates through a buffer tree. Run 12 meets setup in shift
by +4.80 ns at SS. In functional use ``scan_en`` must be 0, and ``scan_out``
then carries the last flop of each chain.

Scan shift overwrites the SRAMs. Their write enables are scan flops and their
clock gates are open while ``scan_en`` is 1, so every shift cycle can write
the banks and both tables. We keep this, for the reasons given in
*Porphyry-FAC plan*, section Scan.
After a scan test the cluster must reset the block (both resets), and the
host must reload the trial table and arm a new capture before the next
search. The result table holds nothing of use until that search writes it.

Views
-----

``make views`` builds the hand-off views from the final layout in
``build/views/``. The LEF abstract, the Liberty models and the SDC files are
also kept in ``views/`` by ``make views-keep``, and sign-off compares them
with the ones it rebuilds.

==================================  =========================================================
View                                Contents
==================================  =========================================================
``porphyry_fac.gds``                the final layout merged with the kit's cells. The SRAMs
                                    have no layout in the kit and stay empty cells.
``porphyry_fac.lef``                the outline, the signal pins in port order and the M8
                                    supply pins. M1 to M7 are closed over the whole block, M8
                                    only by the supply pins, and the inner grid and macros
                                    are left out.
``porphyry_fac_MODE_CORNER.lib``    a timing model for each mode (``func``, ``shift``) and
                                    corner (``ss``, ``tt``, ``ff``), see Timing models
``porphyry_fac.v``                  the final netlist, flat and scan stitched, with fill,
                                    decap and tap cells as instances without connections
``porphyry_fac_CORNER.spef``        the final extraction, one for each corner. The kit has
                                    one RC model, so the three files hold the same values.
``porphyry_fac_MODE.sdc``           the constraints of each mode, resolved, with the register
                                    nearest the mean clock arrival named as the reference pin
                                    of every port delay
==================================  =========================================================

The SRAM views of the kit are typical only, and every corner uses them with
a 10% derate. The SRAM access, setup and hold times, and so every slack on a
path into or out of an SRAM at SS and FF, are estimates. The same holds for
the SRAM clock pin figures above, whose load comes from the typical view. No
port path passes through an SRAM, since the inputs go straight into
registers and the outputs come straight from registers.
