Protocol models of the host-link terminator
===========================================

The link rules of *Interface of the host-link terminator* (section "Link layer") and the receive pipeline of *Specification of the host-link terminator* are checked with two Murphi models, and the staging port with a third, which the Rumur model checker explores exhaustively. Each model is kept at the smallest size at which flits collide. ``make model`` generates each checker, compiles it with ``-O2 -mcx16`` and runs it on four threads. It fails when a property is violated or a model runs longer than five minutes. The models are not run in CI.

Link model
----------

``model/link.m`` holds the link layers of the host and of the block, the two flit channels between them, and behind the block's link layer the two staging rings, the command layer and the controller. The host's link layer follows the block's rules, and its handling of init requests and answers is the one that "Initialization" gives for a host. Each channel delivers flits in order, and the flit at its head can be taken with a good CRC, taken with a bad CRC, or lost. The host's replay timer may fire at any time while flits are outstanding, and so may the block's while it is on, which covers every nonzero value of REPLAY_TIMEOUT. Release 1.3's setting of 0, which turns the block's timer off, is modelled as described under "Replay timer off". The block may be reset at any time, up to a bound, and the host may restart its link at any time while it is up, also while the block is down or while its answers are in flight, up to a bound of its own.

A host that restarts abandons every command that it has sent and that has not completed, and does not send it again. Its link stays down and sends requests until a request from the block arrives, on which it comes up and answers. While up, it answers every request and restarts on it. The block goes down on a request received while it is up. It drops staging, unissued commands and unsent responses, and its credit and link state start again. Reads already at the controller still return and are dropped while the link is down.

The block returns a credit when the command layer takes a flit, and sends it in the next sequenced flit, or in an empty command flit when no response waits. A write issues only together with its data flit, and a read's response is queued when the controller returns its data, later than the read's credit. Each read response or write completion travels in one sequenced flit.

After the link goes down, by a core reset or by the host's restart, the block takes an answer only once its guard of 1,024 cycles has run out. The model counts no cycles. Because the guard is longer than the link round trip, every request that the block sent before the link went down has reached the host when the guard runs out, and every answer to one has reached the block. The model marks such flits stale: the block's requests in flight when its link goes down, every flit in the host's channel at that moment, and every flit that the host sends after it until it restarts on a request sent later. An answer that waits at the host at that moment is therefore stale. The guard may run out at any step once no stale flit is in either channel and no stale answer waits at the host. It therefore keeps out the same answers as the real guard, for any round trip shorter than the guard. Stale flits other than answers hold the guard a little longer than needed, which loses no behaviour, because the block drops them while the link is down.

Every state explored is one of three scenarios:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Commands
     - Core resets of the block
     - Restarts by the host
     - Window
   * - Traffic
     - A write, then a read
     - None
     - None
     - 1 or 2
   * - Reset
     - One write
     - Up to two, at any time
     - None
     - 1 or 2
   * - Restart
     - One read
     - Up to one, at any time
     - Up to one, at any time
     - 1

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

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Violated when
   * - Staging never overflows
     - A flit is accepted into a full ring, the host's credits exceed a pool, or the block returns a credit beyond its pool
   * - No command is lost
     - The host frees a command or data flit that the block never accepted, or a command issues while an earlier one has neither issued nor been abandoned
   * - No command issues twice, and host order is kept
     - A command issues a second time, after a later one, or after it was abandoned and the block's link has come up again
   * - Every response arrives once
     - The host takes a response to a command that is not outstanding or that it has abandoned, or takes one twice, or the block frees a response flit that the host never took
   * - No unexpected flit
     - The host receives an answer or a data flit. Requests are expected on both sides
   * - No deadlock
     - A state is reachable from which no state is reachable in which every command has completed or been abandoned, both links are up and the host holds the full credit pools

The model leaves out read data in data flits of their own, response packing, pacing, tag exhaustion, changes of REPLAY_WINDOW during traffic, and the lengths of the init guard and of the round trip, which the stale marks stand for. Its runs are short, so sequence numbers do not wrap within one link initialization. Wrapping is covered by the bench's replay run at depth 128.

