Credit loop of the 1.2 GHz grade
================================

The workload run of the grade's bench was measured with a diagnostic bench patch (``grade/diag/tb.patch``), which adds ``DIAG`` lines to the log and leaves the traffic, the random draws and the checks as they are. Over the throughput window it counts the host's transmit opportunities in which a command or data flit was ready but had no credit of its kind, and the stall episodes. A command flit counts only where no full data flit with credit would have gone ahead of it. It also counts the empty transfer slots (half the window's cycles less the transfers). It follows every credit that the host used in the window around the loop, by cycle, from the host to the receive pins, into staging or register 4, to the command layer's take, to ``credit_return``, into the header of a new flit (``send_new``), to the transmit pins and back to the host's count. On commit 6b8a362, ``make diag-grade`` applied the patch to a copy of the grade's sources in ``build/diag/hlt_1200`` and ran seeds 1 to 6 at 0.833 ns in Verilator (run *measure-grade*). ``make diag-reference`` ran release 1.1's RTL with the grade's bench at 0.909 ns, seed 1 (run *measure-reference*). Both write ``table.txt`` beside the logs. With seeds 1 and 2 the grade's logs equal those of the unpatched bench apart from the ``DIAG`` lines, with ``dram_gbps`` at 37.60 and 37.67.

Results
-------

.. list-table:: Throughput and host stalls in the window of 3,300 cycles
   :header-rows: 1

   * - Run
     - Seed
     - ``dram_gbps``
     - Transfers
     - Empty slots
     - Command stall cycles (episodes)
     - Data stall cycles (episodes)
     - Command and data flits sent
   * - *measure-grade*
     - 1
     - 37.60
     - 1,615
     - 35
     - 1,324 (520)
     - 776 (215)
     - 833, 656
   * - *measure-grade*
     - 2
     - 37.67
     - 1,618
     - 32
     - 1,334 (517)
     - 940 (267)
     - 815, 652
   * - *measure-grade*
     - 3
     - 38.09
     - 1,636
     - 14
     - 1,340 (494)
     - 553 (148)
     - 827, 634
   * - *measure-grade*
     - 4
     - 37.37
     - 1,605
     - 45
     - 1,366 (523)
     - 1,019 (268)
     - 807, 635
   * - *measure-grade*
     - 5
     - 37.67
     - 1,618
     - 32
     - 1,341 (537)
     - 1,054 (305)
     - 806, 654
   * - *measure-grade*
     - 6
     - 38.21
     - 1,641
     - 9
     - 1,348 (508)
     - 509 (141)
     - 836, 620
   * - *measure-reference*
     - 1
     - 34.88
     - 1,635
     - 15
     - 1,487 (618)
     - 844 (239)
     - 880, 697

The loop's parts are means in cycles over the credits used in the window (806 to 880 command and 620 to 697 data credits a run). Host to pin, pin to staging, take to credit pulse, transmit to pin and the host's own part were the same for every credit of a run. Their sum with the link's round trip is the loop less the time in staging and the wait for a header.

.. list-table:: Credit loop in cycles, mean over the credits used in the window
   :header-rows: 1

   * - Part
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
     - Reference
   * - Host to pin
     - 59
     - 59
     - 59
     - 59
     - 59
     - 59
     - 54
   * - Pin to staging
     - 3
     - 3
     - 3
     - 3
     - 3
     - 3
     - 3
   * - Command flit in staging and register 4
     - 14.81
     - 17.90
     - 14.85
     - 18.66
     - 19.92
     - 14.46
     - 17.15
   * - Data flit in staging and register 4
     - 4.03
     - 4.72
     - 4.35
     - 6.72
     - 4.49
     - 5.43
     - 6.14
   * - Take to credit pulse
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - Due counter to header, command
     - 1.17
     - 1.20
     - 1.21
     - 1.17
     - 1.19
     - 1.19
     - 1.07
   * - Due counter to header, data
     - 1.17
     - 1.17
     - 1.18
     - 1.18
     - 1.18
     - 1.15
     - 1.09
   * - Transmit pipeline to pin
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
   * - Host's own
     - 61
     - 61
     - 61
     - 61
     - 61
     - 61
     - 56
   * - Command loop
     - 141.98
     - 145.10
     - 142.06
     - 145.83
     - 147.11
     - 141.65
     - 134.22
   * - Data loop
     - 131.20
     - 131.89
     - 131.53
     - 133.90
     - 131.66
     - 132.59
     - 123.23

Over the six seeds the longest loops were 196 cycles for a command credit and 177 for a data credit, with up to 69 and 50 cycles in staging (172 and 163, with 55 and 46, in the reference). The bookkeeping of every run closed with no mismatch, and every credit used in the window had returned to the host before the run ended. The table script was seen to fail (exit 1) on copies of the seed 1 log with the line of the command loop's due counter removed, with a value made unreadable, and with ``BENCH PASS`` replaced by a failure.

Reading
-------

Host to pin and the host's own part are the link's round trip, 120 cycles at 0.833 ns and 110 at 0.909 ns. The block's own parts are pin to staging, the time in staging, take to credit pulse, due counter to header and transmit to pin. Without the time in staging they take 7.2 cycles at 0.833 ns and 7.1 at 0.909 ns, and the credits wait at most 2 cycles for a header, because an empty command flit carries them when nothing else is ready. The loop less staging is therefore 127 cycles at 0.833 ns against 117 at 0.909 ns, and the link accounts for 10 of the 10.1 cycles between them.

At 0.25 command flits a cycle the 36 command credits cover 144 cycles, and at 0.19 data flits a cycle the 28 data credits cover 147. The fixed loop of 127 cycles holds 32 command and 24 data credits, so about 4 command flits (17 cycles of channel work) and 4 data flits (20 cycles) are left to absorb bursts, against 7 and 6 at 0.909 ns. The host holds a command credit for 0.3 to 0.4 cycles before it uses it and a data credit for 9 to 16, so every command credit is in the loop and the command flit rate is the pool over the loop (36 over 142 cycles is 0.254, and seed 1 sent 0.252 a cycle). A command loop of more than 144 cycles therefore sends fewer than the 825 command flits that 1,650 slots need. That was the case in seeds 2, 4 and 5, whose loops of 145 to 147 cycles sent 806 to 815 flits.

The host was without command credit in about half of its opportunities in every run, the reference included, because the workload always has a command flit ready. These stalls are the host's normal state and do not separate the runs. The data stalls do. The runs with the most data stall cycles (940 to 1,054 in seeds 2, 4 and 5) lost 32 to 45 slots and had the longest command flit times in staging (17.9 to 19.9 cycles), and the two with the fewest (seeds 3 and 6, 553 and 509) lost 14 and 9. This fits writes that wait in the command layer for lines whose data flits are held at the host, with the command flits behind them waiting in staging, so that the command loop grows while the command pool is already all in flight. Seed 1 lies between, with 776 data stall cycles and 35 empty slots from 833 command flits. The diagnostic does not tie each empty slot to its cause, and the host's order of data and command flits was not varied.

Not run
~~~~~~~

Only the workload run was measured, in Verilator, on the RTL. The reference was run with seed 1 alone. The changes tried after the measurement are under "Attempts".

Attempts
--------

Three changes were tried, in the order B, A, C, each aimed at a measured part of the loop. An attempt is kept when seed 1's figure meets 37.64 GB/s and no seed's figure falls below release 2.0's. Each was measured with ``make diag-grade``, its patches in ``DIAG_RTL_PATCHES`` and ``DIAG_PLUSARGS="+cmd_pool=37 +data_pool=29"``, on commit 21cc66a, whose diagnostic also counts a flit's take, its credit's return and the credit's header in one cycle (runs *attempt-b*, *attempt-a*, *attempt-c*; the grade's table above is unchanged by that). A first reading of B and A with an uncommitted copy of the bench, its pools set as constants, gave the same figures.

* B counts each ring's register 4 in its pool. The credit counters of the transmit link leave reset at 37 and 29 (``CMD_POOL`` and ``DATA_POOL``, the ring depth plus one); the ring depths, macro addresses and full test are unchanged (``grade/hlt_1200_pools/rtl.patch``, with the bench's pools as run options, ``grade/hlt_1200_pools/tb.patch``).
* A is B with the returning credit put into the new flit being built, one cycle from the credit pulse to the header (``grade/diag/attempts/credit_in_header.patch``). It was tried because the 833 ps timing had room: on release 2.0's routed layout at SS, the worst path from the credit counters (through ``send_new`` to the transmit CRC's partial sums) had +90.0 ps, and ``mc_cmd_ready`` to the data ring's count +77.3 ps, read in OpenROAD from the layout's extracted parasitics.
* C is B with the credit pulse in the cycle of the command layer's take, one cycle from the take to the pulse (``grade/diag/attempts/credit_at_take.patch``). Its timing was not analysed, since its figures decided it.

