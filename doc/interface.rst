Porphyry-FAC interface
======================

The block captures 16,384 ADC samples of one lane, replays them through a
replica of the lane's equalizer for each trial setting, counts the RS(544,514)
symbol errors of six codewords per trial and sends the best setting back to
the lane. A host drives it through a packet stream on the core clock. This
note gives everything that is seen at the ports, in the packets and in the
tables. P, the number of equalizer outputs a cycle, is 8.

Ports
-----

All ports are synchronous to the clock in the third column. Data inputs go
straight into registers and outputs come straight from registers, except the
two ready inputs, which drive the load enables of their output registers, and
the three handshake outputs, which are gated by their domain's reset.

========================  =====  ===========  ==========================================
Port                      Dir    Clock        Use
========================  =====  ===========  ==========================================
``core_clk``              in                  core clock, 1.25 GHz (800 ps)
``core_rst_n``            in     async        core reset, active low
``lane_clk``              in                  lane clock, 830 MHz, asynchronous to core
``lane_rst_n``            in     async        lane reset, active low
``cap_valid``             in     lane_clk     capture word valid
``cap_start``             in     lane_clk     word carries a codeword start at sample 32
``cap_data[511:0]``       in     lane_clk     64 samples, sample ``j`` in bits ``8j+7:8j``
``set_valid``             out    core_clk     setting output valid
``set_data[63:0]``        out    core_clk     chosen trial word
``set_lane[2:0]``         out    core_clk     lane index given with the capture
``set_ready``             in     core_clk     setting taken
``cfg_in_valid``          in     core_clk     configuration word valid
``cfg_in_data[31:0]``     in     core_clk     configuration word
``cfg_in_ready``          out    core_clk     configuration word taken
``cfg_out_valid``         out    core_clk     response word valid
``cfg_out_data[31:0]``    out    core_clk     response word
``cfg_out_ready``         in     core_clk     response word taken
``scan_en``               in     both         scan shift enable, 0 in functional use
``scan_in[15:0]``         in     both         scan chain inputs
``scan_out[15:0]``        out    both         scan chain outputs
========================  =====  ===========  ==========================================

Every valid/ready port transfers a word at a rising clock edge where both
valid and ready are 1. A sender holds valid and the data stable until the word
is taken. The block may lower ``cfg_in_ready`` at any time, and the host may
lower ``set_ready`` or ``cfg_out_ready`` at any time, for any number of
cycles. No word is lost or repeated.

The level above has these delays outside the block, each counted from its
clock's mean arrival at the block's flops: 480 ps on the capture inputs,
450 ps on the setting port (``set_ready`` and the setting outputs), and
500 ps on the configuration port and, in functional use, on the scan ports.
From release 4.0 on, at 800 ps, that leaves the block 320 ps on the setting
port and 270 ps on the configuration and scan ports, after 30 ps of clock
uncertainty (520 and 470 ps at the 1.0 GHz grade). The block meets them in
every corner, and its Liberty models give the port timing from the clock
ports; the figures of each release are in *Porphyry-FAC integration notes*.

Release 5.0 has two products, the block in its 4.0 outline and a compact
derivative for a shorter cluster strip, whose cell is named
``porphyry_fac_compact``. Nothing in this note differs between them or from
release 4.0: the ports, their order, directions, clocks and budgets, the
packets, the registers and the ID register's version are the same.

Release 6.0 lowers the power of both products and changes nothing in this
note: the ports, their order, directions, clocks and budgets, the packets,
the registers, the responses and the ID register's version are those of
5.0. Inside, more register groups are clock gated, and a gated group with
a reset reaches its reset value at the second edge of a reset, which the
reset rules below already require to last at least four cycles.

Clocks and resets
-----------------

``core_clk`` and ``lane_clk`` are asynchronous. They meet only in the capture
banks and in the capture handshake. Each reset is taken through a two-flop
synchronizer on its own clock, and every flop behind it is reset
synchronously. A reset must stay asserted for at least four cycles of its
clock, with the clock running.

