Correlation of the wire and timing estimates
============================================

Before detailed routing, the layout stages time ``hlt`` on estimated wires. Placement and the clock tree give every net one resistance and capacitance per micron for its kind (signal or clock), and global routing gives each layer its own. The values stand in ``flow/rc_layers.tcl``, read after the kit's. Each stage then repairs setup to a written margin, with pessimism of its own on top. The specification sets two targets for these estimates:

* Wire values: the pre-route resistance and capacitance per micron of each layer from M2 to M7 within 5% of OpenRCX extraction of this block.
* Stage margins: the pessimism that each of the placement, clock-tree and global-route stages writes is at most 8% of the 909 ps period (72.7 ps), and its predicted slack less its setup margin is optimistic by more than 15 ps at no more than 5% of the 1,000 worst sign-off endpoints.

The figures below are from run *signoff-9*, the whole sign-off of the released layout (commit 98140ad), and from the project's own checks that followed it, unless a table names another run. Both targets are met there.

Wire values
-----------

``make rc-correlation`` (``scripts/rc_correlation.tcl``) reads the routed DEF that sign-off judges, sets the estimate exactly as the stages do, and extracts the layout with the kit's OpenRCX rules, one resistor per wire shape with the vias kept apart. It divides each layer's extracted resistance and capacitance, coupling included, by the layer's routed length. The difference is the estimate over the extraction, less one.

.. list-table:: Run *signoff-9*, ``build/checks/rc/run.log`` of its own checks
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Estimate (ohm/um)
     - Extracted (ohm/um)
     - Difference
     - Estimate (fF/um)
     - Extracted (fF/um)
     - Difference
   * - M2
     - 64,292
     - 29.712
     - 29.712
     - +0.0%
     - 0.1577
     - 0.1569
     - +0.5%
   * - M3
     - 124,688
     - 31.287
     - 31.287
     - +0.0%
     - 0.1399
     - 0.1393
     - +0.4%
   * - M4
     - 127,934
     - 18.037
     - 18.037
     - -0.0%
     - 0.1753
     - 0.1763
     - -0.5%
   * - M5
     - 113,008
     - 18.993
     - 18.993
     - -0.0%
     - 0.1661
     - 0.1671
     - -0.6%
   * - M6
     - 87,061
     - 11.880
     - 11.880
     - -0.0%
     - 0.1910
     - 0.1912
     - -0.1%
   * - M7
     - 32,242
     - 12.509
     - 12.510
     - -0.0%
     - 0.1878
     - 0.1856
     - +1.2%

.. code-block:: text

   placement estimate 21.231 ohm/um 0.1676 fF/um, extracted mean over all layers 21.308 ohm/um 0.1666 fF/um (not judged)
   PASS rc_correlation: R and C of M2, M3, M4, M5, M6, M7 within 5.0% (48245 routed nets of build/hlt/droute/hlt.def, ...)

The worst layer is M7 capacitance at +1.2%. The last line compares the single value that placement and the clock tree use for every signal net with the mean of the routed wire, and is shown only.

Resistance per micron depends only on the width of the wire and the extraction rules, and the router draws every wire of a layer at one width, so the resistance has matched to 0.0% on every layout since the first calibration. Capacitance depends on how densely the neighbours of a wire run, so it is the figure that moves between layouts.

Calibration
-----------

The values were first fitted on the routed layout of the second sign-off run (run *signoff-2*, commit dfb7d6f). On that layout the kit's own values had missed the extraction by up to +55.6% (M2 resistance) and -19.7% (M7 capacitance), see run *stage-correlation*. They were tested on every later layout until run *signoff-8*, whose M6 capacitance read -7.4%, and were then fitted again on that layout (commit 8ec47a7). The second fit was tested on the layout of run *signoff-9*. The first line of ``flow/rc_layers.tcl`` names the routed DEF of the build that it was written from. M1 and the vias keep the kit's values.

The fit and every test below use the same extraction: OpenRCX with the kit's rules file, on this block's own layouts. The targets therefore hold the estimate to the extractor that sign-off uses. No independent field solver and no silicon measurement has been compared with that extraction, so its own accuracy is the kit's and is not known here.

Layouts tested
~~~~~~~~~~~~~~

