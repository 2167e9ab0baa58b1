Specification of the host-link terminator
=========================================

The host-link terminator (``hlt``) ends the host's serial memory link at the data-link layer of a DDR5 memory-expansion buffer chip. Flits from the PHY are checked, sequenced and acknowledged. Their commands are decoded and issued to the memory-controller fabric. Read data returns out of order by local tag, is put back into host order, and is packed into flits that are sent with a replay copy. The block is one flat level in ASAP7 with 11 SRAM macros, clocked at 1.1 GHz.

The behaviour at the ports and registers is given in *Interface of the host-link terminator*, which this document does not repeat. Here are the structure, the sizes and their derivation, the clocking and the floorplan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - Core clock
     - ``clk``
     - 909 ps in ``func``, 10 ns in ``shift``
     - All link, command, reorder, transmit and register logic
   * - Ring clock
     - ``ring_clk``
     - 10 ns in both modes
     - Ring node, asynchronous to ``clk``

Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% OCV early and late on cells and nets. Clock uncertainty is 27 ps for setup and 8 ps for hold. The modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1, both clocks at 100 MHz).

Both resets are synchronous and active low. ``rst_n`` is registered once at the west edge and once more for each unit (receive link, staging, command layer, reorder buffer, transmit link, registers), so every unit leaves reset two cycles after ``rst_n`` is sampled high. ``ring_rst_n`` is registered twice in the ring domain. The register configuration lives in the core domain and returns to its defaults with a core reset. The ring node's output register is never reset, so the ring keeps moving during a ring reset and no path runs from a ring input to a ring output without a register.

``rst_n`` must be asserted only together with the controller fabric's reset, so no read is in flight across it (*Integration of the host-link terminator*).

A restart of the link by the host is not a reset of the block. While the link is down, staging, the command layer's decode register, issue register, data gearbox and completion queue, the transmit packer, and the transmit link's sequence, replay, timer and credit state are held in reset by the link state, registered once for each unit. Tag allocation, the tag map, the reorder buffer and the controller port register keep running, so the abandoned reads return and are released into the packer, which drops them, and a command waiting at the controller port is taken normally. The receive link brings the link up again only when no local tag is in use and ``mc_cmd_valid`` is low. After a core reset both hold at once, so the initialization after a reset is unchanged.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Macros
     - Function
   * - Receive link
     - ``hlt_rx_link``
     - 
     - Port registers, two-stage CRC check, link state, sequence and ACK/NAK tracking, duplicate drop
   * - Staging
     - ``hlt_rx_stage``
     - 2 x 64x256
     - Command and data rings, bypass, credit return
   * - Command layer
     - ``hlt_cmd``
     - 1 x 256x34
     - Slot decode, 7-to-8-word data gearbox, write join, local tags, tag map, controller command port
   * - Reorder buffer
     - ``hlt_rob``
     - 4 x 256x128
     - Read data by local tag, release in host order with the host tag
   * - Transmit link
     - ``hlt_tx_link``
     - 4 x 256x128
     - Response packing, 8-to-7-word data gearbox, replay buffer, replay-or-new select, CRC generation, pacing, port registers
   * - Registers
     - ``hlt_regs``
     - 
     - Configuration and error counters, core side of the ring crossing
   * - Ring node
     - ``hlt_ring_node``
     - 
     - Ring packet parsing and response, ring side of the crossing
   * - Wrappers
     - ``hlt_sram_256x128``, ``hlt_sram_64x256``, ``hlt_sram_256x34``, ``hlt_clock_gate``, ``hlt_sync``
     - 
     - Every SRAM, clock gate and synchronizer is instantiated through these

Pipeline and command latency
----------------------------

The command latency counts from the cycle in which a flit is on the receive pins to the cycle in which its command is on the controller pins, with the command layer empty and the controller ready. Seven registers lie between the pins:

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Stage
   * - 1
     - Receive link
     - Port register at the south edge
   * - 2
     - Receive link
     - CRC partial sums (16 sums of 30 bits each), header decode
   * - 3
     - Receive link
     - CRC final compare, sequence check, accept
   * - 4
     - Staging
     - Command input register (bypass) or staging write
   * - 5
     - Command layer
     - Slot select and decode, data gearbox
   * - 6
     - Command layer
     - Tag allocation or write join, issue
   * - 7
     - Command layer
     - Controller port register at the north edge

The first command of a flit is on the pins in cycle 7 and the second in cycle 8, inside the limit of 8. A command flit carries at most two commands for this reason, since the controller port takes one command a cycle. The tag of a read is taken from the allocation pointer in stage 6, and the tag-map write is posted to a four-entry queue that drains in the tag map's write cycles, so a read does not wait for a write slot. The queue drains one entry every two cycles, so a run of reads issued one a cycle fills it after about eight reads, and issue then waits for room. This case lies outside the latency limit, which assumes an empty command layer.

The response path from the controller to the PHY has no latency limit and is pipelined for the clock: response intake register, reorder-buffer write, release read, tag-map read, packing, replay-or-new select, two CRC stages, port register.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - ``fakeram7_64x256``
     - 2
     - Staging, side by side: one 512-bit flit (480 bits used) at each of 64 addresses. Addresses 0 to 35 form the command ring and 36 to 63 the data ring
   * - ``fakeram7_256x34``
     - 1
     - Tag map: host tag (bits 15:0) by local tag
   * - ``fakeram_256x128``
     - 4
     - Reorder buffer: 256 lines of 64 bytes by local tag, bits ``128m+127:128m`` of a line in macro ``m``
   * - ``fakeram_256x128``
     - 4
     - Replay buffer: 256 flits by sequence number modulo 256, header and slots (480 bits) and 32 unused bits

Each macro is single-port with a registered read: data addressed in cycle ``t`` appears on ``rd_out`` in cycle ``t+1`` and is undefined after a cycle without ``ce_in``. The kit gives them one typical view with a 218 ps read and 50 ps setup and hold, so their paths carry a 10% derate and every figure that rests on them is an estimate.

A core-domain phase bit, cleared by reset and toggled every cycle, divides the cycles of the tag map and the reorder buffer into write cycles (phase 0) and read cycles (phase 1). The DDR5-4400 channel moves one 64-byte line every other cycle, so one read and one write slot in two cycles suffice for both. Staging is written in the arrival cycle of each flit that must be staged and read in the other cycles. The replay buffer is written for every new sequenced flit and read only during a replay, when no new flit is written.

Replay depth
~~~~~~~~~~~~

``REPLAY_DEPTH`` (a package constant) is 256, the depth of the macros. The accepted range is 128 to 256, and 256 is the setting nearest the planned cell count: synthesis gave 35,184 cells at 256 and 35,096 at 128, since only the replay address and the window clamp depend on it. The replay buffer must hold every flit sent during one link round trip. Transmit is paced to at most 10 flits in 11 cycles, one flit per nanosecond, so a round trip of ``T`` ns needs ``T`` entries plus the flits inside the block's own transmit and receive stages (12 entries). At 256 the link runs at full rate with a round trip of up to 244 ns. The REPLAY_WINDOW register lowers the usable depth to any value from 1 to 256. At 128, full rate needs a round trip under 116 ns, and the bench runs the replay case at that depth and round trip.