To stay within five minutes the restart scenario is cut down, and the following are not explored:

* a restart by the host with a write outstanding, so the partly received write of *Where requests meet* is not checked;
* a second restart by the host, and a restart with a window of two flits;
* a command that waits at the controller port across a restart. The model's controller takes a command in the step in which the command layer issues it, so ``mc_cmd_valid`` is always low when the link is down, and only the wait for abandoned reads is checked;
* more than one request of the host in flight. The block drops every request after the first while it is down, and one that arrives after the block came up is the same as a first one that was lost.

With the traffic scenario given a restart as well, or the restart scenario a write, the link model exceeds 11 million states and runs past ten minutes.

Replay timer off
~~~~~~~~~~~~~~~~

In release 1.3 a REPLAY_TIMEOUT of 0 turns the block's replay timer off, so that replays come from naks alone (*Interface of the host-link terminator*, "Replay timer off (release 1.3)"). The link model holds the setting in ``replay_timer_off``, which the constant ``TIMER_OFF`` gives at the start of every scenario. While it is set, the block's timer rule is disabled and a nak still starts a replay. A core reset of the block clears it, as REPLAY_TIMEOUT returns to 512, and a restart by the host leaves it. The rule "firmware writes a nonzero REPLAY_TIMEOUT", enabled by ``TIMER_WRITE``, clears it at any step while it is set, and the timer may then fire at any later step, which stands for the whole period after the write.

The constant ``LOSSES`` limits the channels to one kind of loss. With ``EVERY_LOSS`` any flit at the head of either channel can be received with a bad CRC or lost, as before. Each other value allows only the rules of its own case:

.. list-table::
   :header-rows: 1

   * - ``LOSSES``
     - Rules that can lose a flit
     - Case of the interface
   * - ``LAST_FLIT_LOST``
     - "new flit of the block lost"
     - A lost flit that no later flit follows
   * - ``REPLAY_LOST_AGAIN``
     - "new flit of the block with bad CRC", "replayed flit of the block lost"
     - A replayed flit lost again
   * - ``NAK_LOST``
     - "new flit of the block with bad CRC", "flit of the host carrying a nak lost"
     - A lost flit that carried a nak
   * - ``ACK_LOST``
     - "flit of the host carrying an ack lost" (any command, data or idle flit of the host without a nak)
     - A lost ack while the block's window is full

To tell a replayed flit from a new one, each flit carries the mark ``replayed``. Runs with ``EVERY_LOSS`` leave it undefined, so that with the timer running they explore the same states as before the setting was modelled.

``model/model.mk`` writes each variant into ``build/model`` by replacing the three constants in a copy of ``model/link.m``, and the rule fails if a constant is not found.

.. list-table::
   :header-rows: 1

   * - Target and model
     - ``TIMER_OFF``, ``TIMER_WRITE``, ``LOSSES``
     - Required result
   * - ``make model``: ``link``
     - false, true, ``EVERY_LOSS``
     - No error found
   * - ``make model``: ``link_timer_off``
     - true, true, ``EVERY_LOSS``
     - No error found, so every stall ends with the write
   * - ``make model-timer-off-stall``: ``link_stall_last_flit_lost``, ``_replay_lost_again``, ``_nak_lost``, ``_ack_lost``
     - true, false, the case's own
     - The deadlock property violated, and the trace holds the case's own loss rule
   * - ``make model-timer-off-stall``: ``link_timer_on_`` of each case
     - false, false, the case's own
     - No error found, so the stall comes from the setting

``make model-timer-off-stall`` prints each case with the first 40 steps of its trace. It was seen failing on three planted faults: a stall run with the write, which passes; a trace that lacks the loss rule it is checked for; and a timer-on run with the timer off, which stalls. The interface gives the states of each run, and "Runs" below the time and rules fired. The model counts no cycles, so the timer's period, the cycle in which the setting follows REPLAY_TIMEOUT and the edges of a write are left to the bench. In the timer-off runs the block starts with the timer off, so a write of 0 during traffic is not modelled.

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

