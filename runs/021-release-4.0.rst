Release 4.0
===========

Release 4.0 is commit 5e20efd: the function of release 3.0 with ``core_clk``
at 800 ps, at 3.0's outline, pins, pin order and abstract, with the bench of
2.1 locked. The paths, the fixes and the layouts that led to it are in
runs/ record 020 and the plan, section Release 4.0.

Release run
-----------

Run 50 cloned commit 5e20efd into an empty folder, with an empty build
folder, and ran ``make signoff``. It rebuilt the block from the RTL to GDS
and the views in 44 minutes, the last ten of them beside a CI run. The final
DEF equals run 49's byte for byte, and the final extraction equals it but
for its date line. Sign-off ended

::

    SIGNOFF PASS porphyry_fac: 30 passed; not applicable: lock, frozen, antenna, levels

That checkout lay where sign-off found no lock to compare, so ``lock`` was
not applicable. The own checks passed: the floorplan (east end 48.3%), the
SLVT share (16.7%), the routed read latency (5 cycles from every bank), the abstract,
the Liberty check, the scan shift and four-state runs on the final netlist,
the revision ties, the spare field, the abstract against 3.0's, the
base-layer digest (bee8c307efd53150) and the clock bounds with their
self-test. Then ``signoff run signoff/porphyry_fac.toml --release`` on the
same build, from a second checkout of 5e20efd where sign-off finds the
lock, ended

::

    SIGNOFF PASS porphyry_fac: 31 passed; not applicable: frozen, antenna, levels

The figures that run 49 recorded in ``runs/signoff.csv`` held in both runs
(sign-off ``record``).

Sign-off excerpts
-----------------

From the report of run 50's release run (check, item, text; long endpoint
names shortened):

::

    slack | setup/func/SS | 0.020736 ns (at least 0), u_replica.taps[20]$_DFF_P_/QN to
            u_replica.g_output[5].u_tree.quad_held[0][11]$_DFF_P_/D
    slack | hold/func/FF | 0.009683 ns (at least 0), cap_data[12] to
            u_capture.g_pair[0].input_data[12]$_DFF_P_/D
    slack | setup/shift/SS | 4.7467 ns (at least 0)
    clocks | port_skew/func/SS/core_clk | 0.02062 ns (at most 0.04), 0 of 160 port registers over
    clocks | port_skew/func/SS/lane_clk | 0.0049085 ns (at most 0.0602), 0 of 525 port registers over
    clocks | slew/func/TT | 36.09 ps (at most 60); 0 of 5497 pins over
    electrical | slew/func/SS | 0 pins over; worst rebuffer1361/A 0.2445 ns (at most 0.32)
    electrical | port_buffers | 0 ports meet logic with no buffer or pad between
    power | total | 71.98 mW on the run test=workload, mode func, corner TT
    power | period/core_clk | the workload runs core_clk at 0.8 ns, and the mode func signs it off at 0.8 ns
    ir | drop/VDD | 1.2619 % (at most 3), 8.83 mV at g_bank[6].u_bank.u_sram
    ir | drop/VSS | 1.2027 % (at most 3), 8.42 mV at g_bank[6].u_bank.u_sram
    goals | placed_cells | 34831 (at most 35500)
    goals | cell_area_um2 | 5001.8 (at most 5110)
    goals | cell_power_mw | 13.231 (at most 15.341)
    goals | bench_trial_cycles | 2062 (at most 2100)
    drc | gds/cells | 0 cells differ between the GDS and the database
    record | cell_power_mw | 13.231, recorded as 13.231 (within 0.265)
    mutants | all | 28 of 30 caught; control | 20 of 20 caught
    coverage | lines 99.257 %, 802 of 808; branches 98.802 %, 330 of 334
    faults | 5 of 5 items passed

Against release 3.0
-------------------

The table of *Porphyry-FAC release history*, section Release 4.0, gives
each target beside 3.0's figure. In short: the core period went from 1,000
to 800 ps with no cycle added (a trial takes 1,649.6 ns against 2,062 ns);
setup at SS from +33.5 to +20.7 ps and hold
at FF from +11.6 to +9.7 ps; the cells from 10.057 to 13.231 mW, 10.585 pJ a
core cycle against 10.057 pJ; placed cells from 33,918 to 34,831 and cell
area from 4,856.3 to 5,001.8 um2; the SLVT share from 7.7 to 16.7%; the lane
flop mean moved by at most 0.8 ps and the core flop mean by at most 2.8 ps.

Not done in this run: the glitch power estimate (runs 46 and 49, outside
sign-off), and a second draw of mutants.
