Seventh sign-off: make signoff from a clean checkout, SIGNOFF PASS
=================================================================

``make signoff`` was run in a fresh clone of commit 7f5e6b7 beside the lock folder, with an empty build folder, so that every stage from the technology set-up to the hand-off views was rebuilt from committed files before the sign-off command and the project's own checks ran. This is the first whole run with the host's restart of the link in the RTL and the bench back at twelve runs. The layout equalled that of the sixth run figure for figure, and the run record written by that run compared and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  bench        16 of 16 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  mutants      2 of 2 items passed, 352 s
   PASS  slack        36 of 36 items passed, 478 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dram_gbps=34.88 bench_cycles=7771 synth_cells=35007 die_area_um2=43161 cell_area_um2=8201.9
            power_mw=110.38 setup_slack_ns=0.006962 hold_slack_ns=0.008163
   SIGNOFF PASS hlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS scan_shift: every chain shifts with its length and inversions, 10818 of 10818 scan flops in 17 chains
   PASS xprop: no output unknown, no data unknown while its valid is high, ... an init answer and one read
   PASS slvt_share: 0.0% SLVT (0 SLVT, 7295 LVT, 47072 RVT of 54367 cells without fill and taps)
   PASS rc_correlation: R and C of M2, M3, M4, M5, M6, M7 within 5.0% (56906 routed nets)
   PASS stage_margins: place, cts, groute margins within 8% of 909 ps
   own checks passed

Coverage is 99.6% of lines and 98.4% of branches. The mutants are 29 of 30 and 20 of 20 caught, with the same survivor as before, the staging ring choice (``u_rx_stage.last_read_cmd``). The mutant run took 352 s against 519 s in the sixth run, which had fourteen bench runs. The whole run took 48 minutes. This is the run on which the block is signed off.
