Run grade-trial: first synthesis, placement and route of the 1.2 GHz grade
===========================================================================

The grade's sources (release 1.1's patched copy with the grade's pacing patch) were synthesized at 833 ps and
taken through release 1.0's stage scripts and a copy of release 1.0's block settings, on the technology set-up
with LVT, RVT and SLVT. Commit 7bb7881. Figures are the flow's own at the slow corner unless marked sign-off.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Clock gates
     - SLVT
     - Standard-cell area (um2)
     - Estimated slack
   * - Release 1.0, 909 ps, LVT and RVT
     - 35,018
     - 10,818
     - 33
     - 0
     - 5,797.9
     - +2.5 ps
   * - Grade, 833 ps, LVT, RVT and SLVT
     - 35,648
     - 10,835
     - 33
     - 2,235 (6.3%)
     - 5,837.6
     - +0.4 ps

The grade's netlist fills the frozen outline to 52.11% at the floorplan, inside the 0.25 points that the
floorplan stage allows.

First placement
---------------

Before setup repair the worst path missed by 87.8 ps (release 1.0 at 909 ps: 115.9 ps). Only three classes had
failing paths then:

* other register paths: the response packer, ``line_a_valid`` to ``pack_payload``, -87.8 ps over 62 um;
* controller ports: ``mc_cmd_ready`` to the data ring's count in staging, -86.5 ps, with 410 ps outside and
  305 ps of logic;
* CRC trees: ``window_open`` to the transmit CRC's partial sums, -45.6 ps.

PHY inputs and outputs, macro paths and the ring crossing met before repair. After repair (margin 28 ps) the
stage read +24.8 ps, well inside the 42 ps (5% of the period) that the placement may miss by before the first
route, with 5.5% SLVT. Worst and median slack of the 5,000 worst endpoints by class
(``scripts/path_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Median (ps)
   * - Ring crossing
     - 23
     - +100.8
     - +125.5
   * - PHY inputs
     - 514
     - +24.8
     - +33.6
   * - PHY outputs
     - 513
     - +47.1
     - +119.8
   * - Controller ports
     - 781
     - +26.5
     - +166.0
   * - Macro paths
     - 30
     - +88.2
     - +138.9
   * - CRC trees
     - 954
     - +36.5
     - +116.9
   * - Other register paths
     - 2,185
     - +40.1
     - +132.3

First route
-----------

The same settings routed with no overflow and no router violation. Extracted, the layout read -7.4 ps at one
endpoint, the receive port gate's enable (``phy_rx_valid`` to ``u_rx_link.u_port_gate.u_icg/ENA``), as the
plan's review foresaw:

::

  542.0  875.1 ^ input external delay
   17.3  896.1 ^ input5214/Y (BUFx6f_ASAP7_75t_SL)
  ...
    0.3  959.8 ^ u_rx_link.u_port_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
  -27.0  932.8   clock uncertainty
  -43.5  889.3   library setup time
          -7.4   slack (VIOLATED)

The gate is clocked 206 ps ahead of the reference register and its LVT setup time is 43.5 ps. The next worst
class was the PHY inputs at +1.1 ps: each carried the port buffer, sized up to HB3xp67 by hold repair, and an
HB4xp67, 196 ps at SS, while their hold slack at FF was +19 to +25 ps. A partial sign-off on this layout
(*grade-1*, ``--only slack,electrical,clocks``) agreed on setup (-6.7 ps, 1 of 23,285 endpoints) and found
8 pins 7 ps over the 320 ps slew limit, the loads of one INVx1 inserted by setup repair.

The wire values of release 1.0 (``flow/rc_layers.tcl``) were tested on this first routed layout before any refit
(``make grade-own-checks OWN_CHECKS=rc-correlation``):

.. list-table::
   :header-rows: 1

   * - Layer
     - R against extraction
     - C against extraction
   * - M2
     - +0.0%
     - +0.5%
   * - M3
     - +0.0%
     - +0.0%
   * - M4
     - -0.0%
     - -1.3%
   * - M5
     - -0.0%
     - -1.4%
   * - M6
     - -0.0%
     - +2.1%
   * - M7
     - -0.0%
     - +1.4%

Every layer is within 2.1%, the second layout on which those values were tested. The stage-margin check on the
same layout read the placement stage at 70.5 ps written (the grade's bound is 66.6 ps) and 81.7 ps on input
paths, whose extra uncertainty read 11.2 ps pessimistic at the median. Placement was 23.4 ps pessimistic at the
median on register paths without hold buffers, and its 95th percentile of optimism was +4.6 ps. The clock tree
wrote 62.5 ps (-36.4 ps at the 95th percentile) and global route 18.3 ps (-5.6 ps).

What followed is in *grade-closure*.
