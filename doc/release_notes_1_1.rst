Release notes, hlt 1.1
======================

Release 1.1 of the host-link terminator is release 1.0's routed layout with one functional change, the error counter LINK_RESTARTS, made as an ECO on the routed database. It was rebuilt from a clean checkout of commit 8f3f8c7 with an empty build folder by ``make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release``, which builds release 1.0 and the ECO, judges release 1.0 with its own configuration and release 1.1 with the ECO's, both under the release bars, and runs the project's own checks on both layouts (run *release-1.1*). Its figures are those of that run.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against release 1.0
   * - Registers
     - LINK_RESTARTS at ring address 0x18: RC, 16 bits, reset 0, stops at 0xFFFF, cleared by any write. It counts each restart of the link by the host, an init request with a good CRC received while the link is up, once. Release 1.0 reads 0 at 0x18 (*Interface of the host-link terminator*, "Registers")
   * - Ports, pin shapes, pin order, outline
     - unchanged (sign-off's ``frozen`` check: ports, placement, pins, pin order and outline kept)
   * - Cells
     - 132 added (17 scan flops, 101 gates, 14 hold cells), none of release 1.0's moved, removed or resized; 45,837 placed
   * - Wires
     - 279 nets routed anew: the 132 new nets, the 67 whose pins changed, and 80 neighbours that the router rewired
   * - Scan chains
     - chains 1 to 9 are one or two flops longer (669 to 671 flops in the core chains) and chain 1 changed its inversion parity; test patterns must come from release 1.1's netlist (*Integration of the host-link terminator*, "Scan")
   * - Timing views and constraints
     - ``views/1.1/``; clock-tree paths and port timing within 0.1 ps of release 1.0's. The constraints are release 1.0's
   * - Clock
     - insertion delay and skew unchanged to 0.1 ps; the largest clock-pin slew rose from 29.5 to 32.7 ps at TT, at the leaf that the new counter flops joined

Contents of the hand-off
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Identified by
   * - Abstract (LEF), Liberty at SS, TT and FF, constraints of both modes
     - ``views/1.1/``
     - committed; the ECO configuration's ``rebuilt`` check proves each equal to the one built from the ECO layout
   * - GDS
     - ``build/eco/gds/hlt.gds``, built by ``make``
     - sha256 ``c435a91818775647ee8b9dba020cbc5db6f82d553fa18b5fa19f3cf4b37918a2``
   * - Parasitics (SPEF)
     - ``build/eco/views/hlt.spef``, built by ``make``
     - 48,377 nets, total capacitance 98.314983 pF, digest of the nets' capacitances ``5caa0061551c2b55cb3d99c41a60f60fc0280e4b588e967ba7f95382db416b0b``
   * - Routed netlist
     - ``build/eco/views/hlt.v``, built by ``make``
     - written from the ECO layout without fill and tap cells
   * - The change
     - ``eco/link_restarts``: the RTL and testbench patches and the ECO stage; ``signoff/hlt_link_restarts.toml``
     - this commit

Release 1.0's views stay in ``views/`` and are proved by release 1.0's configuration.

Figures of run *release-1.1*
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at SS, func and shift
     - +12.0 and +193.3 ps
     - +12.1 and +139.4 ps
   * - Hold slack at FF and SS, both modes
     - +4.5 and +12.9 ps
     - +3.8 and +12.9 ps
   * - Static drop, VDD and VSS
     - 2.76% and 2.73%
     - 2.76% and 2.73%
   * - Power of the workload at TT
     - 109.9 mW
     - 109.7 mW
   * - Standard cell area
     - 7,492 um2
     - 7,509 um2
   * - Router violations, DRC, LVS
     - 0; pass; pass
     - 0; pass; pass

The shift-mode setup figure is a ring-side register into the held read data, whose path the ECO lengthened by one gate. Its bound is the crossing's 909 ps, and it has 139 ps to spare at SS. The hold figure at FF is a scan input into a core flop; it moved by 0.7 ps with the ECO's new loads on the clock leaves, which shift the mean register arrival that the port delays count from.

Known weaknesses
----------------

The weaknesses of release 1.0 (*Release notes, hlt 1.0*, "Known weaknesses") stand. Release 1.1 adds these:

* LINK_RESTARTS saturation at 0xFFFF is not simulated: 65,535 restarts take about 61 ms. It is the code of the other eight counters, whose saturation is not simulated either.
* The formal RTL check leaves 93 of 35,341 compare points, LINK_RESTARTS's restart register among them, to 20,000 random cycles (86 in release 1.0); the equivalence with the resynthesized netlist is a full proof.
* The ECO's logic is written by hand in gates of the flow's cells, not taken from synthesis. Sign-off's equivalence check proves the ECO netlist equal to the patched RTL's synthesized reference, which the project's own equivalence run (``make eco-equiv``) proves equal to the patched RTL.
* The stage-margin check judges release 1.0's stages only, since the ECO runs none of them.
