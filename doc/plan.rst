Porphyry-FAC plan
=================

Porphyry-FAC picks the receive equalizer setting for one lane of an
eight-lane 100G PAM4 cluster. It captures 16,384 ADC samples of the lane,
replays them through a replica of the lane's FFE and slicer for each trial
setting, decodes the RS(544,514) syndromes of six codewords per trial, and
sends the setting with the most margin to the 15-error limit back to the lane.
The block is flat, in ASAP7, with one design level, ``porphyry_fac``. A
switch of 51.2 Tb/s carries 64 of them, one per cluster.

What the ports, packets and tables do is specified in the interface note.
The units and the signals between them are in the units note. This note
gives the architecture, the clocking, the floorplan and the budgets behind
them.

Data flow
---------

* The capture writer registers the 512-bit lane word at the south edge and
  writes it, eight slices at a time, into one of two groups of eight banks.
  Banks ``k`` and ``8 + k`` form pair ``k`` and share slice ``k`` of the
  capture bus, so the bus runs north from the south edge and never along the
  strip.
* For each trial, the replica equalizer reads 2,042 slices of eight samples
  through the bank crossbar, one a cycle at P = 8, and equalizes them with
  the trial's taps. Slicer and Gray demap give 16 bits a cycle.
* The syndrome unit packs them into ten-bit symbols and accumulates the 30
  syndromes at two symbols a cycle. The error locator runs Berlekamp-Massey
  and a Chien search on one codeword while the next accumulates.
* The search controller fetches the trials, scores them, writes the result
  table and sends the best setting on the setting output. The configuration
  engine parses the host's packets and answers them.

Throughput
----------

A codeword is 544 symbols, or 2,720 PAM4 samples, so it takes ``2720/P``
cycles, 340 at P = 8. A trial covers six codewords (16,320 samples) plus one
slice on each side, so 2,042 reads at P = 8. The next trial's reads start while
the last codeword of the previous trial is still in the locator, so only a
few cycles separate the trials. The search must average at most 2,100 cycles
a trial at P = 8. The workload's search of 16 trials prints this figure as
``trial_cycles``.

We chose P at the first synthesis. P must divide the eight samples of a read,
so the range 4 to 8 leaves P = 4 and P = 8. P = 4 halves the FFE but doubles
the trial to about 4,100 cycles, which breaks the 2,100-cycle target, so we
keep P = 8 unless the cell count forces otherwise. The counts are in runs/.

Clocks and resets
-----------------

=============  =========  ====================  =======================================
Clock          Period     Setup / hold uncert.  Reaches
=============  =========  ====================  =======================================
``core_clk``   1.000 ns   30 / 8 ps             all but the capture writer, bank read ports
``lane_clk``   1.204 ns   35 / 8 ps             capture writer, bank write ports
=============  =========  ====================  =======================================

The clocks are asynchronous. They cross only through the two-clock capture
banks and the capture handshake (request level from core to lane, done level
back, each through a two-flop synchronizer). Every crossing is bounded by
``set_max_delay`` of 1.0 ns. The banks are never written and read at the same
address at once, because a capture cannot be armed during a search and a
capture readback is refused while a capture is armed.

Each domain has its own reset port, taken through a two-flop reset
synchronizer. Flops use synchronous reset, because the kit's scan flops have
no asynchronous reset. The handshake outputs (``cfg_in_ready``, ``set_valid``,
``cfg_out_valid``) are gated by the synchronized reset, so no port accepts a
transfer while the logic behind it is in reset.

Modes
~~~~~

* ``func`` holds ``scan_en`` at 0 by case analysis.
* ``shift`` is scan at 100 MHz. The tester drives both clock ports from one
  10 ns clock, so the two clocks are timed as synchronous. ``scan_en`` is left
  free and timed with its 3.0 ns input budget, so the shift paths, the test
  enables of the clock gates and the ``scan_en`` tree are all timed. The flow
  uses the same constraints, so hold is repaired on shift paths.

Clock trees
~~~~~~~~~~~

Each clock has one tree of LVT buffers (BUFx4, BUFx8 and BUFx12, BUFx12 at
the root), built after placement repair. LVT keeps the insertion delay short,
and with it the part of each clock path that the 5% derates act on. The trees
are estimated with M5's wire values, since clock nets are routed on M4 and
above. Leaves aim at 50 ps of slew at SS, against the sign-off limit of 60 ps
at TT, and the skew bound is 56 ps, the least the tree builder accepts with its
own reserve.

The bank SRAMs are clocked through their own clock gates, which hang on the
register tree of their domain like every other gate, so no separate macro
tree is built. The two table SRAMs sit directly on ``core_clk``. They are taken
off the net before the tree is built, because a macro tree would clock them
well ahead of their registers. The result SRAM then takes a BUFx12 of its own
beside the clock gate of its write data registers, on the gate's input net,
so that it runs a gate and a leaf ahead of those registers and its 50 ps of
hold is met without hold buffers. The trial SRAM's data registers stand at
the other end of the strip, so it takes its buffer beside the nearest
ungated leaf, at the leaf's depth. Release 1.0 clocked both SRAMs at leaf
depth, and its repair stages gave the result SRAM's data pins up to four hold
buffers each, from estimates of the table clock that the extracted layout
did not bear out.

After the tree the constraints are read again with propagated clocks, so the
port budgets count from the registers' mean clock arrival. Setup and hold are
repaired with the SS and FF corners loaded, hold with 10 ps in hand, and hold
once more on the extracted routed wires.

==========  ======  ==============  ==============  ==============
Clock       Sinks   Latency SS      Latency TT      Mean SS / TT
==========  ======  ==============  ==============  ==============
core_clk    5,360   146 to 198 ps   106 to 142 ps   168 / 123 ps
lane_clk    1,129   119 to 143 ps   87 to 104 ps    136 / 99 ps
==========  ======  ==============  ==============  ==============

At each bank pair the SRAM clock pins arrive after the registers that drive
them (SS, extracted):

=====================  =================================  =========
SRAM clock pin         Arrives after                      By
=====================  =================================  =========
Read clock             read address register              18 to 30 ps
Read clock             pair data register                 4 to 21 ps
Write clock            write data and address registers   7 to 19 ps
=====================  =================================  =========

The extra hold at the SRAM inputs is taken by hold buffers in the channels.

Clock gating
~~~~~~~~~~~~

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with ``scan_en``
on the test enable. Each bank's write clock is gated by its own write enable
and its read clock by its own read select. At most eight write ports and one
read port therefore run in any cycle, and the IR assumption of nine active
banks holds. Wide register groups (capture slices, pair data registers, FFE
taps) are gated by their load enables. The SRAM clock pins join the register
tree of their domain, so the pair registers and the SRAM pins are balanced.

Memories
--------

==================  =====  =======================  ================  ==================
Use                 Count  Macro                    Size (um)         Clocks
==================  =====  =======================  ================  ==================
Capture banks       16     ``fakeregfile_128x64``   8.36 x 33.60      write lane, read core
Trial table         1      ``fakeram_256x64``       16.72 x 42.00     core
Result table        1      ``fakeram_256x64``       16.72 x 42.00     core
==================  =====  =======================  ================  ==================

The kit's memory views are typical only, so every SRAM timing figure here is
an estimate, and sign-off derates them by 10%. The read access is 218 ps,
setup and hold at the inputs 50 ps. Write masks are tied to all ones. We
wrote our own simulation models with the pins of the abstracts, because the
shipped ones have other pins.

Floorplan
---------

The outline is a strip of about 6:1 between the lane DSP row (south) and the
PCS (north). It is fixed at RTL freeze from 52% utilization (standard cells,
taps and macros over the core area, after scan insertion).

Frozen outline:

* Standard cells after the scan swap: 4,484.5 um2 (25,991 cells at P = 8),
  taps 121.4 um2, macros 5,898.8 um2.
* Core at 52%: 20,200 um2, or 353.808 x 57.24 um (6.18:1), 212 rows.
* Die: 358.128 x 61.56 um, with 2.16 um between core and die edge.

The plan's estimate before the first synthesis was 6,550 um2 of standard
cells and taps for 50,000 cells, or a core of about 379 x 63.2 um. That figure
was an estimate. P = 8 is the largest P that divides a read, and the trial
synthesis at P = 8 gave 26,000 cells, so the planned size is corrected to
26,000 cells, with no logic added and none cut. The frozen outline follows the
real area, and the cell ceiling is twice that size (52,000).

The banks stand in one row at mid-height, unrotated. The two banks of a pair
are mirrored (bank ``k`` MY, bank ``8 + k`` R0) so that their pins face a shared
channel of about 8 um. A pair is then 8.36 + 8 + 8.36 = 24.7 um wide. The
channel holds the pair's write data and address registers, its read address
and data registers, and the hold buffers at the SRAM inputs. A band of about
11.8 um south of the bank row holds the capture input registers under each
pair, and a band of the same height north of it holds other logic.

Regions, from west to east, on the frozen outline:

==============  =======  ===============================================================
Region          Share    Contents
==============  =======  ===============================================================
West end        25       trial table (MY, pins east), tap staging registers
West cluster    4 pairs  pairs 0 to 3; configuration engine in the band north of them
Hub             98       crossbar output stage, read sequencing, FFE, slicer, demap
East cluster    4 pairs  pairs 4 to 7; syndrome unit in the band north of them
East end        67       error locator, search controller, result table (R0, pins west)
==============  =======  ===============================================================

The clusters take four pairs of 24.7 um each, with 0.43 um between pairs. The
width left over is shared 25:98:67 between the west end, the hub and the east
end. Each region is sized from its own cell area at no more than 50% density
after scan insertion, because repair and the clock tree add 8 to 24% later.
The plan's first share (25:115:50) assumed a hub of 3,400 um2, but the FFE
came out at 1,600 um2, while the east end holds about 1,130 um2 after repair
and would have started at 68%. On the placed layout the densities are 2.2%
(west end), 25.8% and 28.7% (clusters), 41.5% (hub) and 47.8% (east end).

No macro is rotated by 90 degrees, since the SRAM pins are M4 shapes on one
edge. Macros block M1 to M4, so traffic along the strip runs on M6 over them
and on M2 and M4 in the bands. Only the read return (64 bits from each pair),
the demapped bits, the trial word on its way to the hub and host table
traffic run along the strip. Signal routing uses M2 to M7.

Pins
~~~~

The block has 688 pins, 585 of them on the south edge.

