Integration of the host-link terminator
=======================================

The host-link terminator (``hlt``) is delivered as one hard block with its abstract (LEF), timing views (Liberty at SS, TT and FF), the routed netlist, parasitics (SPEF), the GDS and the constraints of both modes. This note gives what the chip level must provide and observe. Its figures are from run *signoff-9*, the whole sign-off of release 1.0's layout (commit 98140ad), unless a figure names another run. The views in ``views/`` were written from that layout, and the sign-off run found each equal to the one it built.

Release 1.1 is release 1.0's layout with the counter LINK_RESTARTS added by an ECO (run *eco-2*). Its views are in ``views/1.1/`` and take the place of release 1.0's. The pins, their order, the outline and every cell of release 1.0 are unchanged, so a chip floorplan made for release 1.0 takes release 1.1 as it is. Its timing figures below differ from release 1.0's by less than 0.1 ps, except where a row says otherwise; the scan chains changed (see *Scan*).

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
     - Port budgets count from the mean arrival at the registers
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``; its crossing is inside the block

The two clocks are asynchronous. Every signal between them passes a two-stage synchronizer or is held steady under a synchronized handshake, and its delay is bounded in the constraints rather than left false. Both clocks enter on the west edge, and the chip needs no constraint between them for this block.

The chip's clock tree must treat each clock pin as a sink with the block's insertion delay, so that the block's registers line up with the chip's. The sign-off report gives the mean arrival at the registers for a clock at the pin, and the timing views give the shortest and longest clock-tree paths for a rising edge with an ideal slope.

.. list-table:: Insertion delay in ps, run *signoff-9*
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers (sign-off report)
     - Clock-tree paths (timing view)
   * - ``clk``
     - SS
     - 298.9
     - 266.5 to 309.5
   * - ``clk``
     - FF
     - 184.8
     - 167.9 to 197.6
   * - ``ring_clk``
     - SS
     - 73.9
     - 54.0 to 58.3
   * - ``ring_clk``
     - FF
     - 43.1
     - 34.4 to 37.5

