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

Second review of the plan
-------------------------

A second reading of the plan and the requirements, after the block was signed off, raised six more cases. Each held against the plan as first written. Five were already settled by the specification, and one, the host's restart of its link alone, changed the specification and the RTL. Each case has a directed bench check, run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Ten two-read command flits meet a controller that is always ready. Reads issue one a cycle, the tag map's write queue drains one entry every other cycle, and the fifth queued entry overwrites one not yet written. A host tag is lost, and that read's data later goes out under a stale host tag.
     - Serious
     - Already in the specification: a read waits for room in the queue, so issue slows to one read every other cycle once the queue is full. The latency limit assumes an empty command layer and is not affected.
     - ``latency`` (read burst of 16 two-read flits, run length and rate printed and bounded, every host tag checked)
   * - S2
     - The NAK carries "the sequence number being acknowledged". Read as the last accepted flit, it lies outside the partner's window and is ignored, so recovery waits for the timer. Read as the first missing flit under a cumulative ACK rule, it retires that flit and the link hangs.
     - Serious
     - Already in the specification: ``ack`` is the first flit not yet accepted, a NAK asks for a replay from that number, and the window includes both ends. The wording is now explicit about a NAK at the oldest unacknowledged flit.
     - ``link_rules`` (its last phase: a NAK at the oldest flit in each direction with the timer at 65,535), ``crc``
   * - S3
     - About a hundred init answers reach the device after the first one brought the link up. If an init flit restarts the device, it reuses sequence numbers the host has already accepted. If the device ignores init flits while up, a host that restarts alone never gets the link back.
     - Serious
     - Init flits are requests (up flag 0) or answers (flag 1). The block comes up only on an answer, after its guard, and ignores answers while up. A request while up means the host restarted, so the link goes down, every command the block holds is abandoned without a response, and the link comes up again after the guard once the abandoned reads have returned.
     - ``reset_twice`` (its last phase: four restarts of the host's link in traffic), ``link_rules``; protocol model ``link``
   * - S4
     - The unit of a credit is not stated. One credit a flit at the host and one a command at the device overflows staging with two-command flits, and the opposite readings starve the host.
     - Serious
     - Already in the specification: one credit is one staged flit of its kind, whatever its slot count, returned once when the command layer takes the flit from staging or from the bypass. The pools of 36 and 28 flits cover the 100 ns round trip.
     - Credit checks in every run (host never above the pools, full pools after draining); ``staging`` (flits beyond the pool)
   * - S5
     - The last staged flit A is read from the macro and the ring looks empty, so flit B bypasses and enters the command layer before A. Two lines swap their words, or a read passes an earlier write.
     - Serious
     - Already in the specification and the RTL: a ring counts as empty only when no entry is in it and no read of it is in flight, so B is staged behind A.
     - ``staging`` (arrivals at every offset from the last staging read); protocol model ``rx_pipeline``
   * - S6
     - Six header bits are left for both credit fields, so a grant of the full pools does not fit in the first sequenced flit, and a truncated grant holds the host to about 9 GB/s.
     - Serious
     - Already in the specification: 3-bit fields, and the full pools are granted over the first six sequenced flits, seven of each kind a flit, in empty command flits when no response waits.
     - Grant check in every run (first ``k`` flits grant at least ``min(7k, pool)``); ``workload`` (34.88 GB/s)

Closure review
--------------

A reading of the signed-off block, as a chip team would read it before hand-off, raised four findings on the layout and one on the testbench. None changed the RTL. Each row names the run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The outline fixed at RTL freeze (die 291.708 by 147.960 um) is now a locked goal on die area, 43,100 to 43,200 um2.
     - Minor
     - Already held: the floorplan stage builds the frozen outline and fails when utilization leaves 52% by more than 0.25 points. The die is 43,161 um2.
     - Sign-off goal ``die_area_um2`` in runs *signoff-8* and *signoff-9*
   * - C2
     - About 13,500 hold buffers, a quarter of the placed cells, most added at placement against 29 ps of hold uncertainty and costing the PHY inputs two to three times their hold delay in setup at SS.
     - Serious
     - Hold cells in every threshold of the set, so repair uses the delay cells. Placement inserts hold cells only on inputs and macro inputs, the tree stage repairs the rest on a trial global route, hold margins just under 0 stop the repair from padding ends that meet, and hold buffers are kept from later setup repair. 4,426 hold buffers in 3,298 chains (run *signoff-9*).
     - Runs *hold-closure* (census before and after, trials A to N), *signoff-8* and *signoff-9*
   * - C3
     - The receive port registers are drawn toward the CRC trees (median 43 um, up to 174 um from their pins), and the block's worst setup path is one of them.
     - Serious
     - Each receive port register is fixed before global placement in the four rows along the south edge at the free sites nearest its pin (median 0.7 um, at most 1.0 um along the edge). The CRC trees take the distance in the next cycle.
     - Runs *hold-closure* and *signoff-9*
   * - C4
     - The placement stage writes 57 ps of setup and 21 ps of hold uncertainty beyond the constraints' and clocks the gates 110 ps early, beyond its 65 ps margin and the 8% limit.
     - Serious
     - The stage-margin check counts every pessimism that a stage writes beyond the constraints' uncertainty, the layout tool's own aim included, and judges a modelled clock-gate advance or input uncertainty against the routed layout. Placement now writes 71.6 ps in all. Its slack less sign-off's on register paths without hold buffers has a median of +2.7 ps, its input model reads +15.5 ps and its gate advance lies below the measured one, so neither model adds to the margin.
     - Stage-margin check on the layout of run *signoff-9*; its planted flow fails at 96.6 and 103.6 ps
   * - C5
     - The staging-ring mutant survives every run, although the ring order changes the cycle at which commands reach the controller.
     - Minor
     - The specification states the order of staging reads and why. The bench's reference model applies it, and a read-order phase of the staging run checks the cycle of each command against it. The mutant now fails.
     - ``staging`` (read-order phase); run *staging-read-order* (30 of 30 and 20 of 20 mutants caught)

Review of the release 1.1 change
--------------------------------

Release 1.1 adds the counter LINK_RESTARTS as a functional ECO on release 1.0's routed layout. The plan of the change was read against the requirements and the released block, with cases worked through it step by step, and five findings were folded into it before any work began. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - Saturation at 0xFFFF cannot be reached in simulation: 65,535 restarts, each followed by the 1,024-cycle guard, take about 61 ms against a bench run of about 120 us, and the bench may not preload the counter.
     - Minor
     - The counter is the ninth instance of the existing counter loop (0x10 + 8), so its saturation is the code that the other eight counters share. The bench checks counting, clearing and the same-cycle rules, and saturation is listed as not simulated, as for the other counters.
     - ``reset_twice`` (restart phase); *Verification of the host-link terminator*
   * - E2
     - Seventeen new flops on one core chain would give 686 against a shortest chain of 668, outside the floorplan check's spread of max(2, 2% of the longest).
     - Serious
     - Each new flop goes ahead of the nearest flop of a core chain that has fewer than two new ones. The core chains hold 669 to 671 flops.
     - Floorplan check (``scan_chains``) and scan shift check on the ECO layout, runs *eco-2* and *release-1.1*
   * - E3
     - A counter ORed into the read data after the held read register, or at its input without the access qualifier, changes while the acknowledge is high, and the ring node can take a torn value.
     - Serious
     - The counter enters the held read register's input, qualified by the access, its address and a read, so it is loaded on the access like every other register; a write's response carries 0. No new path reaches the ring clock.
     - Crossings check of the ECO configuration; ``reset_twice`` (a read of the counter while restarts occur)
   * - E4
     - An ECO stage that only places, reroutes and extracts leaves hold misses on the new scan paths at FF.
     - Serious
     - The ECO stage repairs setup and hold on the new and touched nets with the flow's own cells after its global route, before detailed routing. Fourteen hold cells were added, and they count in the ECO's estimate.
     - Slack check of the ECO configuration, hold at FF in both modes, runs *eco-2* and *release-1.1*
   * - E5
     - The restart pulse is registered, so the increment lands a cycle after the receive link's restart, and a clear in the restart's own cycle leaves the counter at 1.
     - Minor
     - The rule is worded as for the other counters, on the cycle of the increment, and the specification gives that cycle from the receive pins: a request on the pins in core cycle n increments in cycle n + 3.
     - ``reset_twice`` (a clear aimed at the increment's cycle)

Review of the 1.2 GHz grade
---------------------------

The plan of the 1.2 GHz grade (``hlt_1200``) was read against the requirements, the released block and the draft limits, with its budgets recomputed at 833 ps, and five findings were folded into it before any work began. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - Pacing of 10 flits in 11 cycles, kept at 1.2 GHz, sends 1.09 flits a nanosecond: a 256-flit replay leaves the block in 235 ns against the link's 256 ns, and the PHY, which has no ready, must drop about 21 flits. A bench whose host is paced in cycles cannot see it, and at depth 128 a 116 ns round trip then needs 139 entries.
     - Serious
     - The grade paces 5 flits in 6 cycles, a parameter of the transmit link in the grade's RTL patch. The grade's bench patch paces the host at one flit a nanosecond, sets the link's delays in nanoseconds and checks that the block never sends faster than one flit a nanosecond.
     - Bench of the grade, ``replay128`` at 116 ns and the link-rate check in every run; run *grade-function-2*, and runs *grade-function-4* and *-5*, in which a pacing of 11 cycles and a clock of 0.830 ns fail
   * - G2
     - 8% of 833 ps is 66.6 ps. Release 1.0's placement stage writes 70.5 ps at 833 ps, and cutting 3.9 ps from its margin moves the 95th percentile of its optimism from +14.0 to about +17.9 ps, over the 15 ps bound.
     - Serious
     - The placement estimate gains accuracy on the grade's layout first: its extra uncertainty on register and input paths set to what the grade's first routed layout measured, and its wire values fitted on the grade's layout. It then writes 65.5 ps, and its 95th percentile of optimism is +6.7 ps (run *signoff-grade-2*).
     - Stage-margin check on the grade's stages (runs *grade-trial*, *grade-closure* and *release-2.0*)
   * - G3
     - The draft limits gave the controller and other functional ports 45% of 833 ps, 376 ps. The fabric's 410 ps are its own logic and wires, so a path signed off at 376 ps misses by 34 ps at the chip.
     - Serious
     - The controller and other functional ports keep 410 ps; only the PHY budget, a share of the period, scales.
     - Slack, sdc and constrained checks of the grade's sign-off
   * - G4
     - The receive port gate's enable had +20.2 ps at 909 ps with its clock about 200 ps ahead of the mean register; 76 ps less period and 48 ps back from the input delay leave about -8 ps, and an SLVT gate gains only 5 to 7 ps.
     - Minor
     - The gate takes the fastest threshold of the set, SLVT in the grade, and its enable path from the port buffer (SLVT) is kept clear of hold cells. The first routed layout read -7.4 ps with an LVT gate and +0.1 ps with the SLVT gate.
     - Placement and sign-off timing of the grade (runs *grade-trial* and *grade-closure*)
   * - G5
     - The guard of 1,024 cycles is 930 ns at 1.1 GHz and 853 ns at 1.2 GHz; a host that relies on release 1.1's stated figure would find it shorter.
     - Minor
     - The guard stays 1,024 cycles, far above the longest link round trip (about 256 ns at depth 256). The interface's table of grades and the integration notes give 853 ns for the grade.
     - Restart runs of the grade's bench (``reset_twice``, ``link_rules``), run *grade-function-2*

Review of the grade's credit loop
---------------------------------

The plan to close the grade's throughput goal in its credit loop was read against the specification, the staging ring, the transmit link and the testbench, and three serious and three minor findings were folded into it before any change. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - The block's own part of the loop yields at most one cycle, and that cycle lies on failing paths: the returning credit's adder lands on ``send_new`` (flit select, CRC partial sums, replay enables), and the ring's ``credit_return`` register holds back ``mc_cmd_ready``.
     - Serious
     - The ring's register 4 counted in the pool (B) came first. The one cycle was tried as A only after the routed layout of release 2.0 showed room at 833 ps (+90.0 ps from the credit counters to the CRC's partial sums, +77.3 ps from ``mc_cmd_ready`` to the data ring's count), and as C at the other end, the take to the pulse. Neither was kept.
     - Loop by part, runs *measure-grade* and *attempt-a*; timing read on release 2.0's routed layout (*Credit loop of the 1.2 GHz grade*, "Attempts")
   * - H2
     - Raising the ring depth to 37 overlaps the rings in the macros, and a full test of ``count + flit_valid`` overwrites an unread flit, so counting register 4 by the depth or the full test corrupts staging.
     - Serious
     - B changes the grant alone: ``CMD_POOL`` and ``DATA_POOL`` (depth plus one) set the credit counters' reset values, and the depths, addresses and full test stay. The specification gives why a credited flit never finds its ring full, an assertion in each ring holds it, and the interface gives the rule for the first flit beyond a pool at each grant. B was not kept.
     - Every bench run of B with no unexpected drop (*pools-function-1*); the assertion failing on held-off staging reads (``make pools-assertion-bad``); the staging run's last phase at 37 and 29
   * - H3
     - A bench with constant pools of 37 and 29 waits for 66 credits on release 1.1's RTL, and the staging run's last phase expects one drop where two occur.
     - Serious
     - A second bench patch takes the pools as run options (``+cmd_pool``, ``+data_pool``, default 36 and 28) from the design description, and its last staging phase expects two drops, PROTOCOL_ERRORS 2 and two credits not returned when the ring has no room beyond the pool. It was read against the specification by an engineer who did not write it, who found that no run filled the data ring at 29; a data phase at that pool now does, and fails a data ring that drops a credited flit.
     - *pools-function-1* to *-16* (releases 1.1 and 2.0 with their logs, and B); *pools-review-1* to *-3*
   * - Minor 1
     - A credit put into a replayed flit would be lost, and break the check that a replay equals its first transmission.
     - Minor
     - A and C put credits into new flits only; a replay carries what it first carried.
     - Replay runs of *attempt-a-function* and *attempt-c-function*
   * - Minor 2
     - The plan allowed a new layout and an ECO without a rule.
     - Minor
     - B alone would be an ECO on release 2.0's routed layout, A or C a new layout. B's ECO was made to show its cost (2 cells, equivalence and frozen pass); nothing was released.
     - *pools-eco-1*, *pools-eq-1*
   * - Minor 3
     - A loop ten cycles shorter gave about 22 more transfers, so seed 1 should pass with B while the lowest seed may not; the rule is that seed 1 meets the goal and no seed falls.
     - Minor
     - Applied as written. Every attempt met the goal at seed 1, and seed 6 fell in each (38.21 to 38.14 or 38.18), so none was kept. The figure of one seed moves by up to 0.7 GB/s when the round trip changes by 1 ns.
     - *attempt-b*, *attempt-a*, *attempt-c*; *spread-20*, *spread-b*, *spread-a*

Review of the restated keep rule
--------------------------------

The first keep rule of the grade's credit loop judged single seeds below the figure's resolution (*Specification
of the host-link terminator*, "Keep rule, restated"). The restated rule was read against the credit loop's run
record, the grade's patches and the pools configuration before the first held-out run, and five serious and
three minor findings were folded into it. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - J1
     - Varying the round trip from 98 to 102 ns changes the loop by a cycle a step, the cycle that A and C save, so such runs do not only vary the traffic's phase.
     - Serious
     - The held-out set is 50 new seeds (7 to 56) at 100 ns with the sign-off bench itself. Round trips of 98 to 102 ns are only for a sensitivity table for the integrator, which was not run, since no change was kept.
     - *heldout-1*
   * - J2
     - A limit on the count below the goal, chosen after the spread runs, decides by one run and ignores the pairing.
     - Serious
     - The decision is on the paired differences against release 2.0 (mean at least three standard errors above zero), the candidate's mean less two standard errors against the goal, and seed 1 as sign-off reads it. The count below the goal is reported and not judged. The rule, seeds, make rule and table script were committed (d1d187c) before the first held-out run. No candidate passed: B 1.8, A and C 2.7 standard errors.
     - *heldout-1*; ``make heldout-table-bad``
   * - J3
     - A or C cannot be made as an ECO under B's frozen table: C removes flops, and A's adder lands on ``send_new``.
     - Serious
     - A pipeline change is laid out anew as its own level, and A and C, with identical figures, are chosen between by their slack after placement. Neither passed the held-out rule, so neither was laid out.
     - *heldout-1* (A and C not kept); no placement trial
   * - J4
     - A new layout with the grade's own settings and folder would stop release 2.0 from rebuilding byte for byte, and release 2.1's function checks would pass CI's budget.
     - Serious
     - B would be the configuration ``hlt_1200_pools``, A or C the level ``hlt_1200_loop``, each with its own folder, and CI measured on the release commit. No release 2.1 was made: release 2.0's settings, folder and make rules, ``make signoff`` and CI are unchanged.
     - CI on the final commit (*ci-5*)
   * - J5
     - B's grant holds only above a shortest round trip that nothing states or checks; a host with a round trip of a few cycles would have a credited flit dropped.
     - Serious
     - The interface states 6 cycles (5.0 ns at 833 ps) with its derivation from the staging reads' worst wait. The staging port model passes at 6 cycles and finds the drop at 5, with either ring followed; the bench passes at 6 with the rings' assertion on, and fails at 4. The receive pipeline model with a pool of the depth plus one found no drop, but its seven flits cannot hold the port, so it does not decide the question. B was not kept; this was done for the record.
     - ``make model`` (staging port), ``make model-bad``; *round-trip-4* to *-7*, *round-trip-diag*
   * - Minor 1
     - B's only whole sign-off came before the pools bench gained its data phase and failed on the record, and its cell goal was written after the ECO's result.
     - Minor
     - B was not released, so it was not signed off again. The credit loop's run record still says that the cell goal was written after the first ECO run.
     - *pools-signoff-1* remains B's only sign-off
   * - Minor 2
     - The diagnostic patch was shown to leave the logs unchanged for seeds 1 and 2 only.
     - Minor
     - The held-out runs use the sign-off bench without it.
     - *heldout-1*
   * - Minor 3
     - A and C give identical figures, so the second can change only the timing verdict.
     - Minor
     - The plan says so. They were identical in all 51 seeds of the held-out runs.
     - *heldout-1*

Review of the base re-spin with spare cells (release 1.2)
---------------------------------------------------------

The plan of release 1.2 (*Specification of the host-link terminator*, "Base re-spin with spare cells (release
1.2)") was read against the requirements and the records of releases 1.0, 1.1 and 2.0 before its first layout,
and five serious and three minor findings were folded into it. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - K1
     - Release 1.0's block settings have no slew repair of the scan enable's tree, and ``func`` holds ``scan_en``
       at 0, so the tree is sized for fanout alone; the grade's first layouts failed the electrical check this
       way, and release 1.2 puts 1,026 scan flops into the edge rows.
     - Serious
     - Release 1.2's settings take the grade's repair at placement (25% slew margin, the tree then kept from setup
       repair).
     - Electrical check of *spares-signoff-record* in both modes (13 of 13), of *spares-signoff-1*, and of the
       release run; the early sign-off of the placed layout in CI
   * - K2
     - A metal-only change that uses spare flops and wires only their data and outputs leaves working flops
       outside every chain, while a scan check that skips every spare by name would pass.
     - Serious
     - The scan check (and the floorplan check's chain count) exempts a spare flop only while its data, scan
       input and scan enable sit on its own group's tie-low and its output is open, and fails on any other flop
       outside a chain. The integration notes say how a used spare flop is stitched in metal, with its scan
       enable from the nearest scan-enable net, and that one change's flops are spread over the chains.
     - ``make spares-own-checks-bad`` (a spare flop's output connected with its scan input still tied; a scan
       input on another group's tie-low); the scan check on the final layout (*spares-own-final*)
   * - K3
     - A port-register clock window of 50 ps at SS alone is looser than the receive inputs can bear and leaves FF
       unchecked.
     - Serious
     - Every PHY port register must arrive within 20 ps of the port registers' mean at SS and at FF, measured on
       the clock-tree and the final layouts.
     - ``make port-register-clocks`` (*spares-own-final*), ``make port-register-clocks-bad``; sign-off's clocks
       check
   * - K4
     - Release 1.0's wire values were fitted with M6 straps every 10.8 um, and release 1.2 takes the grade's grid
       of 5.4 um.
     - Serious
     - The values were fitted on the level's second trial layout and tested on its final one, and placement's
       uncertainty was set at the bias that the stage-margin check measured on the third trial, within 72.7 ps.
     - RC correlation and stage margins on the final layout (*spares-own-final*); fit on *spares-trial-2*, bias
       read on *spares-trial-3*
   * - K5
     - A third flow through placement in CI would bring it near its 30-minute limit.
     - Serious
     - CI runs release 1.2's flow through placement, its early sign-off and its placed netlist's equivalence in
       place of release 1.0's; release 1.1's function checks stay, and ``make signoff`` still rebuilds and judges
       release 1.0.
     - CI on the release commit beside a whole sign-off (*ci-6*)
   * - Minor 1
     - The edge-register step finds a register by its D pin on the port's net, which a transmit register, which
       drives its port, does not have.
     - Minor
     - A branch of its own, under the setting ``edge_register_output_ports`` that releases 1.0 and 2.0 leave unset,
       traces from the port back through inverters and buffers to the register. Releases 1.0 and 2.0 rebuild byte
       for byte.
     - ``make port-register-places`` on the placed and final layouts; the release run's digests
   * - Minor 2
     - Spare flops on ``clk`` alone would make a fix in the ring node a new crossing.
     - Minor
     - The groups within 50 um of the west edge hold their flops on ``ring_clk``.
     - ``make spares-check`` (clocks: 16 spare flops on ``ring_clk``); its planted flop on the wrong clock
   * - Minor 3
     - The outer lanes' transmit registers move about 140 um of wire from an output path into the CRC and select
       paths.
     - Minor
     - Their D-pin slack was read from release 1.1's sign-off before they were fixed (at least +149.7 ps, lane 15),
       and is given again on the final layout.
     - *spares-d-pin*; *spares-signoff-record*

Review of the metal-only change (release 1.3)
---------------------------------------------

The plan of release 1.3 (*Specification of the host-link terminator*, "Metal-only change on release 1.2 (release
1.3)") was read against the requirements, the RTL of the replay timer and the register block, release 1.1's ECO
stage and record and release 1.2's record before the change was made, and two serious and five minor findings were
folded into it. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - L1
     - With REPLAY_TIMEOUT at 0 the block sends flits 40 to 42, and 40 reaches the host with a bad CRC. The host
       sends its one NAK and drops 41 and 42, the replayed 40 is corrupted again, and the host, which sends no
       second NAK until it accepts a flit, keeps acknowledging 40. The block fills its window and no timer replay
       comes. A lost flit that carried a NAK and a lost ACK while the window is full end the same way. The plan
       named only a lost flit that no later flit follows, and a model target that must find some deadlock cannot
       show which one it found.
     - Serious
     - The interface states the stall as any loss that leaves no NAK in flight and no replay pending, with the four
       cases, and that a nonzero write ends it. The link model with the timer off, every loss and a rule for the
       write must pass its deadlock check. Without the write, a target runs it once for each kind of loss alone and
       requires a stall whose trace holds that loss, and no stall with the timer running.
     - ``make model`` (``link_timer_off``), ``make model-timer-off-stall`` and its three planted faults;
       ``+test=link_rules``, timer-off phase: ``stall_tail_loss``, ``stall_replay_loss``, ``stall_nak_loss`` and
       ``stall_window_ack_loss``, each with its own loss and the recovery after the write
   * - L2
     - Release 1.1's stage destroys the wires of every touched net and routes up to M7. Release 1.3 touches about
       35 nets, among them the 16 REPLAY_TIMEOUT nets from the register block to the transmit link, and adds about
       20. Rerouted whole, the long nets come back on M6 and M7, and the router also moves untouched neighbours
       and clock trunks (release 1.1: 279 nets rerouted for 199 new and touched). The frozen check of V5 to M9
       fails, the change costs more masks than M1 to M5, and a moved clock trunk on M4 or M5 passes
       ``clock_tree`` while it shifts the port registers' window and the +3.1 ps hold margin at FF.
     - Serious
     - The stage routes in a scratch design from the DEF that holds every untouched net, clock nets included, as
       special wiring, routes the new and touched nets alone on M2 to M5, keeps a touched net's wires and adds
       branches, cuts on M5 or below, and splices the result back. The configuration has a goal of at most 100
       nets rerouted. The stage rerouted 55 nets, with wire added on M2 to M5 only.
     - Run *timer-off-trial* through sign-off's ``frozen`` check (14 of 14) and ``make mask-listing`` before the
       mapping was final; ``frozen`` (14 of 14) and ``nets_rerouted`` (55) in *timer-off-signoff-record* and in the release run *release-1.3*;
       ``make mask-listing`` on the final layout (M2 to M5, V1 to V4) and ``make timer-off-own-checks-bad`` (a
       shape moved on M7 fails)
   * - Minor 1
     - The groups west of 50 um hold ``ring_clk`` flops, and the register block sits there, so the nearest spare
       flop would add a crossing.
     - Minor
     - The used flop is ``spare_g14_flop1``, a ``clk`` flop of the nearest group east of them. The spare-cell check
       reads the used flop from the stage script's table and requires it on a ``clk`` leaf. Sign-off's crossings
       check is its own and is not tested by the project.
     - ``make timer-off-own-checks`` (1 of 1 used flop on a ``clk`` leaf); ``make timer-off-own-checks-bad`` (a used
       flop on ``ring_clk`` fails the spare-cell, scan and floorplan checks); crossings check of
       *timer-off-signoff-record*
   * - Minor 2
     - REPLAY_TIMEOUTS can still change after the register is set: a timer's replay in the cycle after a write's
       access is counted, and read from n + 3.
     - Minor
     - The specification and the interface give the count's last change.
     - ``+test=link_rules``, timer-off phase: ``timer_off_aimed`` (writes of 0 aimed at an expiry in n and n + 1
       replay and are counted, one in n + 2 does not) and ``timer_on_aimed`` (REPLAY_TIMEOUTS read aimed at m + 1
       and m + 2 of a timer's replay)
   * - Minor 3
     - After a core reset of one cycle the register can be set in the first cycle out of reset.
     - Minor
     - Harmless, because the link is down then and holds the timer in reset; the specification gives that reason,
       and the four-state check must show the register known after reset.
     - Four-state check of ``make timer-off-own-checks``, which names ``u_tx_link.replay_timer_off`` and finds it
       known at every ``clk`` edge after a core reset of 8 cycles (its planted fault in
       ``make timer-off-own-checks-bad`` fails); ``+test=link_rules``, ``timer_off_core_reset`` (a core reset of 10
       cycles with the timer off). A reset of one cycle is not simulated
   * - Minor 4
     - To aim a write at a timer's expiry, the bench needs the cycle of the timer's restart counted from the pins.
     - Minor
     - The interface gives it from an ack on the receive pins (loaded in n + 4, replay in n + 5 + T) and from a new
       flit on the transmit pins.
     - ``+test=link_rules``, ``timer_replay_latency`` (a replay in p - 1 + T from a new flit and in a + 5 + T from
       an ack) and ``timer_off_aimed``
   * - Minor 5
     - CI at 18.4 minutes cannot take a fourth set of function checks within its 20-minute aim.
     - Minor
     - Release 1.3's bench, coverage and mutants run in CI in place of release 1.0's function checks, which
       ``make signoff`` still runs, and release 1.3 gets an early sign-off on its synthesized netlist.
     - ``make ci``; CI's time on the release commit beside a whole sign-off (*ci-7*)

Review of the derivative (release 3.0)
--------------------------------------

The plan of release 3.0 (*Specification of the host-link terminator*, "Derivative with a 128-flit replay buffer
(release 3.0)") was read against the requirements, the interface's replay timing, the verification plan's
round-trip runs, release 1.3's record, the technology set-up and the kit's views of the 128x64 and 256x128 macros
before the derivative was built, and two serious findings and three minor points were folded into it. Each row
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - M1
     - With REPLAY_WINDOW at 128, transmit at full pacing and a round trip of 118 ns, an entry is held for the
       round trip plus 7 cycles, at most about 124.5 flits, so nothing waits: the bench's case where the window
       was to bind could not fail. A printed DRAM rate cannot show the window either, since the credit pools,
       sized for 100 ns, bind first.
     - Serious
     - The specification derives the limit from the interface's cycles (about 122 ns at 128, 5 entries to spare
       at 116 ns). The bench runs a no-wait case at 116 ns and a binding case beyond the limit, judged by the
       largest count outstanding at the pins against the window less the block's own 7 flits and by the slots
       lost to the window, and prints the link's rate of sequenced flits.
     - ``+test=replay128`` at depth 128: 116.4 ns with 117 outstanding (bound 121) and 0 slots lost, 124.5 ns
       with 125 and 16; ``make r128-window-bad`` judges the binding case as no-wait and fails (run
       *r128-window-bad-1*); sign-off's bench check (*r128-signoff-record*)
   * - M2
     - CI took 24.3 minutes beside a whole sign-off (*ci-8*); the derivative's function checks and early
       sign-off would bring it to about 28.5 minutes before its synthesis, and CI would never place the
       derivative.
     - Serious
     - The derivative's bench, coverage, mutants and early sign-off take the place of release 1.3's, and its flow
       through placement with the floorplan check and its planted faults the place of release 1.2's. ``make
       signoff`` still builds and judges both.
     - ``make ci``; CI's time on the release commit beside a whole sign-off (table of runs)
   * - Minor 1
     - The locked bench assumes depth 256 and release 1.3's ID in four places.
     - Minor
     - The derivative's bench patch takes depth and ID as run options, as it takes ``+period_ns``.
     - ``+replay_depth`` and ``+id_value`` on every run of the derivative; the patch without them leaves release
       1.3's runs line for line as they were (run *r128-tb-defaults-1*)
   * - Minor 2
     - The technology set-up lists its macros by name, so adding the 128x64 macro changes the set-up of every
       release.
     - Minor
     - Shown before the derivative's first layout to leave every released DEF and GDS as it was. The first
       release run then found the released constraint views naming the new library in their header, so the
       shared set-up keeps its three macros and the derivative has a set-up of its own.
     - *r128-setup-proof*, *r128-cts-proof*, *release-3.0-try-1*, *r128-setup-proof-2*; the release run
   * - Minor 3
     - "Full rate to 116 ns" holds for the link, while the DRAM rate at 116 ns is set by the credit pools.
     - Minor
     - The release notes state both.
     - Release notes 3.0

Fault found in the released register crossing
---------------------------------------------

A case worked through releases 1.3, 2.0 and 3.0 after their release showed a fault in the register crossing,
whose plan had been reviewed with the rest of the specification. The change that mends it (*Specification of the
host-link terminator*, the register crossing, and *Interface*, "Where requests meet") was made as releases 1.4,
2.1 and 3.1 without a review of its own, and the table records the fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A ring read of STATUS at 909 ps with ``ring_clk`` at 10 ns: a core reset of 14 cycles begins 10 ns after
       the access, after the ring node has sampled the acknowledge once. The reset clears the acknowledge and the
       request's synchronizer, and when it ends ``ring_req`` is still high, so the registers access the request
       again at the ring node's capture edge and reload the read data under it. A write in flight is applied
       twice.
     - Serious
     - The registers' half of the handshake has no core reset and returns to idle while ``ring_req`` is low; the
       access waits while the registers are in reset. Made in metal on each released layout.
     - The ``core_reset`` run's phase of 124 cases at each level, which fails on the released RTL (67, 72 and 67
       cases) and passes on the mended; sign-off of releases 1.4, 2.1 and 3.1 (run record *Releases 1.4, 2.1 and
       3.1: the register crossing kept out of the core reset*)
