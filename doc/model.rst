Porphyry-FAC reference model
============================

The reference model in ``model/`` computes what the controller must report for
a capture and a list of trial words. It is written from the Porphyry-FAC
interface note alone. For each trial it equalizes samples 32 to 16,351 with the
trial's taps, slices and demaps them, decodes the six RS(544,514) codewords and
builds the result word. It then ranks the trials and gives the best index and
the no-clean flag. The model also contains the lane channel that makes the
captures, and the packet encoding used to cross-check the testbench.

============  ================================================================
Module        Contents
============  ================================================================
``gf``        GF(2^10) tables for x^10 + x^3 + 1
``rs``        systematic encoder, syndromes, Berlekamp-Massey, Chien search
``pam4``      Gray map, symbol packing and the slicer
``ffe``       the 8-tap equalizer in exact integers and a zero-forcing fit
``channel``   payload, RS encoding, PAM4, ISI, noise and the 8-bit ADC
``capture``   stream framing, capture words, bank and slice mapping
``search``    trial and result words, per-trial counts and ranking
``packets``   command and response words, status checks
============  ================================================================

Regenerating the cases
----------------------

The cases are generated from the repository root with::

    python3 -m model.make_cases            # writes tests/cases/*, prints the tables
    python3 -m model.make_cases --check    # compares, exits 1 on any difference
    pytest -q tests/model                  # model self-tests and the case comparison

The generator uses only integer arithmetic after the tap fit and a seeded
legacy NumPy generator, so it gives the same files under Python 3.11 and 3.13.

For every trial and codeword the generator compares the decoder's count with
the real number of wrong symbols against the transmitted codeword. It fails if
they differ, if a codeword with 16 or more wrong symbols is not uncorrectable,
or if the outcome would change when the polynomial's degree is used in place
of the Berlekamp-Massey length. Each case also asserts what it is meant to
catch (see below).

Case files
----------

Each case directory holds ``capture.hex`` (256 words), ``lead.hex`` (the four
stream words before word 0), ``trials.hex``, ``results.hex`` and
``expected.hex`` (N, best index, no-clean flag and best trial word). Every file
starts with one ``//`` comment line. A codeword is 42.5 words long, so in the
lane stream ``cap_start`` is 1 on capture words 0, 85, 170 and 255 and on none
of the lead words.

Channels
--------

Gains are in LSB per level unit, ISI taps are relative to the main sample and
listed nearest first, and noise is the rms value in LSB. Samples are rounded
and clipped to -128..127.

==========  ====  =====  =========  =======================  =====  ==========================================
Case        Seed  Gain   Pre        Post                     Noise  Other
==========  ====  =====  =========  =======================  =====  ==========================================
clean       11    32     none       none                     0
isi         105   21     0.3, 0.1   0.5, 0.25, 0.1           0.8
ranking     37    32     none       none                     0      symbol 300 of codeword 2 corrupted, crafted
order       41    32     none       none                     0      crafted
fewest      43    32     none       none                     0      crafted
workload    55    20     0.2        0.55, 0.3, 0.15, 0.05    3.5
extremes    68    -40    0.1        0.25                     2.5    symbols 100 and 101 of codeword 3 all +3
decoder     59    32     none       none                     0      46 symbols corrupted, crafted
==========  ====  =====  =========  =======================  =====  ==========================================

The crafted cases use probe trials. Each has a main tap of 24 at cursor 3,
threshold 1,536 and one extra tap of 5 at its own position. An outer sample is
pulled in to 87 and the sample at the probe's lag is pushed to the opposite
rail. That trial then misreads the sample by 88 while every other probe trial
keeps at least 72 of margin, so we can set each trial's count in each
codeword independently. An extra tap of -5 works in the same way with the
pushed sample on the same rail as the outer one, so each position can carry
two probe trials.

Expected results
----------------

Counts are per codeword 0 to 5, with 16 for uncorrectable.

**clean** (best 2, no-clean 0). A capture framed 32 or 64 samples off makes
every codeword of trial 2 uncorrectable.

