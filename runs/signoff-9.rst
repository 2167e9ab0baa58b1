Ninth sign-off: the layout with the new wire values, with --record
==================================================================

The wire values were fitted again on the layout of run *signoff-8* (commit 8ec47a7). With them the receive port gate's enable fell to -28.3 ps at global route: a hold cell for ``phy_rx_valid``'s register had gone in ahead of the port buffer and delayed the enable as well. The placement stage now keeps the nets from that port to the enable as they are and moves the register behind a buffer of its own (commit b55888e). The views were written again from the new layout (commit 98140ad), and ``signoff run signoff/hlt.toml --record`` ran on it:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 19 s
   PASS  slack        36 of 36 items passed, 516 s
   PASS  lvs          7 of 7 items passed, 732 s
   PASS  power        4 of 4 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  clocks       16 of 16 items passed, 2142 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_dram_gbps=34.88 bench_cycles=7771 synth_cells=35007 die_area_um2=43161 core_area_um2=41280
            cell_area_um2=7492.1 wire_length_um=5.4075e+05 power_mw=109.94 period_ns=0.909 setup_slack_ns=0.012027
            hold_slack_ns=0.004473 timed_endpoints=48834 exceptions=10 excepted_endpoints=772 max_delays_ns=0.909
   SIGNOFF PASS hlt: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup slack is +12.0 ps (func, SS) at ``u_rx_link.port_flit[322]``, hold +4.5 ps at FF and +12.9 ps at SS, shift +193.3 ps. The receive port gate's enable has +20.2 ps. The mean register clock arrival is 298.9 ps at SS and 184.8 ps at FF, skew 28.8 ps, the port registers within 18.4 ps of the mean. Drop is 2.76% on VDD and 2.73% on VSS, power 109.9 mW. Placed cells are 45,705, of them 4,426 hold buffers. The run took 36 minutes.

Every own check passed:

.. code-block:: text

   PASS scan_shift: every chain shifts with its length and inversions, 10818 of 10818 scan flops in 17 chains ...
   PASS slvt_share: 0.0% SLVT (0 SLVT, 9242 LVT, 36463 RVT of 45705 cells without fill and taps) ...
   PASS rc_correlation: R and C of M2, M3, M4, M5, M6, M7 within 5.0% (48245 routed nets ...)
   PASS stage_margins: place, cts, groute write at most 8% of 909 ps beyond the uncertainty, ...
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ss.lib against the routed layout at slow ...)
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ff.lib against the routed layout at fast ...)

The worst layer of the wire correlation is M7 capacitance at +1.2%, and M6, which failed at -7.4% in run *signoff-8*, reads -0.1%. Placement is optimistic beyond 15 ps at 34 of the 1,000 worst endpoints (95th percentile +14.0 ps), the tree at none and global route at one.

A first run of the stage-margin check on this layout compared it with run *signoff-8*'s sign-off report, which was still in the build folder. The check now refuses rows older than the layout, and was seen to fail on them:

.. code-block:: text

   FAIL stage_margins: build/signoff/hlt/timing/func/SS/sta.tsv is older than the layout build/hlt/droute/hlt.def

This is the layout released as 1.0 (run *release-1.0*).