.. list-table:: Workload window at 0.833 ns, round trip 100 ns
   :header-rows: 1

   * - Run
     - Seed
     - ``dram_gbps``
     - Empty slots
     - Command stall cycles
     - Data stall cycles
   * - release 2.0 (*measure-grade*)
     - 1
     - 37.60
     - 35
     - 1,324
     - 776
   * - release 2.0 (*measure-grade*)
     - 2
     - 37.67
     - 32
     - 1,334
     - 940
   * - release 2.0 (*measure-grade*)
     - 3
     - 38.09
     - 14
     - 1,340
     - 553
   * - release 2.0 (*measure-grade*)
     - 4
     - 37.37
     - 45
     - 1,366
     - 1,019
   * - release 2.0 (*measure-grade*)
     - 5
     - 37.67
     - 32
     - 1,341
     - 1,054
   * - release 2.0 (*measure-grade*)
     - 6
     - 38.21
     - 9
     - 1,348
     - 509
   * - B (*attempt-b*)
     - 1
     - 37.65
     - 33
     - 1,301
     - 830
   * - B (*attempt-b*)
     - 2
     - 38.16
     - 11
     - 1,274
     - 649
   * - B (*attempt-b*)
     - 3
     - 38.16
     - 11
     - 1,295
     - 624
   * - B (*attempt-b*)
     - 4
     - 37.72
     - 30
     - 1,294
     - 471
   * - B (*attempt-b*)
     - 5
     - 38.14
     - 12
     - 1,286
     - 578
   * - B (*attempt-b*)
     - 6
     - 38.14
     - 12
     - 1,284
     - 590
   * - A (*attempt-a*)
     - 1
     - 38.14
     - 12
     - 1,280
     - 770
   * - A (*attempt-a*)
     - 2
     - 38.30
     - 5
     - 1,270
     - 354
   * - A (*attempt-a*)
     - 3
     - 38.14
     - 12
     - 1,278
     - 754
   * - A (*attempt-a*)
     - 4
     - 37.93
     - 21
     - 1,308
     - 421
   * - A (*attempt-a*)
     - 5
     - 38.14
     - 12
     - 1,294
     - 1,151
   * - A (*attempt-a*)
     - 6
     - 38.18
     - 10
     - 1,256
     - 717
   * - C (*attempt-c*)
     - 1
     - 38.14
     - 12
     - 1,280
     - 770
   * - C (*attempt-c*)
     - 2
     - 38.30
     - 5
     - 1,270
     - 354
   * - C (*attempt-c*)
     - 3
     - 38.14
     - 12
     - 1,278
     - 754
   * - C (*attempt-c*)
     - 4
     - 37.93
     - 21
     - 1,308
     - 421
   * - C (*attempt-c*)
     - 5
     - 38.14
     - 12
     - 1,294
     - 1,151
   * - C (*attempt-c*)
     - 6
     - 38.18
     - 10
     - 1,256
     - 717