=====  ===========================  ==================  =====  =====  ===
Trial  Setting                      Counts              Worst  Total  Unc
=====  ===========================  ==================  =====  =====  ===
0      zero taps                    16 16 16 16 16 16   16     96     6
1      main -31 (inverted)          16 16 16 16 16 16   16     96     6
2      main 31, T 1984 (own)        0 0 0 0 0 0         0      0      0
3      threshold 892                16 16 16 16 16 16   16     96     6
=====  ===========================  ==================  =====  =====  ===

**isi** (best 1, no-clean 0). The matching filter is -1 -8 31 -13 0 0 1 at
cursor 2, T 960. Blanked neighbours give errors in codewords 0 and 5, and the
first output block on trial 0's taps gives errors in codeword 0.

=====  ===========================  ==================  =====  =====  ===
Trial  Setting                      Counts              Worst  Total  Unc
=====  ===========================  ==================  =====  =====  ===
0      main tap only                16 16 16 16 16 16   16     96     6
1      matching                     0 0 0 0 0 0         0      0      0
2      matching moved to cursor 3   0 0 0 0 0 0         0      0      0
3      matching, T 1104             0 0 1 0 0 0         1      1      0
4      matching, tap 3 at -10       8 11 12 8 5 9       12     53     0
5      matching                     0 0 0 0 0 0         0      0      0
=====  ===========================  ==================  =====  =====  ===

**ranking** (best 6, no-clean 1). Trial 0 has threshold 4000, trials 1 to 7
are probe trials.

=====  ==================  =====  =====  ===
Trial  Counts              Worst  Total  Unc
=====  ==================  =====  =====  ===
0      16 16 16 16 16 16   16     96     6
1      16 0 1 0 0 16       16     33     2
2      3 3 16 3 3 3        16     31     1
3      8 8 8 16 8 8        16     56     1
4      2 2 2 2 16 2        16     26     1
5      5 0 16 0 0 0        16     21     1
6      0 0 1 0 16 2        16     19     1
7      16 1 1 1 0 0        16     19     1
=====  ==================  =====  =====  ===

**order** (best 4, no-clean 0) and **fewest** (best 1, no-clean 1), all probe
trials.

=============  ==================  =====  =====  ===
Case, trial    Counts              Worst  Total  Unc
=============  ==================  =====  =====  ===
order 0        16 0 0 0 0 0        16     16     1
order 1        15 15 15 15 15 15   15     90     0
order 2        5 0 0 0 0 0         5      5      0
order 3        2 2 2 2 2 2         2      12     0
order 4        2 2 0 0 0 2         2      6      0
order 5        0 2 2 0 2 0         2      6      0
fewest 0       16 16 0 0 0 0       16     32     2
fewest 1       16 5 5 5 1 1        16     33     1
fewest 2       16 4 4 4 4 4        16     36     1
=============  ==================  =====  =====  ===

Each of these wrong rules picks a different best in at least one crafted case,
which the generator asserts: total before worst, worst without total,
uncorrectable count ignored, 16 left out of worst, and ties to the higher
index.

**decoder** (best 14, no-clean 0). This case gives the error locator many
distinct correctable patterns. The channel corrupts 1, 14, 7, 11, 4 and 9
symbols of codewords 0 to 5 with random nonzero values. The symbols are
random, except that codeword 1 includes symbols 0 and 543 (positions 543
and 0), codeword 0 symbol 543 and codeword 4 symbol 0. Trial 14 is a plain
probe trial and sees the channel errors alone. Trials 0 to 6 carry an extra
tap of 5 and trials 7 to 13 one of -5, at taps 0, 1, 2, 4, 5, 6 and 7. Each
of them adds between 1 and 8 errors of its own to every codeword, placed at
random, up to a count of 15. Beyond that, trials 2 and 12 have 16 and 18
errors in codeword 1, and trial 9 has 20 in codeword 3.

