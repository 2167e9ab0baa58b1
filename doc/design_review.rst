Design review
=============

The plan of the host-link terminator was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults below, each with its failing case. Every finding was accepted and the plan was corrected before the specification was written. The last column names the bench run (``+test=NAME``, see *Verification of the host-link terminator*) or the layout run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The host sends a command flit with writes W1 and W2, data for W1 and part of W2, then a second command flit, then the rest of W2's line. W2 waits at the head for data that sits in staging behind the second command flit, which cannot enter, so staging never drains and no credit returns.
     - Serious
     - Staging is two rings, one for command flits and one for data flits, each sized by its own credit pool and read by its own pointer. A flit bypasses only when its own ring is empty.
     - ``write_ahead``, ``staging``; protocol model ``rx_pipeline`` (deadlock check)
   * - R2
     - A flit with three reads reaches an idle command layer. With tag allocation tied to the tag map's write slot, the third read reaches the controller at cycle 10 or 11, beyond the limit of 8.
     - Serious
     - The tag comes from the allocation pointer and the tag-map write is posted to a four-entry queue. A command flit carries at most two commands, so both meet 8 cycles (7 and 8).
     - Latency check in every run; ``latency`` (back-to-back command flits)
   * - R3
     - The device is reset alone while it expects host sequence 412. After reset it expects 0 and the host's flits are dropped or NAKed outside the host's window; no command is accepted again.
     - Serious
     - Unsequenced init flits after a core reset, until the host answers with one; both sides restart at sequence 0 with empty replay buffers, and the device then grants its full credit pools. The header's credit fields are 3 bits, so the grant takes the first six sequenced flits, seven credits of each kind a flit, rather than one flit as the plan first stated.
     - ``core_reset``, ``reset_twice``; protocol model ``link``
   * - R4
     - Tags 0 to 39 are outstanding when ``rst_n`` falls. The controller returns old tag 7 after the reset; it lands in the cleared reorder buffer, and the eighth new read is released with the old data.
     - Serious
     - ``rst_n`` is asserted only with the controller fabric's reset (see *Integration of the host-link terminator*), and a response whose tag is not allocated is dropped and counted.
     - ``core_reset`` (stale response and STALE_RESPONSES)
   * - R5
     - The host, waiting for 256 read responses, sends only idle flits. One has a bad CRC; the device NAKs and drops every flit, ACK fields included, so the replay buffer fills and the timer replays forever.
     - Serious
     - The ACK/NAK field of every flit with a good CRC is used, whether idle, ahead or a duplicate; values outside the outstanding window are ignored.
     - ``crc`` (corrupted idle flit while responses are sent); protocol model ``link`` (deadlock check)
   * - R6
     - Ring bytes forwarded combinationally during a ring reset have -27 ps of slack, switching paths drops or repeats a byte, and an output register cleared by reset stops the ring.
     - Serious
     - Every byte passes through an output register that ``ring_rst_n`` does not clear; the reset clears only parsing and the response; parsing restarts after ``ring_in_valid`` has been low.
     - ``ring``; sign-off timing of the ring ports
   * - R7
     - Macro hold of 50 ps plus 8 ps of uncertainty against a scan flop's clock-to-output of 36 to 40 ps at FF leaves each of the 1,676 macro inputs about 20 ps short.
     - Minor
     - One or two hold buffers per macro input are budgeted in the cell estimate and the channel widths.
     - Hold at FF in the first full layout run
   * - R8
     - Sizing the core from the area after repair and checking it after global placement reads 49% against 52%.
     - Minor
     - 52% applies at the floorplan to the synthesized netlist with scan flops.
     - Floorplan check in CI
   * - R9
     - West to east, tag map, staging and two reorder pairs take 142 um before the first replay pair, which then sits east of the middle of the south edge.
     - Minor
     - Order is staging (west), replay (middle), reorder (east), with the read-response pins in the north-east and a retiming register on the replay read bus.
     - Placement runs (wire length and congestion)
   * - R10
     - 60 credits spent back to back after an idle period leave staging reads only the gap cycles, so about 21 controller slots are lost.
     - Minor
     - None is possible with single-port macros and a receive bus that cannot be stalled. The specification states the transient, and the throughput window starts after the first credit round trip.
     - ``workload``
   * - R11
     - 128 flits at 1.1 GHz is 116 ns, but transmit is paced to one flit a nanosecond and the device's own stages hold flits too.
     - Minor
     - At depth 128, a 116 ns round trip leaves 12 entries for the device's transmit and receive stages.
     - ``replay128``

Findings of the protocol models
-------------------------------

The protocol models (*Protocol models of the host-link terminator*) were run after the specification was written, and found two faults in the link rules as first specified. Both changed the specification, and the same table records them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The block is reset twice in quick succession. An init answer from the host to an init flit sent before the second reset arrives after it and brings the link up at once, before the host has seen the second reset. A write that the host sent as flit 0 after the first link-up is then accepted again, its credit is returned on top of a full new grant, and its completion is dropped by the host as a duplicate.
     - Serious
     - The block takes an init answer only from 1,024 cycles after it leaves reset, longer than any link round trip, so answers to earlier init flits have all arrived and been dropped by then.
     - Protocol model ``link``; ``reset_twice``
   * - M2
     - The host's window is full and it waits for an acknowledgement. The only flit that carries it is corrupted, the host replays, and the block drops the duplicate and sends nothing, since its own acknowledgement has not changed. Nothing moves again.
     - Serious
     - A received duplicate makes an acknowledgement due, so the block answers a replay with an idle flit when nothing else goes out.
     - Protocol model ``link``; ``link_rules``
