Flow guide
==========

Every block of the chip is built by one flow. Synthesis maps the block's RTL onto the ASAP7 cells, and Tcl stages made of OpenROAD's commands take the netlist from floorplan to detailed route, GDS and the hand-off views. All stages read one technology set-up, which is generated from the installed kit at build time. The stages in ``flow/`` name no block: a block is chosen with make's ``DESIGN`` variable, its own files stand in ``blocks/DESIGN/``, and its results are written under ``build/DESIGN/``. The host-link terminator (``hlt``) is the default block, and the register-ring node (``ring_node``) is a second one that runs to placement. Which tool runs each step, and its version, is given in *Tools*.

Running a block
---------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make tech``
     - Technology set-up in ``build/tech``
   * - ``make synth DESIGN=name``
     - Netlist ``build/name/synth/name.v`` and the synthesis reports
   * - ``make place DESIGN=name``
     - Synthesis, floorplan, power grid, global placement and placement
   * - ``make droute DESIGN=name``
     - The above, then the clock tree, global route and detailed route
   * - ``make gds views DESIGN=name``
     - GDS and the hand-off views of the routed block
   * - ``make check-tech``, ``make check-tech-bad``
     - Check of the technology set-up against the kit, and the same check on a planted bad set-up

A stage reruns only when the content of its inputs changes: its scripts, the block's settings and constraints, the set-up and the database of the stage before. Synthesis and placement run on 8 threads, and so do the clock tree and routing stages; the other stages run on 4. The counts are make variables (``SYNTH_THREADS``, ``PLACE_THREADS``, ``ROUTE_THREADS``, ``LAYOUT_THREADS``) and can be given on the command line. Placement and routing repeat exactly only at a fixed thread count, so their counts go into the content stamps of those stages.

What a block supplies
---------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - RTL in ``rtl/``
     - One module per file, hand-written SystemVerilog
   * - ``blocks/name/block.mk``
     - ``TOP`` (top module), ``RTL_FILES``, ``RESET_PORTS`` (for synthesis), ``SDC_FUNC`` and ``SDC_SHIFT`` (constraints of each mode), and the make rules of the block's own checks
   * - Constraints of each mode
     - One SDC file a mode, arranged by clock and interface. Every port needs a delay against a clock, since placement stops on an unconstrained endpoint. A block without a scan mode leaves ``SDC_SHIFT`` empty
   * - ``blocks/name/settings.tcl``
     - Settings by stage, listed below
   * - ``blocks/name/macros.tcl``
     - Macro placement, run in the floorplan stage after the rows are made. It finds the macros by query and must stop with an error on any macro that it has no place for. A block without macros checks that it has none
   * - ``blocks/name/pins.tcl``
     - Port plan, run at the end of the floorplan stage. It lists the ports of each edge in order and places them with ``place_edge_pins EDGE LAYER PORTS`` (edges ``south``, ``north``, ``west`` and ``east``), which spreads them evenly along the core's span. The stage then stops on any signal port left without a place

``hlt`` takes its RTL list from the design description (``design.json``), its constraints from ``constraints/`` and its own checks (floorplan targets, planted gate faults, the README picture) from ``blocks/hlt/block.mk``.

Settings
~~~~~~~~