The synchronized reset follows the port at the second rising edge of its
clock, on assertion and on release, so transfers on the configuration and
setting ports at the first two edges of ``core_clk`` after ``core_rst_n``
falls still take place. On the capture inputs only the first edge after
``lane_rst_n`` falls still takes a word (section Lane reset alone). When
``core_rst_n`` rises, the synchronized core reset is released at the second
rising edge of ``core_clk`` after it. ``cfg_in_ready`` is 1 from then on, so
the third edge can take a word. ``lane_rst_n`` is released in the same
way, and the capture input register takes words from the third rising edge of
``lane_clk`` after ``lane_rst_n`` rises. Words at the first two edges are
dropped.

The memories have no reset. The trial table, the result table and the capture
banks keep their contents through either reset.

Core reset alone
~~~~~~~~~~~~~~~~

* ``cfg_in_ready``, ``cfg_out_valid`` and ``set_valid`` are 0 from the edge
  at which the synchronized reset asserts until it is released. No transfer
  takes place on these ports in that time.
* The packet parser and the response stream start again from a header. A
  packet cut by the reset is lost in both directions. The host must drop any
  word that it holds on ``cfg_in_data`` and any partly received response, and
  send its next command from a header after the reset. The ports have no
  packet marker, so the block cannot find a packet boundary by itself.
* A running search stops. No setting is sent, a setting still waiting on the
  output is dropped, and the result table keeps the entries written before
  the reset. When the synchronized reset is asserted in the cycle that
  writes the last result, the table still takes that entry at the end of
  the cycle, and ``set_data`` and ``set_lane`` still load, but neither
  ``search_done`` nor ``set_valid`` rises, and the status register reads 0
  afterwards, ``results_current`` included. Asserted one cycle earlier, it
  stops the search before that write. Asserted in the cycle after it, it drops the setting before
  ``set_valid`` is seen, because the port is gated by the reset.
* A ``TRIAL_WRITE`` cut by the reset may or may not have written the entries
  whose two words were taken before the reset. The later entries keep their
  old values.
* The capture request falls. The lane side aborts a capture in progress (or
  lowers done after a completed one), so the banks hold a partial or complete
  capture that the core no longer treats as valid. A search needs a new
  capture after a core reset.
* The first access after the reset sees the reset values: the status register
  reads 0 (no capture, no search, ``results_current`` 0), SEARCH_CYCLES
  reads 0, the ID register reads as usual, and the tables read back what
  they held. A search after the reset needs a new capture, so
  ``results_current`` next rises at the end of a search on a capture armed
  after the reset.

Lane reset alone
~~~~~~~~~~~~~~~~

* ``cap_*`` words are dropped from the second rising edge of ``lane_clk``
  after ``lane_rst_n`` falls. The third edge after ``lane_rst_n`` rises takes
  words again.
* The capture writer returns to idle and drops done. A capture in progress is
  abandoned. If the core's request is still high after the release, the
  writer waits for the next flagged word and captures 256 words from there,
  so the capture completes later but whole. A completed capture that the core
  has already seen stays valid, because the core has lowered its request.
* Searches, readback and the configuration stream go on unaffected, because a
  capture cannot be armed during a search and the banks are read on the core
  clock. The status register does not change: ``results_current`` keeps its
  value, although a capture that the core has asked for again may now
  complete later.

Capture
-------

The host arms a capture with a lane index (``CAPTURE_ARM``). The core raises a
request level, which crosses to the lane side through a two-flop synchronizer.
The capture begins with the first word that has ``cap_valid`` and
``cap_start`` both 1 after the request is seen, and takes 256 words that have
``cap_valid`` at 1, counting the flagged word as word 0. ``cap_start`` on later
words is ignored, and words with ``cap_valid`` at 0 are skipped. The lane
side raises done at the second ``lane_clk`` edge after the edge that takes
the 256th word, the edge at which that word is written to the banks. Done
crosses back through another two-flop synchronizer. The core marks the
capture complete (``capture_complete`` rises) and lowers the request at the
``core_clk`` edge after the one at which the synchronizer shows done. The
lane side lowers done once it sees the request low.

