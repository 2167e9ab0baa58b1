# hlt: host-link terminator

`hlt` ends the host's serial memory link at the data-link layer of a DDR5 memory-expansion buffer chip. It checks, sequences and acknowledges the 64-byte flits that the PHY delivers, issues their commands to the memory-controller fabric, puts out-of-order read data back into host order, and sends the responses in flits that it keeps for replay until they are acknowledged. It is one flat block in ASAP7 at 1.1 GHz with 11 SRAM macros, 35,007 synthesized cells and 54,367 placed cells.

![Placed block: macro band across the middle, PHY lanes on the south edge, controller ports on the north edge](doc/hlt_placed.png)

The picture is made by `make readme-picture` from the placement stage.

**Status: signed off.** `make signoff` from a clean checkout of commit 7f5e6b7 rebuilt the block from its RTL to GDS and gave SIGNOFF PASS, and every one of the project's own checks passed (run *signoff-7* in [runs/](runs/runs.rst)). Later commits change only documents, run records, the layout picture and one comment in the placement script. The RTL was frozen at commit 865c7c8 and changed once after that, for the host's restart of the link (second review of the plan, case S3 in *Design review*); the outline stayed as frozen.

## Targets and results

Figures are from run *signoff-7* (commit 7f5e6b7), read from the sign-off report or from the project's own checks.

| Target | Limit | Result |
|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 909 ps, slack at least 0 | +7.0 ps (func), +222.2 ps (shift) |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +8.2 ps (FF), +20.0 ps (SS) |
| Ring clock and scan shift | 10 ns | met in both modes |
| PHY input and output delay | 590 ps from the mean clock arrival | met; port registers within 15.6 ps of the mean (limit 45.5 ps) |
| Controller, other functional ports, ring | 410 ps, 410 ps, 5 ns | met |
| Clock skew, latency, clock-pin slew | slew at most 60 ps | 28.8 ps, 301 ps, 39.7 ps |
| Slew, capacitance, fanout | Liberty's and the constraints' limits | 13 of 13 items pass |
| SLVT share | at most 28% of cells | 0% (LVT 13%, RVT 87%) |
| Utilization at the floorplan | 52% | 52.01% (56% after the tree and repair) |
| Outline | 2:1 | die 291.708 x 147.960 um (43,161 um2), core aspect 2.001 |
| Pin sides and lane order | PHY south in lane order, controller north, clocks, ring and scan west | pass |
| Routing layers | signals M1 to M7, power on M8 and M9 | pass |
| Static IR drop | at most 3% per rail | 2.76% VDD, 2.73% VSS |
| RC correlation, M2 to M7 | pre-route R and C within 5% of extraction | pass (worst M6 capacitance, -2.6%) |
| Stage margins | at most 8% of the period (72.7 ps), optimism at most 15 ps at 95% of the 1,000 worst endpoints | 65, 50 and 10 ps; pass |
| DRC, LVS, routing | no violation | 0 router violations, DRC and LVS pass |
| Command latency | at most 8 cycles (7 for the first command) | met in every bench run (7 and 8) |
| Throughput of the workload | at least 34.5 GB/s (DRAM limit 35.2) | 34.88 GB/s |
| Coverage | 90% of lines and branches | 99.6% lines, 98.4% branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 |
| Scan | 16 core chains and a ring chain, every chain shifts | 16 chains of 668 to 669 flops, ring chain of 115, all shift |
| Cells | planned 50,000 (ceiling 100,000) | 35,007 after synthesis, 54,367 placed |
| Power of the workload, TT | | 110.4 mW, of which the macros 94 mW by the specification's figures |

Timing that rests on the SRAM macros uses their typical-only views with a 10% derate, and the drop uses the specification's macro powers, so these figures are estimates.

## What is closed and what is open

Closed:

* Specification, interface, integration notes and the design-review table in `doc/`, with the two faults that the protocol models found in the link rules (an init guard after a core reset, and an acknowledgement of every received duplicate).
* The six cases of a second review of the plan (*Design review*, S1 to S6). Five were already settled by the specification and have directed bench checks. The sixth, a host that restarts its link alone, is now handled: init flits are requests or answers, a request while the link is up restarts it and abandons the commands the block holds, and the link comes up again after the guard once the abandoned reads have returned. The protocol model checks the new rules and fails without each of them.
* RTL at full size with all 11 macros; the testbench of twelve runs against a reference model, in Verilator and in the simulator; the protocol models (`make model`).
* The flow from the generated technology set-up to GDS and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of both modes), and CI.
* The whole sign-off in both modes, and every own check: scan shift, the four-state reset check, SLVT share, floorplan targets, RC correlation and stage margins.

Open and known weaknesses:

* One mutant survives: the choice of staging ring when both can be read, which no rule at the ports fixes (see *Verification of the host-link terminator*).
* Hold buffering is heavy: about 13,500 hold buffers, most on the PHY and controller input paths, where the minimum input delay of 0 from the mean clock arrival meets a tree of about 300 ps with its 5% derate.
* The receive port registers are placed at the south edge but not at their lanes (median 43 um, at most 174 um from their pins along the edge). The worst setup path of the block, +7.0 ps, is one of them (run *signoff-6*).
* The protocol model of the host's restart is cut down to stay under five minutes: one read, one restart, no write outstanding at the restart and no controller port register. The bench's restart phase covers the write and the port (see *Protocol models of the host-link terminator*).
* The receive port's clock-gate enable, driven straight from `phy_rx_valid`, is the worst setup endpoint after placement; it keeps its gate (run *placement*).
* No ECO stage was needed: the routed layout met every limit, so none has been run.
* The power figure uses activity from a simulation without cell delays, so glitch power is left out.

There is no pending row in `signoff/`: nothing fails.

## Building

The tools the project needs are the sign-off command `signoff`, the team's synthesis, layout, simulation and equivalence tools (their versions and the step each runs are in [tools/README.rst](tools/README.rst)), OpenROAD, Verilator, KLayout with its Python module, Rumur for the protocol models, Python 3 and Tcl. The ASAP7 kit is read from `$PDK_ROOT` and `$FLOW_HOME`; nothing of it is copied into the repository.

| Command | Result |
|---|---|
| `.ci/run` | The test command of CI: installs what it uses and runs `make ci` |
| `make ci` | Testbench, coverage and mutants through the sign-off command; synthesis and layout through placement with their gates; equivalence of the placed netlist with the RTL; the early sign-off of the placed layout; the floorplan and scan checks and their planted-fault twins |
| `make` | Every result from the committed files: technology set-up, synthesis, equivalence, layout through detailed route, GDS and the hand-off views |
| `make signoff` | `make`, then the whole sign-off (`signoff run signoff/hlt.toml`) and the project's own checks |
| `make bench`, `make bench-sim` | The testbench runs in Verilator and in the simulator |
| `make model` | The protocol models (outside CI, about four minutes) |
| `make own-checks` | Scan shift through every chain, four-state reset check, SLVT share, floorplan targets on the final layout, RC correlation and stage margins |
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
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review, verification and protocol models |
| `views/` | Hand-off views written by `make release-views`: abstract, Liberty at SS, TT and FF, and the constraints of both modes |
| `runs/` | The table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs written for the project's own checks, including the planted faults |
