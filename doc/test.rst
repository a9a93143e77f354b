Percheron-ADF test description
==============================

Percheron-ADF is tested in production by its memory BIST, by full scan, and by at-speed functional patterns through the configuration port. This description gives the chip's test team what each method needs and what it covers.

Memory BIST
-----------

The BIST tests all 20 macros at once: the 16 action banks (``fakeram_256x128``, 256 words of 128 bits, four in each partition) and the four format tables (``fakeregfile_128x64``, 128 words of 64 bits, in the top). It runs at the functional clock of 943 ps with ``scan_en`` low.

.. list-table::
   :header-rows: 1

   * - Step
     - Configuration request
     - Result
   * - Start
     - Write 1 to the BIST control register (target 5)
     - The table enables are cleared and the run starts
   * - Wait
     - Read the BIST status register (target 6) until done (bit 1) is set
     - Done within 5,200 cycles of the start
   * - Result
     - The same read
     - Pass (bit 2), fail (bit 3), first failing macro (bits [8:4]), its word address (bits [23:16]) and one sticky fail bit per macro (bits [51:32])
   * - Restore
     - Write the format tables and action banks again, then the table-enable register
     - Lookups resume

The algorithm is March C- (w0 up; r0, w1 up; r1, w0 up; r0, w1 down; r1, w0 down; r0 up), first with a checkerboard background (bit i of word a is (i + a) mod 2) and then with a solid one, one operation a cycle over 256 addresses. The format tables take part in addresses 0 to 127 of each sweep. The run takes 5,120 cycles plus the drain of the compare pipeline, and leaves every word at zero. Macro m is 4t+b for bank b of table t, and 16+t for the format table of table t.

The comparators read the first data flop behind each macro, so the BIST covers the macro, its read path to that flop, the input multiplexers on their BIST side, and the collars.

Scan
----

Every flop is a scan flop (``SDFH`` of the kit, whose scan output is inverted), and every clock gate takes ``scan_en`` on its test enable. Shift runs at 10 ns with ``scan_en`` high, which also holds the chip enable and write enable of every SRAM low. The chains hold at most 250 flops each and never cross a partition edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Level
   * - 0 to 9
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - Top
   * - 10+7t to 16+7t
     - ``scan_in[16+7t:10+7t]``, ``scan_out[16+7t:10+7t]``
     - Partition t (0 to 3)

The chains are stitched by location after placement. The first synthesis gave 2,106 flops in the top (10 chains of at most 211, 16% spare) and 1,559 in each partition (7 chains of at most 223, 11% spare).

At-speed functional patterns
----------------------------

Neither scan nor BIST reaches the functional side of the SRAM input multiplexers (address, write data, chip enable and write enable of every macro) or the path from ``hit_action`` to the format SRAMs: in scan the multiplexer outputs are captured by no flop, and in BIST the multiplexers select their other input. These patterns close that gap, at 943 ps with ``scan_en`` low:

1. For each of the 20 macros, write and read back by configuration flits the words at address 0 and at each address with a single bit set, with all-zero and all-one data and with the two checkerboards, so that every address bit and every data bit is seen at both values.
2. Enable the tables and send hits that toggle every bit of ``hit_action``, ``hit_line`` and ``hit_offset`` of every table, with format entries that select every size class, and compare ``op_data`` and ``hit_error`` with the expected values.
