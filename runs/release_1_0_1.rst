Release 1.0.1
=============

Release 1.0.1 of Percheron-ADF is commit 6500af5. It keeps the layout of release 1.0 and adds the simulation of both routed netlists together, Liberty views written from both levels flat and compared with flat timing, hand-off SDC files for every corner, a harness that places and routes the LEF, and the flow code that both levels share in flow/lib. The RTL is the one frozen at commit c1fa1ab.

It was built by run C7, one ``make signoff NUM_CORES=8`` in a fresh clone of 6500af5 with build/ and HOME empty. The clone was not changed while the run went on. The run started at 20:21:54 UTC on 2026-12-26, ended at 22:52:27 UTC (9,033 s) and ``make`` exited with 0. Its peak memory was 14.8 GB. ``make handoff``, its bad-input targets and ``make pin-order`` then ran on the same build, and ``make signoff-faults`` after them.

Results
-------

``make signoff`` runs the sign-off of the partition and of the top and then the project's own checks. Its lines:

.. code-block:: text

   SIGNOFF PASS adf_table: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS percheron_adf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   XCHECK PASS 4000 cycles after a reset of 9
   XCHECK PASS 4000 cycles after a reset of 9
   JOINED PASS 48 runs, 12 tests from 4 starts, figures equal to the RTL bench's, 110 s
   SCAN PASS 38 chains, 8330 flops, longest 223
   FLAT PASS func SS: setup 18.3 ps, hold 18.9 ps
   FLAT PASS bist SS: setup 18.3 ps, hold 18.9 ps
   FLAT PASS shift SS: setup 4563.2 ps, hold 18.9 ps
   FLAT PASS func FF: setup 145.8 ps, hold 5.4 ps
   FLAT PASS bist FF: setup 145.8 ps, hold 5.4 ps
   FLAT PASS shift FF: setup 4707.1 ps, hold 5.4 ps
   TARGETS PASS 16 targets

The two XCHECK lines are the four-state check on the RTL and on the routed netlists. The JOINED line is the bench on both routed netlists joined. The lock check had nothing to compare, since no copy of the locked limits stood beside the clone when the run started, so it is counted as not applicable there and the partition passed 27 checks and the top 29, against 28 and 30 in C6. ``signoff lock`` in the same clone with the locked limits beside it then gave ``LOCK PASS``, and so did the lock check of the release bars below. Every other check gave the verdict of C6.

The figures of both sign-off runs equal those of release 1.0 (runs/release_1_0.rst): setup +22.3 ps in the partition and +8.9 ps in the top at SS, hold +10.4 and +10.8 ps at FF, 23,786 and 13,179 cells, 0 router violations, and the static drops of 0.47% and 0.73% (VDD) and 0.57% (VSS), which rest on estimated macro power.

Agreement with run C6
---------------------

Every database, netlist, DEF and SDC file that the flow writes into its results folders (80 files over both levels, before and after the ECO, the final ``6_final.v``, ``6_final.def`` and ``6_final.odb`` among them) is the same bytes as C6's, and so are the netlists of both sign-off runs. The SPEF files differ only in their ``*DATE`` line. The GDS files (``6_final.gds`` of both levels and the partition's ``6_final_merge.gds``) differ in bytes but hold the same layout, as KLayout's layout comparison (``LayoutDiff``, in ``$PYTHON_EXE``) reported. Every figure of both sign-off reports equals C6's, apart from the time of the RTL simulation. The figures of release 1.0 in the README therefore hold for release 1.0.1.

Release bars and lock
---------------------

After ``make signoff``, ``signoff lock`` and ``signoff run --release`` on both levels ran on the same build, each level with its own ``--out`` and 4 threads, with a copy of the locked limits placed beside the clone (outside it) during the top's sign-off run. ``signoff lock`` gave ``LOCK PASS``. Both levels gave SIGNOFF PASS under the release bars, the partition with 28 checks passed in 636 s and the top with 30 in 1,421 s, the lock check among them, with the figures of the runs above.

Hand-off views
--------------

``make handoff HANDOFF_RUN=C7`` wrote every view from C7's databases and ended with ``HANDOFF PASS 23 views``, ``HANDOFF PASS 9 SDC files``, ``VIEWS PASS 54 figures at SS TT FF`` and ``HARNESS PASS``. Its LEF, Liberty views, SDC files and netlists are the same bytes as those that the same scripts wrote from C6's databases before the run. ``make pin-order HANDOFF_RUN=C7`` wrote doc/pins.rst again, which differs from release 1.0's only in the run that it names. Two notes of the hand-off's ``README.txt`` in this release are wrong: they say that the Liberty views are written from the routed top and that ``VDD`` and ``VSS`` appear in them as inputs, while the views are written from both levels flat and hold no supply pins. ``flow/handoff/readme.tcl`` was corrected after the release commit, and the procedure with which the SDC writer and its check read the mended clock gate views moved into ``flow/handoff/timing_view.tcl``, after which the shift file at FF was written again with the same bytes.

New checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result in C7
   * - Both routed netlists in the bench, zero delay
     - ``make joined-sim``, in ``make signoff``
     - ``JOINED PASS 48 runs``, figures equal to the RTL bench's
   * - Flat timing with the mended clock gate views
     - ``make flat-timing``, in ``make signoff``
     - ``FLAT PASS`` in every mode, shift hold +5.4 ps at FF
   * - Liberty views against flat timing
     - ``make handoff-views``, in ``make handoff``
     - ``VIEWS PASS 54 figures at SS TT FF``
   * - SDC files against sign-off, netlist and SPEF against sign-off's
     - ``make handoff-check``, in ``make handoff``
     - ``HANDOFF PASS 23 views``, ``HANDOFF PASS 9 SDC files, worst slacks within 1 ps of sign-off``
   * - LEF and Liberty in a harness
     - ``make handoff-harness``, in ``make handoff``
     - ``HARNESS PASS route, drc and timing at SS FF``
   * - Bad inputs of the hand-off checks
     - ``make handoff-check-fault``, ``handoff-check-fault-sdc``, ``handoff-check-fault-spef``, ``handoff-views-fault``, ``handoff-harness-fault``
     - each rejected its bad input (``handoff-check rejects the slow fast view``, ``... the three-corner shift SDC``, ``... a top SPEF that sign-off did not time``, ``handoff-views rejects the late rst_n setup arc``, ``handoff-harness rejects a pin under the obstructions``)
   * - Bad inputs of the sign-off checks, ``joined-sim-fault`` among them
     - ``make signoff-faults``
     - every check failed on its bad input with the expected message, exit 0
   * - Joined netlists with the SDF
     - ``make joined-sdf``, outside ``make signoff``
     - fails (open item below), run on C6's netlists only

Joined netlist simulation. ``make joined-sim`` builds the project's bench in Verilator around the top's routed netlist with the routed partition netlist in all four instances and the SRAM models, and runs every run of the bench from the four register starts of sign-off's gate-level runs. In C7 all 48 runs passed in 110 s with the RTL bench's figures (lookup rate 1.0, hit-to-operand latency 7 cycles, BIST 5,137 cycles). The kit's flop models are built on a table (``altos_dff``) with which Verilator passes data through two chained flops on one edge, so the simulation copies replace the table by an edge-triggered register, and the check fails where a table is left. ``make joined-sim-fault`` fails a copy of the top netlist with ``slice_data[0]`` of ``u_table2`` inverted (workload run) and a copy with the BIST fail flag of bank 0 of ``u_table1`` held at 0 (``bist_fault_all``).

Clock gate views. The kit's clock gates give their falling ``CLK`` to ``GCLK`` arc the condition ``(ENA) + (!ENA * SE)``, and OpenSTA then passes no rising edge through a gate that ``scan_en`` holds open. Release 1.0's flat timing read the kit's files and gave +0.2 ps of hold in shift at FF. ``scripts/clock_gate_views.sh`` writes copies of the SEQ libraries without that condition on the arc, which flat timing and the hand-off read. On C6's netlists flat timing then gave a shift hold of +5.4 ps at FF and +18.9 ps at SS, the func figures, and a shift setup of 4,707.1 ps at FF and 4,563.2 ps at SS.

Liberty views. ``flow/handoff/liberty.tcl`` writes each corner's view in OpenSTA from both levels flat, read as flat timing reads them, without the SDC's drivers and loads. Release 1.0's views kept the 10 fF sign-off load inside their clock-to-output tables, so the chip's own load counted twice (about 17 ps on ``hit_error`` at SS). The ``min_clock_tree_path`` now ends at an action SRAM clock pin (362.4 ps at SS, against 125.5 ps at the partition clock pin in release 1.0), and the ``max_clock_tree_path`` at a flop of the top (526.1 ps). ``make handoff-views`` compares 18 figures a corner with flat timing. Every difference lies within the causes named in doc/integration.rst (Views against flat timing). The largest is that ``write_timing_model`` sets the session's derates aside, so the views are optimistic by 15 to 44 ps. ``make handoff-views-fault`` fails a view whose ``rst_n`` setup arc is 20 ps later.

