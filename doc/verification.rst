Verification of the host-link terminator
========================================

The block is verified at its ports by a self-checking testbench, ``hlt_tb``, written from *Interface of the host-link terminator* and *Specification of the host-link terminator* without reference to the RTL of the units. A transaction-level reference model, the package ``hlt_ref_pkg``, predicts every controller command from the flits that the block accepts, every host-visible response from the controller's responses, and the value of every register. Its CRC-32 is written from the interface's definition and is checked at the start of each run against zlib's value for the bytes 0 to 59 (0xB0EC7FEE).

Each run is built by Verilator and also runs in the four-state simulator. It prints ``BENCH PASS`` as its last line when no check failed, and ``BENCH FAIL`` with the number of errors otherwise. A watchdog ends a run after 120 us of simulated time. The twelve runs together take under two seconds in Verilator and 7 to 11 seconds in the simulator, depending on the machine's load.

Bench structure
---------------

The bench drives every input on the rising edge of its clock and samples every output on the next rising edge. Its test sequence acts on falling edges, so it never races the clocked models.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - Host model
     - The link partner. While its link is down it sends requests, and it comes up on the first request from the block. While up it answers every request with one answer and takes each as a restart of the block, abandoning every command not completed. A run can restart the host's link, which drops its link state and queued traffic and sends at least one request. It records the host tag of every command it sends, and a response or completion for a command abandoned at a restart is an error. It numbers its command and data flits, keeps them until they are acknowledged, replays from the number of a NAK or after 1,500 cycles without progress, and sends one NAK per receive error. Every flit it sends carries its current acknowledgement, replays included, and it sends an idle flit when an acknowledgement is due, which includes after a received duplicate. It keeps at most 500 flits outstanding unless a run sets a smaller window, and a run can have it hold its acknowledgement at one value. It sends only with a credit and at most 10 flits in 11 cycles, except in the latency and staging runs, which send back to back, and except for flits that a run sends beyond the pool on purpose.
   * - Link delay
     - Two delay lines between the host and the PHY pins. The round trip, from a flit on ``phy_tx_flit`` to the host's answer on ``phy_rx_flit``, is 110 cycles (100 ns), or 128 cycles (116 ns) in the replay run. Errors are injected here by inverting one random bit of a chosen flit, or of every flit from the block that carries a chosen ``ack``. Flits of the bench's own, such as init flits while the link is up, are added on the way to the block in cycles in which the host sends nothing.
   * - Controller model
     - Takes read commands in any cycle. A write taken or a read response returned holds the data bus for two cycles, so at most one line moves every other cycle (35.2 GB/s), with writes first. Reads return after 20 to 100 cycles in random order, with the error bit set on 3% of lines. Its memory applies each write's byte enables, and a read returns the line as it was when the read was taken. A run can hold back the response of one tag, offer a second response for a tag, or hold ``mc_cmd_ready`` low.
   * - Ring master
     - Sends six-byte request packets for node 1, one at a time, and packets of other nodes. It predicts which bytes the node removes and checks that every other byte leaves the node exactly one ``ring_clk`` cycle later.
   * - Reference model
     - Receive link (requests and answers, init guard, acceptance, duplicates, errors ahead, NAK episodes, credits), the host's restart with the commands it abandons, slot decode and write data assembly, the order of staging reads, local tag allocation, tag states, response order, and the register map with its counters.

Checks
------

These checks hold in every run.

.. list-table::
   :header-rows: 1

   * - Area
     - Check
   * - Commands
     - Each command taken at the controller is the next one in host order, with its address, its local tag (0 to 255 in order for reads, 0 for writes), its write data and byte enables, and zero data fields for a read. A write is issued only after all eight words of its line were accepted. A command offered without ready holds every field until it is taken.
   * - Responses
     - Each response header in a new command flit from the block follows the order of the reads, with the read's host tag and the controller's error bit, and is sent only after the controller returned that line. Write completions follow the order in which the writes were taken. Read data follows its header and equals the controller's line. Reserved bits are 0. No read is issued with a local tag that still waits for its data.
   * - Link
     - Every flit from the block has a good CRC. Idle and init flits carry no sequence number, slots or credits, and every init flit from the block is a request. No request is sent from the first sequenced flit of a link-up until a host request or a core reset takes the link down, so none reaches the host while the block is up, and no sequenced flit is sent while the link is down. New sequenced flits are numbered without gaps. A replayed flit equals its first transmission except for ``ack``, ``nak`` and the CRC, and no new flit is sent while a replay runs. Every slot at or beyond ``slots`` is 0, in every kind of flit. No new flit is sent with REPLAY_WINDOW flits outstanding, counted from the newest acknowledgement that has reached the receive pins.
   * - Acknowledgement
     - The ``ack`` field never passes the flits accepted and never goes back, and every accepted flit is acknowledged within 300 cycles. After a duplicate on the receive pins, a flit whose ``ack`` covers every flit accepted by then is sent within 40 cycles. The block sends exactly one NAK for each receive error episode, with the expected sequence number. On every NAK from the block inside its window, the host keeps the flits from the NAK's number on and its next sequenced flit is that number.
   * - Credits
     - Credits granted never exceed the pools plus the flits accepted, and the host never holds more than the pools. After the link comes up, the first ``k`` sequenced flits (``k`` up to 6) grant at least ``min(7k, 36)`` command and ``min(7k, 28)`` data credits. When traffic has drained, the host holds both full pools.
   * - Pacing
     - ``phy_tx_valid`` is never high in 11 consecutive cycles.
   * - Reset
     - From the third rising edge after ``rst_n`` is sampled low until the second edge after it is sampled high, ``phy_tx_valid``, ``mc_cmd_valid`` and ``mc_rsp_ready`` are low. The bench offers an init flit and a read response in the first cycle after each core reset. The flit must be dropped, so the link must not come up before the host answers, and the response must not be taken. An init flit that arrives earlier than 1,024 cycles after the block leaves reset must not bring the link up, and the first sequenced flit follows within 60 cycles of the init flit that does.
   * - Latency
     - A command that meets an empty command layer and a ready controller is on the controller pins within 7 cycles of its flit if it is the first of its flit, and within 8 if it is the second. The conditions are given below.
   * - Host restart
     - After a host request while the link is up, only the command waiting at the controller port is taken (and any that the issue stage still passes, as read below), no response, completion or data of an earlier command reaches the restarted host, and responses for abandoned reads are taken and not counted in STALE_RESPONSES. The first sequenced flit after it comes at least 1,024 cycles after the request was on the receive pins, and the link comes up only after the last abandoned read has returned and the port is empty.
   * - Registers
     - Every ring access returns the value that the reference model gives. Counters are compared exactly once traffic has drained.

Command latency condition
~~~~~~~~~~~~~~~~~~~~~~~~~

The latency limit applies to a command when all of these hold, and the bench checks every command that meets them:

* its flit had no slot error, and for a write, no word of its line arrived before its command flit;
* the count starts with its command flit, or for a write with the data flit that completes its line;
* the previous command was taken before the command's own limit, and for a write completed by a data flit, by the cycle of that data flit;
* the controller was ready for every kind of command from the start of the count;
* the tag map's write queue, modelled as four entries filled by each read taken and drained in every other cycle of either phase, is empty at the start of the count and holds at most two entries in the cycle before the limit;
* fewer than 250 reads are outstanding.

The first rule keeps out flits that may sit in staging. The third admits back-to-back one-command flits (7 and 7 cycles), and not a flit that follows a two-command flit in the next cycle, which the controller port cannot take in time. The fifth keeps out a command behind a run of reads that fills the write queue, since issue must then wait for the queue.

Runs
----

