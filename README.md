# hlt: host-link terminator

`hlt` ends the host's serial memory link at the data-link layer of a DDR5 memory-expansion buffer chip. It checks, sequences and acknowledges the 64-byte flits that the PHY delivers, issues their commands to the memory-controller fabric, puts out-of-order read data back into host order, and sends the responses in flits that it keeps for replay until they are acknowledged. It is one flat block in ASAP7 with 11 SRAM macros, built from one checkout in two grades with the same function and pins. At 1.1 GHz the chip takes release 1.4 (47,564 placed cells, 840 of them spare cells): release 1.3's layout, in which a REPLAY_TIMEOUT of 0 turns the replay timer off, with the register crossing's handshake kept out of the core reset, a change made in metal on the handshake's own cells. Release 3.1, the level `hlt_r128_ring_hold`, is the second part for hosts whose link round trip stays under 116 ns: release 3.0's replay buffer of 128 flits in eight 128x64 macros in a die of 37,877 um2 (45,703 placed cells and 15 macros), with the same change. At 1.2 GHz release 2.1 is the grade `hlt_1200` with that change (47,280 placed cells).

![Final layout of release 1.4: the macro band across the middle, PHY lanes on the south edge, controller ports on the north edge, the reconnected cells and rerouted nets of the register crossing highlighted in the west](runs/release-1.4-layout.png)

The picture is made by `make ring-hold-picture` from the final layout of release 1.4. Release 3.0's layout, which release 3.1 keeps but for the same change, is [runs/release-3.0-layout.png](runs/release-3.0-layout.png) (`make r128-picture`).

## Status

Releases 1.4, 2.1 and 3.1 are the levels that the chip takes. Their sign-off run *ring-hold-record*, `make signoff` with `--record` for the three from a clean checkout of commit cae5972, rebuilt every level, the six released ones byte for byte, and gave SIGNOFF PASS for releases 1.4 and 3.1 and SIGNOFF OPEN for release 2.1 on the grade's throughput goal alone, with every own check of the three passing. The rows that it wrote are in `runs/signoff.csv` from commit 08d0aa4. The release run *ring-hold-release-1*, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 08d0aa4 (120 minutes), rebuilt every layout byte for byte and gave SIGNOFF PASS under the release bars for releases 1.4 and 3.1 (31 passed, record 17 of 17 and 19 of 19), and SIGNOFF FAIL for release 2.1 on the throughput goal alone, with every own check passing: releases 1.4 and 3.1 are released. Releases 1.0 to 1.3, 2.0 and 3.0 stay as released (release run *release-3.0* on commit 8347207); they keep the register crossing's fault under a core reset (*Interface*, "Where requests meet"), and `make signoff-superseded` judges them.

The figures below come from run *ring-hold-record* on commit cae5972; the release run *ring-hold-release-1* on 08d0aa4 gave the same layouts byte for byte.

## Targets and results

Every figure of the three levels is from their sign-offs and own checks in run *ring-hold-record*, on layouts that equal those of their first sign-offs in this checkout (run record *Releases 1.4, 2.1 and 3.1: the register crossing kept out of the core reset*). Where a row names a released level, the figure is that level's, which the change keeps.

