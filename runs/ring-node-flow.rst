Register-ring node through placement
====================================

The register-ring node (``hlt_ring_node``) was taken alone through synthesis, floorplan, power grid, global placement and placement, as the first block other than ``hlt`` to run on the block-neutral stages (*Flow guide*). Its folder ``blocks/ring_node`` was the only change: no stage script was edited for it. The run is outside CI, and the node has no sign-off configuration.

What the block supplied
-----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``block.mk``
     - Top ``hlt_ring_node``, RTL ``rtl/hlt_sync.sv`` and ``rtl/hlt_ring_node.sv``, reset ``ring_rst_n``, and the functional constraints as the only mode
   * - ``ring_node_func.sdc``
     - ``ring_clk`` at 10 ns and a virtual core clock of 909 ps. The ring ports have 5 ns against the ring clock. The crossing ports to the registers have 455 ps outside the node, under a maximum delay of 909 ps between the clocks (the bound of ``hlt``'s constraints on the crossing), so 454 ps is left inside. Hold is not checked across the crossing. Uncertainty, derates, driver and load are those of ``hlt``
   * - ``settings.tcl``
     - A square core of 10.53 um for ``hlt``'s 52% utilization, ``hlt``'s grid straps, repair margins and placement uncertainty, ``ring_clk`` as the placement clock, no scan, and no port registers fixed at an edge, fast clock gates or inputs given hold cells before the tree
   * - ``pins.tcl``
     - The ring, its clock and reset on the west edge (20 ports), the crossing on the east edge (75 ports), both on M4
   * - ``macros.tcl``
     - A check that the node has no macro

The node has no scan ports. Inside ``hlt`` its flip-flops are on ``hlt``'s ring-clock chain, which ``hlt``'s own run stitches, so the node alone was placed without scan. The settings leave ``scan_enable_port`` empty, and the floorplan and global placement logs say that the swap and the stitch were skipped.

Commands
--------

.. code-block:: text

   make place DESIGN=ring_node SYNTH_THREADS=4 PLACE_THREADS=4    the node, at 9807149
   make place SYNTH_THREADS=4                                     hlt, on the branch and on main

The first floorplan, with a core of 10.26 um, stopped at its utilization gate, since the 76 end caps had not been counted in the sizing:

.. code-block:: text

   floorplan: core 10.260 x 10.260 um, utilization 0.5464
   Error: floorplan.tcl, 58 utilization 0.5464 is not 0.52 within 0.0100: the netlist no longer fits the frozen outline

A core of 10.53 um (39 rows of 195 sites) gives 51.93%, and the run went through. The figures below are from the run on the stages of main at 1f77441, which the branch was rebased onto. The placed DEF was the same in two runs from an empty build folder (SHA-256 ``fec066bcd482``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 374, of which 113 flip-flops, 55.3 um2
   * - Cells after placement
     - 475 and 78 end caps; placement added 100 buffers (94 of them at the ports) and one inverter
   * - Utilization
     - 51.93% at the floorplan, 59% after placement (65 um2 in a core of 110.9 um2)
   * - Setup WNS at placement
     - +293.0 ps on the placement estimate, +294.6 ps on the trial global route; TNS 0
   * - Hold WNS at placement
     - +15.1 ps at the worse corner with the constraints' 8 ps; hold repair found no violation and put in no cell
   * - Global route
     - no overflow, the tightest area at 36% of the routing that detailed routing fills with ease
   * - Run time
     - synthesis 1.2 s, floorplan 1.4 s, power grid 1.7 s, global placement 2.8 s, placement 4.5 s

The worst endpoints are the crossing outputs, each a register straight to its port against the 454 ps left inside the node:

.. code-block:: text

   Endpoint                               Delay   Delay   Slack
   ring_addr[3] (output)                 454.00  161.01  292.99 (MET)
   ring_addr[5] (output)                 454.00  154.85  299.15 (MET)
   ring_req (output)                     454.00  153.99  300.01 (MET)

The ring ports have over 4 ns of slack, and the read data from the crossing to the response register +349.5 ps. Before the rebase, the placement stage still carried a hold uncertainty of 29 ps, and hold repair put 15 buffers on the ring paths for +10.0 ps, with the same setup figures. The gates of the placement stage passed (``gate: constraints, macros and supplies clean (0 macros)``), and no constraint matched nothing.

``hlt`` through the same stages
-------------------------------

The refactor that moved ``hlt``'s settings, port plan and macro placement into ``blocks/hlt`` was checked by building ``hlt`` through placement on the branch and on main, both with synthesis on 4 threads and placement on 8: first at the branch point (11649e1), and again after the rebase onto 1f77441, whose stages place the receive port registers at the edge, repair hold later and give input paths more setup uncertainty. Every netlist and DEF from synthesis to placement was the same file each time, as it also was after an earlier rebase onto 0c31baa (placed DEF ``2c9f0e588706`` on both).

.. list-table::
   :header-rows: 1

   * - Figure
     - Main at 11649e1
     - Branch before the rebase
     - Main at 1f77441
     - Branch after the rebase
   * - Placed DEF, SHA-256
     - ``9c6ef66ad818``
     - ``9c6ef66ad818``
     - ``0951a710c5cd``
     - ``0951a710c5cd``
   * - Synthesized netlist, SHA-256
     - ``71f1517c8711``
     - ``71f1517c8711``
     - ``71f1517c8711``
     - ``71f1517c8711``
   * - Placed instances
     - 55,285
     - 55,285
     - 47,682
     - 47,682
   * - Setup WNS, TNS at placement
     - +27.6 ps, 0
     - +27.6 ps, 0
     - +35.8 ps, 0
     - +35.8 ps, 0
   * - Area, utilization
     - 22,631 um2, 55%
     - 22,631 um2, 55%
     - 22,026 um2, 53%
     - 22,026 um2, 53%

The synthesized netlist has 35,018 cells on 4 threads, against 35,007 in run *signoff-7*, which synthesized on 8.

What was not run or checked
---------------------------

The node was not taken through the clock tree, routing, GDS or views. No sign-off and no early sign-off were run on it, because it has no sign-off configuration, and no equivalence check, because the job in ``tools/`` serves ``hlt`` alone. The floorplan targets check is ``hlt``'s and was not run on the node. Its grid has one strap pair on each of M5 to M9, and its drop was not analyzed. The placement uncertainty and the wire values are ``hlt``'s, not measured on the node's own tree and routing. The 455 ps given to the outside of the crossing is this run's budget: inside ``hlt`` the crossing is timed from register to register by ``hlt``'s own constraints.