The stages read these variables from the block's ``settings.tcl``. Lengths are in um and times in ps. A block may add its own variables for its macro placement and port plan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Variables
     - Meaning
   * - Floorplan
     - ``core_size``, ``core_margin``
     - Core width and height, and the margin from core to die on every side
   * -
     - ``core_utilization``, ``utilization_tolerance``
     - The stage fails when cells, macros and taps over the core area leave this target by more than the tolerance. Flip-flops count as their scan twins when the block has scan
   * -
     - ``macro_halo``
     - Keep-out around each macro in x and y, also given to the tap insertion
   * - Power grid
     - ``pdn_m5`` to ``pdn_m9``
     - Width, spacing, pitch and offset of the straps of each layer
   * -
     - ``pdn_cut_pitch(M6)``, ``pdn_cut_pitch(M8)``
     - Cut pitch of the via arrays onto M7 and M9
   * -
     - ``pdn_macro_m5``, ``pdn_macro_halo``
     - Straps over the macros, and their halo
   * - Scan
     - ``scan_enable_port``
     - Scan enable port. Empty when the block has no scan ports, and the scan swap and stitch are then skipped
   * -
     - ``scan_input_bus``, ``scan_output_bus``
     - Port buses of the chains
   * -
     - ``scan_chains``
     - For each clock: the clock port, its first chain and its number of chains
   * -
     - ``scan_sync_first_stage``
     - Pattern of a synchronizer's first stage, which is kept beside its second stage in a chain
   * - Wire estimates
     - ``rc_layers``
     - Script of per-layer resistance and capacitance read after the kit's values
   * - Global placement
     - ``place_density``, ``place_seed``
     - Target density and seed
   * -
     - ``edge_register_ports``, ``edge_register_rows``
     - Input ports whose first register is fixed in the rows along the port's edge before global placement, and the number of those rows. An empty list fixes none. ``edge_register_output_ports``, where set, adds output ports by their driving register
   * - Placement
     - ``place_clock``
     - The clock that carries the placement uncertainty and the early input delay
   * -
     - ``place_setup_uncertainty``
     - Setup uncertainty of ``place_clock`` while clocks are ideal, which stands in for the tree's skew and derate
   * -
     - ``place_input_setup_advance``
     - Setup uncertainty added on the registers that inputs reach, since an input path sees the derate on the whole latency of two registers
   * -
     - ``place_clock_gate_advance``
     - Early clock of the clock gates, which sit higher in the tree than the registers they gate
   * -
     - ``place_input_hold_ports``, ``place_input_hold_advance``
     - Input ports whose data is taken as arriving this much early for hold, so that their hold cells go in before the tree. An empty list leaves every input to the tree stage
   * -
     - ``fast_clock_gates``
     - Clock gates swapped to the first threshold flavour for its shorter setup
   * -
     - ``place_setup_margin``, ``place_hold_margin``
     - Repair margins
   * -
     - ``max_fanout``, ``report_endpoints``
     - Fanout limit of the design repair, and the number of endpoints written to ``endpoint_slack.txt``
   * - Clock tree
     - ``cts_max_skew``, ``cts_setup_margin``, ``cts_hold_margin``
     - Skew bound of the tree builder, and repair margins
   * -
     - ``macro_clock``, ``macro_clock_pin``
     - The clock whose mean register arrival the macros' clock arrivals are reported against, and the macros' clock pin
   * - Global route
     - ``groute_setup_margin``, ``groute_hold_margin``
     - Repair margins
   * - Detailed route
     - ``droute_setup_margin``, ``droute_hold_margin``
     - Repair margins on extracted wires
   * - Views
     - ``view_name``
     - Suffix of each corner's Liberty view
   * - Supply bumps
     - ``bump_layer``, ``bump_straps``, ``bump_row_pitch``, ``bump_pad``
     - Layer, strap spacing, row pitch and pad size of the supply bumps for the drop analysis

Stages
------

Each stage script reads the set-up, the block's settings and the database of the stage before, and writes ``build/DESIGN/STAGE/`` with the database (``DESIGN.odb``), DEF, netlist, ``endpoint_slack.txt`` (the worst late endpoints) and ``run.log``. Make prints the lines of each log that tell how the stage went.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
     - Reports besides the database
   * - Synthesis
     - in ``tools/``
     - RTL to cells of the set-up at the slow corner, registers kept under their RTL names and polarity, the don't-use list applied
     - ``summary.txt`` (cells, areas, SLVT share, estimated slack), ``registers.tsv``, timing, area, cell and estimate reports, ``synth.log``
   * - Floorplan
     - ``floorplan.tcl``
     - Fixed outline from ``core_size``, tracks, the block's macro placement, taps and end caps, the utilization gate, the scan swap and the block's port plan
     - ``run.log`` lines ``macros:``, ``floorplan:`` and ``scan swap:``
   * - Power grid
     - ``pdn.tcl``
     - Global connection to VDD and VSS, M1 and M2 rails, M5 to M9 straps with pins on M9, denser M5 straps over the macros, and a check that the grid is connected
     - ``run.log``
   * - Global placement
     - ``global_place.tcl``, ``edge_registers.tcl``
     - The listed ports' first registers fixed at the free sites nearest their pins, timing-driven and routability-driven global placement, then the scan chains stitched by location
     - ``run.log`` lines ``edge registers:`` and ``scan chain``
   * - Placement
     - ``place.tcl``
     - Port buffers, design repair, setup repair at both corners with ideal clocks and the placement uncertainty, hold repair where the listed inputs and the macros need it, detailed placement, the gates of the stage, and slacks timed on a trial global route
     - ``timing.rpt``, ``failing_before_repair.tsv``, ``failing_paths.tsv``, ``congestion.rpt``
   * - Clock tree
     - ``cts.tcl``
     - Tree with the set-up's buffers and skew bound, propagated clocks, setup repair, hold repair on a trial global route, and slacks on that route
     - ``cts.rpt``, ``macro_clock.rpt``, ``skew.rpt``, ``timing.rpt``, ``failing_paths.tsv``
   * - Global route
     - ``groute.tcl``
     - Global route on M2 to M7, then repair with the changed nets routed again
     - ``congestion.rpt``, ``congestion_repair.rpt``, ``DESIGN.guide``, timing reports
   * - Detailed route
     - ``droute.tcl``
     - Detailed route, repair on extracted wires, fillers, the router's own check, antennas, the grid, and extraction
     - ``drc.rpt``, ``drc_check.rpt``, ``antenna.rpt``, ``DESIGN.spef``, timing reports
   * - GDS
     - ``gds.py``
     - The routed DEF merged with the kit's cell layouts. Macros without a layout stay empty
     - ``gds/DESIGN.gds``, ``gds.log``
   * - Views
     - ``views.tcl``, ``timing_view.tcl``
     - Abstract, netlist without fillers and taps, parasitics, constraints of each mode, and Liberty at SS, TT and FF, one corner a session, each view opening with a line that names the make target in place of the writer's version
     - ``views/``

