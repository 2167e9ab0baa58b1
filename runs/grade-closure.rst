Runs grade-a to grade-h: timing, hold and power closure of the 1.2 GHz grade
=============================================================================

After the trial (*grade-trial*) the grade missed by 7.4 ps at the receive port gate's enable, its PHY inputs
carried more hold delay than hold needed, and the placement stage wrote more than the 66.6 ps that 8% of 833 ps
allows. Eight runs followed, each from placement to detailed routing, judged on the flow's own extracted timing,
the stage-margin check and partial sign-off runs. Figures are the flow's own after extraction unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS
     - Hold WNS
     - Outcome
   * - grade-trial
     - Release 1.0's settings
     - -7.4
     - +3.4
     - Receive port gate's enable misses; placement writes 70.5 ps
   * - grade-a
     - Fast clock gate in the fastest threshold of the set (SLVT)
     - +0.1
     - +7.2
     - Gate's enable meets; PHY inputs bind
   * - grade-b
     - Placement uncertainty at the measured bias (51 and 13 ps more on input registers, from 57 and 25), wire
       values fitted on the grade's layout, slew repair at global route with a 10% margin
     - 0.0
     - +4.8
     - Placement writes 64.5 ps; PHY inputs at +7.3 ps median; drop 3.002% on VDD (sign-off, over 3%)
   * - grade-c
     - PHY receive inputs left out of the placement stage's early-input hold model
     - +0.7
     - +6.5
     - Sign-off slack passes (+5.0 ps), but 26 pins of the scan enable's tree 60 ps over the slew limit;
       placement optimistic beyond 15 ps at 563 of the 1,000 worst endpoints
   * - grade-d
     - PHY inputs back in the model with 20 ps (from 40); hold margins of -10 ps at the tree and global route
     - +15.9
     - +4.8
     - 2,216 hold cells added at detailed route; placement and global route optimistic beyond 15 ps at 532 and
       137 endpoints. Rejected
   * - grade-e
     - Release 1.0's hold settings again; scan enable's tree repaired for slew at placement; detailed-route
       repair to 3 ps
     - -3.6
     - +4.7
     - PHY inputs bind (ECO trial on this layout: +15.0 ps)
   * - grade-f
     - Wider M5 and new M6 straps over the macros; the ECO stage after detailed routing
     - -9.2, +6.1 after the ECO
     - +2.6
     - Whole sign-off *signoff-grade-1*: 27 passed; drop 25.2% (VDD) and 29.8% (VSS) at four macros; 24 pins of
       the scan enable's tree up to 339 ps
   * - grade-g
     - The macros' own M6 straps removed; the core's M6 straps every 5.4 um (10.8 um)
     - +0.3, +9.1 after the ECO
     - +6.3
     - Drop 1.69% (VDD) and 1.72% (VSS) at sign-off (``--only power,ir``)
   * - grade-h
     - Scan enable's tree kept from setup repair once repaired for slew
     - +0.6, +15.6 after the ECO
     - +6.9
     - Whole sign-off *signoff-grade-2* with ``--record``: 29 passed, throughput goal open; every own check passes

Receive port gate
-----------------

The gate ``u_rx_link.u_port_gate.u_icg`` is clocked about 206 ps ahead of the reference register, and its enable
comes from ``phy_rx_valid`` with 542 ps outside. Release 1.0's flow gave it the first threshold of the set, which
was LVT there and stayed LVT in the grade. The rule now takes the fastest threshold present, so the grade's gate
is SLVT while release 1.0's remains LVT. Its setup time fell from 43.5 ps, and the enable went from -7.4 to
+0.1 ps (*grade-a*). It stays the worst endpoint after the ECO stage, at +6.1 ps in *grade-f*.

PHY inputs and their hold cells
-------------------------------

With release 1.0's early-input model (-40 ps at placement), every PHY input took an HB3xp67 port buffer and an
HB4xp67, 196 ps at SS, while its hold slack at FF after extraction was +19 to +25 ps. Two routes to less hold
delay were tried. Leaving the PHY inputs to the tree stage's hold repair (*grade-c*) did not remove delay: that
repair works on a trial global route, which reads the clock at the port registers 11 ps later and their hold
time 13 ps longer than extraction does, and it inserted an HB4xp67 and an HB2xp67 per input. It also took the
hold cells out of the placement estimate, which then read the PHY inputs up to 123 ps optimistic. Hold margins
of -10 ps at the tree and global route (*grade-d*) gave +15.9 ps but left 2,216 hold cells to detailed routing,
which made both earlier estimates optimistic beyond the 15 ps bound, so it was rejected.

The fix kept release 1.0's hold settings and moved the surplus into setup after routing. The ECO stage
``flow/eco_input_holds.tcl`` reads the routed layout with its extracted parasitics and, for each input path under
15 ps of setup slack, gives each hold cell on it the next faster threshold of the same cell (RVT to LVT to SLVT)
while the path's hold slack at FF stays at 5 ps or more. A threshold swap keeps the cell's footprint and pins,
so no wire changes. In *grade-f* it swapped 543 cells and kept none back for hold:

