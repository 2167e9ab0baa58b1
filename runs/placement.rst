Placement at 909 ps
===================

The placement stage runs the synthesized netlist with scan flops through timing-driven global placement, scan stitching, design repair, setup repair and detailed placement, with ideal clocks. Since the stage-correlation run it times the clock against a setup uncertainty of 84 ps (the sign-off's 27 ps plus an estimate of the tree's derate and skew), so its slack is a prediction of sign-off rather than an ideal figure.

Before setup repair, the worst paths start at ``mc_cmd_ready``, which arrives 410 ps into the cycle, and run through the staging counters over about 115 um. They are RTL depth (13 gates behind the input delay) and distance between the north pins and the staging channel:

.. code-block:: text

   register                      start          slack   allowed  uncertainty  launch  logic  buffer  wire  gates  distance
   u_rx_stage.u_cmd_ring.count   mc_cmd_ready   -65.4   909.0    84.0         410.0   331.8  65.4    39.0  13     117.42
   u_rx_stage.u_cmd_ring.tail    mc_cmd_ready   -56.4   909.0    84.0         410.0   335.3  65.4    35.8  11     114.72
   u_tx_link.window_open         ack_seq[0]     -55.4   909.0    84.0         61.2    739.1  0.0     38.6  26     9.92

Setup repair restructures these cones, after which the stage ends with no negative slack (build of commit bd9fc38):

.. code-block:: text

   Endpoint                                             Required  Actual   Slack
   u_rx_link.u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)    653.95  617.33   36.62 (MET)
   u_rx_stage.u_cmd_ring.u_flit_gate.u_icg/ENA            653.38  603.83   49.55 (MET)
   phy_tx_flit[507] (output)                              235.00  174.60   60.40 (MET)
   u_rx_link.port_flit[511]$_DFF_P_/D                     763.62  701.60   62.02 (MET)

   worst slack max 34.53   tns max 0.00   Design area 22613 um^2 55% utilization

The worst endpoint after repair is the enable of the clock gate of the receive port register, which ``phy_rx_valid`` drives straight from the pin; the gate's clock arrives early, so the path has the PHY budget's 319 ps less the gate's setup. Registering the valid ahead of the gate would add a cycle to the command latency, and an ungated port register would load its 512 flops in every cycle, so the path keeps its gate and is watched at every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - WNS at SS (84 ps setup uncertainty)
     - -65.4 ps
     - +34.5 ps
   * - TNS
     - -2,616 ps
     - 0
   * - Utilization
     - 55%
     - 55%

The mutual placement of the staging channel and the north pins was not changed for these paths, and the clock tree and routing were left to the later stages.
