Percheron-ADF runs
==================

Every run that decided something is listed here, with a short record beside it. Timing is at SS (0.63 V, 100 C) in the func mode at 943 ps, with 5% derates, 30 ps setup uncertainty and, before the clock trees, ideal clocks and estimated parasitics. Figures that rest on the SRAM models' single (typical) timing view or on their estimated power are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - T1
     - adf_table, 6 extractors
     - synthesis
     -
     -
     -
     -
     -
     - 2,214 (19,828 cells)
     - `Extractor count <table_extractors.rst>`_
   * - T2
     - adf_table, 8 extractors, all Vt mapped
     - global placement
     - 0
     - 0
     -
     -
     -
     -
     - `Threshold mapping <table_threshold.rst>`_
   * - T3
     - adf_table, 8 extractors, RVT mapped
     - global placement
     - 0 (+83.6)
     - 0
     - +19.8
     -
     -
     - 2,465
     - `Tie cells on the slice <table_ties.rst>`_
   * - T4
     - adf_table, extractor fields placed by the partition
     - global placement
     - 0 (+103.9)
     - 0
     - +19.4
     -
     -
     - 2,474 (23,962 instances)
     - `Tie cells on the slice <table_ties.rst>`_
   * - P1
     - percheron_adf, first floorplan 312 x 208 um
     - detailed placement
     - 0 (+48.3)
     - 0
     - -0.4
     -
     -
     - 1,402 top, 55.1% flat
     - `First top placement <top_place.rst>`_
   * - R1
     - adf_table, routed
     - sign-off
     - 0 (+7.8)
     - 0
     - +6.5 at FF
     - 0
     - 0
     - 2,720 (23,649 cells)
     - `Routed partition <table_route.rst>`_
   * - R1c
     - adf_table, routed, confirming whole run
     - SIGNOFF PASS
     - 0 (+7.8)
     - 0
     - +6.5 at FF
     - 0
     - 0
     - 2,720 (23,649 cells)
     - `Routed partition <table_route.rst>`_
   * - R2
     - percheron_adf, format SRAMs stacked in two channels
     - global route
     - -163.5
     - -1,851.7
     - -13.0 at FF
     - 0 (500 um detours)
     -
     - 1,727 (12,214 cells)
     - `Routed top <top_route.rst>`_
   * - R3
     - percheron_adf, stacked, write masks on one tie cell
     - global route
     - -3.3 after the tree
     - -4.9
     - +3.2 at FF
     - 887
     -
     - 1,609 (11,474 cells)
     - `Routed top <top_route.rst>`_
   * - R4
     - percheron_adf, one format SRAM at each end of two channels
     - clock tree
     - -1.8
     - -2.1
     - -43.0 at FF
     -
     -
     -
     - `Routed top <top_route.rst>`_
   * - R5
     - percheron_adf, as R4 with relays and gated leaves moved with their gates
     - sign-off
     - -146.7
     - -1,364.2
     - -14.3 at FF, -26.0 at SS
     - 0
     - 512 (sampled)
     - 1,652 (11,456 cells)
     - `Routed top <top_route.rst>`_
   * - R7
     - percheron_adf, R5 with calibrated taps, south format registers moved, narrower power via stacks (outside the committed flow)
     - global route, stopped in repair
     - -107.1
     - -458.9
     - -101 before repair
     - 0 (60 passes)
     -
     -
     - `Routed top <top_route.rst>`_
   * - R8
     - percheron_adf, R5 with narrower power via stacks, 10 threads (outside the committed flow)
     - sign-off
     - -126.7
     - -678.4
     - -15.7 at FF, -27.9 at SS
     - 0
     - 0 beyond stock (sampled)
     - 1,713 (12,453 cells)
     - `Routed top <top_route.rst>`_
   * - R9
     - percheron_adf, format SRAMs beside their tables, fitted wire estimates, M7 power straps (commit b04daf5, copy of the tree, partition routed at its new width before its ECO)
     - ECO, layout checks
     - +27.9 after ECO (+9.7 routed)
     - 0
     - +1.5 at FF, +21.0 at SS after ECO
     - 0
     - M4 rules at one partition edge (sampled), drop 1.14%
     - 1,606 (11,038 cells)
     - `Format SRAMs beside their tables <top_floorplan.rst>`_
   * - C1
     - adf_table at 54% channel logic, clean build of commit 38b37ff (``make signoff``, 8 threads)
     - sign-off, with ECO
     - -11.1
     - -26.4
     - +9.8 at FF
     - 0
     - 0
     - 2,730 (23,787 cells)
     - `Format SRAMs beside their tables <top_floorplan.rst>`_
   * - C1
     - percheron_adf, same build, format SRAMs beside their tables
     - sign-off, with ECO
     - +21.4
     - 0
     - -14.4 at FF, -3.0 at SS
     - 0
     - M4 markers from a via cell merged with the top's (sampled)
     - 1,603 (11,071 cells)
     - `Format SRAMs beside their tables <top_floorplan.rst>`_
   * - P11
     - adf_table, C1's partition with two ECO rounds (commit 9ff8aff)
     - sign-off
     - +25.1
     - 0
     - +10.2 at FF
     - 0
     - thousands (routing and deck, after the second round)
     - 2,730
     - `Format SRAMs beside their tables <top_floorplan.rst>`_
   * - R10
     - percheron_adf, format SRAM grid (commit b6a325f), three ECO rounds
     - part of sign-off
     - +2.0 (flow)
     - 0
     - -8.0 at FF
     - 0
     - routing errors after the rounds; deck not run
     - 1,604 (11,061 cells)
     - `Format SRAMs beside their tables <top_floorplan.rst>`_
   * - C1m
     - percheron_adf, C1 merged with renamed partition vias (commit 4226e4f)
     - lvs and drc
     - as C1
     - as C1
     - as C1
     - 0
     - 0 beyond stock (sampled)
     - as C1
     - `Format SRAMs beside their tables <top_floorplan.rst>`_
   * - P12
     - adf_table, C1's routed partition with the ECO of commit 05a6a41 (setup repaired to 50 ps)
     - ECO, extracted in the session
     - -8.0 (+22.3 after SLVT swaps in a later session)
     - -14.1
     - +10.4 at FF
     - 0
     -
     - 2,730
     - `ECO closure <eco_closure.rst>`_
   * - R11
     - percheron_adf, C1's routed top with the ECO of commit 05a6a41 (extraction read before the SDC)
     - ECO, extracted in the session
     - +9.8
     - 0
     - -39.1 at FF (a port register moved up the tree)
     - 0
     -
     - 1,612 (11,189 cells)
     - `ECO closure <eco_closure.rst>`_
   * - R12
     - percheron_adf, C1's routed top with the ECO of commit c7188e9
     - slack and clocks of sign-off
     - +9.9
     - 0
     - +6.5 at FF
     - 0
     -
     -
     - `ECO closure <eco_closure.rst>`_
   * - C2
     - adf_table, clean build of commit c7188e9, fast-forwarded to ff44cee before any ECO stage (``make signoff``, 8 threads), stopped after the partition
     - sign-off of the partition
     - +22.3 after SLVT swaps
     - 0
     - +10.4 at FF
     - 0
     - 4,798 Min_Area on M2 and other routing errors, 11,648 V1.M2.EN.2 and other deck markers (database written after extraction)
     - 2,731
     - `ECO closure <eco_closure.rst>`_
   * - X1
     - adf_table, C1's partition after its ECO, written before and after ``extract_parasitics`` in one session
     - routing check
     -
     -
     -
     -
     - before: none; after: 4,793 Min_Area on M2 and others
     -
     - `ECO closure <eco_closure.rst>`_
   * - C3
     - adf_table, clean build of commit 076b6af (``make signoff``, 8 threads)
     - SIGNOFF PASS (in ``make signoff``, record compared)
     - +22.3
     - 0
     - +10.4 at FF
     - 0
     - 0
     - 2,731 (23,786 cells)
     - `ECO closure <eco_closure.rst>`_
   * - C3
     - percheron_adf, same build
     - SIGNOFF OPEN in the confirming whole run on C3's build (29 passed, open on ir: VSS 1.014%)
     - +14.0
     - 0
     - +9.8 at FF, +19.9 at SS
     - 0
     - 0 beyond stock (sampled)
     - 1,646 (11,648 cells)
     - `ECO closure <eco_closure.rst>`_
   * - C3 flat
     - both levels flat in sta, C3's netlists and extractions
     - flat timing
     - -26.7
     -
     - +9.8 at FF
     -
     -
     -
     - `ECO closure <eco_closure.rst>`_
   * - R13
     - percheron_adf on C3's partition, partition pins by the measured register arrival, delay chain, channel M5 pairs
     - top sign-off, ``--only`` ten checks
     - -14.2
     - -14.2
     - +7.0 at FF
     - 0
     - 0 beyond stock (sampled)
     - 1,643 (11,652 cells)
     - `Partition clock alignment <flat_alignment.rst>`_
   * - T2
     - percheron_adf on C3's partition, leaf re-hangs on BUFx16f
     - clock tree
     - -11.3
     - -11.3
     - +9.7 at FF
     -
     -
     - 1,563 (10,554 cells)
     - `Partition clock alignment <flat_alignment.rst>`_
   * - T3
     - percheron_adf on C3's partition, tap slew counted, ECO aligns both ways
     - top whole run with ``--record``: 28 passed, ir failed on its stale pending row alone
     - +8.9
     - 0
     - +10.8 at FF, +25.5 at SS
     - 0
     - 0 beyond stock (sampled)
     - 1,755 (13,179 cells)
     - `Partition clock alignment <flat_alignment.rst>`_
   * - T3 flat
     - both levels flat in sta, T3's top and C3's partition
     - flat timing
     - +18.3
     -
     - +0.2 at FF (shift), +5.4 at FF (func)
     -
     -
     -
     - `Partition clock alignment <flat_alignment.rst>`_
   * - C5
     - adf_table, clean build (``make signoff``, 8 threads, flow of commit b86627f)
     - SIGNOFF PASS (in ``make signoff``, record compared)
     - +22.3
     - 0
     - +10.4 at FF
     - 0
     - 0
     - 2,731 (23,786 cells)
     - `Partition clock alignment <flat_alignment.rst>`_
   * - C5
     - percheron_adf, same build
     - SIGNOFF PASS (in ``make signoff``, record compared)
     - +8.9
     - 0
     - +10.8 at FF, +25.5 at SS
     - 0
     - 0 beyond stock (sampled)
     - 1,755 (13,179 cells)
     - `Partition clock alignment <flat_alignment.rst>`_
   * - C5 flat
     - both levels flat in sta, C5's netlists and extractions
     - flat timing
     - +18.3
     -
     - +0.2 at FF (shift), +5.4 at FF (func)
     -
     -
     -
     - `Partition clock alignment <flat_alignment.rst>`_
   * - C6
     - adf_table, release 1.0 (``make signoff``, 8 threads, commit 4279cb5, no change during the run)
     - SIGNOFF PASS (in ``make signoff`` and with ``--release``)
     - +22.3
     - 0
     - +10.4 at FF
     - 0
     - 0 (sampled)
     - 2,731 (23,786 cells)
     - `Release 1.0 <release_1_0.rst>`_
   * - C6
     - percheron_adf, same build
     - SIGNOFF PASS (in ``make signoff`` and with ``--release``)
     - +8.9
     - 0
     - +10.8 at FF, +25.5 at SS
     - 0
     - 0 (sampled)
     - 1,755 (13,179 cells)
     - `Release 1.0 <release_1_0.rst>`_
   * - C6 flat
     - both levels flat in sta, C6's netlists and extractions
     - flat timing
     - +18.3
     -
     - +0.2 at FF (shift), +5.4 at FF (func)
     -
     -
     -
     - `Release 1.0 <release_1_0.rst>`_
   * - C7
     - adf_table, release 1.0.1 (``make signoff``, 8 threads, commit 6500af5, no change during the run)
     - SIGNOFF PASS
     - +22.3
     - 0
     - +10.4 at FF
     - 0
     - 0 (sampled)
     - 2,731 (23,786 cells)
     - `Release 1.0.1 <release_1_0_1.rst>`_
   * - C7
     - percheron_adf, same build
     - SIGNOFF PASS
     - +8.9
     - 0
     - +10.8 at FF, +25.5 at SS
     - 0
     - 0 (sampled)
     - 1,755 (13,179 cells)
     - `Release 1.0.1 <release_1_0_1.rst>`_
   * - C7 flat
     - both levels flat in sta, C7's netlists and extractions, SEQ libraries with the mended clock gate arc
     - flat timing
     - +18.3
     -
     - +5.4 at FF (func and shift)
     -
     -
     -
     - `Release 1.0.1 <release_1_0_1.rst>`_

The record `Hit capture and SRAM input timing <capture_and_sram.rst>`_ covers review findings R10 and R11 on runs T4 and P1.

Hold figures before the clock trees are at SS with ideal clocks and only show that no path is a bare wire; hold is judged at FF after the trees.
