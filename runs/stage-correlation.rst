Wire calibration and stage margins
==================================

Both correlation targets were missed on the layout of the second sign-off run. The kit's layer values
are fitted on other designs, and against this block's extraction they were far off on the lower layers:

.. code-block:: text

   layer   length_um est_ohm/um rcx_ohm/um    diff  est_fF/um  rcx_fF/um    diff
   M2          62702     46.231     29.713  +55.6%     0.1845     0.1569  +17.6%
   M3         128044     36.325     31.287  +16.1%     0.1540     0.1405   +9.6%
   M7          32680     12.531     12.510   +0.2%     0.1470     0.1830  -19.7%

The placement stage was optimistic at 750 of the 1,000 worst sign-off endpoints (95th percentile
+106.7 ps), the clock-tree stage at 84, and 145 and 70 sign-off endpoints were missing from the 1,000
that the clock-tree and global-route stages wrote.

Cause
-----

The calibration step (``make rc-calibrate``) extracts a routed layout with one resistor per wire shape
and writes each layer's resistance and capacitance per micron, and the mean of the signal and clock
wire, into ``flow/rc_layers.tcl``. The values committed come from the second sign-off run's layout and
were checked against a new layout built with them (below).

The worst sign-off endpoints were timed again on the placed, clock-tree and routed databases and sorted
by path. Of the 1,000, 634 were PHY input paths into the port registers, and their placement slack lay
further above sign-off the more hold buffers the later stages put on them (some rows):

.. code-block:: text

   class              hold buffers at sign-off   endpoints   placement less sign-off (median)
   PHY input          0                          236         +33 ps
   PHY input          1                           61         +94 ps
   PHY input          3 or more                  263        +155 ps
   register to reg.   0                          317         +21 ps

The rest came from the ideal clocks: at SS the tree's 5% derate on about 335 ps of latency and its skew
cost the paths 50 to 70 ps that placement could not see. With these modelled, one path showed a third
effect. The enable of the PHY receive clock gate (``u_rx_link.u_port_gate.u_icg/ENA``), the worst
sign-off endpoint, has the gate's early clock against a port budget counted from the registers' mean
arrival. Placement saw over 100 ps of slack there, so hold repair at placement was free to delay it, and the
routed slack fell to -12.7 ps in one trial. After the tree the remaining error was in the wires. On the
worst paths the placement estimate was 20 to 30 ps optimistic against routed wires, and the
``u_cmd.stage_first`` registers lost about 100 ps between the clock-tree and global-route stages, 38 ps
of it to a hold buffer added at global route.

Fix
---

The stages read the calibrated wire values. The placement stage raises the setup uncertainty to 84 ps
and the hold uncertainty to 29 ps, clocks the 33 clock gates 110 ps ahead of the registers, and repairs
hold to 10 ps, so that the PHY input hold buffers are in place when it writes its slacks. The placement
and clock-tree stages time the slacks they write on a trial global route. The setup margins became
65 ps at placement and 50 ps after the tree, and every stage writes 5,000 endpoints. The specification
derives each figure.

.. list-table:: Trial runs, judged against the flow's own timing on extracted wires
   :header-rows: 1

   * - Run
     - Change
     - Place optimistic
     - Tree optimistic
     - Global route optimistic
     - Setup WNS
     - Hold WNS
   * - 1
     - calibrated wires, uncertainty 57 and 28 ps, hold repair at placement
     - 813
     - 85
     - 0
     - -0.7
     - +6.6
   * - 2
     - uncertainty 82 and 39 ps, tree margin 30 ps
     - 463
     - 32
     - 5
     - -12.7
     - +9.1
   * - 3
     - uncertainty 82 and 28 ps, tree margin 30 ps
     - 555
     - 38
     - 6
     - +9.9
     - +6.4
   * - 4
     - 84 and 29 ps, hold margin 10 ps, gates 110 ps early, place margin 35 ps
     - 407
     - 164
     - 25
     - +9.0
     - +10.7
   * - 5
     - as 4, place margin 50 ps
     - 110
     - 190
     - 6
     - +7.7
     - +6.2
   * - 6
     - place margin 60 ps, tree margin 50 ps
     - 49
     - 4
     - 4
     - +12.9
     - +8.4
   * - 7
     - place margin 65 ps
     - 109
     - 146
     - 36
     - +13.1
     - +6.6
   * - 8
     - as 7, written slacks timed on a trial global route
     - 1
     - 3
     - 7
     - +13.1
     - +7.3
   * - 9
     - as 8, no hold margin at placement
     - 81
     - 41
     - 6
     - +5.9
     - +6.0

Runs 6 and 7 differ by 5 ps of placement margin, yet the second failed at two stages: a group of
``u_cmd`` registers fell into the 1,000 worst, and their placement-estimated wires were far too
optimistic. Timed on a trial global route, the clock-tree database of run 7 put that group +57 ps over
sign-off in place of +85 ps, and run 8 writes its slacks that way. Runs 2 to 5 and 9 were made from a copy of the flow on 4 threads, the others with the
makefile's settings.

Result
------

Run 8 was checked with the sign-off command's slack group and both correlation checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 364 s
   figures: period_ns=0.909 setup_slack_ns=0.015342 hold_slack_ns=0.006909
   place: margins 65 ps setup, 10 ps hold: 99.9% within 15 ps, 1 optimistic beyond it, 95th percentile -19.7 ps
   cts: margins 50 ps setup, 10 ps hold: 99.7% within 15 ps, 3 optimistic beyond it, 95th percentile -3.5 ps
   groute: margins 10 ps setup, 5 ps hold: 100.0% within 15 ps, 0 optimistic beyond it, 95th percentile -7.3 ps
   PASS rc_correlation: R and C of M2, M3, M4, M5, M6, M7 within 5.0% (56317 routed nets)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off run
     - Run 8
   * - Worst layer difference, R and C
     - +55.6% (M2 R), -19.7% (M7 C)
     - 0.0% (R), -4.0% (M7 C)
   * - Endpoints optimistic beyond 15 ps: place, tree, global route
     - 750, 84, 0 (215 not listed)
     - 1, 3, 0
   * - Sign-off setup WNS at SS
     - +5.2 ps
     - +15.3 ps
   * - Sign-off hold WNS
     - +0.8 ps
     - +6.9 ps
   * - Flow setup and hold WNS after extraction
     - +6.1 ps, +3.4 ps
     - +13.1 ps, +7.3 ps
   * - Overflow, router violations
     - 0, 0
     - 0, 0
   * - Hold buffers
     - 7,666
     - 12,778
   * - Area
     - 22,653 um2
     - 23,072 um2

Open points
-----------

Only the sign-off slack group was run on run 8, with the floorplan check (11 of 11 passed), equivalence of
its placed netlist with the RTL (equivalent) and the correlation checks' bad inputs, which both still fail.
The rest of sign-off, the drop analysis and DRC among them, was not run on it. The extracted M7 capacitance is 4.0%
above its calibrated value, against the 5% limit, likely because run 8 holds more cells than the layout
that was calibrated. Hold repair at placement over-inserts hold buffers (5,100 more than before), since its estimate
has no common-path credit, and it stopped at its buffer limit with hold checks left within margin for the
tree stage. A repair limited to the PHY inputs might save many of them. It was not tried.
