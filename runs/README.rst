Porphyry-FAC runs
=================

One row a run that decided something. Slacks are at SS (0.63 V, 100 C) with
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
