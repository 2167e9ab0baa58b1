# hlt: host-link terminator

`hlt` ends the host's serial memory link at the data-link layer of a DDR5 memory-expansion buffer chip. It checks, sequences and acknowledges the 64-byte flits that the PHY delivers, issues their commands to the memory-controller fabric, puts out-of-order read data back into host order, and sends the responses in flits that it keeps for replay until they are acknowledged. It is one flat block in ASAP7 at 1.1 GHz with 11 SRAM macros, 35,007 synthesized cells and 45,837 placed cells (release 1.1).

![Placed block: macro band across the middle, PHY lanes on the south edge, controller ports on the north edge](doc/hlt_placed.png)

The picture is made by `make readme-picture` from the placement stage.

**Status: release 1.1, signed off.** Release 1.1 is release 1.0's routed layout with one functional change made as an ECO: the error counter LINK_RESTARTS at ring address 0x18, which counts the host's restarts of the link (*Release notes, hlt 1.1*). `make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release` from a clean checkout of commit 8f3f8c7 rebuilt release 1.0 from its RTL to GDS, byte for byte as released, made the ECO on its routed database, and gave SIGNOFF PASS under the release bars for release 1.0's configuration (30 passed) and for the ECO's (31 passed, the frozen check among them); every one of the project's own checks passed on both layouts (run *release-1.1* in [runs/](runs/runs.rst)). The figures below come from that run, and later commits change only documents and run records. CI passed on the same commit in 9 minutes. Release 1.0 (commit db49207, run *release-1.0*, *Release notes, hlt 1.0*) stays as released: its RTL, stage scripts and settings are unchanged, and the change lives in `eco/link_restarts` as patches and a stage script. The RTL was frozen at commit 865c7c8 and changed once after that, for the host's restart of the link (case S3 in *Design review*); the outline stayed as frozen and is a locked goal.

## Targets and results

Figures are release 1.1's from run *release-1.1* (commit 8f3f8c7), read from the sign-off report or from the project's own checks; where release 1.0's differ, they follow in brackets (run *release-1.0*).

| Target | Limit | Result |
|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 909 ps, slack at least 0 | +12.1 ps (func), +139.4 ps (shift) [+12.0, +193.3] |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +3.8 ps (FF), +12.9 ps (SS) [+4.5, +12.9] |
| Ring clock and scan shift | 10 ns | met in both modes |
| PHY input and output delay | 590 ps from the mean clock arrival | met; port registers within 18.4 ps of the mean (limit 45.5 ps) |
| Controller, other functional ports, ring | 410 ps, 410 ps, 5 ns | met |
| Clock skew, latency, clock-pin slew | slew at most 60 ps | 28.8 ps, 299 ps at SS (185 ps at FF), 32.7 ps [29.5 ps] |
| Slew, capacitance, fanout | Liberty's and the constraints' limits | 13 of 13 items pass |
| SLVT share | at most 28% of cells | 0% (LVT 20%, RVT 80%) |
| Utilization at the floorplan | 52% | 52.01% (54.2% after the tree and repair) |
| Outline | 2:1, die area 43,100 to 43,200 um2 (locked goal) | die 291.708 x 147.960 um (43,161 um2), core aspect 2.001 |
| Pin sides and lane order | PHY south in lane order, controller north, clocks, ring and scan west | pass |
| Receive port registers | at their lanes on the south edge | median 0.7 um, at most 1.0 um from the pin along the edge |
| Routing layers | signals M1 to M7, power on M8 and M9 | pass |
| Static IR drop | at most 3% per rail | 2.76% VDD, 2.73% VSS |
| RC correlation, M2 to M7 | pre-route R and C within 5% of extraction | pass (worst M7 capacitance, +1.3%) [+1.2%] |
| Stage margins (release 1.0's stages; the ECO runs none) | at most 8% of the period (72.7 ps) written beyond the uncertainty, optimism at most 15 ps at 95% of the 1,000 worst endpoints | 71.6, 63.6 and 19.1 ps written; pass (placement's 95th percentile +14.0 ps) |
| DRC, LVS, routing | no violation | 0 router violations, DRC and LVS pass |
| Hand-off views | equal to the layout; timing model within 1 ps of the block's own timing | `rebuilt` 6 of 6 for each release (`views/1.1/`, `views/`); views check passes at SS and FF on both layouts |
| Command latency | at most 8 cycles (7 for the first command) | met in every bench run (7 and 8) |
| Throughput of the workload | at least 34.5 GB/s (DRAM limit 35.2) | 34.88 GB/s |
| Coverage | 90% of lines and branches | 99.6% lines, 98.4% branches |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 |
| ECO of release 1.1: cells moved, removed, added | 0, 0, at most twice the estimate of 135 | 0, 0, 132 (17 scan flops, 101 gates, 14 hold cells); ports, pins, pin order, outline and placement kept |
| Scan | 16 core chains and a ring chain, every chain shifts | 16 chains of 669 to 671 flops [668 to 669], ring chain of 115, all shift |
| Cells | planned 50,000 (ceiling 100,000) | 45,837 placed [45,705], of them 4,440 hold buffers [4,426]; 35,007 after synthesis of release 1.0 |
| Power of the workload, TT | | 109.7 mW [109.9], of which the macros 94 mW by the specification's figures |

