Hold buffering, receive port registers and placement pessimism
==============================================================

The block signed off in run *signoff-7* carried 13,525 hold buffers among 54,367 placed cells, its receive port registers sat up to 174 um from their pins, and its placement stage wrote 57 ps of setup uncertainty and 21 ps of hold uncertainty beyond the constraints' on top of its margins. This record covers the census of the hold buffers, their causes, the trial runs and the layout that run *signoff-8* signed off. Trial runs were built from the stage that changed, with 8 threads, and are judged on the flow's own timing after extraction unless a row says sign-off.

Census before
-------------

``make hold-census`` classes each chain of hold buffers by its source (an input port through its port buffer), else by its loads (a macro pin, scan inputs or a synchronizer), else as register to register, and names the stage that first wrote each buffer. On the layout of run *signoff-7*, rebuilt from its commit:

.. code-block:: text

   class                           buffers  chains  area_um2    place     cts  groute  droute
   PHY inputs                         1228     405     102.9      514     602      20      92
   controller inputs                  1802     521     161.4      614     803     384       1
   reset, scan and ring ports           55      18       4.9       19      22      12       2
   macro inputs                       1417     530     110.8     1293     123       0       1
   scan and synchronizer paths        6185    5908     476.3     5327     246     411     201
   register to register               2838    1742     230.6     1448     499     775     116
   total                             13525    9124    1087.0     9215    2295    1602     413
   cells: BUFx2_ASAP7_75t_R 10049, BUFx4_ASAP7_75t_R 3460, BUFx3_ASAP7_75t_L 12, BUFx2_ASAP7_75t_L 4

Causes
------

* The delay cells were never used. Hold repair takes its buffer from the least leaky threshold among the cells it may use, and the technology set-up freed the delay cells (HB1xp67 to HB4xp67) in LVT alone, so every hold buffer was a plain RVT buffer. At FF a BUFx2 in RVT gives 16.7 ps for 0.073 um2, and an HB4xp67 in RVT 37.8 ps for 0.102 um2.
* Placement inserted 9,215 of them against a hold uncertainty of 29 ps and a 10 ps margin. 5,327 sat between one scan flop's output and the next one's scan input. Those neighbours share most of their clock path once the tree is built, so the tree needs few of them.
* The stages' estimates disagreed. On a trial layout, the endpoints that the flow had buffered for hold had a median hold slack at FF of 28 to 42 ps by class after extraction, so most buffers were added by one stage against an estimate that a later one did not share.
* The layout tool's hold repair pads the ends that already meet hold narrowly unless its margin is below 0. At global route, 8 failing endpoints brought 1,965 buffers in one trial.
* Setup repair at global route resized 1,659 cells in one trial (958 larger, 631 to LVT), including hold buffers, and hold repair then added about 1,900 buffers back.
* The receive port registers were free to follow the CRC trees, and the PHY input paths carried both the distance and their hold buffers. Their hold need itself comes from the port budget: an input counts from the mean clock arrival, so at FF its data arrives early by the derate on the reference register's latency while its own register's clock comes late by its derate and its skew. On trial L (below) that sum, with the 8 ps uncertainty and the register's hold time, was 35 ps at the median over the 512 PHY inputs (43 ps at the 90th percentile), of which the port buffer gives about 12.

Fix
---

* The technology set-up frees the delay cells in every threshold of the set, so hold repair uses HB1xp67 to HB4xp67 in RVT.
* Before global placement the receive port registers are fixed in the four rows along the south edge, each at the free sites nearest its pin, so that the CRC trees take the distance in the next cycle.
* Placement inserts only the hold cells that the tree will surely need: on input ports, whose minimum input delay is set 40 ps below 0 to model the derated reference at FF, and on macro inputs. No extra hold uncertainty is written, and paths between registers wait for the tree.
* The clock-tree stage repairs hold on a trial global route, whose wires the later stages estimate alike. Hold margins just under 0 (-0.1 ps) at placement, the tree and global route stop the padding. Detailed route repairs to 1 ps.
* Hold buffers are marked don't-touch once inserted, so later setup repair cannot resize or remove them. Global route repairs setup only when its worst slack is under its margin.
* The receive port's clock gate, whose enable comes straight from ``phy_rx_valid``, takes LVT for its 42 ps setup time against 59 ps in RVT. Its gated tree along the whole south edge clocks it about 200 ps ahead of the mean register at SS, which left its enable at -18.7 ps on one trial. A trial without the port buffer on ``phy_rx_valid`` met timing but failed sign-off's port buffer check, so the buffer stays.