=====================  ================================  =======  ==================================
Interface              Ports                             Edge     Place
=====================  ================================  =======  ==================================
Capture                ``cap_*`` (514)                   south    ``cap_data`` slice ``k`` under pair ``k``
Lane clock, reset      ``lane_clk``, ``lane_rst_n``      south    under the hub
Setting output         ``set_*`` (69)                    south    east end
Configuration          ``cfg_*`` (68)                    north    over the west cluster
Scan                   ``scan_*`` (33)                   north    over the hub
Core clock, reset      ``core_clk``, ``core_rst_n``      north    over the hub
=====================  ================================  =======  ==================================

Sixty-four ``cap_data`` pins under a pair of 24.7 um leave a pitch of 0.39 um,
so they fit on one vertical layer.

Budgets
-------

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers, as sign-off does.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 10 fF.

==============  ===========  ============  ===============================================
Interface       Clock        Delay         Left inside the block
==============  ===========  ============  ===============================================
Capture in      lane_clk     480 ps        1,204 - 480 - 35 = 689 ps to the input register
Setting out     core_clk     450 ps        1,000 - 450 - 30 = 520 ps from the register
Setting ready   core_clk     450 ps in     520 ps to the output register's load enable
Config in/out   core_clk     500 ps        470 ps
Scan (shift)    both         3.0 ns        6.97 ns
==============  ===========  ============  ===============================================

The capture input registers sit in the south band under their pair, within
15 um of their pins. The setting registers sit in the east end by their pins.

Read return
~~~~~~~~~~~

A replica read passes five registers: the request register, the address
register at the pair, the SRAM's read, the data register at the pair and the
crossbar output register. The limit is seven. The binding stage is the return
from the farthest pair's data register to the output register in the hub:

* clock to output of the pair register, about 60 ps with derate
* up to 200 um of buffered wire on M6, about 150 ps
* an 8:1 select, about 80 ps
* setup, 30 ps, and uncertainty, 30 ps

That is about 350 ps of the 1,000 ps. The SRAM stage carries 218 ps of access
with 10% derate (240 ps) plus a few microns to the pair register, so it has
the most room.

Syndrome update
~~~~~~~~~~~~~~~

Each accumulator updates as ``S = S alpha^(2j) + r0 alpha^j + r1`` in one
cycle. The constant multipliers are XOR networks of two or three levels, and
the three-input add is one more level, so the update is about six XOR levels.

SRAM hold
~~~~~~~~~

Every SRAM input needs 50 ps of hold, 55 ps after the 10% derate, at every
corner. The pair registers that drive them sit in the channel with a short
wire, so each input needs about five small delay buffers. The channels leave
room for them: a pair has 64 + 7 + 2 write inputs and 7 + 2 read inputs a
bank.

IR drop
~~~~~~~

The static drop must stay within 3% on each rail. Sign-off adds 2.0 mW to
each capture bank and 2.5 mW to each 256x64 table over the workload's power.
In the worst case nine banks are active (eight writing and one reading), so
the macros draw 2 x 2.5 + 16 x 2.0 = 37 mW as sign-off counts them, since it
adds the figure to every instance. The grid has M1 and M2 rails, M5 and M6
straps with macro grids over the SRAMs' M4 supply pins, and M7 and M8
trunks. The block's supply pins are the M8 straps.

Scan
----

Sixteen chains of equal length (within one flop) are stitched by location
after the first global placement, and spare flops join them there. The flops
behind one clock gate stay together in a chain, entered at the centre of the
gate's group, and the flops on ungated clocks fill in by location. Each step
from one gate's branch to another's crosses up to 30 ps of skew once the tree
stands, and in release 1.0, stitched by location alone, such steps took about
a quarter of the hold buffers. A chain may pass from the lane domain to
the core domain only through a lockup latch, and no chain ends on a
synchronizer's first stage. ``scan_en`` gets a buffer tree. The RTL already has
the scan ports, with the outputs tied low until the chains are stitched, so
the RTL and the layout have the same ports.

Scan shift writes the SRAMs. Their write enables and addresses are scan flops,
and their clock gates open in shift, so each shift cycle can write any bank
or table. We keep this, and do not gate the write enables with ``scan_en``,
for three reasons:

* Nothing in the SRAMs outlives a reset in functional use either. The trial
  table is loaded by the host, the capture banks hold one capture, and the
  result table is rewritten by every search. After scan test the cluster
  resets the block and the host reloads the trial table and takes a new
  capture, as it does after a core reset.
* Gating would put a gate in front of every SRAM write enable, where each
  input already needs about 55 ps of hold, and it would change the frozen RTL.
* The write power in shift is small. At the 10 ns tester clock each SRAM
  draws about a tenth of its 1 GHz figure, about 3.7 mW for all 18 (an
  estimate from the IR assumption of 2.0 and 2.5 mW at 1 GHz), against
  59.5 mW for the block in functional use.

The integration notes state what the cluster must do after scan test.

Threshold voltages
------------------

Cells may use LVT, RVT and SLVT, with SLVT at most 25% of cells. LVT is
unrestricted.

ECO 1
-----

Release 1.1 changes two things in the function of release 1.0. A search in
which every trial has an uncorrectable codeword no longer sends its setting,
and the ID register reads version 2. Both are made on the routed database of
release 1.0 as a metal and fill change with new cells, not as a new synthesis
and layout, so every flop, the clock trees, the scan chains, the pins and the
placement of every logic cell stay as they are.

* The valid register of the setting output loads ``final_write & clean``
  when ``final_write`` is 1, where ``clean`` is the term that already gives
  the next state of ``no_clean`` (the best key holds no uncorrectable
  codeword). The port stays gated by reset alone. Gating the port instead
  would leave a hidden valid bit that rises in the next search with the old
  word, and the next search would reload ``set_data`` under a valid that was
  never taken.
* ``set_data`` and ``set_lane`` keep their clock gate on ``final_write``, so
  they load after every search. That needs no change, and the specification
  says they carry no transfer while ``set_valid`` is 0.
* The response word of a register read at address 0 gets bit 8 cleared and
  bit 9 set, at the two nets that feed all ten entries of the response
  queue.

The gate-level change is written by hand from the difference between the
1.0 netlist and the patched RTL, and proved against a resynthesis of the
patched RTL. It takes four cells. Two AND2 cells feed the AO32 in front of
the valid register (``final_write & clean`` into its load term, and
``~set_ready & ~final_write`` into its hold term), so the register takes
exactly what the RTL loads even in states that the design never reaches. An
OA31 and an AO31 sit between the old drivers of the two response bits and
their nets. The new cells stand in fill sites next to the cells that they
connect. Only the nets whose pins changed are routed again, and the fill
of the row gaps that the new cells take is written again.

In release 1.1 the RTL and testbench changes (the top-level bench and the
four-state reset bench) were patches in ``eco/``, which make applied to a copy
of the frozen sources, and the layout change was the script stage
``eco/eco1.tcl`` on the routed database of release 1.0, with its own sign-off
configuration. The model and its cases needed no change. Release 2.0 carries
the changes in the RTL and the benches. The patches, the stage and the
configuration stay in commit 672cc19, from which release 1.1 rebuilds.

Release 2.0
-----------

Release 2.0 is the function of release 1.1 (ECO 1 now in the RTL) laid out
again at the same outline, pins, grid, macro places and regions, so that
later fixes can be made in metal alone. It adds a field of spare cells and
takes the ID version bits from tie cells.

Spare field
~~~~~~~~~~~

Spares are clusters of one cell of each kind that a change like ECO 1 needs,
all RVT at the smallest drive that the flow allows:

=========================  ============================================
Kind                       Cell
=========================  ============================================
Inverter, buffer           INVx1, BUFx2
NAND2, NOR2, AND2, OR2     NAND2x1, NOR2x1, AND2x2, OR2x2
AOI21, OAI21               AOI21x1, OAI21x1
AOI22, OAI22               AOI22x1, OAI22x1
AO and OA of three inputs  AO21x1, OA21x2
AO and OA of four inputs   AO31x2, OA31x2
XOR2                       XOR2x1
Scan flop                  SDFHx1, one for each clock domain of the cluster
=========================  ============================================

Each cluster has a TIELOx1 whose net takes every input of its combinational
spares and the D pin of its flops. Combinational outputs are open. The
combinational spares, the tie cells and the tie nets are kept
(``dont_touch``), after the supply pins are joined to the grid, since global
connect passes over kept cells. The spare flops are not kept, because the
tree builder refuses kept sinks. They hang on their domain's clock net when
the tree is built, take ``scan_en`` on SE, and are stitched into the chains,
so a metal-only change that uses one moves neither the tree nor the chains.
A combinational spare serves either domain. A cluster of one flop holds 15
spares and a tie in 2.22 um2; one with a flop of each domain holds 16 in
2.58 um2.

The clusters are placed after global placement and before timing repair, the
clock tree and scan stitching, so all three see them. Each starts in rows of
about 3 um around its centre and is legalized with the repair stage's cells.
There are 35 clusters: 568 spares and 35 ties, 1.6% of the placed cells.

The spare area is budgeted from the room that the floorplan check leaves in
release 1.1, at placement (utilization within 54% of the core, 109 um2 of
room) and at each region's density limit of 50% on the final layout:

============  ========================================  ========  =============
Region        Clusters                                  Area      Room placed /
                                                        (um2)     final (um2)
============  ========================================  ========  =============
West end      one over the trial SRAM                   2.2       220 / 220
West cluster  five in the configuration band, one       30.3      846 / 673
              under each pair (lane), one in each pair
              channel (both domains)
Hub           four in the FFE, one at the lane clock     13.3      386 / 357
              entry and one at the scan ports (lane)
East cluster  four in the syndrome band, one under       28.1      742 / 552
              each pair (lane), one in each pair
              channel (both domains)
East end      three, at the error locator and search     6.6       54 / 18
              controller
Total         35                                        80.5      109 /
============  ========================================  ========  =============

The configuration engine gets five clusters in 100 um; the east end, where
the error locator and the search controller sit, has the least room and gets
three, with the syndrome band's clusters next to it. The first layouts had
33 clusters, without pair channel 4 (the fullest, at 42% against 13 to 37%)
and the scan ports. Cells beside that channel and the scan port buffers on
the hub's north edge, which feed lane flops, then stood 45 to 76 um from a
lane spare flop, so both got a cluster.

The goal for the field is a largest distance of 45 um, along x plus y from
cell centre to cell centre, from any logic cell to the nearest spare of each
kind that serves its clock domain. It was set from the cluster centres
against the placed cells of release 1.1, where the largest distance came to
33 um for the combinational kinds and 40 um for the lane domain's flops, with
room for legalization. The spare check reports the count of each kind by
region and domain, the area by region and the largest distance of each kind.