Hold buffers that a stage puts in are kept from the setup repair of later stages. ``make release-views`` copies the abstract, the Liberty views and the constraints into the repository's ``views/`` for chip integration. The gates of the placement stage stop the flow on an unconstrained endpoint, an unclocked register or a loop, a macro that is not fixed, lies outside the core, is off the manufacturing grid or overlaps another, and a supply pin on no net. The make rule also fails when a constraint matched nothing. ``make rc-calibrate`` replaces the block's ``rc_layers`` file with values measured on the routed layout, and ``make bumps``, ``make layout-picture`` and ``make route-picture`` give the bump feed points and pictures.

Scan
~~~~

When ``scan_enable_port`` is set, every flip-flop is swapped for its scan twin of the same size after the floorplan, with its name and nets kept, and its scan enable is joined to the port. After global placement the flip-flops of each clock in ``scan_chains`` are cut into chains of near-equal length in stripes from the south, each running east and back west, so both ends of a chain lie on the west. Each chain runs from ``scan_input_bus[i]`` to ``scan_output_bus[i]``, whose tie in the RTL is removed. A flip-flop clocked from a clock without chains stops the stage. Placement keeps the scan enable's buffer tree as placed.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds the block to GDS and its views, runs the sign-off command on ``signoff/DESIGN.toml`` and then ``make own-checks``. Only ``hlt`` has a sign-off configuration and own checks today: scan shift through every chain, the four-state reset check, the SLVT share, the floorplan targets on the final layout, RC correlation, stage margins and the committed views against the routed layout. A new block needs its own configuration with its locked limits before it can be signed off.

Technology set-up
-----------------

