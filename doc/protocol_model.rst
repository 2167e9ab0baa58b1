Protocol models of the host-link terminator
===========================================

The link rules of *Interface of the host-link terminator* (section "Link layer") and the receive pipeline of *Specification of the host-link terminator* are checked with two Murphi models, which the Rumur model checker explores exhaustively. Each model is kept at the smallest size at which flits collide. ``make model`` generates each checker, compiles it with ``-O2 -mcx16`` and runs it on four threads. It fails when a property is violated or a model runs longer than five minutes. The models are not run in CI.

Link model
----------

``model/link.m`` holds the link layers of the host and of the block, the two flit channels between them, and behind the block's link layer the two staging rings, the command layer and the controller. The host's link layer follows the block's rules, and its reaction to init flits is the one that "Initialization" gives for a host. Each channel delivers flits in order, and the flit at its head can be taken with a good CRC, taken with a bad CRC, or lost. The replay timer of either side may fire at any time while flits are outstanding, which covers every value of REPLAY_TIMEOUT. The block may be reset at any time, up to a bound.

The block returns a credit when the command layer takes a flit, and sends it in the next sequenced flit, or in an empty command flit when no response waits. A write issues only together with its data flit, and a read's response is queued when the controller returns its data, later than the read's credit. Each read response or write completion travels in one sequenced flit.

Every state explored is one of two scenarios, each with a window of one or two flits:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Commands
     - Core resets of the block
   * - Traffic
     - A write, then a read
     - None
   * - Reset
     - One write
     - Up to two, at any time

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Block
   * - Sequence numbers
     - Modulo 8
     - Modulo 1024
   * - Outstanding flits on either side (REPLAY_WINDOW)
     - 1 or 2
     - 1 to 256
   * - Flits in flight in each direction
     - 2
     - One round trip
   * - Command and data credit pools
     - 1 and 1
     - 36 and 28
   * - Credits of each kind in one flit
     - 1
     - 7

A host that restarts abandons every command that it has sent and that has not completed, and does not send it again.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Violated when
   * - Staging never overflows
     - A flit is accepted into a full ring, the host's credits exceed a pool, or the block returns a credit beyond its pool
   * - No command is lost
     - The host frees a command or data flit that the block never accepted, or a command issues while an earlier one has neither issued nor been abandoned
   * - No command issues twice, and host order is kept
     - A command issues a second time, after a later one, or after the host has abandoned it
   * - Every response arrives once
     - The host takes a response to a command that is not outstanding, or takes one twice, or the block frees a response flit that the host never took
   * - No unexpected flit
     - The host receives an init flit with the up flag or a data flit, or the block receives an init flit with the flag at 0
   * - No deadlock
     - A state is reachable from which no state is reachable in which every command has completed or been abandoned at a reset

The model leaves out a reset of the host, read data in data flits of their own, response packing, pacing, tag exhaustion and changes of REPLAY_WINDOW during traffic. Its runs are short, so sequence numbers do not wrap within one link initialization. Wrapping is covered by the bench's replay run at depth 128.

Receive pipeline model
----------------------

``model/rx_pipeline.m`` advances the receive path one core clock cycle per step, from register 3 (sequence check and accept) through staging and the command layer to the controller port. In every cycle the inputs are chosen freely:

* the host's flit: none, a new command flit with one or two commands, a new data flit, or the next flit of a replay, each with a good or a bad CRC;
* whether the host's replay timer fires;
* whether the block's acknowledgement, its waiting NAK and the credits returned so far reach the host, or the NAK alone is lost;
* ``mc_cmd_ready``, and the release of a read tag.

The host sends within its credits and its window, and its commands alternate write and read. It may send data flits before or after the commands of their writes. The state is the expected sequence number, the NAK-once flag and a waiting NAK, register 3, both staging rings with the staging read in flight, register 4 of each kind, the credits returned and not yet at the host, the slot decoder, the data words held in the gearbox, the controller port register and the read tags in use.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Block
   * - Sequence numbers
     - Modulo 8
     - Modulo 1024
   * - Host window
     - 4
     - Up to 256
   * - Command ring and pool
     - 3
     - 36
   * - Data ring and pool
     - 3
     - 28
   * - Commands
     - Write, read, write, read, one or two a flit
     - Two a flit
   * - Line and data flit
     - 3 words and 2 words, so a line can span two flits
     - 8 words and 7 words
   * - Read tags
     - 1
     - 256