The core raises a new request only after done has been seen low and the
request has been low for at least eight core cycles. At 1.25 GHz eight core
cycles are 6.4 ns, 5.3 lane cycles of 1.204 ns, so the lane synchronizer
always sees the request low and aborts any capture in progress, however the
clocks are phased.

Each level of the handshake is seen on the other side at the second or
third rising edge of the receiving clock after it changes: the request
reaches the capture writer 1.2 to 3.6 ns after the core edge that raises or
lowers it, and done reaches the configuration engine 0.8 to 2.4 ns after the
lane edge that changes it (1.0 to 3.0 ns at the 1.0 GHz grade of releases
before 4.0). The block bounds each crossing's path to its synchronizer at
0.8 ns, one core period.

Samples are signed 8-bit two's complement. ``cap_start`` flags a word whose
sample 32 is the first sample of a codeword. Codeword ``c`` (0 to 5) of the
capture then covers samples ``32 + 2720c`` to ``2751 + 2720c``. Samples 0 to 31
and 16,352 to 16,383 are the neighbours that the equalizer needs at both ends.

Capture word ``w`` (0 to 255) is stored at address ``w / 2`` of the banks of
group ``g = w mod 2``. Slice ``k`` of the word (samples ``8k`` to ``8k+7``) goes
to bank ``8g + k``, with sample ``8k+i`` in bits ``8i+7:8i`` of the bank word.
The host reads the capture back by slice index ``s`` (0 to 2047), which holds
samples ``8s`` to ``8s+7``. Slice ``s`` lies in bank ``8((s / 8) mod 2) + s mod 8``
at address ``s / 16``.

Setting output
--------------

When a search finishes with at least one clean trial (a trial without an
uncorrectable codeword), ``set_data`` carries the trial word that the search
used for the best trial, ``set_lane`` the lane index latched at the start of
the search, and ``set_valid`` rises at the edge that writes the last result.
Both stay until ``set_ready`` is 1 at a rising edge, and ``set_valid`` then
falls. ``set_valid`` is also bit 8 of the status register.

When every trial of a search has at least one uncorrectable codeword, the
search sends no setting. ``set_valid`` stays 0, so the lane keeps the setting
that it has, and the host may start the next search at once. ``set_data`` and
``set_lane`` still take the word that the search used for the best trial and
the search's lane at the same edge as after any other search, and hold them
until the next search ends, through transfers and resets. They carry no
transfer while ``set_valid`` is 0. Release 1.0 sent the best setting in this
case too, with ``set_valid`` rising as after a clean search.

Configuration packets
---------------------

Each command is a header word followed by its payload, on ``cfg_in``. Every
command gets exactly one response on ``cfg_out``, in command order: a response
header, followed by read data when the command is a read and its status is
OK. A 64-bit entry is carried as two words, bits 31:0 first. The next command
is parsed once every read of the last command has put its data in the
response queue, while that response is still being sent, so a new command
never overtakes an earlier one.

Command header
~~~~~~~~~~~~~~

=======  ===========  ========================================================
Bits     Field        Meaning
=======  ===========  ========================================================
31:28    opcode       command, see below
27:20    count        entries minus one (``N = count + 1``) for the table, capture
                      read and search commands, 0 for ``REG_READ`` and
                      ``CAPTURE_ARM``
19:16    reserved     must be 0
15:0     address      register index, first entry, first slice or lane index,
                      ignored by ``SEARCH_START``
=======  ===========  ========================================================

==============  ======  ============  ======================================================
Command         Code    Payload       Action
==============  ======  ============  ======================================================
REG_READ        0x2     none          reads register ``address`` (one data word)
TRIAL_WRITE     0x3     ``2N`` words  writes trial entries ``address`` to ``address + N - 1``
TRIAL_READ      0x4     none          reads trial entries ``address`` to ``address + N - 1``
RESULT_READ     0x5     none          reads result entries ``address`` to ``address + N - 1``
CAPTURE_READ    0x6     none          reads capture slices ``address`` to ``address + N - 1``
CAPTURE_ARM     0x7     none          arms a capture for lane ``address[2:0]``
SEARCH_START    0x8     none          searches trials 0 to ``N - 1``
==============  ======  ============  ======================================================

