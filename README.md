# hlt: host-link terminator

`hlt` ends the host's serial memory link at the data-link layer of a DDR5 memory-expansion buffer chip. It checks, sequences and acknowledges the 64-byte flits that the PHY delivers, issues their commands to the memory-controller fabric, puts out-of-order read data back into host order, and sends the responses in flits that it keeps for replay until they are acknowledged. It is one flat block in ASAP7 with 11 SRAM macros, built from one checkout in two grades: at 1.1 GHz, release 1.2 (47,564 placed cells, 840 of them spare cells), the layout the chip takes, and release 1.1 before it (45,837 placed cells); at 1.2 GHz, release 2.0, the grade `hlt_1200` (47,280 placed cells). All three have release 1.1's function and pins.

![Placed block: macro band across the middle, PHY lanes on the south edge, controller ports on the north edge](doc/hlt_placed.png)

The picture is made by `make readme-picture` from the placement stage of release 1.0.

**Status: release 1.2 signed off under the release bars and released as the layout the chip takes; release 1.1 signed off; release 2.0 built and released, not signed off.** Release 1.2 (*Release notes, hlt 1.2*) is release 1.1's RTL synthesized whole and laid out anew at 909 ps in release 1.1's footprint, pin-compatible with releases 1.1 and 2.0, with all 1,026 PHY port registers at their lanes in the rows along the south edge, 60 groups of spare cells for metal-only changes and the grade's power grid. Its whole sign-off with `--record` (run *spares-signoff-record*, commit 220bead) gave SIGNOFF PASS with 30 checks passed, and every one of the project's own checks passed on its layout (run *spares-own-final*). The release run *release-1.2* (`make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release SPARES_SIGNOFF_FLAGS=--release` from a clean checkout of commit 3bc8e9b, 175 minutes, exit 0) rebuilt releases 1.0, 1.1 and 2.0 byte for byte and release 1.2 equal to its record, gave SIGNOFF PASS for releases 1.0, 1.1 and 1.2 under the release bars (release 1.2: 31 passed, its record 17 of 17), SIGNOFF OPEN for release 2.0 on its throughput goal alone, and every own check passed on all four layouts. Commits after 3bc8e9b change documents and run records only. Release 1.0 (commit db49207) and release 1.1 (commit 8f3f8c7) stay as released. Release 2.0 is the 1.2 GHz grade `hlt_1200` (*Release notes, hlt 2.0*): release 1.1's function with the transmit pacing at 5 flits in 6 cycles, laid out anew at 833 ps in release 1.1's footprint. Its release run *release-2.0* (commit fd35920) gave 30 passed checks and one failed item, its throughput goal of 37.64 GB/s, which reaches 37.60 GB/s and stands open in `signoff/pending` with its cause, so the grade is not signed off.