Each run is selected by its plusarg. Every run also applies the checks above and, at its end, drains all traffic and reads every counter over the ring. The ``reset_twice`` and ``link_rules`` runs have a later phase, which starts from the quiet link that the earlier phases leave. Any counter that has counted is first cleared by a write, so the phase starts with every counter at 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and events
     - Further checks
     - Findings covered
   * - ``+test=workload``
     - Two reads to one write at random addresses and byte enables, two commands a flit, host sending as fast as its credits allow, controller at one line every other cycle, 100 ns round trip. The throughput window opens when the first credit returns to the host and lasts 3,300 cycles.
     - Prints ``FIGURE dram_gbps`` (write commands and read responses taken at the controller, 64 bytes each, over the window, at 1.1 GHz). The figure does not fail the run. All counters are 0, STATUS shows the link up with no tag in use, and the configuration is at its defaults. This run gives the activity for power.
     - R10
   * - ``+test=latency``
     - Scripted flits with gaps and back to back: one-read and two-read flits, three one-command flits in a row, writes whose line arrives in one or two later data flits, a write and a read to one line in one flit, data ahead of its command, four two-command flits in a row, two reads with one host tag, five flits with slot errors and one empty command flit, two stale responses for a released tag, then 40 random flits of one or two commands back to back. Last, 16 flits of two reads each, back to back, whose lines return out of order. The controller is always ready.
     - At least 30 commands meet the latency condition. SLOT_ERRORS is 5 and STALE_RESPONSES is 2. Every read of the burst returns with its own host tag and line, its longest run of reads taken in consecutive cycles is 5 to 12, the reads after that run are taken at most one every other cycle, and some lines return out of order. The run prints these counts.
     - R2, R4
   * - ``+test=crc``
     - Workload traffic with REPLAY_TIMEOUT at 300. One command flit and one data flit from the host are corrupted, then two flits from the block. The host replays flits that the block may already hold. With only reads outstanding the host sends idle flits while responses stream out, and one of them is corrupted. Finally the host sends nothing for 700 cycles.
     - CRC_ERRORS is 3 and SEQ_ERRORS, DUPLICATES and NAKS_RECEIVED equal the model's counts. REPLAY_TIMEOUTS is 0 after the corrupted idle flit and 1 to 3 after the silence. Counters clear when written.
     - R5
   * - ``+test=write_ahead``
     - The failing case of the review: two writes in a flit, data covering the first line and part of the second, then a command flit with the third write before the rest of the data. Then 20 writes and 12 reads sent ahead of all their data with command credits to spare, and the data of four writes sent ahead of their commands.
     - Every command issues and every completion returns, with no deadlock.
     - R1
   * - ``+test=replay128``
     - REPLAY_WINDOW written to 128 over the ring, 116 ns round trip, workload traffic. Four flits from the block are corrupted, and the host sends nothing for 300 cycles so that the window fills. Over 1,100 new flits are sent, so sequence numbers wrap.
     - The window check at 128 outstanding, replays through the wrap, REPLAY_TIMEOUTS at most 1. Prints the controller throughput and the largest number of flits outstanding.
     - R11
   * - ``+test=core_reset``
     - REPLAY_WINDOW written to 100, then ``rst_n`` low for 100 cycles in mid-traffic. A ring read of REPLAY_WINDOW arrives during the reset. In the first cycle after the reset an init flit arrives and the controller offers a response for local tag 7. The link then initializes again and traffic resumes.
     - The ring read is answered after the reset with 256. The response is not taken in the first two cycles, and is then dropped and counted (STALE_RESPONSES is 1). PROTOCOL_ERRORS counts the host's sequenced flits that reach the block while the link is down.
     - R3, R4
   * - ``+test=ring``
     - Register accesses during traffic, then packets of other nodes (requests for node 2, responses from nodes 1 and 3) across a ring reset of five cycles. After a second ring reset a request for node 1 starts in the first cycle after the reset ends. A request removed just before a third ring reset may be lost, and the next request is served. Core traffic runs throughout.
     - Reset values, read-only registers ignoring writes, REPLAY_TIMEOUT keeping bits 15:0, REPLAY_WINDOW storing 0 and 300 as 256, unlisted addresses reading 0. Every byte of other nodes passes one cycle late, through both resets. The request that began during the reset passes unanswered. Core traffic is unaffected.
     - R6
   * - ``+test=tags``
     - Reads only, with the controller holding every response until 256 reads are outstanding and the host has no command credit left, for 500 cycles. The controller then returns the lines and traffic drains.
     - No read is issued with a tag in use, STATUS reads 256 tags in use with the link up, the host is credit-starved, and all credits return afterwards.
     -
   * - ``+test=reset_twice``
     - After each link-up the host's flit 0 is a write. The block is reset again for 10 cycles, 20, 80, 125 and 200 cycles after the init flit that brought the link up. At 20 cycles the write has not yet left the host, and from 80 cycles on it has. In the first two rounds answers to the block's earlier init flits are still in flight and reach it after the reset (76 and 22 of them), so the second round is the protocol model's counterexample. Traffic follows the last initialization. The round trip is 100 ns. Then, from the quiet link, the host restarts its link four times. The first comes in traffic, with ``mc_cmd_ready`` held low, responses held at the controller, ten command flits and twelve data flits sent behind the waiting command, and a write whose line is five words short. The port opens once a read of STATUS has returned, about 250 cycles after the restart. Every abandoned read but one returns after 250 cycles, and the last after 1,300. The second restart comes 500 cycles after the first, while the block is down. The third follows the first flits of the next link-up, with answers to the block's requests still in flight and a write waiting at the closed port until 1,300 cycles after the restart. The fourth comes in workload traffic with the controller ready. Traffic then resumes and drains.
     - Stale init answers are dropped, the host receives init flits with the up flag at 0 after every reset, and the link comes up no earlier than 1,024 cycles after the reset. The write completes or is abandoned at the host's restart and never issues after the reset. Credits stay within the pools at the host and in the block's grants. In the restart phase STATUS shows the link down during each restart, and the block sends requests. Only the waiting command is taken in the first restart, unchanged, and the partly sent write never issues. The second request is dropped and the guard runs on from the first. The link comes up after the guard and after the last abandoned read or the waiting write, answers that arrive while it is up change nothing, the first flits grant the full pools, and no response of an abandoned command reaches the host. STALE_RESPONSES and every other counter read the model's values, and the host ends with full pools.
     - R3, M1
   * - ``+test=link_rules``
     - The host sends a write's command flit with a window of one flit and its replay timer at 200 cycles, and holds the data. Every flit from the block that carries the acknowledgement of that flit is corrupted until the host's replay reaches the block. Then REPLAY_TIMEOUT is written to 1,000, the host goes silent while read responses stream out, and two answers (init flits with the up flag at 1) reach the block, one with ``nak`` set and ``ack`` at the oldest unacknowledged flit and one with ``ack`` at the newest. Last, one flit in each direction is corrupted during traffic. Then, on the quiet link, REPLAY_TIMEOUT is written to 65,535, the host holds its acknowledgement at the block's next flit ``n``, and flit ``n`` is corrupted on its way to the host, so the host's NAK carries ``n`` while ``n`` is the oldest unacknowledged flit. Then, with the host's window empty, its next command flit is corrupted, so the block's NAK carries the host's oldest unacknowledged flit.
     - The block sent nothing for at least 20 cycles before the replay arrived, answers it with the acknowledgement within 40 cycles, and the write completes once its data is sent. No replay follows the init flits, NAKS_RECEIVED is unchanged, and the timer's replay starts at the oldest unacknowledged flit. CRC_ERRORS, SEQ_ERRORS, DUPLICATES, NAKS_RECEIVED and REPLAY_TIMEOUTS read their counts, a write returns 0, and they then read 0. In the NAK phase the block replays once, from ``n``, within 16 cycles of the NAK on the receive pins. NAKS_RECEIVED reads 1 and REPLAY_TIMEOUTS 0. The host keeps its flits and replays from the block's NAK. The run prints the NAK and replay cycles.
     - M2, R5
   * - ``+test=staging``
     - The host sends back to back and the controller is always ready. Command flits C1 (a write), C2 and C3 (reads), the write's line in two data flits, then C4 (one or two reads) 0 to 24 cycles after the data, one offset after another. Then four rounds of a flit with two writes followed by 10 or 30 flits of a read and a write and their data, so that both staging rings hold flits while the first write waits for its line: data after the commands, between them, partly ahead, and in the last round paced at 10 flits in 11 cycles. Then the read-order phase: with ``mc_cmd_ready`` held low, 16 command flits of one read each, a gap of 8 cycles and 8 data flits that carry seven lines ahead of their writes, all back to back. Both rings then hold flits with both registers 4 full, and the command ring was read last, in the gap. The port opens 60 cycles after the last credit has returned, and seven writes then take the staged lines. Last, ``mc_cmd_ready`` is held low, the host spends all its command credits, and it sends two command flits beyond the pool.
     - Every command issues once and in host order at every offset. In each round the last command issues within 16 cycles plus 2 a command of the last flit's arrival. In the read-order phase the credits returned show that the command layer took at most 8 command flits and 6 data flits before the port opened, and no data flit until the writes were sent. The reference model must find both rings asking in the first cycle after the last arrival, and it reads the data ring there. Every read taken from the command ring after the port opens must reach the controller pins exactly 5 cycles after its staging read in the reference model, when the command before it was taken earlier and the tag-map write queue, modelled as for latency, holds at most three entries. At least 6 reads must be checked (12 with seed 1). Of the flits beyond the pool, the first is stored and issued and the second is accepted and dropped: PROTOCOL_ERRORS is 1, its read never issues and its credit never returns. Later traffic drains, and PROTOCOL_ERRORS clears when written.
     - R1, bypass during a staging read
   * - ``+test=slots``
     - Command flits with a read or a write at every starting slot behind slots with op 0 or 3, a write whose byte-enable slot would lie at ``slots``, pairs of reads and writes in all four orders with a bad slot between them or a third command after them, and 60 random arrangements. Addresses are random over 40 bits and host tags over 16, and some command and data flits carry other bits in their unused slots. Then two reads, of which the controller returns the second and, while the first is held back, a second response for the same tag with other data. Last, with REPLAY_WINDOW at 1 and the host's acknowledgement held back, 0 to 7 writes and then two reads are sent, so that the block queues their completions and headers and a read header goes out at every slot of a command flit.
     - Every field at the controller port and SLOT_ERRORS match the model. Data flits with fewer than seven words and command flits with fewer than seven headers from the block are seen. The second response is taken and dropped (STALE_RESPONSES is 1) and the line sent to the host is the first response's. Read response headers are seen in slots 0 to 6. SLOT_ERRORS and STALE_RESPONSES clear when written.
     -

The findings are those of *Design review* (R1 to R11 from the review, M1 and M2 from the protocol models) and the bypass case of *Protocol models of the host-link terminator*. Findings R7, R8 and R9 concern hold timing, utilization and macro placement, and are covered by the flow's runs, not by the testbench.

Readings of the documents
-------------------------

Where the documents leave a choice, the bench takes the reading below.

* First cycle after a reset. This is the cycle after the edge at which ``rst_n`` is first sampled high, which *Interface of the host-link terminator* names r + 1.
* Replayed flits carry the ``ack``, ``nak`` and CRC of the time they are replayed, and every other field of their first transmission.
* Counters marked RC are cleared by a write. The bench never relies on a read clearing them, and reads each counter once before writing it.
* The response of the ring node repeats the write bit of its request in byte 0, with bit 7 set and the node number.
* A write whose byte-enable slot lies beyond ``slots`` is dropped, so it takes no words of the data stream.
* The documents give no bound on the answer to a duplicate or on the first sequenced flit after link-up. The bench allows 40 and 60 cycles, several times the depth of the receive and transmit pipelines.
* A third command that is a write takes its byte-enable slot, so the slot after that is decoded next, and the write counts once in SLOT_ERRORS.
* How many flits beyond the pool a full staging ring takes is not fixed by the interface. The specification gives the command ring 36 entries and a register after it (register 4) whose flit still holds its credit. With the command layer stalled and every credit spent, register 4 holds one of the 36 credited flits, so the first flit beyond the pool takes the last ring entry and the second is dropped.
* A host request while the link is up takes the link down when it is on the receive pins. Commands that the issue stage passes to the controller within 6 cycles of it are abandoned commands, not faults, and sequenced flits already in the transmit stages may leave for 12 cycles after it. The restarted host ignores them.
* Once the last abandoned read has returned, its tag and those behind it are freed as the release pointer passes them, at most one every other cycle. The bench therefore allows the first sequenced flit until 60 cycles after the later of the answer and the last return plus two cycles for each abandoned tag plus 24.
* The host answers the request that brings its link up. A host that restarts sends one request even when a request from the block arrives in the same cycle.
* That a request from the block reaches the host only while the block is down is checked where the block sends: no request follows a sequenced flit of the same link-up. Requests already on the link when the block comes up still reach the host, which is why the host takes each as a restart.
* The read burst's run bounds follow from the specification's queue of four entries drained every other cycle, which fills after about eight reads taken one a cycle.
* The round bound of the staging run assumes that staging is read in every cycle without an arrival and that the controller takes one command a cycle, with reads slowed to one every other cycle by the tag map's write queue.
* The order of staging reads is that of *Specification of the host-link terminator*, "Staging reads". The reference model applies it to the arrivals at staging, three cycles after the receive pins, and to the flits that the command layer takes from each register 4, which are not seen at the ports. In the read-order phase the flits taken while the controller port is closed are counted from the credits returned, and each is taken as soon as it is in register 4. Once the port is open, every command flit is taken in the cycle in which it is in register 4, so a one-read flit read from the ring in cycle ``t`` lands at the end of ``t+1``, is in register 4 in ``t+2`` and is on the controller pins in ``t+5``.
* How many response headers the block packs into one command flit, and in which mix of reads and completions, is free. The slot positions reached in the slots run are a condition of the run's stimulus, not a rule of the block.

Known gaps
----------

* The read-order phase times one case of the order of staging reads: both registers 4 full, after a read of the command ring. It catches the mutant that inverts the enable of ``u_rx_stage.last_read_cmd``, which had survived every run of the bench before it. In the mutant run of the staging read-order check, 30 of 30 mutants were caught and 20 of 20 in control logic. The rule that an empty register 4 is read first, two empty registers 4, the command ring first after a reset, and the cycle of a write whose line comes from the data ring are not timed by any check. The round bound of the staging run holds for any order.
* A flit that reaches an empty ring in the cycle in which the command layer empties its register 4 takes the staging port like a staging write (*Specification of the host-link terminator*, "Staging reads"), so no read of the other ring goes out in that cycle. No check times that case. The read-order phase does not depend on it, because only the command ring asks while its data flits bypass.
* Latency is checked only for commands that meet the conditions of the latency rule (listed above), so a command behind a run of reads that fills the tag-map write queue is not timed.
* The bounds on the answer to a duplicate (40 cycles) and on the first flit after link-up (60 cycles) are the bench's own, not the documents'.
* The content of the flits that leave the block after a host request (the 12-cycle tail) is not checked.
* The reference model lets the init guard end anywhere within 4 cycles of its nominal end, counted from the first cycle after the units leave reset or from the host's request on the receive pins, so an answer in that band may or may not bring the link up. The link-up after a restart is also judged only within the release band above. No check times the first cycle at which an answer passes the guard (*Interface of the host-link terminator*, "Initialization").
* After a core reset the bench drives a flit in r + 1 and none in r + 2, the first cycle in which the block receives flits again (*Interface of the host-link terminator*, "Where requests meet"), so the boundary between flits dropped without a count and flits received with the link down is not checked.
* After a ring reset the bench sends no request for node 1 in the two cycles after the node leaves reset, so the boundary between q + 2, whose request passes, and q + 3, whose request is answered (*Interface of the host-link terminator*, "Packets"), is not checked.
* The NAK phase of ``+test=link_rules`` allows 16 cycles from a NAK on the receive pins to the replayed flit on the transmit pins. For a NAK in cycle n the interface gives n + 9, or n + 10 when n + 9 is the last cycle of the pacing pattern ("Replay"). The bound counts the three receive registers, the replay buffer's registered read and its retiming register, the select, two CRC stages and the port register (nine), one cycle of pacing, and six cycles of margin.
* In the restart phase of the ``reset_twice`` run the first three restarts meet a closed controller port, so the issue window of 6 cycles is exercised only by the fourth.