Sequence numbers are 10 bits, two bits wider than the depth needs, so a duplicate is never taken for new data.

Credits and staging
-------------------

The host sends command and data flits against two credit pools, one for each staging ring. A flit holds its credit from the moment the host sends it until the command layer takes it from staging (or from the bypass), so each ring holds at most its pool and never overflows. A flit bypasses staging only when the ring of its kind is empty and the command layer can take it; otherwise it is written to its ring in its arrival cycle. Write data therefore never waits behind a command flit, and the write at the head of the command order can always reach its line.

Staging reads
~~~~~~~~~~~~~

The two rings share the staging macros' single port, and the order of their reads is fixed as follows:

#. A staging write (an arriving flit that does not bypass) has the port in its arrival cycle, and no read is issued in that cycle. A flit that reaches an empty ring in the cycle in which the command layer empties that ring's register 4 counts as a staging write here: it is written to the macro and also loaded into register 4 from the write data, and the ring stays empty.
#. Otherwise each ring that holds an entry and has no read in flight asks for a read, whether or not its register 4 is free. The data lands at the end of the next cycle; data that finds register 4 still full is dropped, and the read is repeated from the same entry.
#. When both rings ask, the ring whose register 4 is empty at the start of the cycle is read.
#. When both registers 4 are empty, or both full, the ring not read last is read. After a reset the command ring is read first.

The reason is the write data that a waiting write command needs. A write command in the slot decoder waits for its line in the gearbox, and the command flit behind it waits for the command register. Rule 3 refills whichever register the command layer has emptied, so the layer is fed in the next cycle. Rule 4 lets neither ring hold the port for two reads in a row while the other asks, so a data flit never waits behind a stream of command-ring reads. The order is visible at the controller port as the cycle in which a write command issues, not in its content.

The split of the 64 entries follows from the sustained workload of two reads to one write. At the DRAM rate of one line every other cycle, three commands (two reads and a write) take 6 cycles and need 1.5 command flits (two commands a flit) and 8/7 data flits. Command flits therefore arrive at 0.25 a cycle and data flits at 0.19 a cycle. A credit returns after the host's round trip (100 ns, 110 cycles) plus the block's receive pipeline, the time in staging and the wait for a transmit flit, about 130 cycles in all. The pools must cover one credit loop at these rates: 33 command and 25 data credits. The remaining 6 entries are shared in the same proportion, giving 36 command and 28 data entries.

The receive bus cannot be stalled. While flits arrive back to back into a non-empty ring, staging reads get only the gap cycles, so the command layer is starved for about one credit round trip after an idle period. No fix is possible with single-port macros. The throughput window of the workload run starts after that round trip.

Throughput
~~~~~~~~~~

The throughput figure is the controller port's traffic, write commands taken plus read responses taken, times 64 bytes, over the steady-state window of the workload run. The DRAM limit is 35.2 GB/s, and the goal is at least 34.5 GB/s. Pure writes at the DRAM rate need 0.25 command flits and 0.57 data flits a cycle, 0.82 in all, inside the 0.91 flits a cycle that the host's link gives. The transmit side needs 1/7 command flit and 8/7 data flits for each read line, and 1/7 command flit for each write, which at the workload's rate is 0.45 flits a cycle.

Internal interfaces
-------------------

These signals connect the units in ``hlt``. All are in the core domain unless stated.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``rx_flit_valid``, ``rx_flit_is_data``, ``rx_flit[479:0]``
     - receive link, staging
     - An accepted command (``is_data`` 0) or data flit from register 3, header and slots; a one-cycle pulse
   * - ``cmd_flit_valid``, ``cmd_flit_ready``, ``cmd_flit[479:0]``
     - staging, command layer
     - Command flits in order; taken when valid and ready are high. Register 4 drives valid and the flit
   * - ``data_flit_valid``, ``data_flit_ready``, ``data_flit[479:0]``
     - staging, command layer
     - Data flits in order, likewise
   * - ``credit_return_cmd``, ``credit_return_data``
     - staging, transmit link
     - One-cycle pulse for each flit taken by the command layer
   * - ``link_up``
     - receive link, all
     - The link is up
   * - ``rx_expected_seq[9:0]``
     - receive link, transmit link
     - Expected receive sequence number, sent as ``ack``
   * - ``rx_nak_request``
     - receive link, transmit link
     - One-cycle pulse: send a NAK in the next flit
   * - ``rx_ack_valid``, ``rx_ack_seq[9:0]``, ``rx_ack_nak``
     - receive link, transmit link
     - The ack and nak fields of a received flit with a good CRC while the link is up; a one-cycle pulse
   * - ``phase``
     - top, command layer and reorder buffer
     - 0 in write cycles, 1 in read cycles of the tag map and reorder buffer
   * - ``tag_alloc_ptr[8:0]``
     - command layer, reorder buffer
     - Next local tag to allocate, with a wrap bit. Tags from ``tag_release_ptr`` up to it are allocated
   * - ``tag_release_ptr[8:0]``
     - reorder buffer, command layer
     - Next local tag to release, with a wrap bit
   * - ``tagmap_rd``, ``tagmap_rd_addr[7:0]``, ``tagmap_rdata[33:0]``
     - reorder buffer, command layer
     - Tag-map read, raised only in a cycle with ``phase`` at 1; the data is on ``tagmap_rdata`` in the next cycle. A tag-map entry is written before its tag's read is issued, so it is always written before the reorder buffer reads it
   * - ``wrcpl_valid``, ``wrcpl_ready``, ``wrcpl_host_tag[15:0]``
     - command layer, transmit link
     - Write completions, queued when the controller takes the write
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_host_tag[15:0]``, ``rsp_error``, ``rsp_data[511:0]``
     - reorder buffer, transmit link
     - Read lines in host order with the host tag restored
   * - ``cfg_replay_timeout[15:0]``, ``cfg_replay_window[8:0]``
     - registers, transmit link
     - Configuration
   * - ``ev_*``
     - units, registers
     - One-cycle pulses that increment the error counters
   * - ``ring_req``, ``ring_write``, ``ring_addr[7:0]``, ``ring_wdata[31:0]``
     - ring node (ring domain), registers
     - Request of the crossing: the ring node holds address, data and write steady while ``ring_req`` is high
   * - ``regs_ack``, ``regs_rdata[31:0]``
     - registers, ring node (ring domain)
     - Acknowledge of the crossing: the registers hold the data steady while ``regs_ack`` is high