Every attempt raised seed 1 above the goal (37.65, 38.14 and 38.14) and seeds 2 to 5, but seed 6 fell from 38.21 to 38.14 (B) and 38.18 (A and C), three and one transfers of 1,650. No attempt is kept, so release 2.0 stays the 1.2 GHz grade with its goal pending, and no release 2.1 was made. A and C give the same figures in every seed and every loop part but the one they shorten: the figure follows the loop's length, not where the cycle is saved.

All three keep the bench passing with the mutants caught and coverage above 90%. B: runs *pools-function-1* and *-2* (*Verification of the host-link terminator*). A and C: ``signoff run`` with ``--only lock,design,bench,coverage,mutants`` on copies of the design description with the attempt's patch (runs *attempt-a-function*, *attempt-c-function*), each 12 of 12 runs, 100% of the 30 drawn and of the 20 control mutants, 99.56% of lines and 98.40% of branches, ``bench_dram_gbps`` 38.14.

Spread of the figures
~~~~~~~~~~~~~~~~~~~~~

The figure of one seed moves far more with the traffic's phase than with these changes. With ``grade/diag/attempts/round_trip_option.patch`` the bench takes the round trip as a run option (``+round_trip_ns``), and the six seeds were run at 98 to 102 ns (runs *spread-20*, *spread-b*, *spread-a*, 30 runs each; the locked bench keeps 100 ns). Seed 6 of release 2.0 reads 38.14, 38.21, 38.21, 37.48 and 38.00 GB/s at 98 to 102 ns, and seed 5 of release 2.0 36.81 and 38.28 at 98 and 99 ns.