In the final layout of release 2.0 (runs 26 and 27) every cluster is
complete and every spare sits within 2.5 um of its cluster's centre. The
largest distance from a logic cell to a spare of each combinational kind is
28.4 to 30.3 um, to a core flop 37.8 um and to a lane flop 41.6 um, against
the goal of 45 um. The east end stands at 48.8% with its 6.7 um2 of spares,
and utilization at placement at 53.8% against 54%.

Revision cells
~~~~~~~~~~~~~~

The eight version bits of the ID register (bits 15:8) come from
``revision_id``, which holds a TIEHIx1 and a TIELOx1 for each bit. The one
that ``VERSION`` names drives the bit; the other stands beside it with its
output on a net of its own. Synthesis and repair keep both cells and both
nets, so the ID logic reads the tie's net and not a constant, and a
metal-only change flips a bit by moving its net to the other tie. The spare
stage places each unused tie next to its partner, where global placement put
the used one beside the ID logic in the configuration band.

Base layers
~~~~~~~~~~~

A release commits a digest of its base layers: master, place and
orientation of every instance (taps, fill and spares included), with the
versions of the tools that placed them. ``make signoff`` fails when a rebuild
differs from it. A metal-only ECO starts only from a rebuild that matches,
since the frozen check compares the ECO with a start that is itself rebuilt.

Metal-only ECO
~~~~~~~~~~~~~~

A later fix is a script stage on the routed database of the release:

* Rebuild the release and check the base-layer digest.
* Read the database and the final SPEF, remove no fill, and start an
  incremental global route.
* Lift ``dont_touch`` on each spare used, then disconnect its inputs from the
  cluster's tie net and connect them, and its output, to the logic. A
  version change moves one revision bit's net from one tie to the other. A
  spare flop is already on its tree and chain, so only D and QN's new loads
  change.
* Destroy the wires of every net whose pins changed, end the incremental
  global route, and route in detail. No cell is placed, moved or resized,
  and fill is untouched.
* Sign off with a ``[frozen]`` table that keeps ``base_layers``.

ECO 2
-----

Release 2.1 adds STATUS bit 9, ``results_current``, and reads version 3 in
the ID register. It is the first metal-only ECO: spare cells of the
configuration band and one revision tie are wired into the routed database
of release 2.0, and every base layer stays as it is.

* ``results_current`` is 1 when ``search_done`` is 1 and no ``CAPTURE_ARM``
  has been accepted since that search was accepted. One flop holds "a search
  was accepted since the last accepted ``CAPTURE_ARM``": the core reset and
  an accepted ``CAPTURE_ARM`` clear it, and the registered ``search_start``
  sets it at the edge at which ``search_done`` falls. STATUS bit 9 is that
  flop ANDed with ``search_done``, so it falls with ``search_done`` when a
  second search starts on the same capture.
* ID bit 8 (version bit 0) moves from its TIELO to its TIEHI.

The RTL, the model, the top-level bench, the control unit bench and the
four-state bench are patches in ``eco/`` against release 2.0, applied by
make to a copy, as for ECO 1.

Gates
~~~~~

The gates are written from the netlist of release 2.0. STATUS bits 15:9 are
constant there, so bit 9 has no net of its own. The register mux is merged
into ``push_second[9]`` (net ``u_config._1246_``, an AO221 that also carries
ID bit 9 and bit 41 of table and capture read data), which feeds the AO32 in
front of each of the ten response queue entries. The STATUS term of bit 6
(``search_done``) is gated by ``net2117``, which is the response push with
address 1 (an inverter after ``~push | a[1] | ~a[0]``), so the new term takes
the same net. An accepted ``REG_READ`` is the only command whose response
pushes two words, and the queue takes ``push_second`` only then. Gated so,
the term cannot touch bit 41 of a result, trial or capture word read from an
address 4k+1.

The spare flop has only QN, so it holds the flag itself (D is the next
state) and an inverter gives the flag to the STATUS term. Its D function is
``(search_start | flag) & rst_n & ~arm``, written for the nets at hand:
``search_start`` is available only inverted (QN of ``u_config.search_start``),
and the capture handshake already has ``rst_n`` (``net5``) and ``~arm``
(``net2213``) at the configuration band's cluster 4.

==============================  ===========  ==============================================================
Spare (cluster 4 of the         Cell         Connection
configuration band)
==============================  ===========  ==============================================================
``spare_config_4_nand2``        NAND2x1      A = ``net5`` (``rst_n``), B = ``net2213`` (``~arm``),
                                             Y = ``eco2_clear`` (``~rst_n | arm``)
``spare_config_4_aoi21``        AOI21x1      A1 = ``u_config._0697_`` (``~search_start``), A2 = QN of the
                                             flop, B = ``eco2_clear``, Y = ``eco2_flag_next``
``spare_config_4_flop_core``    SDFHx1       D = ``eco2_flag_next``; CLK (``clknet_leaf_23_core_clk``),
                                             SE, SI and the QN load on the chain
                                             (``u_config.u_capture.arm_request`` SI) unchanged
``spare_config_4_inv``          INVx1        A = QN of the flop, Y = ``eco2_flag``
``spare_config_4_ao31``         AO31x2       A1 = ``net2117``, A2 = ``net5260`` (``search_done``),
                                             A3 = ``eco2_flag``, B = ``u_config._1246_``,
                                             Y = ``eco2_push_second_9`` to A1 of the ten AO32 in front
                                             of the queue entries
==============================  ===========  ==============================================================

The revision tie of version bit 0 moves by one connection: pin B3 of
``u_config._2579_`` leaves ``u_config.u_revision.g_bit[0].low`` (TIELO) for
``u_config._1950_``, the open net of ``u_config.u_revision.g_bit[0].u_high``
(TIEHI).

Cluster 4 stands at x = 111 to 113.5 um, y = 53 to 54.5 um, within 3 um of
the capture handshake's drivers, the tie pair and the old driver of
``push_second[9]``. The AO31x2 drives the same 45 um net to the queue entries
(x = 61 to 71 um) that the AO221x2 drives now, so no spare buffer is used.
The entry paths of bit 9 gain one gate (ECO 1 left 212 ps of setup slack at
``entry_word[9]`` at SS), and the flop's D path is one gate longer than that
of ``capture_complete``, which reads the same two nets.

Nets
~~~~

Fourteen nets change their pins and are routed again:

=====  ==============================================  ==============================================
Count  Net                                             Change
=====  ==============================================  ==============================================
4      ``eco2_clear``, ``eco2_flag_next``,             new
       ``eco2_flag``, ``eco2_push_second_9``
1      ``spare_config_4_low``                          loses the inputs of the five spares used
1      ``spare_config_4_flop_core_QN``                 gains the AOI21 and the inverter
5      ``net5``, ``net2213``, ``u_config._0697_``,     gains one input each
       ``net2117``, ``net5260``
1      ``u_config._1246_``                             loses the ten AO32 inputs, gains the AO31
2      ``u_config.u_revision.g_bit[0].low``,           loses and gains pin B3 of ``u_config._2579_``
       ``u_config._1950_``
=====  ==============================================  ==============================================

The sign-off goal for ``nets_rerouted`` is at most 20: the 14 nets and a
margin of 6. ECO 1 rerouted one neighbour more than its 16 nets, moved by
the detailed router to clear a spacing fault. This ECO's nets run among the
configuration engine's cells, and the router may move a few more such
neighbours. The other goals are zero cells added, removed,
resized or moved, with ``[frozen]`` keeping ports, pins, pin order, outline,
base layers and clock tree against the rebuilt release 2.0.

Clock nets
~~~~~~~~~~

The router may move wires of nets that it does not route, clock trunks
among them, and ``[frozen] clock_tree`` compares only the tree's cells,
places and sinks. An own comparison of the start and ECO DEFs shows that the
wiring of every clock net is unchanged. Where the router moves one, the ECO
routes only the changed nets, with every other net held as special wiring,
and splices their wires into the database.

As run
~~~~~~

The stage is ``eco/eco2.tcl`` (``make eco-layout``). It starts only after the
rebuilt release 2.0 passes its base-layer digest, reads the routed database
with the final SPEF at SS and FF, and follows the metal-only method above:
no fill is removed, the global route is incremental, ``dont_touch`` is
lifted on the five spares, the tie net and the two revision nets, the pins
move as listed, the 14 nets lose their wires, and the detailed route runs.
The stage fails if any cell differs from the start in master, place,
orientation or status, or if the router's check finds a violation. The gates
and connections are those of the tables above, unchanged from the first
run. The names of the revision nets hold escaped brackets in the database,
which stopped the first run before it wrote a database.

The sign-off of the ECO (runs 28 and 29, ``signoff/porphyry_fac_eco2.toml``)
gave these frozen figures:

=====================  ==========  ========
Figure                 Goal        Measured
=====================  ==========  ========
``cells_added``        0           0
``cells_removed``      0           0
``cells_resized``      0           0
``cells_moved``        0           0
``nets_rerouted``      at most 20  18
=====================  ==========  ========

Ports, pins, pin order, outline, base layers and clock tree are unchanged.
The four nets beyond the list are neighbours that the detailed router moved
by a track or two near the pins of ``net2117`` (review row M4). The clock
nets' pins and wiring equal those of release 2.0 (475 nets), so the held
special wiring was not needed.

Release 3.0: power recovery
---------------------------

Release 3.0 is the function of release 2.1 laid out again at the same
outline, pins and clock timing at the ports, with at least 10% less power in
the cells. Cell power is sign-off's ``power_mw`` less ``macro_power_mw`` on
the bench's workload run (``test=workload``, no window, TT, ``func``, the
constraints, port loads and SRAM assumption of 2.1). ``macro_power_mw`` holds
the SRAMs' own Liberty power beside the 37 mW assumption of the limits, so the
earlier estimate of 59.7 - 37 = 22.7 mW for the cells was wrong by the SRAMs'
10.5 mW. The goal ``cell_power_mw`` in the block's sign-off configuration is
0.9 times the figure measured on 2.1, and a trial may take no more than the
2,062 cycles of 2.1.

The split below is from sign-off's power check of the release run of 2.1
(run 30), made by ``make power-split`` from its ``power/instances.tsv`` and
the final DEF. The table sums to ``power_mw`` less the 37 mW assumption.
Combinational cells are given to the domain of the registers they feed.

