Fifth sign-off: make signoff from a clean checkout, SIGNOFF PASS
================================================================

``make signoff`` was run in a fresh clone of commit ae2ff8a beside the lock folder, with an empty build folder, so that every stage from the technology set-up to the hand-off views was rebuilt from committed files before the sign-off command and the project's own checks ran. The layout equalled that of the fourth run figure for figure, and the run record, written by that run, now compared and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       17 of 17 items passed
   figures: bench_dram_gbps=34.88 synth_cells=35045 die_area_um2=43161 cell_area_um2=8190.3
            power_mw=110.89 setup_slack_ns=0.015342 hold_slack_ns=0.006909
   SIGNOFF PASS hlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS scan_shift: every chain shifts with its length and inversions, 10814 of 10814 scan flops in 17 chains
   PASS xprop: no output unknown, no data unknown while its valid is high, ... mc_cmd_valid 15 ...
   PASS slvt_share: 0.0% SLVT (0 SLVT, 7019 LVT, 46759 RVT of 53778 cells without fill and taps)
   PASS rc_correlation: R and C of M2, M3, M4, M5, M6, M7 within 5.0% (56317 routed nets)
   PASS stage_margins: place, cts, groute margins within 8% of 909 ps
   own checks passed

The four-state check now sees the read reach the controller port (15 edges with ``mc_cmd_valid`` high), which it did not in the fourth run. The layout stages took about five minutes and the whole run about 40. This is the run on which the block is signed off.