A pool of three is the smallest at which a command flit can be accepted while one waits in register 4 and one in the ring, and four commands are the fewest that also keep the slot decoder busy.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Violated when
   * - Staging never overflows
     - A flit is accepted into a full ring, or the host's credits exceed a pool
   * - No flit is lost or overtaken in staging
     - A staged or bypassed flit is written into a register 4 that still holds a flit, or a command or data flit reaches the command layer out of order
   * - Commands issue in host order, each once
     - The controller takes a command other than the next in host order
   * - No deadlock
     - A state is reachable from which the controller can no longer take every command

The model leaves out register stages 1 and 2, which only delay the flit, link initialization and resets, the transmit side (replaced by the feedback input above), slot errors and the tag map's write queue. Stage 6 is merged into the step from the slot decoder to the controller port register, so the model does not check the latency limit.

Readings of the documents
-------------------------

Where the documents leave a choice, the models take the reading below. The rules that the models add are under *Findings*.

.. list-table::
   :header-rows: 1

   * - Question
     - Reading
   * - Outstanding window for ack and nak values
     - From the oldest unacknowledged sequence number to the next new one, both included
   * - An acknowledgement that frees the flit at the replay pointer
     - The replay continues from the oldest flit left, and ends if none is left
   * - Fields of a replayed flit
     - The ack and nak of the time the replay is sent, every other field of the first sending. A replayed flit that kept its first ack could carry one that is more than 1024 less the window behind, after a long REPLAY_TIMEOUT, and the window test would then free flits that the host never received. At the model's size both readings pass.
   * - When an acknowledgement is due
     - When ``ack`` differs from the value in the last flit sent, or a NAK waits
   * - Init answers
     - A host answers every init flit with the flag at 0 by one init flit with the flag at 1, and sends nothing else while that answer waits
   * - "The ring of its kind is empty" for the bypass
     - No entry is in the ring and no read of the ring is in flight
   * - "The command layer can take it" for the bypass
     - Register 4 of that kind is empty, or is taken by the command layer in the same cycle
   * - Staging reads
     - A read is issued in a cycle without a staging write, only into a register 4 that is free at the end of that cycle. The data lands in register 4 at the end of the next cycle. When both rings can be read, the reads alternate.
   * - When the command layer takes a flit
     - A command flit when the slot decoder is empty at the end of the cycle, and a data flit when the gearbox holds less than a line after the cycle's issue

Findings
--------

Stale init answer after two core resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the initialization of the interface, the link model fails in the reset scenario, first with a credit returned beyond the pool. The block sends init flits at every opportunity while it is down, and the host answers each of them, so answers to a first reset are still in flight when the block comes up. A second reset in that interval lets a stale answer bring the block up again without the host having restarted:

#. The block is reset. It sends init flits I1 and I2 with the flag at 0.
#. The host restarts on I1 and answers A1, then restarts on I2 and answers A2.
#. The block comes up on A1 and grants its pools in sequenced flit 0, which the host accepts.
#. The host sends a command flit with sequence number 0 (a write).
#. The block is reset again before A2 arrives.
#. The block comes up on A2 before any of its new init flits has reached the host, grants its full pools again, and accepts the host's flit 0.
#. Taking the write returns its credit on top of the full grant, so the block has granted more than its pool.
#. The host never learns of the second reset. It expects flit 1 from the block and drops the block's new flit 0, which carries the write completion, as a duplicate. Its acknowledgement 1 then frees that flit at the block, so the completion is lost, as is every command that the block held at the second reset.

Rule: every init flit carries the number of core resets, modulo 512, in bits 11:3 of its header. The host's answer carries the number of the init flit it answers, and the block comes up only on an answer that carries its current number. A stale answer is at most one round trip old, and 512 resets take well over 1,500 cycles, so nine bits cannot alias. The link model passes with this rule (constant ``INIT_EPOCH``).

A bench case for it resets the block a second time after the host has sent a write and while answers to the first reset's init flits are still in flight. It checks that the host restarts after the second reset, that the write either completes or is abandoned at that restart and never issues after it, and that the credits granted after the link comes up never exceed the pools.

Duplicate without acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without an acknowledgement for a duplicate, the link model deadlocks with a window of one flit. A lost acknowledgement is never sent again, because nothing makes it due:

#. The host sends command flit n with a write. Its window is then full, so the write's data flit waits.
#. The block accepts flit n. The idle flit that carries ``ack`` n+1 is lost or arrives at the host with a bad CRC.
#. The host's replay timer resends flit n. The block drops it as a duplicate. Its ``ack`` has not changed since its last flit, so it sends nothing.
#. Step 3 repeats. The write waits in the command layer for data that the host cannot send.

The same happens with the roles exchanged, when the block's window is full of flits that the host has accepted and the host's last acknowledgement is lost. At full size this needs only a full window and a receiver with nothing new to send, for example a host that waits for its responses while the block's window is full.

Rule: a received duplicate makes an acknowledgement due, so the receiver sends its current ``ack``, in an idle flit if no other flit is ready. The link model passes with this rule (constant ``DUPLICATE_ACK``).

A bench case for it has the host hold back a write's data until the write's command flit is acknowledged, corrupts the block's only flit that carries that acknowledgement, and checks that the block answers the host's replay of the command flit with the acknowledgement and that the write then issues.

Bypass during a staging read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a ring counts as empty once its last entry has been read from the macro, the receive pipeline model fails: a bypassed command flit and the staged flit land in register 4 in the same cycle.

#. Command flits C1 (a write), C2 (a read) and C3 (a write) arrive. C1 bypasses and waits in the slot decoder for its line, C2 bypasses into register 4, and C3 is written to the command ring because register 4 is full.
#. The data flits of the first line arrive, the write issues, and in the same cycle the command layer takes C2 from register 4. No flit is staged in that cycle, so the ring's read of C3 is issued.
#. In the next cycle command flit C4 is accepted. The ring holds no other entry, so C4 bypasses into register 4 while C3's read data lands there.

This reading is rejected: a ring counts as empty only when no read of it is in flight (constant ``BYPASS_SEES_READ``), and the model passes.

A bench case for it sends C1 to C3 back to back, then the data of C1's write, then C4, and moves C4 one cycle at a time across the cycles around the write's issue. It checks that the controller takes every command once and in host order.

Design review findings
~~~~~~~~~~~~~~~~~~~~~~

The receive pipeline model covers finding R1 with separate rings and data sent before or after its command, and finds no deadlock. The link model covers R3, and showed that R3's init handshake needs the reset number above. For R5, the link model fails when the block uses the ack and nak fields of accepted flits only, which is the failing behaviour of that finding.

Runs
----

Times are wall-clock on four threads of a shared 15-core machine. A failing run stops at the first violation, and the states it explores before that vary from run to run with thread timing.

.. list-table::
   :header-rows: 1

   * - Model and setting
     - States
     - Rules fired
     - Time
     - Result
   * - Link
     - 5,404,054
     - 41,975,838
     - 109 s
     - Pass
   * - Link, replayed flits keeping the ack and nak of their first sending
     - 5,558,816
     - 43,019,598
     - 96 s
     - Pass
   * - Link, without the reset number in init flits
     - 577,655
     - 2,968,955
     - 2 s
     - Credit returned beyond the pool
   * - Link, without acknowledgement of duplicates
     - 1,220,554
     - 9,170,443
     - 19 s
     - Deadlock (liveness)
   * - Link, as the interface states (neither rule)
     - 270,817
     - 1,425,483
     - 1 s
     - Credit returned beyond the pool
   * - Receive pipeline
     - 455,800
     - 14,492,236
     - 83 s
     - Pass
   * - Receive pipeline, ring empty while its read is in flight
     - 40,839
     - 492,682
     - 1 s
     - Bypassed flit collides in register 4

Deliberate faults
~~~~~~~~~~~~~~~~~

To show that the checks can fail, faults were put into copies of the models outside the repository:

.. list-table::
   :header-rows: 1

   * - Fault
     - States
     - Time
     - Result
   * - Link: the block uses the ack and nak fields of accepted flits only
     - 5,252,624
     - 100 s
     - Deadlock (liveness)
   * - Link: the block ignores the ack and nak fields of flits ahead of the expected number
     - 5,402,646
     - 105 s
     - Pass. A later replayed or idle flit always carries the same acknowledgement, so this fault is not seen at the model's size.
   * - Receive pipeline: a command flit bypasses while its ring holds flits
     - 21,635
     - 1 s
     - Bypassed flit collides in register 4

``make model`` also failed, as it should, on a copy with the stale init answer and on a run limited to 5 s.