==================  ===========  ==============  =============  ============  ==========
Class               Cells        Internal (mW)   Switching      Leakage       Share
==================  ===========  ==============  =============  ============  ==========
Clock tree          473          0.666           1.343          0.003         16.4%
Sequential          6,498        4.800           0.734          0.006         45.1%
Combinational       28,508       1.689           3.008          0.022         38.5%
Cells               35,479       7.156           5.085          0.031         12.273 mW
SRAMs (apart)       18           8.138           0.008          2.320         10.467 mW
==================  ===========  ==============  =============  ============  ==========

======================  =========  ======
Unit or group           mW         Share
======================  =========  ======
``u_replica``           5.260      42.9%
Clock tree              2.013      16.4%
``u_syndrome``          1.313      10.7%
Repair buffers          1.020      8.3%
``u_locator``           0.982      8.0%
``u_crossbar``          0.727      5.9%
``u_config``            0.516      4.2%
``u_search``            0.217      1.8%
Hold buffers            0.089      0.7%
``u_capture``           0.076      0.6%
Spares and others       0.059      0.5%
======================  =========  ======

* The ``core_clk`` tree draws 1.783 mW (14.5%), of which its 60 clock gates
  draw 0.049 mW. The ``lane_clk`` tree draws 0.230 mW (1.9%).
* The ``core_clk`` domain draws 11.844 mW (96.5%) and the ``lane_clk``
  domain 0.415 mW (3.4%). The capture side is gated by the capture request
  and costs little.
* The 2,179 ``core_clk`` registers on an ungated clock draw 3.834 mW (31.2%),
  the 3,172 behind clock gates 1.614 mW. An ungated SDFHx1 draws about
  1.2 uW at TT from its clock pin alone, whatever its data does.
* Registers on an ungated clock whose output toggles in fewer than 1% of the
  cycles, so that they load while holding their value, draw 0.948 mW (7.7%)
  in 799 registers of 206 groups. The largest are ``u_config.table_data``
  (0.077 mW), ``u_config.u_input.input_data`` (0.039), ``u_search.counts``
  (0.034), ``u_search.cycles`` (0.020) and ``u_search.best_key`` (0.017),
  and the products of taps 4 and 7, which the workload's settings leave at
  0 (16 groups, 0.272 mW). Whether a register loads a new value that
  nothing reads was not measured register by register. Outside the trials
  the replica's pipeline holds its data, so its registers count among the
  holding ones, and the capture input slices load only behind the capture
  request's gates.
* The 3,602 hold buffers draw 0.089 mW (0.7%), and the 1,967 of them that
  reach an SRAM input 0.014 mW. They are ruled out as a cause.
* Leakage is 0.031 mW of the cells at TT. At SS, 100 C it is 0.195 mW of
  the cells and 2.320 mW of the SRAMs, whose views are typical only
  (``make leakage-hot`` on the database of run 30).
* SRAM power is reported and not counted: the two tables on the ungated
  ``core_clk`` draw 5.638 mW and the 16 banks 4.829 mW, since the kit's
  models charge every clock edge whatever the enable.

The replica equalizer is busy in 95% of the workload's cycles (a search of
16 trials takes 32,989 of its 34,576 cycles), so gating it by idle time
saves little. Its register groups are the largest cause:

====================================================  =========  =========
Register group                                        Registers  mW
====================================================  =========  =========
Products, ``g_output.g_tap.u_multiplier.product``     896        1.581
Four-product sums, ``u_tree.quad_held``               256        0.580
Syndrome accumulators, ``u_syndrome.accumulator``     300        0.483
Slice window, ``u_replica.window``                    184        0.361
Cursor select, ``u_replica.span``                     120        0.322
Output sums, ``u_tree.sum``                           136        0.294
====================================================  =========  =========

Fixes are taken by the size of their measured cause, and each is accepted
only on sign-off's power check of a routed, extracted layout. No pre-route
estimate was used.

* Replica pipeline (run 32). Each group of four products is formed and
  summed in one stage, and the final sum shares a stage with the slicer
  compare. Two stages of the 16 demap bits keep every output of the replica
  in its cycle, and the threshold loads two stages earlier so that each
  trial's setting still meets its first block. This takes out 896 product
  and 136 sum registers and adds 32. Cell power fell from 12.284 mW (run 31,
  the fold-in of ECO 2 laid out with the flow of 2.0) to 10.105 mW.
* Clock trees (runs 33 to 35). Without those registers the core tree came
  21.7 ps later than 2.1's at SS, so the tree builder's sink clusters are
  bounded (64 registers, 80 um), the leaf drivers are SLVT, and a clock trim
  stage takes whole levels of the tree to another threshold voltage after
  the final extraction until each clock's flop mean is nearest 2.1's at its
  worst corner. The smaller tree draws 1.539 mW against 2.013.
* Not taken: registers on an ungated clock that load while holding their
  value (about 0.7 mW left, in some 190 groups of 0.08 mW or less), the
  repair buffers (0.985 mW), and the hold buffers, which draw 0.09 mW.

Release 3.0 (run 35, ``make power-split`` on the sign-off run of the final
layout) against 2.1 (run 30):

==================  ===========  ===========  ==========
Class (mW)          2.1          3.0          Change
==================  ===========  ===========  ==========
Clock tree          2.013        1.539        -0.474
Sequential          5.540        3.733        -1.807
Combinational       4.719        4.785        +0.066
Cells               12.273       10.057       -2.216 (-18.1%)
SRAMs (apart)       10.467       10.466
==================  ===========  ===========  ==========

==================  ===========  ===========
Unit (mW)           2.1          3.0
==================  ===========  ===========
``u_replica``       5.260        3.586
Clock tree          2.013        1.539
``u_syndrome``      1.313        1.320
Repair buffers      1.020        0.985
``u_locator``       0.982        0.972
``u_crossbar``      0.727        0.721
``u_config``        0.516        0.497
``u_search``        0.217        0.217
Hold buffers        0.089        0.090
``u_capture``       0.076        0.076
Spares and others   0.059        0.056
==================  ===========  ===========

The ``core_clk`` domain draws 9.607 mW and the ``lane_clk`` domain
0.435 mW. Its 1,178 registers on an ungated clock draw 2.033 mW against
3.834 in 2.1. Leakage of the cells is 0.041 mW at TT and 0.240 mW at SS,
100 C (0.195 mW in 2.1), since the SLVT share rose from 5.4% to 7.7% of the
cells. The SRAMs leak 2.320 mW in both. Sign-off's activity comes from a run
without cell delays, so glitches are not counted. The new replica stage
holds a multiplier and two adder levels, and its glitch power is not
measured.

Release 4.0: a 1.25 GHz grade
-----------------------------

Release 4.0 is the function of release 3.0 with ``core_clk`` at 800 ps, at
the same outline, pins, pin order and abstract. ``lane_clk`` stays at
1,204 ps and the shift clock at 10 ns. The crossing and asynchronous input
bounds become 0.8 ns. The port budgets keep the requirements' figures in ps,
so at 800 ps the block has 320 ps from the flop mean to a setting output or
through ``set_ready`` to its load enable, and 270 ps on the configuration
and scan ports in ``func`` (review row V1).

Trial at 800 ps
~~~~~~~~~~~~~~~

Run 37 took the RTL of 3.0 with the constraints at 800 ps through synthesis
and placement with scan flops, clock gates, the 5% OCV derates and the clock
uncertainties in, and then on to the routed, extracted layout and sign-off's
power check. Synthesis put 25,117 cells and 5,438 registers into its netlist.
Placed slack at SS is from ``flow/report_placed_endpoints.tcl`` on the
placed database with ideal clocks, before the placement repair
(``3_3_scan_stitch``) and after it (``3_4_repair``), grouped by
``scripts/path_classes.py``:

====================  =========  ============  ================  ====================
Kind                  Endpoints  Below 0 ps    Worst slack (ps)  Worst endpoint
                                 before/after  before / after    before repair
====================  =========  ============  ================  ====================
Locator               570        5 / 1         -246.6 / -1.5     ``u_locator.roots``
Port paths            724        13 / 6        -189.4 / -21.5    ``scan_out[14]``
Reset fanout          124        23 / 0        -152.6 / +151.8   ``u_search.cycles``
Search                657        5 / 0         -97.9 / +125.4    ``u_search.last_index``
Configuration         675        1 / 0         -47.0 / +71.9     ``search_trial_count``
Replica arithmetic    685        14 / 2        -9.2 / -3.4       ``u_tree.quad_held``
Syndrome              660        0 / 0         +49.6 / +106.7
SRAM read return      805        0 / 0         +56.7 / +66.6
Replica control       143        0 / 0         +181.8 / +178.8
SRAM inputs           1,460      0 / 0         +253.2 / +131.7
Scan inputs           5,445      0 / 0         +345.2 / +487.9
Capture (lane)        610        0 / 0         +565.5 / +583.1
Crossings             8          0 / 0         +582.2 / +582.3
====================  =========  ============  ================  ====================

After the placement repair 9 endpoints fail, by at most 21.5 ps (2.7% of the
period): four scan outputs, ``cfg_in_ready`` and ``cfg_out_valid``, two
slicer inputs of the replica and one locator root. The placed layout had
30,471 cells in 4,561.6 um2 (3.0: 29,947 and 4,470.6). The trial's routed
layout reached +18.5 ps of setup at SS and +30.2, +19.4 and +11.7 ps of hold
at SS, TT and FF in OpenROAD's timer on the final extraction, with 34,452
placed cells in 4,960.5 um2. Sign-off's power check gave ``power_mw``
71.648 and ``macro_power_mw`` 58.747, so 12.902 mW in the cells, 10.32 pJ a
core cycle against 10.057 pJ in 3.0 (run 35).

Fixes
~~~~~

No group needs a pipeline stage, so no fix adds a cycle and a trial keeps
its 2,062 cycles, 1,650 ns at 800 ps against 2,062 ns at 1,000 ps. The read
latency stays at 5 cycles from every bank, the syndrome accumulators close
their update in one cycle, and the locator keeps its budget of 340 cycles a
codeword.

* Locator, search, configuration and reset fanout: no change in the RTL.
  Each worst path starts at a register whose net fans out widely before
  repair, and the placement repair buffers and sizes it. No cycle.
* Replica arithmetic: no change in the RTL. The repair's sizing and Vt swaps
  bring the four-product sums and slicer inputs to within 3.4 ps placed, and
  the trial route to +18.5 ps. The product registers of 2.1 come back only
  if a routed run misses on this group, and then only in the outputs that
  miss. No cycle.