Response header
~~~~~~~~~~~~~~~

The response header echoes bits 31:20 and 15:0 of the command header and puts
the status into bits 19:16.

======  ==========  ==============================================================
Code    Status      Cause
======  ==========  ==============================================================
0x0     OK          done as asked
0x1     BAD_HEADER  unknown opcode, reserved bits not 0, count not 0 where it must
                    be, or a lane index above 7 in ``address``
0x2     BAD_RANGE   register index unknown, or entries beyond 255 (tables) or
                    slices beyond 2047 (capture)
0x3     BUSY        refused by an interlock, see below
0x4     NO_CAPTURE  ``SEARCH_START`` without a complete capture
======  ==========  ==============================================================

When several causes apply, the first in the table is given. A header with
status BAD_HEADER consumes only itself, since its length cannot be trusted. A
``TRIAL_WRITE`` with status BAD_RANGE still consumes its ``2N`` payload words,
and writes none of them. Words that the host sends beyond
a packet's length are parsed as headers. A stray payload word can therefore
decode as a valid command, so the host must never send more words than the
header states.

Command outcomes
~~~~~~~~~~~~~~~~

* ``TRIAL_WRITE`` and ``TRIAL_READ`` are allowed at any time. During a search
  the search controller's table access goes first, and the host access waits
  at most one cycle for the next. A trial entry that the search has not yet
  fetched takes the new value in this search. One already fetched takes it in
  the next search. The search fetches up to entry ``t + 2`` while trial
  ``t`` runs, so the host must not write entries of a running search if it
  cares which value is used.
* ``RESULT_READ`` is allowed at any time. An entry of the running search reads
  its old value until the search writes it. When the host read and the search
  write meet in one cycle, the write goes first and the read returns the new
  value.
* ``CAPTURE_ARM`` is refused with BUSY while a search runs. Otherwise it
  cancels any capture that is armed or in progress, marks the banks as holding
  no complete capture, records the lane index and raises ``capture_armed``
  at the edge that ends the command's decode. The request rises at the next
  edge, before the response header is offered, when done is seen low and
  the request has been low for at least eight core cycles, and otherwise at
  the first edge at which both hold. An accepted ``CAPTURE_ARM`` clears
  ``results_current`` at the edge at which ``capture_armed`` rises (in
  release 2.1). A refused one, whatever its status, changes neither.
* ``CAPTURE_READ`` is refused with BUSY while a capture is armed or in
  progress. During a search it is allowed, the replica's reads go first, and
  the host's reads are served in cycles that the replica leaves free, at the
  latest after the search. At P = 8 the replica reads in every cycle of a
  trial, so in practice the readback, and every response behind it, waits
  until the replica has read the search's last trial, a little before the
  search ends. Behind it the block takes the next header and one more word,
  then holds ``cfg_in_ready`` at 0 until the readback's data are all queued,
  so a ``TRIAL_WRITE`` sent there is not used in this search.
  The data are the bank contents, whether or not the capture is complete.
* ``SEARCH_START`` is refused with BUSY while a search runs or while
  ``set_valid`` is 1, and with NO_CAPTURE when no complete capture is held. It
  latches the capture's lane index for ``set_lane``. An accepted
  ``SEARCH_START`` sets ``search_busy`` at the edge that ends its decode, and
  clears ``search_done``, and with it ``results_current``, at the next edge.
  A refused one changes neither. No STATUS read can fall between these two
  edges, because its header is taken only after the response to the
  ``SEARCH_START``.
* Packets are handled one at a time, so a capture cannot be armed during a
  readback, and a readback cannot start while another packet is parsed.

Registers
---------

All registers are read only, through ``REG_READ``.

