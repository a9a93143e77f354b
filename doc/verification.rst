Percheron-ADF verification
==========================

The design is verified by one self-checking testbench at the top (``percheron_adf_tb``), written from the interface manual, which tests the four partitions where they stand. Its reference model follows the manual, and so does the separate Python reference model in model/, whose own tests (tests/test_model.py) work hand-derived examples. The sign-off command runs the bench on the RTL, on the synthesized and final netlists, for coverage and with mutants.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - Sustained lookups on every table in every cycle; lookup rate and latency, and the activity for power
   * - ``test=config``
     - Writes and reads of every target under full lookup traffic, with free and forced slots
   * - ``test=flits``
     - Flit forwarding with random ``cfg_out_ready`` stalls, done requests, requests for other stages, illegal and partial requests
   * - ``test=reset``
     - Reset of exactly 9 cycles in each flit of a request and in mid-traffic, with accesses in the first cycle after reset
   * - ``test=errors``
     - Every ``hit_error`` cause, every size class at offsets up to the line end, extractor layouts
   * - ``test=bist``
     - A clean BIST run on all 20 macros, hits in every cycle around its start and end, tables disabled after it
   * - ``test=bist_fault_action``, ``test=bist_fault_format``
     - A stuck bit in one action bank or one format table, reported with its macro and address
   * - ``test=bist_fault_all``
     - A stuck bit in every macro at once, each macro's own sticky bit
   * - ``test=random`` (two seeds)
     - Lookups, configuration and BIST mixed at random
   * - ``test=patterns``
     - The at-speed functional patterns of the test description

Every run prints ``FIGURE hit_latency_cycles``, the longest latency it saw.

Mutant survivors
----------------

The sign-off's draw of mutants is caught above its bars at both levels (run on commit 6276733 and again after the reset of ``cfg_out_head``). The mutants that survive change, by the reasons below, nothing that can be seen at the ports of the block, so no test at the ports can catch them. The reasons were worked out by reading the RTL and are not proofs, and the sign-off's own proof did not decide these mutants within its time.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Place
     - Why no port shows it
   * - adf_table 7
     - ``adf_table.sv``, reset value of the chip enable register ``e2_ce`` bit 0 stuck at 1
     - Bank 0 is read once during reset. The first data flop that the read loads is loaded again by every later lookup, slot read or BIST read before its contents are used.
   * - adf_table 24, 106
     - ``adf_bank_collar.sv``, the chip enable of a bank held high in BIST idle cycles, or in every functional cycle
     - The extra reads load the first data flop in cycles whose data nobody uses, and every use of the flop follows a read of its own. Only power changes.
   * - adf_table 29, 109
     - ``adf_bank_collar.sv``, a write counted as a read for the first data flop's clock gate
     - A write loads the first data flop with the word's old contents. No lookup, slot read or compare uses the flop without a read of its own first.
   * - adf_table 93
     - ``adf_bank_collar.sv``, the reset of the read flag that enables the first data flop
     - The flag can load the first data flop once after reset, which the same argument covers.
   * - adf_table 91
     - ``adf_table.sv``, the read-data output register loaded in every cycle
     - ``cfg_rdata`` changes only while ``cfg_rvalid`` is low, and the top ignores it then.
   * - adf_table 103
     - ``adf_table.sv``, a low-half load of the write buffer also loading the high half
     - The agent always loads the low half and then the high half before it asks for the slot, so the high half is overwritten before the write.
   * - percheron_adf 18
     - ``adf_bank_collar.sv`` of table 2 bank 0, the checkerboard of odd words taking the pattern of even words
     - The collar writes and expects the same pattern, so a good macro still passes, and a stuck bit is still found in both backgrounds (the solid pass finds every stuck bit by itself). The mutant only weakens the pattern, which no fault of the SRAM models reveals.
