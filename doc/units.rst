Porphyry-FAC units
==================

The top level ``porphyry_fac`` holds the units below and nothing but wiring,
the two reset synchronizers and the scan output tie. Every signal between units
leaves its source from a register, unless this note says otherwise, so the
placer can stretch any unit-to-unit path over the strip with wire alone.

======================  ========================  ==================
Instance                Module                    Clock
======================  ========================  ==================
``u_core_reset``        ``reset_synchronizer``    core
``u_lane_reset``        ``reset_synchronizer``    lane
``u_capture``           ``capture_writer``        lane
``g_bank[i].u_bank``    ``capture_bank``          write lane, read core
``u_crossbar``          ``bank_crossbar``         core
``u_replica``           ``replica_equalizer``     core
``u_syndrome``          ``syndrome_unit``         core
``u_locator``           ``error_locator``         core
``u_trial_ram``         ``table_sram``            core
``u_result_ram``        ``table_sram``            core
``u_search``            ``search_controller``     core
``u_config``            ``config_engine``         core
======================  ========================  ==================

Wrappers: ``clock_gate`` (an ICG cell, ``scan_en`` on its test pin),
``bit_synchronizer`` (two flops, no reset), ``reset_synchronizer`` (two flops),
``capture_bank`` (a ``fakeregfile_128x64`` with gated write and read clocks) and
``table_sram`` (a ``fakeram_256x64``). Sizes and codes are in ``porphyry_pkg``.

Every flop in a unit is reset synchronously by ``core_reset_n`` or
``lane_reset_n`` where its value matters after reset. Pure data pipeline
registers need no reset. Wide register groups are clock gated through
``clock_gate`` by their load enable.

From release 6.0 on, the groups on ``core_clk`` that hold their value in
most cycles are gated too, each by its own load condition, or where a
register loads in every cycle, by the cycles in which the loaded value can
change (``u_config.table_data`` on a table read, the upper 20 bits of the
search cycle count on a carry out of the lower four). No enable comes from
a port, a synchronizer or the reset synchronizer. Gated groups with a
reset take it from ``gate_reset``, a register of ``~core_reset_n`` in
``search_controller`` and ``config_engine`` (passed on to
``config_response`` and ``config_capture``), so they reach their reset
values at the second edge of a reset, which lasts at least four cycles.
The response queue's ``pushed`` count stays on the ungated clock, since a
late reset there would let ``cfg_out_data`` load in the first reset cycle.

Capture writer
--------------

``capture_writer`` runs on ``lane_clk``. Its ports are the ``cap_*`` inputs,
``arm_request`` (a core-domain level, synchronized inside by
``bit_synchronizer``), ``capture_done`` (a lane-domain register) and the bank
write bus.

* ``cap_valid``, ``cap_start`` and ``cap_data`` are registered at the port.
* The writer is idle, armed, capturing or done. Armed waits for a word with
  valid and start. Capturing counts 256 valid words. Done holds
  ``capture_done`` at 1 until the synchronized request is seen low. A request
  seen low while armed or capturing returns the writer to idle at once.
* Word ``w`` is written in the following cycle: ``bank_write_data`` slice ``k``
  (bits ``64k+63:64k``) goes to pair ``k``, ``bank_write_address`` pair field
  ``k`` (bits ``7k+6:7k``) is ``w / 2`` and ``bank_write_enable`` has bits
  ``8g`` to ``8g+7`` set for ``g = w mod 2``. All three are registers, one data
  and address register per pair, so the placer can put each pair's registers
  in the pair's channel.

Bank crossbar
-------------

``bank_crossbar`` runs on ``core_clk``. A request is a slice index (0 to 2047).
The replica's request wins. ``host_read_ready`` is 1 in a cycle where
``replica_read_valid`` is 0, and a host request is taken at an edge where
``host_read_valid`` and ``host_read_ready`` are both 1.

The read pipeline has five registers: the request register (edge ``n``), the
address register at the bank pair (``n+1``), the SRAM's own read (``n+2``), the
data register at the pair (``n+3``) and the output register (``n+4``).
``read_data_valid``, ``read_data_host`` (1 for a host read) and ``read_data``
come from the output register in the cycle after edge ``n+4``, for every bank
alike (``READ_LATENCY = 5``). ``bank_read_enable`` and ``bank_read_address``
(one 7-bit field a pair) come from the pair registers. ``bank_read_enable``
also gates the bank's read clock. An assertion in the crossbar checks that the
latency is the same for every bank and at most seven.

Replica equalizer
-----------------

``replica_equalizer`` runs on ``core_clk``.

* A trial word is taken at an edge where ``trial_valid`` and ``trial_ready``
  are 1. The word waits in a staging register while the previous trial's
  reads finish. ``trial_ready`` is 1 while the staging register is free.
* For each trial the replica requests slices 3 to 2044 in order, one a cycle
  at P = 8 and one every two cycles at P = 4, with ``replica_read_valid`` and
  ``replica_read_slice`` from registers. The first read of the next trial
  follows the last read of the previous one with no more than two idle cycles
  when its word is already staged.
* The trial's taps apply from its first read. Data returned with
  ``read_data_host`` at 1 belong to the host and are ignored.
* Output block ``b`` holds samples ``8b`` to ``8b+7`` (P = 8) and needs slices
  ``b-1``, ``b`` and ``b+1``. Only samples 32 to 16,351 are sent on.