=======  ==============  ===========================================================
Index    Register        Contents
=======  ==============  ===========================================================
0x0000   ID              ``0x5046`` in bits 31:16, version 3 in bits 15:8, P (8) in bits 7:0
0x0001   STATUS          see below
0x0002   SEARCH_CYCLES   core cycles of the last search, or of the running search
                         so far, in bits 23:0, with 0 in bits 31:24
=======  ==============  ===========================================================

STATUS:

=======  ==================  ================================================================
Bits     Field               Meaning
=======  ==================  ================================================================
0        capture_armed       request raised or pending, capture not yet complete
1        capture_complete    the banks hold a complete capture
4:2      capture_lane        lane index of the last accepted ``CAPTURE_ARM``
5        search_busy         a search runs
6        search_done         the last search finished and its results are in the table
7        no_clean_trial      every trial of the last search had an uncorrectable codeword,
                             0 from the start of a search until it ends
8        setting_pending     ``set_valid`` is 1
9        results_current     ``search_done`` is 1 and no ``CAPTURE_ARM`` has been accepted since
                             that search was accepted (release 2.1; 0 in earlier releases)
15:10    zero
23:16    best_index          best trial of the last search, or while a search runs the best
                             trial ranked so far (0 until its first trial is ranked)
31:24    trial_index         trial last fetched, 0 from the start of a search, ``N - 1``
                             after a search of ``N``, 0 after reset
=======  ==================  ================================================================

Release 1.0 reads version 1 in the ID register, releases 1.1 and 2.0 read
version 2, and releases 2.1, 3.0, 4.0 and both products of 5.0 read
version 3. Release 2.0 has the function of release 1.1, release 2.1 adds
STATUS bit 9, ``results_current``, and nothing else, and releases 3.0, 4.0
and 5.0 have the function of 2.1. ``search_done`` and ``no_clean_trial`` change at the edge that writes the
last result, and ``setting_pending`` rises at that edge only after a search
with a clean trial, so a STATUS read whose header is sent in the first cycle
after a search ends sees all three together.

``results_current`` tells the host whether the results in the table belong
to the capture that the banks now hold. After a ``CAPTURE_ARM`` and a new
capture, ``search_done`` and ``capture_complete`` may both read 1 while they
belong to different captures, so a host that restarts its software without a
core reset must read bit 9, not bit 6 with bit 1. The bit is 1 exactly when
``search_done`` is 1 and no ``CAPTURE_ARM`` has been accepted since the search
that set ``search_done`` was accepted, so it never reads 1 without bit 6:

=============================================  ==========================================================
Event                                          ``results_current``
=============================================  ==========================================================
last result of a search written                rises with ``search_done``, at the edge that writes it
                                               (``CAPTURE_ARM`` is refused while the search runs)
``SEARCH_START`` accepted                      falls with ``search_done``, at the edge after the one that
                                               ends the command's decode (the table then holds results
                                               of two searches until the new one ends)
``CAPTURE_ARM`` accepted                       falls at the edge at which ``capture_armed`` rises, and
                                               stays 0 until a search started after it ends
refused command (any status)                   unchanged
core reset                                     0 from the edge at which the synchronized reset asserts,
                                               also when that edge writes the last result
lane reset                                     unchanged
capture completes or is cut                    unchanged
=============================================  ==========================================================

A STATUS read returns the value held in the cycle in which its response
header is queued. A read queued in the cycle whose end writes the last result
sees bits 6 and 9 still 0, and a read queued in the next cycle sees both 1,
as for the other bits that change at that edge. A ``CAPTURE_ARM`` or a
``SEARCH_START`` cannot meet a STATUS read in one cycle, because packets are
handled one at a time. A core reset that meets a STATUS read cuts its packet,
and the read after the reset sees 0. A lane reset that meets it changes
nothing. A second search on the same capture clears the bit while it runs
and sets it again at its end.

SEARCH_CYCLES counts from the cycle in which the search starts to the cycle
in which its last result is written. At P = 8 a trial takes 2,042 reads, and
the next trial's reads follow the last one of the previous trial within a few
cycles, so a long search averages under 2,100 cycles a trial.

Scan
----

