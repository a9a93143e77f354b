Percheron-ADF sign-off checks
=============================

Percheron-ADF is signed off by the ``signoff`` command, which is run on the partition ``adf_table`` and then on the top ``percheron_adf``. It judges each level on its own. The checks described here cover what it leaves out: the state of the control outputs after reset, the scan chains as stitched, timing across the partition edge, and the floorplan, power and test targets of the Percheron-ADF implementation plan. Each check is a short script under ``scripts/`` with a make target in ``signoff.mk``, and each exits with a non-zero status on a miss. A check whose inputs are missing fails and names the missing file.

Running
-------

``make signoff`` builds both levels through the targets ``table`` and ``top``, runs ``signoff run`` on the partition and then on the top, and then runs every check below. All of them run even when an earlier one fails, and the target fails if any of them failed. Every tool is limited to ``NUM_CORES`` threads (4 by default).

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Inputs
   * - ``xcheck``
     - Four-state reset check on the RTL
     - ``rtl/``, ``tb/models/``
   * - ``xcheck-netlist``
     - The same check on the final netlists
     - ``layout/final.v`` of both sign-off runs
   * - ``joined-sim``
     - Bench on both routed netlists together, at zero delay
     - ``layout/final.v`` of both sign-off runs, ``tb/``
   * - ``scan-chains``
     - Scan chain trace and shift simulation
     - ``6_final.v`` of both flow results
   * - ``flat-timing``
     - Flat timing of both levels
     - ``layout/final.v`` and ``parasitics/*.spef`` of both sign-off runs
   * - ``signoff-targets``
     - Floorplan, power and test targets
     - Sign-off reports, placed databases, scan report
   * - ``signoff-faults``
     - Every check on its bad input
     - ``tests/cases/``

The sign-off runs are read from ``build/signoff/adf_table`` and ``build/signoff/percheron_adf``. Other runs can be named with ``TABLE_RUN`` and ``TOP_RUN``, and other scan-inserted netlists with ``TABLE_SCAN_NETLIST`` and ``TOP_SCAN_NETLIST``.

Four-state reset check
----------------------

``scripts/xcheck.sh`` simulates ``tests/xcheck_tb.sv`` around ``percheron_adf`` in Icarus Verilog (``-g2012``), built from the RTL with the SRAM and clock gate models of ``tb/models/``, or with ``--netlist TOP.v TABLE.v`` from the two netlists with the kit's cell models. Every SLVT and LVT cell is simulated by its RVT model, which has the same function. Cells without pins (fill, tap and decap cells) are dropped from the simulation copies of the netlists, because the kit has no model for some of them. The simulation fails when it stops without printing its verdict.

The testbench holds ``rst_n`` low for 9 cycles, the minimum reset of the Percheron-ADF interface manual (section Reset), with every other input at 0. It then drives random hits on all four tables, random flits with random ``cfg_out_ready`` for 4,000 cycles, and samples the control outputs at every falling clock edge. A write of the table-enable register is turned into a write of the status register, because an enabled table would read format entries that were never written.

.. list-table::
   :header-rows: 1

   * - Output
     - Judged
   * - ``hit_error``, ``op_valid``, ``cfg_in_ready``, ``cfg_out_valid``
     - In every cycle after reset
   * - ``cfg_out_head``
     - From the first cycle with ``cfg_out_valid`` high

``cfg_out_head`` holds its value and is undefined after power-up until the first flit leaves (interface manual, section Reset), so it is judged only from then on. The run must also send at least one flit out, or the check fails. An X or Z on a judged output is printed with its cycle (``cycle 1: cfg_out_valid is unknown``), and the run ends with ``XCHECK PASS`` or ``XCHECK FAIL``.

Joined netlist simulation
-------------------------

``scripts/joined_sim.py`` runs the project's testbench (``tb/percheron_adf_tb.sv``) on the top's final netlist with the partition's final netlist as the module of ``u_table0`` to ``u_table3``, at zero delay. The gate-level runs of the sign-off take one level as a netlist and the other from RTL, so this is the functional run of both routed netlists together. The bench is built by Verilator (``--binary --timing``) from the bench files of ``design.json``, the SRAM and clock gate models of ``tb/models`` and the kit's cell models. Every SLVT and LVT cell is simulated by its RVT model, and cells without pins are dropped, as in the four-state check.

Two more changes are made to the simulation copies. The kit's flops are built on the table ``altos_dff``, and in Verilator such a flop takes the new value of the flop ahead of it on the same clock edge, so the table is replaced by an edge-triggered register. The check fails when a cell of either netlist still holds a table. The partition's SRAM instances ``u_bank<b>/u_macro`` are renamed ``u_bank<b>.u_macro``, because the bench places its SRAM faults by the scope ``u_table<t>.u_bank<b>.``.

Every run of the bench in ``design.json`` is made from each of the four register starts of the sign-off's gate-level runs. A random start also fills the SRAM models and the bench's uninitialised variables and reseeds ``$urandom``.

.. list-table::
   :header-rows: 1

   * - Start
     - Runtime options
   * - ``seed1``, ``seed2``, ``seed3``
     - ``+verilator+rand+reset+2 +verilator+seed+N``
   * - ``ones``
     - ``+verilator+rand+reset+1 +verilator+seed+1``

A run passes when it exits with status 0, its last line is ``BENCH PASS`` and it prints no ``BENCH FAIL``, ``%Error`` or failed assertion. A run that has not ended after 300 s fails. The same target builds the RTL bench and runs each test once from reset. Every ``FIGURE`` line of a netlist run must equal that of the RTL run, which covers ``lookup_rate`` and ``hit_latency_cycles`` of the workload and ``bist_cycles`` of the BIST run. The script prints one line per run and ends with ``JOINED PASS`` or ``JOINED FAIL``. Runs are made ``NUM_CORES`` at a time.

``make joined-sim`` writes to ``build/joined_sim``. ``JOINED_OUT`` names another folder, and ``JOINED_TOP_NETLIST`` and ``JOINED_TABLE_NETLIST`` other netlists (by default ``layout/final.v`` of the two sign-off runs). On the netlists of run C6 with 4 threads, the netlist bench built in 103 to 109 s, the 48 runs took 14 s (2.3 s the longest), and the target took 131 to 135 s. The largest process used 1.2 GB, and the build's four compilers together about 8 GB.

The simulation is two-state and has no delays, so it shows neither unknown values nor timing. The four-state check covers the first, and the flat timing the second.

Joined netlists with delays
---------------------------

``make joined-sdf`` is meant to simulate the same joined netlists with the delays of each level's extraction. It is not part of ``make signoff``, because it does not pass. ``scripts/joined_sdf.tcl`` reads both levels as the flat timing does, with ``flow/sdc/percheron_adf.sdc`` in the func mode and propagated clocks, and writes one SDF a corner with ``write_sdf``. ``scripts/joined_sdf.sh`` builds ``tests/sdf_tb.sv`` around the netlists in Icarus Verilog (``-gspecify -ginterconnect``, ``-Tmax`` at SS and ``-Tmin`` at FF) and annotates the SDF with ``$sdf_annotate``, at a clock period of 943 ps. Icarus is the only simulator here that reads SDF, and it cannot build the project's testbench (it has no unpacked structures), so ``tests/sdf_tb.sv`` drives the block through its ports alone. It runs a BIST with its status read by flits, a workload window of 300 cycles of hits on every table against format entries and lines that it wrote, and a BIST with a stuck bit at word 60 of bank 1 of table 1, which must read ``0000_0020_003C_005A``.

Icarus needs copies of the models and of the SDF, which the script writes into its output folder. The copies are in ps (Icarus ignores the SDF's ``TIMESCALE``), LVT and SLVT cell types are renamed to RVT, an escaped dot in a name becomes ``/``, the SRAM models get a path from the clock to the read data so that the 218 ps access applies, and every ``COND`` entry and every bit of a bus path is merged into one ``IOPATH`` with the least early and the largest late figure, since Icarus stops reading the file at the first ``COND`` that holds ``~`` and cannot annotate one bit of a bus path.

On C6's netlists the SDF holds 108,340 cells, 533,669 ``IOPATH`` entries (245,661 after the merge) and 274,724 ``INTERCONNECT`` entries. Icarus annotated every ``IOPATH`` and 272,634 of the wires at both corners. It rejected the 2,090 wires that cross a partition pin ("Could not find intermodpath"), among them wires of 34 to 127 ps into the partitions' input buffers, so those paths run early in the simulation. Icarus 13 evaluates no timing check. Its compiler turns every ``$setuphold``, ``$recovery``, ``$hold`` and ``$width`` of the kit's models into a plain copy, and its SDF reader skips the ``TIMINGCHECK`` entries, so no setup or hold limit is checked. The block's clock leads the testbench's clock by the mean clock arrival at the top's registers (482 ps at SS, 285 ps at FF, ``--lead``), as a chip tree balanced to that mean would clock it, so that inputs change and outputs are sampled at the times from which the port budgets count.

At both corners the control outputs of the block read X from cycle 12, just after reset (``hit_error`` and ``op_valid`` of every table, ``cfg_out_valid``), and the runs stopped at their time-out, about 25 minutes of each spent in the annotation. The cause was not found. These runs on C6's netlists narrow it down:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - No SDF, built with ``-gspecify``, 20-cycle workload window
     - ``SDF BENCH PASS``
   * - No SDF, whole run with both BIST runs, clock lead of 482 ps
     - ``SDF BENCH PASS`` (11,590 cycles)
   * - SDF at SS and FF, no clock lead
     - X from cycle 12, stopped at 3,000 s
   * - SDF at SS and FF, clock lead of 482 and 285 ps
     - X from cycle 12, stopped at 7,000 s
   * - SDF at SS and FF without the 2,090 wires across partition pins, 20-cycle window
     - X from cycle 12, stopped at 3,600 s
   * - SDF at SS without the partition pin wires and the 9,937 wires of the clock network, 20-cycle window
     - X from cycle 12, stopped at 3,600 s
   * - SDF at SS without any ``INTERCONNECT`` entry, 20-cycle window
     - ``SDF BENCH PASS`` (1,032 cycles)

The X therefore comes with Icarus's wire delays on the data nets (``INTERCONNECT``, ``-ginterconnect``), and not with the cell delays, the clock network's wires, the wires it rejects or the testbench's timing. ``make joined-sdf-fault`` (one cell on the path to ``slice_data[0]`` of ``u_table0`` slowed by 1,000 ps, ``tests/cases/slow_path.py``) was never run, since the clean run does not pass.

Scan chains
-----------

``scripts/scan_chains.py`` reads the partition netlist alone, or with ``--top`` the top netlist with the partition netlist as the module of its four instances. Each chain is traced back in the netlist from its ``scan_out`` port, through buffers, inverters and the SI to QN arc of each ``SDFH`` flop, to the ``scan_in`` port it starts from. At the top, partition chains are followed into the partition module and out again. The trace fails when a chain meets any other cell, an undriven net or a loop.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
   * - Chain k runs from ``scan_in[k]`` to ``scan_out[k]``
     - Every chain
   * - Flops a chain
     - 250 at most
   * - Levels a chain
     - One. Chains 0 to 9 hold top flops, chains 10+7t to 16+7t flops of ``u_table``\ t
   * - Flops on no chain
     - None

When the trace passes, the netlists are simulated in Icarus Verilog with the kit's cell models and the SRAM models, with ``scan_en`` at 1, every other input at 0 and ``clk`` at 10 ns. A random bit enters every ``scan_in`` at each falling edge, and ``scan_out[k]`` must repeat the bit of ``scan_in[k]`` exactly L cycles later, L being the traced length, complemented when the chain holds an odd number of inversions. The run lasts 64 cycles beyond the longest chain, and cells without pins are dropped from the simulation copies as in the four-state check. A random stream fails at a length that is one off in either direction.

The script prints one row per chain (level, flops, inversion, shift result) and ends with ``SCAN PASS`` or ``SCAN FAIL``. ``--report`` writes ``scan_chains`` and ``scan_chain_length`` (the longest chain) once every chain is traced.

Flat timing
-----------

``scripts/flat_timing.tcl`` times both levels in one OpenSTA session for each mode and corner. It reads the final netlists of the two sign-off runs and links ``percheron_adf`` with ``adf_table`` as a module, reads the top's SPEF and the partition's SPEF once for each instance (``read_spef -path u_table0`` to ``u_table3``), and sources ``flow/sdc/percheron_adf.sdc`` with ``SIGNOFF_MODE`` set. Clocks are propagated and the analysis is on-chip variation.

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Parasitics
   * - ``SS``
     - Kit cells at SS (RVT, LVT, SLVT), SRAM views
     - ``parasitics/SS.spef``
   * - ``FF``
     - Kit cells at FF (RVT, LVT, SLVT), SRAM views
     - ``parasitics/FF.spef``

The modes are ``func``, ``bist`` and ``shift``. The action SRAMs are derated by 10% early and late in the session, as the partition SDC does, since the top SDC does not name them. The reading of both levels lies in ``scripts/flat_read.tcl``, which the hand-off's Liberty sessions and the comparison of the views source too.

The SEQ libraries are read from copies that ``make clock-gate-views`` writes into ``build/liberty`` (``scripts/clock_gate_views.sh``). The kit's clock gates give their falling arc from ``CLK`` to ``GCLK`` the condition ``(ENA) + (!ENA * SE)``, and with it OpenSTA passes no rising edge through a gate that ``scan_en`` holds open, so in shift the registers behind the gates were timed wrongly. The copies drop that condition from the arc alone. Release 1.0 read the kit's own files and gave +0.2 ps of hold in shift at FF, which came from that reading. With the copies the shift mode gives the func mode's hold at FF.

A SPEF of a flat layout whose names hold a slash is written with the divider ``|``. Such a file is read from a copy with the divider ``/`` and every slash escaped, because ``read_spef -path`` misses the names of the original.

Each session fails when a file is missing, when any driver has no parasitics, when no setup or hold path is timed, or when the worst setup or hold slack is negative. The make target prints the worst setup and hold slack of each mode and corner in ps.

Targets
-------

``scripts/signoff_targets.py`` compares each target with its limit and prints a table of value, limit and result. A missing report or figure fails its row. The floorplan figures come from ``scripts/check_targets.tcl``, which the target ``floorplan-targets`` runs on the placed databases of both levels.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Source
   * - Flat utilization
     - 56% (the 53% of the outline plus 3 points, as in ``check_targets.tcl``)
     - ``utilization_flat_pct`` of the top's placement report
   * - Channel widths (three)
     - 10 um each
     - ``channel_1_um`` to ``channel_3_um`` of the same report
   * - Faults of ``check_targets.tcl``
     - 0 at each level
     - ``faults`` of each level's report
   * - Pin sides and pin layers
     - Pass at each level
     - Pin lines of each level's log
   * - Routing layers
     - Pass at each level (M6 in the partition, M7 in the top)
     - Routing layer lines of each level's log
   * - SLVT share
     - 25% of all cells
     - Kit cells of both final netlists, each partition counted four times
   * - Static drop on each rail
     - 2.5% of the supply, partition and top added
     - Items ``drop/NET`` of the ``ir`` check in both ``report.json``
   * - Hit to operand latency
     - 8 cycles
     - ``bench_max_hit_latency_cycles`` of the top's ``report.json``
   * - BIST run
     - 12,000 cycles
     - ``bench_max_bist_cycles`` of the top's ``report.json``
   * - Longest scan chain
     - 250 flops
     - ``scan_chain_length`` of the scan report

The figure ``ir_drop_pct`` gives only the worst rail of a level, so the drop of each rail is read from the items of the ``ir`` check. A run whose report lacks ``ir_drop_pct`` fails the drop rows.

Bad inputs
----------

``make signoff-faults`` runs every check on a bad input and passes only if each check fails with the message below.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected message
   * - ``xcheck-fault``
     - ``tests/cases/lost_reset.patch`` removes the reset of ``cfg_out_valid`` from a copy of the RTL
     - ``cfg_out_valid is unknown``
   * - ``joined-sim-fault``
     - ``tests/cases/partition_output.py`` inverts ``slice_data[0]`` of ``u_table2`` where the top netlist takes it (workload run)
     - ``test=workload seed1 FAIL`` with ``table 2 hit of cycle ...: slice ..., expected``
   * - ``joined-sim-fault``
     - The same script holds ``bist_fail[0]`` of ``u_table1`` at 0 (``bist_fault_all`` run, which has a fault in every SRAM)
     - ``test=bist_fault_all seed1 FAIL`` with ``read data flit 0:``
   * - ``scan-chains-fault``
     - ``tests/cases/cross_links.py`` swaps the scan inputs of the middle flops of partition chains 0 and 1
     - ``scan_out[0] is fed from scan_in[1]``
   * - ``flat-timing-fault``
     - ``tests/cases/slow_cells.sdc`` adds a late cell derate of 1.5 to the top SDC (func, SS)
     - ``FLAT FAIL func SS: negative slack``
   * - ``signoff-targets-fault``
     - ``tests/cases/all_slvt.py`` turns every cell of the partition's final netlist into SLVT
     - ``SLVT share of the cells`` with ``FAIL``

The bad inputs of the scan, timing and target checks are made from the real results, so those targets need the builds and sign-off runs too.