The ring depths (``CMD_RING``, ``DATA_RING``) are constants of their own beside the pools, and a flit finds its ring full by the count at the start of the cycle, as the staging RTL's registered count, so that a read that lands in the same cycle frees its entry only in the next. Two more constants, ``RETURN_DELAY`` (the fewest cycles from a take to the host's receipt of its credit) and ``SEND_RUN`` (the most consecutive cycles in which the host sends), are 1 and 0 (no limit) in ``make model``, where the model explores the same 455,800 states as before these changes. With a pool of the ring depth plus one (rings of 2, pools of 3), ``SEND_RUN`` at 5 and ``RETURN_DELAY`` at 1, 2 and 3 cycles, copies of the model reported no drop before they were stopped in their liveness phase; at 11 cycles, the shortest round trip's value in this model, the search passed 11 million states in 6 minutes and was stopped. Its seven flits cannot keep the staging port busy while a ring waits for its read, so this model cannot find the drop that a short round trip causes, and the staging port model below takes that question.

Staging port model
------------------

``model/staging_port.m`` answers one question: the shortest link round trip at which a grant of the ring depth plus one holds (*Interface of the host-link terminator*, "Credits"). It follows one ring (X, depth 2, pool 3) with its credits, and the other ring (Y, depth 12) shares the macros' port with a host that needs no credits, so any traffic of the other kind is covered. Both rings follow the staging RTL cycle by cycle: the bypass into an empty input register of the command layer, a write for every other arrival, reads issued ahead whenever the ring holds a flit and no read of it is in flight, a read's data loaded one cycle after its grant only into a register that is empty or taken in that cycle, the full test on the registered count, and the port given to writes first, then to the ring whose register is empty, then in turn. In every cycle the host chooses to send a flit of either kind or none, within X's credits and never in more than five consecutive cycles (one flit a nanosecond at 833 ps), and the command layer chooses to take from either register or not. A credit freed by a take in cycle t brings a flit to X no sooner than cycle t + ``TAKE_TO_ARRIVAL``, which is 7 plus the link round trip in cycles.

``make model`` runs it with X as the command ring and as the data ring at a round trip of 6 cycles (``TAKE_TO_ARRIVAL`` 13), and requires that a credited flit never finds X full and that X's credits are conserved. ``make model-bad`` runs both at 5 cycles and requires the checker to find the drop. Its trace is the case that the interface derives: the take of X's register, the first cycle without a write given to Y, whose register is empty too, five writes of Y, the second free cycle given to X, and X's next credited flit arriving in the cycle in which the read's data lands.

.. list-table::
   :header-rows: 1

   * - Run
     - States explored (to the first error, where one is found)
     - Result
   * - X the command ring, round trip 6 cycles
     - 122,341
     - No error found
   * - X the data ring, round trip 6 cycles
     - 122,341
     - No error found
   * - X the command ring, round trip 5 cycles (``make model-bad``)
     - 76,430 (in run *model-staging-port*; the count to the first error varies with the threads)
     - A credited flit found its ring full
   * - X the data ring, round trip 5 cycles (``make model-bad``)
     - 75,374
     - A credited flit found its ring full

