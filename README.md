# hlt: host-link terminator

`hlt` ends the host's serial memory link at the data-link layer of a DDR5 memory-expansion buffer chip. It checks, sequences and acknowledges the 64-byte flits that the PHY delivers, issues their commands to the memory-controller fabric, puts out-of-order read data back into host order, and sends the responses in flits that it keeps for replay until they are acknowledged. It is one flat block in ASAP7 with 11 SRAM macros, built from one checkout in two grades with the same function and pins. At 1.1 GHz the chip takes release 1.3, a metal-only change on release 1.2's layout (47,564 placed cells, 840 of them spare cells) that uses 23 of the spare cells: a REPLAY_TIMEOUT of 0 turns the replay timer off, and the ID reads revision 0x02. Release 3.0, the level `hlt_r128`, is a second part for hosts whose link round trip stays under 116 ns: release 1.3's function with a replay buffer of 128 flits in eight 128x64 macros, laid out anew in a die of 37,877 um2 (45,703 placed cells, 770 of them spare cells, and 15 macros). At 1.2 GHz release 2.0 is the grade `hlt_1200` (47,280 placed cells).

![Final layout of release 1.3: the macro band across the middle, PHY lanes on the south edge, controller ports on the north edge, the used spare cells and rerouted nets highlighted in the south-west](runs/release-1.3-layout.png)

The picture is made by `make timer-off-picture` from the final layout of release 1.3. Release 3.0's layout, with its replay stacks in the middle, is [runs/release-3.0-layout.png](runs/release-3.0-layout.png) (`make r128-picture`).

## Status

Release 1.3 is signed off and released (run *release-1.3*). Release 3.0 is signed off under the release bars and released: its release run *release-3.0*, `make signoff` with `--release` for releases 1.0, 1.1, 1.2, 1.3 and 3.0 from a clean checkout of commit 8347207, rebuilt every level byte for byte and gave SIGNOFF PASS for all five, with every own check passing. Release 2.0 is built and released but not signed off, because its throughput goal is open. Releases 1.0 and 1.1 stay as released (runs *release-1.0*, *release-1.1*).

The figures below come from the layout of commit 192a06d for release 1.3, of commit 8347207 for release 3.0 (release run *release-3.0*) and of commit bc994cb for release 2.0; the release run rebuilt all three from 8347207 byte for byte.

## Targets and results

Release 3.0's are from its sign-off and own checks in the release run *release-3.0*, equal to those of its record runs *r128-signoff-record* and *release-3.0-record*, the latter on the release commit. Release 2.0's are from run *signoff-grade-2* and the own checks on the same layout, except the place of its transmit port registers, which the port-register check of commit 8635eb4 read on its layout. Release 1.3's are from its sign-off and own checks in the release run *release-1.3*, and equal those of its record runs *timer-off-signoff-record* and *release-1.3-record*, the latter on the release commit.

