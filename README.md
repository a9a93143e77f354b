# Percheron-ADF

Percheron-ADF is the action data fetch block of one match-action stage of a switch ASIC. Every cycle it takes a hit from each of four match units (action ID, line index, byte offset), reads the table's format entry and its 512-bit action line, rotates, masks and extracts the entry's fields, and returns them on a 1,024-bit operand bus seven cycles later, or raises a fetch error four cycles after the hit. It is built in ASAP7 for 943 ps (1.06 GHz) at the SS corner. Each of its four hardened table partitions (`adf_table`) holds four 256x128 action SRAMs, and the top (`percheron_adf`) holds the four 128x64 format SRAMs, the operand register, an in-band configuration agent and the memory BIST controller. It has full scan with clock gating.

![Top level after placement, run P1](runs/top_place.png)

The design is **not signed off**. The partition `adf_table` was routed (0 DRC markers) and its whole `signoff run` (run R1) passed every check but `record`, whose figures that run wrote to runs/signoff.csv; a confirming whole run was not made after that. Both levels are placed at 943 ps with timing met at SS before clock trees. The partition's flow now continues through scan stitching, clock tree, routing and views (`make table`), but no routed database from the committed flow has been signed off yet, and the top's back end is still to come. Until then a whole `signoff run` of either level fails on its layout, timing and deck checks, which signoff/pending lists.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | Ports, registers, timing and request handling, as seen from outside |
| doc/plan.rst | Units, pipeline, partition interface and budgets, sizes, floorplan, clock, power |
| doc/design_review.rst | Review findings with their fixes and covers |
| doc/test.rst | BIST, scan and functional patterns for production test |
| runs/README.rst | Table of runs with a record of each decisive one |

## Targets and results

Measured figures name the run (runs/README.rst) and the commit that gave them. Timing figures are at SS with 5% derates and 30 ps setup uncertainty; before the clock trees they use ideal clocks and estimated parasitics. Figures that rest on the SRAM models' typical-only views are estimates.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Clock, setup at SS | 943 ps, WNS >= 0 | partition +7.8 ps routed and extracted; top +48.3 ps placed with ideal clocks | R1 7a134f0, P1 6219713 | partition met, top open |
| Hold at FF | >= 0 | partition +6.5 ps routed; top not run | R1 7a134f0 | partition met, top open |
| Hit to operand latency | 8 cycles at most | 7 cycles | bench, 6276733 | met |
| Lookup rate | 1 per table per cycle | 1.0 | bench workload, 6276733 | met |
| BIST cycles | 12,000 at most | 5,137 | bench bist, 6276733 | met |
| Cells per partition | about 24,000 planned | 23,178 synthesized, 23,962 placed instances | T4, a3271e9 | met |
| Utilization, flat | 53% at RTL freeze | 55.1% at the first floorplan (312 x 208 um) | P1, 6219713 | open (outline fixed at freeze) |
| Channels between partitions | 10 um at most | 10 um | P1, 6219713 | met |
| Scan chains | 250 flops at most, none across a partition | partition 7 chains of 222 or 223 flops, stitched; top 10 planned (211 at most), not stitched yet | R1 7a134f0 | partition met, top open |
| SLVT share | 25% of cells at most | partition 0.2% (47 of 23,649) routed | R1 7a134f0 | partition met, top open |
| Static IR drop | 2.5% per rail (1.5% partition, 1.0% top) | partition 0.74% (estimated macro power); top not run | R1 7a134f0 | partition met, top open |
| Bench coverage | 90% lines and branches | partition 100% and 100%, top 100% and 99.5% | sign-off coverage, 6276733 | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 27 of 30 and 15 of 20, top 29 of 30 and 20 of 20 | sign-off mutants, 6276733 | met |

Open items with their figures stand in signoff/pending.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through global placement with `signoff run --early` on its database, the top's synthesis with `signoff run --early` on its netlist, and scripts/check_targets.tcl on the placed partition (and on a copy with one bank turned R90, which it must reject).

Other targets: `make synth-adf_table`, `floorplan-adf_table`, `place-adf_table`, `abstract-adf_table`, `sram-timing-adf_table`, `cts-adf_table`, `grt-adf_table`, `route-adf_table`, `final-adf_table`, `table`, `hit-timing-percheron_adf`, `signoff` (both whole sign-off runs and the project's own checks, described in doc/signoff.rst), and the top's `synth-percheron_adf`, `floorplan-percheron_adf`, `place-percheron_adf`. Each stage is redone only when the content of its inputs changes. Builds go to build/, which may be a link to a cache folder.

## Tools

The sign-off is the installed `signoff` command (version 1.6d); only its SIGNOFF PASS signs a level off. The flow uses OpenROAD and the OpenROAD flow scripts with their ASAP7 platform ($FLOW_HOME), Yosys with read_slang, Verilator 5 for the testbench, Icarus Verilog for the four-state reset check, and Python 3 with pytest for the reference model.
