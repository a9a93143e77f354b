Release 1.0
===========

Release 1.0 of Percheron-ADF is commit 4279cb5. It was built by run C6, one ``make signoff NUM_CORES=8`` in a fresh clone of that commit with build/ and HOME empty and nothing else running on the machine. The clone was not changed while the run went on. The run started at 11:48:30 UTC on 2026-12-26, ended at 14:20:39 UTC (9,128 s) and ``make`` exited with 0. Its peak memory was 14.4 GB. The commits after 4279cb5 change only documents and add ``scripts/drc_windows.py``, which no make target runs, so a build of a later commit gives the release's results.

Results
-------

``make signoff`` runs the sign-off of the partition and of the top and then the project's own checks. Its lines:

.. code-block:: text

   SIGNOFF PASS adf_table: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS percheron_adf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   XCHECK PASS 4000 cycles after a reset of 9
   XCHECK PASS 4000 cycles after a reset of 9
   SCAN PASS 38 chains, 8330 flops, longest 223
   FLAT PASS func SS: setup 18.3 ps, hold 18.9 ps
   FLAT PASS bist SS: setup 18.3 ps, hold 18.9 ps
   FLAT PASS shift SS: setup 4571.3 ps, hold 11.9 ps
   FLAT PASS func FF: setup 145.8 ps, hold 5.4 ps
   FLAT PASS bist FF: setup 145.8 ps, hold 5.4 ps
   FLAT PASS shift FF: setup 4718.3 ps, hold 0.2 ps
   TARGETS PASS 16 targets

The two XCHECK lines are the four-state check on the RTL and on the routed netlists. Every check of the sign-off that applies passed at both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - adf_table
     - percheron_adf
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - pass
   * - size, equiv, rtl, structure, crossings
     - pass
     - pass
   * - placement, macros, grid, routing, power, ir
     - pass
     - pass
   * - drc, lvs
     - pass (36 of 126 windows)
     - pass (141 of 704 windows)
   * - corners, parasitics, slack, clocks, electrical
     - pass
     - pass
   * - sdc, constrained, exceptions, record
     - pass
     - pass
   * - levels, goals
     - not applicable (no hardened block, no bounded goal)
     - pass
   * - frozen, antenna, rebuilt, faults
     - not applicable
     - not applicable

The main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - adf_table
     - percheron_adf
   * - Setup WNS at SS
     - +22.3 ps
     - +8.9 ps
   * - Hold WNS at SS, TT and FF
     - +39.2, +21.2 and +10.4 ps
     - +25.5, +18.0 and +10.8 ps
   * - Cells placed and routed
     - 23,786
     - 13,179
   * - Cell area
     - 2,731 um2
     - 1,755 um2
   * - Static drop (estimated macro power)
     - 0.47%
     - 0.73% on VDD, 0.57% on VSS
   * - Power at the workload (estimated macro power)
     - 28.3 mW
     - 146.1 mW with the four partitions
   * - Router violations
     - 0
     - 0

The targets check gave a flat utilization of 53.78%, channels of 9.954, 4.818 and 9.954 um, an SLVT share of 1.66%, and a drop summed over both levels of 1.131% on VDD and 1.047% on VSS. The bench gave a hit-to-operand latency of 7 cycles, a lookup rate of 1.0 per table per cycle and a BIST run of 5,137 cycles, and the BIST passed in the gate-level simulations of both routed netlists.

Release bars
------------

After ``make signoff``, ``signoff run --release`` ran on both levels on the same build, each with its own ``--out``, from 14:22 UTC. Both gave SIGNOFF PASS with the same checks and figures as above (the partition in 362 s, the top in 793 s).

Agreement with run C5
---------------------

C6 reproduced the clean build C5 (flow of commit b86627f, whose flow inputs equal those of 4279cb5). The final netlists and DEF files of both levels are the same bytes. The GDS files differ in bytes but hold the same layout, as KLayout's layout comparison (``LayoutDiff``) reported for both levels. The sign-off reports differ only in the time that each check took. The README's figures, which name C5 and C6, are therefore those of the release run.

Hand-off views
--------------

``make handoff HANDOFF_RUN=C6`` wrote the views from C6's databases and ended with ``HANDOFF PASS 17 views``. ``make handoff-check-fault`` passed (``handoff-check rejects the slow fast view``), and ``make pin-order`` wrote doc/pins.rst again, which differs from C5's only in the run that it names.

The sessions that write the Liberty views time the top without port drivers and report a worst hold slack of -5.9 ps at SS. The path was read in a session of its own on C6's databases. It runs from ``cfg_in_data[35]``, with the minimum input delay of 0 counted from the reference register ``u_operand.operand3[232]`` (431.7 ps), to ``u_agent.slot_data[0][35]``, clocked at 490.2 ps. With no driver the port switches in 0 ps at 0 ps slew, and with the SDC's ``BUFx4_ASAP7_75t_R`` the same path has +26.2 ps, since the driver adds 34 ps and its slew 10 ps more. The figure therefore belongs to the ideal port of that session and not to the block. The sessions at TT and FF, read in the same way, give -0.9 and -0.2 ps on the same path, and +18.0 and +10.8 ps as the worst hold slack with the SDC's drivers, the figures of sign-off.

The session that writes the shift SDC reports a worst hold slack of -3.2 ps at FF on the same path, read in the same way. It loads all three corners and writes into the file the reference register nearest the mean arrival in that session (``u_agent.cfg_out_data[23]``), which clocks 44 ps before the capture register at FF. Sign-off picks the reference register in each corner's own run and gives +10.8 ps there. doc/integration.rst tells the chip what this means for ``percheron_adf_shift.sdc``.

Further DRC draws
-----------------

The sign-off runs the DRC deck on a sample of windows. Eight more draws (``signoff run --only drc --seed N`` for N from 1 to 8, each with its own ``--out``) ran on each level of C6 after the release bars, and every one passed with no marker outside the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows a draw
     - Windows of the die
     - Distinct windows in the nine draws
   * - adf_table
     - 36
     - 126
     - 69
   * - percheron_adf
     - 141
     - 704
     - 442

The distinct windows were counted by ``$PYTHON_EXE scripts/drc_windows.py`` over the window clips of the nine draws, a clip being told apart by the extent of its shapes on each layer. Two clips with the same extents on every layer would count once, so the count is a lower bound. The draws repeat many windows, and the partition's count grew by only seven over its last four draws. The other windows were never checked.

Open items
----------

- The DRC deck has run on 442 of the top's 704 windows and on 69 of the partition's 126, never on the whole die.
- The flat hold in shift at FF is +0.2 ps, less than one buffer.
- The top holds 3,184 hold buffers against C3's 1,539, since the paths from the partitions to the top lost the 30 ps of hold at FF that the late partitions had given them.
- No simulation has held both routed netlists together with cell and wire delays.
- The Liberty views rest on the SRAM models' single typical view and are estimates. Their arcs were not compared with flat timing.
- The shift SDC of the hand-off keeps one reference register for every corner, and with it ``cfg_in_data[35]`` misses hold at FF by 3.2 ps against a launch with no delay.
- The two levels' flow scripts repeat code (the scan stitching, the stage reports, the ECO session preambles), as the ``duplicates`` command lists. It was left in place, since any change to a flow script after the release would rebuild both levels.
- The mutant survivors listed in doc/verification.rst are argued by reading, not tested.