The sign-off report gives a clock skew of 28.8 ps and a clock-pin slew of at most 29.5 ps at TT (32.7 ps in release 1.1, at a leaf that the ECO's new flops joined). The port registers of ``clk`` lie within 18.4 ps of their mean arrival at SS and 16.4 ps at FF, against the window of 45.5 ps (5% of the period), and those of ``ring_clk`` within 0.7 ps.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers, which is the arrival at the clock pin plus the insertion delay above. The minimum input and output delays are 0 from the same reference, so the chip must hold every input until the mean arrival, and the block's outputs change no earlier than that arrival. Hold inside the block is met against that reference by its own hold buffers: 4,426 in all, of which 786 sit on the PHY inputs and 662 on the controller inputs (``make hold-census``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Input and output delay
     - Assumed outside the block
   * - PHY receive and transmit (``phy_*``)
     - 590 ps
     - The PHY's retiming stage takes 590 ps of each 909 ps cycle
   * - Controller (``mc_*``)
     - 410 ps
     - 410 ps of each cycle is the controller fabric's
   * - ``rst_n``, and the scan ports in ``func``
     - 410 ps
     -
   * - Ring
     - 5 ns against ``ring_clk``
     - Half of the 10 ns cycle on either side
   * - Every port in ``shift``
     - 5 ns against the 10 ns shift clock
     -

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs are loaded with 5 fF. A chip-level driver or load beyond these eats into the budget.

The setup and hold checks of the timing views already hold the block's 5% derates on its internal clock and data paths, while its clock-to-output arcs do not. The chip must therefore time the block with the same early and late derates on cells and nets as the block's constraints, and with no derate on the block's checks (run *timing-model*). The views check of run *signoff-9* found every port's setup, hold and clock-to-output within 1.0 ps of the flat routed block with the derates, and the view's setup 19.6 to 29.9 ps pessimistic at SS without them. The views give each input one lumped pin capacitance. With the constraints' driver on every input, that made 46 of the 513 PHY receive ports up to 4.9 ps optimistic in setup at SS and 5.5 ps at FF in run *timing-model*, where the receive port registers stood up to 174 um from their pins. That comparison was not repeated on the released layout, whose receive registers sit next to their pins, so the chip must still keep 6 ps of setup margin on ``phy_rx_*`` or time the PHY connection flat with the block's netlist and SPEF.

The views are written in the functional mode only. ``scan_en`` has no arc, and the shift mode must be timed flat with the netlist, the SPEF and ``hlt_shift.sdc``. The view keeps none of the crossing's exceptions, and none of its arcs relates ``ring_clk`` to ``clk``.

PHY connection
--------------

The PHY presents one aligned flit a cycle on ``phy_rx_flit`` with ``phy_rx_valid`` and cannot be stalled. It takes a transmit flit in every cycle in which ``phy_tx_valid`` is high and has no ready signal. The block sends at most one flit a nanosecond, which matches the link's 64 GB/s: 10 flits in any 11 cycles in release 1.1 and 5 in any 6 in the 1.2 GHz grade (*Interface of the host-link terminator*, "Grades"). The flit buses leave the block's south edge in the PHY's lane order: lane ``L`` carries bits ``32L+31`` to ``32L`` of both buses, lane 0 at the west end, and the receive and transmit bits of one lane stand together. The chip must route these buses to the PHY with no logic between.

The receive port registers are fixed at their lanes in the four rows along the south edge before placement, each at the free site nearest its pin. They lie a median of 0.7 um and at most 1.0 um along the edge from their pins (``make port-registers``). The transmit port registers are left to the placer. Their median distance along the edge is 3.7 um, but those of the outer lanes at both ends are drawn toward the middle, up to 140 um from their pins. Their outputs meet the 590 ps budget at sign-off with 87.6 ps to spare at SS.

Controller connection
---------------------

The command and read-response ports leave the north edge, with 410 ps of each cycle outside the block. The controller must complete commands to one line in the order it takes them, since the block issues in host order without comparing addresses. ``mc_rsp_ready`` may be low in any cycle and is low in reset.

Reset coupling
--------------

``rst_n`` must be asserted only together with the reset of the memory-controller fabric that ``mc_cmd`` and ``mc_rsp`` connect to. A read that is in flight across a core reset would otherwise return after the reset with a tag that the block has given to a new read. The block drops and counts a response whose tag is not allocated (STALE_RESPONSES), but a tag that has been allocated again cannot be told apart, so this coupling is a requirement of the system and not a check of the block.

Both resets are synchronous. ``rst_n`` must be held low for at least four ``clk`` cycles, and ``ring_rst_n`` for at least four ``ring_clk`` cycles, so that the registered reset trees settle. Each can be asserted alone. The ring keeps moving during either reset, and the core keeps carrying traffic during a ring reset. At power-up both must be asserted with both clocks running: in releases 1.4, 2.1 and 3.1 the core side of the register crossing has no core reset and is cleared by the ring reset, which holds the ring node's request low.

Link initialization
-------------------

Init flits bring the link up. A request has the *up* flag at 0 and is sent by a side whose link is down, and an answer has the flag at 1 and is sent by a side whose link is up. After a core reset the block sends requests until it receives an answer, and both sides then restart at sequence 0 with empty replay buffers. The block grants its full credit pools (36 command and 28 data flits) in its first sequenced flits.

The block takes an answer only once its init guard of 1,024 ``clk`` cycles has run out (930 ns in release 1.1, 853 ns in the 1.2 GHz grade), counted from the end of a core reset or from a restart by the host, and drops earlier answers. *Interface of the host-link terminator*, "Initialization", gives the first cycle at which an answer passes the guard. The guard keeps out answers to requests sent before the link went down, so the link round trip, including the host's time to answer, must be shorter than 1,024 cycles.

The host's link layer must treat a request received while its link is up as a restart of the device: it restarts its sequence numbers, empties its replay buffer, drops its credits, abandons its outstanding commands and answers. The host can also restart its link alone, without a core reset of the block, by sending requests. The block then abandons every command it holds, waits for the controller to return the abandoned reads, and initializes again with its guard counted from the restart (*Interface of the host-link terminator*, "Initialization"). A controller that never returns a read keeps the link down.

Register ring
-------------

The block is node 1 of the daisy-chained register ring. The ring master must keep one request outstanding at a time, because a node drops bytes that arrive while it sends a response. ``ring_in`` to ``ring_out`` passes through one register in every case, so the block adds one ``ring_clk`` cycle to the ring's latency. That register is never reset, so the ring keeps moving during a ring reset.

Release 1.1 adds the counter LINK_RESTARTS at address 0x18, which counts the host's restarts of the link; release 1.0 reads 0 there (*Interface of the host-link terminator*, "Registers"). A restart abandons commands without a response and the link comes back by itself, so firmware that polls STATUS can miss one; the counter keeps the record.

Scan
----

There are 17 chains of ``SDFH`` flops, which have only an inverting output, so each chain inverts at every stage.

.. list-table:: Chain lengths, runs *signoff-9* (release 1.0) and *eco-2* (release 1.1)
   :header-rows: 1

   * - Chains
     - Clock
     - Release 1.0
     - Release 1.1
   * - 0, 10 to 15
     - ``clk``
     - 669 flops
     - 669 flops
   * - 1
     - ``clk``
     - 669 flops
     - 670 flops
   * - 2 to 7, 9
     - ``clk``
     - 669 flops
     - 671 flops
   * - 8
     - ``clk``
     - 668 flops
     - 670 flops
   * - 16
     - ``ring_clk``
     - 115 flops
     - 115 flops

Release 1.1's 17 new flops stand in chains 1 to 9, ahead of the nearest flops of those chains, so the order of flops changed in those chains and the inversion parity of chain 1 changed from odd to even. Test patterns must be generated from release 1.1's netlist.

No chain mixes clocks, so no lockup latch is needed. The scan shift checks of runs *signoff-9* and *eco-2* shifted every chain of each release's routed netlist with its length and inversions. Chains shift with ``scan_en`` at 1 and both clocks at 10 ns, the ``shift`` mode of ``hlt_shift.sdc``. ``scan_en`` is 0 in functional mode. The clock gates take ``scan_en`` as their test enable, so every register is clocked during shift. The inversion parity of each chain is given in the build's scan report.

Power
-----

The block uses one supply pair, ``VDD`` and ``VSS``, with pins on M9. Signals route on M1 to M7, and M8 and M9 carry power. The drop figure assumes the chip's bumps directly over the block: each supply has a bump on every second M9 strap of its own net (43.2 um apart), in rows 21.6 um apart, with the VDD and VSS arrays offset by half a pitch in both directions, so each bump serves 933 um2. The drop analysis feeds each bump at five points along its 16 um pad (``signoff/hlt.toml``, written by ``flow/bumps.tcl``). A coarser bump array raises the drop, since about 1.4% arises between the macros' M4 power pins and M6 (run *signoff-1*, where rows 43.2 um apart gave 4.1%).

.. list-table:: Run *signoff-9*, workload at TT
   :header-rows: 1

   * - Figure
     - Value
   * - Power
     - 109.9 mW, of which 94.3 mW in the macros (34.3 mW from their Liberty views and the specification's 60 mW)
   * - Static drop, VDD and VSS
     - 2.76% (19.3 mV) and 2.73% (19.1 mV), both at the tag map macro

The drop inside the block is held to 3% of the supply on each rail. Any drop above the block, in the chip's own grid, adds to this, so the chip level must share out its limit accordingly.

Figures that rest on estimates
------------------------------

* The SRAM macros have typical-only timing views. Their arcs carry a 10% derate at every corner, twice that of the cells, so every path through a macro is an estimate.
* The power and the drop take each macro's power from its Liberty view and the specification's figures (6 mW for each 256x128 macro, 5 mW for each 64x256 and 2 mW for the 256x34), not from a model of the macro itself.
* The power figure leaves out glitch power, because the workload's activity comes from a simulation without cell delays.

The 1.2 GHz grade (release 2.0)
-------------------------------

Release 2.0 is the grade ``hlt_1200``: release 1.1's function at 833 ps, laid out anew in release 1.1's
footprint. Its die, pins, pin shapes, their edges and order are release 1.1's, which sign-off's ``frozen`` check
holds against release 1.1's routed layout, so a chip floorplan, bump map and routing made for release 1.1 take it
as it is. Its views are in ``views/2.0/``. The figures below are from run *signoff-grade-2*, the whole sign-off of
the grade with ``--record``, and hold for the release run too, which rebuilt the same layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``clk`` in ``func``
     - 909 ps
     - 833 ps
   * - PHY input and output delay
     - 590 ps
     - 542 ps (65% of the period)
   * - Controller and other functional ports
     - 410 ps
     - 410 ps
   * - Ring, and every port in ``shift``
     - 5 ns
     - 5 ns
   * - Transmit pacing
     - at most 10 flits in any 11 cycles
     - at most 5 flits in any 6 cycles
   * - Init guard
     - 1,024 cycles, 930 ns
     - 1,024 cycles, 853 ns
   * - Mean arrival of ``clk`` at the registers, SS and FF
     - 298.9 and 184.8 ps
     - 297.2 and 184.2 ps
   * - Mean arrival of ``ring_clk``, SS and FF
     - 73.9 and 43.1 ps
     - 70.9 and 42.3 ps
   * - Clock skew, largest clock-pin slew at TT
     - 28.8 ps, 32.7 ps
     - 29.7 ps, 33.0 ps
   * - Port registers of ``clk`` from their mean arrival, SS
     - 18.4 ps (window 45.5 ps)
     - 17.0 ps (window 41.7 ps)
   * - Power of the workload at TT, macros by the specification's figures
     - 109.7 mW
     - 118.9 mW, of which the macros 102.8 mW at 6.55, 5.45 and 2.18 mW each
   * - Static drop, VDD and VSS
     - 2.76% and 2.73%
     - 1.69% and 1.72%
   * - Thresholds of the standard cells
     - LVT and RVT
     - LVT, RVT and SLVT (at most 28% SLVT; see *Release notes, hlt 2.0*)

The grade's scan has the same 16 core chains and the ring chain, with 670 flops in each core chain and 115 in the
ring chain, but the order of flops in every chain is the grade's own, so test patterns must be generated from the
grade's netlist. The ring, the resets, the link bring-up and the register map are release 1.1's. The link round
trip, including the host's time to answer a request, must be shorter than the guard, 853 ns at this grade.

Spare cells (release 1.2)
-------------------------

Release 1.2 carries groups of spare cells in its base layers for a change that may only alter the metal masks.
*Specification of the host-link terminator*, "Base re-spin with spare cells (release 1.2)", gives their grid and
contents; the run record *Release 1.2: the base re-spin with spare cells* gives the census of the final layout.
Every standard cell lies within 25 um (Manhattan) of a group's centre.

* Group ``g`` holds the instances ``spare_g<g>_inv0`` and ``_inv1`` (INVx2), ``_nand0`` and ``_nand1``
  (NAND2x1), ``_nor0`` and ``_nor1`` (NOR2x1), ``_aoi22`` (AOI22x1), ``_oai22`` (OAI22x1), ``_xor2`` (XOR2x1),
  ``_buf`` (BUFx4), ``_flop0`` and ``_flop1`` (SDFHx1), all in RVT, and ``_tiehi`` and ``_tielo`` on the nets
  ``spare_g<g>_hi`` and ``spare_g<g>_lo``.
* The inputs of the NAND2s and the AOI22 sit on the group's tie-high, every other input on its tie-low; every
  output is open.
* Each spare flop's clock pin is on a leaf net of the clock tree: ``ring_clk`` for the groups within 50 um of the
  west edge, beside the ring node, and ``clk`` for the others. A change takes a flop of the clock it needs from a
  nearby group, and the tree stays as built.

A metal-only change that uses spare cells:

1. takes the gates from the groups nearest the logic it changes, and disconnects the inputs it uses from the
   group's ties in metal; the unused inputs of a used gate stay on the tie net that keeps its function;
2. stitches each spare flop that it uses into a scan chain in metal, ahead of the nearest flop of a chain: the
   spare flop's scan input takes that flop's scan input, and that flop's scan input takes the spare flop's
   output, so that the chain's inversion parity changes, as chain 1's did in release 1.1; the spare flop's scan
   enable moves from the tie-low to the nearest net of the ``scan_en`` tree;
3. spreads the flops of one change over the chains, as release 1.1's change did, so that no chain grows by more
   than the others;
4. is checked with the scan shift check, which exempts a spare flop only while its data, scan input and scan
   enable sit on its group's tie-low and its output is open, and fails on any other flop outside a chain.

Full scan then survives the change, and test patterns are generated again from the changed netlist. Release
1.2's own chains are 16 core chains of 670 flops and the ring chain of 115, each shifting with its length and
inversions in the scan check of run *spares-own-final*; the order of flops is release 1.2's own, so patterns come
from its netlist. A spare flop
has no asynchronous reset, so a change that needs one builds it from a spare gate on the data path, as the RTL's
synchronous resets do.

Release 1.3
-----------

Release 1.3 is release 1.2's routed layout with the replay timer's off setting and a new ID revision made in metal
on its spare cells (*Release notes, hlt 1.3*). Its pins, pin shapes, outline, cells, clock tree and every wire and
via from V5 up are release 1.2's, which sign-off's ``frozen`` check holds against release 1.2's final layout, so a
chip floorplan, bump map and routing made for release 1.2 take it as it is. Its views are in ``views/1.3/``. With
release 1.2's views, seven ring and scan ports (``ring_in_data[5]``, ``ring_in_valid``, ``ring_out_data[5]``,
``scan_in[5]``, ``scan_in[8]``, ``scan_out[6]``, ``scan_out[9]``) are up to 3.0 ps off
(``make timer-off-views-previous``), so the chip must take release 1.3's views.

Firmware
~~~~~~~~

The ID register reads 0x484C5402 in release 1.3 and 0x484C5401 in every earlier release, so firmware reads bits
7:0 before it relies on a REPLAY_TIMEOUT of 0. In release 1.3 that value turns the replay timer off, and replays
come from naks alone. In the earlier releases it restarts the replay in every cycle and stalls the link, so it must
not be written there.

With the timer off, a lost flit that leaves no nak in flight and no replay pending stalls the link until firmware
writes a nonzero REPLAY_TIMEOUT (*Interface of the host-link terminator*, "Replay timer off (release 1.3)", gives
the four cases). Firmware that turns the timer off, during link bring-up for example, must therefore watch the
link's progress and write a nonzero value when it stops. The timer then runs a whole period before its first
replay. A core reset returns REPLAY_TIMEOUT to 512, which turns the timer on. A ring reset and a restart of the link
by the host leave it off.

Scan
~~~~

The used spare flop ``spare_g14_flop1`` holds ``replay_timer_off``. It is stitched in metal ahead of
``u_regs.counter[8][3]``, the nearest chain flop, as described under "Spare cells (release 1.2)": it takes that
flop's scan input and scan enable, and drives that flop's scan input. It is flop 656 of chain 8, counted from
``scan_in[8]``.

.. list-table:: Chain lengths, releases 1.2 and 1.3
   :header-rows: 1

   * - Chains
     - Clock
     - Release 1.2
     - Release 1.3
   * - 0 to 7, 9 to 15
     - ``clk``
     - 670 flops
     - 670 flops
   * - 8
     - ``clk``
     - 670 flops
     - 671 flops
   * - 16
     - ``ring_clk``
     - 115 flops
     - 115 flops

Every ``SDFH`` flop inverts, so the inversion parity of chain 8 changes with its one more flop, and the other chains
keep release 1.2's order and parity. Test patterns must be generated from release 1.3's netlist. The 119 unused
spare flops stay outside the chains. The scan and floorplan checks of ``make timer-off-own-checks`` find the used
flop in chain 8, shift every chain with its length and inversions, and fail on a planted copy whose used flop is
left out of the chains or clocked by ``ring_clk`` (``make timer-off-own-checks-bad``).

Spare cells used
~~~~~~~~~~~~~~~~

The change uses 23 spare cells of groups 7, 13, 14 and 8, and 817 stay unused. ``eco/timer_off/eco.tcl`` lists
each used cell, pin and net in its table, from which the spare-cell check reads them.

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Cells used
     - Function
   * - 7
     - 26.5, 26.5
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi22``, ``oai22``, ``xor2``
     - zero detect of REPLAY_TIMEOUT bits 3:0 and 11:8; ID read data bit 1
   * - 13
     - 2.7, 50.3
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi22``, ``oai22``
     - zero detect of bits 7:4 and 15:12
   * - 14
     - 50.5, 48.7
     - ``nand0``, ``nor0``, ``inv0``, ``nor1``, ``flop1``, ``nand1``, ``aoi22``, ``xor2``
     - REPLAY_TIMEOUT == 0, ``replay_timer_off``, ID read and read data bit 0
   * - 8
     - 74.4, 26.5
     - ``inv0``, ``nand0``
     - the timer's gating on "no flit outstanding"

The used cells keep their names. An AOI22 used as a NOR or an OAI22 used as a NAND takes each input on both pins of
its pair, because a tie wire left on the second pin shut in the first, and the router found no way to it. Groups 7, 13 and 14 have no NAND2 or NOR2
left, and group 14 one flop on ``clk``, so a later change in the register block takes further gates from groups
farther away. Such a change starts from release 1.3's layout and follows the procedure under "Spare cells (release
1.2)".