Each later layout was tested against the committed values by the RC correlation check. The table gives the worst layer where the run's record or its own checks' log states it.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Values
     - Worst layer
     - Result
   * - *signoff-3*
     - commit 52f0135, equal to that of *signoff-2*
     - the kit's
     - M2 resistance +55.6%, M7 capacitance -19.7%
     - fail
   * - *stage-correlation*, run 8
     - commit 8d1f726
     - first fit
     - M7 capacitance -4.0%
     - pass
   * - *signoff-4*
     - commit bd9fc38
     - first fit
     - not stated in the record
     - pass
   * - *signoff-5*
     - commit ae2ff8a, equal to that of *signoff-4*
     - first fit
     - not stated in the record
     - pass
   * - *link-restart*, run 2
     - commit aed4a17
     - first fit
     - M6 capacitance -5.6%
     - fail
   * - *link-restart*, run 4
     - commit 389031e
     - first fit
     - M6 capacitance -2.6%
     - pass
   * - *signoff-6*
     - commit 729ed76, equal to that of *link-restart* run 4
     - first fit
     - M6 capacitance -2.6%
     - pass
   * - *signoff-7*
     - commit 7f5e6b7, equal to that of *signoff-6*
     - first fit
     - not stated in the record
     - pass
   * - *signoff-8*
     - commit e0544bb, on which the second fit was taken
     - first fit
     - M6 capacitance -7.4%
     - fail
   * - *signoff-9*
     - commit 98140ad, the released layout
     - second fit
     - M7 capacitance +1.2%
     - pass
   * - *grade-trial*
     - the 1.2 GHz grade's first routed layout, commit 7bb7881
     - second fit (release 1.0's)
     - M6 capacitance +2.1%
     - pass
   * - *grade-h*
     - the 1.2 GHz grade's final layout, commit bc994cb
     - the grade's own fit, taken on the layout of *grade-a*
     - M6 capacitance -2.8%
     - pass
   * - *spares-own-1*
     - release 1.2's third trial layout (*spares-trial-3*), commit 7f81d94
     - release 1.2's own fit, taken on the layout of *spares-trial-2*
     - M6 capacitance -1.4%
     - pass
   * - *spares-own-final*
     - release 1.2's final layout (*spares-trial-4*), commit 7fd9fd6
     - release 1.2's own fit, taken on the layout of *spares-trial-2*
     - M6 capacitance -1.4%
     - pass

The 1.2 GHz grade reads its own values (``blocks/hlt_1200/rc_layers.tcl``). Release 1.0's values were tested on
the grade's first routed layout before any refit and read within 2.1% on every layer. The grade's values were
then fitted on its second routed layout (*grade-a*, with the SLVT receive port gate) and tested on its final
layout (*grade-h*), within 2.8%. Both fits use this block's own extraction.

Release 1.2 has the grade's grid and reads its own values (``blocks/hlt_spares/rc_layers.tcl``), fitted on its
second trial layout (*spares-trial-2*). Its first trial used the grade's values, against which the second trial
read M6 capacitance 4.4% higher (0.1961 against 0.1878 fF/um). The level's own values held its final layout within
1.4% on every layer (M6 and M7 capacitance -1.4% and -1.3%).

Spread between layouts
~~~~~~~~~~~~~~~~~~~~~~

Every layout since the freeze has the same outline, macro placement and layer use, yet the M6 capacitance has read from -2.6% to -7.4% against the first fit. The -5.6% of an intermediate layout is recorded in run *link-restart* ("RC correlation"). The extracted M6 capacitance rises with the M6 wire that the router lays in the same area, and the two layouts routed since the hold closure (run *hold-closure*) lie close together:

.. list-table::
   :header-rows: 1

   * - Layout
     - M6 routed length (um)
     - M6 extracted (fF/um)
     - Against the first fit
   * - *signoff-2*, first fit
     - 81,804
     - 0.1769
     - 0.0%
   * - *link-restart*, run 4
     - 81,749
     - 0.1816
     - -2.6%
   * - *signoff-8*, second fit
     - 88,179
     - 0.1910
     - -7.4%
   * - *signoff-9*
     - 87,061
     - 0.1912
     - -7.5% computed from the extraction, -0.1% against the second fit

The spread on M6, from -2.6% to -7.5% against the first fit, is about the width of the limit, so one set of values can keep a layer within 5% only while the routing stays close to the layout it was fitted on.

Calibrating again
~~~~~~~~~~~~~~~~~

``make rc-calibrate`` runs ``flow/rc_calibrate.tcl`` on the routed database of the build. It extracts the layout with OpenRCX and the kit's rules as the check does, and writes each layer's resistance and capacitance per micron (layers with at least 1,000 um of wire) and the mean of the signal and clock wire over all layers into ``build/hlt/rc/rc_layers.tcl``, which make copies to ``flow/rc_layers.tcl``. The file is generated, opens with a line that names its generator and the DEF, and is never edited by hand. It is committed as it was written, together with any change to its generator. The layout stages depend on the file, so make then builds the layout again with the new values. The check must be run on that new routed layout, since a fit judged on its own layout reads 0.0% by construction.

A block must be calibrated again when any of these holds:

* It is a new block. The register-ring node reads ``hlt``'s values until it is routed alone (*Flow guide*).
* Its routing layers, power straps on M5 to M7, outline, utilization or macro placement change, or the kit's extraction rules change.
* A layer reads beyond 3% (60% of the limit) on a layout that is to be released, which leaves room for the spread seen between layouts.

Stage margins
-------------

``make stage-margins`` (``scripts/stage_margins.py``) reads the stage scripts and the block's settings and adds up what each stage writes beyond the constraints' 27 ps setup and 8 ps hold uncertainty: the repair margin, any uncertainty above the constraints', an advance of the clock gates beyond the median measured on the routed tree, and the repair's own aim beyond its margin (1.5% of the period on placement wires, 1% on global routes). On the hold side it adds an early minimum input delay. The placement stage also gives the registers that inputs reach 25 ps more setup uncertainty. This is counted only as far as the median slack less the own timing run's on input endpoints is below 0, and it was +15.5 ps. The clock gates are modelled 95 ps early at placement against a median of 98.9 ps on the routed tree, so the advance adds nothing either.

.. list-table:: Written pessimism in ps, run *signoff-9* (limit 72.7 ps)
   :header-rows: 1

   * - Stage
     - Setup margin
     - Uncertainty over the constraints'
     - Repair aim
     - Setup in all
     - Hold margin
     - Early inputs
     - Hold in all
   * - Placement
     - 28
     - 30
     - 13.6
     - 71.6
     - -0.1
     - 40
     - 39.9
   * - Clock tree
     - 50
     - 0
     - 13.6
     - 63.6
     - -0.1
     - 0
     - -0.1
   * - Global route
     - 10
     - 0
     - 9.1
     - 19.1
     - -0.1
     - 0
     - -0.1

Each stage writes its 5,000 worst endpoints. For each of the 1,000 worst setup endpoints of the sign-off report (func, SS) the check takes the stage's slack less its setup margin, less the sign-off slack. A positive figure is optimism, and at most 50 endpoints may be optimistic by more than 15 ps. The medians compare the stage's slack with the project's own timing run on the routed layout with extracted parasitics (``make signoff-slacks``), on register-to-register endpoints without hold buffers and, at placement, on the endpoints of input ports. The figures of run *signoff-8*, with the first fit, are given in parentheses.

.. list-table:: Optimism in ps, run *signoff-9* (run *signoff-8*)
   :header-rows: 1

   * - Stage
     - Optimistic beyond 15 ps (of 1,000)
     - 95th percentile
     - Worst
     - Median less own run, register paths
     - Median less own run, input endpoints
   * - Placement
     - 34 (12)
     - +14.0 (-4.1)
     - +42.9 (+85.2)
     - +2.7 (-17.8)
     - +15.5 (+2.6)
   * - Clock tree
     - 0 (0)
     - -31.5 (-12.9)
     - +6.1 (+3.6)
     - -7.1 (-17.2)
     -
   * - Global route
     - 1 (0)
     - -6.4 (-7.7)
     - +22.7 (+1.0)
     - -16.9 (-17.6)
     -

.. code-block:: text

   place: against build/hlt/place/endpoint_slack.txt: 96.6% within 15 ps, 34 optimistic beyond it, 0 not in the stage's list, 95th percentile +14.0 ps, worst +42.9 ps
   PASS stage_margins: place, cts, groute write at most 8% of 909 ps beyond the uncertainty, predicted slack less margin optimistic by at most 15 ps at 95% of the endpoints

Both parts of the target are met, placement narrowly in each. It writes 71.6 ps against the limit of 72.7 ps, so any more margin or uncertainty there fails the check, and its 95th percentile lies 1.0 ps inside the 15 ps bound. Between runs *signoff-8* and *signoff-9* the wire values changed, and the placement stage now keeps hold cells off the receive port gate's enable (commit b55888e). Placement moved from 17.8 ps pessimistic to 2.7 ps optimistic at the median on register paths. The cause of that shift was not examined.
