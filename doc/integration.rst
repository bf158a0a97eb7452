Porphyry-FAC integration notes
==============================

One ``porphyry_fac`` serves one eight-lane cluster. It sits between the lane
DSP row to the south and the PCS to the north, as a strip of about 6:1, and
connects to the lane mux, to the lanes' equalizer setting input and to the
cluster's host interface.

Connections
-----------

* The lane mux drives ``cap_valid``, ``cap_start`` and ``cap_data`` on
  ``lane_clk`` from the south, each ``cap_data`` slice under the bank pair that
  stores it. It sets ``cap_start`` on a word whose sample 32 is the first
  sample of a codeword. The port has no ready, so the mux never waits.
* The setting output (``set_valid``, ``set_data``, ``set_lane``, ``set_ready``)
  leaves from the south edge at the east end. ``set_lane`` selects the lane
  that takes ``set_data``.
* The host drives ``cfg_in`` and reads ``cfg_out`` on ``core_clk`` from the
  north edge, over the west bank cluster.
* ``core_clk`` enters from the north above the hub and ``lane_clk`` from the
  south below it.

Resets
------

The two resets are independent and asynchronous at the ports. Each must stay
low for at least four cycles of its running clock. A core reset cuts any
packet in flight in both directions, so the host controller that drives
``core_rst_n`` must also drop its partial packets and restart from a header.
What each reset alone does is specified in the interface note.

Timing at the boundary
----------------------

==================  ===========  ==============================================
Interface           Clock        Budget outside the block
==================  ===========  ==============================================
Capture in          lane_clk     480 ps
Setting in and out  core_clk     450 ps
Configuration       core_clk     500 ps
Scan (shift)        both         3.0 ns at 100 MHz
==================  ===========  ==============================================

Budgets count from the mean arrival of the block's clock at its port
registers. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with
10 fF. In scan shift both clock ports take one 10 ns tester clock.

Power
-----

The supply pins are the M8 straps of ``VDD`` and ``VSS``. The block's own static
drop is held to 3% per rail with the stated macro powers, so the level above
must leave that share to the block.

Views
-----

The hand-off views are built by ``make`` from the repository: GDS, a LEF
abstract with the block's pin order, Liberty at the SS, TT and FF corners, the
final netlist, SPEF and the SDC of each mode. Timing figures of the SRAMs
rest on typical-only views and are estimates.