=====  ==========  ==================  =====  =====  ===
Trial  Extra tap   Counts              Worst  Total  Unc
=====  ==========  ==================  =====  =====  ===
0      tap 0, 5    3 15 14 14 7 14     15     67     0
1      tap 1, 5    2 15 10 13 12 15    15     67     0
2      tap 2, 5    2 16 10 15 10 11    16     64     1
3      tap 4, 5    3 15 11 12 12 12    15     65     0
4      tap 5, 5    6 15 11 15 5 11     15     63     0
5      tap 6, 5    5 15 12 15 6 12     15     65     0
6      tap 7, 5    4 15 10 12 7 10     15     58     0
7      tap 0, -5   8 15 8 12 6 10      15     59     0
8      tap 1, -5   9 15 9 14 5 14      15     66     0
9      tap 2, -5   7 15 14 16 7 11     16     70     1
10     tap 4, -5   9 15 13 12 11 15    15     75     0
11     tap 5, -5   4 15 15 15 5 10     15     64     0
12     tap 6, -5   5 16 10 15 6 12     16     64     1
13     tap 7, -5   4 15 8 14 11 14     15     66     0
14     none        1 14 7 11 4 9       14     46     0
=====  ==========  ==================  =====  =====  ===

**workload** (best 4, no-clean 0). The good setting is -6 31 -15 0 0 1 1 0 at
cursor 1, T 988.

=====  ===========================  ==================  =====  =====  ===
Trial  Setting                      Counts              Worst  Total  Unc
=====  ===========================  ==================  =====  =====  ===
0      T 888                        6 4 3 6 6 4         6      29     0
1      tap 1 at 30                  3 0 1 3 1 1         3      9      0
2      tap 2 at -14                 10 3 3 5 2 4        10     27     0
3      tap 0 at -5                  4 0 0 2 1 3         4      10     0
4      good setting                 1 0 0 2 1 1         2      5      0
5      T 1088                       8 4 2 4 5 4         8      27     0
6      tap 2 at -16                 2 0 1 3 3 1         3      10     0
7      T 948                        2 0 0 2 1 2         2      7      0
8      tap 1 at 29                  11 6 7 7 9 8        11     48     0
9      tap 2 at -12                 16 16 16 16 16 16   16     96     6
10     cursor 2                     16 16 16 16 16 16   16     96     6
11     tap 0 at -8                  10 12 11 14 16 9    16     72     1
12     T 1028                       2 0 0 3 2 1         3      8      0
13     tap 3 at -1                  2 0 1 2 2 1         2      8      0
14     tap 1 at 28                  16 16 16 16 16 16   16     96     6
15     tap 0 at 0                   16 16 16 16 16 16   16     96     6
=====  ===========================  ==================  =====  =====  ===

**extremes** (best 0, no-clean 0). The lane is inverted and clips at both
rails. Trial 3 reaches y = 32768, which needs all 17 bits.

=====  ===========================  ==================  =====  =====  ===
Trial  Setting                      Counts              Worst  Total  Unc
=====  ===========================  ==================  =====  =====  ===
0      -32 8 -2 1, cursor 0         0 0 0 0 0 0         0      0      0
1      3, -32 at cursor 7           0 0 1 0 0 1         1      2      0
2      3 -32 8 -2 1, cursor 3       0 0 0 0 0 0         0      0      0
3      all -32, cursor 7, T 8191    16 16 16 16 16 16   16     96     6
=====  ===========================  ==================  =====  =====  ===

Readings of the interface
-------------------------

* A codeword is uncorrectable when the Berlekamp-Massey length exceeds 15 or
  differs from the number of roots found. No case depends on the choice
  against the polynomial's degree, because the generator checks that both
  give the same counts.
* ``worst`` is 16 in every trial with an uncorrectable codeword, so worst
  only ranks trials that have none (the order case). The uncorrectable count
  only shows where a trial with more uncorrectable codewords has the lower
  total, which needs totals of 32 and above (the fewest case).
* The status of a command that breaks several rules is taken in the order of
  the status table. ``SEARCH_START`` ignores its address field.
* The 17-bit equalizer range matters only where every tap is -32 and every
  sample is -128, and such a trial cannot decode a codeword. Trial 3 of the
  extremes case drives that sum, but a narrower adder would still report 16 in
  every codeword there.
