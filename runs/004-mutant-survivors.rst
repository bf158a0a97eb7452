Mutant survivors
================

The first mutation run on the full bench (commit da06678) left four survivors
of 50. We answered each with a test or with the reason none can exist.

* ``config_engine.sv:233``, the read-slot test ``~host_read_valid |
  host_read_ready`` inverted. The old test sent its capture reads late in a
  search, when every slice was served after the replica's last read, so no read
  was ever left waiting. The interlocks run now sends reads of 8 and 128 slices
  right behind ``SEARCH_START``. Three slices are served in the free cycles
  before the replica starts and the rest after the search. With the mutant the
  waiting slice is dropped and the response never completes, so the run hangs
  into the watchdog. Caught from commit 5bbefd4.
* ``gf_multiplier.sv:29``, one reduction XOR inverted in the second
  discrepancy product of the locator. The product enters the discrepancy in
  each of the four phases of an iteration, so the flip cancels. A copy of the
  RTL with a constant forced onto that product passes the clean, isi, workload
  and ranking runs, while a flip in one phase alone fails at once. The
  mutation prover stopped without deciding. We added the decoder case (90
  distinct error patterns in one search) all the same.
* ``replica_equalizer.sv:167``, bit 9 of the codeword beat counter stuck at 0.
  The counter wraps at 339 at P = 8, so bit 9 is never 1.
* ``bank_crossbar.sv:100``, the reset value of pair 0's read enable. The mutant
  reads bank 0 once during reset and loads pair 0's data register without a
  valid flag. Every real read reloads that register before the output select
  takes it. Built by hand, the mutant passes every run.

===============  ============  ===============
Draw             All modules   Control logic
===============  ============  ===============
seed 1, before   27 of 30      19 of 20
seed 1, after    27 of 30      20 of 20
seed 2, after    30 of 30      20 of 20
===============  ============  ===============