The grade's credit loop was then measured by cycle and three changes of it were evaluated (*Credit loop of the 1.2 GHz grade*, runs *measure-grade*, *attempt-b*, *attempt-a*, *attempt-c*): a grant of 37 command and 29 data credits that counts each staging ring's output register (B), and B with one cycle less before the header (A, C). Each met the goal at seed 1 (37.65, 38.14 and 38.14 GB/s). They were judged by a held-out rule committed before its runs (commit d1d187c; *Held-out judgement of the grade's credit-loop changes*, run *heldout-1*): over 50 seeds that no design had run, a change is kept if its mean gain against release 2.0 is at least three standard errors, its own mean less two standard errors meets the goal, and its seed 1 meets it. None passed:

| Held-out seeds 7 to 56 at 100 ns (run *heldout-1*) | Release 2.0 | B | A | C |
|---|---|---|---|---|
| Seed 1, as sign-off reads it | 37.60 | 37.65 | 38.14 | 38.14 |
| Mean (standard error), GB/s | 37.97 (0.034) | 38.04 (0.031) | 38.05 (0.023) | 38.05 (0.023) |
| Lowest; runs below 37.64 | 37.25; 5 | 37.44; 3 | 37.55; 1 | 37.55; 1 |
| Paired gain against release 2.0 (standard error) | | 0.073 (0.040), 1.8 se | 0.082 (0.030), 2.7 se | 0.082 (0.030), 2.7 se |

No release 2.1 was made, and release 2.0 stays the 1.2 GHz grade with its goal open. B's RTL, its bench with the pools as run options and its 2-cell ECO on release 2.0's routed layout are in the repository (`grade/hlt_1200_pools`, `signoff/hlt_1200_pools.toml`), outside `make`, `make signoff` and CI. A whole sign-off of that ECO without `--record` (run *pools-signoff-1*) passed 29 checks and failed only on the record that a never-recorded configuration lacks. B's grant holds only for a link round trip of at least 6 cycles (5.0 ns), which the interface now states with its derivation; a staging port model passes at 6 cycles and finds the drop at 5, and the bench passes at 6 with the rings' assertion on.

## Targets and results

Figures of release 1.1 are from run *release-1.1* (commit 8f3f8c7), those of release 1.2 from run *spares-signoff-record* (the whole sign-off with `--record` on commit 220bead) and its own checks *spares-own-final*, and those of release 2.0 from run *signoff-grade-2* (layout of commit bc994cb). The release run *release-1.2* (commit 3bc8e9b) rebuilt all four layouts and matched the records of releases 1.0, 1.1, 1.2 and 2.0 in all 17 figures each. Each figure is read from the sign-off report or from the project's own checks. Where release 1.0's figure differs from release 1.1's, it follows in brackets (run *release-1.0*).

| Target | Limit at 1.1 GHz | Release 1.1 | Release 1.2 | Limit, release 2.0 | Release 2.0 |
|---|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 909 ps | +12.1 ps (func), +139.4 ps (shift) [+12.0, +193.3] | +17.1 ps (func), +219.8 ps (shift) | 833 ps | +18.1 ps (func), +176.1 ps (shift) |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +3.8 ps (FF), +12.9 ps (SS) [+4.5, +12.9] | +3.1 ps (FF), +18.5 ps (SS) | slack at least 0 | +6.4 ps (FF), +24.9 ps (SS) |
| Ring clock and scan shift | 10 ns | met in both modes | met in both modes | 10 ns | met in both modes |
| PHY input and output delay | 590 ps | met; port registers within 18.4 ps of the mean (window 45.5 ps) | met; port registers within 17.1 ps of the mean; transmit registers at their lanes, output setup at least +135.2 ps | 542 ps (65%) | met; port registers within 17.0 ps of the mean (window 41.7 ps) |
| PHY port registers at their lanes (release 1.2's own check) | first 8 rows along the south edge, 5 um of the pin; clock within 20 ps of their mean at SS and FF | transmit registers up to 139.1 um from their pins | all 1,026 in rows 0 to 7, at most 0.64 um; clock within 10.5 ps (SS) and 8.2 ps (FF) | | transmit registers up to 137.5 um |
| Controller, other functional ports, ring | 410 ps, 410 ps, 5 ns | met | met | 410 ps, 410 ps, 5 ns | met |
| Clock skew, latency at SS, clock-pin slew | slew at most 60 ps | 28.8 ps, 299 ps, 32.7 ps [29.5 ps] | 28.2 ps, 319 ps, 30.4 ps | slew at most 60 ps | 29.7 ps, 297 ps, 33.0 ps |
| Slew, capacitance, fanout | Liberty's and the constraints' limits | 13 of 13 items pass | 13 of 13 items pass, both modes | same | 13 of 13 items pass |
| SLVT share | at most 28% | 0% (LVT 20%, RVT 80%) | 0% (LVT 18.5%, RVT 81.5%) | at most 28% | 5.5% (LVT 16.9%, RVT 77.6%) |
| Utilization at the floorplan | 52% | 52.01% | 52.09% | the released outline | 52.11% |
| Outline and pins | 2:1, die 43,100 to 43,200 um2 (locked goal); PHY south in lane order, controller north, clocks, ring and scan west | die 291.708 x 147.960 um (43,161 um2); pass | 43,161 um2; frozen check passes against release 1.1 | release 1.1's die, ports, pins, edges and order (frozen check) | 43,161 um2; frozen check passes against release 1.1 |
| Routing layers | signals M1 to M7, power on M8 and M9 | pass | pass | same | pass |
| Static IR drop | at most 3% per rail | 2.76% VDD, 2.73% VSS | 1.73% VDD, 1.67% VSS | at most 3% per rail, same bump array | 1.69% VDD, 1.72% VSS |
| RC correlation, M2 to M7 | pre-route R and C within 5% of extraction | worst M7 capacitance +1.3% [+1.2%] | own values fitted on *spares-trial-2*, within 1.4% on the final layout | same | release 1.0's values on the grade's first layout within 2.1%; the grade's own fit within 2.8% on the final layout |
| Stage margins | at most 72.7 ps (8%) written beyond the uncertainty, optimism at most 15 ps at 95% | release 1.0's stages: 71.6, 63.6, 19.1 ps; placement +14.0 ps | 56.6, 63.6, 19.1 ps; placement +9.0 ps | at most 66.6 ps (8% of 833) | 65.5, 62.5, 18.3 ps; placement +6.7 ps |
| DRC, LVS, routing | no violation | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | same | 0 router violations, DRC and LVS pass |
| Hand-off views | equal to the layout; timing model within 1 ps | `rebuilt` 6 of 6 (`views/1.1/`); views check passes | `rebuilt` 6 of 6 (`views/1.2/`); views check passes | same | `rebuilt` 6 of 6 (`views/2.0/`); views check passes |
| Command latency | at most 8 cycles | 7 and 8 | 7 and 8 | at most 8 cycles | 7 and 8 |
| Throughput of the workload | at least 34.5 GB/s (DRAM 35.2) | 34.88 GB/s | 34.88 GB/s | at least 37.64 GB/s (DRAM 38.4) | **37.60 GB/s, open** |
| Coverage | 90% of lines and branches | 99.6% lines, 98.4% branches | 99.6% lines, 98.4% branches | same | 99.6% lines, 98.4% branches |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | same | 30 of 30, 20 of 20 |
| Scan | 16 core chains and a ring chain, every chain shifts | 669 to 671 flops [668 to 669], ring 115, all shift | 670 flops each, ring 115, all shift; 120 unused spare flops outside the chains | same | 670 flops each, ring 115, all shift |
| Spare cells (release 1.2's own check) | every standard cell within 25 um of a group | none | 60 groups, 840 cells, 111.1 um2; farthest cell 24.06 um | | none |
| Cells | ceiling 100,000 | 45,837 placed, 4,440 hold buffers | 47,564 placed (840 spares), 5,006 hold buffers | ceiling 100,000 | 47,280 placed, 5,001 hold buffers |
| Standard-cell area | | 7,509 um2 | 7,716 um2 | | 7,590 um2 |
| Power of the workload, TT | | 109.7 mW [109.9] | 110.4 mW (macros 94.4 mW) | | 118.9 mW (macros 102.8 mW at the scaled figures) |
| ECO of release 1.1: cells moved, removed, added | 0, 0, at most 270 | 0, 0, 132 | none: logic synthesized whole | | |

Timing that rests on the SRAM macros uses their typical-only views with a 10% derate, and the drop uses the specification's macro powers, so these figures are estimates.

## What is closed and what is open

Closed:

* Specification, interface, integration notes, correlation record, flow guide and the design-review table in `doc/`, with the faults that the protocol models found in the link rules and the cases of the second review of the plan (S1 to S6).
* The closure review (*Design review*, C1 to C5): the outline as a locked goal; hold buffering at its cause; the receive port registers at their lanes; every pessimism that a stage writes counted into its margin; a bench check of the order of staging reads (runs *hold-closure*, *staging-read-order*).
* RTL at full size with all 11 macros; the testbench of twelve runs against a reference model, in Verilator and in the simulator; the protocol models (`make model`).
* The flow from the generated technology set-up to GDS and the hand-off views, with stages that name no block (`blocks/`) and no tool command (the routed-timing repair is now a procedure in `tools/`), its guide, the check of the set-up against the kit, and CI.
* Release 1.0 and release 1.1 (*Design review*, E1 to E5), signed off and rebuilt byte for byte from this checkout (DEF and GDS digests in runs *release-2.0* and *release-1.2*).
* The grade's credit loop (*Design review*, H1 to H3): a diagnostic of the bench that measures the loop by part, the host's credit stalls and the empty transfer slots (`make diag-grade`, `make diag-reference`); three changes of the loop evaluated with their bench, coverage and mutants; a second bench patch that takes the pools as run options and checks the rule for flits beyond a pool at either grant, read against the specification by an engineer who did not write it, with a data phase added for the gap that reading found; B's ECO (2 cells), its equivalence and frozen checks, and its ring assertion seen failing on held-off staging reads (runs *measure-grade*, *attempt-b* to *-c*, *pools-function-1* to *-10*, *pools-eco-1*, *pools-eq-1*).
* The held-out judgement of the three changes (*Design review*, J1 to J5): the restated rule, the seed list, `make heldout` and its table script committed before the first held-out run, the table script seen failing on a missing run, an unparsed figure and a failed run (`make heldout-table-bad`), and all 204 runs reported (run *heldout-1*). The shortest round trip of a grant of the ring depth plus one, derived in the interface and checked by the staging port model in `make model` (with `make model-bad` finding the drop one cycle shorter) and by `make pools-round-trip` (runs *round-trip-4* to *-7*).
* Release 2.0, the 1.2 GHz grade (*Design review*, G1 to G5): the pacing of 5 flits in 6 cycles as a parameter in a patch on release 1.1's copy, the grade's bench patch (one flit a nanosecond, round trips in nanoseconds, GB/s at the bench's clock, a link-rate check), the grade's own settings, constraints and build folder through the shared stages, an ECO stage after detailed routing for the hold cells of input paths, the strengthened grid, the views in `views/2.0/`, and every own check on its layout (runs *grade-trial*, *grade-closure*, *signoff-grade-2*, *release-2.0*).
* Release 1.2, the base re-spin with spare cells (*Design review*, K1 to K5): the level `hlt_spares` from release 1.1's patched sources through the shared stages with its own settings and folder; the transmit registers found from their ports and fixed at their lanes under a setting of the edge-register step that releases 1.0 and 2.0 leave unset; spare groups placed after global placement by `flow/spares.tcl`; the scan enable's tree repaired for slew at placement; wire values fitted on its second trial and tested on its final layout; placement's uncertainty at the bias measured on its third trial; the own checks of the port registers' places and clock window and of the spare cells, and the scan check's exemption of unused spare flops only, each seen failing on planted layouts (`make spares-own-checks-bad`); the integration notes on how a metal-only change uses the spares; views in `views/1.2/` (runs *spares-d-pin*, *spares-trial-1* to *-4*, *spares-signoff-1*, *spares-signoff-record*, *spares-own-final*, *release-1.2*, *ci-6*).

Open and known weaknesses:

* **The grade's throughput goal is open**: the workload reaches 37.60 GB/s at seed 1 against 37.64 (`signoff/pending`). The staging's 36 command and 28 data credits, sized at 1.1 GHz, cover a credit loop of about 140 cycles at 1.2 GHz, where the host's 100 ns are 120 cycles; less the time in staging the loop is 127 cycles against 117 at 1.1 GHz, and the 10 more are the link's (*Specification of the host-link terminator*, "Credit loop at 1.2 GHz"). Over 50 held-out seeds release 2.0 reads 37.97 GB/s on average, with 5 runs below the goal, all of them below its seed 1. The three changes of the loop gained 0.07 to 0.08 GB/s on average, short of the held-out rule's three standard errors, so none was kept and the three are spent (run *heldout-1*). The grade therefore gives SIGNOFF OPEN, and FAIL under the release bars.
* The grade's PHY inputs carry more hold delay than extraction says they need, because the tree stage repairs hold on a trial global route that reads their hold 20 to 25 ps worse. The ECO stage after routing recovers setup by faster thresholds on those hold cells; the cells themselves stay.
* Releases 1.1 and 2.0 keep their transmit port registers away from their lanes: those of lanes 0 and 15 follow the replay select toward the middle (up to 139 um from their pins). Their output paths meet the budget. Release 1.2 holds all of them at their lanes.
* Release 1.2 has 60 spare groups (840 cells, 111.1 um2) against the plan's estimate of about 45: the port registers crowd the south rows and push the southern groups up by about 1.5 um, and points on macros move to the nearest row, so 14 groups were added to hold every cell within 25 um. Its wire values were fitted on its second trial layout and tested on its final one only.
* A metal-only change that uses spare cells has not been made: the integration notes give the procedure, and the scan check's planted used flop shows that the check finds one left out of the chains.
* The receive port gate's enable, driven from `phy_rx_valid`, sees its clock about 200 ps ahead of the mean register. It takes the fastest threshold of each grade's set (LVT in release 1.1, SLVT in the grade) and keeps its port nets clear of hold cells.
* The wire values of release 1.0 were fitted on the layout of run *signoff-8* and tested on *signoff-9* and on the grade's first layout; the grade's own values were fitted on its second layout and tested on its final one only.
* The protocol model of the host's restart is cut down to stay under five minutes: one read, one restart, no write outstanding at the restart and no controller port register. The bench's restart phase covers the write and the port.
* The read-order phase of the bench times one case of the staging order; the others are listed in *Verification of the host-link terminator*.
* LINK_RESTARTS's saturation at 0xFFFF is not simulated, as for the other counters; it shares their code. The bench places its increment against that of CRC_ERRORS, so a fault that moved both alike would pass.
* Release 1.1's ECO gates are written by hand in the stage script; sign-off's equivalence proves them against the patched RTL's reference synthesis. Release 1.2 synthesizes the same RTL whole. The formal RTL check leaves 93 compare points to random cycles (86 in release 1.0).
* The stage-margin check judges the stages of releases 1.0, 1.2 and 2.0; release 1.1's ECO runs none.
* CI runs release 1.2's flow through placement in place of release 1.0's; release 1.0's layout is rebuilt and judged by `make signoff` only.
* The power figures use activity from a simulation without cell delays, so glitch power is left out.

`signoff/pending` holds one row, the grade's throughput goal. Every other check of every level passes.

## Building

The tools the project needs are the sign-off command `signoff`, the team's synthesis, layout, simulation and equivalence tools (their versions and the step each runs are in [tools/README.rst](tools/README.rst)), OpenROAD, Verilator, KLayout with its Python module, Rumur for the protocol models, Python 3 and Tcl. The ASAP7 kit is read from `$PDK_ROOT` and `$FLOW_HOME`; nothing of it is copied into the repository.

| Command | Result |
|---|---|
| `.ci/run` | The test command of CI: installs what it uses and runs `make ci` |
| `make ci` | Testbench, coverage and mutants through the sign-off command for release 1.0, the ECO's patched copy and the grade; synthesis and layout through placement with their gates for release 1.2 and the grade; equivalence of each placed netlist with its RTL; the early sign-off of each placed layout; the floorplan and scan checks, with the planted-fault twins on release 1.2's layout (18.4 minutes in a fresh clone of commit 3bc8e9b beside the release run *release-1.2*, run *ci-6*) |
| `make` | Every result from the committed files: technology set-up, synthesis, equivalence, layout through detailed route, GDS and the hand-off views of release 1.0; the ECO of release 1.1 with its reference synthesis, equivalence, GDS and views; the grade's and release 1.2's synthesis, equivalence, layout, GDS and views |
| `make signoff` | `make`, then the whole sign-off of release 1.0 (`signoff/hlt.toml`), of the ECO (`signoff/hlt_link_restarts.toml`), of the grade (`signoff/hlt_1200.toml`) and of release 1.2 (`signoff/hlt_spares.toml`), one after the other, each with the project's own checks on its layout; `SIGNOFF_FLAGS`, `ECO_SIGNOFF_FLAGS`, `GRADE_SIGNOFF_FLAGS` and `SPARES_SIGNOFF_FLAGS` pass options such as `--release` to each |
| `make release-views` | The hand-off views written from the routed layout and copied into `views/`, with the digests of the GDS and the parasitics |
| `make eco`, `make eco-gds`, `make eco-views` | Release 1.1: the ECO stage on release 1.0's routed database, then its GDS and views in `build/eco` |
| `make eco-src`, `make eco-synth`, `make eco-equiv` | The patched copy of the sources, the patched RTL synthesized as the equivalence reference, and its equivalence with the patched RTL |
| `make eco-release-views`, `make eco-own-checks`, `make eco-picture` | Release 1.1's views copied into `views/1.1/`; the own checks on the ECO layout; pictures with the added cells highlighted |
| `make grade-src`, `make grade-synth`, `make grade-place`, `make grade-droute`, `make grade-routed-eco`, `make grade-gds`, `make grade-views` | Release 2.0: the grade's patched copy, then the flow's own stages on `build/hlt_1200` with its settings, constraints and technology set-up |
| `make grade-equiv`, `make grade-equiv-place`, `make grade-release-views`, `make grade-own-checks` | The grade's equivalence of the synthesized and placed netlists with its RTL; its views copied into `views/2.0/`; the own checks on its layout |
| `make spares-synth`, `make spares-place`, `make spares-routed-eco`, `make spares-gds`, `make spares-views` | Release 1.2: the flow's own stages on `build/hlt_spares` with the settings of `blocks/hlt_spares`, from release 1.1's patched copy |
| `make spares-equiv`, `make spares-equiv-place`, `make spares-release-views`, `make spares-own-checks`, `make spares-own-checks-bad`, `make spares-pictures` | Release 1.2's equivalence of the synthesized and placed netlists with release 1.1's RTL; its views copied into `views/1.2/`; the own checks on its layout, the port registers' and spare cells' among them; those new checks on planted layouts; pictures of the spare groups and of the south edge |
| `make diag-grade`, `make diag-reference` | The credit-loop diagnostic of the grade's workload run, seeds 1 to 6, and of release 1.1's RTL with the grade's bench; `DIAG_NAME`, `DIAG_RTL_PATCHES` and `DIAG_PLUSARGS` measure a changed copy |
| `make pools-src`, `make pools-synth`, `make pools-equiv`, `make pools-eco`, `make pools-gds`, `make pools-views`, `make pools-own-checks`, `make pools-assertion-bad` | The grade's change B, not released: its patched copy, reference synthesis and equivalence, its ECO on release 2.0's routed layout with GDS and views in `build/hlt_1200_pools`, the own checks on it, and the ring assertion on a copy with held-off staging reads |
| `make heldout`, `make heldout-table`, `make heldout-table-bad` | The held-out judgement of the grade's credit-loop changes: the workload run of the sign-off bench at seed 1 and seeds 7 to 56 for release 2.0, B, A and C in `build/heldout`, its table, and the table script's three planted faults |
| `make pools-round-trip` | Change B's staging and workload runs at a short link round trip (`POOLS_ROUND_TRIP_NS`, default 5.0 ns, 6 cycles) with the rings' assertion on |
| `make bench`, `make bench-sim` | The testbench runs in Verilator and in the simulator |
| `make model`, `make model-bad` | The protocol models and the staging port model (outside CI, about five minutes), and the staging port model one cycle below the shortest round trip, where it must find the drop |
| `make own-checks` | Scan shift through every chain (an unused spare flop is exempt only while its data, scan input and scan enable sit on its group's tie-low and its output is open), four-state reset check, SLVT share, floorplan targets on the final layout, RC correlation, stage margins, and the views against the layout |
| `make port-register-places`, `make port-register-clocks`, `make spares-check` | The PHY port registers' rows and distance along the edge, their clock window at SS and FF, and the spare cells by type and group, ties, open outputs, clocks and reach (run on release 1.2 by `make spares-own-checks`) |
| `make hold-census`, `make port-registers`, `make south-edge-picture` | Reports for the run records: hold buffers by class and stage, the receive port registers' distance from their pins, a picture of the south edge |
| `make check-tech`, `make check-tech-bad` | The technology set-up against the installed kit, and the same check on a planted bad set-up |
| `make place DESIGN=ring_node` | Another block of `blocks/` (here the register-ring node) through the same stages (*Flow guide*) |

Stages keep their results under `build/`, which is best made a link to a cache folder. A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench, reference model and macro models |
| `model/` | Murphi models of the link protocol and the receive pipeline |
| `constraints/` | Constraints of the functional and scan-shift modes |
| `flow/` | Technology set-up generator and the layout stages |
| `blocks/` | Each block's top, RTL list, constraints, layout settings, macro placement and port plan; `blocks/hlt_1200` is the grade's, `blocks/hlt_spares` release 1.2's |
| `tools/` | Everything that names the team's tools |
| `scripts/` | The project's own sign-off checks |
| `signoff/` | Sign-off configurations of release 1.0, of the ECO, of the grade, of the grade's change B and of release 1.2, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review, verification, protocol models, correlation record, flow guide and release notes |
| `views/` | Hand-off views of release 1.0 written by `make release-views` (abstract, Liberty at SS, TT and FF, and the constraints of both modes), release 1.1's in `views/1.1/`, release 2.0's in `views/2.0/` and release 1.2's in `views/1.2/` |
| `eco/` | Release 1.1's change: RTL and testbench patches, the ECO stage script and its make rules |
| `grade/` | Release 2.0, the 1.2 GHz grade: its RTL, design-description and testbench patches and its make rules; the credit-loop diagnostic and the changes evaluated (`grade/diag`, `grade/hlt_1200_pools`) |
| `spares/` | Release 1.2's make rules |
| `runs/` | The table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs written for the project's own checks, including the planted faults |