Trial runs
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Setup WNS
     - Hold WNS
     - Note
   * - before
     - layout of run *signoff-7*
     - 13,525
     - +21.3
     - +10.1
     - sign-off +7.0 and +8.2 ps
   * - A
     - delay cells in every threshold, receive port registers fixed
     - 12,505
     - +6.3
     - +13.6
     - 
   * - B
     - A without hold repair at placement
     - 5,892
     - +2.3
     - +7.2
     - sign-off +5.2 and +8.1 ps; placement optimistic at 515 of the 1,000 worst endpoints
   * - C
     - B with hold margins 0 at the tree and global route
     - 5,202
     - +4.0
     - +6.0
     - 
   * - D
     - B without hold repair at the tree, margin 0 at global route
     - 4,982
     - +7.2
     - +3.4
     - 948 buffers after routing
   * - E
     - the hold cells' setup cost charged at placement to the capturing clock, placement uncertainty 57 ps and margin 40 ps
     - 6,041
     - +4.6
     - +4.3
     - placement optimistic at 503 endpoints; the charge also made the charged registers launch early for hold
   * - G
     - E with the charge moved to the setup uncertainty of the capturing clock pin, hold buffers kept from later setup repair, and hold repair at the tree on its trial global route
     - 6,441
     - +4.5
     - +3.6
     - 1,908 buffers at global route after its setup repair resized 1,659 cells
   * - H
     - G with global route's setup repair only under its margin
     - 6,841
     - +0.6
     - +5.7
     - 1,965 buffers at global route for 8 failing endpoints: the repair pads ends that meet
   * - I
     - hold margins -0.1 ps, placement margin 28 ps
     - 
     - 
     - 
     - stopped at global route: receive port gate enable -18.7 ps
   * - J
     - I with the receive port gate in LVT and no port buffer on ``phy_rx_valid``
     - 4,676
     - +9.2
     - +6.6
     - sign-off +15.3 and +6.4 ps, but its port buffer check fails; 1,035 buffers after routing at a 2 ps margin
   * - K
     - J with the hold cells of inputs and macros inserted at placement (inputs 40 ps early), the charge removed
     - 4,023
     - +29.8
     - +4.3
     - still without the port buffer
   * - L
     - K with the port buffer
     - 4,401
     - +12.5
     - +2.4
     - placement optimistic at 142 endpoints, input endpoints +32.5 ps at the median
   * - M
     - L with inputs 55 ps early
     - 5,462
     - +0.5
     - +4.5
     - more hold cells at placement, setup missed after the tree; not kept
   * - N
     - L with 25 ps more setup uncertainty on the registers that inputs reach
     - 4,015
     - +10.8
     - +4.0
     - stage-margin check passes; this layout went to sign-off

Trial N's flow, moved unchanged into the block-neutral stages, gave a byte-equal routed DEF and went to run *signoff-8*.

After
-----

On the layout of run *signoff-8*:

.. code-block:: text

   class                           buffers  chains  area_um2    place     cts  groute  droute
   PHY inputs                          512     512      52.3      512       0       0       0
   controller inputs                   798     521      70.6      326     472       0       0
   reset, scan and ring ports           39      17       3.3        0      39       0       0
   macro inputs                       1637    1019     110.0      821     816       0       0
   scan and synchronizer paths         714     560      51.2        0     714       0       0
   register to register                315     166      25.0        4     311       0       0
   total                              4015    2795     312.4     1663    2352       0       0
   cells: HB1xp67_ASAP7_75t_R 1369, BUFx4_ASAP7_75t_R 657, HB2xp67_ASAP7_75t_R 556, BUFx2_ASAP7_75t_R 539,
          HB4xp67_ASAP7_75t_R 512, HB3xp67_ASAP7_75t_R 382

