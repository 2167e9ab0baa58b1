Release 2.0: make signoff from a clean checkout, releases 1.0, 1.1 and 2.0 under the release bars
================================================================================================

``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release`` was run in a
fresh clone of commit fd35920 beside the lock folder, with an empty build folder. Make rebuilt release 1.0 from
the technology set-up to its views, made release 1.1's ECO and views, and built the 1.2 GHz grade from its
patched sources through synthesis, every stage, the ECO stage after detailed routing, its GDS and views. The
sign-off command then judged the three levels one after the other under the release bars, and the project's own
checks ran on each layout beside the next sign-off. The run took 106 minutes, the build included, and ended
with exit 2, because the grade's sign-off failed on its open throughput goal.

Rebuilt layouts
---------------

.. code-block:: text

   f86cf60651e70e496b639d853459789339d110c89b66b096cdd428628fab55e9  build/hlt/droute/hlt.def
   e88f54eaba4b81662b38d2e5c197e86f5b9174373fc3af7a8a2ffdd421568f9b  build/hlt/gds/hlt.gds
   6a1d0b41ede45ce329b32cb5df36e11891a1e8498cf345af10200ec994835f37  build/eco/droute/hlt.def
   c435a91818775647ee8b9dba020cbc5db6f82d553fa18b5fa19f3cf4b37918a2  build/eco/gds/hlt.gds
   5e49d70c683c1c9edccfeb5c99a678f9ba1a876eb56e486dc05a6fb7f078f48a  build/hlt_1200/routed_eco/hlt.def
   b88e72216178bebf6c7529a35ef5f5d50db316ab1e844d869f11edcca2df2c2d  build/hlt_1200/gds/hlt.gds

Releases 1.0 and 1.1 are byte for byte the released layouts (runs *release-1.0* and *release-1.1*). The grade's
DEF and GDS equal those of the working build on which run *signoff-grade-2* was made.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hlt: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks passed
   SIGNOFF PASS hlt_link_restarts: 31 passed; not applicable: antenna, levels, faults
   own checks passed
   PASS  rebuilt      6 of 6 items passed, 16 s
   PASS  frozen       4 of 4 items passed
   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_dram_gbps: 37.6 (at least 37.64) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dram_gbps=37.6 bench_cycles=8060 synth_cells=35637 die_area_um2=43161 core_area_um2=41280
            cell_area_um2=7590.4 wire_length_um=5.4838e+05 power_mw=118.93 period_ns=0.833 setup_slack_ns=0.018069
            hold_slack_ns=0.006373 timed_endpoints=48902 exceptions=10 excepted_endpoints=836 max_delays_ns=0.833
   SIGNOFF FAIL hlt_1200 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
   PASS scan_shift: every chain shifts with its length and inversions, 10835 of 10835 scan flops in 17 chains
   PASS slvt_share: 5.5% SLVT (2608 SLVT, 8000 LVT, 36672 RVT of 47280 cells without fill and taps)
   PASS utilization: 52.11% of the core at the floorplan, setting 0.52, target 52.00%
   PASS stage_margins: place, cts, groute write at most 8% of 833 ps beyond the uncertainty, ...
   own checks passed

Under the release bars an open item fails, so the grade's one pending row, its throughput goal, fails the run.
Every other check of the grade passed, the frozen check against release 1.1's layout among them, and every own
check passed on all three layouts. The grade is not signed off. Its figures equal those of run
*signoff-grade-2*, whose record the run matched in all 17 figures.
