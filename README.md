# Percheron-ADF

Percheron-ADF is the action data fetch block of one match-action stage of a switch ASIC. Every cycle it takes a hit from each of four match units (action ID, line index, byte offset), reads the table's format entry and its 512-bit action line, rotates, masks and extracts the entry's fields, and returns them on a 1,024-bit operand bus seven cycles later, or raises a fetch error four cycles after the hit. It is built in ASAP7 for 943 ps (1.06 GHz) at the SS corner. Each of its four hardened table partitions (`adf_table`) holds four 256x128 action SRAMs, and the top (`percheron_adf`) holds the four 128x64 format SRAMs, the operand register, an in-band configuration agent and the memory BIST controller. It has full scan with clock gating.

![Routed top level, run C3](runs/top_route.png)

The partition signs off, and the top and the flat timing across both levels do not, so the design is **not signed off**. One `make signoff NUM_CORES=8` ran from a clean clone with build/ and HOME empty (run C3, 8,524 s, started from commit 076b6af and fast-forwarded before the top's ECO to 1b91633, whose changes touch no flow input). In it the partition gave SIGNOFF PASS (28 checks, its record row compared), and the top passed 28 checks and failed levels, since the partition's run had judged a different copy of its GDS than the one the top merges, with its record row still to be written. With the partition's sign-off pointed at the merged copy (commit fe5c2fa) and the top's row written by a whole run with `--record` on C3's build, both whole runs were made again on C3's build. The partition gave SIGNOFF PASS again. The top passed every check but ir (SIGNOFF OPEN in the confirming run, 29 checks passed, record compared), whose drop on VSS came to 1.014% against its 1.0% share (0.998% in the two runs before, in which the levels check had not accepted the partition's run and the partitions' own power, 113 mW of the block's 146.0 mW, was left out); the drop summed over both levels stays within 2.5%. The project's own checks on C3: the scan chains trace and shift (38 chains, 8,330 flops, longest 223), the four-state check and the targets check pass, and the flat timing of both levels misses setup by 26.7 ps at SS on the hit capture of table 0. Flat, the budgets count from a register about 70 ps later than the top's own mean, because the top's tree places each partition's clock pin for the midpoint of the views' clock tree range (286.5 ps from the pin at SS) while the partition's registers arrive 344.6 ps after it on average. Both fixes need a new build of the top and were not run in this session. signoff/pending lists the misses, and runs/eco_closure.rst records the runs. The RTL is frozen at commit c1fa1ab.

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

## Targets and results

Measured figures name the run (runs/README.rst) and the commit that gave them. Timing figures are at SS with 5% derates and 30 ps setup uncertainty; before the clock trees they use ideal clocks and estimated parasitics. Figures that rest on the SRAM models' typical-only views are estimates.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Clock, setup at SS | 943 ps, WNS >= 0 | partition +22.3 ps; top +14.0 ps (routed, ECO, extracted); flat -26.7 ps in func and bist on the hit capture of table 0 | C3 076b6af | met at each level, missed flat |
| Hold at SS, TT and FF | >= 0 | partition +39.2 / +21.2 / +10.4 ps; top +19.9 / +13.5 / +9.8 ps; flat +39.2 ps at SS and +9.8 ps at FF | C3 076b6af | met |
| Port registers from the mean clock arrival | 47.2 ps at most | partition 34.9 ps; top 36.1 ps | C3 076b6af | met |
| Slew, capacitance, fanout | within the Liberty and SDC limits | no pin over at either level | C3 076b6af | met |
| Hit to operand latency | 8 cycles at most | 7 cycles | C3 (bench) | met |
| Lookup rate | 1 per table per cycle | 1.0 | C3 (bench workload) | met |
| BIST cycles | 12,000 at most | 5,137 | C3 (bench) | met |
| BIST on the routed netlist | passes | passes at both levels (gate-level bench) | C3 076b6af | met |
| Cells per partition | about 24,000 planned | 23,173 synthesized, 23,786 placed and routed | C3 | met |
| Die area | 67,437.5 um2 at most | 67,437 um2 (317.5 x 212.4 um) | C3 076b6af | met |
| Utilization, flat | 53% at RTL freeze | 53.8% placed | C3 076b6af | met |
| Channels between partitions | 10 um at most | 9.954, 4.818 and 9.954 um; edge slots 9.960 and 9.972 um | C3 076b6af | met |
| Scan chains | 250 flops at most, none across a partition | 38 chains (10 top, 7 in each partition), 8,330 flops, longest 223, all shift in the gate-level simulation | C3 076b6af | met |
| SLVT share | 25% of cells at most | 1.6% over both levels | C3 076b6af | met |
| Static IR drop | 2.5% per rail (1.5% partition, 1.0% top) | partition 0.47%; top 0.77% VDD, 1.014% VSS in the last whole run (0.998% in the two before); summed 1.17% VDD and 1.47% VSS in C3's targets check (estimated macro power) | C3 076b6af | top missed on VSS, sum met |
| DRC | no class of error beyond a stock block's | none at either level (the top's deck on 141 of its 704 windows) | C3 076b6af | met |
| LVS | layout matches | passes at both levels | C3 076b6af | met |
| Bench coverage | 90% lines and branches | partition 100% and 100%, top 100% and 99.5% | C3 | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 80%, top 100% and 100% | C3 | met |

Open items with their figures stand in signoff/pending. The four-state reset check passed on the RTL and on the routed netlists of C3, and the targets check passed all 16 targets on C3.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the four-state check, the partition flow through global placement with `signoff run --early` on its database, the top's synthesis with `signoff run --early` on its netlist, the top's floorplan on the placed partition's views, and scripts/check_targets.tcl on the placed partition and on the top's floorplan (and on a copy with one bank turned R90 and one with a format SRAM moved to the south end of its channel, which it must reject).

Other targets: `make synth-adf_table`, `floorplan-adf_table`, `place-adf_table`, `abstract-adf_table`, `sram-timing-adf_table`, `cts-adf_table`, `grt-adf_table`, `route-adf_table`, `final-adf_table`, `eco-adf_table`, `table`, `hit-timing-percheron_adf`, `signoff` (both whole sign-off runs and the project's own checks, described in doc/signoff.rst), and the top's `synth-percheron_adf`, `floorplan-percheron_adf`, `place-percheron_adf`, `cts-percheron_adf`, `grt-percheron_adf`, `route-percheron_adf`, `final-percheron_adf`, `eco-percheron_adf` and `top` (the top to GDS and its ECO against the routed partition's views, which `table` writes), `handoff` (the hand-off views into build/handoff) and `pin-order` (doc/pins.rst from the final top). The top's early sign-off in CI reads the views of the placed partition (`-D table_views=build/adf_table/views`). Each stage is redone only when the content of its inputs changes. Builds go to build/, which may be a link to a cache folder.

## Tools

The sign-off is the installed `signoff` command (version 1.6d); only its SIGNOFF PASS signs a level off. The flow uses OpenROAD and the OpenROAD flow scripts with their ASAP7 platform ($FLOW_HOME), Yosys with read_slang, Verilator 5 for the testbench, Icarus Verilog for the four-state reset check, and Python 3 with pytest for the reference model.