Release 1.1
-----------

Release 1.1 adds the counter LINK_RESTARTS at ring address 0x18 (*Interface of the host-link terminator*, "Registers"). The bench in ``tb/`` stays that of release 1.0. The bench of release 1.1 is the patch ``eco/link_restarts/tb.patch``, which ``make eco-src`` applies with the RTL patch to a copy in ``build/eco/src``. It keeps every run and check of release 1.0 and adds no run, so the design description still has twelve. Its new checks are steps of the restart phase of ``+test=reset_twice``.

The reference model holds LINK_RESTARTS as it holds the other counters: 16 bits, 0 after a core reset, stopping at 0xFFFF, and cleared by any write, whose response carries 0. It counts each host request with a good CRC that reaches the block while its link is up. Every run reads the counter at its end with the others.

Checks
~~~~~~

In the table, ``n`` is the cycle in which the host's request is on the receive pins. The steps run in this order, after the four restarts of release 1.0 and the drain that follows them.

.. list-table::
   :header-rows: 1

   * - Check
     - Step
     - Expected
   * - One count per restart
     - A read while the link is down after restarts 1, 3 and 4, and every aimed read below
     - The model's count
   * - No count while the link is down
     - A read after restart 2, whose request reaches the block while it is down. The host also sends requests after each restart until the block's request reaches it, and these arrive while the block is down
     - 1, from restart 1 alone
   * - Clearing write
     - After restart 4, with traffic drained
     - A read returns 3, a write of a random value returns 0, and the next read returns 0
   * - Cycle of the CRC_ERRORS increment
     - A burst of flits with a bad CRC on the quiet link, with a read of CRC_ERRORS aimed inside it (see below)
     - The read returns more than 0 and fewer than the flits of the burst. A read after the burst returns all of them, and the block sends one NAK
   * - No other effect of a bad CRC
     - Every counter is read during the guard of the next restart
     - The model's values, in which only CRC_ERRORS and LINK_RESTARTS have counted
   * - Read in the cycle of the increment
     - Reads aimed at ``n + 3`` and ``n + 4`` of two restarts
     - The count before the restart at ``n + 3``, and the count after it at ``n + 4``
   * - Clear in the cycle of the increment
     - Writes aimed at ``n + 2``, ``n + 3`` and ``n`` of three restarts, each followed by a read while the link is down
     - Each write returns 0. The counter then reads 1 after the write at ``n + 2``, 0 after the write at ``n + 3`` and 1 after the write at ``n``
   * - Read after a core reset
     - A read aimed at the first cycle after a core reset of 10 cycles, with the counter at 1. The reset falls in the guard of the last restart
     - 0

Ring accesses aimed at a core cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gives the cycle of the increment, and the core cycle of a ring access only to within one cycle, because the request passes a synchronizer that may resolve a cycle late (*Interface of the host-link terminator*, "Packets"). The bench therefore measures the number of core cycles between a ring request and its access. A request whose first byte the ring master drives at a rising edge of ``ring_clk`` is taken by the registers a fixed number of core cycles after the core cycle that holds that edge, as long as no ring edge of the crossing falls on or close to a rising edge of ``clk``. The ring period of 10 ns is 11 core periods plus 1 ps, so the ring edges drift by 1 ps a ring cycle against the core clock. The bench uses a ring edge only when it and the next 12 ring edges lie at least 30 ps from every rising edge of ``clk``. The host sends its request in the cycle after the bench restarts it, and the request reaches the receive pins 54 cycles later, so the bench restarts the host in the cycle that puts ``n`` where it is wanted. A request or ring byte that misses its aimed cycle is reported as an error.

The offset is measured with CRC_ERRORS, which counts a flit with a bad CRC on the receive pins in cycle ``n`` in cycle ``n + 3``, the cycle of the LINK_RESTARTS increment. It lies between the node's receipt of the whole request, six ring cycles (66 core cycles) after its first byte, and the start of the response less the two ring cycles in which the node synchronizes the acknowledge. A read of LINK_RESTARTS gives that range. With the host silent, the bench then places an idle flit with one inverted bit on the receive pins in every cycle from four cycles before the range to two cycles before its end, so that the increments cover the range with one cycle to spare at each end, and it aims a read of CRC_ERRORS inside the range. The read returns the increments of the cycles before its own, because an increment in the cycle of the read is not yet seen, and that count places the access. In run *eco-function-2* the range was 66 to 110 core cycles, the burst held 47 flits, and the read returned 14, which gives an offset of 79 cycles. The measurement takes one ring read and no restart.

The reads and clearing writes of LINK_RESTARTS are then aimed with that offset, so the aimed reads check its increment at ``n + 3`` against that of CRC_ERRORS. The burst comes while the link is up, where the receive rules fix what a bad CRC does. Every flit is counted, and one NAK is sent. The host then sends one read, whose acceptance ends the NAK episode before the next restart, because the documents do not say whether a request is taken while later flits are dropped.

Failing runs
~~~~~~~~~~~~

Each check was seen to fail once. Copies of the patched RTL, each with one fault, were run with ``+test=reset_twice`` of the patched bench in Verilator outside the repository. Every copy failed. No fault touches CRC_ERRORS, and the measured offset was 79 cycles on every copy, as on the patched RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - First failing check
   * - Release 1.0, where 0x18 reads 0
     - One count per restart: the read after restart 1 returns 0, expected 1
   * - Every init request with a good CRC counts, also while the link is down
     - One count per restart: the read after restart 1 returns 0x6A, expected 1. No count while the link is down: the read after restart 2 returns 0x6B, expected 1
   * - Counters read by the low three address bits, so 0x18 reads CRC_ERRORS
     - One count per restart: the read after restart 1 returns 0, expected 1
   * - A write to 0x18 does not clear it
     - Clearing write: the read after the write returns 3, expected 0
   * - The response to a write of 0x18 carries the count before the clear
     - Clearing write: the write returns 3, expected 0
   * - The increment falls in ``n + 4``, one register later
     - Read in the cycle of the increment: the read at ``n + 4`` returns 1, expected 2. Clear in the cycle of the increment: the read after the write at ``n + 3`` returns 1, expected 0
   * - The increment falls in ``n + 2``, one register earlier
     - Read in the cycle of the increment: the read at ``n + 3`` returns 1, expected 0. Clear in the cycle of the increment: the read after the write at ``n + 2`` returns 0, expected 1
   * - A read in the cycle of an increment returns the count after it
     - Read in the cycle of the increment: the read at ``n + 3`` returns 1, expected 0
   * - The increment wins over a clear in the same cycle
     - Clear in the cycle of the increment: the read after the write at ``n + 3`` returns 1, expected 0
   * - The clear of 0x18 takes effect three cycles after its access
     - Clear in the cycle of the increment: the reads after the writes at ``n + 2`` and ``n`` return 0, expected 1
   * - LINK_RESTARTS is not reset by a core reset
     - Read after a core reset: 1, expected 0

Not checked
~~~~~~~~~~~

* A fault that moves the increments of CRC_ERRORS and LINK_RESTARTS by the same number of cycles, such as one more register on every event of the register block, moves the measured offset with them and passes. The cycle of the CRC_ERRORS increment is that of release 1.0's RTL, which the change leaves as it is.
* No counter is driven to 0xFFFF, so saturation is not simulated for any counter. For LINK_RESTARTS it would take 65,535 restarts of at least 1,024 cycles each, about 61 ms of simulated time.
* Accesses are aimed only on the quiet link of the restart phase. A read or clear near a restart in traffic is not timed.
* No flit with a bad CRC reaches the block while its link is down, and no request reaches it during a NAK episode, because the documents do not say whether a NAK follows the first or whether the second is taken.

Results
~~~~~~~

Run *eco-function-2* ran the function checks of the release 1.1 sign-off configuration (lock, design, bench, coverage and mutants) on the copy patched with this bench. Every check passed. Gate-level simulation and the other groups were not run. Run *eco-function-1* is the same run on the first bench of release 1.1, whose restart phase searched for the offset over restarts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 bench
     - *eco-function-1*
     - *eco-function-2*
   * - Mutants caught, all modules
     - 30 of 30 (*staging-read-order*)
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 20 of 20 (*staging-read-order*)
     - 20 of 20
     - 20 of 20
   * - Line coverage
     - 99.56% (*staging-read-order*)
     - 99.56% (677 of 680)
     - 99.56% (677 of 680)
   * - Branch coverage
     - 98.38% (*staging-read-order*)
     - 98.38% (303 of 308)
     - 98.38% (303 of 308)
   * - ``dram_gbps`` of the workload run
     - 34.88 (*release-1.0*)
     - 34.88
     - 34.88
   * - Cycles of the ``reset_twice`` run
     - 17,276 (``tb/run.sh`` on the patched RTL)
     - 32,446
     - 28,409
   * - Restarts in the restart phase
     - 4
     - 13
     - 9
   * - Twelve runs in Verilator, as timed by sign-off
     - 1.54 s (*staging-read-order*)
     - 1.14 s
     - 1.63 s

The mutant draw of release 1.1 holds one mutant in the counters' address decode, which the ``link_rules`` run catches, and none in the new counter's increment or clear, so the faults above stand for those. The ``reset_twice`` run takes 11,133 more cycles than in release 1.0, for five more restarts, the burst, a reading of every counter and a core reset. That is 4,037 fewer than with the first bench, which spent six restarts on its search. The run remains the longest of the bench at 25.8 us of simulated time, within the watchdog of 120 us. Every other run is 209 cycles longer, for the read of LINK_RESTARTS at its end. In the simulator, with ``tb/run.sh sim`` in the patched copy, the twelve runs passed in 5.8 s, the ``reset_twice`` run 1.02 s of it. The bench times depend on the machine's load.

1.2 GHz grade
-------------

The bench of the 1.2 GHz grade (``hlt_1200``) is the patch ``grade/hlt_1200/tb.patch``, which ``make grade-src`` applies to the bench of release 1.1 in the grade's copy. It makes the link's timing at the bench follow the bench's clock, which sign-off sets with ``+period_ns`` from the design description, so that one bench checks both grades of *Interface of the host-link terminator*, "Grades". At 0.909 ns the host sends the same flits as in the bench of release 1.1, and every check of that bench judges them as before. It keeps every run and check, loosens none and adds one check, the link rate.

Changes
~~~~~~~

In the table, ``T`` is the bench's clock period in ns and ``P`` the interface's pacing period.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 bench
     - Grade bench
     - Reason
   * - Host pacing
     - At most 10 flits in any 11 cycles
     - At most ``P`` - 1 flits in any ``P`` cycles, with ``P`` = 1 / (1 - ``T``) rounded to the nearest integer (11 at 0.909 ns, 6 at 0.833 ns)
     - The host sends at the link's rate of one flit a nanosecond, whatever the block's clock
   * - Link round trip
     - 110 cycles, and 128 cycles in ``+test=replay128``
     - 100 ns, and 116 ns in ``+test=replay128``, rounded to the nearest cycle (110 and 128 cycles at 0.909 ns, 120 and 139 at 0.833 ns). The delay line to the host takes half the cycles, rounded down, and the one to the block the rest less one
     - The round trip is set by the link and the host, not by the block's clock
   * - Wait after each core reset of ``+test=reset_twice``
     - 110 cycles
     - One round trip
     - The stale init answers that the run counts are those still on the link
   * - ``FIGURE dram_gbps`` and the throughput of ``+test=replay128``
     - Bytes a cycle times 1.1
     - Bytes over the window's duration at ``T``
     - The figure is in GB/s at the bench's clock
   * - Pacing checks
     - ``phy_tx_valid`` is never high in 11 consecutive cycles, and while the link is down 10 requests go out in every 11 cycles
     - The same with ``P`` cycles and ``P`` - 1 requests
     - The pacing period is ``P`` at each grade
   * - Link rate (new)
     -
     - In any ``n`` consecutive cycles, at most 1 + ``n`` (``T`` + 0.0005) flits leave the block
     - The PHY cannot stall the block, so the block must never send faster than the link carries