* Handshake outputs (``set_valid``, ``cfg_in_ready``, ``cfg_out_valid``):
  one kit AND cell between the register and the pin, placed at the pin and
  driving it directly. The synchronized core reset reaches the gates by
  branches of their own from the synchronizer's second stage, one to the
  configuration pins and one to the setting pins, and the rest of the core
  reset tree hangs behind a third buffer. No cycle.
* Setting and configuration outputs and the ready inputs: output registers
  are placed in a band along their pins. ``set_ready`` enables one register,
  placed beside its pin. ``cfg_out_ready`` selects between next values of
  the response queue's pop count, read pointer, output valid and output
  clock gate enable that are formed from registers alone, so the port passes
  one multiplexer level to each of them. No cycle.
* Scan outputs: the core part of each chain ends at its end nearer its
  ``scan_out`` pin, so the chains east of the pins are stitched east to
  west. No cycle.

In the trial the handshake outputs were the worst routed port paths
(``set_valid`` 217 ps from the flop mean, 225.5 ps from its own flop's
clock: 48.8 ps in the reset synchronizer's flop, 15.2 ps in an inverter
shared with the syndrome unit's resets, 44.3 ps in a repair buffer, 53.3 ps
in the AND gate and 62.3 ps in the port buffer). ``cfg_out_ready`` passed
eight cells to ``u_response.popped`` with +18.5 ps, the least slack of any
routed port path, and ``scan_out[14]`` came from a locator register in the
east end, about 90 um from its pin.

Outcome
~~~~~~~

The fixes went in as planned, with changes found on the way (runs/ record
020; review rows Q1 to Q11). Ending each scan chain toward its pin gained
nothing and was taken out (Q4). The handshake gates stand at their pins but
drive them through the port buffer that sign-off's electrical check wants on
every port (Q6). The lane tree needed a fix of its own: the 16 bank write
gates had pulled its first level into the bank row, so the lane flop mean
moved with the core cells of each layout; they now take their clock beside
their SRAM's capture write gate, with a BUFx12 of their own to the SRAM's
clock pin (Q2, Q5). A trunk buffer that the tree builder may put below the
core root, common to every sink, is taken out (runs 47 and 48). The search
controller's registers toward the trial SRAM and the host table leave the
east end's unit region, which had reached 51.1% with the locator grown at
800 ps (run 48). Repair keeps the spare flops from sizing (Q9). No RTL
change touched the arithmetic, and no register came back: the block holds
5,438 registers, as in 3.0.

The release layout is that of run 49 (commit 0bd8b23), signed off with
``--record`` in the same run and rebuilt in the release run 50. Its worst
setup paths by group at SS are from OpenROAD's timer on the final
extraction (``make routed-paths``, ``make port-paths``):

====================  ==========  ==========  ===============  ===============================================
Kind                  Endpoints   Below 40    Worst slack      Worst endpoint
                                  ps          (ps, SS)
====================  ==========  ==========  ===============  ===============================================
Replica arithmetic    684         48          +20.7            ``u_tree.quad_held`` (four-product sum)
Locator               559         4           +27.2            ``u_locator.delta``
Port paths            725         3           +30.7            ``cfg_out_ready`` to the response read pointer
Syndrome              664         0           +75.1
SRAM read return      814         0           +81.8
Configuration         659         0           +115.4
SRAM inputs           1,460       0           +116.7
Search                679         0           +141.5
Reset fanout          110         0           +171.1
Replica control       143         0           +198.7
Crossings             8           0           +398.8
Scan inputs           5,445       0           +468.7
Capture (lane)        610         0           +494.9
====================  ==========  ==========  ===============  ===============================================

===================================  ==============  ==============  ==============
Port path, worst slack at SS (ps)    Run 37 (trial)  Run 49          Budget inside
===================================  ==============  ==============  ==============
``set_valid``                        +102.6          +112.7          320
``set_ready`` to its register        +100.7          +65.6           320
``cfg_in_ready``                     +71.4           +88.8           270
``cfg_out_valid``                    n/a             +97.5           270
``cfg_in_*`` and ``cfg_out_ready``   +18.5           +30.7           270
``scan_out``                         +57.9           +78.2           270
===================================  ==============  ==============  ==============

``set_valid`` now takes 207.3 ps from the constraints' reference clock to
its pin (flop 98.1 ps, inverter 32.1 ps, the AND cell at the pin 39.4 ps,
the port buffer 45.8 ps, wire 1.4 ps), against 217.4 ps in the trial and
about 351 ps in release 1.0's models.

Power, area and cells, before (release 3.0, run 35, at 1,000 ps) and after
(run 49, at 800 ps), from sign-off's power check on the bench workload at
TT in ``func`` and ``make power-split``. Energy a core cycle is the cell
power times the core period:

==============================  ============  ============  ==========
Figure                          3.0           4.0           Change
==============================  ============  ============  ==========
Cell power (mW)                 10.057        13.231        +31.6%
Energy a core cycle (pJ)        10.057        10.585        +5.2%
Replica (pJ a cycle)            3.586         4.113         +0.527
Locator (pJ a cycle)            0.972         1.044         +0.072
Configuration (pJ a cycle)      0.497         0.519         +0.022
Syndrome (pJ a cycle)           1.320         1.337         +0.017
Clock trees (pJ a cycle)        1.539         1.503         -0.036
Repair buffers (pJ a cycle)     0.985         0.922         -0.063
Cell leakage at SS, 100 C (mW)  0.240         0.404         +0.164
SLVT share of logic cells       7.7%          16.7%
Placed cells                    33,918        34,831        +913
Cell area (um2)                 4,856.3       5,001.8       +145.5
Synthesized cells               24,551        26,477        +1,926
Registers                       5,438         5,438         0
==============================  ============  ============  ==========

The 0.528 pJ a cycle more lies in the combinational cells (+0.450 pJ), most
of it in the replica (+0.527 pJ), which synthesis maps to faster and larger
cells at 800 ps and repair takes further to LVT and SLVT. No register group
came back. Leakage at SS, 100 C rose with the SLVT share. The goals
(``cell_power_mw`` at most 15.341 mW, placed cells at most 35,500, cell
area at most 5,110 um2) pass in sign-off's ``goals``.

Glitch power is not in these figures, since sign-off's activity has no cell
delays. ``make glitch-power`` (``scripts/glitch``) replays 4,000 core cycles
of the workload into the routed netlist with and without the layout's SDF,
at TT and 800 ps, and reports it beside the goal, not counted in it:

=====================  ========================  ========================
Glitch power at TT     Layout of 3.0 (run 46)    Layout of 4.0 (run 49)
=====================  ========================  ========================
All cells              +1.825 mW, +13.6%         +1.884 mW, +13.2%
Replica                +0.951 mW, +17.6%         +1.118 mW, +18.4%
Syndrome               +0.633 mW, +32.5%         +0.460 mW, +23.2%
Locator                +0.182 mW, +15.6%         +0.224 mW, +18.2%
Crossbar               +0.057 mW, +5.1%          +0.081 mW, +7.2%
=====================  ========================  ========================

With glitches, 4.0's cells would draw about 13.231 + 1.884 = 15.1 mW, under
the goal of 15.341 mW; that sum mixes two methods and is not a sign-off
figure. The replay of run 44's layout stopped on unknown SRAM read data
(review row Q10).

Release 5.0: a compact derivative
---------------------------------

A second cluster floorplan has a shorter lane pitch and gives the controller
a strip of the same height, 48 um shorter. Release 5.0 adds a derivative for
it, ``porphyry_fac_compact``, beside the 4.0 outline, which stays a product.
Both layouts take the same RTL, synthesized netlist, constraints, modes,
clocks, grade, pins and pin order. They build from one checkout with
``make LAYOUT=base`` or ``make LAYOUT=compact``, and ``make signoff`` signs
off both, one after the other. The derivative is built and signed off under
the top's own name in ``build/compact``, and its hand-off views take the
cell name ``porphyry_fac_compact`` by renaming only, so a chip or a library
can hold both (review row W3).

The derivative's die is 310.176 x 61.56 um (19,094.4 um2, 13.4% less than
4.0's 22,046.4 um2). The core keeps 212 rows (57.24 um) and is 708 sites of
0.432 um wide (305.856 um). On the outline's frozen figures (4,484.5 um2 of
cells after the scan swap, 121.4 um2 of taps, 5,898.8 um2 of macros) the
core is at 60.0% utilization and about 5.3:1. Requirement 7 asks for about
6:1 from 52%, and at this height 52% needs a core at least 352.944 um wide,
so no shorter strip of this netlist meets it. The base answers requirement
7; the derivative answers the second cluster floorplan and does not meet
requirement 7's figures, by design (review row W1).

Rebuilt from the scripts that both layouts share, the base's final DEF and
netlist equal release 4.0's byte for byte, and its base-layer digest is
bee8c307efd53150, as in 4.0 (run 51).

Trial
~~~~~

Run 52 placed the derivative with 4.0's regions scaled into the 105.4 um
that the clusters leave. The west end cannot scale, since it holds the
trial SRAM (16.72 um and its halo), so it kept the least that holds them
(40 sites, 17.28 um). The hub and the east end shared the rest 98:67, as in
4.0 (52.272 and 35.856 um), with 4.0's unit regions. The placed layout had
60.7% utilization, and region densities as below:

===============  ============  ==========  ===========================
Region           4.0 (run 51)  Trial       Contents in 4.0
                               (run 52)
===============  ============  ==========  ===========================
West end         2.6%          1.3%        trial SRAM
West cluster     26.8%         29.1%       pairs 0 to 3, capture,
                                           crossbar, configuration
Hub              36.4%         48.7%       FFE, crossbar output stage,
                                           read sequencing
East cluster     30.1%         32.2%       pairs 4 to 7, capture,
                                           crossbar, syndrome unit
East end         47.4%         83.5%       locator, search controller,
                                           setting band, result SRAM
===============  ============  ==========  ===========================

The east end held the locator and the search controller in 1,308 um2 of
free area and failed the 50% bound. At global route the trial had 70
gcells over capacity against 46 in 4.0, in the east cluster's channels (19)
and syndrome band (13), the hub (26) and the west cluster's channels (11).
Horizontal use was 44.6% on M4 and 52.7% on M6 (4.0: 40.8% and 48.8%), and
0.2% of the die lay above what detailed routing can fill, the tightest spot
in the hub's south band. Placed endpoints at SS with ideal clocks
(``make placed-paths``, after the placement repair), against 4.0's layout
rebuilt in run 51:

