Release notes, hlt 3.0
======================

Release 3.0 of the host-link terminator is a second part for hosts attached directly to the chip, whose link
round trip stays under 116 ns: the level ``hlt_r128``. It is release 1.3's function with a replay buffer of 128
flits in eight 128x64 macros in place of 256 flits in four 256x128 macros, synthesized whole and laid out anew in
a smaller die at the same 52% rule, with the PHY port registers at their lanes and spare cells as in release 1.2.
Its ports and their order on each edge are release 1.3's. Releases 1.0 to 1.3 and 2.0 stay as released and keep
rebuilding byte for byte. ``make signoff`` builds release 3.0 from its own settings and judges it with its own
sign-off configuration and the project's own checks.

The figures below are from the release run *release-3.0*: ``make signoff`` with ``--release`` for releases 1.0,
1.1, 1.2, 1.3 and 3.0 from a clean checkout of commit 8347207, which rebuilt every level byte for byte (release
3.0's digests are given under "Hand-off") and gave SIGNOFF PASS for release 3.0 (31 checks passed, record 19 of
19) and for releases 1.0, 1.1, 1.2 and 1.3, with every own check passing. They equal those of runs
*r128-signoff-record* and *release-3.0-record*, the latter a ``--record`` run on the release commit that wrote
the level's 17 rows of ``runs/signoff.csv`` unchanged. The run record *Release 3.0: the derivative with a 128-flit replay buffer* gives both.

For firmware
------------

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.3
     - Release 3.0
   * - ID (0x00)
     - 0x484C5402
     - 0x484C5412. Bits 7:4 give the part (0 for the 256-flit part, 1 for this one), bits 3:0 the revision (2),
       so 0x484C5401 and 0x484C5402 keep their meaning
   * - REPLAY_WINDOW (0x03)
     - resets to 256; a written 32-bit value of 0 or above 256 is stored as 256
     - resets to 128; a written 32-bit value of 0 or above 128 is stored as 128

Every other register, the timer-off setting of REPLAY_TIMEOUT, the link restart and its counter, the credit pools
and the ring map are release 1.3's. Firmware that sets REPLAY_WINDOW reads the part from ID first.

Round trip
----------

