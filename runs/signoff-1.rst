First sign-off of the routed block
==================================

The whole sign-off ran once on the routed block of the synthesized netlist of the time (35,042 cells),
with the supply bumps of each rail on a square array of 43.2 um, the two rails offset by half a pitch.
It failed four checks:

.. code-block:: text

   FAIL  slack   hold/func/SS: -0.000226 ns (at least 0), phy_rx_flit[490] to u_rx_link.port_flit[490]$_DFF_P_/D
   FAIL  ir      drop/VDD: 4.106 % (at most 3), 28.7 mV at u_tx_link.g_replay[3].u_sram.u_macro (192.122, 73.776)
                 drop/VSS: 3.433 % (at most 3), 24 mV at u_cmd.u_tag_map.u_ram.u_macro (17.425, 73.728)
   FAIL  crossings  unlisted/func: 2151 crossings with no [[crossing]] entry
   ERROR record  runs/signoff.csv has no row for hlt
   figures: setup_slack_ns=0.018663 hold_slack_ns=-0.000226 power_mw=111.21 cell_area_um2=7749.9

The flow's own timing after extraction read setup +19.2 ps and hold +1.0 ps, so its setup agreed with
sign-off to 0.5 ps and its hold to 1.0 ps. The hold margin of the global-route repair (5 ps) had shrunk to
1 ps by the time the wires were extracted. The detailed-route stage now repairs on the extracted wires with
a hold margin of 3 ps, and routes the repaired nets again.

The drop map shows two parts. Cells next to a bump dropped 0.7%, but every macro dropped 3.3 to 4.1% on
VDD, whatever its distance to a bump, and cells midway between bump rows dropped up to 3.4%. Doubling the
rows of each rail (43.2 um by 21.6 um) brought VDD to 2.77% and VSS to 2.73%. Taking the drop as a fixed
part plus a part in proportion to the area that each bump serves, about 1.4% comes from the grid between
the macros' M4 pins and M6, and about 2.7% from the spread over M5 to M9 at the first pitch.

.. list-table:: Drop at the workload's power (111 mW at TT)
   :header-rows: 1

   * - Bumps of each rail
     - VDD
     - VSS
   * - 43.2 by 43.2 um
     - 4.11%
     - 3.43%
   * - 43.2 by 21.6 um
     - 2.77%
     - 2.73%

The crossings between the ring node and the registers have no entry in the sign-off configuration, and the
run record has no first row. Neither was taken up here.
