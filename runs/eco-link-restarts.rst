ECO of release 1.1: LINK_RESTARTS on release 1.0's routed layout
================================================================

Release 1.1 adds the error counter LINK_RESTARTS at ring address 0x18 (*Interface of the host-link terminator*, "Registers"). The change is an ECO on release 1.0's routed database (``make eco``, stage script ``eco/link_restarts/eco.tcl``). Release 1.0's RTL, stage scripts and settings are unchanged, and the RTL and bench changes are patches in ``eco/link_restarts`` that ``make eco-src`` applies to a copy.

Estimate
--------

The gates were counted from the RTL patch before the stage script was written, as the ninth instance of the counter loop on release 1.0's register outputs:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Restart event: register and the request decode from the check stage's registers
     - 5
   * - Access decode of address 0x18, clear and keep terms
     - 11
   * - Counter: 16 scan flops, increment with a carry look-ahead by four bits, saturation and clear
     - 70
   * - Read value: the counter ORed into the 16 low bits of the held read data's input
     - 32
   * - Hold cells on the new scan hops and new paths (E4 of *Design review*: about 9% of release 1.0's scan hops needed one; up to one a new flop is allowed)
     - up to 17
   * - Total
     - 135

The ECO configuration's goal on ``cells_added`` is twice this, 270. The estimate was written into this record after two trial runs of the stage, which added 132 cells (118 of the patch and 14 hold cells); the trials are not signed off.

The stage
---------

``make eco`` reads release 1.0's routed database at both corners and runs ``eco/link_restarts/eco.tcl``:

1. The fillers are taken out and an incremental global route is opened.
2. The patch is written in gates of the flow's own RVT cells on the QN nets of release 1.0's registers, found by name: the restart event from the check stage's registers and the D input of ``ev_crc_err`` (the CRC error gated by the unit's reset), the address decode from the ring node's held address and write flag and the synchronized request, the counter with its carry looked ahead by groups of four bits, and an OR into the input of each of the 16 low held read-data registers, which read 0 at 0x18 in release 1.0.
3. Each new cell is placed at the mean of the cells it connects to, and ``detailed_placement`` legalizes the new cells with every release 1.0 cell locked. The largest move was 5.0 um, for lack of free sites nearer.
4. Each new scan flop is stitched ahead of the nearest flop of a core chain that has fewer than two new ones (5.7 to 28.4 um away); the chains were traced from their inputs through hold cells, buffers and inverters.
5. The wires of the 67 nets whose pins changed are removed, and the incremental global route is closed.
6. Every release 1.0 cell and untouched net is marked don't-touch, and ``repair_timing`` repairs setup (margin 10 ps) and hold (margin 3 ps) on the global route's estimate. Setup needed nothing on the new paths; the three ends it reported short are the receive port gate's enable, a release 1.0 path that the estimate reads low and that sign-off passes. Hold repair added 14 hold cells (``HB1xp67``), on the new scan hops and the hops that now start at a new flop; the worst new end read -0.8 ps before.
7. The new cells are legalized again, the route is closed, and ``detailed_route`` routes the open nets. The router did not stop: it finished with 0 violations in five passes and rewired 80 neighbouring nets whose pins did not change. Fill goes back, and the layout is checked (0 router violations, 0 antenna violations), extracted and written.

The stage takes under two minutes on 8 threads.

.. code-block:: text

   eco cells: 118
   core chains before: 669 669 669 669 669 669 669 669 668 669 669 669 669 669 669 669
   core chains after: 669 670 671 671 671 671 671 671 670 671 669 669 669 669 669 669
   eco nets: 118 new, 67 touched
   eco, global route: setup wns 7.8 tns 0.0, hold wns -0.8 tns -0.8 ps
   eco, global route, after repair: setup wns 7.8 tns 0.0, hold wns 5.6 tns 0.0 ps
   router violations: 0
   antenna violations: 0
   extracted: new flops setup 115.4, hold 16.8 ps

