Interface of the host-link terminator
=====================================

The host-link terminator (``hlt``) has four interfaces: the PHY receive and transmit flit buses, the memory-controller command and read-response ports, an 8-bit register ring, and scan. This document gives what is seen at these ports and in the ring-visible registers, in enough detail to verify the block from it. The derivation of sizes and the implementation are in the specification (*Specification of the host-link terminator*).

Grades
------

The block is built in two grades, which differ only in the core clock and in the two values below. Releases 1.1
to 1.3 are the 1.1 GHz grade and release 2.0 the 1.2 GHz grade (``hlt_1200``). Everything else in this document
holds for both, in cycles of ``clk``, except where a release is named: release 1.3 differs from release 1.2 only in
a REPLAY_TIMEOUT of 0 (see "Replay timer off (release 1.3)") and in the ID register's revision. Releases 1.4, 2.1
and 3.1 are releases 1.3, 2.0 and 3.0 with one change, a ring access in flight across a core reset (see "Where
requests meet"), and keep their ID values.

.. list-table::
   :header-rows: 1

   * - Value
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Core clock period
     - 909 ps
     - 833 ps
   * - Transmit pacing period ``P`` (see "Pacing")
     - 11 cycles: at most 10 flits, one flit a nanosecond
     - 6 cycles: at most 5 flits, one flit a nanosecond
   * - Init guard (see "Initialization")
     - 1,024 cycles, 930 ns
     - 1,024 cycles, 853 ns

One flit a nanosecond is the rate of the 16-lane, 32 Gb/s link, so the PHY, which cannot stall the block, never
receives more than the link carries.

Release 3.0 (``hlt_r128``) is a second part of the 1.1 GHz grade, whose replay buffer holds 128 flits in place of
256. It differs from release 1.3 only in the reset value and write rule of REPLAY_WINDOW and in the part named by
the ID register (see "Registers"). Its link round trip must stay under 116 ns for full rate (see "Replay").

Ports
-----

Every port except the ring ports is sampled or driven on the rising edge of ``clk``. The ring ports use ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock in functional mode, 1.1 GHz or 1.2 GHz by grade
   * - ``rst_n``
     - in
     - 1
     - Core reset, synchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, synchronous to ``ring_clk``, active low
   * - ``phy_rx_valid``
     - in
     - 1
     - A received flit is on ``phy_rx_flit``
   * - ``phy_rx_flit``
     - in
     - 512
     - Received flit
   * - ``phy_tx_valid``
     - out
     - 1
     - A flit is on ``phy_tx_flit``; the PHY takes it in this cycle
   * - ``phy_tx_flit``
     - out
     - 512
     - Transmitted flit
   * - ``mc_cmd_valid``
     - out
     - 1
     - A command is offered
   * - ``mc_cmd_ready``
     - in
     - 1
     - The controller takes the command in a cycle with both valid and ready high
   * - ``mc_cmd_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``mc_cmd_addr``
     - out
     - 40
     - 64-byte line address
   * - ``mc_cmd_tag``
     - out
     - 8
     - Local tag of a read; 0 for a write
   * - ``mc_cmd_wdata``
     - out
     - 512
     - Write data, byte ``b`` on bits ``8b+7:8b``; 0 for a read
   * - ``mc_cmd_wbe``
     - out
     - 64
     - Byte enables of a write, bit ``b`` for byte ``b``; 0 for a read
   * - ``mc_rsp_valid``
     - in
     - 1
     - A read response is offered
   * - ``mc_rsp_ready``
     - out
     - 1
     - The block takes the response in a cycle with both valid and ready high
   * - ``mc_rsp_tag``
     - in
     - 8
     - Local tag of the read
   * - ``mc_rsp_data``
     - in
     - 512
     - Read data, byte ``b`` on bits ``8b+7:8b``
   * - ``mc_rsp_error``
     - in
     - 1
     - The controller reports an uncorrectable error for this line
   * - ``ring_in_valid``
     - in
     - 1
     - A ring byte is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 8
     - Ring byte from the upstream node
   * - ``ring_out_valid``
     - out
     - 1
     - A ring byte is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 8
     - Ring byte to the downstream node
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - Scan chain inputs; chain 16 is the ring-clock chain
   * - ``scan_out``
     - out
     - 17
     - Scan chain outputs

The PHY ports are grouped in 16 lanes. Lane ``L`` carries bits ``32L+31`` to ``32L`` of both flit buses.

A value that is on the pins in cycle n is sampled at the rising edge that ends cycle n. Cycle r is the core cycle in which ``rst_n`` is first sampled high at the end of a core reset, so the first cycle after a core reset ends is r + 1.

Flit format
-----------

Every flit is 512 bits. Bits 31 to 0 are the header, slot ``s`` (0 to 6) occupies bits ``64s+95`` to ``64s+32``, and bits 511 to 480 hold the CRC.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 idle, 1 init, 2 command, 3 data
   * - 11:2
     - seq
     - Sequence number of a command or data flit; 0 in idle flits; bit 2 is the *up* flag in init flits (0 a request, 1 an answer)
   * - 21:12
     - ack
     - Cumulative acknowledgement: every flit with a sequence number before ``ack`` has been accepted, and ``ack`` itself has not. It is 0 in init flits
   * - 22
     - nak
     - 1 asks the receiver to replay from ``ack``, the first flit not accepted. It is 0 in init flits
   * - 25:23
     - slots
     - Number of used slots, 0 to 7, counted from slot 0
   * - 28:26
     - cmd_credit
     - Command-flit credits returned with this flit, 0 to 7
   * - 31:29
     - data_credit
     - Data-flit credits returned with this flit, 0 to 7

Sequence numbers are 10 bits and count modulo 1024. The credit fields are non-zero only in command and data flits, which are the sequenced kinds. Fields not used by a kind, and slots at or beyond ``slots``, are 0 when sent and ignored when received.

The CRC is the CRC-32 of IEEE 802.3 over bits 479 to 0, taken as 60 bytes with byte ``k`` on bits ``8k+7:8k``, byte 0 first and each byte least significant bit first: the reflected polynomial 0xEDB88320, an initial value of 0xFFFFFFFF and a final complement. It equals zlib's ``crc32`` of those 60 bytes. Bit ``i`` of that value is flit bit ``480+i``.

Received command slots
~~~~~~~~~~~~~~~~~~~~~~

A command flit from the host carries at most two commands. A read takes one slot. A write takes two adjacent slots: the command, then its 64 byte enables (bit ``b`` for byte ``b``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - op
     - 1 read, 2 write; 0 and 3 are not used
   * - 17:2
     - host_tag
     - Tag of the host, returned with the response
   * - 57:18
     - addr
     - 64-byte line address
   * - 63:58
     - reserved
     - 0

Slots are taken in order from slot 0 up to ``slots - 1``. A slot whose op is 0 or 3, a write whose byte-enable slot lies at or beyond ``slots``, and every command after the second are dropped and each counted once in SLOT_ERRORS. The other commands of the flit are issued.

Write data
~~~~~~~~~~

Data flits from the host carry write data as a stream of 64-bit words, slot 0 first, ``slots`` words per flit. Each write takes the next eight words of the stream, in the order of the write commands. Word ``w`` of a line holds bytes ``8w+7`` to ``8w`` and goes to ``mc_cmd_wdata[64w+63:64w]``. A line may start in one data flit and end in the next. The host may send a data flit before the command flit of its write.

Transmitted command slots
~~~~~~~~~~~~~~~~~~~~~~~~~

A command flit from the block carries up to seven response headers in slots 0 to ``slots - 1``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - op
     - 1 read response, 2 write completion
   * - 17:2
     - host_tag
     - Tag of the command
   * - 18
     - error
     - Read response only: ``mc_rsp_error`` of the line
   * - 63:19
     - reserved
     - 0

Read data follows in data flits from the block, eight words a line, in the order of the read-response headers, words packed as for write data. The header of a read response is always sent before the first word of its line. A data flit may carry the end of one line and the start of the next.

Link layer
----------

Initialization
~~~~~~~~~~~~~~

Init flits bring the link up. One with the *up* flag at 0 is a request, sent by a side whose link is down. One with the flag at 1 is an answer, sent by a side whose link is up in reply to a request.

After a core reset the link is *down*. While it is down, the block sends a request at every opportunity that pacing allows, accepts no command or data flit, ignores every ack and nak field and drops every request it receives. The first answer with a good CRC that it receives once both of these hold brings the link *up*:

* The init guard of 1,024 cycles has run out (its time at each grade is given in "Grades"). After a core reset, an answer on the receive pins in r + 1,024 or later passes the guard, and one in r + 1,023 is dropped. After a restart by the host, an answer passes from 1,025 cycles after the request is on the receive pins, and one at 1,024 cycles is dropped.
* Every command accepted before the link went down is finished: no local tag is in use and ``mc_cmd_valid`` is low. This is judged on the state of the cycle after the answer is on the receive pins.

Answers received before both hold are dropped. The guard keeps out answers to requests sent before the link went down, which would otherwise bring the link up while the host has not restarted, so the link round trip, including the host's time to answer, must be shorter than 1,024 cycles. Both directions then start at sequence number 0 with empty replay buffers, and the block grants its full credit pools. The block's first sequenced flit is on the transmit pins no sooner than 5 cycles after the answer that brings the link up is on the receive pins, and how much later is free. While the link is up the block sends no init flit and ignores every answer it receives.

A request received with a good CRC while the link is up means that the host has restarted its link. The link goes down at once, and the block abandons every command that it has accepted:

* flits in staging, commands not yet issued, a write waiting for its line, and write completions and response headers and data not yet sent are dropped;
* a command that waits at the controller port stays there until the controller takes it, as the port rules require;
* read responses still due from the controller are taken and dropped, and free their tags.

A command accepted before the restart may or may not have been carried out, and none gets a response. The block then initializes as after a core reset, with its guard counted from the restart, and comes up only when the abandoned reads have returned. The credits, sequence numbers and replay buffer start again. The registers keep their values, and STATUS shows the link down until it comes up again.

The host must keep these rules:

* While its link is down, after its own restart or reset, it sends requests, and comes up on the first request from the block, which it answers.
* While its link is up, it answers every request from the block with one answer, and takes each as a restart of the block: it starts again at sequence 0, empties its replay buffer, sets its credits to zero and abandons every command that has not completed.

The block sends requests only while its link is down, and its first sequenced flit follows its last request on the link, so a host that restarts on a request never takes a sequenced flit sent before the block's own restart.

Receiving
~~~~~~~~~

A received flit whose CRC is wrong is dropped and counted in CRC_ERRORS. Of the flits with a good CRC:

* the ack and nak fields are used whatever the kind, as described under *Acknowledgement*, once the link is up;
* a command or data flit whose sequence number equals the expected one is accepted, and the expected number advances by one;
* one whose number is behind the expected one (``(expected - seq) mod 1024`` from 1 to 512) is a replay of an accepted flit, and is dropped and counted in DUPLICATES;
* one whose number is ahead (``(seq - expected) mod 1024`` from 1 to 511) is dropped and counted in SEQ_ERRORS.

A bad CRC or a flit ahead sends one NAK, and every later flit is dropped until the expected number arrives. No further NAK is sent until a flit has been accepted. Idle flits are never counted as errors for their sequence number.

Acknowledgement
~~~~~~~~~~~~~~~

Every flit but an init flit that the block sends carries in ``ack`` the expected receive sequence number. A flit on the transmit pins in cycle t carries the expected number after every flit on the receive pins up to cycle t - 4. The flit that carries a NAK has ``nak`` set, and only that flit has it. For an error on the receive pins in cycle n, it is the first flit on the transmit pins from cycle n + 4 on. An acknowledgement is due when ``ack`` has changed since the last flit sent, when a NAK is waiting, and when a duplicate has been received since the last flit sent. The last case answers a host that replays because the flit carrying its acknowledgement was lost. When an acknowledgement is due and no other flit is ready, the block sends an idle flit.

A received ack or nak field whose value lies in the outstanding window, from the oldest unacknowledged sequence number to the next one to be sent with both ends included, frees every flit before it. A value equal to the oldest unacknowledged number frees nothing, and one equal to the next number frees every outstanding flit. A value outside the window is ignored. A nak within the window also starts a replay from that number; a nak received during a replay starts the replay again from its own number at the next flit. Each nak that starts or restarts a replay is counted in NAKS_RECEIVED.

Replay
~~~~~~

Sent command and data flits are kept until they are acknowledged. A replay sends them again from the requested number up to the newest, with the ``ack`` and ``nak`` fields and the CRC of the time of sending and every other field unchanged. A replay also resends the flits that an acknowledgement frees while it runs. No new sequenced flit is sent during a replay. A replay is also started from the oldest unacknowledged flit when no acknowledgement has advanced the window for REPLAY_TIMEOUT cycles while flits are outstanding, and is then counted in REPLAY_TIMEOUTS. The timer restarts when the window advances and when a replay starts.

At most REPLAY_WINDOW flits are outstanding. When the window is full, only replays, idle flits and no new sequenced flits are sent.

An acknowledgement on the receive pins in core cycle n that frees room in a full window lets a new sequenced flit
be taken in cycle n + 5 at the earliest, and that flit is then on the transmit pins in cycle n + 7. A flit therefore holds its place in
the window for the link round trip, from the transmit pins to its acknowledgement on the receive pins with the
host's own time, plus 7 cycles. At full pacing, the 128-flit part of release 3.0 with REPLAY_WINDOW at 128 holds
back no new flit for a round trip of up to about 122 ns (*Specification of the host-link terminator*, "Derivative
with a 128-flit replay buffer (release 3.0)").

The timer is loaded with REPLAY_TIMEOUT in every cycle in which it restarts and in every cycle without an
outstanding flit, and counts down by one in each other cycle. A replay by the timer starts in the cycle in which it
reads 0 with flits outstanding, unless the window advances or a nak starts a replay in that cycle. An ack or nak on
the receive pins in core cycle n acts in cycle n + 4: with REPLAY_TIMEOUT = T, an ack that advances the window
loads the timer in cycle n + 4, and without a later advance or nak the timer's replay starts in cycle n + 5 + T.
A replay started by the timer in cycle m loads it again, so the next one starts in cycle m + 1 + T. A nak
likewise starts its replay in the cycle in which it acts. The first flit of a replay that starts in cycle m is on
the transmit pins in cycle m + 5, or in m + 6 when m + 5 is the last cycle of the pacing pattern. A new
sequenced flit that is on the transmit pins in cycle p while no other flit was outstanding is timed from cycle
p - 2, when it was taken: without an advance or nak, the timer's replay starts in cycle p - 1 + T. REPLAY_TIMEOUTS counts a timer's replay that starts in cycle m in cycle m + 1: a register read in that
cycle returns the value before it, and the value after it is read from cycle m + 2 on.

Replay timer off (release 1.3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.3 a REPLAY_TIMEOUT of 0 turns the replay timer off, so that replays come from naks alone, for
example during link bring-up. While the timer is off it starts no replay, a nak still starts one as before, and
REPLAY_TIMEOUTS, which counts only the timer's replays, stays. In releases 1.0 to 1.2 and 2.0 a REPLAY_TIMEOUT
of 0 restarts the replay in every cycle while flits are outstanding, so that no new sequenced flit is sent until
the window is empty; one write of 0 then stalls the link until another value is written.

The setting follows REPLAY_TIMEOUT one cycle late. With the access of a write (see "Where requests meet") in core
cycle n, REPLAY_TIMEOUT holds the new value from cycle n + 1 and the timer is off or on from cycle n + 2:

* a write of 0 while the timer runs: a timer's replay that starts in cycle n or n + 1 still happens and is
  counted, in REPLAY_TIMEOUTS in cycle n + 1 or n + 2, so the count can change up to the value read in cycle
  n + 3. From cycle n + 2 on no timer's replay starts.
* a nonzero write T while the timer is off: the timer is loaded in every cycle while it is off, with T last in
  cycle n + 1, so it runs a whole period from there. With flits outstanding and no advance of the window or nak
  meanwhile, its first replay starts in cycle n + 2 + T, not at once.
* a write of 0 while the timer is off, or of a nonzero value while it runs, changes nothing but the value, as in
  release 1.2 (the new value applies from the timer's next load).

A core reset returns REPLAY_TIMEOUT to 512, so the timer runs again after every core reset; the link is down in
the first cycles after it and holds the timer in reset. A ring reset and a restart of the link by the host leave
REPLAY_TIMEOUT, and with it the setting, unchanged; after a host restart the link comes up again with the timer
still off if it was off.

With the timer off, each end sends one nak for an error and no further nak until it accepts a flit (see
"Receiving"), so any loss that leaves no nak in flight and no replay pending stalls the link. Four cases lead
there:

* a lost command or data flit that no later sequenced flit follows: the host sees no gap and sends no nak;
* a replayed flit lost again: the host sent its one nak for the first loss, and drops every later flit while it
  waits for the lost one;
* a lost flit of the host that carried a nak: the block sends no replay, and the host drops every later flit and
  sends no second nak;
* a lost flit of the host that carried an ack while the block's window is full: the block sends no new sequenced
  flit that could make the host acknowledge again.

Such a stall ends only when firmware writes a nonzero REPLAY_TIMEOUT, on which the timer's replay starts after a
whole period as above, or, in the first and last case, when the host sends a later flit that reveals the gap or
carries the ack. The host's own replay timer does not end the second or third case, since the host's replays are
accepted or dropped without changing what the block sends. Firmware that turns the timer off should therefore
watch the link's progress and write a nonzero value when it stops.

The link model (*Protocol models of the host-link terminator*, "Link model") checks this setting. Its block starts
with the timer off in each of the model's scenarios, a core reset turns the timer on and a restart by the host
leaves it off. Firmware's nonzero write is one step that can come at any point, and the timer can start a replay at
any step after it. With every loss of the model allowed, every reachable state can still reach one in which every
command has completed or been abandoned and the host holds its full credit pools, so every stall ends with that
write. ``make model-timer-off-stall`` leaves the write out and allows one kind of loss at a time. The checker finds
a stall with each, and its trace holds that loss. With the timer running the same losses cause no stall, so each
stall comes from the setting.

.. list-table::
   :header-rows: 1

   * - Run
     - Losses allowed
     - Result
     - States explored
   * - Timer off, with the write (``make model``)
     - Any flit in either direction lost or received with a bad CRC
     - No error found
     - 7,798,723 (163 s and 236 s in two runs, against a limit of five minutes)
   * - Timer running (``make model``)
     - As above
     - No error found
     - 7,053,266, as before the setting was modelled (155 s and 192 s in the same runs)
   * - A lost flit that no later flit follows (``make model-timer-off-stall``)
     - A new sequenced flit of the block lost
     - Stall
     - 122,077 (217,627 with the timer running, no error)
   * - A replayed flit lost again (``make model-timer-off-stall``)
     - A new sequenced flit of the block received with a bad CRC, a replayed one lost
     - Stall
     - 240,363 (464,339 with the timer running, no error)
   * - A lost flit that carried a nak (``make model-timer-off-stall``)
     - A new sequenced flit of the block received with a bad CRC, a flit of the host that carries a nak lost
     - Stall
     - 279,863 (547,138 with the timer running, no error)
   * - A lost ack while the block's window is full (``make model-timer-off-stall``)
     - A flit of the host that carries no nak lost
     - Stall
     - 140,450 (239,573 with the timer running, no error)

The model keeps the sizes of the link model: a window of one or two flits, sequence numbers modulo 8 and two flits
in flight in each direction, which the stall runs show to be enough for all four cases. Losses are not counted.
Whenever a run allows a kind of loss, any flit of that kind at the head of its channel can be lost, and the channel
depth bounds what is in flight. A lost flit never arrives, so its receiver sees no gap, whereas a flit received
with a bad CRC makes it send a nak. The stall runs mark replayed flits to tell them from new ones. The run with
every loss leaves the mark undefined, so that with the timer running it explores the same states as before. The
model counts no cycles. The timer's period, the cycle in which the setting follows REPLAY_TIMEOUT and the edges of
a write given above are therefore left to the bench, and the whole period after a nonzero write is any number of
steps. A write of 0 during traffic is not modelled, since the block starts with the timer off. The host's replay
timer always runs. The check shows that the link can leave every stall, not that firmware makes the write.

Pacing
~~~~~~

Transmit is paced in a pattern of ``P`` cycles, whose length each grade sets (see "Grades"). The pattern
repeats without a break from the end of a core reset on, a link restart does not move it, and its last cycle
never carries a flit. ``phy_tx_valid`` is therefore high in at most ``P`` - 1 of any ``P`` consecutive cycles.
After a core reset the last cycle of the pattern is on the transmit pins in cycles r + 3 + kP, for k = 0, 1, 2 and
so on. Every other cycle of the pattern may carry a flit of any kind, a replayed flit included. While the link is
down the block sends a request in each of them.

Credits
~~~~~~~

The host needs a command credit to send a command flit and a data credit to send a data flit. The block's pools are 36 command credits and 28 data credits. After the link comes up the host holds no credits, and the block grants the full pools as increments in its first sequenced flits, up to seven of each kind in a flit. A credit is returned when the command layer takes the flit from staging, and a returned credit is sent in the next sequenced flit that goes out. When credits are due and no response is waiting, an empty command flit (``slots`` = 0) carries them. Replayed flits return nothing new: a host counts the credits of each sequence number once.

A command or data flit that is accepted while its staging ring is full is dropped and counted in PROTOCOL_ERRORS. This happens only if the host sends without credit. Each kind has room for one flit more than its ring's depth (36 command and 28 data entries), because the command layer's input register holds one flit besides the ring. With pools equal to the depths, the first flit beyond a pool can still be taken, and the drops start with the second. A grant of the depth plus one (37 command and 29 data credits, evaluated for the 1.2 GHz grade and not released, see *Specification of the host-link terminator*, "Credit loop at 1.2 GHz") would leave no room: when the command layer takes no flit of that kind, the first flit beyond the pool would find the ring full and be dropped.

That grant also holds only above a shortest link round trip. With the ring full and the input register emptied by a take, a credited flit finds room only once the ring's head has been read into the register, and the credit that the take frees can come back as a flit no sooner than 7 cycles plus the link round trip after the take (1 cycle to the credit pulse, 1 to the header of a new flit, 2 to the transmit pins, the round trip from the transmit pins to the receive pins with the host's own time, and 3 from the receive pins to staging). The staging reads wait longest during an arrival burst: the host sends at most one flit a nanosecond, which leaves at least one cycle in six without a staging write at 833 ps, and the other ring may take the first such cycle when its own input register is empty too. The head is then read in the second free cycle, at most 11 cycles after the take, its data is in the register one cycle later, and the ring counts the entry as free from the cycle after that, 13 cycles after the take. The grant of the depth plus one therefore holds for a link round trip of at least 6 cycles (5.0 ns) at 833 ps; at 5 cycles a burst of the worst alignment drops a credited flit. The grants of the released grades (the depths) hold at any round trip.

Controller ports
----------------

Commands
~~~~~~~~

Commands are offered in host order: the order of the command flits, and within a flit the order of the slots. One command is taken in each cycle in which ``mc_cmd_valid`` and ``mc_cmd_ready`` are high. While ``mc_cmd_valid`` is high and ``mc_cmd_ready`` is low, the command and all its fields stay unchanged.

A read is given the next local tag in order, 0 to 255 and round again. A read waits when 256 reads are outstanding; a tag becomes free when its response has been sent to the host. A write waits until its whole line has been received. A write is complete when the controller takes it, and its write completion is then queued for the host.

The block issues commands to one line in host order and does not compare addresses. A read and a write to the same line in flight are therefore ordered by the controller, which must complete commands to one line in the order it takes them.

Latency
~~~~~~~

With no command waiting in the command layer and ``mc_cmd_ready`` high, the first command of a command flit is on the controller pins 7 cycles after the cycle in which the flit is on ``phy_rx_flit`` with ``phy_rx_valid``, and the second command 8 cycles after. A write whose line completes in a later data flit is on the controller pins 6 cycles after the cycle in which that data flit is on ``phy_rx_flit``, or at its command flit's own count if that is later. The count assumes that the flit is accepted and that its staging ring is empty, so the flit bypasses staging.

Read responses
~~~~~~~~~~~~~~

``mc_rsp_ready`` is low in reset and may be low in any cycle. A response is taken in a cycle with ``mc_rsp_valid`` and ``mc_rsp_ready`` high. An offered response may change or be withdrawn until it is taken. A response whose tag is not allocated, or whose tag already holds data that has not been sent, is dropped and counted in STALE_RESPONSES. Read data is sent to the host in the order of the reads, with the host tag of each restored, whatever the order of the responses.

Register ring
-------------

Packets
~~~~~~~

The ring moves packets of six bytes. ``ring_in_valid`` is high for the six bytes of a packet in consecutive cycles, and low for at least one cycle between packets.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7
     - 1 response, 0 request
   * - 0
     - 6
     - 1 write, 0 read
   * - 0
     - 5:0
     - Node number; this block is node 1
   * - 1
     - 7:0
     - Register address
   * - 2 to 5
     - 7:0
     - Data, least significant byte first; 0 in a read request

Every byte that passes the node is delayed by exactly one ``ring_clk`` cycle, valid included. A request for this node is removed from the ring, so no byte of it leaves the node. The node then accesses the register in the core clock domain and sends its response when ``ring_in_valid`` is low: byte 0 with bit 7 set, the address, and the register's value after the access (for a read, the value read; for a write, the value the register then holds).

The node's request to the core clock domain (``ring_req``, an internal signal) rises at the ``ring_clk`` edge that ends the cycle after the request's last byte. The access falls in core cycle a, the second core cycle after the one in which ``ring_req`` rises, or one cycle later when the synchronizer resolves late. The response's first byte is on ``ring_out_data`` 6 ``ring_clk`` cycles after the request's last byte, or later while ``ring_in_valid`` is high. Bytes that arrive while the node sends a response are dropped, so the ring master must keep one request outstanding at a time. A request for another node and every response pass unchanged.

After a ring reset, the node starts to parse packets only after a cycle in which ``ring_in_valid`` is low, and a packet already in progress passes unchanged. ``ring_rst_n`` is registered twice before it reaches the node, so the node leaves reset two ``ring_clk`` cycles after ``ring_rst_n`` is sampled high. With q the ``ring_clk`` cycle in which ``ring_rst_n`` is first sampled high, a request whose first byte is in q, q + 1 or q + 2 passes unchanged. The node answers a request whose first byte is in q + 3 or later, after a cycle with ``ring_in_valid`` low. During a ring reset every byte passes unchanged, one cycle late.

Registers
~~~~~~~~~

Registers are 32 bits. Unused bits read 0. Addresses that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - See description
     - Block identifier. Bits 7:4 give the part and bits 3:0 the revision. Part 0 has a replay buffer of 256
       flits and reads 0x484C5401 (revision 1) in releases 1.0 to 1.2 and 2.0, and 0x484C5402 (revision 2) in
       release 1.3. Part 1 has a replay buffer of 128 flits and reads 0x484C5412 (revision 2) in release 3.0
   * - 0x01
     - STATUS
     - RO
     - 0
     - Bit 0: link up. Bits 9:1: local tags in use, 0 to 256
   * - 0x02
     - REPLAY_TIMEOUT
     - RW
     - 512
     - Bits 15:0: replay timer in core clock cycles. It must exceed the link round trip. At 0 the timer is off in release 1.3 (see "Replay timer off (release 1.3)"); in releases 1.0 to 1.2 and 2.0 the replay restarts every cycle at 0 and no new flit is sent while flits are outstanding
   * - 0x03
     - REPLAY_WINDOW
     - RW
     - 256, and 128 in release 3.0
     - Bits 8:0: largest number of outstanding sequenced flits, at most the replay depth. A written 32-bit value of
       0 or above 256 is stored as 256. In release 3.0 a written 32-bit value of 0 or above 128 is stored as 128
   * - 0x10
     - CRC_ERRORS
     - RC
     - 0
     - Received flits with a bad CRC
   * - 0x11
     - SEQ_ERRORS
     - RC
     - 0
     - Received flits ahead of the expected sequence number
   * - 0x12
     - DUPLICATES
     - RC
     - 0
     - Received flits behind the expected sequence number, dropped
   * - 0x13
     - PROTOCOL_ERRORS
     - RC
     - 0
     - Accepted flits dropped because their staging ring was full, and received flits of kind command or data while the link is down
   * - 0x14
     - NAKS_RECEIVED
     - RC
     - 0
     - NAKs that started or restarted a replay
   * - 0x15
     - REPLAY_TIMEOUTS
     - RC
     - 0
     - Replays started by the replay timer
   * - 0x16
     - STALE_RESPONSES
     - RC
     - 0
     - Read responses dropped by the reorder buffer
   * - 0x17
     - SLOT_ERRORS
     - RC
     - 0
     - Command slots dropped by the command layer
   * - 0x18
     - LINK_RESTARTS
     - RC
     - 0
     - Restarts of the link by the host: init requests with a good CRC received while the link is up (release 1.1 and later; release 1.0 reads 0 here)

The counters (RC) are 16 bits in bits 15:0 and stop at 0xFFFF. A write of any value clears a counter to 0, and its response then carries 0.

LINK_RESTARTS counts each restart once. The requests that the host sends while the link is down, after a restart or a reset, are not counted. A restart abandons commands without a response (see *Initialization*), and the link comes up again by itself, so this counter is the record that a restart happened. The increment of a request on the receive pins in core cycle n falls in core cycle n + 3: a register read in that cycle returns the value before it, and the value after it is read from cycle n + 4 on. CRC_ERRORS counts a flit with a bad CRC on the receive pins in core cycle n in the same cycle, n + 3. The rules for a read or a clearing write in the cycle of an increment, under *Where requests meet*, apply to that cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write to the same line in flight
     - Issued in host order; the controller orders them
   * - Two reads with the same host tag
     - Both are served; the responses come back in host order with the same tag
   * - A replay and a new flit ready in one cycle
     - The replay flit is sent; new flits wait until the replay ends
   * - A NAK received during a replay
     - The replay restarts from the NAK's number at the next flit sent
   * - An ack and a nak in one cycle
     - A flit carries one field; the block receives at most one flit a cycle
   * - A read response for a tag that is being released
     - The tag already holds data, so the response is dropped and counted in STALE_RESPONSES; after release the tag is free, and a response for it is dropped and counted until it is allocated again
   * - A ring read of a counter that is incremented in the same core cycle
     - The read returns the value before that increment
   * - A ring write that clears a counter in a cycle with an increment
     - The counter is 0 after the write; that increment is lost
   * - A host restart in the core cycle of a ring access to LINK_RESTARTS
     - The increment falls three core cycles after the request is on the receive pins; a read or clearing write in that cycle is treated as above. A clear in the request's own cycle leaves the counter at 1
   * - A configuration write during traffic
     - A register holds a written value from the next core cycle, and a new REPLAY_TIMEOUT applies from the next load of the timer. REPLAY_WINDOW acts on new sequenced flits from the second cycle after the access (a + 2). A flit that a raised window lets out is taken then and is on the transmit pins two cycles later. A REPLAY_WINDOW below the number of outstanding flits only stops new sequenced flits until enough are acknowledged. In release 1.3 a write of 0 turns the timer off, and a nonzero write turns it on, from the second cycle after the write's access (see "Replay timer off (release 1.3)")
   * - A timer's replay in the cycle of a ring write of 0 to REPLAY_TIMEOUT, or in the cycle after it (release 1.3)
     - The replay happens and is counted in REPLAY_TIMEOUTS; none starts from the second cycle after the access on
   * - Credits due while a replay runs
     - They wait for the first new sequenced flit after the replay
   * - A NAK whose number is the oldest unacknowledged flit
     - It lies in the window: nothing is freed and the replay starts from that flit
   * - An answer while the link is up
     - Ignored, ack and nak included. Answers to the block's requests keep arriving for a round trip after the link comes up
   * - A request while the link is up
     - The host has restarted. The link goes down and every command accepted so far is abandoned, as described under *Initialization*
   * - A read response for an abandoned read
     - Taken and dropped; STALE_RESPONSES does not count it, since its tag is still allocated
   * - A host restart while the block holds a partly received write
     - The write and the data words held for it are dropped with staging, so no later data flit completes its line
   * - Core reset alone (``rst_n``)
     - Link state, credits, tags, staging, the reorder buffer's valid bits, the transmit queues and the registers return to reset. ``mc_cmd_valid`` and ``phy_tx_valid`` are low and ``mc_rsp_ready`` is low from two cycles after ``rst_n`` is first sampled low until two cycles after it is sampled high, because the reset passes two registers before it reaches the units. Received flits are dropped from two cycles after ``rst_n`` is first sampled low. A flit on the receive pins in r or r + 1 is dropped without a count. From r + 2 on, flits are received with the link down. The link then initializes again. The ring keeps moving; a ring request that arrives during a core reset is answered once the reset ends
   * - A ring access in flight when a core reset starts
     - The request is accessed once. If the access falls before the reset reaches the registers, two cycles after ``rst_n`` is first sampled low, the response carries the value of that access: for a read, the value before the reset, and for a write, the written value, which the reset then clears. Otherwise the access waits and falls in r + 2, or later by the rules under "Packets", and the response carries the value after the reset, with a write taking effect then. Releases 1.0 to 1.3, 2.0 and 3.0 clear the crossing with the core reset, so there a request accessed before the reset can be accessed again after it while the ring node takes its read data, and the response can carry a value that the register never held. With those releases, ``rst_n`` must not be asserted while a ring request is outstanding
   * - Ring reset alone (``ring_rst_n``)
     - Only the ring node's parsing and response state is cleared. Bytes keep passing, one cycle late. A request removed before the reset may be lost without a response, and a write in progress may or may not take effect. Core traffic is not affected
   * - A flit in the first cycle after a core reset ends (r + 1)
     - Dropped without a count, as under "Core reset alone". An init flit there is dropped too, and the host keeps sending init flits
   * - A read response in the first cycle after a core reset ends
     - Not taken: ``mc_rsp_ready`` is low until two cycles after ``rst_n`` is sampled high
   * - A read response for a tag issued before a core reset
     - Dropped and counted in STALE_RESPONSES while the tag is not allocated again. The controller fabric must be reset with the block, so such a response is a fault of the system