::

  routed: setup wns -9.2 tns -367.2, hold wns 2.6 tns 0.0 ps
  eco: 543 hold cells on input paths swapped to a faster threshold, 0 kept for hold
  after the threshold swaps: setup wns 6.1 tns 0.0, hold wns 2.6 tns 0.0 ps
  router violations: 0

Scan enable's tree
------------------

The sign-off of *grade-c* found 26 pins over the 320 ps slew limit in both modes, up to 380 ps, all loads of one
INVx1 in the scan enable's tree. The functional constraints hold ``scan_en`` at 0, so the layout tool sees no
slew on that tree and repairs it for fanout only. The grade's placement frees the enable for its slew repair and
repairs with a 25% slew margin (``place_scan_enable_slew_margin``); the tree has 682 buffers, against 559 in
release 1.0.

Power grid
----------

The grade draws 118.7 mW at TT on the workload (sign-off on the layout of *grade-b*). VSS met the 3% limit, and
VDD read 3.002% at the tag-map macro, whose drop arises between its M4 pins and the core's M6. *grade-f* widens
the M5 straps over the macros from 0.12 to 0.216 um and adds M6 straps every 5.4 um over each macro, joined to
the core's M7 (``pdn_macro_m5``, ``pdn_macro_m6`` in the grade's settings).

The first attempt at it, in *grade-f*, gave each macro an M6 grid of its own, joined to the core's M7. The
whole sign-off then read 25.2% on VDD and 29.8% on VSS at the reorder, replay and tag-map macros that have no M7
strap above them. A macro grid's M6 cuts the core's M6 over its macro, and those four macros were left with
their M6 joined to the rest through a few straps that the grid generator lengthened. *grade-g* keeps the wider
M5 straps, drops the macros' own M6 and makes the core's M6 straps twice as dense (5.4 um), so that they run
across every macro. The drop fell to 1.69% on VDD and 1.72% on VSS:

::

  PASS  ir           2 of 2 items passed, 1271 s
  drop/VDD: 1.69 % (at most 3), 11.8 mV at u_rob.g_macro[1].u_sram.u_macro (236.564, 73.776)
  drop/VSS: 1.721 % (at most 3), 12 mV at u_cmd.u_tag_map.u_ram.u_macro (17.425, 73.728)

Scan enable's tree, second step
-------------------------------

*signoff-grade-1* still found 24 pins up to 339 ps in the scan enable's tree: setup repair at placement, which
sizes all cells together for slack and area, had sized an inverter of the tree down, since functional timing sees
no slew on it. The tree is now kept from setup repair as soon as its slew repair is done (*grade-h*), and the
electrical check passes (13 of 13).

Port registers
--------------

The receive port registers stand at their pins as in release 1.0 (median 0.7 um along the edge, at most 1.0 um).
The transmit port registers were not held to their lanes, since the PHY outputs never bound: their worst output
setup at sign-off is +65.2 ps. ``make port-registers`` on the final layout of each release:

.. list-table::
   :header-rows: 1

   * - Transmit port registers, distance from the pin along the edge
     - Median
     - 95th percentile
     - Maximum
   * - Release 1.1
     - 3.7 um
     - 121.3 um
     - 139.8 um
   * - Release 2.0 (*grade-h*)
     - 3.0 um
     - 117.7 um
     - 138.2 um

Sign-off of grade-h
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - *signoff-grade-2*
   * - Setup slack at SS, func and shift
     - +18.1 ps (``phy_rx_flit[317]``), +176.1 ps
   * - Hold slack at FF and SS
     - +6.4 ps, +24.9 ps (``ring_rst_n`` into its first register)
   * - Clock skew, port registers from their mean, clock-pin slew at TT
     - 29.7 ps, 17.0 ps (window 41.7 ps), 33.0 ps
   * - Power of the workload at TT, drop VDD and VSS
     - 118.9 mW, 1.69% and 1.72%
   * - Standard-cell area, SLVT share
     - 7,590 um2, 5.5% (own check)
   * - Stage margins written beyond the uncertainty, 95th percentile of optimism
     - placement 65.5 ps (+6.7 ps), clock tree 62.5 ps (-39.1 ps), global route 18.3 ps (-10.8 ps)
   * - Wire values fitted on *grade-a*, tested on *grade-h*
     - every layer within 2.8% (M6 capacitance -2.8%)

The verdict was SIGNOFF OPEN: 29 checks passed and the goals check holds the throughput goal open
(37.60 GB/s against 37.64, listed in ``signoff/pending`` with its cause; *Specification of the host-link
terminator*, "Credit loop at 1.2 GHz"). Placement's stage writes 65.5 ps, 1 ps of it the clock gates' advance of
95 ps against the routed tree's measured median of 94.0 ps.
