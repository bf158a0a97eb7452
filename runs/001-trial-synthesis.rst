Trial synthesis and the choice of P
===================================

The first synthesis of the full RTL at P = 8, with kept registers, the
instantiated clock gates and all three threshold voltages, gave 26,009 cells
and 6,439 flops. Each unit was kept apart for its count.

=====================  ======  =====
Unit                   Cells   Flops
=====================  ======  =====
replica_equalizer      10,531  1,872
error_locator           4,816    567
syndrome_unit           2,302    664
capture_writer          2,273  1,111
search_controller       2,159    818
config_engine           2,062    709
bank_crossbar           1,789    694
top level                  77      4
total                  26,009  6,439
=====================  ======  =====

The replica is 10,500 cells, well under the 25,000 of the plan. Synthesis
builds each 8 x 6 multiplier as a radix-4 product and shares the recoding of
each tap over its eight multipliers. About 6,400 of the cells are inverters
behind flops, because the flop with a scan twin has only an inverted output
and register polarity is kept.

P must divide the eight samples of a read, so the range 4 to 8 leaves P = 4
and P = 8. P = 8 is the largest and comes nearest the planned 50,000 cells,
so we keep it. At P = 8 the block has about half the planned cells. We added
no logic to reach a size. The outline is fixed from the real cell area at RTL
freeze, which will shrink the strip.

Synthesis' own estimate (ideal clocks, wires by fan-out) was -66.7 ps of worst
slack. Placement is the first figure that counts.
