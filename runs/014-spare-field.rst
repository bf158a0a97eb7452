Spare field and revision ties
=============================

Runs 19 to 25 laid out release 2.0 (ECO 1 in the RTL, the revision ties and
the spare field of the plan, section Release 2.0) from the same outline,
pins, grid, macro places and regions as release 1.1. Each run went from
synthesis or placement to the final layout in about a minute; the figures
below are from the floorplan check and from the routed timing in OpenROAD's
timer on the extracted final layout, which equals sign-off's.

First layouts
-------------

Run 19 placed 33 clusters (535 spares and 33 ties) after global placement.
Timing held (setup +39.6 ps at SS, hold +11.1 ps at FF), but the final
floorplan check failed:

::

    FAIL  region east_end: density 51.1% (limit 50%)

The spares there took 6.6 um2. The rest of the growth against release 1.1
(49.25%) was hold buffers, 657 in the east end against 307, and 4,771 in
the block against 4,179. Two groups made most of them:

* Chains of up to four hold buffers in front of each data pin of the result
  SRAM. That SRAM hangs on a core leaf at the depth of its data registers,
  whose clock gate and leaf put them anywhere from level to 30 ps ahead of
  it, and its pins need 50 ps of hold. After global route the repair
  estimated the table clock 31 ps later than the extracted layout gives
  (85.6 against 54.6 ps for its buffer at FF), so it added buffers on top of
  those of the earlier stage, and the final layout held 51 to 69 ps of hold
  slack at these pins.
* Hold buffers on scan paths. Chains ran through the flops of a 5 um column
  in place order, stepping between the branches of different clock gates at
  almost every flop, and such steps crossed up to 30 ps of skew once the tree
  stood.

Fixes
-----

=====  ===========================================================  ===========  ==========  ===========
Run    Change                                                       East end     Setup (SS)  Hold (FF)
=====  ===========================================================  ===========  ==========  ===========
19     33 clusters, release 1.0's flow                              51.1% FAIL   +39.6 ps    +11.1 ps
20     table SRAM buffer BUFx12 in place of the leaf's master       50.9% FAIL   not timed   not timed
21     table SRAM clock one level above the leaf                    50.2% FAIL   not timed   not timed
22     chains keep each clock gate's flops together                 48.7%        +59.0 ps    +12.1 ps
23     synthesis keeps the revision nets (the keep had matched      49.9%        not timed   not timed
       nothing before)
24     both table SRAMs beside their data registers' clock gate     50.7% FAIL   -104 ps     not timed
                                                                                 (tree)
25     result SRAM beside its data registers' gate, trial SRAM      49.1%        +35.9 ps    +12.0 ps
       beside the nearest leaf
=====  ===========================================================  ===========  ==========  ===========

Run 22 showed the scan order at work: the east end's hold buffers took 3.4
um2, against 61.6 um2 in run 19 and 25.2 um2 in release 1.1, and the repair
stages inserted 3,390 hold buffers in all (run 19's final layout held
4,771). Run 23 changed the netlist slightly and the result SRAM's data pins
got their buffer chains again (257 buffers), because the clock joined one
level up still crossed a long wire that global route estimated late. Run 24
hung both SRAMs beside their data registers' clock gate, but the trial
SRAM's data registers stand in the search controller at the other end of the
strip, so its clock crossed the whole block (setup -104 ps after the tree).
Run 25 keeps that rule for the result SRAM, whose data registers stand
beside it, and the nearest-leaf rule for the trial SRAM, whose data arrive
late from across the strip anyway. The east end then came to 49.1%, with 191
hold buffers in the east end and 3,524 in the block.

Run 25, with the spare tie nets renamed (see below), passed 22 sign-off
checks with ``--only`` (all but the bench, coverage, mutants, rebuilt, goals,
faults and record, which the layout does not change).

Other findings
--------------

* The spare tie cell and its output net had one name
  (``spare_channel_0_tie``), which the sign-off's netlist reader refused:
  ``Cannot add cell ... because a signal with the same name was already
  created``. The net is now ``spare_<cluster>_low``.
* ``set_dont_touch [get_nets *u_revision*]`` in synthesis matched nothing
  (``get_nets: nothing is named *u_revision*``), and the netlist with and
  without it was the same, byte for byte. With ``-hierarchical`` it matches,
  and the netlist changes. A synthesis without the kept nets
  (``SYNTH_KEEP_REVISION_NETS=0``) still gives ties that drive the ID logic,
  and passes the revision run, so the fault of review row S2 does not show
  with our synthesis. The revision run's self-test uses a netlist copy with
  the constants at the readers instead.
* The spare check on run 25 found lane cells beside pair channel 4 and the
  scan port buffers on the hub's north edge 45 to 76 um from a lane spare
  flop. Clusters in channel 4 and at the scan ports followed (run 26), and a
  scan output now counts in the core domain, where every chain ends.

Worst paths against release 1.1
-------------------------------

At run 25 the worst setup path at SS was an FFE adder tree's carry chain
(``u_replica.g_output[7].u_tree.sum[15]``), +35.9 ps against +109.6 ps in
release 1.1. Its twelve FAx1 stages are RVT in 2.0 (37 ps each at SS) and
LVT in 1.1 (28 ps each): repair stops swapping once its estimate meets the
clock, and the new placement left the chain's estimate just above it. Clock
reconvergence credit also fell from 26.2 to 14.3 ps, as launch and capture
now share less of the tree. The comparison for the release layout is in the
release record.