An entry of the replay buffer is held for the link round trip plus 7 core cycles: 2 from taking a flit to the
transmit pins, and 5 from its acknowledgement on the receive pins until a new flit can be taken into the entry
(*Interface of the host-link terminator*, "Replay"). At full pacing, 10 flits in 11 cycles at 909 ps, the 128
entries hold back no new flit for a round trip of up to about 122 ns (121.6 ns on average, 120.9 ns at the
pacing's worst alignment), so the link runs at full rate to 116 ns with 5 entries to spare. The bench shows both
sides of that limit with REPLAY_WINDOW at 128:

.. list-table::
   :header-rows: 1

   * - Round trip
     - Flits outstanding at the pins, at most (window less the block's 7: 121)
     - Pacing slots lost to the window
     - Sequenced flits
     - DRAM rate
   * - 116.4 ns (128 cycles)
     - 117
     - 0
     - 0.941 a ns
     - 33.35 GB/s
   * - 124.5 ns (137 cycles)
     - 125
     - 16
     - 0.891 a ns
     - 31.37 GB/s

The DRAM rate does not follow the window. The credit pools are sized for a 100 ns round trip, so between a 100
and a 116 ns round trip the credit pools, not the depth, set the DRAM rate: 34.88 GB/s at 100 ns, 33.35 GB/s at
116.4 ns, the same as release 1.3 at 116.4 ns (33.36 GB/s). "Full rate to 116 ns" holds for the link. A host
whose round trip can pass 116 ns takes the 256-flit part.

For the integrator
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0 against release 1.3
   * - Outline
     - die 273.996 by 138.240 um (37,877 um2), core 269.676 by 133.920 um, against 291.708 by 147.960 um
       (43,161 um2)
   * - Ports and pins
     - the same ports on the same edges in the same order (sign-off's ``frozen`` check of ports and pin order
       against release 1.3's layout passes); every pin stands at a new place, spread evenly along the core's span
       of its edge as before, on the same layers (M5 south and north, M4 west). PHY lanes share 269.7 um of the
       south edge in place of 287.4 um
   * - Macros
     - 15: tag map (256x34), staging pair (64x256) and reorder buffer (four 256x128) as before, and the replay
       buffer in eight 128x64 (16.72 by 21.6 um) in two stacks of four above the middle of the south edge, one row
       apart, facing one channel
   * - Macro power
     - the specification gives none for the 128x64 macro; 2.5 mW each is assumed in the derivative's limits,
       scaled from the other macros' figures and rounded up, so the replay buffer counts 20 mW against 24 mW.
       Power and drop rest on that figure until the memory has one of its own
   * - Constraints
     - release 1.3's port delays and clocks; the views' SDC also derates the 128x64 macro's single timing view
       by 10%, as the other macros'
   * - Clock
     - mean register arrival 286.4 ps at SS and 177.8 ps at FF, skew 40.4 ps, sign-off's port skew 22.0 ps at SS
       (release 1.3: 319.4 ps, 198.3 ps, 28.2 ps, 17.1 ps)
   * - PHY timing
     - worst input setup +22.3 ps, worst output setup +78.5 ps at SS (release 1.3: +17.3 and +135.0 ps)
   * - Scan
     - 16 core chains of 670 flops and one of 671 (chain 7), and the ring chain of 115; 110 unused spare flops
       outside them. Test patterns come from release 3.0's netlist
   * - Spare cells
     - 55 groups of 14 cells, 770 cells, every standard cell within 25 um of a group (farthest 24.13 um); 18
       spare flops on ``ring_clk`` in the groups west of 50 um
   * - Thresholds
     - 0% SLVT; 15.0% LVT, 85.0% RVT of 45,703 placed cells
   * - Power and drop
     - 118.3 mW at TT on the workload (macros 102.7 mW with the assumed figure); static drop 2.70% on VDD, at
       replay macro 5, and 2.52% on VSS, against 3% (release 1.3: 110.4 mW, 1.73% and 1.67%). The eight replay
       macros stand close together in their stacks, so the drop peaks there

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Identified by
   * - Abstract (LEF), Liberty at SS, TT and FF, constraints of both modes
     - ``views/3.0/``, written by ``make r128-release-views``
     - committed; the level's ``rebuilt`` check proves each equal to the one built from the layout (6 of 6)
   * - Routed layout (DEF)
     - ``build/hlt_r128/routed_eco/hlt.def``, built by ``make r128-routed-eco``
     - sha256 ``43d7344570f5d8a0a9b01bb1ba7439005fb78ec02b3228ea7b62f11efd92b733``
   * - GDS
     - ``build/hlt_r128/gds/hlt.gds``, built by ``make r128-gds``
     - sha256 ``582aab3c8045cfb0d1e3b5e3bb19a01cba6bda7beed14f62b61bf403efe09917``
   * - Parasitics (SPEF)
     - ``build/hlt_r128/views/hlt.spef``, built by ``make r128-views``
     - sha256 ``fcbb8f8c09b8f624608a5c51c04502c3c2db8cb9ed177cd96f384c3ef69dcd9d``, digest of the nets'
       capacitances ``78c900aafedcaa8942e95499ed73423ebb3a447e99a112bdd38ed43c19c2ee19``
   * - The derivative
     - ``derivative/r128``: RTL, design and testbench patches and block settings; ``signoff/hlt_r128.toml``;
       ``constraints/hlt_r128_*.sdc``
     - the release commit

Release 1.3's views stay in ``views/1.3/`` and are proved by release 1.3's configuration.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (*release-1.3*)
     - Release 3.0 (*release-3.0*)
   * - Setup slack at SS, ``func`` and ``shift``
     - +17.3 ps, +111.6 ps
     - +22.3 ps, +242.9 ps
   * - Hold slack at FF and SS
     - +3.1 ps, +18.5 ps
     - +2.5 ps, +19.8 ps
   * - Placed cells; hold buffers
     - 47,564; 5,006
     - 45,703; 3,461
   * - Standard cell area; wire length
     - 7,716 um2; 554,547 um
     - 7,539 um2; 531,305 um
   * - Throughput of the workload
     - 34.88 GB/s
     - 34.88 GB/s
   * - Coverage, mutants
     - 99.6% lines, 98.4% branches; 30 of 30, 20 of 20
     - 99.6% lines, 98.4% branches; 30 of 30, 20 of 20
   * - Die area (goal 36,500 to 39,000 um2)
     - 43,161 um2 (goal 43,100 to 43,200)
     - 37,877 um2
   * - Every other check of the configuration
     - pass
     - pass

The worst setup path is a PHY input into its port register (``phy_rx_flit[213]``), and the worst hold path at FF
the ring chain's scan input into its first flop, as in release 1.3.

Known weaknesses
----------------

The weaknesses of release 1.3 (*Release notes, hlt 1.3*, "Known weaknesses") stand for its function. Release 3.0
adds these:

* The 128x64 macro's power is assumed, and its timing view is typical only, as for the other macros.
* Above a round trip of about 122 ns new flits wait for the window, and the link rate falls with the round trip.
* The bench's binding case assumes that a waiting flit is taken exactly 5 cycles after the acknowledgement acts,
  as the specification's derivation does; round trips between 128 and 137 cycles are not simulated.
* The stage-margin check passed with placement 9.9 ps pessimistic at the median on register paths; trials of the
  same settings moved that median by up to 20 ps, so the bias is known only to that spread.
