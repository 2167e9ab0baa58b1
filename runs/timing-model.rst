Hand-off views against the routed layout
========================================

The block is handed to chip integration with its abstract (``hlt.lef``), Liberty views at SS, TT and FF
and the constraints of both modes. These are committed in ``views/`` and written by
``make release-views``. The routed netlist, the SPEF and the GDS are rebuilt by ``make`` and named in a
release by their digests. In this run the views of commit f0bdd66 were compared with the routed layout
that they were written from (GDS sha256 ``695f1245...``, setup WNS +21.3 ps and hold WNS +10.1 ps on
extracted wires, no router violations), by ``make check-views`` at commit 188ac1e.

Timing model
------------

Each corner is timed in two sessions of the timer that writes the views. The first reads the routed
database and its SPEF with the functional constraints as the views are written from them, that is,
without the driving cell. For every input it takes the setup and hold time at the port against the clock
edge at the clock port, from the port's worst path, and for every output the longest and the shortest
clock-to-output. The second session instantiates ``hlt`` from the abstract and the Liberty view in a
wrapper with the same ports and constraints and takes the same figures. Any figure more than 1 ps apart,
or present on one side only, fails the check.

The tolerance is tighter than a few picoseconds because both sessions use the same timer and parasitics.
What remains is interpolation in the view's tables and rounding to 0.01 ps. The largest difference was
a clock-to-output at the 5 fF load, which lies between the view's load points at 2.88 and 23.04 fF.

The tables give the worst difference of each group in ps, model less flat block. A positive figure is
pessimistic for setup, hold and the longest clock-to-output, and a negative one for the shortest.
``scan_en`` has no timed path in the functional mode, where it is held at 0, and has no arc in the view.

.. list-table:: SS, 0.63 V, 100 C
   :header-rows: 1

   * - Group
     - Setup
     - Hold
     - Clock-to-output, longest
     - Clock-to-output, shortest
   * - Resets
     - +0.01
     - +0.00
     -
     -
   * - PHY receive
     - +0.01
     - +0.01
     -
     -
   * - PHY transmit
     -
     -
     - +0.60
     - -0.36
   * - Controller command
     - -0.00
     - -0.00
     - +0.62
     - -0.35
   * - Controller response
     - -0.01
     - -0.01
     - +0.25
     - +0.00
   * - Ring
     - +0.12
     - +0.01
     - +0.44
     - -0.00
   * - Scan
     - -0.01
     - +0.00
     - +0.58
     - -0.28

.. list-table:: FF
   :header-rows: 1

   * - Group
     - Setup
     - Hold
     - Clock-to-output, longest
     - Clock-to-output, shortest
   * - Resets
     - -0.00
     - -0.00
     -
     -
   * - PHY receive
     - -0.01
     - -0.01
     -
     -
   * - PHY transmit
     -
     -
     - +0.40
     - -0.17
   * - Controller command
     - +0.00
     - +0.00
     - +0.38
     - -0.21
   * - Controller response
     - -0.01
     - -0.01
     - +0.18
     - -0.00
   * - Ring
     - +0.06
     - -0.00
     - +0.14
     - -0.01
   * - Scan
     - -0.00
     - +0.01
     - +0.41
     - -0.17

.. code-block:: text

   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ss.lib against the routed layout at slow, tolerance 1.0 ps)
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ff.lib against the routed layout at fast, tolerance 1.0 ps)

Conditions the check does not judge
-----------------------------------

Three other comparisons were run by hand with the same script and other settings, and are listed here,
not judged. Each shows something that an integrator must allow for.

