Runs grade-a to grade-f: timing, hold and power closure of the 1.2 GHz grade
=============================================================================

After the trial (*grade-trial*) the grade missed by 7.4 ps at the receive port gate's enable, its PHY inputs
carried more hold delay than hold needed, and the placement stage wrote more than the 66.6 ps that 8% of 833 ps
allows. Six runs followed, each from placement to detailed routing, judged on the flow's own extracted timing,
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
     - First whole sign-off of the grade (*signoff-grade-1*)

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

The result of the whole sign-off of *grade-f* follows in *signoff-grade-1*.
