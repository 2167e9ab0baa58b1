Runs
====

Figures are at the slow corner for setup and the worse of the two corners for hold, in ps, from the flow's
own timing after the stage named (extracted wires after detailed routing), unless the record says
sign-off. Overflow is that of the global route, and DRC counts the router's markers after detailed
routing. Area is the standard cells, taps and macros placed.

The rows of release 1.3 from *timer-off-slack-before* to *timer-off-model* name commits of a history that was lost
before it reached this repository; their files landed in commits 21272cf to 192a06d, from which the release run
*release-1.3* rebuilt and judged them (run record *Release 1.3: the replay timer off, in metal*).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Area (um2)
   * - cts-macro-clocks
     - 2e79480, stage scripts not yet committed
     - clock tree
     - +23.2
     - 0
     - +10.0
     -
     -
     - 22,603
   * - macro-backs
     - 2e79480, stage scripts not yet committed
     - detailed route
     -
     -
     -
     - 0
     - 8
     - 22,768
   * - port-reference, before
     - 2e79480, stage scripts not yet committed
     - detailed route
     - -5.9
     - -34.6
     - +4.8
     - 0
     - 0
     -
   * - port-reference, after
     - 2e79480, stage scripts not yet committed
     - detailed route
     - +37.0
     - 0
     - +6.7
     - 0
     - 0
     - 22,612
   * - signoff-1
     - 7ef0335, RTL and stage scripts not yet committed
     - sign-off
     - +18.7
     - 0
     - -0.2
     - 0
     - 0
     - 22,632
   * - signoff-2
     - dfb7d6f, RTL of 56a8bd2
     - sign-off
     - +5.2
     - 0
     - +0.8
     - 0
     - 0
     - 22,653
   * - stage-correlation
     - 8d1f726, RTL of 56a8bd2, sign-off slack group only
     - sign-off
     - +15.3
     - 0
     - +6.9
     - 0
     - 0
     - 23,072
   * - signoff-3
     - 52f0135, clean checkout, make signoff
     - sign-off
     - +5.2
     - 0
     - +0.8
     - 0
     - 0
     - 22,653
   * - placement
     - bd9fc38
     - placement
     - +34.5
     - 0
     -
     -
     -
     - 22,613
   * - signoff-4
     - bd9fc38, whole sign-off with --record
     - sign-off
     - +15.3
     - 0
     - +6.9
     - 0
     - 0
     - 23,072
   * - signoff-5
     - ae2ff8a, clean checkout, make signoff
     - sign-off
     - +15.3
     - 0
     - +6.9
     - 0
     - 0
     - 23,072
   * - link-restart, run 2
     - aed4a17
     - detailed route
     - +19.7
     - 0
     - +5.3
     - 0
     - 0
     - -
   * - link-restart, run 4
     - 389031e
     - detailed route
     - +21.3
     - 0
     - +10.1
     - 0
     - 0
     - 23,084
   * - signoff-6
     - 729ed76, whole sign-off with --record
     - sign-off (fails the bench's run count)
     - +7.0
     - 0
     - +8.2
     - 0
     - 0
     - 23,084
   * - signoff-7
     - 7f5e6b7, clean checkout, make signoff
     - sign-off
     - +7.0
     - 0
     - +8.2
     - 0
     - 0
     - 23,084
   * - staging-read-order
     - d9dd8c2, design, bench, coverage and mutants only
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     -
   * - timing-model
     - 188ac1e, views of f0bdd66
     - detailed route, views checked
     - +21.3
     - 0
     - +10.1
     -
     - 0
     - 23,084
   * - ring-node-flow
     - 9807149, the register-ring node alone, outside CI
     - placement
     - +294.6
     - 0
     - +15.1
     -
     -
     - 65
   * - hold-closure, trial N
     - 376f86d
     - detailed route
     - +10.8
     - 0
     - +4.0
     - 0
     - 0
     - 22,359
   * - signoff-8
     - e0544bb, whole sign-off with --record
     - sign-off (own checks fail on M6 capacitance)
     - +10.4
     - 0
     - +3.3
     - 0
     - 0
     - 22,359
   * - signoff-9
     - 98140ad, whole sign-off with --record
     - sign-off
     - +12.0
     - 0
     - +4.5
     - 0
     - 0
     - 22,374
   * - release-1.0
     - db49207, clean checkout, make signoff with the release bars
     - sign-off
     - +12.0
     - 0
     - +4.5
     - 0
     - 0
     - 22,374
   * - eco-trial
     - db51488, whole sign-off of the ECO configuration, before any record
     - sign-off (every check passed but ``record``, which had no row yet); the first bench of release 1.1 was not yet applied
     - +12.1
     - 0
     - +3.8
     - 0
     - 0
     - 22,391
   * - eco-1
     - 179bcc5 (the first bench of release 1.1), whole sign-off of the ECO configuration with --record
     - sign-off; its record was replaced by run *eco-2* once the bench changed
     - +12.1
     - 0
     - +3.8
     - 0
     - 0
     - 22,391
   * - eco-2
     - 8f3f8c7, whole sign-off of the ECO configuration with --record (run record *eco-link-restarts*)
     - sign-off
     - +12.1
     - 0
     - +3.8
     - 0
     - 0
     - 22,391
   * - release-1.1
     - 8f3f8c7, clean checkout, make signoff with the release bars for release 1.0 and the ECO
     - sign-off of both releases
     - +12.1
     - 0
     - +3.8
     - 0
     - 0
     - 22,391
   * - grade-function-1
     - 7bb7881 with a first version of the grade's bench patch, lock, design, bench, coverage and mutants only
     - RTL bench, coverage and mutants of the 1.2 GHz grade
     -
     -
     -
     -
     -
     -
   * - grade-function-2
     - 7bb7881 with the grade's bench patch, lock, design, bench, coverage and mutants only
     - RTL bench, coverage and mutants of the 1.2 GHz grade
     -
     -
     -
     -
     -
     -
   * - grade-function-3
     - 7bb7881 with the grade's bench patch on release 1.1's RTL at 0.909 ns, lock, design and bench only
     - RTL bench
     -
     -
     -
     -
     -
     -
   * - grade-function-4
     - 7bb7881 with the grade's bench patch on a copy of the grade's RTL with the pacing period at 11 cycles, lock, design and bench only
     - RTL bench (fails in every run, as intended)
     -
     -
     -
     -
     -
     -
   * - grade-function-5
     - 7bb7881 with the grade's bench patch, ``+test=workload`` at 0.830 ns in the simulator
     - RTL bench (fails on the link-rate check, as intended)
     -
     -
     -
     -
     -
     -
   * - grade-function-6
     - 7bb7881 with the grade's bench patch, ``+test=workload`` at 1.0 ns
     - RTL bench (fails before the run starts, as intended)
     -
     -
     -
     -
     -
     -
   * - grade-trial
     - 7bb7881, release 1.0's settings on the grade
     - detailed route
     - -7.4
     - -7.4
     - +3.4
     - 0
     - 0
     - -
   * - grade-a
     - abe4080's fast clock gate alone
     - detailed route
     - +0.1
     - 0
     - +7.2
     - 0
     - 0
     - -
   * - grade-b
     - abe4080
     - detailed route
     - 0.0
     - 0
     - +4.8
     - 0
     - 0
     - -
   * - grade-c
     - abe4080 with the PHY receive inputs out of placement's hold model, not committed
     - detailed route
     - +0.7
     - 0
     - +6.5
     - 0
     - 0
     - -
   * - grade-d
     - abe4080 with an early-input model of 20 ps and hold margins of -10 ps, not committed
     - detailed route
     - +15.9
     - 0
     - +4.8
     - 0
     - 0
     - -
   * - grade-e
     - b47fb34 without the grid change
     - detailed route
     - -3.6
     - -16.1
     - +4.7
     - 0
     - 0
     - -
   * - grade-f
     - b47fb34
     - ECO stage after detailed route
     - +6.1
     - 0
     - +2.6
     - 0
     - 0
     - 22,365
   * - signoff-grade-1
     - b47fb34, whole sign-off
     - sign-off (fails on drop, slew and the missing record)
     - +6.1
     - 0
     - +3.1
     - 0
     - 0
     - 22,365
   * - grade-g
     - 5c6f484
     - ECO stage after detailed route
     - +9.1
     - 0
     - +6.3
     - 0
     - 0
     - -
   * - grade-h
     - bc994cb
     - ECO stage after detailed route
     - +15.6
     - 0
     - +6.9
     - 0
     - 0
     - 22,473
   * - signoff-grade-2
     - bc994cb, whole sign-off with --record
     - sign-off (OPEN: throughput goal)
     - +18.1
     - 0
     - +6.4
     - 0
     - 0
     - 22,473
   * - release-2.0
     - fd35920, clean checkout, make signoff with the release bars for all three levels
     - sign-off of releases 1.0 and 1.1 (PASS) and the grade (FAIL on the open throughput goal)
     - +18.1
     - 0
     - +6.4
     - 0
     - 0
     - 22,473
   * - measure-grade
     - 6b8a362, make diag-grade, ``+test=workload`` with seeds 1 to 6 at 0.833 ns and the credit-loop bench patch
     - RTL bench, workload run only (``dram_gbps`` 37.37 to 38.21, see *credit-loop*)
     -
     -
     -
     -
     -
     -
   * - measure-reference
     - 6b8a362, make diag-reference, release 1.1's RTL with the grade's bench and the credit-loop bench patch, seed 1 at 0.909 ns
     - RTL bench, workload run only (``dram_gbps`` 34.88, see *credit-loop*)
     -
     -
     -
     -
     -
     -
   * - pools-function-1
     - 6f59d1b with change B's RTL and design patches (not yet committed), 0.833 ns, pools 37 and 29, lock, design and bench only
     - RTL bench of change B (``dram_gbps`` 37.65)
     -
     -
     -
     -
     -
     -
   * - pools-function-2
     - 6f59d1b with change B's RTL and design patches (not yet committed), 0.833 ns, pools 37 and 29, lock, design, bench, coverage and mutants only
     - RTL bench, coverage and mutants of change B
     -
     -
     -
     -
     -
     -
   * - pools-function-3
     - 6f59d1b, the pools bench patch on release 1.1's RTL at 0.909 ns, default pools, lock, design and bench only
     - RTL bench (``dram_gbps`` 34.88)
     -
     -
     -
     -
     -
     -
   * - pools-function-4
     - 6f59d1b, the grade's bench without the pools patch on release 1.1's RTL at 0.909 ns, lock, design and bench only
     - RTL bench (reference logs)
     -
     -
     -
     -
     -
     -
   * - pools-function-5
     - 6f59d1b, the pools bench patch on the grade's RTL (release 2.0) at 0.833 ns, default pools, lock, design and bench only
     - RTL bench (``dram_gbps`` 37.60)
     -
     -
     -
     -
     -
     -
   * - pools-function-6
     - 6f59d1b, the grade's bench without the pools patch on the grade's RTL at 0.833 ns, lock, design and bench only
     - RTL bench (reference logs)
     -
     -
     -
     -
     -
     -
   * - pools-function-7
     - 6f59d1b, the pools bench patch on change B's RTL at the default pools, lock, design and bench only
     - RTL bench (fails in every run, as intended)
     -
     -
     -
     -
     -
     -
   * - pools-function-8
     - 6f59d1b, the pools bench patch on the grade's RTL (release 2.0) with pools 37 and 29, lock, design and bench only
     - RTL bench (fails in every run, as intended)
     -
     -
     -
     -
     -
     -
   * - pools-function-9
     - 6f59d1b, ``+test=workload`` with pools that no grade has, bench built by *pools-function-2*
     - RTL bench (fails before the run starts, as intended)
     -
     -
     -
     -
     -
     -
   * - pools-function-10
     - 6f59d1b, the twelve runs of releases 1.1 and 2.0 and of change B in the simulator
     - RTL bench
     -
     -
     -
     -
     -
     -
   * - attempt-b
     - 21cc66a, ``make diag-grade`` with change B's RTL and bench patches, seeds 1 to 6
     - RTL workload (seed 1 37.65 GB/s, seed 6 38.14 against 38.21)
     -
     -
     -
     -
     -
     -
   * - attempt-a
     - 21cc66a, as *attempt-b* with ``grade/diag/attempts/credit_in_header.patch``
     - RTL workload (seed 1 38.14 GB/s, seed 6 38.18 against 38.21)
     -
     -
     -
     -
     -
     -
   * - attempt-c
     - 21cc66a, as *attempt-b* with ``grade/diag/attempts/credit_at_take.patch``
     - RTL workload (as *attempt-a* in every seed)
     -
     -
     -
     -
     -
     -
   * - attempt-a-function
     - ccc2c8e, change B's copy with the patch of *attempt-a*, lock, design, bench, coverage and mutants only
     - RTL bench, coverage and mutants (all pass)
     -
     -
     -
     -
     -
     -
   * - attempt-c-function
     - ccc2c8e, change B's copy with the patch of *attempt-c*, lock, design, bench, coverage and mutants only
     - RTL bench, coverage and mutants (all pass)
     -
     -
     -
     -
     -
     -
   * - spread-20, spread-b, spread-a
     - 21cc66a, ``make diag-grade`` with ``grade/diag/attempts/round_trip_option.patch``, round trips 98 to 102 ns, seeds 1 to 6
     - RTL workload (means 37.81, 38.04 and 38.10 GB/s)
     -
     -
     -
     -
     -
     -
   * - pools-eco-1
     - ccc2c8e, ``make pools-eco`` on release 2.0's routed layout
     - ECO, detailed route, extracted
     - +15.6
     - 0
     - +6.9
     -
     - 0
     -
   * - pools-eq-1
     - ccc2c8e, sign-off of the ECO with ``--only equiv,frozen,rtl``
     - sign-off, three checks (pass; 2 cells added, 0 moved or removed)
     -
     -
     -
     -
     -
     -
   * - pools-signoff-1
     - ccc2c8e, the whole sign-off of change B's ECO without ``--record``
     - sign-off (29 passed; fails on the record alone, as it was never recorded)
     - +18.1
     - 0
     - +6.4
     -
     - 0
     -
   * - pools-function-11
     - af36a74, the pools bench patch with the data phase on change B's RTL at 0.833 ns, pools 37 and 29, lock, design and bench only
     - RTL bench of change B (``dram_gbps`` 37.65, ``+test=staging`` 11,265 cycles)
     -
     -
     -
     -
     -
     -
   * - pools-function-12
     - af36a74, as *pools-function-11* with lock, design, bench, coverage and mutants only
     - RTL bench, coverage and mutants of change B (30 of 30 mutants, 99.56% of lines)
     -
     -
     -
     -
     -
     -
   * - pools-function-13
     - af36a74, the pools bench patch with the data phase on release 1.1's RTL at 0.909 ns, default pools, lock, design and bench only
     - RTL bench (logs equal those of *pools-function-4*)
     -
     -
     -
     -
     -
     -
   * - pools-function-14
     - af36a74, the pools bench patch with the data phase on the grade's RTL (release 2.0) at 0.833 ns, default pools, lock, design and bench only
     - RTL bench (logs equal those of *pools-function-6*)
     -
     -
     -
     -
     -
     -
   * - pools-function-15
     - af36a74, the pools bench patch with the data phase on the grade's RTL (release 2.0) with pools 37 and 29, lock, design and bench only
     - RTL bench (fails in every run, as intended)
     -
     -
     -
     -
     -
     -
   * - pools-function-16
     - af36a74, the pools bench patch with the data phase on the faulty copy of *pools-review-3* at pools 37 and 29, in Verilator outside sign-off
     - RTL bench (``+test=staging`` fails, as intended)
     -
     -
     -
     -
     -
     -
   * - pools-own-1
     - 9dbc4b8, ``make pools-own-checks`` on change B's ECO layout
     - own checks (all pass)
     -
     -
     -
     -
     -
     -
   * - heldout-1
     - d1d187c, ``make heldout``: the workload run of the sign-off bench at seed 1 and seeds 7 to 56 for release 2.0, B, A and C (204 runs)
     - RTL bench (all pass; no change kept, *Held-out judgement of the grade's credit-loop changes*)
     -
     -
     -
     -
     -
     -
   * - round-trip-diag
     - e65ede3, ``make diag-grade`` on change B with the round trip option at 5.0 ns, seed 1
     - RTL bench with the diagnostic (round trip measured at 6 cycles)
     -
     -
     -
     -
     -
     -
   * - round-trip-4
     - e65ede3, ``make pools-round-trip POOLS_ROUND_TRIP_NS=3.332``, seeds 1 to 56, on change B
     - RTL bench (53 workload runs fail on the rings' assertion, as a round trip below the shortest may)
     -
     -
     -
     -
     -
     -
   * - round-trip-5
     - e65ede3, ``make pools-round-trip POOLS_ROUND_TRIP_NS=4.165``, seeds 1 to 56, on change B
     - RTL bench (all pass)
     -
     -
     -
     -
     -
     -
   * - round-trip-6
     - e65ede3, ``make pools-round-trip POOLS_ROUND_TRIP_NS=5.0``, seeds 1 to 56, on change B
     - RTL bench (all pass)
     -
     -
     -
     -
     -
     -
   * - round-trip-7
     - e65ede3, ``make pools-round-trip POOLS_ROUND_TRIP_NS=5.831``, seeds 1 to 56, on change B
     - RTL bench (all pass)
     -
     -
     -
     -
     -
     -
   * - model-staging-port
     - be9099e (run on the working tree just before it, with the same model files), ``make model`` (link, receive pipeline, staging port with either ring followed at a round trip of 6 cycles), then ``make model-bad`` (staging port at 5 cycles)
     - protocol models (all pass in 4 min 49 s; ``make model-bad`` finds the drop in both orientations, as it must)
     -
     -
     -
     -
     -
     -
   * - ci-5
     - 1fe563b, ``.ci/run`` (``make ci``, unchanged) in a fresh clone with an empty build folder and HOME, alone on the machine
     - CI (passes in 998 s)
     -
     -
     -
     -
     -
     -
   * - spares-d-pin
     - d3fc087, ``signoff run signoff/hlt_link_restarts.toml --only timing`` on release 1.1's rebuilt layout
     - sign-off timing (setup +12.1, hold +3.8; transmit registers' D pins at least +149.7 in lane 15, +548.0 in lane 0)
     - +12.1
     - 0
     - +3.8
     -
     -
     -
   * - spares-trial-1
     - working tree before ee05f8d, ``make spares-droute`` (grade's wire values, release 1.0's placement settings, spare grid sampled every 2 um on every fourth row)
     - detailed route (57 spare groups)
     - -2.6
     - -2.6
     - +9.7
     - 0
     - 0
     -
   * - spares-trial-2
     - working tree before ee05f8d, ``make spares-droute`` (spare grid sampled every 1 um on every second row); wire values fitted on it
     - detailed route (60 spare groups)
     - -10.7
     - -74.2
     - +9.4
     - 0
     - 0
     - 22,597
   * - spares-trial-3
     - 7f81d94, ``make spares-routed-eco`` (the level's wire values, the ECO stage after routing)
     - routed ECO stage
     - +15.2
     - 0
     - +6.4
     - 0
     - 0
     - 22,570
   * - spares-signoff-1
     - 7f81d94 with views of *spares-trial-3*, whole sign-off of ``hlt_spares`` without ``--record``
     - sign-off (30 passed; ``record`` failed, no row yet; setup +18.7, hold +5.3)
     - +18.7
     - 0
     - +5.3
     -
     - 0
     -
   * - spares-own-1
     - 7f81d94, ``make spares-own-checks`` on *spares-trial-3*
     - own checks (all pass; the port-register scripts were still being edited in its first minutes, so *spares-own-final* stands for them)
     -
     -
     -
     -
     -
     -
   * - spares-trial-4
     - 7fd9fd6, ``make spares-routed-eco`` (placement uncertainty at the measured bias), built in a folder of its own and again in ``build/hlt_spares`` with the same DEF (20c884e2...)
     - routed ECO stage (release 1.2's layout)
     - +15.1
     - 0
     - +3.4
     - 0
     - 0
     - 22,599
   * - spares-own-final
     - 220bead, ``make spares-own-checks`` on release 1.2's layout
     - own checks (all pass: scan shift with 120 unused spare flops outside the chains, four-state reset, SLVT 0%, floorplan, RC within 1.4%, stage margins, views, port-register places and clocks, spares)
     -
     -
     -
     -
     -
     -
   * - spares-signoff-record
     - 220bead, ``signoff run signoff/hlt_spares.toml --record`` on release 1.2's layout
     - sign-off (SIGNOFF PASS, 30 passed; setup +17.1, shift +219.8, hold +3.1 at FF, +18.5 at SS; drop 1.73% and 1.67%; 110.4 mW)
     - +17.1
     - 0
     - +3.1
     -
     - 0
     - 22,599
   * - spares-own-bad
     - fd098b9, ``make spares-own-checks-bad`` on release 1.2's layout
     - own checks on planted layouts (all fail as they must: a register moved along the edge and one out of the rows, one clocked from the port, a group removed, a used spare flop, a flop's scan input on another group's tie-low, a gate input on another group's tie-high, flops on the wrong clock)
     -
     -
     -
     -
     -
     -
   * - ci-6
     - 3bc8e9b, ``.ci/run`` (``make ci`` with release 1.2's flow in place of release 1.0's) in a fresh clone with an empty build folder and HOME, beside the release run *release-1.2* (its builds and release 1.0's sign-off)
     - CI (passes in 1,106 s, 18.4 minutes; release 1.2's placed DEF equals the working build's)
     -
     -
     -
     -
     -
     -
   * - release-1.2
     - 3bc8e9b, ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release SPARES_SIGNOFF_FLAGS=--release`` in a fresh clone beside the lock folder, with an empty build folder
     - sign-off of releases 1.0 (PASS, 30), 1.1 (PASS, 31), 2.0 (OPEN on its throughput goal) and 1.2 (PASS, 31, record 17 of 17); own checks pass on all four; 175 minutes, exit 0; DEF and GDS of 1.0, 1.1 and 2.0 byte for byte as released, 1.2's equal to *spares-signoff-record*'s
     - +17.1
     - 0
     - +3.1
     -
     - 0
     - 22,599
   * - timer-off-slack-before
     - 2a95b14, ``signoff run signoff/hlt_spares.toml --only slack`` on release 1.2's layout as make rebuilds it (DEF 20c884e2..., byte for byte the released one)
     - release 1.2's sign-off timing where release 1.3's change enters (table in the run record *Release 1.3: the replay timer off, in metal*); setup +17.1, hold +3.1, as *spares-signoff-record*
     - +17.1
     - 0
     - +3.1
     -
     -
     -
   * - timer-off-trial
     - 01fb1e4 with the routing step of 52af2ff, ``make timer-off`` on release 1.2's routed layout, then ``signoff run signoff/hlt_timer_off.toml --only frozen,goals`` and the mask listing
     - metal-only stage of release 1.3 (55 nets rerouted, 0 router violations, extracted in the flow's own timing); frozen 14 of 14 against release 1.2, cells added, removed, moved and resized 0; masks M2 to M5 and V1 to V4; DEF 50bdf5ff...
     - +14.2
     - 0
     - +3.4
     -
     - 0
     - 22,599
   * - timer-off-signoff-1
     - 2a95b14 with a draft of the bench patch, ``signoff run signoff/hlt_timer_off.toml`` on release 1.3's layout
     - sign-off (every check passes but ``record``, which had no row yet)
     - +17.3
     - 0
     - +3.1
     -
     - 0
     - 22,599
   * - ci-7
     - 2a42ca5, ``.ci/run`` in a fresh clone with an empty build folder and HOME, beside *timer-off-signoff-2*
     - CI with release 1.3's function checks and early sign-off in place of release 1.0's function checks (passes in 1,429 s, 23.8 minutes)
     -
     -
     -
     -
     -
     -
   * - timer-off-signoff-2
     - 2a42ca5, ``signoff run signoff/hlt_timer_off.toml --record`` on release 1.3's layout
     - sign-off (SIGNOFF PASS, 30 passed); its rows were replaced by those of *timer-off-signoff-record* after the bench gained the tags phase
     - +17.3
     - 0
     - +3.1
     -
     - 0
     - 22,599
   * - timer-off-function-3
     - 2a42ca5, ``signoff run signoff/hlt_timer_off.toml --only lock,design,bench,coverage,mutants --seed 2``
     - function checks with another mutant draw: 29 of 30 caught, the reorder buffer's error-flag write enable stuck at 1 survived
     -
     -
     -
     -
     -
     -
   * - timer-off-function-5
     - 6919e9f, the same with ``--seed 2`` after the tags phase; the standard draw on the same commit as *timer-off-function-4*
     - function checks: 30 of 30 and 20 of 20 in both draws, 99.56% of lines, 98.38% of branches
     -
     -
     -
     -
     -
     -
   * - timer-off-signoff-record
     - 6919e9f, ``signoff run signoff/hlt_timer_off.toml --record`` on release 1.3's layout
     - sign-off (SIGNOFF PASS, 30 passed; setup +17.3, shift +111.6, hold +3.1 at FF, +18.5 at SS; drop 1.73% and 1.67%; 110.4 mW; frozen 14 of 14, nets rerouted 55)
     - +17.3
     - 0
     - +3.1
     -
     - 0
     - 22,599
   * - ci-8
     - 6919e9f, ``.ci/run`` in a fresh clone with an empty build folder and HOME, beside *timer-off-signoff-record*
     - CI (passes in 1,459 s, 24.3 minutes)
     -
     -
     -
     -
     -
     -
   * - timer-off-own-final
     - 6919e9f with dd84d3c's four-state check, ``make timer-off-own-checks`` on release 1.3's layout
     - own checks (all pass: scan shift with spare_g14_flop1 at flop 656 of chain 8's 671, four-state reset with replay_timer_off known, SLVT 0%, floorplan, RC within 1.4%, views within 1 ps, port registers, spare cells 23 used and 817 unused, masks)
     -
     -
     -
     -
     -
     -
   * - timer-off-own-bad
     - 6919e9f, ``make timer-off-own-checks-bad`` and ``make timer-off-metal-bad``
     - own checks on planted inputs (all 11 fail as they must: used flop on ring_clk in layout and table, unreadable table, M7 shape moved, unnamed layer, unreadable layer table, replay_timer_off unknown) and the routing step's 8 planted faults
     -
     -
     -
     -
     -
     -
   * - timer-off-views-previous
     - bc9462b, ``make timer-off-views-previous``
     - release 1.2's views against release 1.3's layout: abstract passes; 13 arcs at SS and 6 at FF off by more than 1 ps, at most 3.0 ps, on seven ring and scan ports
     -
     -
     -
     -
     -
     -
   * - timer-off-model
     - 115336c, ``make model``, ``make model-timer-off-stall`` and ``make model-bad``, 4 threads
     - protocol models (all pass: the link model with the timer running, 7,053,266 states in 140 s, and with the timer off, every loss and firmware's nonzero write, 7,798,723 states in 165 s; each of the four stalls found with its own loss alone, 122,077 to 279,863 states, and none with the timer running; 421 s for ``make model``, 35 s for the stall target)
     -
     -
     -
     -
     -
     -
   * - ci-9
     - 192a06d, ``.ci/run`` in a fresh clone with an empty build folder and HOME, beside the release run *release-1.3* (its first 15 minutes, the builds of every level)
     - CI (passes in 877 s, 14.6 minutes; release 1.2's placed DEF equals the release run's)
     -
     -
     -
     -
     -
     -
   * - release-1.3
     - 192a06d, ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release SPARES_SIGNOFF_FLAGS=--release TIMER_OFF_SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder
     - sign-off of releases 1.0 (PASS, 30), 1.1 (PASS, 31), 2.0 (OPEN on its throughput goal), 1.2 (PASS, 31) and 1.3 (PASS, 31; frozen 14 of 14, nets rerouted 55), record 17 of 17 for each; own checks pass on all five; 136 minutes, exit 0; DEF and GDS of every release byte for byte as recorded
     - +17.3
     - 0
     - +3.1
     -
     - 0
     - 22,599
   * - ci-10
     - 192a06d, ``.ci/run`` in a fresh clone with an empty build folder and HOME, beside *release-1.3* during release 1.0's sign-off
     - CI (passes in 966 s, 16.1 minutes; release 1.2's placed DEF equals the release run's)
     -
     -
     -
     -
     -
     -
   * - release-1.3-record
     - 192a06d, ``signoff run signoff/hlt_timer_off.toml --record`` in the clone of *release-1.3* after it, on its layout
     - sign-off (SIGNOFF PASS, 30 passed, ``record`` not applicable as the run writes it); the 15 rows it wrote equal the committed ones
     - +17.3
     - 0
     - +3.1
     -
     - 0
     - 22,599
   * - r128-setup-proof
     - ed3af70, ``make gds eco-gds grade-gds spares-gds timer-off-gds`` in a fresh clone with an empty build folder, 8 threads
     - released layouts with the 128x64 macro in the technology set-up: all ten DEF and GDS digests of releases 1.0, 1.1, 2.0, 1.2 and 1.3 equal, 456 s
     -
     -
     -
     -
     -
     -
   * - r128-trial-1
     - 45b7abc (files as committed there), ``make r128-routed-eco``
     - release 3.0's first layout: stacks abutted, one shared channel, release 1.2's wire values; 6 M4 spacing markers at the stacked macros' read-data pins; 983 hold buffers padded by the routed repair
     - +15.3
     - 0
     - +6.8
     - 0
     - 6
     -
   * - r128-stacks-shared
     - 45b7abc, ``scripts/replay_stacks.tcl`` in OpenROAD on *r128-trial-1*'s placement
     - replay stacks facing one channel: M2 to M5 heat map in the replay area 38.8, 33.5, 19.5, 19.9% mean; replay read path +609.4 (run record)
     -
     -
     -
     - 0
     -
     -
   * - r128-stacks-own
     - 45b7abc with ``replay_channels own``, placement on 4 threads, then ``scripts/replay_stacks.tcl``
     - replay stacks each with its own channel: 40.7, 37.7, 19.0, 21.0% mean; replay read path +605.2 (run record)
     -
     -
     -
     - 0
     -
     -
   * - r128-trial-2
     - 56b6dbf, ``make r128-routed-eco``
     - a row between stacked macros, wire values of *r128-trial-1*, the derivative's constraints, detailed-route hold margin -0.1 ps; stage margins fail at placement (82 optimistic, 73.2 ps written)
     - +16.5
     - 0
     - +1.9
     - 0
     - 0
     -
   * - r128-trial-2-signoff
     - 56b6dbf with the supply bumps of 914e66e, ``signoff run signoff/hlt_r128.toml --only`` the layout and timing checks
     - sign-off of *r128-trial-2* (17 passed; frozen could not run without release 1.3's layout in the build, power and drop failed on a bench that did not yet take the ID option)
     - +17.2
     - 0
     - +2.7
     -
     - 0
     -
   * - r128-trial-3
     - 914e66e with placement's uncertainty 49 ps and input advance 30 ps (not committed as such)
     - stage margins fail at placement, 62 optimistic: the tree's setup repair resized 5,532 cells
     - +15.4
     - 0
     - +1.3
     - 0
     - 0
     -
   * - r128-trial-4
     - 72d0c91 with setup repair after the tree kept to failing paths (not committed as such)
     - placement 1 optimistic, 73.5 ps written against 72.7
     - +21.8
     - 0
     - +1.6
     - 0
     - 0
     -
   * - r128-cts-proof
     - 72d0c91, the command of *r128-setup-proof* in its clone and build
     - the clock-tree stage of releases 1.0, 2.0 and 1.2 rerun with the changed script gave equal databases; the ten digests held, 99 s
     -
     -
     -
     -
     -
     -
   * - r128-trial-5
     - 1ca05d2's settings (placement's uncertainty 39 ps, clock-gate advance 87 ps), in a folder of its own
     - stage margins pass: placement 5 optimistic, 53.6 ps written; equal byte for byte to the final layout
     - +15.1
     - 0
     - +2.4
     - 0
     - 0
     -
   * - r128-trial-5b
     - as *r128-trial-5* with placement's uncertainty 44 ps
     - stage margins pass with 36 optimistic; not kept
     - +6.8
     - 0
     - +3.7
     - 0
     - 0
     -
   * - r128-final
     - 1ca05d2, ``make r128-routed-eco``
     - release 3.0's layout: placed DEF c40cb0ac..., routed DEF 43d73445...
     - +15.1
     - 0
     - +2.4
     - 0
     - 0
     - 19,694
   * - r128-signoff-record
     - cabe5e6 (layout and timing checks) and 059a271 (function checks), ``signoff run signoff/hlt_r128.toml --record --only`` in two parts
     - sign-off of the final layout in two parts: every check passes; goals, run only in the function part, which measures no die area, pass the throughput goal and error on the die-area goal, left to the release run; 12 and 5 rows written to runs/signoff.csv (run record)
     - +22.3
     - 0
     - +2.5
     -
     - 0
     - 19,694
   * - r128-own-checks
     - 059a271, ``make r128-own-checks`` and ``make r128-own-checks-bad``
     - own checks on the final layout all pass (scan shift, four-state, SLVT 0%, floorplan, RC within 4.0%, stage margins, views, port registers, spares); every planted fault fails as it must
     -
     -
     -
     -
     -
     -
   * - r128-stacks-bad-2
     - 478291e, ``make r128-check-stacks-bad``
     - the floorplan check on the final placement with the stack faults, a gap of 1.596 um against 1.080 and a stack of 3 macros among them: fails as it must
     -
     -
     -
     -
     -
     -
   * - r128-ci-trial
     - 1794a03, ``.ci/run`` in a fresh clone with an empty build folder and HOME, beside the function part of *r128-signoff-record*
     - CI (passes in 719 s, 12.0 minutes; release 3.0's placed DEF equals the working build's)
     -
     -
     -
     -
     -
     -
   * - release-3.0-try-1
     - 154af33, the release run's command in a fresh clone with an empty build folder
     - stopped after release 1.0's sign-off found its constraint views differing in their list of libraries (``rebuilt`` 4 of 6), the 128x64 macro having entered the shared technology set-up; CI *ci-11* beside it was stopped with it
     -
     -
     -
     -
     -
     -
   * - r128-setup-proof-2
     - 8ed3c34, ``make gds eco-gds grade-gds spares-gds timer-off-gds views eco-views grade-views spares-views timer-off-views`` in the clone of *r128-setup-proof*
     - with release 1.0's three macros in the shared set-up again: the ten DEF and GDS digests and all 30 views of releases 1.0, 1.1, 2.0, 1.2 and 1.3 equal, 609 s
     -
     -
     -
     -
     -
     -
   * - r128-own-tech
     - 8ed3c34, ``make r128-gds r128-views``
     - release 3.0 with its own technology set-up: synthesis and every stage again; routed DEF, GDS and the six views of ``views/3.0/`` equal, 134 s
     - +15.1
     - 0
     - +2.4
     - 0
     - 0
     - 19,694
   * - release-3.0
     - 8347207, ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release SPARES_SIGNOFF_FLAGS=--release TIMER_OFF_SIGNOFF_FLAGS=--release R128_SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder, 8,159 s, exit 0
     - release run: every level rebuilt byte for byte; SIGNOFF PASS under the release bars for 1.0 (30), 1.1, 1.2, 1.3 and 3.0 (31 each, record 19 of 19 for 3.0), SIGNOFF OPEN for 2.0 on its throughput goal alone; own checks pass on all six
     - +22.3
     - 0
     - +2.5
     -
     - 0
     - 19,694
   * - ci-12
     - 8347207, ``.ci/run`` in a fresh clone with an empty build folder and HOME, beside *release-3.0* during release 1.0's sign-off
     - CI (passes in 892 s, 14.9 minutes; release 3.0's placed DEF equals the release run's)
     -
     -
     -
     -
     -
     -
   * - release-3.0-record
     - 8347207, ``signoff run signoff/hlt_r128.toml --record`` in the clone of *release-3.0* after it, on its layout
     - sign-off (SIGNOFF PASS, 30 passed, ``record`` not applicable as the run writes it); the 17 rows it wrote equal the committed ones
     - +22.3
     - 0
     - +2.5
     -
     - 0
     - 19,694
   * - ring-hold-tb-base
     - 592aeeb's bench patches on the sources of releases 1.3, 2.0 and 3.0 without the RTL patch, in the bench's own copies
     - bench (``core_reset`` run): BENCH FAIL, 67, 72 and 67 of 124 cases; with the RTL patch 0 of 124 and every run passing
     -
     -
     -
     -
     -
     -
   * - ring-hold-try-1
     - 1.4's first mapping (first stage's data pin on ``ring_req``), working files before 64ac1ba
     - metal stage: 9 nets rerouted, 1 router violation (corner spacing on M3) in the whole-layout check, stopped
     -
     -
     -
     -
     - 1
     -
   * - grade-ring-hold-try-1
     - 2.1 with running from the reset tree's buffers, working files before 64ac1ba
     - metal stage, extracted: 0 violations; setup missed at the counters through the reset tree
     - -8.3
     - -9.8
     - +7.4
     -
     - 0
     -
   * - r128-ring-hold-try-1
     - 3.1 before the cut step's minimum-area rule, working files before 64ac1ba
     - metal stage: 1 router violation (minimum area on M4, ``net4293``), stopped
     -
     -
     -
     -
     - 1
     -
   * - ring-hold-final, grade-ring-hold-final, r128-ring-hold-final
     - 9a2006e (working files of the same content)
     - metal stage, extracted: 8, 9 and 8 nets rerouted, 0 router violations each
     - +14.2, +12.0, +8.6
     - 0
     - +3.4, +7.4, +2.6
     -
     - 0
     -
   * - ring-hold-signoff-1, r128-ring-hold-signoff-1, grade-ring-hold-signoff-1
     - the files of 9a2006e with the bench patches before their last edit (run record)
     - sign-off: every check passed but ``rebuilt`` (1.4, views not yet committed), ``record`` (no rows) and the grade's throughput goal
     - +17.3, +22.3, +17.6
     - 0
     - +3.1, +2.5, +6.4
     -
     - 0
     - as released
   * - ring-hold-release
     - 9a2006e, the same command in another fresh clone
     - cut off by the machine's stop during release 3.1's sign-off; log and build lost; the rows it wrote for 1.4 and 2.1 equal those of *ring-hold-record*
     -
     -
     -
     -
     -
     -
   * - ring-hold-record
     - cae5972, ``make signoff`` with ``--record`` for releases 1.4, 2.1 and 3.1 in a fresh clone with an empty build folder (129 minutes, exit 0)
     - sign-off: SIGNOFF PASS for 1.4 and 3.1 (30 passed each), OPEN for 2.1 on the throughput goal alone (29 passed); every own check passing; the six released layouts byte for byte as *release-3.0*; rows committed in 08d0aa4
     - +17.3, +17.6, +22.3
     - 0
     - +3.1, +6.4, +2.5
     -
     - 0
     - as released
   * - ring-hold-release-1
     - 08d0aa4, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder (120 minutes)
     - release sign-off: SIGNOFF PASS for 1.4 and 3.1 (31 passed, record 17 of 17 and 19 of 19), FAIL for 2.1 on the throughput goal alone; every own check passing; every layout as in *ring-hold-record*
     - +17.3, +17.6, +22.3
     - 0
     - +3.1, +6.4, +2.5
     -
     - 0
     - as released
   * - ci-13
     - cae5972, ``.ci/run`` in the working checkout with an empty build folder and HOME, beside *ring-hold-record* during the base levels' build
     - CI (passes in 1,216 s, 20.3 minutes; function checks of 3.1, 1.4 and 2.1 pass, 3.1's early sign-off PARTIAL with every run check passing)
     -
     -
     -
     -
     -
     -
