Release 1.0: make signoff from a clean checkout under the release bars
======================================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit db49207 beside the lock folder, with an empty build folder, so that every stage from the technology set-up to the hand-off views was rebuilt from committed files before the sign-off command, with its release bars, and the project's own checks ran. The routed DEF and the GDS equal those of run *signoff-9* byte for byte (GDS sha256 ``e88f54ea...``), and the record written by that run compared and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 12 s
   PASS  bench        16 of 16 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 377 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  ir           2 of 2 items passed, 954 s
   PASS  drc          3 of 3 items passed, 973 s
   PASS  clocks       16 of 16 items passed, 1744 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dram_gbps=34.88 bench_cycles=7771 synth_cells=35007 die_area_um2=43161 core_area_um2=41280
            cell_area_um2=7492.1 wire_length_um=5.4075e+05 power_mw=109.94 period_ns=0.909 setup_slack_ns=0.012027
            hold_slack_ns=0.004473 timed_endpoints=48834 exceptions=10 excepted_endpoints=772 max_delays_ns=0.909
   SIGNOFF PASS hlt: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS scan_shift: every chain shifts with its length and inversions, 10818 of 10818 scan flops in 17 chains ...
   PASS rc_correlation: R and C of M2, M3, M4, M5, M6, M7 within 5.0% (48245 routed nets ...)
   PASS stage_margins: place, cts, groute write at most 8% of 909 ps beyond the uncertainty, ...
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ss.lib ... at slow ...)
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ff.lib ... at fast ...)
   PASS abstract: every pin on its layer, edge and position, and every metal shape covered ...
   own checks passed

The report marks the run as a release run. No check is open and nothing is pending. Setup slack is +12.0 ps, hold +4.5 ps at FF, drop 2.76%, power 109.9 mW, as in run *signoff-9*. The whole run took 38 minutes, the build included. The abstract check does not judge the threshold-voltage obstructions, which have no GDS layer in the flow's map. This is the run on which release 1.0 stands (*Release notes, hlt 1.0*).