The link-rate check allows a burst of one flit, because a pacing pattern sends its ``P`` - 1 flits back to back. Its tolerance of 0.5 ps a cycle covers the rounding of the period. The grades' periods are 10/11 ns and 5/6 ns, which the design descriptions give rounded down to the picosecond, and at the rounded period a full pattern of ``P`` cycles is 1 ps (0.909 ns) or 2 ps (0.833 ns) short of one nanosecond a flit. Without the tolerance, correct pacing at 0.833 ns would pass the limit after about 80 patterns. With it, a rate less than 0.06% above one flit a nanosecond is not seen. The bench prints ``P`` on its first line.

Results
~~~~~~~

The sign-off runs were made with copies of the grade's sign-off configuration whose design description was written by ``make grade-src`` in a build folder of their own. Run *grade-function-3* used the design description of release 1.1 with the grade's bench files and the release 1.1 configuration. Run *grade-function-5* was made in the simulator alone.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and clock
     - Checks
     - Result
   * - *grade-function-1*
     - The grade's, 0.833 ns
     - lock, design, bench, coverage, mutants
     - Every check passed. The bench patch was a first version, whose link-rate message gave three decimals
   * - *grade-function-2*
     - The grade's, 0.833 ns
     - lock, design, bench, coverage, mutants
     - Every check passed
   * - *grade-function-3*
     - Release 1.1, 0.909 ns
     - lock, design, bench
     - Every check passed
   * - *grade-function-4*
     - The grade's with the pacing period set back to 11 cycles, 0.833 ns
     - lock, design, bench
     - All twelve runs fail (see below)
   * - *grade-function-5*
     - The grade's, 0.830 ns, ``+test=workload`` in the simulator
     - bench
     - The run fails on the link-rate check alone (see below)
   * - *grade-function-6*
     - The grade's, 1.0 ns, ``+test=workload`` with the bench built by *grade-function-2*
     - bench
     - The run fails before it starts (see below)

.. list-table::
   :header-rows: 1

   * - Figure
     - *grade-function-2*
     - *grade-function-3*
   * - Mutants caught, all modules
     - 30 of 30
     - not run
   * - Mutants caught, control logic
     - 20 of 20
     - not run
   * - Line coverage
     - 99.56% (677 of 680)
     - not run
   * - Branch coverage
     - 98.38% (303 of 308)
     - not run
   * - ``dram_gbps`` of the workload run
     - 37.60 (1,615 transfers in 3,300 cycles)
     - 34.88 (1,635 transfers)
   * - Command latency, worst first and second command
     - 7 and 8 cycles, 35 commands checked
     - 7 and 8 cycles, 35 commands checked
   * - ``+test=replay128``
     - 139 cycles (115.8 ns), 34.57 GB/s, 116 flits outstanding at most
     - 128 cycles (116.4 ns), 33.36 GB/s, 117 flits outstanding at most
   * - Cycles of the ``reset_twice`` run
     - 29,572
     - 28,409
   * - Ring access offset in ``reset_twice``
     - 86 cycles, in a range of 72 to 120, from 15 of a burst of 51 flits
     - 79 cycles
   * - Twelve runs in Verilator, as timed by sign-off
     - 1.68 s
     - 1.67 s

Run *grade-function-1* gave the same figures as *grade-function-2*, with the twelve runs timed at 1.87 s. The logs of *grade-function-3* equal line for line those of the release 1.1 bench in run *eco-2* on the same RTL, apart from the first line, which now gives ``P``, and the line of ``+test=replay128``, which now gives the round trip in ns and whose throughput reads 33.36 instead of 33.35 GB/s, because the figure divides by 0.909 ns instead of multiplying by 1.1. In the simulator, started with ``+period_ns`` given, the twelve runs passed on the grade's RTL at 0.833 ns and on release 1.1's RTL at 0.909 ns.

Failing runs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - First failing checks
   * - *grade-function-4*
     - The grade's RTL with the transmit pacing period set back to 11 cycles, at 0.833 ns, so that the block sends 10 flits in 9.16 ns
     - Every run fails. The pacing check fails first, when the sixth request of the run goes out: ``phy_tx_valid high in 6 consecutive cycles`` at cycle 51. The link-rate check fails with the seventh: ``block sends faster than one flit a nanosecond: 1.1655 flits ahead of the link`` at cycle 52
   * - *grade-function-5*
     - The grade's RTL at 0.830 ns, so that the block sends 5 flits in 4.98 ns
     - ``block sends faster than one flit a nanosecond: 1.0005 flits ahead of the link`` at cycle 104 and every 60 cycles while the link is down, then in traffic, 70 errors in all. The pacing checks pass, and the 25 errors printed are all of the link-rate check
   * - *grade-function-6*
     - A clock of 1.0 ns, for which no pacing period exists
     - ``bench: no transmit pacing period for a clock of 1.000 ns`` and ``BENCH FAIL`` at time 0. The bench accepts periods from 0.5 to 0.98 ns

Miss
~~~~

The workload's throughput misses the grade's goal. Run *grade-function-2* gives ``dram_gbps`` 37.60, and the goal of the grade's sign-off configuration is at least 37.64, 98% of the 38.4 GB/s that one line every other cycle moves at 1.2 GHz. The bench passes, since the figure does not fail a run, but the goals check of a whole sign-off will fail on it.

The cause is the credit loop in cycles. *Specification of the host-link terminator*, "Credits and staging", sizes the pools (36 command and 28 data credits) for a loop of about 130 cycles at 1.1 GHz, of which 110 cycles are the link's 100 ns round trip. At 0.833 ns the same 100 ns is 120 cycles, so the loop is about 10 cycles longer, and the pools hold fewer flits than the loop needs at full rate. Fewer commands are then in flight (1,694 issued in the window against 1,782 in *grade-function-3*), and 35 of the window's 1,650 transfer slots stay empty against 15 in *grade-function-3*. In a diagnostic copy of the bench outside the repository, with the same RTL at 0.833 ns, a round trip of 110 cycles (91.6 ns) gave 38.11 GB/s, and the host alone at 10 flits in 11 cycles gave 37.74. Seeds 2 to 6 of the workload gave 37.37 to 38.21, so the goal lies inside the spread of the traffic. The bench's round trip and pacing are those of the interface and are not changed to reach the goal.

Not run
~~~~~~~

* Gate-level simulation of the grade's netlists, and a whole sign-off of the grade, whose goals check would judge the throughput.
* Coverage and mutants of the grade's bench on release 1.1's RTL.
* ``tb/run.sh`` gives every run ``+period_ns=0.909``, and the patch leaves it as it is. In the grade's copy it therefore runs the grade's RTL at the wrong clock, where the check of requests while the link is down fails. The grade's bench is run by sign-off, which applies the design description's period, or in the simulator with ``+period_ns=0.833``.

Credit pools as run options
---------------------------

Change B of the grade's credit loop (*Specification of the host-link terminator*, "Credit loop at 1.2 GHz"), which was evaluated and not released, grants 37 command and 29 data credits after link-up, and with these pools the first flit beyond a
pool is dropped (*Interface of the host-link terminator*, "Credits"). Its bench is the patch
``grade/hlt_1200_pools/tb.patch`` on the grade's bench, which ``make pools-src`` applies with the RTL patch in
its own copy. The pools are run options, ``+cmd_pool`` and ``+data_pool``, read at the start of a run like
``+period_ns``. Change B's design description gives every run ``+cmd_pool=37 +data_pool=29``. Releases 1.1
and 2.0 give none and run at the default pools of 36 and 28, where the bench sends the same flits and expects
the same results as the grade's bench.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Grade bench
     - Pools patch
     - Reason
   * - Credit pools
     - Constants of 36 command and 28 data credits
     - Set from ``+cmd_pool`` and ``+data_pool``, 36 and 28 when not given
     - The pools are a value of the design, and one bench checks releases 1.1 and 2.0 and change B
   * - Pool values (new check)
     -
     - A pool that is neither its ring's depth (36 command and 28 data entries) nor one more ends the run with ``BENCH FAIL`` at time 0
     - The staging run's expectation is defined for room for one flit beyond the pool or for none
   * - Flits beyond the pool in ``+test=staging``
     - The first is stored and issued, and the second is dropped. PROTOCOL_ERRORS is 1 and one credit never returns
     - The room beyond the pool is the command ring's depth plus one, less the command pool. With room for one the phase is unchanged. With no room both flits are dropped, PROTOCOL_ERRORS is 2 and two credits never return
     - Each kind holds one flit more than its ring's depth, in register 4, and change B's pools include that flit
   * - Flits due to be dropped, in the reference model
     - One sequence number
     - A queue of sequence numbers
     - The second flit beyond the pool is sent two cycles after the first, before the first reaches the block
   * - Data flits beyond the pool in ``+test=staging`` (new phase)
     -
     - Run only with a data pool of 29, after the command phase. While the controller refuses commands, 21
       command flits of two writes each are sent and then their 48 data flits, until the host has had no data
       credit for 200 cycles. Two data flits beyond the pool follow, with words that belong to no write. As in
       the command phase, the drops, PROTOCOL_ERRORS and the credits that never return follow from the data
       ring's depth plus one less the data pool, so both flits are dropped, PROTOCOL_ERRORS is 2 and two data
       credits never return
     - No other run fills the data ring, and a data ring without room for its pool passed every run
       (*pools-review-3*). At a data pool of 28 the first flit would be stored and its words would join the
       write data, and the run must stay that of the grade's bench, so the phase is left out there
   * - Credit taken by the host for a flit beyond the pool
     - A command credit
     - A credit of the flit's own kind
     - The data phase sends data flits beyond the pool

The room is derived from the command pool and the ring's depth, not from the clock, so the patched bench at
0.833 ns with the default pools still expects release 2.0's rule. Every other check that counts against the
pools follows the options with no change of its own: credits granted against the pools plus the flits
accepted, the grant of at least ``min(7k, pool)`` in the first ``k`` flits, the host's credits never above
the pools and back at the full pools when traffic has drained, the wait for the full grant at link-up, the
opening of the throughput window at the first credit beyond the pools, and the count of flits held in the
block before the first restart of ``+test=reset_twice``. The figures 36 and 28 in "Checks" are the default
pools.

Results
~~~~~~~