SDC files. Sign-off picks the reference register of the port delays again at each corner (``u_operand.operand3[232]`` at SS, ``u_operand.operand2[13]`` at TT, ``u_operand.operand2[7]`` at FF), so the hand-off holds one SDC file per mode and corner, each written with its corner alone loaded. ``make handoff-check`` times the routed top with each file at its corner, as sign-off does, and every file gave sign-off's worst setup and hold slacks within 0.01 ps. The shift file of release 1.0, written again by ``tests/cases/three_corner_sdc.tcl``, gives a worst hold slack of -4.1 ps at FF against +10.8 ps at sign-off and is rejected (``make handoff-check-fault-sdc``). The -3.2 ps that release 1.0 gave for that file came from the kit's clock gate views. ``make handoff-check`` also requires the hand-off netlist to be sign-off's and the top's SPEF to hold sign-off's extraction, which ``make handoff-check-fault-spef`` tests with one net's capacitance changed.

LEF harness. ``make handoff-harness`` places the block FIXED in a harness die with one flop outside each edge, routes each flop to a pin of the block on its edge on M2 to M7 and times the harness with the views at SS and FF. In C7 the router reached all four pins from outside the outline on M4 and M5 with no violation, and with the harness's flops clocked at the block's mean clock arrival the worst setup and hold slacks were +585.6 and +171.1 ps at SS and +756.0 and +93.2 ps at FF (estimates, since they rest on the Liberty views). A flop clocked at the block's ``clk`` pin instead misses hold on the block's inputs by 221 ps at SS and 152 ps at FF, which is why the chip's tree must be balanced to the mean arrival. The harness's database is written before ``extract_parasitics``, since a database written after it read back with 63 spacing and minimum area faults that the routed harness did not have, as run C2 had found for the partition. ``make handoff-harness-fault`` moves ``cfg_in_data[35]`` under the block's obstructions and the router then finds no access point for it.

Flow scripts. The scan flop swap and stitching, the frame of the stage reports, the routed report, the clock arrival procedures, the opening of the clock scripts once the tree is built, the opening and the writing of the ECO sessions and the layout picture now stand once in flow/lib (``scan.tcl``, ``timing.tcl``, ``reports.tcl``, ``eco.tcl``) and are called by both levels. Before C7, every stage whose scripts changed was run again from C6's own input database at 8 threads and gave C6's databases, netlists and DEF byte for byte, with the same GDS layout under KLayout's comparison.

.. list-table::
   :header-rows: 1

   * - Stage
     - adf_table
     - percheron_adf
   * - floorplan
     - 54 s, equal
     - 114 s, equal
   * - place (scan swap and stitching)
     - 302 s, equal
     - 428 s, equal
   * - cts
     - 339 s, equal
     - 877 s, equal
   * - grt
     - 166 s, equal
     - 127 s, equal
   * - final
     - 131 s, equal
     - 171 s, equal
   * - ECO
     - 1,639 s, equal
     - 1,598 s, equal

Detailed routing sources none of the changed scripts and was not run again there. The partition's ``scan_chains.txt`` differs in the wording of one comment line, which no script reads. The loop that ranks clock taps by their nearest load was left in each level's clock script, since the two levels count different loads and a shared version would change the partition's behaviour on a net without load. ``duplicates`` still lists eight pairs, none of them among the code named above.

Open items
----------

- The joined netlists with the delays of the extraction (``make joined-sdf``) do not pass. Icarus, the only simulator here that reads SDF, cannot build the project's bench, so ``tests/sdf_tb.sv`` drives the block by its ports. It annotated every ``IOPATH`` and 272,634 of 274,724 wires, rejected the 2,090 wires across partition pins, and evaluates no timing check. Its control outputs read X from cycle 12 after reset at SS and FF until the time-out. The X stays with the clock of the block led by its mean clock arrival and without the rejected wires, and it goes when the SDF holds no ``INTERCONNECT`` entry (a 20-cycle window at SS then passes), so it comes with Icarus's wire delays. These runs were made on C6's netlists, which C7 repeats (Percheron-ADF sign-off checks, section Joined netlists with delays). The item stands in signoff/pending.
- The DRC deck has run on 442 of the top's 704 windows and on 69 of the partition's 126, never on the whole die.
- The Liberty views carry no derate and rest on the SRAM models' single typical view, so they are estimates. The comparison's cause ranges were measured on C6 and C7's layout.
- The harness connects four of the block's pins.
- The top holds 3,184 hold buffers against C3's 1,539 (release 1.0).
- The mutant survivors listed in doc/verification.rst are argued by reading, not tested.