.. list-table:: Worst difference in ps, model less flat block
   :header-rows: 1

   * - Comparison
     - Corner
     - PHY receive setup
     - PHY receive hold
     - Ring setup
     - Ring hold
     - Other arcs
   * - Without the derates, in both sessions
     - SS
     - +22.95
     - +23.74
     - +32.94
     - +7.24
     - +26.60 (``mc_cmd_ready`` setup)
   * -
     - FF
     - +13.39
     - +14.10
     - +16.18
     - +4.03
     - +13.87 (``scan_in[1]`` hold)
   * - With the constraints' driving cell on every input
     - SS
     - -4.89
     - +4.17
     - -0.57
     - +0.86
     - +1.22 (``ring_out_data[7]`` clock-to-output)
   * -
     - FF
     - -5.51
     - +4.06
     - -0.55
     - +0.74
     - +0.91 (``scan_out[16]`` clock-to-output)
   * - Both sessions in the sign-off timer (OpenSTA), on the DEF
     - SS
     - +0.29
     - +0.17
     - +5.91
     - +12.38
     - +0.56 (``phy_tx_flit[116]`` clock-to-output)
   * -
     - FF
     - +0.13
     - +0.16
     - +2.81
     - +8.13
     - +0.50 (``phy_tx_flit[511]`` clock-to-output)

The view's setup and hold times already hold the block's 5% derates on its internal clock and data
paths, while its clock-to-output arcs do not and take the derate that the top applies to cell delays.
The top must therefore time the block with the same early and late derates on cells and nets as the
block's constraints, and with no derate on the block's checks. Without derates the view is 21 to 27 ps
pessimistic at SS in every group but the ring.

The view gives each input one pin capacitance (26.3 fF at ``phy_rx_flit[363]``), where the block has
the wire to its port register. A driver at the top sees that lumped load, so with the constraints'
``BUFx4_ASAP7_75t_R`` on every input 46 of the 513 PHY receive ports (47 at FF) were more than 1 ps
optimistic in setup, at most 4.9 ps at SS and 5.5 ps at FF, and 33 (32) were more than 1 ps pessimistic
in hold. The chip
level must keep 6 ps of setup margin on ``phy_rx_*`` or time the PHY connection flat with the block's
netlist and SPEF.

The sign-off timer differs from the layout's timer on the ring inputs, which pass a few AO32 and OA331
cells between the pin buffer and the ring node's registers. For ``ring_in_data[4]`` the layout's timer
ends the worst hold path at ``u_ring_node.ring_out_data[4]`` with 63.46 ps of slack and the sign-off
timer at ``u_ring_node.ring_wdata[20]`` with 75.83 ps. Every such difference leaves the view
pessimistic, and the ring budget is 5 ns, so it costs nothing at the top.

What the model leaves out
-------------------------

* The crossing between the ring clock and the core clock is inside the block, bounded by its own
  maximum delays and hold false paths. The view keeps none of these exceptions, and none of its arcs
  relates ``ring_clk`` to ``clk``. The chip level must supply the two clocks from asynchronous sources
  and needs no constraint between them for this block.
* The views are written in the functional mode only. ``scan_en`` has no arc, and the scan ports have
  their functional arcs against the 909 ps clock. The shift mode (10 ns, ``scan_en`` at 1) must be timed
  at the chip level flat, with the netlist, the SPEF and ``hlt_shift.sdc``.
* The clock tree's insertion delay is folded into every arc and given on the clock pins as clock tree
  paths: 264 to 309 ps at SS and 165 to 194 ps at FF on ``clk``, 50 to 55 ps and 33 to 36 ps on
  ``ring_clk``, for a rising edge with an ideal slope. The chip's clock tree must treat the block's
  clock pins as sinks with these delays, so that the block's registers line up with the chip's. The
  block's port budgets count from the mean arrival at its registers, which is the arrival at the pin
  plus this delay.

Abstract
--------

``scripts/check_abstract.py`` reads the abstract, the routed DEF and the GDS. All 2,235 pins, ``VDD``
and ``VSS`` included, stand in the abstract with the direction, use, layer, edge and position that the
routed DEF gives them. The abstract obstructs the whole outline on M1 to M9, and every metal shape of
the GDS, with the placed shapes of the 11 macros, whose layouts the GDS leaves empty, lies under an
obstruction or a pin of its layer. The obstructions on the threshold-voltage layers (LVTN, LVTP, RVTN,
RVTP) have no GDS layer in the flow's map and are not checked.

``make check-views-bad`` plants a setup arc of ``phy_rx_flit[100]`` shifted by 20 ps in the SS view,
and in the abstract that pin moved 0.96 um along the south edge and the M3 obstruction cut back by
20 um. All three were reported:

.. code-block:: text

   FAIL timing_model: phy_rx_flit[100] setup -44.89 ps in the model, -64.89 ps in the block (+20.00 ps)
   FAIL abstract: pin phy_rx_flit[100] is at M5 57.360,0.000 on the south edge in the abstract, at M5 58.320,0.000 on the south edge in the routed layout
   FAIL abstract: M3: 355.644 um2 of drawn shapes lie outside the abstract's obstructions and pins, within 0.036,127.960 to 289.350,147.917

Identifying the GDS and the SPEF
--------------------------------

The view writers were run three times on one routed database, and every view came out byte-equal once
the rule had put its own first line in place of the writer's name and version. The GDS writer gave the
same file three times (sha256 ``695f12455fc944eddbf504ddd272bf1db672a13f0925cc9b9a9b6f660b46a20c``), so a
release names the GDS by its sha256.

The SPEF is written by the routing stage. Two extractions of the saved database gave byte-equal files,
but not the file of the routing session itself: that lists the same nets in another name-map order, and
9 of the 56,906 nets have their resistors split differently, at the eighth digit. A release therefore
names the SPEF by the lines of ``scripts/view_digests.py``, which ``make release-views`` prints and which
were equal for both:

.. code-block:: text

   spef 56906 nets, total capacitance 98.437767 PF, total resistance 20126.8 kOHM
   spef net capacitance sha256 443fc7afee27b21c1a2175e66e2acbc1e01306618b3c5f67026223550b8b5137

Not checked
-----------

* The TT view, which the check does not compare. It is written by the same rule as SS and FF.
* A second detailed route from the same global route, so whether ``make`` rebuilds the same GDS and
  SPEF from the RTL is not known.
* The shift-mode constraints beyond their equality with the built copy, which sign-off checks.

Released layout
---------------

The views of commit 98140ad were compared with the layout of run *signoff-9*, the released one, by ``make check-views`` among its own checks. Both corners passed within 1 ps. The worst differences, model less flat block, in ps:

.. code-block:: text

   worst difference at slow with the constraints as written, model less flat block, in ps
   group    setup                    hold                     output_max               output_min
   resets   +0.00 ring_rst_n         -0.00 rst_n              -                        -
   phy_rx   +0.01 phy_rx_flit[362]   -0.01 phy_rx_flit[160]   -                        -
   phy_tx   -                        -                        +0.67 phy_tx_flit[492]   -0.36 phy_tx_flit[506]
   mc_cmd   +0.00 mc_cmd_ready       -0.00 mc_cmd_ready       +0.60 mc_cmd_addr[10]    -0.37 mc_cmd_wbe[60]
   mc_rsp   +0.01 mc_rsp_data[134]   -0.01 mc_rsp_data[103]   +0.25 mc_rsp_ready       -0.00 mc_rsp_ready
   ring     +0.09 ring_in_data[0]    -0.00 ring_in_data[1]    +0.46 ring_out_data[7]   -0.01 ring_out_data[6]
   scan     +0.01 scan_in[12]        +0.00 scan_in[11]        +0.61 scan_out[0]        -0.29 scan_out[0]
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ss.lib ... at slow, tolerance 1.0 ps)

   worst difference at fast with the constraints as written, model less flat block, in ps
   phy_tx   -                        -                        +0.43 phy_tx_flit[7]     -0.19 phy_tx_flit[128]
   mc_cmd   +0.00 mc_cmd_ready       +0.00 mc_cmd_ready       +0.39 mc_cmd_wdata[409]  -0.21 mc_cmd_wbe[54]
   PASS timing_model: every port's setup, hold and clock-to-output within 1.0 ps (hlt_ff.lib ... at fast, tolerance 1.0 ps)
   PASS abstract: every pin on its layer, edge and position, and every metal shape covered (views/hlt.lef ... 2235 pins, 11 macros ...)

Timed without the view's derates, which the comparison does not judge, the view reads 11 to 30 ps pessimistic on the inputs, as on the earlier layout.
