Releases 1.4, 2.1 and 3.1: the register crossing kept out of the core reset
===========================================================================

Releases 1.4, 2.1 and 3.1 are the levels ``hlt_ring_hold``, ``hlt_1200_ring_hold`` and ``hlt_r128_ring_hold``:
the final routed layouts of releases 1.3, 2.0 and 3.0 with one change made in metal on the cells of the register
crossing. Release 1.3 had left the levels that the chip takes with a fault in that crossing, and releases 2.0 and
3.0 have the same RTL there.

Cause
-----

``hlt_regs`` cleared the request synchronizer, ``req_seen`` and ``regs_ack`` with the core reset, and reloaded
its read data at every access. ``hlt_ring_node`` takes the read data two ``ring_clk`` cycles after it samples the
acknowledge, and lowers ``ring_req`` only then. A core reset that began just after an access therefore shortened
the acknowledge to a pulse. When the reset ended while ``ring_req`` was still high, the registers saw a new rising
request, accessed it a second time and reloaded the read data in the cycle in which the ring node could capture
it. A read then returned a value that the register may never have held, and a write was applied twice, once
before the reset and once after it.

The RTL patch ``eco/ring_hold/rtl.patch`` applies to the sources of all three released levels. The synchronizer
and ``regs_ack`` have no core reset and return to idle while ``ring_req`` is low. The access is ``req_sync`` and
not ``regs_ack`` and not in reset, so it waits while the registers are in reset, and ``req_seen`` is gone. Each
request is then accessed once, and its read data holds from that access until the ring node has taken it, as the
crossing's declaration in the sign-off configurations states. The ring side needs no change: a ring reset drops
``ring_req``, and the registers follow it to idle within three core cycles, long before the ring node can parse a
new request.

Bench
-----

The phase that the bench patches add to the ``core_reset`` run is described in *Verification*, "Releases 1.4, 2.1
and 3.1". On the released RTL with only the bench patch applied it failed at every level (runs *ring-hold-tb-base*,
in the bench's own copies):

.. list-table::
   :header-rows: 1

   * - Sources
     - Cases
     - Failed before the mend
     - Failed after it
   * - Release 1.3
     - 124
     - 67
     - 0
   * - Release 2.0
     - 124
     - 72
     - 0
   * - Release 3.0
     - 124
     - 67
     - 0

::

  ERROR 7004754 ns cycle 7706: read of REPLAY_WINDOW accessed in cycle 7592 or 7593, rst_n sampled low from cycle 7592 for 4 cycles: returned 00000100, expected 00000035, the value before the reset
  ERROR 7684686 ns cycle 8454: write of REPLAY_WINDOW accessed in cycle 7966 or 7967, rst_n sampled low from cycle 7966 for 4 cycles: REPLAY_WINDOW read 0000005a after the reset, expected 00000100
  ring requests across a core reset: 91 accessed before it, 27 after it, 6 in the open cycle (0 before, 6 after), 67 failed
  BENCH FAIL core_reset: 67 errors

Mapping
-------

``eco/ring_hold/eco.tcl`` finds the handshake's registers by name in the released database, traces each gate
that drives or reads them, and checks what it computes (an AND2 of ``ring_req`` and the reset ahead of the first
stage, a NOR2 ahead of the second, an OA21 or OA211 ahead of ``regs_ack``, the AND2 of ``req_seen``, and the
access gate) before it moves a pin. The three released netlists come from three syntheses, so the cells have
other names at each level, and release 3.0's acknowledge is one OA211 where the others have an OA21 behind an
AND2. The moves, in release 1.4's names:

.. list-table::
   :header-rows: 1

   * - Cell, pin
     - Net before
     - Net after
     - What it makes
   * - ``_61402_`` (AND2) B
     - ``_15259_``, running
     - ``_14761_``, ``ring_req``
     - First stage: ``ring_req`` on both inputs, no reset
   * - ``_60295_`` (NOR2) B
     - ``net743``, not running
     - ``_10563_``, first stage inverted
     - Second stage: the first stage on both inputs, no reset
   * - ``_61562_`` (OA21) A2
     - ``_10228_``, ``req_seen`` inverted
     - ``_15259_``, running
     - Acknowledge: ``regs_ack`` or running
   * - ``_61562_`` B
     - ``_15825_``, ``req_sync`` and running
     - ``_14914_``, ``req_sync``
     - Acknowledge: and ``req_sync``
   * - ``_42304_`` (AND2) A
     - ``_14914_``, ``req_sync``
     - ``_10575_``, ``regs_ack`` inverted
     - The freed gate: not ``regs_ack`` and running
   * - ``_41394_`` (AND2) A
     - ``_10228_``, ``req_seen`` inverted
     - ``_15825_``
     - Access: ``req_sync`` and not ``regs_ack`` and running