The crossing is a four-phase handshake. The registers synchronize ``ring_req`` with ``hlt_sync``, perform the access once on its rise, and raise ``regs_ack``, which falls once ``ring_req`` has fallen. The ring node synchronizes ``regs_ack``, takes the data, and drops ``ring_req``. It raises the next request only once the synchronized acknowledge is low. The registers' half is kept out of the core reset and returns to idle while ``ring_req`` is low, so a request that has been accessed is never accessed again and its read data stays until the ring node has taken it. An access waits while the registers are in reset, and a request that arrives then is accessed once the reset ends. A ring reset drops ``ring_req``, which returns both halves to idle. This holds from releases 1.4, 2.1 and 3.1 on; what the earlier releases do is given in *Interface of the host-link terminator*, "Where requests meet". The held address, data and write signals and the held read data are qualified by the synchronized request and acknowledge.

Clock gating and scan
---------------------

Every flip-flop is a scan flop (``SDFH*``, which has only QN, so chains invert). Core flops form 16 chains of near-equal length, stitched by placement after the first global placement. Ring-domain flops form chain 16. No chain mixes clocks, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. Clock gates are the kit's ``ICGx1`` behind ``hlt_clock_gate``, with the test enable tied to ``scan_en``. Wide registers that load only with a valid flit or line are gated: the receive port and pipeline registers, the staging bypass register, the command layer's flit and data registers, the controller port's data register, the response intake and the transmit flit registers.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Input and output delay
     - Left inside at 909 ps
   * - PHY receive and transmit
     - 590 ps
     - 292 ps less skew and derate: a port register at the pin
   * - Controller
     - 410 ps
     - 472 ps
   * - Other functional ports (``rst_n``, scan ports in ``func``)
     - 410 ps
     - 472 ps
   * - Ring
     - 5 ns against ``ring_clk``
     - 5 ns
   * - Every port in ``shift``
     - 5 ns against the 10 ns shift clock
     - 5 ns

Port delays count from the mean clock arrival at the port registers, so those registers sit at their edge and the tree keeps their skew within the sign-off window (5% of the period or 30 ps). Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF. Stage margins at placement, clock tree and global route are at most 72 ps (8% of the period), and are derived below.

The macros' 50 ps hold plus 8 ps of uncertainty exceeds a scan flop's clock-to-output at FF by about 20 ps, so each of the 1,676 macro input pins needs one or two hold buffers. The cell estimate and the channel widths include them.

The budgets set the inputs' hold as well. An input counts from the mean clock arrival, so at FF its data comes with the reference register's early-derated clock while its own register's clock comes late by its derate and its skew. With the 8 ps uncertainty and the register's hold time, a PHY input needs about 35 ps from pin to register at the median (43 ps at the 90th percentile), of which the port buffer gives about 12, so each PHY input carries one HB4xp67 (run *hold-closure*, trial L).

Wire estimates
~~~~~~~~~~~~~~

Before detailed routing, timing rests on estimated wires. The kit's layer values were fitted on other designs and missed this block's extraction by up to +56% (M2 resistance) and -20% (M7 capacitance). The flow therefore reads its own values from ``flow/rc_layers.tcl``, which is generated by ``make rc-calibrate`` (``flow/rc_calibrate.tcl``) and is not edited by hand. The step extracts the routed layout with OpenRCX, one resistor per wire shape, and divides the resistance and capacitance of each layer by its routed length. Capacitance includes coupling. Placement and the clock tree estimate every net with one value for its kind, which is the mean over all layers of the routed signal or clock wire. Global routing uses the value of each layer. M1 and the vias keep the kit's values.

.. list-table:: Calibrated values (routed layout of run *signoff-8*)
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - M2
     - 65,169
     - 29.71
     - 0.158
   * - M3
     - 124,787
     - 31.29
     - 0.140
   * - M4
     - 129,284
     - 18.04
     - 0.175
   * - M5
     - 113,294
     - 18.99
     - 0.166
   * - M6
     - 88,179
     - 11.88
     - 0.191
   * - M7
     - 31,678
     - 12.51
     - 0.188
   * - Signal nets, all layers
     - 533,137
     - 21.23
     - 0.168
   * - Clock nets, all layers
     - 19,255
     - 23.33
     - 0.139

The values were first fitted on the layout of the second sign-off run. After the closure of hold buffering and the receive port registers, M6 capacitance read -7.4% against them on the layout of run *signoff-8*, and they were fitted again there. The layout built with them (run *signoff-9*) reads within 1.2% on every layer. *Correlation of the wire and timing estimates* keeps the history.

The values are a property of the floorplan, the layer use and the kit's extraction rules, not of one placement. They must be calibrated again when any of these changes, and the RC correlation check fails a layout whose extraction has moved more than 5% from them.

Stage margins
~~~~~~~~~~~~~

Each stage before detailed routing repairs setup to a written margin, and its predicted slack less that margin must not be optimistic by more than 15 ps at 95% of the 1,000 worst sign-off endpoints. Every stage writes its 5,000 worst endpoints, so that all of these are present. The slacks that the placement and clock-tree stages write are timed on a trial global route of their own database.

Every pessimism that a stage writes beyond the constraints' 27 ps of setup and 8 ps of hold uncertainty counts into its margin, and the sum must stay under 8% of the period (72.7 ps). The stage-margin check reads it from the stage script and its settings: the repair margin, clock uncertainty above the constraints', the layout tool's own aim (its setup repair aims 1 to 1.5% of the period beyond the margin on placement wires and under 1% on global routes, and the upper figure counts), and for hold an early minimum input delay. A stage may also write a model of the tree, which the check judges against the routed layout and counts only where it reads pessimistic at the median.

At placement the clocks are still ideal, which hides the tree's skew, the 5% derate on its latency, the early clock of the clock gates and the early data of inputs. The placement stage writes:

* Setup uncertainty of 57 ps, 30 ps over the constraints', for the skew and for the derate on the part of the latency that two registers do not share.
* 25 ps more setup uncertainty on the registers that inputs reach, whose paths see the derate on the whole latency of their reference register and of their own, with no common path to take back. It is a model, judged by the median of placement's slack less sign-off's on input endpoints.
* A clock 95 ps early at each clock gate, the routed tree's median over the gates in run *signoff-8* (95.4 ps). It is a model, judged against the gates' measured advance.
* A minimum input delay of -40 ps on the PHY and controller inputs, for the derated reference at FF against a late port register. Hold repair at placement then inserts the hold cells that the tree will need on inputs and on macro inputs, whose 50 ps hold needs them in any case, and leaves paths between registers to the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Pessimism written beyond the constraints, setup
     - Hold margin
     - 95th percentile of optimism, run *signoff-9*
   * - Placement
     - 28 ps
     - 71.6 ps (margin, 30 ps of uncertainty, 13.6 ps of the tool's aim)
     - -0.1 ps
     - +14.0 ps
   * - Clock tree
     - 50 ps
     - 63.6 ps
     - -0.1 ps
     - -31.5 ps
   * - Global route
     - 10 ps
     - 19.1 ps
     - -0.1 ps
     - -6.4 ps
   * - Detailed route
     - 0
     - not judged (extracted wires, as at sign-off)
     - 1 ps
     - not judged

On register paths without hold buffers, each stage's slack less sign-off's has a median of +2.7 ps at placement, -7.1 ps after the tree and -16.9 ps at global route (run *signoff-9*), so the placement stage's estimate of the tree is unbiased at the median to within 3 ps. The later stages read pessimistic by the wires of their trial or incremental global route. The input model reads +15.5 ps at the median on 843 input endpoints, and the gate advance of 95 ps lies below the measured 98.9 ps, so neither counts into the margin.

Hold margins just under 0 stop the layout tool's hold repair from padding ends that already meet hold, which it does at a margin of 0 or more, and hold buffers are marked don't-touch once inserted, so that later setup repair cannot slow them down again. The routed block has 4,426 hold buffers in 3,298 chains, against 13,525 in run *signoff-7* (runs *signoff-9* and *hold-closure*).

Floorplan
---------

The macros cover 14,408 um2 by their Liberty areas (eight 16.72 by 84 um, two 33.25 by 46.8 um and one 8.93 by 42 um). The plan estimated the standard cells at 8,400 um2 after synthesis with scan, including about 2,500 hold cells at the macro inputs, and a core of about 44,500 um2.

The RTL is frozen at the RTL of commit 865c7c8. Synthesis of that RTL gives 35,056 cells (10,814 flip-flops, 33 clock gates, no SLVT) and 5,804 um2 of standard cells. With every flip-flop counted as its scan flop, and with the taps that the outline itself needs, 52% utilization fixes the core at 287.388 by 143.640 um (41,280 um2, aspect 2.001) and the die, with a margin of 2.16 um on each side, at 291.708 by 147.960 um (43,161 um2). The planned size of about 50,000 cells is corrected to this measured count: 35,056 cells after synthesis and about 45,000 after scan, the clock trees, hold buffers and repair. Hold buffering is the largest addition, about 4,400 cells, of which the macro inputs take 40% (run *hold-closure*).

The outline stays fixed from then on. The floorplan stage builds it from these figures and fails when the netlist no longer meets 52% within 0.25 points. The restart of the link by the host (*Design review*, S3) changed the RTL after the freeze by four flip-flops and a few gates. Synthesis then gives 35,018 cells (10,818 flip-flops), and the frozen outline is at 52.01% utilization.

The macros form one band across the middle of the core in mirrored pairs, whose pins (all on the macros' left edges, in M4) face a shared channel that holds their input and output registers and hold buffers. The macros block M1 to M4, so M5 to M7 run over the band. From west to east: the tag map and the staging pair, below the command pins in the north-west; the replay pairs in the middle, above the middle of the south edge; the reorder pairs in the east, below the read-response pins in the north-east. The replay read bus reaches lanes 0 and 15, so it is registered once before the replay-or-new select. The south band holds the PHY port registers, the receive CRC check and the transmit CRC and select. The receive port registers are fixed before global placement in the four rows along the south edge, each at the free sites nearest its pin (median 0.7 um, at most 1.0 um from it along the edge), so that the CRC trees take the distance in the cycle after them. The transmit port registers are placed freely. Most sit at their pins (median 3 um along the edge), but those of lanes 0 and 15 follow the replay select toward the middle, up to 141 um away, and their output paths carry that distance. The north band holds the controller port registers, command issue and response intake. Clock, reset, ring and scan pins and the ring node are at the west end.

Pins: PHY buses on the south edge in lane order, lane 0 at the west end, the receive and transmit bits of one lane together; controller ports on the north edge; clocks, resets, ring and scan on the west edge. Signals route on M1 to M7. Power uses the M1 rails, straps on M2 to M7 as the grid needs, and M8 and M9; the block's power pins are on M9. Static IR drop must stay under 3% on each rail with 6 mW for each 256x128 macro, 5 mW for each 64x256 and 2 mW for the 256x34.

Power feed
~~~~~~~~~~

The block is fed from the chip's bumps through its M9 straps. Each supply has a bump on every second M9 strap of its own net (43.2 um apart), in rows 21.6 um apart, with the VDD and VSS arrays offset by half a pitch in both directions, so each bump serves 933 um2 of the block. The sign-off drop analysis feeds each bump at five points along its 16 um pad. At the workload's power (about 110 mW at TT, 2.6 W/mm2) the static drop is then just under 3% on each rail; with rows 43.2 um apart it was 4.1%. About 1.4% arises between the macros' M4 power pins and M6, so a coarser bump array needs a stronger grid over the macros first.


The 1.2 GHz grade
-----------------

The grade ``hlt_1200`` is release 1.1's block for the chip's DDR5-4800 bin, with the core clock at 1.2 GHz
(833 ps). DDR5-4800 moves one 64-byte line every other cycle at that clock, 38.4 GB/s. The host link stays at
one flit a nanosecond, so the grade sets the transmit pacing and states the init guard in time as the
interface's "Grades" table gives. Everything else keeps its cycle behaviour: command latency, the counters'
increment cycle, the alternation of the staging and reorder macros, the replay depth of 256 and the credit pools.

Build
~~~~~

The grade's sources are release 1.1's patched copy with the patches in ``grade/hlt_1200``: the transmit link's
pacing period as a parameter (``TX_PACE_CYCLES``, 6), the design description at 833 ps and the bench's link
timing in nanoseconds. ``make grade-src`` writes the copy into ``build/hlt_1200/src``. The grade runs the flow's
stage scripts with its own settings (``blocks/hlt_1200``), constraints (``constraints/hlt_1200_*.sdc``),
technology set-up with LVT, RVT and SLVT (``build/hlt_1200/tech``) and build folder, through the ``grade-*``
targets. Releases 1.0 and 1.1 are built from the same checkout and do not change.

Footprint
~~~~~~~~~

The die, the ports, their pin shapes, edges and order, and the bump array stay as in release 1.1, so the grade
replaces release 1.1 on the chip without a change to the floorplan, bump map or routing. The grade's floorplan
stage builds the same outline and places the pins by release 1.0's pin script. The macros keep release 1.0's
places. The grade's synthesized netlist fills the outline to 52.11%.

Timing budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Input and output delay
     - Left inside at 833 ps
   * - PHY receive and transmit
     - 542 ps (65%, as the PHY's retiming stage scales with its clock)
     - 264 ps less skew and derate
   * - Controller, other functional ports
     - 410 ps, the fabric's own logic and wires
     - 396 ps
   * - Ring
     - 5 ns against ``ring_clk``
     - 5 ns
   * - Every port in ``shift``
     - 5 ns against the 10 ns shift clock
     - 5 ns

Uncertainty stays 27 ps for setup and 8 ps for hold. The crossing between the clocks is bounded by one
functional core period, 833 ps. The macro powers scale with the clock to 6.55, 5.45 and 2.18 mW.

Timing closure
~~~~~~~~~~~~~~

The grade closes 76 ps less than release 1.0 with the same logic. Synthesis maps with all three thresholds and
gave 6.3% SLVT at 833 ps. Placement and the later repairs change thresholds by slack, and the routed grade stays
far below the specification's 28% of SLVT. The receive port gate, whose enable comes straight from
``phy_rx_valid`` and whose clock is about 200 ps ahead of the port budget's reference register, takes the SLVT
clock gate, whose setup time is shorter.

The binding class is the PHY inputs. Their registers sit at the pins and each input carries hold cells, because
at FF the input data comes with the reference register's early clock against the port register's late one. The
trial global route of the clock-tree stage, on which hold is repaired, reads the hold of these inputs 20 to
25 ps worse than extraction does, so they get more delay than hold needs, at about three times its cost in
setup at SS. An ECO stage after detailed routing (``flow/eco_input_holds.tcl``, ``routed_eco``) gives each hold
cell on an input path under 15 ps of setup slack the next faster threshold of the same cell, which keeps its
footprint and routing, as long as the path's hold slack at FF stays above 5 ps. The GDS and views are made from
that stage.

Stage margins at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

Each stage may write at most 8% of 833 ps, 66.6 ps, beyond the uncertainty. Release 1.0's placement settings
wrote 70.5 ps at 833 ps. On the grade's first routed layout they read 23.4 ps pessimistic at the median on
register paths and 11.2 ps on input paths, with the 95th percentile of optimism at +4.6 ps. The grade's
placement therefore writes 24 ps of extra setup uncertainty (30 in release 1.0) and 13 ps more on input
registers (25), with the wire values fitted on the grade's own routed layout, and keeps release 1.0's repair
margin of 28 ps: 64.5 ps in all, and 65.5 ps with the 1 ps by which its clock-gate advance of 95 ps exceeded the routed tree's median in run *signoff-grade-2*. Its 95th percentile of optimism there was +6.7 ps. The detailed-route stage repairs to 3 ps, and the global-route stage repairs
slew with a 10% margin.

Credit loop at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~

The credit pools were sized at 1.1 GHz for a credit loop of about 130 cycles. At 833 ps the host's 100 ns are
120 cycles, so the loop is about 140 cycles, while the workload's flit rates in flits a cycle stay the same
(0.25 command and 0.19 data flits). One loop then needs 35 command and 27 data credits of the 36 and 28 that the
staging's 64 entries give, and bursts of the random workload find the host without credits more often. The
workload run of the grade's bench reaches 37.60 GB/s, 97.9% of the channel, against the goal of 37.64 GB/s
(98%). The miss is listed as pending.

Measured by cycle, the loop less the time in staging is 127 cycles at 833 ps against 117 at 909 ps, and the
difference is the link's. The block's own fixed part is 7 cycles: 3 from the receive pins to staging, 1 from
the command layer's take to the credit pulse, 1 from the pulse to the header of a new flit and 2 from there to
the transmit pins.

Three changes of the loop were evaluated and none was adopted. Each was judged by seeds 1 to 6 of the workload
and would have been kept only if seed 1 met the goal and no seed fell below release 2.0:

* B: each ring's register 4 counted in its pool, a grant of 37 command and 29 data credits (``CMD_POOL`` and
  ``DATA_POOL``, the ring depth plus one, as the reset values of the credit counters), with the ring depths, the
  macro addresses and the full test unchanged;
* A: B, with a returning credit put into the new flit being built, one cycle earlier;
* C: B, with the credit pulse in the cycle of the take, one cycle earlier.

Each raised seed 1 above the goal (37.65, 38.14 and 38.14 GB/s) and seeds 2 to 5 as well, but seed 6 fell from
38.21 to 38.14, 38.18 and 38.18 GB/s. A and C give the same figures in every seed. The figures and their spread
are in the run record *Credit loop of the 1.2 GHz grade*.

With B, a credited flit never finds its ring full. The ring can be full while a credited flit is on its way only
if register 4 has been emptied and not yet refilled, and the credit that the command layer's take frees comes
back as a flit only after the whole loop, at least the link's round trip of 120 cycles. The head's read is
issued in the first cycle without an arrival, and arrivals leave at least one cycle in six to reads because the
host sends at most one flit a nanosecond. Rule 3 gives the port to the ring whose register 4 is empty, or in turn
when both are, so the read comes at the latest in the second free cycle, 11 cycles after the take, its data lands
at the end of the next cycle, and the ring counts the entry as free 13 cycles after the take. The grant therefore
holds for a link round trip of at least 6 cycles; the interface gives the derivation, and the staging port model
finds the drop at 5 (*Protocol models of the host-link terminator*, "Staging port model"). B's RTL holds this
with an assertion in each ring, which counts the flits held against credits from acceptance to the credit's
return and fails if a flit is dropped while fewer than the pool are held. That is the case for every flit within
the host's credits. With the ring full, the first flit beyond a pool is then dropped, where the grant of the
ring depth still takes it (*Interface of the host-link terminator*, "Credits").

Keep rule, restated
~~~~~~~~~~~~~~~~~~~

The rule above judged single seeds at one round trip, below the figure's resolution: seeds 1 to 6 at 100 ns
spread from 37.37 to 38.21 GB/s on one design, while B moves their mean by about 0.23 GB/s. The goal, its figure
(seed 1 at 100 ns, at least 37.64 GB/s, as sign-off reads it) and the locked bench stay. Only the condition that
no seed falls is replaced, by a paired comparison over seeds that no design had run:

* the held-out set is seeds 7 to 56 at 100 ns (120 cycles), the workload run of the sign-off bench itself (the
  locked bench with the grade's and the pools bench patches, no diagnostic patch), at each design's pools: 36 and
  28 for release 2.0, 37 and 29 for B, A and C;
* every run is reported, none dropped or run again, and a candidate with a failing run is rejected;
* a candidate is kept when its seed 1 meets 37.64 GB/s, the mean of its 50 paired differences against release 2.0
  (same seed) is above zero by at least three standard errors of that mean, and its own mean over the 50 seeds
  less two standard errors is at least 37.64 GB/s;
* the count of runs below 37.64 GB/s is reported for every design and not judged;
* candidates are judged in order of size, B first; if B fails, A and C, whose figures are identical, are each
  laid out through placement on the grade's settings, and the one with more setup slack at SS and hold slack at FF
  on its changed paths goes on;
* the throughput at 98 to 102 ns for seeds 7 to 16, for release 2.0 and the kept change, with the diagnostic
  patch that takes the round trip as a run option, is reported for the integrator and takes no part in the
  decision.

The rule, the seed list, the make rule (``make heldout``) and the table script were committed before the first
held-out run. The run record *Held-out judgement of the grade's credit-loop changes* names that commit and gives
the table.

No change passed. Over the 50 held-out seeds release 2.0 reads 37.97 GB/s on average (standard error 0.034, 5 runs
below 37.64), B 38.04 and A and C 38.05. Each meets the goal at seed 1 and holds its mean above 37.64 by more than
two standard errors, but the paired gains are 0.073 GB/s for B (1.8 standard errors) and 0.082 GB/s for A and C
(2.7), short of three. A and C were therefore not laid out, no release 2.1 was made, and the goal stays open for
release 2.0. By this rule the three changes are spent. Only 5 of release 2.0's 50 held-out runs read less than its
seed-1 figure of 37.60, and its mean over them is 0.33 GB/s above the goal.

Power feed at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~

The grade draws about 119 mW at TT on the workload, against 110 mW for release 1.1, with the same bump array.
The drop rose to 3.0% on VDD at the tag-map macro, which is fed from its M4 pins through M5 and M6. The grade's
grid therefore has M5 straps of 0.216 um over the macros (0.12 um in release 1.0) and the core's M6 straps every
5.4 um (10.8 um), which cross the macros' M5 straps twice as often. An M6 grid of each macro's own was tried
first: it cut the core's M6 over the macros, and four macros without an M7 strap above them were fed through a
few lengthened straps (run *grade-closure*).

Base re-spin with spare cells (release 1.2)
-------------------------------------------

Release 1.1 is the layout the chip takes, and its next change is likely to come when only metal masks can still
change. Release 1.2 is release 1.1's RTL laid out anew at 909 ps in release 1.1's footprint, with three things
that release 1.1 lacks: spare cells in the base layers for a metal-only change, its logic synthesized whole (no
ECO gates written by hand), and every PHY port register at its lane in the rows along the south edge. Its function,
pins, bench and limits are release 1.1's, and it becomes the layout the chip takes. Releases 1.0, 1.1 and 2.0 stay
as released and keep rebuilding byte for byte: each new behaviour of a shared stage sits under a setting that they
leave unset.

Build
~~~~~

The level is ``hlt_spares``, with its configuration ``signoff/hlt_spares.toml``, which includes release 1.0's
limits and loosens nothing. The top, clocks, modes and port prefixes are release 1.0's, and so are the constraints
(``constraints/hlt_func.sdc``, ``constraints/hlt_shift.sdc``) and the technology set-up (LVT and RVT). The
sources are release 1.1's patched copy (``make eco-src``), synthesized whole into ``build/hlt_spares/synth``, and
laid out through the shared stages with the block settings in ``blocks/hlt_spares`` and the build folder
``build/hlt_spares`` (``make spares-*``). Equivalence is proved between release 1.1's RTL and both the synthesized
and the placed netlists. Sign-off's frozen check holds ports, pins, pin order and outline against release 1.1's
routed layout.

The grid is the grade's: M5 straps of 0.216 um over the macros and the core's M6 straps every 5.4 um, since release
1.1 drops 2.76% against the 3% limit at the tag-map macro and this layout puts 513 more registers into the edge
rows. Release 1.0's wire values were fitted with M6 straps every 10.8 um, so the level fits its own on an early
routed layout of its own (its second trial) and tests them on its final one (``make spares-rc-calibrate``,
``make rc-correlation``), and its
placement's uncertainty follows the bias that the stage-margin check measures, within 8% of the period (72.7 ps).
The placement stage repairs the scan enable's tree for slew with a 25% margin and then keeps it from setup repair,
as the grade does, because ``func`` holds ``scan_en`` at 0 and would leave the tree sized for fanout alone.

Port registers at their lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 1,026 PHY port registers, the 513 receive registers (``phy_rx_flit[*]`` and ``phy_rx_valid``, found by their
D pin on the port's net) and the 513 transmit registers (``phy_tx_flit[*]`` and ``phy_tx_valid``, found from the
port back through the inverter of the scan flop's inverted output), are placed before global placement at the
free sites nearest their pins in the first eight rows along the south edge (2.16 um). They need about 1,390 um of
row against the edge's 288 um a row, and leave room for taps, port buffers and the receive inputs' hold cells.
The transmit registers take a branch of the edge-register step of their own, under the setting
``edge_register_output_ports``.

Every port register must lie within those rows and within 5 um along the edge of its pin, measured on the placed
and the final layouts, and its clock must arrive within 20 ps of the port registers' mean arrival at SS and at FF,
measured on the clock-tree and the final layouts (``make port-register-places``, ``make port-register-clocks``).
Sign-off allows 5% of the period (45.5 ps), but the receive inputs close with about 20 ps, and an early port
register costs its input that much setup.

The transmit registers of lanes 0 and 15 sat up to 140 um from their pins in release 1.1, with their output
paths 87.5 to 89.1 ps inside the budget at SS. At their lanes, the CRC generator and the replay-or-new select
drive them across half the die inside the cycle. Their D-pin slack in release 1.1's sign-off was at least
+548.0 ps in lane 0 and +149.7 ps in lane 15 (run *spares-d-pin*), so the move was expected to close, and a
path that did not would be fixed by placement and buffering, not by moving a register off its lane. At their
lanes the worst is +354.1 ps in lane 0 and +82.5 ps in lane 15, where a CRC partial sum feeds the register, and
the outer lanes' output setup rises from +87.5 and +89.1 ps to +135.2 and +168.3 ps (run
*spares-signoff-record*).

Spare cells
~~~~~~~~~~~

Groups of spare cells stand on a grid over the standard-cell area, placed after global placement at the free
sites nearest their points and fixed there, so that every standard cell lies within 25 um (Manhattan) of a
group's centre (``flow/spares.tcl``, under the settings ``spare_*``). The grid's points are the centres of
diamonds of radius 24.2 um: rows 24.2 um apart, each offset by the radius from the one below, points twice the
radius apart along a row. A point that falls on a macro moves to the nearest row, and a group is added wherever a
row stays beyond the radius of every group's centre. Samples every 1 um along every second row lie within 0.8 um
of any cell's centre, so 24.2 um over the samples holds every cell within 25 um.

Each group holds two INVx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1, one BUFx4 and two
SDFHx1, the design's scan flop, all in RVT, with a TIEHIx1 and a TIELOx1 of its own. The inputs of the NAND2s and
the AOI22 sit on the group's tie-high, all other inputs on its tie-low, the flops' data, scan input and scan enable
among them; every output is open. The gates and ties are kept from the resizer (don't-touch). The flops are not,
so that the tree builder sees their clock pins, which sit on ``clk``, or on ``ring_clk`` for the groups whose
centre lies within 50 um of the west edge, beside the ring node, so that a change there needs no new crossing.
The spare flops lie outside the scan chains until a change uses them. *Integration of the host-link terminator*,
"Spare cells (release 1.2)", says how a metal-only change uses them.

The own checks count the spares by type and group, check their ties, open outputs and clocks and the largest
distance from a standard cell to the nearest group's centre (``make spares-check``). The scan check exempts a
spare flop only while its data, scan input and scan enable sit on its group's tie-low and its output is open, and
fails on any other flop outside a chain, so a used spare flop left out of the chains is found. Each is seen
failing on planted layouts (``make spares-own-checks-bad``). Sign-off needs no entry for the spares; its power
and drop include them.

Metal-only change on release 1.2 (release 1.3)
----------------------------------------------

Release 1.2 is the layout the chip takes, and its base layers are taken as final. Release 1.3 changes one
behaviour and one value in metal on release 1.2's routed layout with its spare cells: a REPLAY_TIMEOUT of 0
turns the replay timer off, so that replays come from naks alone (in releases 1.0 to 1.2 and 2.0 a value of 0
restarts the replay in every cycle and one write of 0 stalls the link), and the ID register reads revision 0x02,
so that firmware can tell which behaviour it has. *Interface of the host-link terminator*, "Replay timer off
(release 1.3)", gives the behaviour at the pins. Release 1.2 stays as released and keeps rebuilding byte for
byte.

Build
~~~~~

The level is ``hlt_timer_off``, with its configuration ``signoff/hlt_timer_off.toml``, which includes release
1.0's limits and loosens nothing; top, clocks, modes and port prefixes are unchanged. The change lives in
``eco/timer_off``: an RTL patch and a bench patch, applied by ``make timer-off-src`` to release 1.1's patched copy
of the sources (release 1.2's RTL and bench), and the stage script ``eco.tcl``. The patched RTL is synthesized by
the flow's own synthesis as the reference of the equivalence checks (``make timer-off-synth``,
``make timer-off-equiv``); the layout is not rebuilt from it. Results are in ``build/hlt_timer_off``.

Function
~~~~~~~~

The transmit link gets one register, ``replay_timer_off``, which takes ``REPLAY_TIMEOUT == 0`` in every cycle.
While it is set, the timer starts no replay and is loaded in every cycle, so that a nonzero value written later
runs a whole period rather than starting a replay at once; a nak still starts a replay, and REPLAY_TIMEOUTS counts
only the timer's replays. With a write's access in core cycle n, REPLAY_TIMEOUT holds the new value from n + 1 and
the register from n + 2, so a timer's replay in n or n + 1 still happens and is counted (the count changes up to
the value read in n + 3). The register has no reset of its own. After a core reset of one cycle it can still be
set in the first cycle out of reset, from a REPLAY_TIMEOUT of 0 before the reset; that is harmless, because the
link is down then and holds the timer in reset, and from the second cycle it follows REPLAY_TIMEOUT's reset value
of 512. The four-state check shows it known after reset. A ring reset or a restart of the link by the host leaves
it unchanged. The ID register's value becomes 0x484C5402; nothing else changes, the pins and their timing included.

Layout
~~~~~~

A stage on release 1.2's final routed database, in three steps (``make timer-off``):

1. ``eco/timer_off/eco.tcl`` changes connections only. No cell is added, removed, moved or resized. A table in the
   script maps the change onto spare cells (function, spare cell, pin, net), and a second one lists the five pins
   of release 1.2's cells that move to a new net; the release 1.2 nets that the change joins are checked against
   the cells that drive them, so that the script stops if they are not what the table says. Used spares keep
   their names.
2. The new and touched nets are routed alone in a scratch session from the DEF, with every other net, the clock
   nets included, held as special wiring: new nets are routed whole on M2 to M5, a touched net keeps its wires and
   gains branches, a pin that leaves a net is cut from its wires on M5 or below, and the result is spliced back
   into the DEF (*Flow guide of the host-link terminator*, "Metal-only changes").
3. A full session checks the result against the router's rules, for antennas and placement, extracts it, times
   it and writes the stage's database, DEF, netlist and parasitics; the GDS and views follow by the flow's own
   rules.

Release 1.1's way of routing an ECO destroys the wires of every touched net and routes up to M7, and the router
then also moves untouched neighbours and clock trunks (279 nets rerouted for 199 new and touched in release 1.1),
which would change masks from V5 up and could shift a clock trunk's delay. Sign-off's frozen check therefore holds
base layers, clock tree, ports, pins, pin order and outline against release 1.2's final layout, with the wires and
vias of V5 to M9, and the configuration carries a goal of at most 100 nets rerouted and none of cells added,
removed, moved or resized.

The mapping uses 23 of the 840 spare cells, from the four groups nearest the logic:

* ``REPLAY_TIMEOUT == 0`` as an AND of the 16 register bits: four trees of three gates, on bits 0 to 3 and 8 to 11
  in group 7 and on bits 4 to 7 and 12 to 15 in group 13, from the registers' inverted outputs (bits 0 to 7) and
  from the inverters on them (bits 8 to 15), joined by four cells of group 14; 16 cells, with AOI22 and OAI22
  cells used as NOR and NAND gates, each input on both pins of a pair (the tie's wire to a pin left on it shut
  in the pin beside it, and the router found no access to it);
* ``replay_timer_off``: a ``clk`` flop of group 14 (x = 50 um, the nearest group east of the ``ring_clk`` flops);
* the timer: the two loads of the net "no flit outstanding" (``_25100_``) in the timer's control take "no flit
  outstanding, or the timer off" from an inverter and a NAND of group 8, which stops the timer's replay and the
  replay start that it feeds, and forces the timer's load;
* the ID: an ID read (a ring access to address 0) inverts bits 1:0 of the read data on their way into the read
  data register, so that 01 becomes 10; a NAND and an AOI22 of group 14 and the XORs of groups 14 and 7.

The flop is stitched into the scan chain of ``u_regs.counter[8][3]``, the nearest chain flop, ahead of it, with
that flop's scan enable, so that one core chain grows to 671 flops, as the integration notes describe.

Timing
~~~~~~

No buffer can be added and no cell resized. Before the spares were chosen, the setup and hold slack where the
change enters was read from release 1.2's sign-off (run *spares-signoff-record*), in both modes at SS and FF; the
run record *Release 1.3: the replay timer off, in metal* gives the table. The tightest are the timer's registers
(+158.2 ps setup at SS, +48.8 ps hold at FF), the read data registers (+222.4 ps, +50.1 ps) and the scan hop into
``u_regs.counter[8][3]`` (+26.9 ps hold at FF, through a hold buffer). The new logic adds an inverter and a NAND to
the timer's path from the outstanding count, and an XOR to the read data's path, well inside those margins; the
zero detect feeds a register of its own from configuration registers that change only on a ring write.

Derivative with a 128-flit replay buffer (release 3.0)
------------------------------------------------------

Release 3.0 is a cost-down part for hosts attached directly to the chip, whose link round trip stays under
116 ns. It is release 1.3's function with a replay depth of 128, the replay buffer in eight 128x64 macros in place
of four 256x128, and a smaller die at the same utilization rule. The level is ``hlt_r128``, with its
configuration ``signoff/hlt_r128.toml`` and limits of its own. The sources are release 1.3's patched copy with
the patches in ``derivative/r128`` applied (``make r128-src``), synthesized whole (``make r128-synth``) and proved
equal to that RTL (``make r128-equiv``). Results are in ``build/hlt_r128``. Releases 1.0 to 1.3 and 2.0 stay as
released.

Function
~~~~~~~~

``REPLAY_DEPTH`` is 128. REPLAY_WINDOW resets to 128, and a written 32-bit value of 0 or above 128 is stored as
128. Both follow from the package constant, and the register keeps its 9 bits. Sequence numbers stay 10 bits, so a
duplicate is still never taken for new data. Since 1,024 is a multiple of 128, the replay address, which is the
sequence number's low 7 bits, runs on without a break when the sequence number wraps.

The ID register reads 0x484C5412. Bits 7:4 name the part and bits 3:0 the revision, so the earlier values keep
their meaning:

.. list-table::
   :header-rows: 1

   * - ID
     - Part (bits 7:4)
     - Revision (bits 3:0)
     - Releases
   * - 0x484C5401
     - 0, 256-flit replay buffer
     - 1
     - 1.0 to 1.2, 2.0
   * - 0x484C5402
     - 0, 256-flit replay buffer
     - 2, REPLAY_TIMEOUT of 0 turns the timer off
     - 1.3
   * - 0x484C5412
     - 1, 128-flit replay buffer
     - 2
     - 3.0

The block has 15 macros:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - ``fakeram7_64x256``
     - 2
     - Staging, as in release 1.3
   * - ``fakeram7_256x34``
     - 1
     - Tag map, as in release 1.3
   * - ``fakeram_256x128``
     - 4
     - Reorder buffer, as in release 1.3
   * - ``fakeram7_128x64``
     - 8
     - Replay buffer: 128 flits by sequence number modulo 128, bits ``64k+63:64k`` of a flit in macro ``k``.
       Macro 7 holds bits 479:448 and 32 bits written as 0

The replay macros are instantiated through ``hlt_sram_128x64`` as ``u_tx_link.g_replay[k].u_sram.u_macro``. A
flit is written across all eight at one address for every new sequenced flit and read only during a replay, as
before. The 128x64 macro measures 16.72 by 21.6 um, has its 74 inputs and 64 outputs on M4 along its left edge,
and has the same 218 ps read and 50 ps setup and hold as the other macros, from a typical view alone. The macros
cover 11,994 um2 by their outlines, against 14,723 um2 in release 1.3. The replay buffer has 584 macro inputs
besides the clocks, against 552, and each needs the hold cells described under "Memories".

The specification gives no power for the 128x64 macro, so 2.5 mW is assumed for each. Scaled by bit count, the
specification's 6 mW for a 256x128 gives 1.5 mW, its 5 mW for a 64x256 gives 2.5 mW and its 2 mW for the 256x34
gives 1.9 mW, and the largest is taken. The value is locked in the derivative's limits until the memory has a
figure of its own, and every IR-drop figure that rests on it is an estimate.

The timer-off setting, the link restart and its counter, the credit pools, the command latency, the register map
and the ports with their order on each edge are release 1.3's.

Round trip
~~~~~~~~~~

The round trip ``R`` counts from a flit on the transmit pins to its acknowledgement on the receive pins, the
host's own time included. An entry of the replay buffer is held from the cycle in which transmit takes a new
sequenced flit until a later flit can take the entry. The interface gives the block's own part of that time
(*Interface of the host-link terminator*, "Replay"):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``t``
     - A new sequenced flit is taken and holds an entry
   * - ``t + 2``
     - The flit is on the transmit pins
   * - ``n = t + 2 + R``
     - Its acknowledgement is on the receive pins
   * - ``n + 4``
     - The acknowledgement acts and frees the entry
   * - ``n + 5 = t + R + 7``
     - A new flit can be taken into the freed entry

An entry is therefore held for ``R`` + 7 cycles. Transmit takes at most 10 flits in any 11 cycles, so a window of
``W`` entries never holds back a new flit while 10 (``R`` + 7) / 11 stays within ``W``. At 128 entries that
allows ``R`` + 7 up to 140.8 cycles, a round trip of 133.8 cycles or 121.6 ns at 909 ps, about 122 ns. A round
trip of 116 ns is 127.6 cycles, so an entry is held for 134.6 cycles, in which transmit takes at most 123 flits
at the pacing's worst alignment. That leaves 5 of the 128 entries to spare, and the link runs at full rate.

Of the ``R`` + 7 cycles, 7 lie inside the block: 2 before the transmit pins and 5 from the acknowledgement on
the receive pins until the entry is free. They hold at most 7 flits at full pacing, with a host that
acknowledges each flit as it arrives. While no new flit waits for the window, the number of flits outstanding
at the pins (on the transmit pins, and not yet acknowledged on the receive pins) therefore stays below 121, the
window less those 7 flits. When the window binds, that number reaches at least 121 and new flits wait. At 116 ns, which
is 128 cycles at 909 ps rounded as the bench rounds it, the number is at most 117.

The DRAM rate does not show the window. The credit pools are sized for a 100 ns round trip (see "Credits and
staging"), and a longer round trip lengthens the credit loop, so between a 100 and a 116 ns round trip the
credit pools, not the depth, set the DRAM rate. The replay run of the 1.1 GHz grade, with REPLAY_WINDOW at 128,
reads 33.36 GB/s at 116.4 ns, against 34.88 GB/s for the workload at 100 ns (*Verification of the host-link
terminator*). The workload keeps its 100 ns round trip and its goal of 34.5 GB/s.

Floorplan
~~~~~~~~~

The outline follows release 1.0's rule: 2:1 at 52% utilization of the core by the synthesized netlist with scan
flops, macros, taps and end caps at the floorplan, before spares, the clock tree and repair. It was fixed on the
derivative's RTL after its first full pass and stays fixed since, and the floorplan stage fails if the netlist
no longer meets 52% within 0.25 points.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells with scan, 35,408 cells
     - 6,623.0
   * - Taps and end caps, 5,527 cells
     - 161.2
   * - Macros, 15
     - 11,994.4
   * - Total
     - 18,778.6

At 52% the core needs 36,113 um2. Its height is 124 rows of 1.08 um (133.920 um), and its width 4,994 sites of
0.054 um (269.676 um), an aspect of 2.014 within the 1% that the floorplan check allows, for 36,115.0 um2 and a
utilization of 52.00%. With the 2.16 um margin on each side the die is 273.996 by 138.240 um (37,877 um2), inside
the bounds of 36,500 to 39,000 um2 of the derivative's limits.

The macro band keeps release 1.2's order across the middle of the core: the tag map and the staging pair in the
west, below the command pins, the replay buffer in the middle, above the middle of the PHY edge, and the reorder
pairs in the east, below the read-response pins. The eight replay macros stand in two stacks of four, macro 0 at
the bottom of the west stack, with one row between stacked macros (89.64 um a stack): abutted, a read-data pin
48 nm above a macro's lower edge is closer than M4's spacing to the obstruction of the macro below. The west stack
is mirrored, so that both stacks face one channel of 10.8 um, as each 256x128 pair does. That arrangement and
stacks with a channel each were placed and compared by the routing heat map on M2 to M5 and the replay read path;
they differ by a few percent in either direction, and the shared channel is the narrower, so it was kept.