| Target | Limit at 1.1 GHz | Release 1.4 | Release 3.1 | Limit at 1.2 GHz | Release 2.1 |
|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 909 ps | +17.3 ps (func), +111.7 ps (shift) | +22.3 ps (func), +242.9 ps (shift) | 833 ps | +17.6 ps (func), +176.2 ps (shift) |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +3.1 ps (FF), +18.5 ps (SS) | +2.5 ps (FF), +19.8 ps (SS) | same | +6.4 ps (FF), +24.9 ps (SS) |
| Ring clock and scan shift | 10 ns | met | met | 10 ns | met |
| PHY input and output delay; port registers from their mean clock | 590 ps; 45.5 ps | met; 17.1 ps; output setup at least +135.0 ps | met; 22.0 ps; output setup at least +78.5 ps | 542 ps; 41.7 ps | met; 17.0 ps |
| PHY port registers at their lanes (own check) | first 8 rows, 5 um along the edge; clock within 20 ps of their mean | release 1.3's: all 1,026 in rows 0 to 7, at most 0.64 um; 10.5 ps (SS), 7.6 ps (FF); own check passes | release 3.0's: all 1,026 in rows 0 to 7, at most 0.67 um; 15.0 ps (SS), 7.2 ps (FF); own check passes | none | release 2.0's: transmit registers up to 137.5 um |
| Controller, other functional ports, ring | 410 ps, 410 ps, 5 ns | met | met | same | met |
| Clock skew, latency at SS, clock-pin slew | slew at most 60 ps | 28.2 ps, 319 ps, 30.4 ps | 40.4 ps, 286 ps, 37.8 ps | same | 29.7 ps, 297 ps, 33.0 ps |
| Slew, capacitance, fanout | Liberty and constraints | 13 of 13 items, both modes | 13 of 13 items, both modes | same | 13 of 13 items |
| SLVT share | at most 28% | 0% (LVT 18.5%, RVT 81.5%) | 0% (LVT 15.0%, RVT 85.0%) | same | 5.5% (LVT 16.9%, RVT 77.6%) |
| Utilization at the floorplan | 52% | release 1.2's floorplan | release 3.0's, 52.00% | same | release 2.0's, 52.11% |
| Outline and pins | 2:1, die 43,100 to 43,200 um2; PHY south in lane order, controller north, clocks, ring and scan west | release 1.3's; frozen check passes against it, from V5 up included | release 3.0's, 273.996 x 138.240 um (37,877 um2, own limit 36,500 to 39,000); frozen check passes against it, from V5 up included | same | release 2.0's, 43,161 um2; frozen check passes against it, from V5 up included |
| Metal-only change | no cell added, removed, moved or resized; at most 100 nets rerouted; nothing from V5 up | 0, 0, 0, 0; 8 nets; masks M2 to M5, V1 to V4 | 0, 0, 0, 0; 8 nets; masks M2 to M5, V1 to V4 | same | 0, 0, 0, 0; 9 nets; masks M2 to M5, V1 to V4 |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | same | pass |
| Static IR drop | at most 3% per rail | 1.73% VDD, 1.67% VSS | 2.70% VDD, 2.52% VSS | same | 1.69% VDD, 1.72% VSS |
| RC correlation, M2 to M7 | pre-route R and C within 5% of extraction | release 1.2's values; own check passes | release 3.0's values; own check passes | same | release 2.0's values; own check passes |
| Stage margins: placement, tree, global route; placement's optimism | at most 72.7 ps (8%) beyond the uncertainty; 15 ps at 95% | no stage of its own; release 1.2's | no stage of its own; release 3.0's: 53.6, 63.6, 19.1 ps; +8.8 ps | 66.6 ps; 15 ps | no stage of its own; release 2.0's: 65.5, 62.5, 18.3 ps; +6.7 ps |
| DRC, LVS, router violations | none | pass, pass, 0 | pass, pass, 0 | same | pass, pass, 0 |
| Hand-off views | equal to the layout; timing model within 1 ps | `views/1.4/`, `rebuilt` 6 of 6, views check passes | `views/3.1/`, `rebuilt` 6 of 6, views check passes | same | `views/2.1/`, `rebuilt` 6 of 6, views check passes |
| Command latency | at most 8 cycles | 7 and 8 | 7 and 8 | same | 7 and 8 |
| Throughput of the workload | at least 34.5 GB/s (DRAM 35.2) | 34.88 GB/s | 34.88 GB/s | 37.64 GB/s (DRAM 38.4) | **37.60 GB/s, open** |
| Coverage; mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.6%, 98.4%; 30 of 30, 20 of 20 | 99.6%, 98.4%; 30 of 30, 20 of 20 | same | 99.6%, 98.4%; 30 of 30, 20 of 20 |
| Scan | 16 core chains and a ring chain, every chain shifts | 670 flops each but chain 8 (671, with the used spare flop), ring 115; 119 unused spare flops outside | 670 flops each but chain 7 (671), ring 115; 110 unused spare flops outside | same | 670 flops each, ring 115 |
| Spare cells (own check) | every standard cell within 25 um of a group | release 1.3's 23 used, 817 unused; farthest cell 24.06 um | none used; 55 groups, 770 cells; farthest cell 24.13 um | none | none |
| Cells; hold buffers | ceiling 100,000 | 47,564; 5,006 | 45,703; 3,461 | same | 47,280; 5,001 |
| Standard-cell area | | 7,716 um2 | 7,539 um2 | | 7,590 um2 |
| Power of the workload, TT | | 110.4 mW (macros 94.4 mW) | 118.3 mW (macros 102.7 mW) | | 118.9 mW (macros 102.8 mW, scaled) |

Timing that rests on the SRAM macros uses their typical-only views with a 10% derate, and the drop and power use the specification's macro powers, so these figures are estimates. Release 1.2's figures are in *Release notes, hlt 1.2* and *Release notes, hlt 1.3*.

## What is closed and what is open

Closed:

* The documents in `doc/` and the plan's reviews (*Design review*, S1 to S6 and C1 to C5).
* The flow from the generated technology set-up to GDS and the hand-off views, its check against the kit, and CI (*Flow guide*).
* Releases 1.0 and 1.1, signed off and rebuilt byte for byte by every later run of `make signoff` (E1 to E5).
* Release 2.0, the 1.2 GHz grade, with every check but its throughput goal (G1 to G5; *Release notes, hlt 2.0*).
* The grade's credit loop and three changes of it judged on held-out seeds, none kept (H1 to H3, J1 to J5; *Release notes, hlt 2.0*).
* Release 1.2, the base re-spin with spare cells (K1 to K5; *Release notes, hlt 1.2*).
* Release 1.3, the replay timer off in metal (L1, L2; *Release notes, hlt 1.3*; run *release-1.3*).
* Release 3.0, the derivative (M1, M2; *Release notes, hlt 3.0*; run *release-3.0*).
* The register crossing's fault under a core reset, mended in releases 1.4, 2.1 and 3.1 and signed off in run *ring-hold-record* and released in run *ring-hold-release-1* (N1; *Release notes, hlt 1.4, 2.1 and 3.1*; run record *Releases 1.4, 2.1 and 3.1: the register crossing kept out of the core reset*).
* The interface's cycle counts at the pins, written as the design behaves (*Interface*).

Open:

* **The grade's throughput goal** (releases 2.0 and 2.1): 37.60 GB/s at seed 1 against 37.64. The staging credits were sized for the credit loop at 1.1 GHz, and no change of the loop passed the held-out rule, so the grade gives SIGNOFF OPEN, and FAIL under the release bars (*Release notes, hlt 2.0*, "Open item").
* CI's time has ranged from 12.0 to 24.3 minutes on this machine (20.3 minutes in *ci-13* on commit cae5972, beside *ring-hold-record*), within its 30-minute bound; the spread is not explained.
* The known weaknesses of each release, listed in its release notes, such as the unchanged ID of releases 1.4, 2.1 and 3.1, the grade's extra hold delay on its PHY inputs, the cut-down restart model and power without glitches.

`signoff/pending` holds two rows, the grade's throughput goal at releases 2.0 and 2.1. Every other check of every level passes.

## Building

The project's sign-off is the installed command `signoff`. The project also needs the team's synthesis, layout, simulation and equivalence tools (versions and steps in [tools/README.rst](tools/README.rst)), OpenROAD, Verilator, KLayout with its Python module, Rumur, Python 3 and Tcl. The ASAP7 kit is read from `$PDK_ROOT` and `$FLOW_HOME` and is not copied into the repository.

| Command | Result |
|---|---|
| `.ci/run` | The test command of CI: installs what it uses and runs `make ci` |
| `make ci` | Testbench, coverage and mutants of releases 3.1, 1.4 and 2.1, with release 3.1's early sign-off on its synthesized netlist; release 3.0's and the grade's flow through placement with their checks (20.3 minutes in run *ci-13*) |
| `make` | Technology set-up, synthesis, equivalence, layout, GDS and views of releases 1.0, 1.1, 2.0, 1.2, 1.3, 3.0, 1.4, 2.1 and 3.1 |
| `make signoff` | `make`, then the whole sign-off of releases 1.4, 2.1 and 3.1 with the project's own checks; `SIGNOFF_FLAGS` and each level's own `*_SIGNOFF_FLAGS` pass options such as `--release` |
| `make signoff-superseded` | The same for releases 1.0, 1.1, 2.0, 1.2, 1.3 and 3.0 |

The other targets, one group for each release, are listed in *Flow guide*, "Make targets of the releases". Stages keep their results under `build/`, best made a link to a cache folder, and a stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | RTL, testbench with reference and macro models, Murphi models |
| `constraints/`, `flow/`, `blocks/` | Constraints by mode, set-up generator and layout stages, each level's settings |
| `eco/`, `grade/`, `spares/`, `derivative/` | Releases 1.1 and 1.3 (`eco/timer_off`), the register crossing's change of releases 1.4, 2.1 and 3.1 (`eco/ring_hold`, with the bench patches of the grade and the derivative beside their own), the grade's patches and credit-loop work, release 1.2's rules, release 3.0's patches and settings (`derivative/r128`) |
| `tools/` | Everything that names the team's tools |
| `scripts/`, `signoff/` | The project's own checks; sign-off configurations, locked limits and open items |
| `doc/`, `runs/` | Documents and release notes; the table of runs and their records |
| `views/` | Hand-off views of release 1.0, and of later releases in `views/1.1/`, `views/2.0/`, `views/1.2/`, `views/1.3/`, `views/3.0/`, `views/1.4/`, `views/2.1/` and `views/3.1/` |
| `tests/cases/` | Inputs of the own checks, planted faults among them |