.. list-table:: Six seeds at round trips of 98 to 102 ns, 30 runs each
   :header-rows: 1

   * - Design
     - Mean ``dram_gbps``
     - Lowest
     - Runs below 37.64
     - Mean empty slots
   * - release 2.0
     - 37.81
     - 36.81
     - 9
     - 25.9
   * - B
     - 38.04
     - 37.44
     - 2
     - 16.2
   * - A
     - 38.10
     - 37.81
     - 0
     - 13.7

By these figures B and A remove most of the credit loop's loss, and A leaves no run below the goal. The rule of this job judges seeds 1 to 6 at 100 ns alone, and by it no attempt passes. The spread runs were made after the three attempts had been judged, and took no part in it.

Change B as an ECO
~~~~~~~~~~~~~~~~~~

B changes only the reset value of bit 0 of each credit counter, so it was also made as an ECO on release 2.0's routed layout (``make pools-eco``, ``grade/hlt_1200_pools/eco.tcl``), to show the cost of a release. The estimate, 6 added cells (an OR gate a counter on the flip-flop's D input with the two reset conditions, and at most one hold cell on each of the four new paths from the reset registers), was worked out before the first ECO run but written here only after it. The goal in ``signoff/hlt_1200_pools.toml`` is twice that, 12.

.. code-block:: text

   eco cells: 2
   eco nets: 2 new, 4 touched
   router violations: 0
   antenna violations: 0
   extracted: setup wns 15.6 tns 0.0, hold wns 6.9 tns 0.0 ps
   extracted: changed registers setup 239.7, hold 34.8 ps
   eco cells added: 2
     OR3x1_ASAP7_75t_R            2

Release 2.0's routed stage read the same worst setup and hold (+15.6 and +6.9 ps). The reference synthesis of B's RTL was proved equal to it (``make pools-equiv``). Sign-off with ``--only equiv,frozen,rtl`` (run *pools-eq-1*) passed all three: 2 cells added, 0 moved, removed or resized, 6 nets rerouted, with ports, placement, clock tree, pins, pin order and outline kept.

The whole sign-off of the ECO (run *pools-signoff-1*, configuration and layout of commit ccc2c8e, without ``--record`` or ``--release``) passed 29 checks and gave SIGNOFF FAIL on the record alone, since ``runs/signoff.csv`` has no row for a configuration that was never recorded; ``rebuilt`` had nothing to judge, since no views of B are committed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed
   ERROR record       0 of 1 items passed
   figures: bench_dram_gbps=37.65 ... power_mw=118.99 period_ns=0.833 setup_slack_ns=0.018069 hold_slack_ns=0.006373
   SIGNOFF FAIL hlt_1200_pools (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on the ECO's layout (``make pools-own-checks``, run *pools-own-1*): scan shift through all 17 chains, the four-state reset check, 5.5% SLVT, the floorplan targets, RC correlation and the views built from it against the layout.

Each ring's assertion was seen to fail on a copy of B's RTL whose staging reads are held off (``make pools-assertion-bad``, ``tests/cases/staging_read_held.patch``)::

   [1115000] %Error: hlt_stage_ring.sv:122: Assertion failed in hlt_tb.dut.u_rx_stage.u_cmd_ring: 'assert' failed.

Not run
~~~~~~~

No change with new storage was tried, such as a second output register per ring that reads ahead, which would need a new layout of the grade. The spread runs cover round trips of 98 to 102 ns only, and C was not run in them. The data side of B's rule for flits beyond a pool was not exercised by the pools bench when B was judged and signed off here; a data phase added after the reading of the patch now covers it (runs *pools-function-11* to *-16*, *Verification of the host-link terminator*, "Credit pools as run options").