| Target | Limit at 1.1 GHz | Release 1.3 | Release 3.0 | Limit at 1.2 GHz | Release 2.0 |
|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 909 ps | +17.3 ps (func), +111.6 ps (shift) | +22.3 ps (func), +242.9 ps (shift) | 833 ps | +18.1 ps (func), +176.1 ps (shift) |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +3.1 ps (FF), +18.5 ps (SS) | +2.5 ps (FF), +19.8 ps (SS) | same | +6.4 ps (FF), +24.9 ps (SS) |
| Ring clock and scan shift | 10 ns | met | met | 10 ns | met |
| PHY input and output delay; port registers from their mean clock | 590 ps; 45.5 ps | met; 17.1 ps; output setup at least +135.0 ps | met; 22.0 ps; output setup at least +78.5 ps | 542 ps; 41.7 ps | met; 17.0 ps |
| PHY port registers at their lanes (own check) | first 8 rows, 5 um along the edge; clock within 20 ps of their mean | all 1,026 in rows 0 to 7, at most 0.64 um; 10.5 ps (SS), 7.6 ps (FF) on the routed layout | all 1,026 in rows 0 to 7, at most 0.67 um; 15.0 ps (SS), 7.2 ps (FF) | none | transmit registers up to 137.5 um |
| Controller, other functional ports, ring | 410 ps, 410 ps, 5 ns | met | met | same | met |
| Clock skew, latency at SS, clock-pin slew | slew at most 60 ps | 28.2 ps, 319 ps, 30.4 ps | 40.4 ps, 286 ps, 37.8 ps | same | 29.7 ps, 297 ps, 33.0 ps |
| Slew, capacitance, fanout | Liberty and constraints | 13 of 13 items, both modes | 13 of 13 items, both modes | same | 13 of 13 items |
| SLVT share | at most 28% | 0% (LVT 18.5%, RVT 81.5%) | 0% (LVT 15.0%, RVT 85.0%) | same | 5.5% (LVT 16.9%, RVT 77.6%) |
| Utilization at the floorplan | 52% | release 1.2's floorplan | 52.00% | same | 52.11% |
| Outline and pins | 2:1, die 43,100 to 43,200 um2; PHY south in lane order, controller north, clocks, ring and scan west | frozen check passes against release 1.2, from V5 up included | own limit 36,500 to 39,000 um2: 273.996 x 138.240 um (37,877 um2); ports and order frozen against 1.3 | release 1.1's (frozen check) | 43,161 um2; frozen check passes |
| Metal-only change | no cell added, removed, moved or resized; at most 100 nets rerouted; nothing from V5 up | 0, 0, 0, 0; 55 nets; masks M2 to M5, V1 to V4 | none | none | none |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | same | pass |
| Static IR drop | at most 3% per rail | 1.73% VDD, 1.67% VSS | 2.70% VDD, 2.52% VSS | same | 1.69% VDD, 1.72% VSS |
| RC correlation, M2 to M7 | pre-route R and C within 5% of extraction | release 1.2's values, within 1.4% | own values fitted on *r128-trial-1*, within 4.0% | same | own values, within 2.8% |
| Stage margins: placement, tree, global route; placement's optimism | at most 72.7 ps (8%) beyond the uncertainty; 15 ps at 95% | no stage of its own; release 1.2's | 53.6, 63.6, 19.1 ps; +8.8 ps | 66.6 ps; 15 ps | 65.5, 62.5, 18.3 ps; +6.7 ps |
| DRC, LVS, router violations | none | pass, pass, 0 | pass, pass, 0 | same | pass, pass, 0 |
| Hand-off views | equal to the layout; timing model within 1 ps | `views/1.3/`, `rebuilt` 6 of 6, views check passes | `views/3.0/`, `rebuilt` 6 of 6, views check passes | same | `views/2.0/`, `rebuilt` 6 of 6, views check passes |
| Command latency | at most 8 cycles | 7 and 8 | 7 and 8 | same | 7 and 8 |
| Throughput of the workload | at least 34.5 GB/s (DRAM 35.2) | 34.88 GB/s | 34.88 GB/s | 37.64 GB/s (DRAM 38.4) | **37.60 GB/s, open** |
| Coverage; mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.6%, 98.4%; 30 of 30, 20 of 20 | 99.6%, 98.4%; 30 of 30, 20 of 20 | same | 99.6%, 98.4%; 30 of 30, 20 of 20 |
| Scan | 16 core chains and a ring chain, every chain shifts | 670 flops each but chain 8 (671, with the used spare flop), ring 115; 119 unused spare flops outside | 670 flops each but chain 7 (671), ring 115; 110 unused spare flops outside | same | 670 flops each, ring 115 |
| Spare cells (own check) | every standard cell within 25 um of a group | 23 used, 817 unused; farthest cell 24.06 um | 55 groups, 770 cells, 101.8 um2; farthest cell 24.13 um | none | none |
| Cells; hold buffers | ceiling 100,000 | 47,564; 5,006 | 45,703; 3,461 | same | 47,280; 5,001 |
| Standard-cell area | | 7,716 um2 | 7,539 um2 | | 7,590 um2 |
| Power of the workload, TT | | 110.4 mW (macros 94.4 mW) | 118.3 mW (macros 102.7 mW) | | 118.9 mW (macros 102.8 mW, scaled) |

Timing that rests on the SRAM macros uses their typical-only views with a 10% derate, and the drop and power use the specification's macro powers, so these figures are estimates. Release 1.2's figures are in *Release notes, hlt 1.2* and *Release notes, hlt 1.3*.

