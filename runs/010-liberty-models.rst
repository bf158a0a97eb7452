Liberty models against the block's own timing
=============================================

We built the six hand-off timing models (``func`` and ``shift``, each at SS, TT
and FF) from the final layout of run 12 (commit 9163206), rebuilt unchanged,
with the extraction that sign-off reads. Each model was then compared arc by
arc with the block's own boundary timing of the same mode and corner, read in
the router from the same database, wires and constraints. ``make
liberty-check`` repeats the whole comparison in about a minute and leaves the
table of every arc in ``build/liberty_check/arcs.tsv``.

How the figures are measured
----------------------------

The model writer counts every arc from the rising edge at the clock port, with
no driver on any input and with the output load that the constraints set. The
own report is read the same way: the constraints are loaded with
``set_driving_cell`` turned into a no-op, so every port has no delay and a slew
of 0, and the 10 fF loads stay.

=====================  ========================================================
Figure                 Own measurement
=====================  ========================================================
Input setup            late data delay from the port to the register, less the
                       early clock delay from the clock port to its clock pin,
                       plus the library setup time
Input hold             late clock delay less early data delay, plus the
                       library hold time
Input bound            limit of the ``set_max_delay``, the arrival put at the
                       port, the data delay and the setup time of the register
Clock-to-output        latest and earliest arrival at the port after the
                       launching edge at the clock port
Clock tree             earliest early and latest late arrival at the register
                       clock pins (``report_clock_latency``)
Least period           ``report_clock_min_period``
=====================  ========================================================

Clock uncertainty and the port budgets enter none of them, as the model leaves
them out. Each input figure is the worst register for each clock and port edge.
The model is read at a clock and data slew of 0, and each output table at the
constraints' load plus the pin's own capacitance, which is where the tables
start. Read at 10 fF alone, the outputs disagreed by up to 15.4 ps, since the
``scan_out`` pins carry up to 4.2 fF of their own.

Results
-------

Every input setup and hold arc equals the block's own figure to 0.01 ps, in
both modes and at all three corners. Every other difference has one of four
causes, and one kind of arc is not measured.

::

    func ss: 2751 arcs
      ok   equal           2261  largest 0.01 ps at cap_data[167] setup rise lane_clk
      ok   derate           480  largest 27.36 ps at set_valid max rise core_clk
      ok   bound above        4  largest own 162.52 ps at core_rst_n bound fall
      ok   untimed            1  e.g. scan_en none
      ok   least period       1  largest -0.43 ps at lane_clk minimum_period
      ok   not measured       4  e.g. core_clk min_pulse_width high

Differences by class, own figure less model figure, largest in size:

.. list-table:: SS
   :header-rows: 1

   * - Class
     - func arcs
     - shift arcs
     - Largest (ps)
   * - Equal
     - 2,261
     - 2,277
     - 0.01
   * - Derate, clock-to-output
     - 472
     - 472
     - +27.36 (``set_valid`` max), -25.28 (``set_valid`` min)
   * - Derate, clock tree
     - 8
     - 8
     - +13.33 (``core_clk`` max, fall)
   * - Reset bound, no arc
     - 4
     - 0
     - 162.52 inside the block (``core_rst_n``)
   * - Untimed (``scan_en``)
     - 1
     - 0
     - none
   * - Least period
     - 1
     - 1
     - -0.43 (``lane_clk``)
   * - Pulse width, not measured
     - 4
     - 4
     - none

.. list-table:: TT
   :header-rows: 1

   * - Class
     - func arcs
     - shift arcs
     - Largest (ps)
   * - Equal
     - 2,261
     - 2,277
     - 0.01
   * - Derate, clock-to-output
     - 472
     - 472
     - +19.87 (``set_valid`` max), -17.71 (``scan_out[13]`` min)
   * - Derate, clock tree
     - 8
     - 8
     - +10.07 (``core_clk`` max, fall)
   * - Reset bound, no arc
     - 4
     - 0
     - 103.15 inside the block (``core_rst_n``)
   * - Untimed (``scan_en``)
     - 1
     - 0
     - none
   * - Least period
     - 1
     - 1
     - -0.31 (``lane_clk``)
   * - Pulse width, not measured
     - 4
     - 4
     - none