``scan_en`` is 0 in functional use. In scan shift the tester drives
``core_clk`` and ``lane_clk`` with one 10 ns clock and shifts the 16 chains
from ``scan_in`` to ``scan_out``. The chains are balanced within one flop.
Scan shift does not keep the memories. The write enables of the banks and
tables are scan flops and the gated clocks are open in shift, so the host must
reload the trial table and take a new capture after a scan test. In
functional use ``scan_out`` carries the last flop of each chain, not a constant.

Tables
------

Trial word (trial table entry and ``set_data``):

=======  ==========  ===============================================================
Bits     Field       Meaning
=======  ==========  ===============================================================
47:0     taps        tap ``k`` (0 to 7) in bits ``6k+5:6k``, signed 6-bit
50:48    cursor      index ``m`` of the main tap, 0 to 7
63:51    threshold   slicer threshold ``T``, unsigned 13-bit
=======  ==========  ===============================================================

Result word (result table entry ``t``, for trial ``t``):

=======  ==============  =============================================================
Bits     Field           Meaning
=======  ==============  =============================================================
4:0      worst           largest codeword count of the trial, 0 to 16
7:5      zero
14:8     total           sum of the six codeword counts, 0 to 96
15       zero
18:16    uncorrectable   number of uncorrectable codewords, 0 to 6
23:19    zero
31:24    index           trial index ``t``
61:32    counts          count of codeword ``c`` in bits ``32+5c+4:32+5c``
63:62    zero
=======  ==============  =============================================================

A codeword's count is its number of symbol errors (0 to 15), or 16 when it is
uncorrectable. The count of 16 enters worst and total like any other.

Search
------

``SEARCH_START`` with ``N`` runs trials 0 to ``N - 1`` in order. For each trial
the replica reads capture slices 3 to 2044 (samples 24 to 16,359), equalizes
them with the trial's taps from the first read, and keeps the outputs for
samples 32 to 16,351, which are the six codewords. The six codewords are
decoded, and the trial's result is written to result entry ``t``.

Trials are ranked by uncorrectable count, then by worst, then by total, then
by the lower index. The first trial in this order is the best. The trial word
that the search used for it is sent on the setting output. When every trial
has at least one uncorrectable codeword, ``no_clean_trial`` is set, the best
by the same order is still written as ``best_index``, and no setting is sent
(release 1.0 sent it).

Signal processing
-----------------

Equalizer. For sample ``n`` of the capture, with taps ``c0`` to ``c7`` and
cursor ``m``, the output is

    ``y(n) = c0 x(n+m) + c1 x(n+m-1) + ... + c7 x(n+m-7)``

that is ``y(n) = sum over k of ck x(n + m - k)``, in exact integer arithmetic
(17 bits signed), with ``x`` the signed samples.

Slicer and demap. ``y >= T`` gives level +3, ``0 <= y < T`` gives +1,
``-T <= y < 0`` gives -1 and ``y < -T`` gives -3. The Gray map gives the bit
pairs 10, 11, 01 and 00 for +3, +1, -1 and -3, first bit first.

Symbols. Each codeword is 2,720 samples, so 5,440 bits, taken in order as 544
ten-bit symbols with the first bit as bit 9 of the symbol. The first symbol is
the coefficient of ``x^543`` of the received polynomial and the last that of
``x^0``.

Code. RS(544,514) over GF(2^10) with the primitive polynomial
``x^10 + x^3 + 1``, alpha = ``x``, and the generator with roots alpha^0 to
alpha^29. The 30 syndromes are ``S_j = r(alpha^j)`` for ``j`` = 0 to 29. A
codeword with all syndromes zero has 0 errors. Otherwise the error locator
from Berlekamp-Massey is searched over positions 0 to 543 (a root at
alpha^-i marks position ``i``). The count is the number of roots found. The
codeword is uncorrectable when the length ``L`` that Berlekamp-Massey ends
with exceeds 15 or differs from the number of roots found in positions 0 to
543. The length is used rather than the polynomial's degree, because a single
nonzero syndrome can leave a constant polynomial with ``L`` above zero.
