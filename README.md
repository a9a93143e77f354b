# Percheron-ADF

Percheron-ADF is the action data fetch block of one match-action stage of a switch ASIC. Every cycle it takes a hit from each of four match units (action ID, line index, byte offset), reads the table's format entry and its 512-bit action line, rotates, masks and extracts the entry's fields, and returns them on a 1,024-bit operand bus seven cycles later, or raises a fetch error four cycles after the hit. It is built in ASAP7 for 943 ps (1.06 GHz) at the SS corner. Each of its four hardened table partitions (`adf_table`) holds four 256x128 action SRAMs, and the top (`percheron_adf`) holds the four 128x64 format SRAMs, the operand register, an in-band configuration agent and the memory BIST controller. It has full scan with clock gating.

![Routed top level, run C6](runs/top_route.png)

Release 1.0.1 is commit 6500af5. It was built by run C7, one `make signoff NUM_CORES=8` in a fresh clone of that commit with build/ and HOME empty, which ran for 9,033 s and ended with exit 0. The partition gave SIGNOFF PASS and the top SIGNOFF PASS, each with its record compared (27 and 29 checks passed, the lock comparison having no locked limits beside the clone), and both passed again under the release bars (`signoff run --release`, 28 and 30 checks, lock included). The project's own checks pass: the four-state check on the RTL and on both routed netlists, the bench on both routed netlists joined (48 runs from four register starts), the scan chains (38 chains, 8,330 flops, longest 223), the flat timing of both levels in every mode at SS and FF, and the targets check (16 targets). `make handoff` wrote every view from C7's databases and checked it (HANDOFF PASS 23 views, HANDOFF PASS 9 SDC files within 1 ps of sign-off, VIEWS PASS 54 figures, HARNESS PASS). C7 gave the netlists and DEF of release 1.0 (run C6, commit 4279cb5) byte for byte and the same GDS layout, and runs/release_1_0_1.rst records the release. The RTL is frozen at commit c1fa1ab.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | Ports, registers, timing and request handling, as seen from outside |
| doc/plan.rst | Units, pipeline, partition interface and budgets, sizes, floorplan, clock, power |
| doc/design_review.rst | Review findings with their fixes and covers |
| doc/test.rst | BIST, scan and functional patterns for production test |
| doc/integration.rst | The block as the chip sees it: views, outline, pins, clock, power, partition budgets |
| doc/pins.rst | Pin order of each edge, generated from the routed top |
| runs/README.rst | Table of runs with a record of each decisive one |
| runs/release_1_0.rst | Release 1.0: the build, each check's result and the open items |
| runs/release_1_0_1.rst | Release 1.0.1: the joined netlist simulation, views and SDC checked against flat timing and sign-off, the LEF harness, the shared flow code |

## Targets and results

Measured figures name the run (runs/README.rst) and the commit that gave them. Timing figures are at SS with 5% derates and 30 ps setup uncertainty; before the clock trees they use ideal clocks and estimated parasitics. Figures that rest on the SRAM models' typical-only views are estimates.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Clock, setup at SS | 943 ps, WNS >= 0 | partition +22.3 ps; top +8.9 ps (routed, ECO, extracted); flat +18.3 ps in func and bist | C6 4279cb5 | met |
| Hold at SS, TT and FF | >= 0 | partition +39.2 / +21.2 / +10.4 ps; top +25.5 / +18.0 / +10.8 ps; flat +18.9 ps at SS and +5.4 ps at FF in every mode | C7 6500af5 | met |
| Port registers from the mean clock arrival | 47.2 ps at most | partition 34.9 ps; top 31.1 ps | C6 4279cb5 | met |
| Slew, capacitance, fanout | within the Liberty and SDC limits | no pin over at either level | C6 4279cb5 | met |
| Hit to operand latency | 8 cycles at most | 7 cycles | C6 (bench) | met |
| Lookup rate | 1 per table per cycle | 1.0 | C6 (bench workload) | met |
| BIST cycles | 12,000 at most | 5,137 | C6 (bench) | met |
| BIST on the routed netlist | passes | passes at both levels (gate-level bench) and on both routed netlists joined, at zero delay | C7 6500af5 | met |
| Cells per partition | about 24,000 planned | 23,173 synthesized, 23,786 placed and routed | C6 | met |
| Die area | 67,437.5 um2 at most | 67,437 um2 (317.5 x 212.4 um) | C6 4279cb5 | met |
| Utilization, flat | 53% at RTL freeze | 53.8% placed | C6 4279cb5 | met |
| Channels between partitions | 10 um at most | 9.954, 4.818 and 9.954 um; edge slots 9.960 and 9.972 um | C6 4279cb5 | met |
| Scan chains | 250 flops at most, none across a partition | 38 chains (10 top, 7 in each partition), 8,330 flops, longest 223, all shift in the gate-level simulation | C6 4279cb5 | met |
| SLVT share | 25% of cells at most | 1.7% over both levels | C6 4279cb5 | met |
| Static IR drop | 2.5% per rail (1.5% partition, 1.0% top) | partition 0.47%; top 0.73% VDD, 0.57% VSS; summed 1.13% VDD and 1.05% VSS (estimated macro power) | C6 4279cb5 | met |
| DRC | no class of error beyond a stock block's | none at either level (the deck on 442 of the top's 704 windows and 69 of the partition's 126, in nine draws) | C6 4279cb5 | met |
| LVS | layout matches | passes at both levels | C6 4279cb5 | met |
| Bench coverage | 90% lines and branches | partition 100% and 100%, top 100% and 99.5% | C6 | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 80%, top 100% and 100% | C6 | met |