``make tech`` runs ``flow/tech/make_tech.tcl``, which reads the ASAP7 platform in ``$FLOW_HOME/platforms/asap7`` and the kit in ``$PDK_ROOT/asap7`` and writes ``build/tech``. The threshold flavours are an argument (``VT_TAGS``, LVT and RVT, so the specification's SLVT limit is met by construction). The first flavour is the primary one, whose cells take the single-cell roles.

.. list-table::
   :header-rows: 1

   * - Part
     - Taken from the kit
   * - Views
     - Technology LEF, the cell LEFs, GDS and CDL netlists of each flavour, the LEFs and Liberty of the three SRAM macros that the chip uses, the kit's wire values (``setRC.tcl``) and extraction rules
   * - Liberty
     - The platform's slow, fast and typical files of each flavour, cells first because the first file sets the units
   * - Layer stack
     - Routing layers M1 to M9 with direction and pitch from the technology LEF. The flow routes signals on M2 to M7, clocks on M4 to M7, and keeps M8 and M9 for power
   * - Tracks
     - The kit's ``make_tracks.tcl`` without the pad layer
   * - Site
     - The platform's placement site
   * - Logic
     - Every timed cell of the chosen flavours that the don't-use list leaves
   * - Clock tree
     - Buffers BUFx4, BUFx8, BUFx12 and BUFx16f, root buffer BUFx24, inverters CKINVDCx8 to CKINVDCx20, clock gate ICGx1
   * - Hold fixing
     - HB1xp67 to HB4xp67 in every flavour, so that hold repair can take the least leaky one
   * - Tie, tap, filler
     - TIEHIx1 and TIELOx1, TAPCELL with the kit's tap distance, and the platform's fill and decap cells of each flavour
   * - Scan
     - Pairs of DFFHQNx1 to x3 and SDFHx1 to x3 of the same size
   * - Don't use
     - The platform's list, then DFFHQx4 (no scan twin), DFFLQ, DFFASRHQN and the latches, which the clocking plan rules out

The results are ``tech.tcl`` for the stages, ``tech.mk`` for make, ``make_tracks.tcl``, ``dont_use.txt``, ``lib_slow.txt``, ``lib_fast.txt``, ``lib_typical.txt`` and ``kit_files.txt``, the list of kit files that were read. Every stage stamp covers these files and the kit files, so a change in the kit reruns the flow.

The set-up only removes from the kit. It names every kit file where it lies and copies none, it selects cells and track lines, and it adds bars to the don't-use list while keeping the platform's own (``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*``). Three roles fall under the platform's bars and are used only where the flow places the cells itself or frees them for one step: the scan flip-flops, which the floorplan swaps in, the clock gate, which the RTL instantiates and synthesis keeps, and the hold cells, which the stages free for the repair steps that fix hold.

Check of the set-up
~~~~~~~~~~~~~~~~~~~

``make check-tech`` runs ``scripts/check_tech.py`` on ``build/tech``. It names the kit only by ``$FLOW_HOME`` and ``$PDK_ROOT`` and fails when either is unset, a file of the set-up is missing or a line cannot be read.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``files``
     - Every file that the set-up names resolves into the kit's folders, and every one is listed in ``kit_files.txt``. A file outside the kit is compared by SHA-256 with the kit's file of the same name and reported as a copy or as differing from it
   * - ``agreement``
     - ``tech.tcl``, ``tech.mk``, the Liberty lists and ``dont_use.txt`` name the same files and cells
   * - ``roles``
     - Every clock, hold, tie, tap, filler and scan cell is a macro of the kit's LEFs and of the set-up's cell LEFs, and every one but taps and fillers has timing at all three corners
   * - ``logic``
     - The logic cells are kit cells with LEFs, and at least one is left
   * - ``dont_use``
     - Every bar of the platform's list is kept, and every added bar matches some kit cell
   * - ``site``, ``layers``, ``tracks``, ``tap_distance``
     - The site, the direction and pitch of each routing layer, the track lines and their order, and the tap distance are the kit's, and the flow's layer choices lie in the stack

Barred role cells are printed as notes. ``make check-tech-bad`` writes a set-up with planted faults (``tests/cases/tech_faults.py``) to ``build/checks/tech_bad`` and passes only when the check fails on every one of them: a wire-value script of its own in place of the kit's ``setRC.tcl``, a hold cell that the kit lacks (HB5xp67), the platform's bar on ``ICG*`` dropped, an M4 track line with another pitch, and another M5 pitch. The check compares with the kit as it is installed: an edit made to the installed kit itself is outside its view, since the kit carries no list of its own hashes.

Functional ECOs
---------------

A change to a released block can be made on its routed database instead of by a new run of the flow, so that the rest of the layout stays as signed off. The released RTL, stage scripts and settings then stay as they are, and ``make`` still rebuilds the release byte for byte. The change lives in a folder of ``eco/`` (release 1.1 of ``hlt``: ``eco/link_restarts``) with three parts:

* patches to the RTL and the testbench, which ``make eco-src`` applies to a copy in ``build/eco/src``, with a design description whose paths count from the project's root (``build/eco/design.json``);
* the ECO stage, ``eco.tcl``, a script of plain OpenROAD and odb commands on the release's routed database;
* a sign-off configuration of its own in ``signoff/`` (``hlt_link_restarts.toml``), with the same locked limits, a ``[frozen]`` table that starts from the release's routed DEF, and goals on the cells added, moved and removed.

The ECO stage writes the patch as gates of the flow's own cells on the nets of the released registers, found by their names. It places each new cell at the mean of the cells it connects to, legalizes only the new cells while every released cell is locked, and puts each new scan flop into a core chain ahead of the nearest flop of a chain that has fewer than two new ones. It removes the wires of every net whose pins changed and routes those nets and the new ones, and then repairs setup and hold with every released cell and untouched net marked don't-touch, so that repair works only on the new and touched paths. The fillers are taken out first and put back after routing. The patched RTL is synthesized only as the reference of the equivalence checks (``make eco-synth``, ``make eco-equiv``). ``make eco-gds``, ``make eco-views`` and ``make eco-release-views`` run the flow's own rules on ``build/eco``, ``make eco-own-checks`` runs the own checks on the ECO layout, and ``make eco-picture`` draws it with the added cells highlighted. The stage-margin check stays with the release's stages, since the ECO runs none of them.

Grades and second implementations
----------------------------------

One design can be laid out more than once from the same checkout. The 1.2 GHz grade of ``hlt`` (``hlt_1200``) is
release 1.1's patched copy with the patches in ``grade/hlt_1200`` applied on top (``make grade-src``), laid out by
the same stage scripts with its own block folder (``blocks/hlt_1200``), constraints, technology set-up and build
folder. ``grade/grade.mk`` runs the flow's own rules in a second make with ``BLOCK_DIR``, ``TECH_DIR``,
``VT_TAGS``, ``LAYOUT_DIR`` and the synthesis folders set for the grade (``make grade-place``, ``make
grade-droute``, ``make grade-gds`` and so on), ``make grade-release-views`` copies its views into ``views/2.0``,
and ``make grade-own-checks`` runs every own check on its layout, the stage-margin check on its own stages among
them. The stage scripts read the technology set-up and the block's settings from ``TECH_DIR`` and ``BLOCK_DIR``.

A block can end its flow with an ECO stage on the routed layout. With ``ROUTED_STAGE`` set to ``routed_eco`` in
its ``block.mk``, ``flow/eco_input_holds.tcl`` runs after detailed routing (``make routed-eco``): each hold cell on
an input path under the setup target (``eco_input_setup_target``) takes the next faster threshold of the same
cell in ``eco_vt_order``, which keeps its footprint and routing, while the path's hold slack at FF stays above
``eco_input_hold_floor``. The GDS, the views and the sign-off then read that stage's layout.

Settings that a block may add to release 1.0's, each read only when it is set: ``place_scan_enable_slew_margin``
(placement repairs the scan enable's tree for slew with the enable freed from its constant, since the functional
constraints hide its slews), ``groute_slew_margin`` (slew repair at global route with a margin),
``edge_register_output_ports`` (output ports whose driving register, found from the port back through inverters
and buffers, is fixed in the edge rows with the input ports' registers), and ``spare_group_cells`` with the other
``spare_*`` settings (groups of spare cells placed by ``flow/spares.tcl`` after global placement and the scan
stitch: ``spare_group_cells`` lists each cell's name and master without threshold, ``spare_vt`` the threshold,
``spare_tie_high_cells`` the masters whose inputs go to the tie-high, ``spare_group_radius`` the grid's radius
in um, ``spare_sample_step`` and ``spare_sample_rows`` the row samples that the grid must reach,
``spare_row_reach`` the rows searched around a point, and ``spare_ring_clock_west`` with ``spare_west_clock`` the
groups whose flops take the second clock).

Release 1.2 of ``hlt`` (``hlt_spares``) is laid out the same way: release 1.1's patched copy (``make eco-src``)
with the block folder ``blocks/hlt_spares``, release 1.0's constraints and technology set-up, and the build folder
``build/hlt_spares``. ``spares/spares.mk`` runs the flow's rules on it (``make spares-place``, ``make
spares-routed-eco``, ``make spares-gds`` and so on), ``make spares-release-views`` copies its views into
``views/1.2``, ``make spares-own-checks`` runs the own checks on its layout, the port registers' and the spare
cells' among them, and ``make spares-own-checks-bad`` runs those new checks on planted faults.

Metal-only changes
------------------

A metal-only change connects spare cells into a routed layout and redraws only the wires of the nets that it changes, on M2 to M5. Cells, the base layers, the supply wiring and every shape from V5 up stay as released. A stage script of the change makes the new connections on the released database and writes them as DEF (the connected DEF), in which every wire is still as released, together with a table of the pins that changed nets. The routing step described here takes those two files and writes the changed layout as DEF, with a report beside it.

The table is tab-separated, one row for each instance pin whose net changed:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``instance``
     - Instance name as in the DEF
   * - ``pin``
     - Pin of that instance
   * - ``old_net``
     - Net that the pin leaves, or ``-`` for none (the open output of a spare cell, for example)
   * - ``new_net``
     - Net that the pin joins, or ``-``

Each net in the table is treated by what happened to its pins:

* A net that lost pins is cut. The wire that led only to a lost pin is removed, walked back from the pin to the nearest point where the rest of the net stays connected, and a patch goes with the last wire at its point. The step stops and names the net when a removed shape would lie on V5 or above.
* Wire that still touches a lost pin on the pin's own layer, or lies on M2 over its M1, is removed too, even where it runs on to other pins. The scan flop's D, SI and SE pins have metal of their own on M2, which the released wire meets with no via, so a tie wire that passes through such a pin to the next cell is no dead end and the walk back keeps it. Left in place, it would short the pin to its old net. The pins that this cut separates from the net's driver rejoin the net by branches, as new pins do, and the step stops if any wire of a net is still left on a pin that left it.
* A net that gained pins keeps all its wire. Each new pin joins the nearest wire of the net on M2 to M5 that is at least 72 nm long (the joint), and the new pins with one joint form one branch.
* A net that has no such wire left, a new net among them, is routed whole.
* A cut net is also routed whole when the metal that it keeps at an end of the cut, with all that touches it on that layer, is smaller than the layer's minimum area in the technology LEF. The wire that the cut removes there had given that metal its area, and the step reports the net on a line ``metal small``.

``flow/metal_splice.py prepare`` makes the cuts and writes a scratch DEF. In it every net except the branches and the nets routed whole is special wiring, drawn shape for shape as released, so the router neither moves nor reroutes it. Shapes of clock nets on M2 to M5 are widened by the extra spacing of their rule, which new wire must keep. Each branch is a net of its own whose pins are the new pins and a pin drawn over the joint, and the joint is left out of its net's held wiring. A pin on the joint is used rather than the nearest old pin, because the released via on that pin would belong to another net in the scratch session. ``flow/metal_route.tcl`` routes the scratch design on M2 to M5, with the M1 pins reached by V1 as usual. ``metal_splice.py splice`` then adds each branch's wires to its net, without the metal that the router draws over the joint itself, writes the new nets' wires and the cut nets' remaining wire, and copies every other line of the connected DEF unchanged. A branch wire that runs on along the joint's line keeps only the part beside the joint, because the stretch on the joint would lie on the net's own metal, which the router's check in a full session reports as an overlap.

The result is judged by two checks, and the step fails when either does:

* ``metal_splice.py check`` compares the result with the connected DEF. Every line outside the nets, every net outside the change and the pins of every net must be the same. Shapes may be removed only from nets that lost pins and added only to nets that gained or lost pins, in both cases only on M1 to M5 and V1 to V4. Each changed net must connect all its pins, with no wire that touches no pin, no dead end, no new wire lying on its old wire or running along another of its wires, and no metal or cut that meets a pin of another net or a supply pin of a cell on the pin's own layer. The check writes the report: the nets rerouted (new, gained, cut), the wire added and removed on each layer, the vias added and removed on each cut layer, and the verdict with its faults.
* ``flow/metal_check.tcl`` reads the result in a full session, runs the router's design-rule check on the whole layout and adds its count to the report. It also runs the antenna check on the changed nets where the LEFs carry antenna rules. ASAP7's LEFs carry none, so on this kit the report says that antennas were not judged.

The router's own report in the scratch session is kept as a log only. It also counts faults between held wires, whose special form differs from the released shapes at patches, joints and the widened clock wires, and those faults are not in the layout. The design-rule check of ``flow/metal_check.tcl`` does not count a wire that lies along another wire of its own net, so that fault is left to ``check``.

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Writes
   * - ``metal_splice.py prepare``
     - LEFs, connected DEF, table
     - Scratch DEF, the plan of cuts and branches (JSON), the list of changed nets
   * - ``flow/metal_route.tcl``
     - ``TECH_DIR``, ``SCRATCH_DEF``
     - ``ROUTED_DEF``, the router's report ``ROUTE_DRC``
   * - ``metal_splice.py splice``
     - LEFs, connected DEF, plan, routed scratch DEF
     - Result DEF
   * - ``metal_splice.py check``
     - LEFs, connected DEF, table, result DEF
     - Report
   * - ``flow/metal_check.tcl``
     - ``TECH_DIR``, ``RESULT_DEF``, ``CHANGED_NETS``
     - ``RESULT_DRC``, two lines added to ``REPORT``

``metal_splice.py plant`` writes a copy with one fault, on which a check must fail:

* ``cut-m6`` takes a pin whose branch rises to M6 off its net (with a table of its own), so that ``prepare`` stops.
* ``untouched-m6`` moves an M6 wire of a net outside the change by one track, and ``changed-m6`` adds an M6 wire to a changed net, so that ``check`` fails.
* ``through-pin`` gives a net that lost pins the wire that the walk back alone leaves, with a wire running on through a lost pin, and ``along`` adds a wire over two wires of a changed net that meet end to end on one line. ``check`` must fail on both.
* ``short`` puts a V1 via of a changed net on another net's via, so that the full-session check fails.

``tests/cases/metal_faults.py`` writes every copy from a result that passed, runs the check that each copy is meant for, and fails unless that check fails with its fault named. The clean result must pass both checks first. The layout tool's command line, as make's ``LAYOUT_RUN`` gives it, is passed in ``--layout-run``.

The step reads DEF wiring as the router writes it (wires, vias and patches, with tapers and extensions), and stops on polygons, masks, styles and rotated vias. A cut that would reach V5 stops the step: that net has to be changed in another way.

Derivatives
-----------

Release 3.0 (``hlt_r128``) is laid out by the shared stages from a block folder of its own, ``derivative/r128``,
which holds what a new block brings: ``block.mk`` (its RTL list from the patched copy's design description, its
constraints and the stage that the GDS is made from), ``settings.tcl``, ``macros.tcl`` (the macro band with the
replay stacks), ``pins.tcl`` (release 1.0's port plan), ``rc_layers.tcl`` (wire values fitted on its first
layout) and the patches that make its sources from release 1.3's. ``derivative/derivative.mk`` runs the flow's
rules with ``BLOCK_DIR`` and ``LAYOUT_DIR`` set to the level's folders. The stages changed only where the
derivative needed a setting: the clock-tree stage passes ``cts_setup_repair_options`` to its setup repair when a
block sets it, and the floorplan check reads replay stacks when the settings name ``replay_stack``. The
derivative's technology set-up is its own (``build/hlt_r128/tech``), made with ``TECH_MACROS`` naming the 128x64
macro beside release 1.0's three, and its constraints add that macro to the macros' derate in files of their own.
With the macro in the shared set-up or constraints, every released level's constraint views would name one more
library or derate, although its DEF and GDS stay as they were (runs *r128-setup-proof*, *r128-cts-proof* and
*r128-setup-proof-2*).

Make targets of the releases
----------------------------

The Makefile builds every release from the same checkout. Each level keeps its results in its own folder under
``build/``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``.ci/run``
     - The test command of CI: installs what it uses and runs ``make ci``
   * - ``make ci``
     - Testbench, coverage and mutants of releases 3.1, 1.4 and 2.1, and release 3.1's early sign-off on its synthesized netlist; release 3.0's and the grade's flow through placement, with the equivalence and early sign-off of each placed layout; floorplan and scan checks, with their planted faults on release 3.0's layout
   * - ``make``
     - Technology set-up, synthesis, equivalence, layout, GDS and views of releases 1.0, 1.1, 2.0, 1.2, 1.3, 3.0, 1.4, 2.1 and 3.1
   * - ``make signoff``
     - ``make``, then the whole sign-off of each level with the project's own checks on its layout; ``SIGNOFF_FLAGS``, ``ECO_SIGNOFF_FLAGS``, ``GRADE_SIGNOFF_FLAGS``, ``SPARES_SIGNOFF_FLAGS``, ``TIMER_OFF_SIGNOFF_FLAGS``, ``R128_SIGNOFF_FLAGS``, ``RING_HOLD_SIGNOFF_FLAGS``, ``GRADE_RING_HOLD_SIGNOFF_FLAGS`` and ``R128_RING_HOLD_SIGNOFF_FLAGS`` pass options such as ``--release``
   * - ``make release-views``, ``eco-release-views``, ``grade-release-views``, ``spares-release-views``, ``timer-off-release-views``, ``r128-release-views``, ``ring-hold-release-views``, ``grade-ring-hold-release-views``, ``r128-ring-hold-release-views``
     - Views copied into ``views/`` and its release folders, with the digests of the GDS and the parasitics
   * - ``make eco``, ``eco-src``, ``eco-synth``, ``eco-equiv``, ``eco-gds``, ``eco-views``, ``eco-own-checks``, ``eco-picture``
     - Release 1.1: patched copy, reference synthesis and equivalence, the ECO on release 1.0's routed database, GDS, views, own checks, picture
   * - ``make grade-src``, ``grade-synth``, ``grade-place``, ``grade-droute``, ``grade-routed-eco``, ``grade-gds``, ``grade-views``, ``grade-equiv``, ``grade-equiv-place``, ``grade-own-checks``
     - Release 2.0 in ``build/hlt_1200``
   * - ``make spares-synth``, ``spares-place``, ``spares-routed-eco``, ``spares-gds``, ``spares-views``, ``spares-equiv``, ``spares-equiv-place``, ``spares-own-checks``, ``spares-own-checks-bad``, ``spares-pictures``
     - Release 1.2 in ``build/hlt_spares``, its new checks on planted layouts, its pictures
   * - ``make timer-off-src``, ``timer-off-synth``, ``timer-off-equiv``, ``timer-off``, ``timer-off-gds``, ``timer-off-views``, ``timer-off-picture``, ``timer-off-own-checks``, ``timer-off-own-checks-bad``, ``timer-off-views-previous``, ``mask-listing``
     - Release 1.3 in ``build/hlt_timer_off``: patched copy, reference synthesis and equivalence, the metal-only stage on release 1.2's routed layout, GDS, views, picture, own checks and their planted faults, release 1.2's views against its layout, and the masks that differ from release 1.2
   * - ``make r128-src``, ``r128-synth``, ``r128-equiv``, ``r128-place``, ``r128-routed-eco``, ``r128-gds``, ``r128-views``, ``r128-equiv-place``, ``r128-replay-stacks``, ``r128-picture``, ``r128-bench``, ``r128-window-bad``, ``r128-own-checks``, ``r128-own-checks-bad``, ``r128-check-stacks-bad``, ``r128-rc-calibrate``
     - Release 3.0 in ``build/hlt_r128``: patched copy, synthesis and equivalence, the flow's stages from ``derivative/r128``, GDS, views, the replay stacks' heat map, picture, bench and its failing round-trip case, own checks and their planted faults, and the wire fit
   * - ``make ring-hold-src``, ``ring-hold-synth``, ``ring-hold-equiv``, ``ring-hold``, ``ring-hold-gds``, ``ring-hold-views``, ``ring-hold-own-checks``, ``ring-hold-connect-bad``, and the same with ``grade-ring-hold-`` and ``r128-ring-hold-``
     - Releases 1.4, 2.1 and 3.1 in ``build/hlt_ring_hold``, ``build/hlt_1200_ring_hold`` and ``build/hlt_r128_ring_hold``: patched copy, reference synthesis and equivalence, the metal-only stage on the final routed layout of release 1.3, 2.0 or 3.0, GDS, views, own checks, and the connection step on the level's own result, where it must stop
   * - ``make diag-grade``, ``diag-reference``
     - The credit-loop diagnostic of the grade and of release 1.1's RTL (``DIAG_*`` variables measure a changed copy)
   * - ``make pools-src``, ``pools-synth``, ``pools-equiv``, ``pools-eco``, ``pools-gds``, ``pools-views``, ``pools-own-checks``, ``pools-assertion-bad``, ``pools-round-trip``
     - The grade's change B, not released, and its runs at a short round trip (``POOLS_ROUND_TRIP_NS``)
   * - ``make heldout``, ``heldout-table``, ``heldout-table-bad``
     - The held-out judgement, its table, and the table script's planted faults
   * - ``make bench``, ``bench-sim``
     - The testbench in Verilator and in the simulator
   * - ``make model``, ``model-bad``, ``model-timer-off-stall``
     - The protocol models (outside CI, 7 minutes in run *timer-off-model*), the staging port model one cycle below the shortest round trip, where it must find the drop, and the link model with the replay timer off and no write by firmware, where it must find each of the four stalls
   * - ``make own-checks``, ``port-register-places``, ``port-register-clocks``, ``spares-check``
     - Own checks: scan shift, four-state reset, SLVT share, floorplan, RC correlation, stage margins, views; release 1.2's port registers and spare cells
   * - ``make hold-census``, ``port-registers``, ``south-edge-picture``, ``readme-picture``
     - Reports for the run records, and the picture of release 1.0's placement in ``doc/``
   * - ``make check-tech``, ``check-tech-bad``
     - The technology set-up against the installed kit, and on a planted bad set-up
   * - ``make place DESIGN=ring_node``
     - Another block of ``blocks/`` through the same stages (*Flow guide*)

Adding a block
--------------

#. Write the RTL and the constraints of each mode, and create ``blocks/name/`` with ``block.mk``, ``settings.tcl``, ``macros.tcl`` and ``pins.tcl``. The settings of ``blocks/ring_node`` are a short example.
#. Run ``make synth DESIGN=name`` and size ``core_size`` from the cell area in ``summary.txt`` and the utilization target, on the row height (0.27 um) and the site width (0.054 um).
#. Run ``make place DESIGN=name``. The floorplan stage reports the utilization against the target, and placement stops on any fault that its gates find.
#. Give the block a sign-off configuration and its own checks before it goes beyond placement.

Limits
------

The equivalence job in ``tools/`` names ``hlt``'s top, clocks and scan ports, so equivalence serves ``hlt`` and its grade alone, as do CI and the own checks in ``scripts/``. The set-up holds the three SRAM macros of the chip, and a block with another macro adds it to ``flow/tech/make_tech.tcl``. The power grid's layer plan (M1 and M2 rails, M5 to M9 straps, pins on M9) and the cell names of the scan swap and clock-gate handling are those of ASAP7 and sit in the stages. ``flow/rc_layers.tcl`` was calibrated on ``hlt``'s routed layout, and the ring node reads it too until it is routed alone. The 1.2 GHz grade reads its own values, ``blocks/hlt_1200/rc_layers.tcl``, fitted on its own routed layout, and release 1.2 its own, ``blocks/hlt_spares/rc_layers.tcl``.