Timing that rests on the SRAM macros uses their typical-only views with a 10% derate, and the drop uses the specification's macro powers, so these figures are estimates.

## What is closed and what is open

Closed:

* Specification, interface, integration notes, correlation record, flow guide and the design-review table in `doc/`, with the faults that the protocol models found in the link rules and the cases of the second review of the plan (S1 to S6).
* The closure review (*Design review*, C1 to C5): the outline as a locked goal; hold buffering at its cause, from 13,525 to 4,426 buffers; the receive port registers at their lanes; every pessimism that a stage writes counted into its margin; and a bench check of the specification's order of staging reads, which catches the mutant that survived every earlier run (run *hold-closure*, run *staging-read-order*).
* RTL at full size with all 11 macros; the testbench of twelve runs against a reference model, in Verilator and in the simulator; the protocol models (`make model`).
* The flow from the generated technology set-up to GDS and the hand-off views, with stages that name no block (`blocks/`), its guide, the check of the set-up against the kit, and CI. The register-ring node runs through the same stages to placement with its own files (run *ring-node-flow*).
* The hand-off views committed in `views/` and proved equal to the layout by every whole sign-off run, with the own check of the timing model and the abstract against the routed layout (run *timing-model*).
* The whole sign-off in both modes under the release bars, and every own check: scan shift, the four-state reset check, SLVT share, floorplan targets, RC correlation, stage margins and the views.
* Release 1.1 (*Design review*, E1 to E5): LINK_RESTARTS in the specification, the RTL and bench patches in `eco/link_restarts`, the ECO stage on release 1.0's routed database (run *eco-link-restarts*), its own sign-off configuration with a frozen table and goals, its views in `views/1.1/`, and the own checks on its layout.

Open and known weaknesses:

* The transmit port registers are not held to their lanes: those of lanes 0 and 15 follow the replay select toward the middle, up to 141 um from their pins (median 3.1 um). Their output paths meet the budget.
* The setup slack of +12.1 ps is at the PHY inputs, each of which carries one or two hold cells. The hold cells come in fixed steps, so a PHY input keeps more hold slack than it needs, which costs setup at SS (run *hold-closure*).
* The receive port gate's enable, driven from `phy_rx_valid`, sees its clock about 200 ps ahead of the mean register; it takes LVT and keeps its port nets clear of hold cells, and has +20.2 ps.
* The wire values were fitted on the layout of run *signoff-8* and tested on that of run *signoff-9* only; M6 capacitance read -7.4% with the earlier fit, so a changed layout can move a layer by several percent (*Correlation of the wire and timing estimates*).
* The protocol model of the host's restart is cut down to stay under five minutes: one read, one restart, no write outstanding at the restart and no controller port register. The bench's restart phase covers the write and the port.
* The read-order phase of the bench times one case of the staging order; the others are listed in *Verification of the host-link terminator*.
* LINK_RESTARTS's saturation at 0xFFFF is not simulated (65,535 restarts take about 61 ms), as for the other counters; it shares their code.
* The ECO's gates are written by hand in the stage script, not taken from synthesis; sign-off's equivalence proves them against the patched RTL's reference synthesis. The formal RTL check leaves 93 compare points to random cycles (86 in release 1.0).
* The bench places the LINK_RESTARTS increment against that of CRC_ERRORS, so a fault that moved both alike would pass; the specification does not say whether a bad CRC is NAKed while the link is down or whether a request is taken during a NAK episode, and the bench avoids both (*Verification of the host-link terminator*).
* The ECO's new loads on two clock leaves cost 0.7 ps of hold at FF (+3.8 ps) and raised the largest clock-pin slew to 32.7 ps; shift-mode setup fell to +139.4 ps on the ring address into the held read data.
* The stage-margin check judges release 1.0's stages only, since the ECO runs none of them.
* `flow/droute.tcl` calls the layout tool's own routed-timing repair command, which by the project's rule belongs in `tools/`. It is left as it is so that release 1.0 rebuilds byte for byte.
* The power figure uses activity from a simulation without cell delays, so glitch power is left out.

