Release 3.0: the derivative with a 128-flit replay buffer
=========================================================

Release 3.0 is the level ``hlt_r128``: release 1.3's function with a replay depth of 128, the replay buffer in
eight 128x64 macros, synthesized whole and laid out anew in an outline of its own at 909 ps, with the port
registers at their lanes and spare cells as in release 1.2 (*Specification of the host-link terminator*,
"Derivative with a 128-flit replay buffer (release 3.0)"). This record gives the set-up check made before the
first layout, the trial layouts and what each changed, the comparison of the replay stacks, the wire fit and its
test, placement's bias, the port registers, the spare and hold census, the sign-off and the release run. Stage
runs used 8 threads (4 for floorplan and grid), as the flow pins them; the one exception is named below.

Technology set-up before the first layout
-----------------------------------------

The technology set-up lists the kit's macros by name. Commit ed3af70 added the 128x64 macro to its list, which
changes the Liberty lists and macro LEFs of every level, and with them the content hash of every stage. Run
*r128-setup-proof*: a fresh clone of ed3af70 with an empty build folder, ``make gds eco-gds grade-gds spares-gds
timer-off-gds`` (7 minutes 36 seconds). Every stage of releases 1.0, 1.1, 2.0, 1.2 and 1.3 ran again with the new
set-up, and every DEF and GDS equals its release's digest:

.. code-block:: text

   f86cf60651e70e496b639d853459789339d110c89b66b096cdd428628fab55e9  hlt/droute/hlt.def
   e88f54eaba4b81662b38d2e5c197e86f5b9174373fc3af7a8a2ffdd421568f9b  hlt/gds/hlt.gds
   6a1d0b41ede45ce329b32cb5df36e11891a1e8498cf345af10200ec994835f37  eco/droute/hlt.def
   c435a91818775647ee8b9dba020cbc5db6f82d553fa18b5fa19f3cf4b37918a2  eco/gds/hlt.gds
   5e49d70c683c1c9edccfeb5c99a678f9ba1a876eb56e486dc05a6fb7f078f48a  hlt_1200/routed_eco/hlt.def
   b88e72216178bebf6c7529a35ef5f5d50db316ab1e844d869f11edcca2df2c2d  hlt_1200/gds/hlt.gds
   20c884e2d3226f55f3cf35ac6d36fe8d5e0e50b748b8bd3198887fa119d8a97b  hlt_spares/routed_eco/hlt.def
   c5f1aa408ff1fca382c25091fac7e49701a6edf99154e391e2560124d12cc50a  hlt_spares/gds/hlt.gds
   50bdf5ff8250d213d5013b1be2fb195a5aa3c1a261eb2221067a6dc4703ffb09  hlt_timer_off/droute/hlt.def
   6d73f28d4e15ca00e86dfbc0b9f311c5eb5bf3e207dc4d373bb2a2d6728a8ee3  hlt_timer_off/gds/hlt.gds

The clock-tree stage later gained a setting for the derivative (see "Trial layouts"). Run *r128-cts-proof*: the
same clone at commit 72d0c91 with the build of *r128-setup-proof*, the same command. The clock-tree stage of
releases 1.0, 2.0 and 1.2 ran again, its databases came out equal, so no later stage ran, and the ten digests
above held.

Neither run built the views. The first release run, *release-3.0-try-1* on commit 154af33, stopped at release
1.0's sign-off: its ``rebuilt`` check found the constraint views ``hlt_func.sdc`` and ``hlt_shift.sdc`` differing
in their second line, the list of libraries that the writer read, which now named ``fakeram7_128x64.lib``. Every
released level's constraint views would differ the same way. Commit 8ed3c34 therefore keeps release 1.0's three
macros in the shared set-up, and the derivative builds a set-up of its own in ``build/hlt_r128/tech`` with the
128x64 macro (``TECH_MACROS``), as the grade builds its own with SLVT. The shared set-up is then the one before
ed3af70. Run *r128-setup-proof-2*: the clone of *r128-setup-proof* at 8ed3c34, ``make gds eco-gds grade-gds
spares-gds timer-off-gds views eco-views grade-views spares-views timer-off-views``, gave the ten digests above and
views equal to ``views/``, ``views/1.1/``, ``views/2.0/``, ``views/1.2/`` and ``views/1.3/``. The derivative's
layout, built again with its own set-up, equals the one judged below (run *r128-own-tech*). The release run proves
both again from an empty build folder.