The sign-off runs used copies of the sign-off configuration of each release whose design description names
the patched bench. For change B it was written by ``make pools-src`` in a build folder of its own. The
thirty-six runs are the twelve of *pools-function-1*, *pools-function-3* and *pools-function-5*. Runs
*pools-function-4* and *pools-function-6* are the grade's bench without the patch, as the reference for the
logs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, clock and pools
     - Checks
     - Result
   * - *pools-function-1*
     - Change B, 0.833 ns, 37 and 29
     - lock, design, bench
     - Every check passed
   * - *pools-function-2*
     - Change B, 0.833 ns, 37 and 29
     - lock, design, bench, coverage, mutants
     - Every check passed
   * - *pools-function-3*
     - Release 1.1, 0.909 ns, 36 and 28
     - lock, design, bench
     - Every check passed, and the logs equal those of *pools-function-4*
   * - *pools-function-4*
     - Release 1.1, 0.909 ns, the grade's bench
     - lock, design, bench
     - Every check passed
   * - *pools-function-5*
     - Release 2.0, 0.833 ns, 36 and 28
     - lock, design, bench
     - Every check passed, and the logs equal those of *pools-function-6*
   * - *pools-function-6*
     - Release 2.0, 0.833 ns, the grade's bench
     - lock, design, bench
     - Every check passed
   * - *pools-function-7*
     - Change B, 0.833 ns, 36 and 28
     - lock, design, bench
     - All twelve runs fail (see below)
   * - *pools-function-8*
     - Release 2.0, 0.833 ns, 37 and 29
     - lock, design, bench
     - All twelve runs fail (see below)
   * - *pools-function-9*
     - ``+test=workload`` with the bench built by *pools-function-2*, at pools of 38 and 29, 35 and 28, and 36 and 30
     - bench
     - Each run fails before it starts (see below)
   * - *pools-function-10*
     - The twelve runs of releases 1.1 and 2.0 and of change B as in *pools-function-3*, *-5* and *-1*, in the simulator
     - bench
     - All 36 runs passed
   * - *pools-function-11*
     - Change B, 0.833 ns, 37 and 29, with the data phase
     - lock, design, bench
     - Every check passed
   * - *pools-function-12*
     - Change B, 0.833 ns, 37 and 29, with the data phase
     - lock, design, bench, coverage, mutants
     - Every check passed
   * - *pools-function-13*
     - Release 1.1, 0.909 ns, 36 and 28, with the data phase
     - lock, design, bench
     - Every check passed, and the logs equal those of *pools-function-4*
   * - *pools-function-14*
     - Release 2.0, 0.833 ns, 36 and 28, with the data phase
     - lock, design, bench
     - Every check passed, and the logs equal those of *pools-function-6*
   * - *pools-function-15*
     - Release 2.0, 0.833 ns, 37 and 29, with the data phase
     - lock, design, bench
     - All twelve runs fail (see below)
   * - *pools-function-16*
     - The faulty copy of *pools-review-3* at 0.833 ns, 37 and 29, with the data phase, in Verilator outside sign-off
     - bench
     - ``+test=staging`` fails (see below), and the other eleven runs pass

Every one of the thirty-six runs printed ``BENCH PASS``. The table gives the length of each run in cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 (*pools-function-3*)
     - Release 2.0 (*pools-function-5*)
     - Change B (*pools-function-1*)
   * - ``+test=workload``
     - 7,980
     - 8,060
     - 8,060
   * - ``+test=latency``
     - 4,636
     - 4,866
     - 4,866
   * - ``+test=crc``
     - 7,969
     - 8,144
     - 8,168
   * - ``+test=write_ahead``
     - 3,371
     - 3,570
     - 3,582
   * - ``+test=replay128``
     - 7,188
     - 7,387
     - 7,387
   * - ``+test=core_reset``
     - 7,177
     - 7,339
     - 7,423
   * - ``+test=ring``
     - 10,631
     - 11,469
     - 11,481
   * - ``+test=tags``
     - 6,242
     - 6,571
     - 6,571
   * - ``+test=reset_twice``
     - 28,409
     - 29,572
     - 29,572
   * - ``+test=link_rules``
     - 16,176
     - 17,231
     - 17,267
   * - ``+test=staging``
     - 7,155
     - 7,471
     - 7,459
   * - ``+test=slots``
     - 13,470
     - 14,338
     - 14,314

.. list-table::
   :header-rows: 1

   * - Figure
     - *pools-function-2*
     - *pools-function-3*
     - *pools-function-5*
   * - Mutants caught, all modules
     - 30 of 30
     - not run
     - not run
   * - Mutants caught, control logic
     - 20 of 20
     - not run
     - not run
   * - Line coverage
     - 99.56% (685 of 688)
     - not run
     - not run
   * - Branch coverage
     - 98.40% (307 of 312)
     - not run
     - not run
   * - ``dram_gbps`` of the workload run
     - 37.65 (1,617 transfers in 3,300 cycles)
     - 34.88 (1,635 transfers)
     - 37.60 (1,615 transfers)
   * - Command latency, worst first and second command
     - 7 and 8 cycles, 35 commands checked
     - 7 and 8 cycles, 35 commands checked
     - 7 and 8 cycles, 35 commands checked
   * - ``+test=replay128``
     - 139 cycles (115.8 ns), 35.20 GB/s, 116 flits outstanding at most
     - 128 cycles (116.4 ns), 33.36 GB/s, 117 flits outstanding at most
     - 139 cycles (115.8 ns), 34.57 GB/s, 116 flits outstanding at most
   * - Twelve runs in Verilator, as timed by sign-off
     - 1.66 s
     - 1.85 s
     - 1.79 s

*pools-function-1* gave the same logs and figures as the bench of *pools-function-2*, with the twelve runs
timed at 1.77 s. The logs of *pools-function-3* and *pools-function-5* equal line for line those of the
grade's bench on the same RTL and clock in *pools-function-4* and *pools-function-6*, apart from the
simulator's closing report, which gives the source line of ``$finish`` and the run time. With change B's
pools the workload run reaches ``dram_gbps`` 37.65 with seed 1, 0.01 GB/s above the goal of 37.64 GB/s of the
grade's sign-off configuration. Other seeds were not run with these pools.

Runs *pools-function-11* to *-16* used the patch with the data phase of ``+test=staging`` (commit af36a74),
set up as the runs before them. The reference logs for *pools-function-13* and *-14* are those of
*pools-function-4* and *-6*, which were not run again because the grade's bench and the RTL of releases 1.1
and 2.0 have not changed since. On change B's RTL only ``+test=staging`` differs from *pools-function-1*. Its
log gains the line ``host holds 0 data credits with 16 flits unsent; two more go without credit``, and the run
issues 42 more writes in 3,806 more cycles. The other eleven logs equal those of *pools-function-1*. At the
default pools the data phase is not run, and every log of *pools-function-13* and *-14* equals the grade
bench's apart from the simulator's closing report.

.. list-table::
   :header-rows: 1

   * - Figure
     - *pools-function-12*
     - *pools-function-13*
     - *pools-function-14*
   * - Mutants caught, all modules
     - 30 of 30
     - not run
     - not run
   * - Mutants caught, control logic
     - 20 of 20
     - not run
     - not run
   * - Line coverage
     - 99.56% (685 of 688)
     - not run
     - not run
   * - Branch coverage
     - 98.40% (307 of 312)
     - not run
     - not run
   * - ``dram_gbps`` of the workload run
     - 37.65
     - 34.88
     - 37.60
   * - Command latency, worst first and second command
     - 7 and 8 cycles, 35 commands checked
     - 7 and 8 cycles, 35 commands checked
     - 7 and 8 cycles, 35 commands checked
   * - Length of ``+test=staging``
     - 11,265 cycles
     - 7,155 cycles
     - 7,471 cycles
   * - Twelve runs in Verilator, as timed by sign-off
     - 1.58 s
     - 1.65 s
     - 1.46 s

*pools-function-11* gave the same logs and figures as *pools-function-12*, with the twelve runs timed at
1.52 s.

Failing runs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - First failing checks
   * - *pools-function-7*
     - Change B's RTL at the default pools, so that the block grants one credit of each kind more than the host expects
     - Every run fails at link-up: ``credits granted (35, 29) exceed the pools plus flits accepted (0, 0)`` at cycle 1076, and from cycle 1136 ``host holds 35 command and 29 data credits, beyond the pools``. The runs end with 5,974 to 30,523 errors
   * - *pools-function-8*
     - Release 2.0's RTL with ``+cmd_pool=37 +data_pool=29``, so that the block grants one credit of each kind less and takes the first flit beyond the pool
     - Every run fails at link-up: ``first sequenced flits grant only 35 command and 28 data credits after 5 flits`` at cycle 1076 and ``link did not come up with full credits (host up 1, credits 64)``. In ``+test=staging`` the phase beyond the pool also fails on the room rule: ``register 13 read 00000001, expected 00000002`` (PROTOCOL_ERRORS) at cycle 12898 and ``controller took a read to 00000209c0 that the host never sent`` at cycle 12974, the read of the first flit beyond the pool
   * - *pools-function-9*
     - Pools that no grade has
     - ``bench: each pool must be its ring's depth or one more, not 38 command and 29 data credits`` and ``BENCH FAIL`` at time 0, and likewise for 35 and 28 and for 36 and 30
   * - *pools-function-15*
     - Release 2.0's RTL with ``+cmd_pool=37 +data_pool=29``, as *pools-function-8*
     - Every run fails at link-up with the same first lines as *pools-function-8*. ``+test=staging`` ends with 49 errors, of which the bench prints the first 25, all before the data phase
   * - *pools-function-16*
     - The faulty copy of *pools-review-3*, whose data ring drops a credited flit once 28 are held, with the design's staging assertion left out
     - ``+test=staging`` fails in the data phase: ``register 13 read 00000003, expected 00000002`` (PROTOCOL_ERRORS) at cycle 8096, then ``command 337: expected write addr c512a3c110 wbe ffffffffffffffff, got write addr c512a3c110 wbe ffffffffffffffff tag 0 with wrong data`` at cycle 8232 and the same for commands 338 to 350, and ``traffic did not drain in 4000 cycles`` with ``host credits 37/28`` at cycle 12496. The run ends with 18 errors

Not run
~~~~~~~

* Coverage and mutants of the patched bench on the RTL of releases 1.1 and 2.0, and seeds other than 1.
* The data phase in the simulator. *pools-function-11* to *-16* ran in Verilator only.
* Gate-level simulation and the whole sign-off of change B, whose goals check judges the throughput.
* ``tb/run.sh`` passes no pool options, so in change B's copy it runs at the default pools and fails as in
  *pools-function-7*. Change B's bench is run by sign-off with its design description, or in the simulator
  with the options given.

Round trip of the grant of the depth plus one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gives 6 cycles (5.0 ns at 833 ps) as the shortest link round trip at which the grant of the ring
depth plus one holds (*Interface of the host-link terminator*, "Credits"). ``make pools-round-trip`` copies change
B's sources, applies ``grade/diag/attempts/round_trip_option.patch``, so that the bench takes the round trip as
``+round_trip_ns``, and runs ``+test=staging`` and ``+test=workload`` at 37 and 29 credits with the rings'
assertion on. A run fails on an assertion or without BENCH PASS. A diagnostic run of seed 1 at 5.0 ns (run
*round-trip-diag*, ``make diag-grade`` with the same patches) measured 2 cycles from the host to the receive pins
and 4 from the transmit pins back to the host's use of a credit, a round trip of 6 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Round trip
     - Staging run
     - Workload runs, seeds 1 to 56
   * - *round-trip-4*
     - 4 cycles (3.332 ns)
     - Pass
     - 53 fail on the staging assertion (the data ring at seed 1, the command ring at seed 2), 3 pass
   * - *round-trip-5*
     - 5 cycles (4.165 ns)
     - Pass
     - All pass
   * - *round-trip-6*
     - 6 cycles (5.0 ns), the interface's shortest
     - Pass
     - All pass, 37.25 to 37.46 GB/s in seeds 1 to 6
   * - *round-trip-7*
     - 7 cycles (5.831 ns)
     - Pass
     - All pass

The bench's random traffic does not reach the worst alignment that the interface derives for 5 cycles; the
staging port model finds it (*Protocol models of the host-link terminator*, "Staging port model"). The staging
run passes even at 4 cycles: its phases do not fill a ring while the other ring's arrivals hold the port. These
runs are not part of sign-off, whose bench stays at 100 ns.