The model leaves out everything before staging and after the command layer's registers, and the rate of one flit a nanosecond is stood for by its weaker consequence, no six consecutive flits, so the model allows more arrival patterns than the link can carry.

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
     - The replay continues from the oldest flit left, and ends if none is left. The RTL differs, since its replay resends the freed flits, which the host drops as duplicates (*Interface of the host-link terminator*, "Replay")
   * - Init answers
     - A host answers every request by one answer, and sends nothing else while that answer waits. A host whose link is down comes up on a request and answers that request too
   * - "A request from the block reaches the host only while the block is down"
     - Read as "is sent only while the block is down". Requests sent in the last half round trip before the block comes up reach the host while the block is up, and the host restarts on them. Flits are delivered in order, so the block's sequenced flits of that session arrive after them, and the host never takes a sequenced flit from before the request it restarted on
   * - The round trip that the init guard must exceed
     - From the block's sending of an init flit to its receipt of the host's answer, the host's time to answer included. The model lets the host answer at any later step and judges an answer by the init flit that it answers. Judged instead by the time it is sent, an answer that the host holds until after the block's second reset brings the link up on a stale answer (see *Runs*), so a host must answer within the round trip
   * - "The ring of its kind is empty" for the bypass
     - No entry is in the ring and no read of the ring is in flight. The staging RTL agrees (see *Receive pipeline model and the staging RTL*)
   * - "The command layer can take it" for the bypass
     - Register 4 of that kind is empty, or is taken by the command layer in the same cycle
   * - Staging reads
     - A read is issued in a cycle without a staging write, only into a register 4 that is free at the end of that cycle. The data lands in register 4 at the end of the next cycle. When both rings can be read, the reads alternate. The RTL differs (see *Receive pipeline model and the staging RTL*)
   * - When the command layer takes a flit
     - A command flit when the slot decoder is empty at the end of the cycle, and a data flit when the gearbox holds less than a line after the cycle's issue

Findings
--------

Stale init answer after two core resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the initialization as first written, in which the first init answer after a reset brings the link up, the link model fails in the reset scenario, first with a credit returned beyond the pool. The block sends init flits at every opportunity while it is down, and the host answers each of them, so answers to a first reset are still in flight when the block comes up. A second reset in that interval lets a stale answer bring the block up again without the host having restarted:

#. The block is reset. It sends init flits I1 and I2 with the flag at 0.
#. The host restarts on I1 and answers A1, then restarts on I2 and answers A2.
#. The block comes up on A1 and grants its pools in sequenced flit 0, which the host accepts.
#. The host sends a command flit with sequence number 0 (a write).
#. The block is reset again before A2 arrives.
#. The block comes up on A2 before any of its new init flits has reached the host, grants its full pools again, and accepts the host's flit 0.
#. Taking the write returns its credit on top of the full grant, so the block has granted more than its pool.
#. The host never learns of the second reset. It expects flit 1 from the block and drops the block's new flit 0, which carries the write completion, as a duplicate. Its acknowledgement 1 then frees that flit at the block, so the completion is lost, as is every command that the block held at the second reset.

Rule (*Initialization*): after a core reset the block takes an init flit as the host's answer only once its guard of 1,024 cycles has run out, and the link round trip must be shorter than that. *Interface of the host-link terminator*, "Initialization", gives the first cycle at which an answer passes the guard. Every answer to an init flit sent before the reset has then arrived and been dropped, so an answer that the block takes was sent after the host restarted on this reset. The link model passes with this rule (constant ``INIT_GUARD``, modelled as described under *Link model*), and fails as above without it.

A bench case for it resets the block a second time after the host has sent a write and while answers to the first reset's init flits are still in flight. It checks that the link does not come up within 1,024 cycles of the end of the second reset, that the host restarts after it, that the write either completes or is abandoned at that restart and never issues after it, and that the credits granted after the link comes up never exceed the pools.

Duplicate without acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without an acknowledgement for a duplicate, the link model deadlocks in the traffic scenario with a window of one flit. A lost acknowledgement is never sent again, because nothing makes it due:

#. The host sends the write's data flit as flit 0, which fills its window, so the write's command flit waits.
#. The block accepts flit 0. The idle flit that carries ``ack`` 1 arrives at the host with a bad CRC.
#. The host's replay timer resends flit 0. The block drops it as a duplicate. Its ``ack`` has not changed since its last flit, so it sends nothing.
#. Step 3 repeats. The write's data waits in staging for a command that the host cannot send.

The same happens with the roles exchanged, when the block's window is full of flits that the host has accepted and the host's last acknowledgement is lost. At full size this needs only a full window and a receiver with nothing new to send, for example a host that waits for its responses while the block's window is full.

Rule (*Acknowledgement*): a received duplicate makes an acknowledgement due, so the receiver sends its current ``ack``, in an idle flit if no other flit is ready. The link model passes with this rule (constant ``DUPLICATE_ACK``), and fails as above without it.