There is no pending row in `signoff/`: nothing fails.

## Building

The tools the project needs are the sign-off command `signoff`, the team's synthesis, layout, simulation and equivalence tools (their versions and the step each runs are in [tools/README.rst](tools/README.rst)), OpenROAD, Verilator, KLayout with its Python module, Rumur for the protocol models, Python 3 and Tcl. The ASAP7 kit is read from `$PDK_ROOT` and `$FLOW_HOME`; nothing of it is copied into the repository.

| Command | Result |
|---|---|
| `.ci/run` | The test command of CI: installs what it uses and runs `make ci` |
| `make ci` | Testbench, coverage and mutants through the sign-off command, for release 1.0 and for the ECO's patched copy; synthesis and layout through placement with their gates; equivalence of the placed netlist with the RTL; the early sign-off of the placed layout; the floorplan and scan checks and their planted-fault twins |
| `make` | Every result from the committed files: technology set-up, synthesis, equivalence, layout through detailed route, GDS and the hand-off views of release 1.0, then the ECO of release 1.1 with its reference synthesis, equivalence, GDS and views |
| `make signoff` | `make`, then the whole sign-off of release 1.0 (`signoff run signoff/hlt.toml`) and of the ECO (`signoff/hlt_link_restarts.toml`), each followed by the project's own checks on its layout; `SIGNOFF_FLAGS` and `ECO_SIGNOFF_FLAGS` pass options such as `--release` to each |
| `make release-views` | The hand-off views written from the routed layout and copied into `views/`, with the digests of the GDS and the parasitics |
| `make eco`, `make eco-gds`, `make eco-views` | Release 1.1: the ECO stage on release 1.0's routed database, then its GDS and views in `build/eco` |
| `make eco-src`, `make eco-synth`, `make eco-equiv` | The patched copy of the sources, the patched RTL synthesized as the equivalence reference, and its equivalence with the patched RTL |
| `make eco-release-views`, `make eco-own-checks`, `make eco-picture` | Release 1.1's views copied into `views/1.1/`; the own checks on the ECO layout; pictures with the added cells highlighted |
| `make bench`, `make bench-sim` | The testbench runs in Verilator and in the simulator |
| `make model` | The protocol models (outside CI, about four minutes) |
| `make own-checks` | Scan shift through every chain, four-state reset check, SLVT share, floorplan targets on the final layout, RC correlation, stage margins, and the views against the layout |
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
| `blocks/` | Each block's top, RTL list, constraints, layout settings, macro placement and port plan |
| `tools/` | Everything that names the team's tools |
| `scripts/` | The project's own sign-off checks |
| `signoff/` | Sign-off configurations of release 1.0 and of the ECO, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review, verification, protocol models, correlation record, flow guide and release notes |
| `views/` | Hand-off views of release 1.0 written by `make release-views` (abstract, Liberty at SS, TT and FF, and the constraints of both modes), and release 1.1's in `views/1.1/` |
| `eco/` | Release 1.1's change: RTL and testbench patches, the ECO stage script and its make rules |
| `runs/` | The table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs written for the project's own checks, including the planted faults |