Trial layouts
-------------

The netlist is the derivative's synthesis: 35,423 cells, 10,836 registers, 15 macros, 5,833.1 um2 of standard
cells. Its outline was sized on the first netlist (*Specification*, "Floorplan") and never changed; the floorplan
stage read 52.00% in every trial. Trials 1 and 2 were laid out in the level's folder, and trials 3 to 5 in
folders of their own, so that trial 2's sign-off could run while they were built. The final layout, built by ``make r128-routed-eco`` from the
committed settings, equals trial 5 byte for byte (placed DEF ``c40cb0ac...``, routed DEF ``43d73445...``).

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Routed, the flow's timing
     - Router violations
     - Stage margins (own timing run)
   * - *r128-trial-1*
     - First layout: stacks abutted and facing one channel, release 1.2's wire values and settings
     - setup +15.3 ps, hold +6.8 ps
     - 6
     - place 95 and global route 249 endpoints optimistic beyond 15 ps (limit 50)
   * - *r128-trial-2*
     - One row between stacked macros; wire values fitted on trial 1; constraints with the 128x64 macro's
       derate (synthesis again, same 35,423 cells); detailed-route hold margin -0.1 ps
     - setup +16.5 ps, hold +1.9 ps
     - 0
     - place 82 optimistic; input paths 16.6 ps pessimistic at the median, 73.2 ps written (limit 72.7)
   * - *r128-trial-3*
     - Placement's uncertainty 49 ps, input advance 30 ps, from trial 2's bias
     - setup +15.4 ps, hold +1.3 ps
     - 0
     - place 62 optimistic; global route 0
   * - *r128-trial-4*
     - Setup repair after the tree kept to failing paths
     - setup +21.8 ps, hold +1.6 ps
     - 0
     - place 1 optimistic; 73.5 ps written (gate advance 95 ps against the tree's 87.7 ps)
   * - *r128-trial-5*
     - Placement's uncertainty 39 ps, clock-gate advance 87 ps
     - setup +15.1 ps, hold +2.4 ps
     - 0
     - pass: place 5 optimistic, 53.6 ps written

The six violations of trial 1 were M4 spacing at the foot of the upper macro of each abutted pair in the stacks:
``rd_out[0]`` lies 48 nm above a macro's lower edge, too close to the obstruction of the macro below. A row
between stacked macros removed them. Trial 1 also showed the routed repair padding 983 hold buffers on ends that
met hold by less than 1 ps; they cost the controller's input paths up to 50 ps of setup after global route had
timed them (``queue_host_tag`` from ``mc_cmd_ready``: +128.9 ps at global route, +79.6 ps routed), which made
global route read optimistic at 249 endpoints. With the hold margin just under 0 nothing is padded, and global
route read no endpoint optimistic in trials 2 to 5.

Trials 2 and 3 left placement optimistic at 82 and 62 endpoints. In trial 3 the cause was the clock-tree stage:
its setup repair for 15 failing endpoints resized 5,532 cells together for slack and area, 4,747 of them to
another threshold, and slowed paths that met, such as the packer's line select into ``line_a`` (placement
+212.6 ps, after the tree +109.9 ps, routed +126.8 ps). The derivative keeps that repair to failing paths
(``-skip_size_down -skip_buffer_removal -skip_vt_swap``), and placement's optimism fell to 1 endpoint. Its bias
then read 23.0 ps pessimistic on register paths, and its written pessimism 73.5 ps, of which 7.3 ps came from the
clock-gate advance of 95 ps against the routed tree's 87.7 ps. Trial 5 was built twice side by side, with
placement's uncertainty at 39 and at 44 ps, both with the gate advance at 87 ps. Both passed. At 44 ps
register paths read 2.7 ps pessimistic at the median, nearer 0, but 36 endpoints were optimistic; at 39 ps they
read 9.9 ps pessimistic with 5 optimistic, and 39 ps became the setting for its margin to the limit of 50.