====================  ==============  ==============
Kind, worst (ps)      4.0 (run 51)    Trial (run 52)
====================  ==============  ==============
Port paths            -25.4           -32.5
Replica arithmetic    +14.2           +11.4
Locator               +34.7           +26.7
Search                +77.0           +86.9
Configuration         +89.4           +90.5
SRAM read return      +103.1          +111.5
Syndrome              +126.8          +56.9
====================  ==============  ==============

The scan outputs miss with ideal clocks in both and close once the tree is
built. The trial's setup after the repair at global route was +12.1 ps,
hold +10.2 ps. Timing does not bound the derivative; the east end's density
does.

Floorplan
~~~~~~~~~

The pairs and their pitch (25.056 um) stay, so the ``cap_data`` slices stay
under their pairs and each cluster keeps 100.224 um. The west end keeps its
40 sites and the hub and east end keep the trial's widths:

=============  ===========  =====================================  ==========  ==============
Region         Width (um)   Contents                               Bound       Final (run 57)
=============  ===========  =====================================  ==========  ==============
West end       17.280       trial SRAM                             50%         2.7%
West cluster   100.224      pairs 0 to 3, capture, crossbar,       50%         39.6%
                            configuration engine, part of the
                            search controller
Hub            52.272       FFE, crossbar output stage, read       55%         50.9%
                            sequencing
East cluster   100.224      pairs 4 to 7, capture, crossbar,       50%         40.8%
                            syndrome unit, locator's syndrome
                            side, part of the search controller
East end       35.856       locator, setting band, result SRAM     55%         53.4%
=============  ===========  =====================================  ==========  ==============

Run 53 placed six assignments. A region fences out other cells as well as
holding its own: with one over the east cluster's south band and channels
for the search controller, the capture writers and the crossbar of pairs 4
to 7 went west of the hub, and with one over the hub for the FFE, the
crossbar's output stage did. So no region may cover the clusters' south
bands, channels or the hub. With the locator alone in the east end and the
search controller free, the east end was at 59.3%; 91 sites for the east
end moved the excess into the hub (51.9%) and cost the replica 8.9 ps. The
assignment kept puts the syndrome unit and the locator in one region, the
east cluster's north band and the east end. The locator's syndrome window,
which the syndrome unit fills a word an iteration, then places beside the
syndrome unit (89 um2 of the locator), and the rest of the locator stays
with the setting band and the result SRAM. The search controller keeps
only its setting band registers in a region. Its links run east to the
locator and the result SRAM and west to the trial SRAM and the
configuration engine, and the placer put it in the clusters' channels and
the east cluster's south band. That placement had 38 congested gcells at
global route, +8.4 ps before repair and +11.8 ps after it.

The hub and east end are held to 55%, the global placement's target
density: a region above it is packed tighter than the placer spreads the
rest of the core, which leaves no room for the repair and hold buffers and
the spares. The other regions keep 4.0's 50%. ``scripts/check_floorplan.py``
reads the bounds of the layout that it checks, with the pin sides,
keep-outs, macro orientations and chains, and its self-test runs for both
layouts with a crowded hub that must fail.

Pins keep their edges and order. Their positions follow the regions, on
M5, whose track pitch is 0.048 um. The table is from the derivative's
abstract (``make integration-figures``, run 57) beside 4.0's:

======================  ======  =====  ===================  ===========  ===========
Interface               Pins    Edge   x (um)               Least        4.0 least
                                                            pitch (um)   pitch (um)
======================  ======  =====  ===================  ===========  ===========
Capture data            512     south  19.632 to 271.560    0.384        0.384
Capture control         2       south  142.800 to 144.792   1.968        1.968
Lane clock and reset    2       south  146.784 to 148.824   2.016        2.016
Setting output          69      south  272.400 to 307.752   0.480        0.768
Configuration           68      north  30.000 to 109.080    1.152        1.152
Scan enable and inputs  17      north  130.032 to 141.432   0.672        1.488
Core clock and reset    2       north  143.808 to 147.816   3.984        3.984
Scan outputs            16      north  150.144 to 161.592   0.720        1.584
======================  ======  =====  ===================  ===========  ===========

The capture data keep eight tracks a pin, as in 4.0, the setting pins
have ten (16 in 4.0), and the scan pins 14 and 15 (31 and 33).

The grid keeps 4.0's straps: M5 and M6 at 5.4 um, M7 at 21.6 um (15 straps
a rail in place of 17), and three 1.6 um M8 straps a rail, the supply pins,
at 4.0's centres (VDD 9.36, 29.36 and 49.36 um, VSS 6.16, 26.16 and
46.16 um in the die). Each M8 strap runs the core's length,
305.856 um, 47.952 um less than in 4.0. The abstract check holds the pins
and straps against 4.0's (review row W5).

Shift port skew
~~~~~~~~~~~~~~~

The first full layout (run 54) met setup and hold but not the shift port
skew at FF: the least hold slack from ``core_clk`` to ``lane_clk``
registers was 20.7 ps against 2.1's 32.5 ps. It ran from ``scan_en``
through its input buffer straight to the scan enables of two lane spare
flops in pair 3's channel and south band, 34 ps in all, where 4.0 had
56.7 and 58.4 ps on the same flops. The layout constraints leave those
paths without hold, since ``scan_en`` is 0 in ``func``, and the repairs
keep the spare flops from change. In the derivative the hold repairs now
give ``scan_en``'s paths to ``lane_clk`` registers a minimum delay of 36 ps
and free the spare flops while they run; the base runs its repairs as
before (review row Y2). Run 57 has 44.2 ps from ``core_clk`` to
``lane_clk`` and 53.0 ps from ``lane_clk`` to ``core_clk`` at FF.

Outcome
~~~~~~~

The release layout of the derivative is that of run 57 (commit bbd927d),
signed off with ``--record`` in run 58. Its worst setup paths by group at
SS, from OpenROAD's timer on the final extraction (``make routed-paths
LAYOUT=compact``, ``make port-paths LAYOUT=compact``), against 4.0's
(run 49):

====================  ==========  ===============  ===============
Kind                  Endpoints   Worst slack      4.0
                                  (ps, SS)         (ps, SS)
====================  ==========  ===============  ===============
Replica arithmetic    696         +22.6            +20.7
Port paths            725         +30.2            +30.7
Locator               552         +41.5            +27.2
SRAM read return      790         +71.5            +81.8
Configuration         675         +99.1            +115.4
Syndrome              665         +130.3           +75.1
Replica control       143         +135.9           +198.7
Search                648         +147.3           +141.5
Reset fanout          141         +149.4           +171.1
SRAM inputs           1,460       +186.8           +116.7
Scan inputs           5,445       +361.4           +468.7
Crossings             8           +439.7           +398.8
Capture (lane)        612         +515.6           +494.9
====================  ==========  ===============  ===============

===================================  ==============  ==============  ==============
Port path, worst slack at SS (ps)    4.0 (run 49)    Run 57          Budget inside
===================================  ==============  ==============  ==============
``set_valid``                        +112.7          +90.7           320
``set_ready`` to its register        +65.6           +143.6          320
``cfg_in_ready``                     +88.8           +102.3          270
``cfg_out_valid``                    +97.5           +100.4          270
``cfg_in_*`` and ``cfg_out_ready``   +30.7           +30.2           270
``scan_out``                         +78.2           +98.8           270
===================================  ==============  ==============  ==============

The locator has 14 ps more than in 4.0 and the syndrome unit 55 ps more;
the two share a region in the derivative. ``set_valid`` has 22 ps less and
keeps 91 ps of its budget; that change was not looked into further.

Power, area and cells of the two products, from sign-off's power check on
the bench workload at TT in ``func`` (runs 49 and 58):

==============================  ============  ============  ==========
Figure                          4.0           Compact       Change
==============================  ============  ============  ==========
Cell power (mW)                 13.231        13.297        +0.5%
Goal (mW)                       15.341        13.50
Clock trees (mW)                1.879         1.879
Cell leakage at SS, 100 C (mW)  0.404         0.405
Glitch power, not in the goal   +1.884 mW,    +1.685 mW,
                                +13.2%        +11.7%
Placed cells                    34,831        34,052        -779
Cell area (um2)                 5,001.8       4,961.1       -40.7
Wire length (um)                356,617       303,629       -14.9%
Synthesized cells               26,477        26,477        0
Registers                       5,438         5,438         0
Static IR drop                  1.26%         1.25%
==============================  ============  ============  ==========

The outline gives back no power. The wires are 14.9% shorter and there
are 779 fewer cells, but the cells draw 0.066 mW more: the replica
+0.049 mW, the crossbar +0.031 mW and the syndrome unit -0.043 mW (``make
power-split LAYOUT=compact``). The goal is met with 0.20 mW to spare.
Glitch power is from ``make glitch-power LAYOUT=compact`` on run 57's
layout, whose replay now starts every SRAM at the RTL's state (review row
Y4).

The core flop mean has no bound in either product. The derivative's core
tree is shorter, so its mean is 204.1 / 149.6 / 119.1 ps at SS / TT / FF,
13.6 / 13.9 / 14.1 ps earlier than 4.0's. What holds the core port timing
is the port budgets, which count from each layout's own mean, and the
Liberty models, which carry it; the cluster balances ``core_clk`` to the
views of the product that it uses (integration notes, section Release
5.0).

Release 6.0: power recovery at the 1.25 GHz grade
-------------------------------------------------

Release 5.0 (commit 0d07443) ships two products of 4.0's netlist at
800 ps. The grade cost energy: sign-off's cell power on the workload is
13.231 mW on the base (run 49) and 13.297 mW on the compact derivative
(run 57), 10.585 pJ a core cycle on the base against 10.057 pJ in 3.0.
Release 6.0 keeps the function, grade, outlines, pins and pin order of 5.0
and takes 5% off the cell power of each product.

Targets
~~~~~~~

* Cell power (``power_mw - macro_power_mw`` of sign-off's power check on
  the workload run, TT, ``func``, the SRAM assumption of the limits) at most
  12.57 mW on the base and 12.63 mW on the derivative, and the workload run
  no longer than 5.0's 27,694.8 ns, so that idle cycles cannot lower the
  mean (review row G1). Both stand as goals in the sign-off configurations,
  committed before the first change run.
* Cell leakage at SS, 100 C at or below 5.0's 0.404 mW (base) and
  0.405 mW (derivative), checked on every final layout, with the SLVT share
  reported beside 5.0's 16.7% (review row G2).
* Glitch power at or below 5.0's, both measured with today's replay (review
  row G3).