* ``demap_bits`` carries ``2P`` bits, the earliest sample in the top two bits
  (``2P-1:2P-2``), first Gray bit on top. ``demap_valid`` marks a beat.
  ``demap_codeword_last`` marks the last beat of each codeword (every
  ``2720/P`` beats) and ``demap_trial_last`` the last beat of codeword 5.
* The pipeline has five stages after the slice window: cursor select, the
  eight products with their sums in two groups of four, the final sum with
  the slicer compare and Gray map, and two stages that hold the 16 demap
  bits. From release 3.0 the products and the final sum have no registers
  of their own, since the registers drew more power than any other group of
  the block (plan, section Release 3.0). The delay stages keep the demap
  outputs, the control pipeline and the stage at which each trial's
  threshold applies where they were.

Syndrome unit
-------------

``syndrome_unit`` runs on ``core_clk``. It packs the demapped bits into ten-bit
symbols (first bit is bit 9) and updates each accumulator with two symbols a
cycle, ``S_j = S_j alpha^(2j) + r0 alpha^j + r1``, with ``r0`` the earlier
symbol, closed in one cycle. ``demap_valid`` may have gaps of any length. After
the last beat of a codeword it pulses ``syndrome_valid`` for one cycle with the
30 syndromes (``S_j`` in bits ``10j+9:10j``) and ``syndrome_trial_last``. The
syndromes stay stable until the next pulse.

Error locator
-------------

``error_locator`` runs on ``core_clk``. It starts at ``syndrome_valid`` and
reads one syndrome a Berlekamp-Massey iteration from the syndrome unit's
output register, which holds them until the next pulse. It runs Berlekamp-Massey and a Chien search over positions 0
to 543, and pulses ``locator_valid`` for one cycle with ``locator_errors`` (0 to
15, 0 when uncorrectable), ``locator_uncorrectable`` and ``locator_trial_last``,
at most ``2720/P`` cycles after ``syndrome_valid``. Results come in codeword
order. An assertion fails if ``syndrome_valid`` arrives while a codeword is
still being located.

Search controller
-----------------

``search_controller`` runs on ``core_clk``. It owns both table memories and
the setting output.

* ``search_start`` is a one-cycle pulse with ``search_trial_count`` (1 to 256)
  and ``search_lane``. The configuration engine sends it only when the
  interlocks allow.
* It fetches trial ``t`` from the trial table, hands it to the replica with
  ``trial_valid``/``trial_ready``, and keeps the index and word of every trial
  in flight. ``search_trial_index`` is the trial last fetched, 0 from
  ``search_start``. While trial ``t`` runs, it fetches up to trial ``t + 2``.
* It takes six locator results a trial, builds the result word, writes it to
  result entry ``t`` and ranks the trial against the best so far.
* After the last result it loads the setting output registers and drops
  ``search_busy``. ``search_done`` is 1 from then until the next
  ``search_start`` or a core reset. ``search_no_clean``, ``search_best_index``
  and ``search_cycles`` give the last search while ``search_done`` is 1.
  From ``search_start`` until the last result, ``search_no_clean`` is 0,
  ``search_best_index`` is the best trial ranked so far (0 until the first
  is ranked) and ``search_cycles`` counts the running search.
* ``set_valid`` is its register gated by ``core_reset_n``. ``set_ready`` drives
  the load enable of the output registers directly. From release 1.1 the
  valid register loads 1 after the last result only when the best trial is
  clean, so a search without a clean trial leaves it at 0. Release 1.0
  loaded 1 after every search.
* Host table port: a request (``host_table_valid``, ``host_table_result``
  selects the result table, ``host_table_write``, address and data) is taken
  at an edge where ``host_table_ready`` is 1. ``host_table_ready`` is 0 in a
  cycle where the search uses that table. A taken read returns its entry with
  a one-cycle ``host_table_read_valid`` pulse a fixed number of cycles later.

Configuration engine
--------------------

``config_engine`` runs on ``core_clk``. It holds the configuration ports, the
packet parser and responder, the registers, the core side of the capture
handshake (the ``arm_request`` register, the ``capture_done`` synchronizer, the
eight-cycle minimum low time, the capture state and lane) and the interlocks.

* The version bits of the ID register (bits 15:8) come from
  ``revision_id``, which has a tie cell of each value for every bit and
  connects the one that its ``VERSION`` parameter names. Synthesis and the
  layout flow keep both cells and their nets, so a metal-only change can move
  a bit to the other tie.
* From release 2.1 the ``search_since_arm`` register records that a search
  was accepted since the last accepted ``CAPTURE_ARM``. The registered
  ``search_start`` sets it, and an accepted ``CAPTURE_ARM`` and the core reset
  clear it. STATUS bit 9 reads it ANDed with ``search_done``. In the layout
  of 2.1 it is a spare flop of the configuration band (plan, section ECO 2),
  and from release 3.0 a register of the RTL.
* ``cfg_in_data`` and ``cfg_in_valid`` enter an input register, followed by a
  two-entry skid buffer, so ``cfg_in_ready`` can come from a register.
  ``cfg_in_ready`` and ``cfg_out_valid`` are registers gated by
  ``core_reset_n``. ``cfg_out_ready`` drives the load enable of the output
  register directly.
* Host capture reads go to the crossbar and return on the shared read data bus
  with ``read_data_host`` at 1. The engine cannot stall that bus, so it issues
  a read only when it has room for the data.
