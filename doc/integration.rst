Integration of the host-link terminator
=======================================

The host-link terminator (``hlt``) is delivered as one hard block with its abstract (LEF), timing views (Liberty at SS, TT and FF), the routed netlist, parasitics (SPEF), the GDS and the constraints of both modes. This note gives what the chip level must provide and observe.

Reset coupling
--------------

``rst_n`` must be asserted only together with the reset of the memory-controller fabric that ``mc_cmd`` and ``mc_rsp`` connect to. A read that is in flight across a core reset would otherwise return after the reset with a tag that the block has given to a new read. The block drops and counts a response whose tag is not allocated (STALE_RESPONSES), but a tag that has been allocated again cannot be told apart, so this coupling is a requirement of the system and not a check of the block.

Both resets are synchronous. ``rst_n`` must be held low for at least four ``clk`` cycles, and ``ring_rst_n`` for at least four ``ring_clk`` cycles, so that the registered reset trees settle. Each can be asserted alone. The ring keeps moving during either reset, and the core keeps carrying traffic during a ring reset.

Link initialization
-------------------

After a core reset the block sends init requests until it receives an answer from the host, and both sides then restart at sequence 0 with empty replay buffers. The host's link layer must treat a request (*up* flag at 0) received while its link is up as a restart of the device: it restarts its sequence numbers, empties its replay buffer, drops its credits, abandons its outstanding commands and answers with an init flit with the flag at 1. The block grants its full credit pools (36 command and 28 data flits) in its first sequenced flits. The host can also restart its link alone, without a core reset of the block, by sending requests. The block then abandons every command it holds, waits for the controller to return the abandoned reads, and initializes again (*Interface of the host-link terminator*, "Initialization"). A controller that never returns a read keeps the link down.

PHY connection
--------------

The PHY presents one aligned flit a cycle on ``phy_rx_flit`` with ``phy_rx_valid`` and cannot be stalled. It takes a transmit flit in every cycle in which ``phy_tx_valid`` is high and has no ready signal; the block sends at most 10 flits in any 11 cycles, which matches the link's 64 GB/s. The flit buses leave the block's south edge in the PHY's lane order: lane ``L`` carries bits ``32L+31`` to ``32L`` of both buses, lane 0 at the west end, and the receive and transmit bits of one lane stand together. The PHY's retiming stage takes 590 ps of each 909 ps cycle, so the block's port registers are the first cells behind the pins and the chip must route these buses to the PHY with no logic between.

Controller connection
---------------------

The command and read-response ports leave the north edge, with 410 ps of each cycle outside the block. The controller must complete commands to one line in the order it takes them, since the block issues in host order without comparing addresses. ``mc_rsp_ready`` may be low in any cycle and is low in reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - Port budgets count from the mean arrival at the port registers
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``; its crossing is inside the block

The two clocks are asynchronous. Every signal between them passes a two-stage synchronizer or is held steady under a synchronized handshake, and its delay is bounded in the constraints rather than left false. Both clocks enter on the west edge.

Register ring
-------------

The block is node 1 of the daisy-chained register ring. The ring master must keep one request outstanding at a time, because a node drops bytes that arrive while it sends a response. ``ring_in`` to ``ring_out`` passes through one register in every case, so the block adds one ``ring_clk`` cycle to the ring's latency.

Scan
----

There are 17 chains. Chains 0 to 15 hold the core-clock flops and chain 16 the ring-clock flops, so no chain mixes clocks and no lockup latch is needed. ``scan_en`` is 0 in functional mode. The chains are made of ``SDFH`` flops, which have only an inverting output, so each chain inverts at every stage; the chain lengths and the inversion parity are given in the build's scan report. The clock gates take ``scan_en`` as their test enable, so every register is clocked during shift.

Power
-----

The block uses one supply pair, ``VDD`` and ``VSS``, with pins on M9. Signals route on M1 to M7; M8 and M9 carry power. The static IR drop inside the block is held to 3% of the supply on each rail with the macros' power taken as 6 mW for each 256x128 macro, 5 mW for each 64x256 macro and 2 mW for the 256x34 macro. Any drop above the block, in the chip's own grid, adds to this, so the chip level must share out its limit accordingly.