The replay stacks
-----------------

Both arrangements were placed from trial 1's settings, with abutted stacks: *r128-stacks-shared* (the west stack
mirrored, both facing one channel of 10.8 um; placement on 8 threads) and *r128-stacks-own* (both stacks with
their pins west, each with a channel of 10.8 um; placement on 4 threads, so the two placements also differ by
their thread count). Each was routed globally in OpenROAD and its routing heat map read on M2 to M5 in bins of
0.57 um outside the macros, over the die and in the replay area (the group and one channel around it), with the
replay read path at global-route parasitics (``scripts/replay_stacks.tcl``):

.. list-table::
   :header-rows: 1

   * - Replay area, outside the macros
     - Shared channel
     - A channel each
   * - M2: mean usage; bins above 90%
     - 38.8%; 1,212 of 13,531
     - 40.7%; 1,140 of 13,188
   * - M3
     - 33.5%; 870
     - 37.7%; 917
   * - M4
     - 19.5%; 402
     - 19.0%; 315
   * - M5
     - 19.9%; 576
     - 21.0%; 637
   * - Worst replay read path (469 paths)
     - +609.4 ps
     - +605.2 ps
   * - Placement's routability estimate
     - tightest 121% at the east stack's pins, 3% of the die over 100%, 231 tracks over 115%
     - tightest 126% in the staging channel, 4% of the die over 100%, 446 tracks over 115%, 2 gcell edges short

Over the die the two differ by less than 0.5 points on each layer. In the replay area the shared channel uses
less of M2 and M3 and has fewer bins above 90% on M3 and M5, the own channels fewer on M2 and M4; the read paths
have over 600 ps in either. Neither is clearly better by the map, and the shared channel is 10.8 um narrower and
matches the 256x128 pairs, so it was kept. Global route found no overflow in either.

Wire values
-----------