Cells added
-----------

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 17
     - the counter's 16 flops and the restart event
   * - ``XOR2x2_ASAP7_75t_R``
     - 16
     - counter sum
   * - ``OR2x2_ASAP7_75t_R``, ``OR3x1_ASAP7_75t_R``, ``OR4x1_ASAP7_75t_R``
     - 22, 5, 10
     - carry look-ahead, saturation, read-data OR
   * - ``AND2x2_ASAP7_75t_R``, ``AND3x1_ASAP7_75t_R``, ``AND4x1_ASAP7_75t_R``
     - 20, 2, 1
     - counter keep term, address decode, restart event
   * - ``NOR2x1_ASAP7_75t_R``, ``NOR3x1_ASAP7_75t_R``
     - 18, 2
     - read select, address decode, restart event
   * - ``INVx1_ASAP7_75t_R``
     - 5
     - polarity of the registers' inverted outputs
   * - ``HB1xp67_ASAP7_75t_R``
     - 14
     - hold repair
   * - Total
     - 132
     - against an estimate of 135 and a goal of at most 270

Sign-off's frozen check
-----------------------

Run *eco-2*, the whole sign-off of the ECO configuration, with ``--record``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
     ports | 0 changes
     placement | 0 changes
     pins | 0 changes
     pin_order | 0 changes
     outline | 0 changes
   PASS  goals        6 of 6 items passed
     cells_moved | 0 (at most 0)
     cells_removed | 0 (at most 0)
     cells_added | 132 (at most 270)
   figures: cells_added=132 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=279

The 279 nets routed anew are the 132 new nets, the 67 whose pins changed and the 80 neighbours. Fill is not counted: the stage takes the fillers out and puts them back, and the frozen placement check does not count them.

Timing before and after
-----------------------

Worst slack from the sign-off reports of run *release-1.0* (release 1.0) and run *eco-2* (release 1.1), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func, SS
     - +12.0
     - +12.1
     - +12.9
     - +12.9
   * - func, FF
     - +134.7
     - +134.0
     - +4.5
     - +3.8
   * - shift, SS
     - +193.3
     - +139.4
     - +12.9
     - +12.9
   * - shift, FF
     - +559.1
     - +534.8
     - +4.5
     - +3.8

Setup at SS in function is still a PHY input (``phy_rx_flit[322]``). In shift mode the worst setup path is now the ring node's held address into the held read data (``u_ring_node.ring_addr[4]`` to ``u_regs.rdata_low[0]``), which the ECO lengthened by its decode and OR gate; its bound is the crossing's maximum delay of 909 ps. Hold at FF is a scan input into a core flop (``scan_in[11]`` to ``u_cmd.issue_command[81]``); it lost 0.7 ps because the new loads on two clock leaves moved the mean register arrival that the port delays count from. The new flops' own paths have +115.4 ps of setup and +16.8 ps of hold in the stage's extracted timing.

.. image:: eco-link-restarts-area.png

The picture (``make eco-picture``) shows the south-west part of the block (x 20 to 100 um, y 0 to 60 um) with the added cells highlighted: the counter beside the register block's other counters, the restart event next to the check stage, and the hold cells on the scan hops to the east. ``eco-link-restarts.png`` shows the whole block.

Other checks of run *eco-2*
---------------------------

Every check of the ECO configuration passed, among them ``equiv`` against the patched RTL's resynthesized netlist (a full proof), ``rtl`` against the patched RTL (93 of 35,341 compare points rest on 20,000 random cycles, against 86 in release 1.0, the new restart register among them), ``crossings`` (5 of 5, no unlisted path), ``rebuilt`` (the six views of ``views/1.1``), DRC and LVS. The project's own checks passed on the ECO layout (``make eco-own-checks``): every chain shifts with its length and inversions (10,835 scan flops in 17 chains), the four-state reset check on the patched RTL, 0% SLVT, the floorplan targets with core chains of 669 to 671 flops, RC correlation within 1.3% on every layer, and the views at SS and FF within 1 ps. The stage-margin check stays with release 1.0's stages, since the ECO runs none of them.