Reading of the pools patch
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench patch was read hunk by hunk in the copy that ``make pools-src`` writes, against *Interface of the
host-link terminator* ("Grades", "Credits", "Initialization" and the PROTOCOL_ERRORS register) and
*Specification of the host-link terminator* ("Credits and staging", "Staging reads" and "Credit loop at
1.2 GHz"). The RTL patch was read only afterwards, to build the faulty copies below. Line numbers are those of
the hunk headers.

.. list-table::
   :header-rows: 1

   * - Hunk
     - Follows from
     - Loosens a check?
     - Finding
   * - ``hlt_ref_pkg.sv`` line 12, the pools become variables and the ring depths are added
     - "Credits", 36 command and 28 data entries with room for one flit more
     - No
     - The pools that the credit checks hold the block to now come from the run's options, so the design
       description sets them and the bench no longer fixes them. Without options every use reads 36 and 28
   * - ``hlt_ref_pkg.sv`` line 213, the flag and sequence number of the flit due to be dropped become a queue
     - "Credits", with a grant of the depth plus one the first flit beyond the pool is dropped, and so is the
       second
     - No
     - Each entry is one exact sequence number and is removed by the accepted flit that carries it, so the model
       expects no more drops than it has queued
   * - ``hlt_ref_pkg.sv`` line 290, the queue is emptied at a core reset
     - "Initialization"
     - No
     - As the flag before it
   * - ``hlt_ref_pkg.sv`` line 333, the queue is emptied at a host restart
     - "Initialization", commands abandoned at a restart
     - No
     - As the flag before it
   * - ``hlt_ref_pkg.sv`` line 429, the flit at the head of the queue is counted in PROTOCOL_ERRORS
     - PROTOCOL_ERRORS
     - No
     - Any other flit is accepted and its commands are expected at the controller as before, so a drop of a
       credited flit shows in the counter or at the controller port
   * - ``hlt_tb.sv`` line 395, each flit beyond the pool that is due to be dropped is queued when it is sent
     - As line 213
     - No
     - One entry for each flit sent
   * - ``hlt_tb.sv`` line 2876, the variable ``room``
     - None needed
     - No
     - A declaration only
   * - ``hlt_tb.sv`` line 2958, the phase beyond the pool in ``+test=staging``
     - "Credits" as edited in the working tree (room for the depth plus one, no room with a grant of the depth
       plus one when the command layer takes no flit of that kind)
     - No, in effect
     - The room is the command ring's depth plus one less the command pool, from the documents and not from the
       RTL. The phase holds ``mc_cmd_ready`` low and waits until the host has had no command credit for 200
       cycles, more than one credit loop, so the command layer takes no flit while the two arrive, as the
       interface requires. With room for one the statements are those of the locked bench. Until the host's
       count is raised by 2 less the room after the drain, it lies two credits below the true balance (one
       before), so the check that the host never holds more than its pools has that slack during the phase.
       The check of grants against the pools plus flits accepted has none and fails first, and the drain then
       requires exactly full pools
   * - ``hlt_tb.sv`` line 3160, the options ``+cmd_pool`` and ``+data_pool`` and the check of their range
     - "Credits", which names only the depth and the depth plus one
     - No, it adds a check
     - It ends the run at time 0 outside the range (*pools-function-9*). It admits 37 with 28 and 36 with 29,
       which no document names. Its comment cites the interface's grades, but the table in "Grades" gives no
       pools, and "Credits" gives 36 and 28 for both grades. The pools in use are not printed in the log

At the default pools the patched bench behaves as the locked one. Run *pools-review-1* built the grade's bench
and the patched bench on release 2.0's RTL in Verilator and ran the twelve runs of each at 0.833 ns. All 24
passed, and the logs are equal line for line apart from the source line of ``$finish`` in the closing report.

Run *pools-review-2* used a copy of change B's RTL with four faults of the command ring, each chosen by a
run option, and with counters of the most flits each ring held. It ran ``+test=staging`` at 37 and 29 with each
fault, and the twelve runs at 37 and 29 without one, which all passed. The design's own staging assertion was
left out of the copy so that the bench's checks are seen.

.. list-table::
   :header-rows: 1

   * - Fault in the command ring
     - First failing check
     - Errors
   * - None
     - ``BENCH PASS``
     - 0
   * - Full at 35 entries, so that a credited flit is dropped as well (a third drop)
     - ``register 13 read 00000003, expected 00000002``
     - 16
   * - A flit that meets a full ring overwrites the last entry, so that the last credited flit is lost and the
       second flit beyond the pool issues in its place (PROTOCOL_ERRORS reads 2)
     - ``command 303: expected read addr 00000209c0 tag 202, got read addr 0000020a40 tag 202``
     - 2
   * - A credit returned for each dropped flit
     - ``credits granted (262, 167) exceed the pools plus flits accepted (224, 138)``
     - 6,831
   * - One more credit lost after the drops
     - ``traffic did not drain in 4000 cycles`` with ``host credits 36/29``
     - 1

The expectation of two drops hides neither a third drop nor the drop of another flit, and the three credit
checks still bind with two credits missing. Note that when another flit is dropped in place of a flit beyond the
pool, PROTOCOL_ERRORS and every credit count read as expected. Only the check of command order catches it, and
only because each flit of the phase reads its own address.

One weakness was found. The patch derives the room and sends flits beyond the pool for the command kind alone,
although the data pool of 29 counts the data ring's register 4 in the same way. No run fills the data ring. In
*pools-review-2* the most data flits held against credits in any of the twelve runs at 37 and 29 was 21, against
37 command flits in the staging and tags runs. Run *pools-review-3* used a copy whose data ring is full at 27
entries, so that it holds 28 flits against a grant of 29 and drops a credited data flit once 28 are held. All
twelve runs passed on it. At the default pools the same fault leaves room equal to the pool, so the gap opens
with the grant of 29. That the data kind has the room its pool assumes therefore rests on the design's
assertion, which no run of the bench shows failing on the data ring. The data phase of ``+test=staging`` now
covers this gap, and the faulty copy of *pools-review-3* fails it in run *pools-function-16*.

The review runs used seed 1 in Verilator only, and were not repeated in the simulator. The pools 37 with 28 and
36 with 29 were not run. The faulty copies were built in a build folder and are not kept in the repository.

Release 1.3
-----------

In release 1.3 a REPLAY_TIMEOUT of 0 turns the replay timer off, and the ID register reads 0x484C5402
(*Interface of the host-link terminator*, "Replay timer off (release 1.3)" and "Registers"). The bench of release
1.3 is the patch ``eco/timer_off/tb.patch``, which ``make timer-off-src`` applies with the RTL patch to release
1.1's patched copy, the RTL and bench of release 1.2, in ``build/hlt_timer_off/src``. It keeps every run and check
of that bench and adds no run, so the design description still has twelve. The reference model's ID becomes
0x484C5402, and ``+test=link_rules`` gains a timer-off phase after its NAK phase. The phase first measures the
offset of a ring access in core cycles as the restart phase of release 1.1 does (see "Ring accesses aimed at a core
cycle"), 79 cycles with seed 1, and aims its writes and reads with it. Its four kinds of loss are armed only in
this phase.

Timer-off phase
~~~~~~~~~~~~~~~

In the table, ``n`` is the core cycle of a write's access, ``T`` the value written, ``a`` the cycle of an ack on
the receive pins, ``p`` the cycle of a new flit on the transmit pins and ``m`` the cycle in which a timer's replay
starts. Replay cycles are judged on the transmit pins, where a replay that starts in ``m`` appears a fixed number of
cycles later, or one more when that cycle is the last of the pacing pattern. The interface gives 5 cycles
("Replay"). The step ``timer_replay_latency`` measures the number rather than assuming it, and the bench finds the
pacing pattern's last cycle from the requests sent while the link is down. The steps run in this order, and most
end with every counter read against the reference model.

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
     - Expected
   * - ``timer_off_in_traffic``
     - A write of 0 in traffic of two reads to one write. The host holds its ack for 2,048 cycles (four periods
       of the reset value 512), then sends a nak five flits beyond its ack
     - No replay and REPLAY_TIMEOUTS unchanged while the ack is held; the nak starts one replay from its number,
       and no other follows in 1,024 cycles
   * - ``timer_replay_latency``
     - T = 400. Two reads are answered while the host is silent, so their flits stay outstanding from the first
       one's cycle ``p``. Then an ack of the first flit is placed so that its replay starts just after a pacing gap
     - The ack's replay gives the latency to the pins, which must lie between 1 and 9 cycles, and with it the
       first flit's replay must start in ``p - 1 + T``; REPLAY_TIMEOUTS reads 2
   * - ``timer_off_aimed``, three times
     - T = 400 and flits outstanding. An ack is placed so that the timer reads 0 in ``n``, ``n + 1`` or ``n + 2``
       (replay in ``a + 5 + T``), and a write of 0 is aimed at ``n``. The timer then stays off for 1,203 cycles
     - One replay from the oldest flit, on its expected pin cycle, for ``n`` and ``n + 1``; none for ``n + 2``;
       no replay while the timer is off
   * - ``timer_on_aimed``, after each of the three
     - A nonzero write while the timer is off, with T of about 350 chosen so that the read lands on a clear ring
       edge (348 or 349 with seed 1), and a read of REPLAY_TIMEOUTS aimed at ``m + 1`` (``m + 2`` after the write
       of 0 in ``n + 1``)
     - The first replay starts in ``m = n + 2 + T``, from the oldest flit. The read returns the count before it at
       ``m + 1`` and after it at ``m + 2``, and after the drain REPLAY_TIMEOUTS equals every timer's replay
   * - ``stall_tail_loss``
     - A write of 0, then one read. The last flit of its answer, a new flit of the block with no nak and nothing
       behind it, is dropped on the way to the host
     - The host sends no nak
   * - ``stall_replay_loss``
     - A write of 0, four reads, one flit to the host corrupted, and the replay of that flit dropped
     - The host sends exactly one nak
   * - ``stall_nak_loss``
     - A write of 0, four reads, one flit to the host corrupted, and the host's flit that carries the nak dropped
     - The host sends one nak, which never arrives
   * - ``stall_window_ack_loss``
     - A write of 0 and REPLAY_WINDOW 4. Two command flits of two reads each fill the window while the host is
       silent, and the host's first flit that would free part of it is dropped
     - Four flits stay outstanding
   * - After each stall step
     - 1,636 cycles (three periods of 512 and 100), then a write of 300 aimed at ``n``, then one read
     - No replay, no advance of the ack, no new sequenced flit and no move of the host's expected number over the
       1,636 cycles. After the write, one replay from the oldest flit starting in ``n + 302``; traffic then
       drains, REPLAY_TIMEOUTS reads 1, and every other counter reads the model's value
   * - ``timer_off_ring_reset_and_restart``
     - A write of 0, a ring reset of five ring cycles in traffic, then a restart of the link by the host. After
       each, the host holds its ack for 1,636 cycles
     - REPLAY_TIMEOUT reads 0 after each, no replay while the ack is held, REPLAY_TIMEOUTS 0
   * - ``timer_off_core_reset``
     - A write of 0, a core reset of 10 cycles in traffic, and a read of REPLAY_TIMEOUT aimed at the first cycle
       after it. After link-up the host holds its ack
     - The read returns 512. A timer's replay from the oldest flit within 612 cycles, counted in
       REPLAY_TIMEOUTS

The four stall steps are the cases of the interface, each with a loss of its own kind, as in the link model's
stall runs (*Protocol models of the host-link terminator*, "Replay timer off"). A step also fails when its loss did
not happen as planned, for example when the host sent a nak in ``stall_tail_loss``.

Results
~~~~~~~

The commits 2a42ca5 and 6919e9f named below belong to a history that was lost before it reached this repository;
the patch as it stood at 6919e9f landed in commit 36b5bae, and the release run *release-1.3* judged it (bench 16 of
16, coverage, mutants 30 of 30 and 20 of 20 in control logic, with the standard draw).

``tb/run.sh verilator +test=link_rules``, run on a copy patched as by ``make timer-off-src`` at commit 2a42ca5
with seed 1, passed in 71,654 cycles,
against 16,176 before the patch. The run is now the longest of the bench at 65 us of simulated time, within the
watchdog of 120 us. Its lines for the phase:

.. code-block:: text

   timer off: ring access 79 core cycles after its ring edge
   timer off in traffic: 256 flits outstanding after 2048 cycles without an acknowledgement, 0 replays
   timer replay on the transmit pins 5 cycles after it starts; a flit first sent at cycle 25128 replayed at 25532
   write of 0 in cycle 27294, timer restarted by an ack on the receive pins at 26889 reads 0 in n + 0: 1 replays, on the transmit pins at n + 5
   write of 349 in cycle 28702 with the timer off: first replay on the transmit pins at n + 357, REPLAY_TIMEOUTS read 1 in m + 1
   write of 0 in cycle 30462, timer restarted by an ack on the receive pins at 30058 reads 0 in n + 1: 1 replays, on the transmit pins at n + 6
   write of 348 in cycle 31870 with the timer off: first replay on the transmit pins at n + 355, REPLAY_TIMEOUTS read 2 in m + 2
   write of 0 in cycle 33752, timer restarted by an ack on the receive pins at 33349 reads 0 in n + 2: 0 replays
   write of 349 in cycle 35160 with the timer off: first replay on the transmit pins at n + 356, REPLAY_TIMEOUTS read 0 in m + 1
   stall after a lost flit that no later flit follows: flits 426 to 427 outstanding, the host expects 426; in 1636 cycles 0 replays, acknowledged 426, sent up to 427
   stall after a replayed flit lost again: flits 431 to 444 outstanding, the host expects 431; in 1636 cycles 0 replays, acknowledged 431, sent up to 444
   stall after a lost flit that carried a nak: flits 448 to 460 outstanding, the host expects 448; in 1636 cycles 0 replays, acknowledged 448, sent up to 460
   stall after a lost ack while the window is full: flits 464 to 468 outstanding, the host expects 468; in 1636 cycles 0 replays, acknowledged 464, sent up to 468
   core reset with the timer off: REPLAY_TIMEOUT read 512 in the first cycle after it, 1 timer replays with the acknowledgements held

With the timer read as 0 in ``n + 0`` or ``n + 1`` the replay reached the pins in ``n + 5`` and ``n + 6``, five
cycles after it started. The first replay after a nonzero write reached the pins in ``n + 2 + T`` plus five or six
cycles, the sixth where the pacing gap fell.

Error indications in host order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sign-off mutant run with another draw (``--seed 2``) on the patch of commit 2a42ca5 caught 29 of 30 mutants: the
write enable of the reorder buffer's per-line error flag, stuck at 1, survived, since no run let a line wait in the
buffer while another response with the other error indication was written. The patch therefore adds a phase to
``+test=tags``, after its drain. Reads are answered in pairs by local tag, the newer first and with the opposite
error indication to the older, so that the newer line waits while the older one is written, and the next pair
starts only once the newer read's response header is on the transmit pins. Four passes of 128 pairs make every one
of the 256 lines wait once with an error and once without, and the run fails if any of the 512 cases was not set
up. The reference model checks each response's error indication in host order. The controller model gains a
setting that answers one chosen tag alone. The tags run grows from 6,242 to 15,857 cycles.

On a copy of the RTL whose line 121 takes the intake's error flag in every cycle, the tags run fails in Verilator
and in the simulator (``expected host tag 03dd error 1, got 03dd error 0``), and it fails the same way with line 0
faulted instead. The other eleven runs pass on that copy. With the phase, sign-off's function checks catch 30 of 30
mutants and 20 of 20 in control logic with the standard draw and with ``--seed 2`` (commit 6919e9f). The phase
stands only in release 1.3's bench, so the same mutant can still survive a draw of another release's bench.

The commit of the patch reports the sign-off function checks of the level on it: lock, design, bench, coverage and
mutants pass, with 99.56% of lines, 98.38% of branches, 30 of 30 mutants and 20 of 20 in control logic, and all
twelve runs pass in Verilator and in the simulator. Whole sign-off run *timer-off-signoff-1* ran a draft of the
patch without ``timer_replay_latency`` (``+test=link_rules`` of 70,576 cycles), whose twelve runs also passed on the
synthesized and final netlists; the record run *timer-off-signoff-record* runs the committed patch with the
phase below.

Failing runs
~~~~~~~~~~~~

Each new check was seen to fail. Copies of the patched sources, each with one fault in the RTL, were built in
Verilator outside the repository and run with ``+test=link_rules`` of the patched bench, seed 1, at commit
2a42ca5. Every copy failed.

.. list-table::
   :header-rows: 1

   * - RTL
     - First failing checks
     - Errors
   * - Release 1.2's RTL, where a REPLAY_TIMEOUT of 0 restarts the replay in every cycle and ID reads 0x484C5401
     - In ``timer_off_in_traffic`` at cycle 19852: ``bench: too few flits outstanding while the host held its
       acknowledgement`` and ``1 replays from flit 574 with the timer off and no nak``, then ``REPLAY_TIMEOUTS went
       from 107 to 2351 with the timer off``. ``+test=ring`` on the same copy: ``register 00 read 484c5401,
       expected 484c5402``
     - 41; 3 in ``+test=ring``
   * - ``replay_timer_off`` without its register, so that the setting acts from ``n + 1``
     - In ``timer_on_aimed`` at cycle 29168: ``REPLAY_TIMEOUTS read 2 in cycle m + 1 of the first timer replay after
       a write of 349, expected 1`` and ``first replay after a write of 349 in cycle 28702 on the transmit pins at
       28708, expected 29059``, since the timer, loaded with 0 while off, replays at once. Then ``0 replays for a
       timer that reads 0 in cycle n + 1 of a write of 0``
     - 11
   * - ``replay_timer_off`` one cycle late, from ``n + 3``
     - In ``timer_off_aimed`` at cycle 30576: ``timer replay of cycle 30463 on the transmit pins at cycle 30469,
       expected 30468``. Then ``timer replay at cycle 33759, after a write of 0 in cycle 33752``, an expiry in
       ``n + 2`` that still replays
     - 9
   * - The timer not reloaded while off, so that it counts down to 0 and waits there
     - In ``timer_on_aimed`` at cycle 29168: the same two lines as the fault without the register, with the replay
       on the pins at 28709. Every stall then ends 300 cycles early: ``replay after a lost flit that no later flit
       follows from 426 on the transmit pins at 38324, expected from 426 at 38624``, and the same for the other
       three
     - 9

No fault touches the ring crossing, and the measured offset was 79 cycles in every copy. The aimed steps catch
each fault of the timer to the cycle, and the stall steps, which judge the replay after the write that ends each
stall, fail on all three as well.

Not checked
~~~~~~~~~~~

* A core reset of one cycle, after which ``replay_timer_off`` can still be set in the first cycle out of reset.
  The bench's reset lasts 10 cycles, and the integration notes ask for at least four. The four-state check of
  ``make timer-off-own-checks`` names the register (``XPROP_REGISTERS``) and finds it known at every ``clk`` edge
  after a core reset of 8 cycles from an all-X start, and its planted fault, the register holding its own value,
  fails; a reset of one cycle is not simulated there either.
* The end of a stall by a later flit, which the interface allows in the first and last case. Every stall step
  ends with the write.
* A write of 0 while a replay runs, and the edges of a write in any traffic other than the quiet link of the
  aimed steps.
* Seeds other than 1.

The model targets (``make model`` with the timer-off link model, and ``make model-timer-off-stall``) run outside
the bench and CI. *Protocol models of the host-link terminator*, "Replay timer off", gives what each must find.

Running
-------

``make bench`` builds the bench once in Verilator and runs every plusargs entry of the design description, and ``make bench-sim`` runs them in the simulator. A single run is ``tb/run.sh verilator +test=crc``. The bench of release 1.1 runs the same way in the patched copy, after ``make eco-src``: ``cd build/eco/src && tb/run.sh verilator +test=reset_twice``. The bench of release 1.3 runs in its own copy after ``make timer-off-src``: ``cd build/hlt_timer_off/src && tb/run.sh verilator +test=link_rules``. The bench takes ``+seed=N`` for other traffic (default 1). Outside sign-off, the kit's clock-gate cell is modelled by ``tb/models/icg_cell.sv``, which sign-off replaces with its own cell models.

Release 3.0
-----------

Release 3.0 (``hlt_r128``) has a replay depth of 128. REPLAY_WINDOW resets to 128 and stores a written 32-bit
value of 0 or above 128 as 128, and the ID register reads 0x484C5412 (*Interface of the host-link terminator*,
"Replay" and "Registers"). Its bench is the patch ``derivative/r128/tb.patch``, which ``make r128-src`` applies after the
derivative's design and RTL patches to release 1.3's patched copy, in ``build/hlt_r128/src``. It keeps every run
and check of release 1.3's bench and adds no run, so the design description still has twelve. The design patch
adds ``+replay_depth=128 +id_value=484C5412`` to every run.

Changes
~~~~~~~

The bench takes the depth and the ID as run options, as it takes ``+period_ns``. Without them it behaves as
release 1.3's bench.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Use
   * - ``+replay_depth=N``
     - 256
     - REPLAY_WINDOW after a core reset and in the reference model's write rule, the window that the transmit
       checks start from after each reset, the value restored after the slots run and the lost-ack stall, and
       the window writes of the ring run (0, ``N`` + 44, ``N`` - 56 and ``N``, which are 0, 300, 200 and 256 at
       the default)
   * - ``+id_value=H``
     - 484C5402
     - The reference model's ID
   * - ``+no_wait_at_binding``
     - Off
     - Judges the binding round trip of ``+test=replay128`` by the checks of the 116 ns case, which must then fail

At a depth other than 256, ``+test=replay128`` runs the round-trip cases below with REPLAY_WINDOW at its reset
value, and then the full-window replay and four corrupted flits to the host as before. At 256 it runs as in
release 1.3, with REPLAY_WINDOW written to 128 at a round trip of 128 cycles.

Round trip
~~~~~~~~~~

The bench counts the flits outstanding in two ways whenever the block sends a new sequenced flit on the transmit
pins in cycle ``p``. At the pins, the count runs from the newest acknowledgement on the receive pins up to cycle
``p``. In the block's own count it runs from the newest one up to cycle ``p - 7``, the last that the block can
have acted on when it took the flit (an acknowledgement in cycle ``n`` acts in ``n + 4``, and the flit was taken
in ``p - 2``). The own count must never exceed REPLAY_WINDOW. A pacing slot (every cycle but the last of the
pacing pattern) that carries no sequenced flit while no replay runs and the own count equals the window is
counted as a slot lost to the window.

Transmit takes at most 10 flits in any 11 cycles, so ``k`` cycles hold at most ``k - floor(k/11)`` flits at the
pattern's worst alignment. An entry is held for the round trip ``R`` plus 7 cycles, and 7 cycles hold at most 7
flits, so the bound at the pins is the window less 7, 121 at 128.

.. list-table::
   :header-rows: 1

   * - Case
     - Round trip
     - Derived from the interface
     - Checks
   * - No wait
     - 128 cycles, 116.4 ns (116 ns is 127.6 cycles)
     - Own count at most 135 - 12 = 123, at the pins at most 128 - 11 = 117
     - Own count below 128, at the pins below 121, no slot lost
   * - Binding
     - 137 cycles, 124.5 ns
     - At full pacing 144 cycles would need up to 144 - 13 = 131 entries
     - Own count reaches 128, at the pins at least 121, at least one slot lost

The longest round trip that the window covers at full pacing is 128 x 11/10 - 7 = 133.8 cycles (121.6 ns) on
average, and 133 cycles (120.9 ns) at the worst alignment. The bench computes the binding round trip as that
average limit rounded up plus 3 cycles, about 3 ns beyond it. Each case runs workload traffic, drained between
the two while both delay lines are empty. The counts hold over the whole case, traffic and drain. The rate of
sequenced flits is taken over 1,600 cycles after 600 cycles of traffic and printed as ``FIGURE link_gbps_no_wait``
and ``FIGURE link_gbps_binding`` (64 bytes a flit, so the link's full rate is 64 GB/s).

Full window through the wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At depth 128, release 1.3's runs already replay a full window of 128 flits: the timer's replays while the host
is silent in ``+test=crc`` (from flit 761) and two in ``+test=link_rules`` (from flits 114 and 104). None of these
replays crosses the wrap of the sequence number from 1023 to 0. After the binding case, ``+test=replay128``
therefore waits until the host expects a sequence number from 960 to 1023, holds its acknowledgements there, and
lets the window fill. The timer's replay after 512 cycles must start from the held number with exactly 128 flits
outstanding, so that it reads every entry of the buffer, and it must run to the newest flit across the wrap of
the sequence number from 1023 to 0. Every replayed flit is compared with its first transmission, as in every run.
REPLAY_TIMEOUTS must read 1 at the end of the run.

Results
~~~~~~~

The runs were made on commit cabe5e6, whose design and RTL patches of the derivative are those of commit e782317,
with the bench patch and ``derivative/bench.mk`` as in this commit, in Verilator 5.046 with seed 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - *r128-tb-defaults-1*
     - ``tb/run.sh verilator`` in a copy of ``build/hlt_timer_off/src`` with the bench patch applied
     - Release 1.3's RTL. Twelve of twelve pass, and every log equals line for line that of release 1.3's bench
       on the same copy, apart from the simulator's closing report
   * - *r128-bench-1*
     - ``make r128-bench``
     - Twelve of twelve pass, 2.9 s in all (``+test=replay128`` 0.24 s, ``+test=link_rules`` 0.90 s)
   * - *r128-bench-sim-1*
     - ``make r128-bench-sim``
     - Twelve of twelve pass in the simulator, 4.4 s in all, with the same figures
   * - *r128-window-bad-1*
     - ``make r128-window-bad``
     - The binding case fails three checks (below), ``BENCH FAIL replay128: 3 errors``, and the target passes
   * - *r128-tb-check-bench-1*
     - ``signoff run signoff/hlt_r128.toml --only bench --out build/hlt_r128/tb-check/bench``
     - PASS, 16 of 16 items, 67 s with the build; the twelve runs simulate in 1.98 s
   * - *r128-tb-check-coverage-1*
     - ``signoff run signoff/hlt_r128.toml --only coverage --out build/hlt_r128/tb-check/coverage``
     - PASS, lines 99.56% (679 of 682), branches 98.38% (303 of 308), as in release 1.3
   * - *r128-tb-check-mutants-1*
     - ``signoff run signoff/hlt_r128.toml --only mutants --out build/hlt_r128/tb-check/mutants``
     - PASS, 30 of 30 and 20 of 20 in control logic, one proved equivalent in each draw and two set aside (an
       address bit of a replay macro inverted at every access, and the replay read enable stuck at 1)
   * - *r128-tb-check-mutants-2*
     - The same with ``--seed 2`` and ``--out build/hlt_r128/tb-check/mutants-seed2``
     - PASS, 30 of 30 and 20 of 20, no survivor

The lines of ``+test=replay128`` in *r128-bench-1*:

.. code-block:: text

   window 128: round trip at most 133.8 cycles (121.6 ns) at full pacing
   round trip 128 cycles (116.4 ns), window 128: at most 117 flits outstanding at the pins (bound 121) and 123 in the block's own count, 0 pacing slots lost to the window
   round trip 128 cycles: 1368 sequenced flits in 1600 cycles, 0.941 a ns (60.2 GB/s); 33.35 GB/s at the controller
   round trip 137 cycles (124.5 ns), window 128: at most 125 flits outstanding at the pins (bound 121) and 128 in the block's own count, 16 pacing slots lost to the window
   round trip 137 cycles: 1296 sequenced flits in 1600 cycles, 0.891 a ns (57.0 GB/s); 31.37 GB/s at the controller
   full window: acks held at 960, 128 flits outstanding, replay from 960 at cycle 9523, 1 replays
   sent 4864 new flits, 128 flits outstanding at most, 5 replays

At 116.4 ns the counts equal the derived maxima, 117 and 123, so transmit ran at full pacing for at least a round
trip and the window still kept 5 entries to spare. At 124.5 ns the own count reached the window and 16 pacing
slots were lost. The rate of sequenced flits stays below 64 GB/s in both cases because transmit is at full pacing
only in stretches with this traffic. Of the drop from 60.2 to 57.0 GB/s, the 16 lost slots account for at most
0.7 GB/s, and the rest comes from the longer credit loop, which also lowers the DRAM rate from 33.35 to
31.37 GB/s. A window that binds all the time at 137 cycles would give 128 flits in 144 cycles, 62.6 GB/s. The
workload run reads ``FIGURE dram_gbps`` 34.88 at 100 ns, as in release 1.3. The other runs keep release 1.3's
cycle counts except ``+test=crc`` (7,947 against 7,969), ``+test=ring`` (10,609 against 10,631, from its window
writes) and ``+test=link_rules`` (71,456 against 71,654).

Failing runs
~~~~~~~~~~~~

Each new check was seen to fail. Copies of ``build/hlt_r128/src``, each with one planted fault, were built and
run with the derivative's options under ``build/hlt_r128/tb-work``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs and first checks
   * - None, with ``+no_wait_at_binding`` (*r128-window-bad-1*)
     - ``+test=replay128``: ``round trip 137 cycles: 128 flits outstanding in the block's own count, window 128``,
       ``125 flits outstanding at the pins, not below the bound 121`` and ``flits waited for the window in 16
       pacing slots``
   * - The window one flit short (``window_open`` compares one more than the count)
     - ``+test=replay128``: ``round trip 137 cycles: at most 127 flits outstanding in the block's own count,
       window 128``, ``no flit waited for the window``, and the full-window replay with 127 flits outstanding.
       ``+test=link_rules`` and ``+test=slots`` fail as well
   * - REPLAY_WINDOW stores values up to 256, and ID reads 0x484C5402
     - ``+test=ring``: ``register 03 write returned 000000ac, expected 00000080`` and ``register 00 read
       484c5402, expected 484c5412``; ``+test=workload`` on the ID
   * - Release 1.3's RTL (depth 256) run with the derivative's options
     - ``+test=replay128``: REPLAY_WINDOW read 256, the own count at 131 in the binding case, flits sent with 129
       and more outstanding against a window of 128, and a full window of 256

Readings
~~~~~~~~

* The interface lets a flit take a freed entry in ``n + 5`` at the earliest. The binding case requires the own
  count to reach the window, which holds only if a waiting flit is taken in that cycle, as the specification's
  derivation of ``R`` + 7 assumes. A block that took it later would fail there.
* At 116 ns the bench runs 128 cycles (116.4 ns), the round trip of release 1.3's replay run, which lies above
  116 ns.

Not checked
~~~~~~~~~~~

* Whether a flit was ready in a lost slot. The bench cannot see it, so in the binding case a slot counts
  whenever the own count is at the window. In the no-wait case the own count stayed below the window, so no slot
  could count.
* A block that waits short of the window at 116 ns is caught only by the binding case, whose own count then
  stays below 128, and by the window's register reads.
* Round trips between 128 and 137 cycles, the exact limit of 133 cycles, other seeds, and the round-trip cases
  on netlists (sign-off's gate-level runs were not run here).
* A REPLAY_WINDOW write whose bits 8:0 differ from its value, such as 513. The interface compares the whole
  32-bit value ("Registers"), whereas the reference model applies the rule to bits 8:0. The bench writes no value
  above 511, so the two never differ in a run.

The bench of release 3.0 runs in its copy after ``make r128-src``:
``cd build/hlt_r128/src && tb/run.sh verilator +test=replay128 +replay_depth=128 +id_value=484C5412``.

Releases 1.4, 2.1 and 3.1
-------------------------

Each of the three benches is its released level's bench with one phase more at the end of the ``core_reset`` run
(``eco/ring_hold/tb.patch`` for release 1.4, ``grade/hlt_1200_ring_hold/tb.patch`` and
``derivative/r128_ring_hold/tb.patch``). The bench already has twelve runs, sign-off's limit, so the phase has no
run of its own. It locks ``ring_clk`` to a whole number of core periods (11 at 909 ps, 9.999 ns, and 12 at
833 ps, 9.996 ns), with its rising edge a third of a core period after a core edge, so that the core cycle of each
access follows from the ring edge of the request's first byte by the cycle rules of *Interface*, "Packets".

Every case sends one ring request and aims a core reset at its access:

.. list-table::
   :header-rows: 1

   * - Requests
     - Resets
     - Outcome checked at the ports
   * - A read of REPLAY_WINDOW after a write of a value other than its reset value, a write of REPLAY_WINDOW, and
       a read of CRC_ERRORS after a burst of CRC errors
     - ``rst_n`` sampled low 0 to 12 cycles after the access, held 4, 30 and 5 + 2 x (start) cycles (the counter
       read with the last length alone)
     - One response, with the value of the access before the reset; for the write, REPLAY_WINDOW read back at its
       reset value, so the write was not applied again
   * - The same three
     - ``rst_n`` sampled low 1 to 6 cycles before the access, held 4 cycles, and 1, 2, 16, 31 and 32 cycles
       before it, held 30 cycles
     - One response, with the value after the reset; for the write, the written value read back
   * - Any of them
     - Where the late cycle of the synchronizer ("or one later") would put the access on the other side of the
       reset's arrival at the registers
     - One response, with either value, and a write applied at most once

That is 124 cases at each level, of which 91 are accessed before the reset, 27 after it and 6 fall in what the
bench takes as the open cycle (all 6 accessed after the reset in these runs). Every response must begin exactly 6 ``ring_clk`` cycles
after its request's last byte when no reset is near, and a second response to one request fails the run. After
the phase the link must come up again and traffic drain with every counter at its model value.

On the unmended RTL, the released levels' sources with only the bench patch applied, the phase fails at every
level: 67 of the 124 cases at release 1.3's and 3.0's RTL and 72 at the grade's, the first of them

::

  read of REPLAY_WINDOW accessed in cycle 7592 or 7593, rst_n sampled low from cycle 7592 for 4 cycles: returned 00000100, expected 00000035, the value before the reset
  write of REPLAY_WINDOW accessed in cycle 7966 or 7967, rst_n sampled low from cycle 7966 for 4 cycles: REPLAY_WINDOW read 0000005a after the reset, expected 00000100

The read was accessed again after the reset and returned the reset value, and the write was applied a second
time after the reset. With the RTL patch every run of the three benches passes, the other eleven runs line for
line as on the released bench. Sign-off's bench, gate-level, coverage and mutant checks run the patched bench
on each level.

Each check of the phase was also seen failing on a fault planted in a scratch copy of release 1.3's mended
sources: an extra acknowledge register in the ring node (a response 7 ring cycles after the request's last
byte), a node request one ring cycle late (a second response), the access without its reset term (a held-off
write read back at the reset value, 5 cases), and ``rst_n`` driven one cycle late by the bench (its check of the
sampled reset edges).

The bench counts a core cycle from the rising edge that starts it, and names the sampling of ``rst_n`` after the
edge that samples it, one cycle later than the interface, which names the cycle that the edge ends. Its boundary
is therefore one cycle late. With ``rst_n`` sampled low at the access's predicted cycle (start 0), the interface
leaves the outcome open, since a late synchronizer puts the access in reset, and the bench demands the value
before the reset, which the design gives in simulation. One cycle earlier (start -1) the interface gives the
value after the reset, and the bench accepts either. The 6 open cases of each level are those at start -1, and
all of them ended after the reset, as the interface says.

Not checked: the read data's stability itself, which a zero-delay simulation cannot show, since it samples the
old value at a shared edge; it follows from each request being accessed once. Ring resets during the phase, and
the power-up case of both resets together, are covered only by the runs that were there before. The
phase stretches one low phase of ``ring_clk`` to lock it, so one ring period is up to about 11.2 ns, and the time
of a response after a reset, which the interface leaves free, is bounded only by the ring master's timeout of
600 ring cycles.