``req_seen`` keeps its flop, its gate as input and its place in its scan chain, with no functional load. No cell
is added, removed, moved or resized at any level, and no spare cell is used.

Trials
------

.. list-table::
   :header-rows: 1

   * - Try
     - Level
     - What failed
     - Change that followed
   * - 1
     - 1.4
     - The whole-layout check found one corner-spacing violation on M3 between the new branch of ``ring_req``
       (``_14761_``) to the first stage's data pin and ``_14738_``
     - The first stage keeps its data pin, and its own gate takes ``ring_req`` on both inputs; ``req_seen``'s
       gate, freed once the acknowledge takes ``req_sync`` directly, gives the access its new term
   * - 2
     - 2.1
     - Setup at the slow corner in the stage's own timing: -8.3 ps from ``rst_regs_q`` through the reset tree's
       two buffers, the freed gate and the access gate to ``u_regs.counter[0][1]``
     - The acknowledge and the freed gate take running from the inverter on the reset register's output, ahead
       of the buffers (7 moves in the grade): +12.0 ps
   * - 3
     - 3.1
     - One minimum-area violation on M4: the cut of ``net4293``'s branch to the second stage's gate left two via
       pads and a 3 nm jog, 1,104 of the 2,000 square units that M4 needs
     - The cut step reroutes such a net whole (``metal small`` in the step's log). Release 1.3's plan and
       scratch design came out byte-equal with the rule, and its rebuilt DEF kept its digest ``50bdf5ff...``

Routing
-------

The routing step's reports on the final layouts (``build/LEVEL/eco/hlt.report``), all with the self-check
passing and 0 violations in the router's check of the whole layout:

.. list-table::
   :header-rows: 1

   * - Release
     - Nets rerouted
     - Wire added / removed, M2 to M5 (um)
     - Vias added / removed, V1 to V4
   * - 1.4
     - 8 (6 gained pins, 5 cut)
     - 10.32 / 8.66
     - 30 / 18
   * - 2.1
     - 9 (6 gained pins, 5 cut)
     - 13.26 / 14.14
     - 41 / 23
   * - 3.1
     - 8 (6 gained pins, 4 cut, ``net4293`` routed whole)
     - 32.34 / 41.13
     - 58 / 35

Timing in the stage's own extracted session (``flow/eco_finish.tcl``), and the worst slack through the nets that
the change touched:

.. list-table::
   :header-rows: 1

   * - Release
     - Setup, hold after the change (ps)
     - Released level in the same kind of session (ps)
     - Worst setup, hold through touched nets (ps)
   * - 1.4
     - +14.2, +3.4
     - +14.2, +3.4 (release 1.3)
     - +192.2 (slow), +20.1 (fast)
   * - 2.1
     - +12.0, +7.4
     - +15.6, +6.9 (release 2.0's final stage)
     - +141.0, +21.0
   * - 3.1
     - +8.6, +2.6
     - +15.1, +2.4 (release 3.0's final stage)
     - +164.4, +21.2

Release 3.1's worst endpoint in that session is the receive port register of ``phy_rx_flit[213]``, which the change
does not touch; release 3.0's final stage read it at +15.1 ps in its own session, and sign-off reads release 3.1
as it read release 3.0 (below).

Sign-off
--------

Whole sign-offs of the three levels in this checkout (runs *ring-hold-signoff-1*, *r128-ring-hold-signoff-1* and
*grade-ring-hold-signoff-1*) passed every check but the views, which were not yet committed (release 1.4 only),
and the record, which had no rows yet. The grade, as release 2.0, misses its throughput goal, which stands in
``signoff/pending``. Their benches were the bench patches before their last edit, which changed two comments and a
message and dropped two checks of the phase: the response to the write that sets REPLAY_WINDOW up before a read
case, and the bench's check that its reset was placed in time, which the check of the sampled reset edges repeats.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.1
     - Release 3.1
   * - Setup, func SS (ps), with the released level's
     - +17.3 (1.3: +17.3)
     - +17.6 (2.0: +18.1)
     - +22.3 (3.0: +22.3)
   * - Hold, FF and SS (ps)
     - +3.1, +18.5 (+3.1, +18.5)
     - +6.4, +24.9 (+6.4, +24.9)
     - +2.5, +19.8 (+2.5, +19.8)
   * - Frozen items; cells added, removed, moved, resized; nets rerouted
     - 14 of 14; 0, 0, 0, 0; 8
     - 14 of 14; 0, 0, 0, 0; 9
     - 14 of 14; 0, 0, 0, 0; 8
   * - Power (mW); static drop on VDD, VSS
     - 110.36; 1.73%, 1.67%
     - 118.93; 1.69%, 1.72%
     - 118.30; 2.70%, 2.52%
   * - Clock skew, port skew (ps)
     - 28.2, 17.1
     - 29.7, 17.0
     - 40.4, 22.0
   * - Time of the run
     - 2,006 s
     - 2,304 s
     - 1,999 s

The whole sign-offs ran beside the bench's own runs, so their times are longer than release 3.0's 836 s in its
release run.

Run from a clean checkout
-------------------------

Run *ring-hold-record*: ``make signoff RING_HOLD_SIGNOFF_FLAGS=--record GRADE_RING_HOLD_SIGNOFF_FLAGS=--record
R128_RING_HOLD_SIGNOFF_FLAGS=--record`` in a fresh clone of commit cae5972 with an empty build folder, 09:12 to
11:21 (129 minutes, exit 0), beside CI (*ci-13*) during the base levels' build. It built every level from the
checkout, judged the three new ones one after the other and ran each one's own checks beside the next sign-off.

::

  SIGNOFF PASS hlt_ring_hold: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF OPEN hlt_1200_ring_hold (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
  SIGNOFF PASS hlt_r128_ring_hold: 30 passed; not applicable: antenna, levels, faults, record
  OPEN  goals        7 of 8 items passed, 0 s
          fail bench_dram_gbps: 37.6 (at least 37.64) [open: 37.60 GB/s against 37.64 in the workload run ...
  own checks passed      (51, 36 and 49 checks for 1.4, 2.1 and 3.1, none failing)
  PASS mask_allowed: every layer that differs is among M1 M2 M3 M4 M5 V1 V2 V3 V4      (each level)

Each figure of the table above but the time of the run came out the same in this run: setup, hold, frozen items,
cells and nets, power, drop on both rails and the two skews. Its
``rebuilt`` check passed 6 of 6 at each level, release 1.4's views included. The rows it wrote (15, 15 and 17
figures) are committed in ``runs/signoff.csv``.

Digests of the layouts that the run built (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
     - GDS
     - Against
   * - 1.0, 1.1, 2.0, 1.2, 1.3, 3.0
     - as released
     - ``e88f54eaba4b8166``, ``c435a91818775647``, ``b88e72216178bebf``, ``c5f1aa408ff1fca3``, ``6d73f28d4e15ca00``, ``582aab3c8045cfb0``
     - equal to the release run *release-3.0*
   * - 1.4
     - ``44b6c0d1770b686a``
     - ``2476028642c9b4d1``
     - equal to the first sign-off's layout
   * - 2.1
     - ``d0bfe8915748e27c``
     - ``b1d23202248780df``
     - equal
   * - 3.1
     - ``6dd71287db619fa7``
     - ``94135d1b7bbf448a``
     - equal

An earlier run of the same command on commit 9a2006e, in another clean clone, was cut off by the machine's stop
during release 3.1's sign-off, and its log and build folder were lost. The rows that it had written for releases
1.4 and 2.1 equal those of *ring-hold-record* line for line; its own verdicts are not known and stand for nothing.

Release run
-----------

Run *ring-hold-release-1*: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 08d0aa4, which holds
the rows of *ring-hold-record*, with an empty build folder, 11:23 to 13:23 (120 minutes, exit 2 from the grade's
verdict). Every level's DEF and GDS came out with the digests above.

::

  SIGNOFF PASS hlt_ring_hold: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF FAIL hlt_1200_ring_hold (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
  SIGNOFF PASS hlt_r128_ring_hold: 31 passed; not applicable: antenna, levels, faults
  PASS  record       17 of 17 items passed / 17 of 17 / 19 of 19
  own checks passed      (each level)
