Release notes, hlt 1.4, 2.1 and 3.1
====================================

Releases 1.4, 2.1 and 3.1 of the host-link terminator are releases 1.3, 2.0 and 3.0 with one change made in
metal on the cells of the register crossing: the levels ``hlt_ring_hold``, ``hlt_1200_ring_hold`` and
``hlt_r128_ring_hold``. A ring request that is in flight when a core reset starts is accessed once, and its
response carries the value of that one access. No cell was added, removed, moved or resized, no spare cell was
used, and the pins, the clock tree and every wire and via from V5 up are those of the released level, so each
change costs masks from M2 to M5 and V1 to V4 alone. The released levels stay as released and keep rebuilding
byte for byte. ``make signoff`` builds the three on their released levels' rebuilt layouts and judges them with
their own sign-off configurations and the project's own checks.

The figures below are from run *ring-hold-record*, ``make signoff`` with ``--record`` for the three levels from a
clean checkout of commit cae5972, equal to those of the first sign-offs in the run record *Releases 1.4, 2.1 and
3.1: the register crossing kept out of the core reset*. The release run *ring-hold-release-1* on commit 08d0aa4
gave SIGNOFF PASS under the release bars for releases 1.4 and 3.1, and FAIL for release 2.1 on its throughput goal
alone, on the same layouts byte for byte.

For firmware
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Releases 1.3, 2.0 and 3.0
     - Releases 1.4, 2.1 and 3.1
   * - A ring request in flight when ``rst_n`` is asserted
     - The request can be accessed again after the reset while the ring node takes its read data, so a read can
       return a value that the register never held and a write is applied twice
     - Accessed once: before the reset, with that access's value in the response, or after it, with the value
       after the reset (*Interface*, "Where requests meet")
   * - A ring request with no core reset near it
     - As specified
     - The same, cycle for cycle
   * - ID (0x00)
     - 0x484C5402, 0x484C5401 in release 2.0, 0x484C5412 in release 3.0
     - The same

Firmware cannot tell the releases apart by ID, since the change adds no feature. With releases 1.3, 2.0 and 3.0,
``rst_n`` must not be asserted while a ring request is outstanding.

For the integrator
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.4, 2.1 and 3.1
   * - Outline, pins, clock ports and constraints
     - Those of releases 1.3, 2.0 and 3.0 (frozen check)
   * - Views
     - ``views/1.4/``, ``views/2.1/`` and ``views/3.1/``
   * - Resets
     - At power-up both resets must be asserted with both clocks running: the core side of the register
       crossing has no core reset and is cleared by the ring reset (*Integration*, "Reset coupling")
   * - Masks
     - M2 to M5 and V1 to V4 (the own checks' mask listing against each released GDS)
   * - GDS and final DEF, SHA-256 (run *ring-hold-record*)
     - 1.4: ``2476028642c9b4d1...``, ``44b6c0d1770b686a...``; 2.1: ``b1d23202248780df...``,
       ``d0bfe8915748e27c...``; 3.1: ``94135d1b7bbf448a...``, ``6dd71287db619fa7...``

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.1
     - Release 3.1
   * - Setup, func SS
     - +17.3 ps
     - +17.6 ps
     - +22.3 ps
   * - Hold, FF
     - +3.1 ps
     - +6.4 ps
     - +2.5 ps
   * - Nets rerouted
     - 8
     - 9
     - 8
   * - Power of the workload, TT (estimate)
     - 110.4 mW
     - 118.9 mW
     - 118.3 mW
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, on the grade's throughput goal alone (release 2.0's open item)
     - SIGNOFF PASS

Known weaknesses
----------------

* The ID does not change, so a system that mixes releases cannot read which one it holds.
* The bench predicts the access cycle exactly except in one cycle, where it accepts either value (6 of 124 cases
  at each level). It names the sampling of ``rst_n`` one cycle later than the interface, so that cycle is one
  early: it accepts either value where the interface gives the value after the reset, and demands the value
  before it where the interface leaves the outcome open (*Verification*, "Releases 1.4, 2.1 and 3.1").
* A zero-delay simulation cannot show the read data changing under the ring node's capture, so the bench checks
  that each request is accessed once and that its response and the register read back afterwards carry one value.
* ``req_seen`` keeps its flop and its place in a scan chain with no functional load.
* The weaknesses of releases 1.3, 2.0 and 3.0 in their release notes stand.