* Every other target of 5.0, the lane flop mean within 5 ps of 3.0's, the
  core flop mean within 5 ps of the product's own 5.0 figure, the shift port
  skew bounds of 2.1, the reset inputs' own delays at or below 5.0's (review
  row G5), and each abstract equal to its 5.0 abstract below the header.

Baseline
~~~~~~~~

The tables come from sign-off's instance power of runs 49 and 57 (the
sign-off run folders of those layouts), split by ``make power-split``,
with the slack of each cell from ``make cell-slack`` (OpenROAD, ``func``
at SS, the final extraction; its worst slack equals sign-off's on both)
and the hot leakage from ``make leakage-hot`` (run 61). All figures in mW.

=========================  ===========  ===========
Class                      Base         Compact
=========================  ===========  ===========
Clock trees                1.879        1.879
Registers                  4.808        4.831
Combinational cells        6.544        6.588
Cells, total               13.231       13.297
Leakage at TT (in total)   0.076        0.075
Leakage at SS, 100 C       0.404        0.405
=========================  ===========  ===========

The combinational class holds the repair and hold buffers:

=====================================  ==============  ==============
Buffers by reason                      Base            Compact
=====================================  ==============  ==============
Setup (``rebuffer``)                   2,635: 1.094    1,921: 1.119
Slew and capacitance (``load_slew``)   79: 0.000       21: 0.008
Wire length (``max_length``)           570: 0.026      467: 0.018
Ports (``input``, ``output``)          686: 0.033      686: 0.044
Hold (``hold``)                        2,949: 0.100    2,954: 0.101
=====================================  ==============  ==============

Setup buffers carry nearly all of it, 87% as switching power of the nets
that they drive. They form 3,038 trees in the base and 2,594 in the
derivative, the largest 0.017 mW; most root on SLVT flops of the replica
(0.617 and 0.724 mW) and on inverters of the syndrome unit. No long net
stands out that placement could shorten.

==============  ===========  ===========
Unit            Base         Compact
==============  ===========  ===========
u_replica       5.141        5.190
u_syndrome      1.671        1.628
u_locator       1.305        1.307
u_crossbar      0.912        0.943
u_config        0.649        0.644
u_search        0.272        0.269
u_capture       0.083        0.083
Clock trees     1.879        1.879
Repair buffers  1.153        1.189
Hold buffers    0.100        0.101
Spares, resets  0.065        0.065
==============  ===========  ===========

The core tree has six levels in the base and five in the derivative. Its
last two levels carry 0.991 mW (base) and 1.236 mW (derivative) of its
1.653 and 1.658 mW, and the registers on them 4.219 and 4.734 mW. The lane
tree costs 0.226 and 0.220 mW, since most lane registers sit behind gates.

Registers on the ungated ``core_clk`` that hold their value (output
toggling in fewer than 1% of cycles): 155 groups of 524 registers,
0.782 mW (base) and 0.777 mW (derivative), almost all clock pin power. The
61 groups of two or more holding registers take 0.635 and 0.633 mW. The
largest, with the share of cycles in which the group can load a value (the
activity bounds it from the bits' toggle rates):

==================================  ========  =======  ===========
Group                               Holding   mW       Loads, at
                                                       most (%)
==================================  ========  =======  ===========
``u_config.table_data``             64/64     0.096    1.33
``u_config.u_input.input_data``     32/32     0.048    3.92
``u_search.counts``                 30/30     0.043    0.43
``u_search.cycles``                 17/24     0.025    1.48
``u_search.best_key``               15/15     0.022    0.09
``u_replica.threshold``             13/13     0.020    0.12
``u_config.host_read_slice``        10/11     0.015    1.11
``u_config.pointer``                10/11     0.015    1.40
``u_search.fetch_index``            8/8       0.014    0.08
``u_config.search_trial_count``     9/9       0.014    0.08
``u_locator.gamma``                 9/10      0.013    8.41
==================================  ========  =======  ===========

``u_config.u_input.input_data`` loads ``cfg_in_data`` in every cycle, so it
has no load condition of its own and cannot be gated (review row G4).

Registers by master: 4,865 of the base's 5,497 are SDFHx1 in RVT
(3.637 mW). The others are low-Vt SDFHx1 (286, 0.613 mW) and SDFHx2 to x4
(330, 0.556 mW); the derivative has 209 (0.471 mW) and 508 (0.924 mW).

SLVT and LVT cells off the clock trees by their worst setup slack at SS
(cells: mW; cells on no timed path left out):

==========  ===============  ===============  ===============  ===============
Slack       SLVT base        SLVT compact     LVT base         LVT compact
==========  ===============  ===============  ===============  ===============
< 25 ps     43: 0.015        6: 0.004         21: 0.009        11: 0.006
25-50 ps    1,162: 0.592     1,489: 0.602     610: 0.273       806: 0.338
50-100 ps   3,457: 1.767     3,241: 1.894     2,222: 1.049     2,174: 0.895
>= 100 ps   927: 0.360       654: 0.360       1,357: 0.446     995: 0.434
==========  ===============  ===============  ===============  ===============

By unit on the base (cells: mW, and the cells with 50 ps or more of slack;
the derivative's split is alike):

==============  ====================  ====================
Unit            SLVT                  LVT
==============  ====================  ====================
u_replica       4,252: 1.791, 3,222   2,897: 1.251, 2,322
Repair buffers  802: 0.666, 672       347: 0.088, 344
u_locator       247: 0.125, 221       508: 0.257, 450
u_config        131: 0.045, 111       268: 0.095, 268
u_search        106: 0.022, 106       146: 0.012, 135
u_syndrome      28: 0.070, 28         47: 0.068, 47
u_crossbar      18: 0.012, 18         12: 0.007, 12
==============  ====================  ====================

The replica holds most of them, and most of those have 50 to 100 ps to
spare at SS.

Glitch power, which sign-off's activity does not count, with today's
replay (``make glitch-power``, which loads the SRAM state; run 60), twice
on each 5.0 layout:

==============  ==============  ==============
Glitch power    Base (run 49)   Compact
                                (run 57)
==============  ==============  ==============
First run       +1.884 mW,      +1.685 mW,
                +13.2%          +11.7%
Second run      +1.884 mW,      +1.685 mW,
                +13.2%          +11.7%
==============  ==============  ==============

The two runs of each layout gave the same tables to the last digit, so the
replay's spread is nil and the comparison with 6.0 is one of layouts only.
The base's figure equals the one of run 49 that the older replay made; the
SRAM state mattered only on run 44's layout (review row Q10). The replica
(+1.118 and +0.949 mW), the syndrome unit (+0.460 and +0.472 mW) and the
locator (+0.224 and +0.214 mW) glitch; the other units do not.

Fixes
~~~~~

The causes, largest first, by the power of the cells concerned on the
base: the core tree (1.653 mW), setup buffers (1.094 mW), low-Vt cells with
100 ps or more of slack (0.806 mW) and a further 2.816 mW of them with 50
to 100 ps, holding registers on the ungated clock (0.782 mW), low-Vt SDFHx1
flops (0.613 mW) and upsized flops (0.556 mW). Hold, wire length, port and
slew buffers (0.159 mW in all) are too small to pursue.

* Recovery by size and threshold voltage after the last setup repair, on
  the routed wires of global routing, with hold repaired after it. It
  takes the low-Vt cells, the upsized flops and the setup buffers that the
  routed slack does not need. It can only raise thresholds, so hot leakage
  falls with it.
* Clock gates in the RTL for the groups of two or more holding registers,
  each enabled by the group's own load condition, where the clock pin
  power pays for the gate (review row G4). A gate also takes load off the
  core tree's last levels.
* The core tree stays within its mean bounds, so it changes only through
  its load.

Results
~~~~~~~

Both products were laid out again from the gated RTL with the recovery
stage (run 70) and recorded by sign-off (run 71); the release runs 72
(base) and 73 (compact) rebuilt them from clean checkouts. The record of the runs is runs/
record 024.

=============================  ============  ============  ============  ============
Figure                         Base 5.0      Base 6.0      Compact 5.0   Compact 6.0
                               (run 49)      (run 71)      (run 57)      (run 71)
=============================  ============  ============  ============  ============
Cell power (mW)                13.231        12.510        13.297        12.516
Clock trees (mW)               1.879         1.872         1.879         1.892
Registers (mW)                 4.808         4.171         4.831         4.213
Combinational (mW)             6.544         6.466         6.588         6.411
Holding registers on an        0.817         0.311         0.812         0.309
ungated clock (mW)
Cell leakage at SS, 100 C      0.404         0.245         0.405         0.262
(mW)
Glitch power (mW)              +1.884        +1.946        +1.685        +1.980
Workload run (ns)              27,694.8      27,694.8      27,694.8      27,694.8
Setup at SS (ps)               +20.7         +6.0          +22.6         +12.8
Hold at FF (ps)                +9.7          +9.0          +11.7         +8.5
Placed cells                   34,831        34,937        34,052        34,497
Cell area (um2)                5,001.8       5,038.9       4,961.1       5,016.3
=============================  ============  ============  ============  ============

Cell power fell 5.4% on the base (10.008 pJ a core cycle) and 5.9% on the
derivative, under both goals. The clock gates took the registers' share
(4.808 to 4.171 mW on the base), the recovery the combinational cells'
and the hot leakage: 5,983 cells of the base and 5,396 of the derivative
took a higher threshold, and the SLVT share, as the Vt check gives it, is
8.8% and 9.6% against 16.7%.

Glitch power is above 5.0's on both products, by 0.062 mW on the base and
0.295 mW on the derivative (review row G3). The derivative's layout of run 66
before recovery already had +1.890 mW, the replica's share moving from 0.949 to
1.128 mW with the new placement, and the recovery added about 0.09 mW.
The two 5.0 layouts of one netlist differ by 0.17 mW in the replica alone,
so the figure follows the placement. With glitches counted, the cells draw
15.515 mW on the base and 15.538 mW on the derivative in the replay,
against 16.115 and 16.077 mW in 5.0.

The base's setup slack fell from +20.7 to +6.0 ps: the worst path is now
``cfg_out_ready`` to the response queue's read pointer (+6.1 ps in the
flow's timer before recovery, which leaves it). The worst port path of
5.0 had +30.7 ps; this one came with the placement of the gated RTL (runs
64 to 70) and is not changed by the recovery. The port
budgets hold on both products. ``set_valid`` has +114.7 ps on the base and
+87.9 ps on the derivative (flow's timer, SS), against +112.7 and +90.7 ps
in 5.0 (runs 49 and 57). The derivative's path is 25.4 ps longer inside: its port AND gate
drives 21.2 fF against 4.7 fF, and the launching and reference flops differ
by 1.3 ps more.

Release 6.1: the open items of 6.0
----------------------------------

Release 6.0 left two goals of the power work open on the base: the
configuration port path had lost 24.7 ps of setup slack against 5.0, and
glitch power was above 5.0's re-estimated figure on both products (review
row G3). This release keeps 6.0's function, outlines, pins, abstracts and
every target, and works in a fixed order: any RTL change first, then the
setup fix, then the glitch attempts, each measured on the layout that the
step before it left (review rows H2, H3).

Targets
~~~~~~~

* The configuration port group (``cfg_in_*`` and ``cfg_out_ready``) at or
  above 5.0's figure less 5 ps by ``make port-paths``: +25.7 ps on the
  base, +25.2 ps on the derivative. Every other port group is reported
  beside its 5.0 figure.
* Worst setup slack at SS at least +9 ps in sign-off on both products,
  which is what the recovery's 10 ps margin keeps (review row H1).
* Glitch power at or below 5.0's re-estimated figure, +1.884 mW (base) and
  +1.685 mW (derivative), after at most three different attempts.
* Every target of 6.0 on both products.

A miss of one of these goals stands in the project's pending list
(``tb/pending``) under a key of its own without a colon, one row a product
and item, with its figure and cause (review row H4).

The configuration port path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two worst paths from ``cfg_out_ready`` were read side by side on 5.0's
base layout (run 49) and 6.0's (run 72), in OpenROAD's timer at SS on the
final extraction (``make port-paths``), with the cells' places, masters and
net lengths from each final database and from each stage of 6.0's flow.

==================================  =========================  =========================
Item                                5.0 (run 49)               6.0 (run 72)
==================================  =========================  =========================
Endpoint                            ``read_pointer[3]``        ``popped[3]``
Port buffer                         BUFx3 SLVT, 17.7 ps        BUFx2 RVT, 28.2 ps
Cells after the buffer              8, 140.4 ps                7, 149.8 ps
Widest net                          26.2 um, 8 loads           27.1 um, 8 loads
Endpoint register                   SDFHx1 RVT, setup 27.5 ps  SDFHx2 RVT, setup 32.4 ps
Clock at launch / capture           233.2 / 182.3 ps           231.9 / 180.9 ps
Register place from the pin         13 um west                 26 um east
Slack                               +30.7 ps                   +6.0 ps
==================================  =========================  =========================

The port buffer takes 10.5 ps, the logic 9.4 ps and the endpoint's setup
4.9 ps of the 24.7 ps; the clocks move both edges alike. Both port buffers
stand 2 um from the pin, and the widest net is as long in both, so the
placement of the cells is not the cause.

* The port buffer. In 6.0 the placement repair gave a BUFx2 at SLVT; the
  router's sizing of all cells before detailed routing took it to RVT, as
  it does on paths that meet, to keep only its own margin in hand (14.5 ps
  on the router's estimate at that stage). The same sizing took the pop
  count register from an SDFHx1 to an SDFHx2, both RVT.
* The logic. ``cfg_out_ready`` selects between two next values of the pop
  count, as the response queue was written for 4.0. In 5.0 the worst path
  ended at the read pointer through an AO331 and an AO221 near the
  register; in 6.0 the port enters the carry chain of the pop count's
  increment, an AND gate with 8 loads and three more AND stages. The RTL of
  the pop count is 5.0's; the RTL around it changed (clock gates of the
  write pointer and the promised count), and synthesis shared the
  increment differently.

The fix stays in the layout, since the RTL stays 6.0's unless the glitch
comparison gives a reason. The port buffers of the 34 configuration inputs,
the logic behind them and the registers that they reach take SLVT at the
placement repair and again after the router's setup sizing on routed
estimates, and the port buffers are kept from later sizing. The recovery
leaves the first and last registers of every port path as well as the
logic between them (review row H5). This takes back the 15.4 ps of the
buffer and the endpoint; the 9.4 ps of the logic's structure is not taken
back. Two forms were tried before this one:

=====  ======================================================  ==============  ==============
Run    Form                                                    Base (ps)       Compact (ps)
=====  ======================================================  ==============  ==============
74     whole cone at SLVT and kept from sizing at placement    +37.6           +17.7
75     cone at SLVT after the router's sizing, none kept       +35.0           +22.2
76     as 75, with the port buffers kept from placement on     +35.0           +32.1
=====  ======================================================  ==============  ==============

In run 74 the logic kept the placement's sizes and the derivative's path
lost 30 ps in an AND2x2 with 9 loads where the router had put an AND2x4.
In run 75 the router's hold repair took the derivative's port buffer back
to RVT (28.6 ps) after the cone was swapped. Run 76 is the layout of the
setup fix. Its worst setup slack at SS in sign-off is +12.8 ps on the base
and +12.6 ps on the derivative (``signoff run --only slack``), and its
cell power 12.449 and 12.454 mW against 12.510 and 12.516 mW in 6.0.

Glitch power, net by net
~~~~~~~~~~~~~~~~~~~~~~~~

``make glitch-compare`` sets two glitch-power runs side by side by net:
glitch transitions (annotated less zero-delay toggles over the window),
their power from the per-instance tables, routed length, extracted
capacitance, driver cell and threshold, and the spread of input arrivals
at the driver from the timer at TT. It was run on 5.0 against 6.0 for each
product, on the two 6.0 layouts, and on 6.0's layouts with the recovery
undone (every swapped cell given back its master, the wires kept).

Names match poorly across releases, since synthesis renumbered the nets and
mapped the replica's adder trees anew (181 fewer full adders, 233 more
XOR2, 91 more XNOR2 and 193 more majority cells), so releases were compared
by register input, by driver function and by unit, and per-net causes were
taken from the two products of one release, which share the netlist.

==================================  ==========  ==========  ==========
Glitch power (mW)                   Replica     Syndrome    Locator
==================================  ==========  ==========  ==========
Base 5.0                            1.118       0.460       0.224
Base 6.0, recovery undone           0.970       0.533       0.237
Base 6.0                            1.032       0.597       0.256
Compact 5.0                         0.949       0.472       0.214
Compact 6.0, recovery undone        1.128       0.495       0.226
Compact 6.0                         1.174       0.521       0.243
==================================  ==========  ==========  ==========

* The base's syndrome unit gained 0.137 mW. About 0.064 mW came with the
  recovery through 36 repair inverters in the syndrome's paths: the
  recovery left the unit's own cells by name but not the repair cells at
  the top, and a slower inverter delays one input of an XOR or adder and
  not the others (+0.048 mW on 644 nets behind them). The rest came with
  synthesis, which remapped the logic in front of the unit's 400 full
  adders into deeper paths (the input of ``accumulator[22][3]`` went from
  5 to 9 levels, its arrival window from 186 to 324 ps).
* The derivative's replica gained 0.225 mW. 0.046 mW came with the
  recovery and 0.179 mW with the new mapping and this layout. For one
  netlist the two products' replicas differ by about 0.16 mW either way
  (the compact 0.169 mW below the base in 5.0, 0.158 mW above in 6.0
  before recovery), and the largest single factor between the two 6.0
  layouts is SLVT drivers on the glitching nets (+0.069 mW), chosen by
  repair for timing.
* Placement is not the cause: the units' wire lengths and capacitances
  moved by 3% or less, and nets whose capacitance fell 20% gained as much
  glitch as nets whose capacitance rose 20%. Recovery swaps on cells whose
  inputs arrive far apart are ruled out as such: the swapped cells glitch
  less, and the rise is on the unswapped cells behind them. The glitch is
  mostly structural: for one netlist, the per-net correlation of glitch
  transitions between the products is 0.91 in the replica, 0.88 in the
  syndrome unit and 0.96 in the locator, and full adders, XOR2, XNOR2 and
  majority cells carry more than half of the replica's.

No RTL change follows from this. The adder trees' RTL did not change from
5.0, and the new mapping lowered the base's replica by 0.148 mW while the
derivative's rose, so a change of the trees has no measured gain.

Glitch attempts
~~~~~~~~~~~~~~~

The first attempt was 6.0's (run 67: the syndrome unit and the locator left
out of recovery by name). Two more followed, each on the layout that the
step before it left; an attempt stands only if sign-off's cell power stays
within its goal and cell power plus glitch power falls.

======  =================================================  ==============  ==============  ==============  ==============
Run     Step                                               Base glitch     Base cell       Compact glitch  Compact cell
                                                           (mW)            (mW)            (mW)            (mW)
======  =================================================  ==============  ==============  ==============  ==============
70/71   6.0                                                +1.946          12.510          +1.980          12.516
76      setup fix                                          +1.859          12.449          +1.974          12.454
77      recovery also leaves the units' repair cells       +1.815          12.453          +1.922          12.461
78      recovery refuses swaps that widen a load's spread  +1.763          12.534          +1.897          12.543
======  =================================================  ==============  ==============  ==============  ==============

* Run 77 keeps out of recovery the repair and hold cells that the glitch
  estimate counts with the syndrome unit and the locator (the unit that a
  cell drives, or else the one that drives it): 124 cells in the base and
  170 in the derivative. Glitch power fell 0.044 and 0.052 mW for 0.004
  and 0.007 mW of cell power. Kept.
* Run 78 refused every swap that widened the spread of input arrivals at a
  combinational load by more than 2 ps at SS, since the rise in the
  replica is on the cells behind the swapped ones. It refused 5,217 and
  4,604 trials and kept 3,214 and 3,164 swaps of about 5,000. Glitch power
  fell 0.052 and 0.025 mW, but sign-off's cell power rose 0.081 and
  0.082 mW, so the sum rose. Not kept.

The base's glitch power has met 5.0's figure since the setup fix (run 76).
The derivative misses after three attempts, at +1.922 mW against
+1.685 mW (run 77). What limits it is the replica's structural glitch with
this netlist and layout; recovery's own share in the replica is
0.046 mW, and refusing swaps costs more cell power than it saves glitch
power (run 78). The miss stands in the pending list as
``glitch_power_compact``.

Risks
-----

* The 512-bit capture bus. Pairing the banks keeps it north and south only.
* The 16:1 read return. The pair registers sit next to the SRAM pins and the
  hub is central, so no return path exceeds about 200 um.
* The FFE's adder trees against both buses for tracks across the strip. The
  hub holds the FFE at 42% density, and only 16 bits a cycle leave it.
* Hold at the SRAM inputs, about 55 ps at every corner. The channels leave
  room for delay cells.