Fitted on trial 1's routed layout (``make r128-rc-calibrate``, commit 56b6dbf) and tested on the final layout by
the RC correlation check: resistance within 0.05% and capacitance within 4.0% on every layer (M6's capacitance
+4.0%, M5's +1.5%, the others under 1.5%), limit 5%. The fit moved release 1.2's values by at most 1.4%.

Placement's bias
----------------

On the final layout against the sign-off's own report (``make r128-own-checks``, stage-margin check): placement
writes 53.6 ps (margin 28, uncertainty 12 above the constraints', the tool's aim 13.6 ps), the clock tree 63.6 ps
and global route 19.1 ps, against 72.7 ps. Optimistic beyond 15 ps: 16, 1 and 5 of the 1,000 worst sign-off
endpoints (95th percentiles +8.8, -44.9 and -8.1 ps). Register paths read 9.9 ps pessimistic at placement at the
median, input paths 6.7 ps optimistic, and the routed tree advances the clock gates by 103.7 ps at the median.

Port registers
--------------

All 1,026 PHY port registers lie in the first eight rows and within 5 um along the edge of their pins, on the
placed and on the final layout: median row 2, worst row 7, median 0.01 um and worst 0.67 um from the pin
(``u_rx_link.port_flit[0]``). Their clock arrives within the 20 ps window at both corners:

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Mean arrival
     - Worst from the mean
   * - Clock tree, slow
     - 341.7 ps
     - +9.9 ps (``phy_tx_flit[255]``)
   * - Final, slow
     - 297.8 ps
     - -15.0 ps (``phy_rx_valid``)
   * - Clock tree, fast
     - 218.3 ps
     - -11.9 ps (``phy_tx_flit[381]``)
   * - Final, fast
     - 184.0 ps
     - -7.2 ps (``phy_tx_flit[78]``)

Spare cells
-----------

55 groups (42 on the grid, 13 added where a row sample lay beyond reach), 770 cells, 101.8 um2, 14 cells in each,
110 flops of which 18 on ``ring_clk`` in the groups west of 50 um. Every one of the 44,933 standard cells lies
within 25 um of a group's centre; the farthest is 24.13 um away. Every spare input is on its group's ties, and
every output is open.

Hold census
-----------

Hold buffers of the final layout by cause and by the stage that inserted them (``make hold-census``), against
release 1.2's layout as make rebuilds it:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 3.0 (placement, tree)
     - Release 1.2 (placement, tree)
   * - PHY inputs
     - 812 (467, 345)
     - 726 (512, 214)
   * - Controller inputs
     - 465 (437, 28)
     - 705 (313, 392)
   * - Reset, scan and ring ports
     - 26 (0, 26)
     - 19 (0, 19)
   * - Macro inputs
     - 1,221 (625, 596)
     - 1,842 (856, 986)
   * - Scan and synchronizer paths
     - 611 (0, 611)
     - 1,375 (0, 1,375)
   * - Register to register
     - 326 (50, 276)
     - 339 (2, 337)
   * - Total
     - 3,461 in 3,062 chains, 256.1 um2
     - 5,006 in 3,836 chains, 359.3 um2

No stage after the tree inserted a hold buffer in either layout. The derivative has 1,545 fewer, most of them on
scan paths and macro inputs, although it has 32 more replay macro input pins; the cause was not traced further,
and no target rests on the census.

Sign-off
--------

Run *r128-signoff-record*: ``signoff run signoff/hlt_r128.toml --record`` on the final layout (DEF
``43d73445...``, GDS ``582aab3c...``), in two parts, the layout checks (commit cabe5e6, 1,231 s) and the function
checks (commit 059a271). Together they passed every check:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  crossings    5 of 5 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  macros       19 of 19 items passed, 201 s
   PASS  frozen       2 of 2 items passed, 227 s
   PASS  electrical   13 of 13 items passed, 231 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 341 s
   PASS  rtl          7 of 7 items passed, 469 s
   PASS  routing      6 of 6 items passed, 492 s
   PASS  drc          3 of 3 items passed, 628 s
   PASS  clocks       16 of 16 items passed, 1230 s
   PASS  sdc          21 of 21 items passed, 1231 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 171 s
   PASS  gatesim      24 of 24 items passed, 216 s
   PASS  power        4 of 4 items passed, 357 s
   PASS  ir           2 of 2 items passed, 631 s
   ERROR goals        1 of 2 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...

Setup +22.3 ps and hold +2.5 ps over both modes and corners; 35,408 synthesized cells; die 37,877 um2; the
workload 34.88 GB/s; 118.3 mW at TT, of which 102.7 mW in the macros; static drop 2.70% on VDD, at replay macro 5,
and 2.52% on VSS. The run in two parts judged the goals only in the function part, which measures no die area:
its throughput goal passed, and the die-area goal was left to the release run, which judges every check at once
(the layout part measured 37,877 um2 against 36,500 to 39,000). The two parts wrote 17 rows to
``runs/signoff.csv``. The frozen items are release 1.3's ports and their order on each edge. The own checks
(``make r128-own-checks``) all passed on this layout, and every planted fault of ``make r128-own-checks-bad``
failed as it must (run *r128-own-checks*).

Release run
-----------

Run *release-3.0*: ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release
SPARES_SIGNOFF_FLAGS=--release TIMER_OFF_SIGNOFF_FLAGS=--release R128_SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 8347207 with an empty build folder. The grade is judged without the release bars, as ``make signoff``
does by default. It built every level in about 12 minutes and then judged the six levels one after the other,
release 3.0's sign-off taking 836 s. Every layout was rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - Release (level)
     - DEF sha256
     - GDS sha256
     - Verdict
   * - 1.0 (``hlt``)
     - ``f86cf60651e70e49...``
     - ``e88f54eaba4b8166...``
     - SIGNOFF PASS under ``--release``, 30 passed
   * - 1.1 (``hlt_link_restarts``)
     - ``6a1d0b41ede45ce3...``
     - ``c435a91818775647...``
     - SIGNOFF PASS under ``--release``, 31 passed
   * - 2.0 (``hlt_1200``)
     - ``5e49d70c683c1c9e...``
     - ``b88e72216178bebf...``
     - SIGNOFF OPEN, 30 passed, open: goals (the throughput goal alone)
   * - 1.2 (``hlt_spares``)
     - ``20c884e2d3226f55...``
     - ``c5f1aa408ff1fca3...``
     - SIGNOFF PASS under ``--release``, 31 passed
   * - 1.3 (``hlt_timer_off``)
     - ``50bdf5ff8250d213...``
     - ``6d73f28d4e15ca00...``
     - SIGNOFF PASS under ``--release``, 31 passed
   * - 3.0 (``hlt_r128``)
     - ``43d7344570f5d8a0...``
     - ``582aab3c8045cfb0...``
     - SIGNOFF PASS under ``--release``, 31 passed

The digests in full are those of "Technology set-up before the first layout" for the released levels, and
``43d7344570f5d8a0a9b01bb1ba7439005fb78ec02b3228ea7b62f11efd92b733`` (DEF) and
``582aab3c8045cfb0d1e3b5e3bb19a01cba6bda7beed14f62b61bf403efe09917`` (GDS) for release 3.0, equal to the layout of
*r128-signoff-record*. Release 3.0's sign-off in the release run:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 7 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  mutants      2 of 2 items passed, 189 s
   PASS  frozen       2 of 2 items passed, 198 s
   PASS  gatesim      24 of 24 items passed, 270 s
   PASS  lvs          7 of 7 items passed, 300 s
   PASS  routing      6 of 6 items passed, 345 s
   PASS  power        4 of 4 items passed, 372 s
   PASS  rtl          7 of 7 items passed, 406 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  ir           2 of 2 items passed, 484 s
   PASS  clocks       16 of 16 items passed, 834 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hlt_r128: 31 passed; not applicable: antenna, levels, faults

The goals are the throughput (34.88 GB/s against at least 34.5) and the die area (37,877 um2, at least 36,500
and at most 39,000, two items). Every other check of the level passed as well (lock, size, structure, placement, grid, equiv,
parasitics, electrical, crossings, design, corners, macros, exceptions, constrained, sdc).

The project's own checks passed on every level (``own checks passed`` with exit 0 for all six), release 3.0's with
the same readings as run *r128-own-checks*: stage margins 53.6, 63.6 and 19.1 ps written, placement optimistic
at 16 of 1,000 endpoints against the release run's sign-off; port registers within 0.67 um and 15.0 ps; spare
coverage 24.13 um; RC within 4.0%. The whole run took 8,159 s (136 minutes), exit 0, as long as release 1.3's
with one level fewer, so the release run still ends well within a session.

CI
--

Run *ci-12*: ``.ci/run`` in a fresh clone of the release commit 8347207 with an empty build folder and HOME,
started as the release run began release 1.0's sign-off, passed in 892 s (14.9 minutes). It ran release 3.0's
bench, coverage, mutants and early sign-off on its synthesized netlist, release 1.1's function checks, release
3.0's flow through placement with the equivalence and early sign-off of its placed layout, the floorplan check and
its planted faults and the stack faults, and the grade's as before. Its placed DEF of release 3.0 equals the
release run's (``c40cb0ac...``). The trial run *r128-ci-trial* on commit 1794a03 passed in 719 s beside a
sign-off of the function checks. Run *ci-11*, on the first release commit 154af33, was stopped with the release
run that it ran beside.

Rows of the table of figures
----------------------------

Run *release-3.0-record*: ``signoff run signoff/hlt_r128.toml --record`` in the clone of *release-3.0* after it,
on commit 8347207 and its layout, 834 s: SIGNOFF PASS, 30 passed (``record`` not applicable, as the run writes
it). It wrote the level's 17 rows of ``runs/signoff.csv``, and the file stayed equal to the committed one, so the
rows that the release commit carries, first written by *r128-signoff-record*, are those of a run with
``--record`` on the release commit.