A bench case for it has the host hold back a write's data until the write's command flit is acknowledged, corrupts the block's only flit that carries that acknowledgement, and checks that the block answers the host's replay of the command flit with the acknowledgement and that the write then issues.

Bypass during a staging read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If a ring counts as empty once its last entry has been read from the macro, the receive pipeline model fails: a bypassed command flit and the staged flit land in register 4 in the same cycle.

#. Command flits C1 (a write), C2 (a read) and C3 (a write) arrive. C1 bypasses and waits in the slot decoder for its line, C2 bypasses into register 4, and C3 is written to the command ring because register 4 is full.
#. The data flits of the first line arrive, the write issues, and in the same cycle the command layer takes C2 from register 4. No flit is staged in that cycle, so the ring's read of C3 is issued.
#. In the next cycle command flit C4 is accepted. The ring holds no other entry, so C4 bypasses into register 4 while C3's read data lands there.

This reading is rejected: a ring counts as empty only when no read of it is in flight (constant ``BYPASS_SEES_READ``), and the model passes.

A bench case for it sends C1 to C3 back to back, then the data of C1's write, then C4, and moves C4 one cycle at a time across the cycles around the write's issue. It checks that the controller takes every command once and in host order.

Requests ignored while the block is up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the earlier rule, in which the block ignores every init flit while its link is up, the link model deadlocks in the restart scenario as soon as the host restarts its link alone. The host's link is down and sends requests, which the block drops. The block is up, sends no request, and has none in flight, so the host never comes up, and neither side can send a sequenced flit that the other takes. The checker's trace runs 41 steps of traffic after a core reset and ends with the host's restart, but any restart of the host while no request of the block is in flight ends the same way. At full size this is every restart of the host that is not accompanied by a core reset of the block.

Rule (*Initialization*): a request received with a good CRC while the link is up restarts the block's link. The link model passes with this rule (constant ``RESTART_ON_REQUEST``), and fails as above without it.

The restart phase of the bench's ``reset_twice`` run covers it, and fails on the RTL from before the rule, where the block sends no request after the host's restart.

Stale answer after a restart by the host
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the guard after a restart, the link model fails in the restart scenario with a command credit returned beyond the pool. The block can come up on an answer that the host sent before its restart, while the host comes up on a later request of the block. The host's answer to that request is still in flight when the host's own request takes the block down:

#. The block is reset. It sends request B1. The host restarts on B1 and answers A1.
#. The host restarts its link with A1 in flight, and sends request R.
#. The block sends request B2. The host comes up on B2 and will answer it with A2.
#. The block's guard from the reset runs out. The block comes up on A1 and grants its pools in sequenced flit 0, which the host accepts, as it is up since B2.
#. R reaches the block, which is up, so its link goes down.
#. A2 reaches the block. Without a guard from the restart the block comes up on it and grants its pools again in a new flit 0.
#. The host sends a read in a command flit with sequence number 0, on the credit of the first flit 0. The block accepts it, and taking it returns a credit on top of the full grant.

The host never restarts on this second coming-up. It drops the block's new flit 0 as a duplicate, so the two sides count credits for different sessions.

Rule (*Initialization*): after a restart by the host the guard runs from the restart, as after a core reset, so A2, the answer to a request sent before the link went down, is dropped. The link model passes with this rule (constant ``RESTART_GUARD``), and fails as above without it.

The restart phase of the bench's ``reset_twice`` run covers it: its third restart of the host comes while answers to the block's requests are in flight, and the run checks that the block comes up no earlier than 1,024 cycles after the request that took it down, that the answers in flight change nothing, and that the credits granted never exceed the pools.

Abandoned read after a restart by the host
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the block comes up without waiting for its abandoned reads, the link model fails in the restart scenario with a response to an abandoned command:

#. The block grants its pools. The host sends a read, and the block accepts it.
#. The host restarts its link, which abandons the read, and sends request R.
#. The command layer issues the read to the controller.
#. R reaches the block, whose link goes down. The read stays outstanding at the controller.
#. The block sends request B1, the host comes up on it and answers A1.
#. The guard runs out and the block comes up on A1.
#. The controller returns the read's data. The link is up, so the response is queued and sent, and the host receives a response to a read it has abandoned.

Rule (*Initialization*): the block comes up only when no local tag is in use and ``mc_cmd_valid`` is low. The link model passes with this rule (constant ``WAIT_FOR_ABANDONED``), and fails as above without it. The model checks the tag part only (see *Link model*).

The restart phase of the bench's ``reset_twice`` run covers it: at its first restart of the host the controller holds a read's response back for longer than the guard, and the run checks that the link stays down until the response has been taken, and that no response to an abandoned command reaches the host.

Design review findings
~~~~~~~~~~~~~~~~~~~~~~

The receive pipeline model covers finding R1 with separate rings and data sent before or after its command, and finds no deadlock. The link model covers R3, and showed that R3's init handshake needs the init guard above. For R5, the link model fails when the block uses the ack and nak fields of accepted flits only, which is the failing behaviour of that finding. For L1, the review of release 1.3, the link model with the timer off passes with firmware's write, and without it finds each of the four stalls with its own kind of loss (see "Replay timer off").

Receive pipeline model and the staging RTL
------------------------------------------

The specification says only that a flit bypasses staging when the ring of its kind is empty and the command layer can take it. The staging ring RTL (``hlt_stage_ring``) keeps a count of entries that falls only when read data is loaded into register 4, and bypasses only at a count of zero. A ring whose read is in flight therefore holds that entry and is never empty, which is the reading that the model takes. Both also let a flit bypass into a register 4 that the command layer empties in the same cycle.

The RTL schedules staging reads differently from the model:

.. list-table::
   :header-rows: 1

   * - Point
     - Model
     - RTL
   * - When a ring asks for a read
     - Only when its register 4 is free at the end of the cycle
     - Whenever it holds an entry and has no read in flight
   * - Read data that finds register 4 still full
     - Cannot occur
     - Dropped, and the read is repeated from the same entry
   * - Choice between the rings
     - Alternation among rings with a free register
     - The ring whose register 4 is empty at the start of the cycle, and alternation when both or neither are
   * - Bypass into a register 4 taken in the same cycle
     - Leaves the macro free for a read of the other ring
     - Also writes the flit to the macro without keeping it, so no read goes out in that cycle

A copy of the receive pipeline model, kept outside the repository, with the RTL's four rules in place of the model's passes every check (see *Runs*), and fails with a bypassed flit colliding in register 4 when the ring counts as empty from the issue of its last read. The model therefore matches the RTL in its bypass and in the properties that it checks. The RTL's read order is not the one that the model explores, and the model in the repository keeps the simpler rule.

Runs
----

Times are wall-clock on four threads of a 15-core machine that ran other jobs at the same time. A failing run stops at the first violation, and the states it explores before that vary from run to run with thread timing. Most of a passing link run is spent proving the liveness property after the states have been explored (42 s of the 163 s of the run below). Rows marked *earlier model* were run before the host's restart was added, with the two scenarios of that model. Replayed flits carry the ack and nak of the time they are replayed (*Replay* in the interface). One that kept its first ack could, after a long REPLAY_TIMEOUT, carry a value more than 1024 less the window behind, which the window test would take for a new one. At the model's size both forms pass.