## What is closed and what is open

Closed:

* The documents in `doc/` and the plan's reviews (*Design review*, S1 to S6 and C1 to C5).
* The flow from the generated technology set-up to GDS and the hand-off views, its check against the kit, and CI (*Flow guide*).
* Releases 1.0 and 1.1, signed off and rebuilt byte for byte by every later release run (E1 to E5).
* Release 2.0, the 1.2 GHz grade, with every check but its throughput goal (G1 to G5; *Release notes, hlt 2.0*).
* The grade's credit loop and three changes of it judged on held-out seeds, none kept (H1 to H3, J1 to J5; *Release notes, hlt 2.0*).
* Release 1.2, the base re-spin with spare cells (K1 to K5; *Release notes, hlt 1.2*).
* Release 1.3's function, model, bench, metal-only stage, sign-off and own checks (L1, L2; *Release notes, hlt 1.3*; run record *Release 1.3: the replay timer off, in metal*; run *release-1.3*).
* Release 3.0, the derivative (M1, M2; *Release notes, hlt 3.0*; run record *Release 3.0: the derivative with a 128-flit replay buffer*; run *release-3.0*).

Open:

* **Release 2.0's throughput goal**: 37.60 GB/s at seed 1 against 37.64. The staging credits were sized for the credit loop at 1.1 GHz, and no change of the loop passed the held-out rule, so the grade gives SIGNOFF OPEN, and FAIL under the release bars (*Release notes, hlt 2.0*, "Open item").
* CI's time has ranged from 12.0 to 24.3 minutes on this machine (14.9 minutes in *ci-12* on release 3.0's commit; *ci-7* to *ci-10*, *r128-ci-trial* before), within its 30-minute bound; the spread is not explained.
* The known weaknesses of each release, listed in its release notes, such as the grade's extra hold delay on its PHY inputs, the cut-down restart model and power without glitches.

`signoff/pending` holds one row, the grade's throughput goal. Every other check of every level passes.

## Building

The project's sign-off is the installed command `signoff`. The project also needs the team's synthesis, layout, simulation and equivalence tools (versions and steps in [tools/README.rst](tools/README.rst)), OpenROAD, Verilator, KLayout with its Python module, Rumur, Python 3 and Tcl. The ASAP7 kit is read from `$PDK_ROOT` and `$FLOW_HOME` and is not copied into the repository.

| Command | Result |
|---|---|
| `.ci/run` | The test command of CI: installs what it uses and runs `make ci` |
| `make ci` | Testbench, coverage and mutants of releases 3.0 and 1.1 and the grade, with release 3.0's early sign-off on its synthesized netlist; release 3.0's and the grade's flow through placement with their checks (14.9 minutes in run *ci-12*) |
| `make` | Technology set-up, synthesis, equivalence, layout, GDS and views of releases 1.0, 1.1, 2.0, 1.2, 1.3 and 3.0 |
| `make signoff` | `make`, then the whole sign-off of each level with the project's own checks; `SIGNOFF_FLAGS` and the level's own `*_SIGNOFF_FLAGS` pass options such as `--release` |

The other targets, one group for each release, are listed in *Flow guide*, "Make targets of the releases". Stages keep their results under `build/`, best made a link to a cache folder, and a stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | RTL, testbench with reference and macro models, Murphi models |
| `constraints/`, `flow/`, `blocks/` | Constraints by mode, set-up generator and layout stages, each level's settings |
| `eco/`, `grade/`, `spares/`, `derivative/` | Releases 1.1 and 1.3 (`eco/timer_off`), the grade's patches and credit-loop work, release 1.2's rules, release 3.0's patches and settings (`derivative/r128`) |
| `tools/` | Everything that names the team's tools |
| `scripts/`, `signoff/` | The project's own checks; sign-off configurations, locked limits and open items |
| `doc/`, `runs/` | Documents and release notes; the table of runs and their records |
| `views/` | Hand-off views of release 1.0, and of later releases in `views/1.1/`, `views/2.0/`, `views/1.2/`, `views/1.3/` and `views/3.0/` |
| `tests/cases/` | Inputs of the own checks, planted faults among them |