## Closed and open

Closed: every target in the table above, the sign-off of both levels and the flat timing across them, BIST on the routed netlists, and the hand-off (views from `make handoff`, doc/integration.rst, doc/test.rst and doc/pins.rst). Release 1.0.1 closed these items of release 1.0:

- Both routed netlists now run together in the project's bench with every run from four register starts (`make joined-sim`, part of `make signoff`), and give the RTL bench's figures (run C7).
- The Liberty views are written from both levels flat, so their clock tree paths reach the partitions' registers, and `make handoff-views` compares every port group's arcs with flat timing at SS, TT and FF. The differences are named in doc/integration.rst (Views against flat timing), and the largest is that the views carry no derate, which makes them optimistic by 15 to 44 ps (VIEWS PASS 54 figures, run C7).
- The hand-off SDC files are written per mode and corner, and each gives sign-off's worst setup and hold slacks within 1 ps (`make handoff-check`, run C7). Release 1.0's shift file is rejected there.
- The LEF is placed, routed and timed in a harness outside the flow (`make handoff-harness`, run C7).
- The flat hold in shift at FF read +0.2 ps in release 1.0 because the timer passed no rising edge through the kit's clock gates held open by `scan_en`. With the clock gate views of `scripts/clock_gate_views.sh` it is +5.4 ps, as in func (run C7).
- The code that the two levels' flow scripts repeated lies in flow/lib, with the layout unchanged (each changed stage rerun from C6's inputs, and C7 as a whole).

Open (runs/release_1_0_1.rst lists every open item):

- The simulation of the joined netlists with the delays of the extraction (`make joined-sdf`) does not pass. Icarus, the only simulator here that reads SDF, cannot build the project's bench, evaluates no timing check and rejects the 2,090 wires across partition pins, and with its own ports-only bench the control outputs read X after reset at SS and FF (signoff/pending, doc/signoff.rst).
- The DRC deck has run on 442 of the top's 704 windows and on 69 of the partition's 126 (nine draws each), never on the whole die.
- The Liberty views rest on the SRAM models' typical-only timing and are estimates, and they carry no on-chip variation derate.
- The mutants that survive are argued by reading in doc/verification.rst, not tested.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state check, the partition flow through global placement with `signoff run --early` on its database, the top's synthesis with `signoff run --early` on its netlist, the top's floorplan on the placed partition's views, and scripts/check_targets.tcl on the placed partition and on the top's floorplan (and on a copy with one bank turned R90 and one with a format SRAM moved to the south end of its channel, which it must reject).

Other targets: `make synth-adf_table`, `floorplan-adf_table`, `place-adf_table`, `abstract-adf_table`, `sram-timing-adf_table`, `cts-adf_table`, `grt-adf_table`, `route-adf_table`, `final-adf_table`, `eco-adf_table`, `table`, `hit-timing-percheron_adf`, `signoff` (both whole sign-off runs and the project's own checks, described in doc/signoff.rst), and the top's `synth-percheron_adf`, `floorplan-percheron_adf`, `place-percheron_adf`, `cts-percheron_adf`, `grt-percheron_adf`, `route-percheron_adf`, `final-percheron_adf`, `eco-percheron_adf` and `top` (the top to GDS and its ECO against the routed partition's views, which `table` writes), `handoff` (the hand-off views into build/handoff, then `handoff-check`, `handoff-views` and `handoff-harness`), `pin-order` (doc/pins.rst from the final top), `joined-sim` and `joined-sdf` (the joined routed netlists at zero delay and with the SDF), `clock-gate-views` (the SEQ libraries that the project's own timing reads), and the bad-input targets `signoff-faults`, `handoff-check-fault`, `handoff-check-fault-sdc`, `handoff-check-fault-spef`, `handoff-views-fault` and `handoff-harness-fault`. The top's early sign-off in CI reads the views of the placed partition (`-D table_views=build/adf_table/views`). Each stage is redone only when the content of its inputs changes. Builds go to build/, which may be a link to a cache folder.

## Tools

The sign-off is the installed `signoff` command (version 1.6d); only its SIGNOFF PASS signs a level off. The flow uses OpenROAD and the OpenROAD flow scripts with their ASAP7 platform ($FLOW_HOME), Yosys with read_slang, Verilator 5 for the testbench and the joined netlist simulation, Icarus Verilog for the four-state reset check and the SDF simulation, and Python 3 with pytest for the reference model.
