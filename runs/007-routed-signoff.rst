Routed sign-off
===============

Runs 9 and 10 repaired the last hold on the synchronizer inputs, gave each
table SRAM a leaf buffer of its own beside the nearest ungated ``core_clk``
leaf, and wrote a reason on every bound. The whole sign-off (commit 897f9ea)
then passed every check but ``record``, which needs a first recorded row.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    SIGNOFF FAIL porphyry_fac (not signed off): 28 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

============  ===========  ===========
Mode, corner  Setup (ps)   Hold (ps)
============  ===========  ===========
func SS       +45.5        +31.3
func TT       +250         +19.5
func FF       +304         +11.4
shift SS      +4,800       as func
============  ===========  ===========

* Worst setup: ``core_clk``, an FFE product register to the adder tree in the
  hub. ``lane_clk`` has +424.5 ps.
* Worst hold: ``u_locator.window_chunk[0]`` to ``[1]`` at FF.
* Clock tree skew 31 ps, worst port skew 20 ps (limit 50), clock slew 32 ps.
* IR drop 1.15% (8.0 mV) at 59.5 mW, fed from the M8 pins.
* 35,518 cells, 5,252.7 um2 of standard cells, utilization 55.6%.
* Read latency (own check, extracted, one corner a session): every stage of
  the read path of all 16 banks meets setup and hold at SS, TT and FF, so every
  bank returns in five cycles. The return stage from the pair data register to
  the crossbar output register has +227 to +615 ps of setup at SS. The least
  margin is 20.0 ps of hold at FF into bank 8's SRAM inputs.
* SLVT share 4.3% of logic cells (3.6% with taps, fill and decap).

A first reading of the read return in our routed timing report (+649 to +731
ps) was timed without wires, because the report did not read back the SPEF it
extracted. The report now writes and reads it.

The SRAM figures rest on typical-only views and are estimates. Our own
routed report first read the scan-in hold up to 21 ps worse than sign-off's.
It had timed without wires, as above. Reading back its SPEF, it gives +39.9,
+233.6 and +297.8 ps of setup and +32.3, +20.1 and +11.7 ps of hold at SS, TT
and FF, against sign-off's +45.5, +250 and +304 ps and +31.3, +19.5 and +11.4
ps. The cause of the setup difference at SS is not found.