.. list-table:: FF
   :header-rows: 1

   * - Class
     - func arcs
     - shift arcs
     - Largest (ps)
   * - Equal
     - 2,260
     - 2,276
     - 0.01
   * - Derate, clock-to-output
     - 472
     - 472
     - +15.58 (``set_valid`` max), -13.90 (``scan_out[13]`` min)
   * - Derate, clock tree
     - 8
     - 8
     - +8.27 (``core_clk`` max, fall)
   * - Reset bound, no arc
     - 4
     - 0
     - 77.84 inside the block (``core_rst_n``)
   * - Untimed (``scan_en``)
     - 1
     - 0
     - none
   * - Least period
     - 2
     - 2
     - -0.31 (``lane_clk``), -0.05 (``core_clk``)
   * - Pulse width, not measured
     - 4
     - 4
     - none

Causes
------

* Derate. The model writer leaves the derates of the constraints (1.05 late,
  0.95 early) out of its delay arcs, clock-to-output and clock tree alike, but
  keeps them in its setup and hold arcs. Multiplied by the derate, every delay
  arc equals the own figure within 0.61 ps at SS, 0.39 at TT and 0.25 at FF;
  the remainder is the linear lookup between the tables' load points. The
  level above applies its own derates to these arcs, so we leave them as
  written.
* Reset bound. In ``func`` each reset input reaches only the first stage of its
  synchronizer, under ``set_max_delay 1000 -ignore_clock_latency`` and with no
  hold check. The model writer leaves out bounds with ``-to`` and
  wrote the first models with a setup arc on the clock in their place (below).
* Untimed. ``scan_en`` is held at 0 in ``func``, so neither side has a path.
* Least period. The timer estimates the least period of ``lane_clk`` through
  the lockup latches. The 0.05 ps on ``core_clk`` at FF is not
  traced.

The other ``-through`` and ``-to`` bounds (lockup latches and the two
synchronizer crossings) lie inside the block, so no boundary arc depends on
them: every arc that they could touch compares equal.

What was changed
----------------

The model script now writes no arc for ``core_rst_n`` and ``lane_rst_n`` in
``func``. It first checks that each reaches nothing but its bound, and stops
otherwise. The check fails on the first models, which carried a setup arc on
the clock for each reset:

=====================  ====================  ====================
Reset arc, func        First models (ps)     Now
=====================  ====================  ====================
core_rst_n SS          setup -52.57, -38.45  no arc, bound above
lane_rst_n SS          setup -28.14, -24.60  no arc, bound above
core_rst_n FF          setup -39.25, -42.15  no arc, bound above
lane_rst_n FF          setup -31.77, -31.84  no arc, bound above
=====================  ====================  ====================

::

    func ss: 2751 arcs
      FAIL bound as check     4  e.g. core_rst_n setup rise core_clk
    liberty check failed: bound as check

We keep the ``shift`` models as views of their own. At every corner they hold
the same 2,746 arcs as the ``func`` models with the same values, ``scan_in``
and ``scan_out`` included, and 16 more: ``scan_en`` has setup and hold on both
clocks (setup 1,228 ps to ``core_clk`` and 1,078 ps to ``lane_clk`` at SS), and
both resets are timed inputs of their clocks with hold, as the shift
constraints time them. A functional model cannot stand in for them.

A small top in OpenSTA with the new ``func`` SS model showed that
``set_max_delay -ignore_clock_latency -to`` the model's ``core_rst_n`` pin
times the path to it as an internal endpoint (with warning 1551), and that the
pin is unconstrained without it.

Open
----

* The minimum pulse width arcs are listed with their model figures only
  (118.3 and 109.7 ps on ``core_clk`` at SS).
* The Liberty rule in the views make file lists only the two constraints files
  and the model script as its inputs, which is enough for this change. The
  kept copies in ``views/`` were not refreshed, and sign-off was not run on the
  new models.
* The small top was timed in OpenSTA only, not in the router or in sign-off.