.. list-table::
   :header-rows: 1

   * - Figure
     - Run *signoff-7*
     - Run *signoff-8*
   * - Hold buffers
     - 13,525
     - 4,015
   * - Their area
     - 1,087 um2
     - 312 um2
   * - Placed cells (sign-off's count)
     - 54,367
     - 45,322
   * - Standard cell area
     - 8,202 um2
     - 7,477 um2
   * - Power of the workload, TT
     - 110.4 mW
     - 109.9 mW
   * - Setup slack, func, SS
     - +7.0 ps
     - +10.4 ps
   * - Hold slack, FF and SS
     - +8.2 and +20.0 ps
     - +3.3 and +18.7 ps
   * - Stage margins (own check)
     - pass, 65, 50 and 10 ps of margin
     - pass, 71.6, 63.6 and 19.1 ps written in all

What sign-off needs. Every chain is the path of one or more endpoints that miss hold without it, so the 2,795 chains are a floor for the count at one cell a chain. The PHY inputs are at that floor: one HB4xp67 each, since their need of about 23 ps at FF beyond the port buffer exceeds an HB3xp67's. The other classes average 1.2 to 1.9 cells a chain, because hold repair inserts its one chosen cell and then sizes it, and the need of a chain can exceed the largest delay cell. The 1,637 buffers of the macro inputs are the largest class: the macros' 50 ps hold plus the 8 ps uncertainty exceed a scan flop's clock-to-output at FF by about 20 ps, as the specification's budget foresaw. The hold slack left on buffered PHY endpoints at FF (a median of 29 ps on trial L, whose PHY chains were the same cells) is delay that the quantized cells add beyond the need, and it costs setup at SS. No target was missed to bring the count down.

Receive port registers
----------------------

``make port-registers`` measures each port register's place against its pin; ``make south-edge-picture`` draws the west end of the south edge from the placed layout with the receive port registers highlighted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run *signoff-7*
     - Run *signoff-8*
   * - Distance along the edge, median
     - 42.7 um
     - 0.7 um
   * - 95th percentile
     - 156.3 um
     - 0.7 um
   * - Maximum
     - 173.9 um
     - 1.0 um
   * - PHY input group, worst setup slack at sign-off
     - +7.0 ps
     - +34.2 ps
   * - PHY input group, median setup slack
     - +62.0 ps (own timing)
     - +46.5 ps (sign-off)
   * - Receive port gate enable, setup
     - +26.6 ps (own timing)
     - +10.4 ps (sign-off), the block's worst path

.. image:: south-edge-before.png
   :alt: Before: the receive port registers of lanes 0 and 1 clumped 25 to 45 um east of their pins

.. image:: south-edge-after.png
   :alt: After: the receive port registers in four rows along the edge, each in front of its pin

The worst path of the group is now a hold buffer's delay rather than a wire: every PHY input carries one HB4xp67, about 105 ps at SS. The median fell for that reason while the worst rose. The worst path of the block is now the receive port gate's enable, whose gated tree spans the whole edge.

The transmit port registers were not moved. Their median distance along the edge is 3.1 um, but the registers of lanes 0 and 15 follow the replay select toward the middle, up to 141 um from their pins (95th percentile 122 um). Their output paths meet the 590 ps budget at sign-off.

Placement pessimism
-------------------

The stage-margin check now counts every pessimism that a stage writes beyond the constraints' uncertainty (see *Specification of the host-link terminator*, "Stage margins"). On the flow of run *signoff-7* it fails placement at 122 ps, its 65 ps margin and 57 ps of uncertainty, without the 110 ps gate advance, which that run had no measurement to judge by, or the tool's aim, which the check counts since. The planted flow in ``tests/cases/stage_margins`` fails at 96.6 ps for placement and 103.6 ps for the tree.

The measure asked for is the stage's slack less sign-off's, on register-to-register paths with no hold buffer. On run *signoff-7*, with the placement stage's 84 ps of uncertainty, its median was -18.7 ps at placement, -16.9 ps after the tree and -9.1 ps at global route (the own timing run of the routed layout standing in for sign-off). On run *signoff-8*, with 57 ps, it is -17.8, -17.2 and -17.6 ps. The tree and global-route stages write no extra uncertainty, so the -17 ps common to all three is the trial global route's wires against extraction, and the placement stage's clock model is within 0.6 ps of the built tree at the median. The input model reads +2.6 ps at the median on 941 input endpoints, and the 95 ps gate advance against a measured 95.4 ps, so neither adds to the margin. In all, placement writes 71.6 ps (28 ps margin, 30 ps of uncertainty, 13.6 ps of the layout tool's aim), the tree 63.6 ps and global route 19.1 ps.