.. list-table::
   :header-rows: 1

   * - Model and setting
     - States
     - Rules fired
     - Time
     - Result
   * - Link
     - 7,053,266
     - 55,963,494
     - 163 s
     - Pass
   * - Link, the block's timer off, with firmware's write (``link_timer_off``)
     - 7,798,723
     - 61,998,524
     - 236 s
     - Pass
   * - Link, timer off without the write, a new flit of the block lost
     - 122,077
     - 480,976
     - 2 s
     - Deadlock (liveness), trace with the loss
   * - Link, timer off without the write, a replayed flit lost again
     - 240,363
     - 1,041,382
     - 5 s
     - Deadlock (liveness), trace with the loss
   * - Link, timer off without the write, a flit of the host carrying a nak lost
     - 279,863
     - 1,177,772
     - 5 s
     - Deadlock (liveness), trace with the loss
   * - Link, timer off without the write, a flit of the host carrying an ack lost
     - 140,450
     - 643,150
     - 3 s
     - Deadlock (liveness), trace with the loss
   * - Link, timer running, a new flit of the block lost
     - 217,627
     - 918,242
     - 4 s
     - Pass
   * - Link, timer running, a replayed flit lost again
     - 464,339
     - 2,165,416
     - 10 s
     - Pass
   * - Link, timer running, a flit of the host carrying a nak lost
     - 547,138
     - 2,451,053
     - 12 s
     - Pass
   * - Link, timer running, a flit of the host carrying an ack lost
     - 239,573
     - 1,163,996
     - 4 s
     - Pass
   * - Link, requests ignored while the block is up
     - 6,644,486
     - 52,551,546
     - 139 s
     - Deadlock (liveness)
   * - Link, without the guard after a restart
     - 560,636
     - 2,909,462
     - 2 s
     - Credit returned beyond the pool
   * - Link, without the wait for abandoned reads
     - 295,541
     - 1,401,985
     - 1 s
     - Response to an abandoned command
   * - Link, without the init guard
     - 392,292
     - 1,886,129
     - 2 s
     - Credit returned beyond the pool
   * - Link, without acknowledgement of duplicates
     - 1,577,060
     - 11,952,114
     - 34 s
     - Deadlock (liveness)
   * - Link, with none of the five rules
     - 370,247
     - 2,071,646
     - 2 s
     - Credit returned beyond the pool
   * - Link, a request reaching the host while the block is up counted as an error
     - 5,512
     - 14,955
     - 0 s
     - Request reaches the host while the block is up
   * - Link, earlier model, replayed flits keeping the ack and nak of their first sending
     - 5,679,496
     - 44,018,979
     - 119 s
     - Pass
   * - Link, earlier model, init answers judged by the time they are sent
     - 1,217,273
     - 6,990,541
     - 5 s
     - Credit returned beyond the pool
   * - Receive pipeline
     - 455,800
     - 14,492,236
     - 85 s
     - Pass
   * - Receive pipeline, ring empty while its read is in flight
     - 95,143
     - 1,255,042
     - 2 s
     - Bypassed flit collides in register 4
   * - Receive pipeline with the RTL's staging reads
     - 474,864
     - 14,942,394
     - 93 s
     - Pass
   * - Receive pipeline with the RTL's staging reads, ring empty while its read is in flight
     - 90,147
     - 1,083,758
     - 2 s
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
   * - Link, earlier model: the block uses the ack and nak fields of accepted flits only
     - 5,327,670
     - 118 s
     - Deadlock (liveness)
   * - Link, earlier model: the block ignores the ack and nak fields of flits ahead of the expected number
     - 5,477,692
     - 113 s
     - Pass. A later replayed or idle flit always carries the same acknowledgement, so this fault is not seen at the model's size.
   * - Receive pipeline: a command flit bypasses while its ring holds flits
     - 94,946
     - 2 s
     - Bypassed flit collides in register 4

``make model`` passes the link and receive pipeline models and the staging port model with each ring followed in 4 minutes 49 seconds, compilation included, with the figures of the rows *Link* and *Receive pipeline* above and of the staging port table (run *model-staging-port*). The link model alone takes 157 s of its five minutes. Before the host's restart was added, ``make model`` also failed, as it should, on copies without the init guard and without acknowledgement of duplicates, and on a run limited to 5 s. Since release 1.3 ``make model`` also runs the link model with the timer off. The rows of the timer-off model come from one run of ``make model`` and one of ``make model-timer-off-stall`` on the committed model. In that run of ``make model`` the link model took 192 s, and the five models ran for 9 minutes 45 seconds after compilation. The timer-off link model took 236 s of its own five minutes (163 s in an earlier run), so a heavily loaded machine can take it past the limit, and the target then fails.
