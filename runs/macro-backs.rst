Spacing between mirrored macros
===============================

The first detailed route ended with eight violations that the router could not remove:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_rx_stage.u_ram_low.u_macro inst:u_tx_link.g_replay\[0\].u_sram.u_macro
           bbox = (112.7920, 50.7840) - (112.8060, 97.5840) on Layer M1
   [WARNING DRT-9910] 8 violations are left after 7 rounds; this layout does not close.

Each marker lies between two macros whose backs abut. The macros' obstructions on M1 to M4 stop 7 to 17 nm
short of their edges, so abutting backs leave a gap of 14 nm (M1 to M3) or 34 nm (M4) between two wide
shapes, against the 72 nm that the technology's spacing table asks between wide metal. The sign-off
routing check reruns the same rules and would fail on them.

The floorplan now stands every mirrored macro two sites (108 nm) clear of the back before it. The band
grows by three such gaps, which the width left over for the staging channel absorbs.

.. list-table::
   :header-rows: 1

   * - Macro backs
     - Router violations
     - Global-route overflow
   * - Abutting
     - 8
     - 0
   * - Two sites apart
     - 0
     - 0

The gap was checked by the router's own rule check after filler placement. The GDS-level DRC deck does
not see it, since the macros have no layout.