.. code-block:: text

   place: written setup margin 28 + uncertainty 30 + gate advance 0.0 + the tool's aim 13.6 = 71.6 ps, hold margin -0.1 + uncertainty 0 + early inputs 40 = 39.9 ps
   place: against build/hlt/place/endpoint_slack.txt: 98.8% within 15 ps, 12 optimistic beyond it, 0 not in the stage's list, 95th percentile -4.1 ps, worst +85.2 ps
   cts: against build/hlt/cts/endpoint_slack.txt: 100.0% within 15 ps, 0 optimistic beyond it, 0 not in the stage's list, 95th percentile -12.9 ps, worst +3.6 ps
   groute: against build/hlt/groute/endpoint_slack.txt: 100.0% within 15 ps, 0 optimistic beyond it, 0 not in the stage's list, 95th percentile -7.7 ps, worst +1.0 ps
   PASS stage_margins: place, cts, groute write at most 8% of 909 ps beyond the uncertainty, ...

Wire calibration
----------------

The own checks of run *signoff-8* failed on one target: M6 capacitance read -7.4% against extraction with the wire values fitted on the second sign-off run's layout, against the 5% limit. The closure layout runs more wires beside M6 wires than the layouts the values were tested on. The values were fitted again on run *signoff-8*'s layout (``make rc-calibrate``, commit 8ec47a7), and the block was laid out again with them for run *signoff-9* (see *Correlation of the wire and timing estimates*).

Released layout
---------------

The layout laid out again with the new wire values, with the receive port gate's enable kept clear of hold cells, is that of run *signoff-9*:

.. code-block:: text

   class                           buffers  chains  area_um2    place     cts  groute  droute
   PHY inputs                          786     512      74.1      512     274       0       0
   controller inputs                   662     521      51.9      307     355       0       0
   reset, scan and ring ports           17      15       1.6        0      17       0       0
   macro inputs                       1765    1061     112.1      777     988       0       0
   scan and synchronizer paths         980     977      61.1        0     980       0       0
   register to register                216     212      13.1        6     210       0       0
   total                              4426    3298     313.9     1602    2824       0       0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run *signoff-7*
     - Run *signoff-9*
   * - Hold buffers, and their area
     - 13,525, 1,087 um2
     - 4,426, 314 um2
   * - Placed cells, standard cell area
     - 54,367, 8,202 um2
     - 45,705, 7,492 um2
   * - Power of the workload, TT
     - 110.4 mW
     - 109.9 mW
   * - Setup slack, func, SS
     - +7.0 ps
     - +12.0 ps
   * - Hold slack, FF and SS
     - +8.2 and +20.0 ps
     - +4.5 and +12.9 ps
   * - Receive port registers along the edge: median, 95th percentile, maximum
     - 42.7, 156.3, 173.9 um
     - 0.7, 0.7, 1.0 um
   * - PHY input group at sign-off: worst and median setup slack
     - +7.0 ps, +62.0 ps (own timing)
     - +12.0 ps, +37.7 ps
   * - Receive port gate enable, setup
     - +26.6 ps (own timing)
     - +20.2 ps
   * - Stage margins: placement optimistic beyond 15 ps
     - 0 of 1,000 (stage writing 122 ps before the tool's aim)
     - 34 of 1,000, 95th percentile +14.0 ps (71.6 ps written)

The new wire values moved the clock tree, and 274 PHY inputs took a second hold cell after the tree, so the PHY group's setup is closer to the limit here than in run *signoff-8*. The medians of stage slack less sign-off's on register paths without hold buffers are +2.7 ps at placement, -7.1 ps after the tree and -16.9 ps at global route.

Not checked
-----------

* The trials were judged on the flow's own extraction. Only trials B, J and N (run *signoff-8*) and the released layout (run *signoff-9*) were timed by the sign-off command.
* Trial F (the tree's hold repair on its trial global route, before hold buffers were kept) was stopped before its figures were read, and trial I after global route.
* The hold slack that quantized cells leave was measured on the PHY inputs of trial L only.
