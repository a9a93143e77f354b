Percheron-ADF test description
==============================

Percheron-ADF is tested in production by its memory BIST, by full scan, and by at-speed functional patterns through the configuration port. This description gives the chip's test team what each method needs and what it covers.

Memory BIST
-----------

The BIST tests all 20 macros at once: the 16 action banks (``fakeram_256x128``, 256 words of 128 bits, four in each partition) and the four format tables (``fakeregfile_128x64``, 128 words of 64 bits, in the top). It runs at the functional clock of 943 ps with ``scan_en`` low and ``rst_n`` high, and it is driven and read entirely by configuration flits.

.. list-table::
   :header-rows: 1

   * - Macro m
     - Memory
     - Instance
   * - 4t+b (0 to 15)
     - Action bank b of table t
     - ``u_table``\ t, ``u_bank``\ b\ ``/u_macro``
   * - 16+t (16 to 19)
     - Format table of table t
     - ``u_hit``\ t\ ``.u_format.u_macro``

The algorithm is March C- (w0 up; r0, w1 up; r1, w0 up; r0, w1 down; r1, w0 down; r0 up), first with a checkerboard background (bit i of word a is (i + a) mod 2) and then with a solid one, one operation a cycle over 256 addresses. The format tables take part in addresses 0 to 127 of each sweep. The run takes 5,120 cycles plus the drain of the compare pipeline, and leaves every word at zero, so every format entry reads as invalid afterwards.

The comparators read the first data flop behind each macro, so the BIST covers the macro, its read path to that flop, the input multiplexers on their BIST side, and the collars.

BIST procedure
~~~~~~~~~~~~~~

The tester sends requests on ``cfg_in`` of the first stage of the chain and receives them on ``cfg_out`` of the last. A request for the stage at position h along the chain (0 for the first) carries hop count h in bits [63:58] of its header, and every stage before it decreases the count by one. Headers below are given for h = 0, and h << 58 is added for any other stage. A header is a flit with ``cfg_in_head`` high, and a data flit has it low. The header fields are given in the interface manual, section Header flit.

.. list-table::
   :header-rows: 1

   * - Step
     - Flits sent (head, data)
     - Flits returned
     - Cycles
   * - 1. Start
     - 1, ``0112_8000_0000_0000`` (write, length 1, target 5); 0, ``0000_0000_0000_0001``
     - 1, ``0192_8000_0000_0000`` (done set); 0, ``0000_0000_0000_0001``
     - 2 flits. The run starts when the stage executes the request, which also clears the table enables and the status register
   * - 2. Poll
     - 1, ``0003_0000_0000_0000`` (read, target 6)
     - 1, ``0093_0000_0000_0000`` (done set, length 1); 0, status word
     - 1 flit out, 2 back, repeated until bit 1 (done) of the status word is set
   * - 3. Result
     - None, the last poll holds it
     - Status word as in the table below
     - Done is set within the time given in the interface manual, section Memory BIST
   * - 4. Restore
     - Writes of every format entry and action word, then a write of ``0112_0000_0000_0000`` (write, length 1, target 4) with data ``0000_0000_0000_000F``
     - Each request with done set
     - Lookups resume

Poll reads are executed at once, also while the BIST runs. To wait without polling, the tester can send a table-enable write after the start and a status read behind it. Table-enable writes wait for the end of the run, and every request behind them waits too, so the status read returns the final status. A second start during a run is ignored and returned as executed.

.. list-table::
   :header-rows: 1

   * - Status word
     - Meaning
   * - ``0000_0000_0000_0001``
     - Running, no failure so far
   * - ``0000_0000_0000_0006``
     - Done and passed
   * - Bits 1 and 3 set (lowest digit ``A``)
     - Done and failed. Bits [8:4] give the first failing macro m, bits [23:16] its word address, and bit 32+m of bits [51:32] is set for every macro that failed (sticky)

