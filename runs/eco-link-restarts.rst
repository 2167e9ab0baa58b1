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
