Eighth sign-off: the closure layout, with --record; own checks fail on the wire calibration
==========================================================================================

``signoff run signoff/hlt.toml --record`` was run on the layout that ``make`` built from commit e0544bb: the receive port registers fixed at their lanes, hold repaired mostly after the tree, the new placement settings and the block-neutral stages (run *hold-closure*, trial N, whose routed DEF it equals byte for byte). The hand-off views in ``views/`` were written from it first, so the ``rebuilt`` check compared them. The sign-off passed and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 22 s
   PASS  slack        36 of 36 items passed, 738 s
   PASS  drc          3 of 3 items passed, 1932 s
   PASS  ir           2 of 2 items passed, 1942 s
   PASS  clocks       16 of 16 items passed, 3473 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_dram_gbps=34.88 bench_cycles=7771 synth_cells=35007 die_area_um2=43161 core_area_um2=41280
            cell_area_um2=7477.2 wire_length_um=5.4392e+05 power_mw=109.91 period_ns=0.909 setup_slack_ns=0.01038
            hold_slack_ns=0.003282 timed_endpoints=48834 exceptions=10 excepted_endpoints=772 max_delays_ns=0.909
   SIGNOFF PASS hlt: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goal on die area, now in the locked limits, passed at 43,161 um2. Setup slack is +10.4 ps (func, SS), at the receive port gate's enable; hold +3.3 ps at FF and +18.7 ps at SS; shift +237.7 ps. Drop is 2.76% on VDD and 2.73% on VSS, power 109.9 mW. Coverage is 99.6% of lines and 98.4% of branches, and the mutants are 30 of 30 and 20 of 20 caught. Placed cells are 45,322. The run took 58 minutes, most of it in the single-threaded audit of the constraints.

The project's own checks then failed on one target:

.. code-block:: text

   M6          88179     11.880     11.880   +0.0%     0.1769     0.1910   -7.4%
   FAIL rc_correlation: M6 capacitance -7.4% (47861 routed nets of build/hlt/droute/hlt.def, ...)
   PASS stage_margins: place, cts, groute write at most 8% of 909 ps beyond the uncertainty, ...
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ff.lib ...)
   PASS abstract: every pin on its layer, edge and position, and every metal shape covered ...
   own checks failed: rc-correlation

Scan shift, the four-state check, SLVT share (0%), the floorplan targets and the views check passed. The wire values, fitted on the second sign-off run's layout, were fitted again on this one (commit 8ec47a7), so this layout is not the one released. A clean-checkout run begun on it was stopped once the failure was read.
