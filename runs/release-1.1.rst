Release 1.1: make signoff from a clean checkout, release 1.0 and the ECO under the release bars
=============================================================================================

``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit 8f3f8c7 beside the lock folder, with an empty build folder. Make rebuilt every stage of release 1.0 from the technology set-up to its views, made the patched copy of the sources and the reference synthesis of the patched RTL, ran the ECO stage on release 1.0's routed database, and built the ECO's GDS and views. The sign-off command then judged release 1.0 with ``signoff/hlt.toml`` and release 1.1 with ``signoff/hlt_link_restarts.toml``, both under the release bars, and the project's own checks ran on each layout. The whole run took 91 minutes, the build included, and ended with exit 0.

Release 1.0 rebuilt
-------------------

The rebuilt layout of release 1.0 is byte for byte the released one. Its GDS has the sha256 given in *Release notes, hlt 1.0*, and its routed DEF that of the build from which run *signoff-9* was made:

.. code-block:: text

   f86cf60651e70e496b639d853459789339d110c89b66b096cdd428628fab55e9  build/hlt/droute/hlt.def
   e88f54eaba4b81662b38d2e5c197e86f5b9174373fc3af7a8a2ffdd421568f9b  build/hlt/gds/hlt.gds
   6a1d0b41ede45ce329b32cb5df36e11891a1e8498cf345af10200ec994835f37  build/eco/droute/hlt.def
   c435a91818775647ee8b9dba020cbc5db6f82d553fa18b5fa19f3cf4b37918a2  build/eco/gds/hlt.gds

The ECO's DEF and GDS equal those of run *eco-2*, made in the working build, so the ECO stage repeats exactly at its fixed thread count.

Release 1.0's configuration
---------------------------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 14 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dram_gbps=34.88 bench_cycles=7771 synth_cells=35007 die_area_um2=43161 core_area_um2=41280
            cell_area_um2=7492.1 wire_length_um=5.4075e+05 power_mw=109.94 period_ns=0.909 setup_slack_ns=0.012027
            hold_slack_ns=0.004473 timed_endpoints=48834 exceptions=10 excepted_endpoints=772 max_delays_ns=0.909
   SIGNOFF PASS hlt: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan_shift: every chain shifts with its length and inversions, 10818 of 10818 scan flops in 17 chains ...
   PASS stage_margins: place, cts, groute write at most 8% of 909 ps beyond the uncertainty, ...
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ss.lib ... at slow ...)
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ff.lib ... at fast ...)
   own checks passed

The ECO's configuration
-----------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 18 s
   PASS  bench        16 of 16 items passed, 142 s
   PASS  crossings    5 of 5 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 339 s
   PASS  slack        36 of 36 items passed, 457 s
   PASS  frozen       5 of 5 items passed, 506 s
     ports | 0 changes; placement | 0 changes; pins | 0 changes; pin_order | 0 changes; outline | 0 changes
   PASS  rtl          7 of 7 items passed, 989 s
   PASS  goals        6 of 6 items passed, 0 s
     cells_moved | 0 (at most 0); cells_removed | 0 (at most 0); cells_added | 132 (at most 270)
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dram_gbps=34.88 bench_cycles=7980 synth_cells=35161 die_area_um2=43161 core_area_um2=41280
            cell_area_um2=7509.2 wire_length_um=5.4244e+05 power_mw=109.65 period_ns=0.909 setup_slack_ns=0.012086
            hold_slack_ns=0.003836 timed_endpoints=48902 exceptions=10 excepted_endpoints=836 max_delays_ns=0.909
   SIGNOFF PASS hlt_link_restarts: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run, and its record compared with the rows of run *eco-2*. Nothing is open and nothing is pending. The ECO configuration passes one check more than release 1.0's, ``frozen``.

Every own check passed on the ECO layout:

.. code-block:: text

   PASS scan_shift: every chain shifts with its length and inversions, 10835 of 10835 scan flops in 17 chains of build/eco/droute/hlt.v
   PASS xprop: no output unknown, no data unknown while its valid is high, 12 outputs of build/eco/src/rtl/hlt.sv ...
   PASS slvt_share: 0.0% SLVT (0 SLVT, 9242 LVT, 36595 RVT of 45837 cells without fill and taps) ...
   PASS scan_chains: 16 core chains of 669 to 671 flops on clk, chain 16 of 115 on ring_clk, none ends on a synchronizer
   PASS rc_correlation: R and C of M2, M3, M4, M5, M6, M7 within 5.0% (48377 routed nets of build/eco/droute/hlt.def ...)
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ss.lib ... at slow ...)
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ff.lib ... at fast ...)
   PASS abstract: every pin on its layer, edge and position, and every metal shape covered (views/1.1/hlt.lef ...)
   own checks passed

The stage-margin check is not among them: it judges the flow's stages, which the ECO does not run, and it passed on release 1.0's layout above.

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone of the same commit in 9 minutes 4 seconds, with the ECO configuration's lock, design, bench, coverage and mutants on the patched copy among its steps. This is the run on which release 1.1 stands (*Release notes, hlt 1.1*).