For example, a single stuck bit at word 0x3C of bank 1 of table 1 (macro 5) reads as ``0000_0020_003C_005A``. When several macros fail on the same read, the lowest index is recorded as the first failure. While the run goes on, a poll may already show bit 3, the first failure and sticky bits together with bit 0.

The testbench (``test=bist``) measured 5,137 cycles from the acceptance of the start request's last flit to the first status read that showed done, with its status read queued behind a table-enable write. The BIST passed on the routed netlists, with the SRAM models, in the gate-level simulations of sign-off in run C6, the clean build of release 1.0: on the top's netlist with the partitions from RTL, and on the partition's netlist with the top from RTL (``final/test=bist`` and the fault runs ``bist_fault_action``, ``bist_fault_format`` and ``bist_fault_all``, each from four start states). In run C7, the clean build of release 1.0.1, the same runs passed again there and on both routed netlists joined, the top's netlist with the partition's netlist in all four instances (``make joined-sim``, each run from four start states), with the RTL bench's 5,137 cycles. All of these simulations are without cell delays. The simulation with the delays of the extraction did not pass (Percheron-ADF sign-off checks, section Joined netlists with delays).

Scan
----

Every flop is a scan flop (``SDFH`` of the kit, whose scan output is inverted), and every clock gate takes ``scan_en`` on its test enable, so the gated registers are clocked in shift. ``scan_en`` is active high: 1 shifts and 0 captures. Shift runs at 10 ns (100 MHz), and ``scan_en`` high also holds the chip enable and write enable of every SRAM low, so no macro is read or written during shift. The chains hold at most 250 flops each and never cross a partition edge. They are stitched by location after placement, so their order, lengths and inversions change with every layout.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 9 belong to the top, and chain 10+7t+k is chain k of partition t. The lengths below come from ``scripts/scan_chains.py`` on the routed netlists of both levels of run C6, which traced all 38 chains (8,330 flops) and shifted them in simulation. A chain marked inverted returns at ``scan_out`` the complement of the bit that entered ``scan_in`` as many shift cycles earlier as it holds flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops
     - Inverted
   * - 0, 2
     - Top, south strip
     - 205
     - yes
   * - 1, 3, 4
     - Top, south strip
     - 206
     - no
   * - 5 to 8
     - Top, north strip
     - 213
     - yes
   * - 9
     - Top, north strip
     - 214
     - no
   * - 10+7t, 13+7t
     - Partition t
     - 222
     - no
   * - 11+7t, 12+7t, 14+7t, 15+7t, 16+7t
     - Partition t
     - 223
     - yes

A full load or unload therefore takes 223 shift cycles (2.23 us). The top holds 2,094 flops and each partition 1,559. No ATPG tool is part of the flow, so no patterns were generated and no fault coverage is known. The chains were checked only by the trace and the shift simulation above.

What scan and BIST leave out
----------------------------

Scan does not reach the SRAM arrays, which the BIST covers. Neither scan nor BIST reaches the functional side of the SRAM input multiplexers (address, write data, chip enable and write enable of every macro) or the path from ``hit_action`` to the format SRAMs: in scan the multiplexer outputs are captured by no flop, and in BIST the multiplexers select their other input. The at-speed functional patterns below close that gap.

At-speed functional patterns
----------------------------

These patterns run at 943 ps with ``scan_en`` low:

1. For each of the 20 macros, write and read back by configuration flits the words at address 0 and at each address with a single bit set, with all-zero and all-one data and with the two checkerboards, so that every address bit and every data bit is seen at both values.
2. Enable the tables and send hits that toggle every bit of ``hit_action``, ``hit_line`` and ``hit_offset`` of every table, with format entries that select every size class, and compare ``op_data`` and ``hit_error`` with the expected values.

The testbench runs them as ``test=patterns``, which passed in the same gate-level simulations of runs C6 and C7 and on the joined routed netlists of run C7.
