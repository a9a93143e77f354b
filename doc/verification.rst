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
     - Reset of exactly 9 cycles in each flit of a request and in mid-traffic, with accesses in the first cycle after reset, and a scan shift of 40 cycles under a hit in every cycle, followed by a reset
   * - ``test=errors``
     - Every ``hit_error`` cause, every size class at offsets up to the line end, extractor layouts
   * - ``test=bist``
     - A clean BIST run on all 20 macros, hits in every cycle around its start and end, tables disabled after it
   * - ``test=bist_fault_action``, ``test=bist_fault_format``
     - Two BIST runs, with a stuck bit and then with a bridge at an odd word, in one action bank or one format table, each reported with its macro and address
   * - ``test=bist_fault_all``
     - Two BIST runs, with a stuck bit and then with a bridge at an even word, in every macro at once, each macro's own sticky bit
   * - ``test=random`` (two seeds)
     - Lookups, configuration and BIST mixed at random
   * - ``test=patterns``
     - The at-speed functional patterns of the test description

Every run prints ``FIGURE hit_latency_cycles``, the longest latency it saw.

The bench holds every memory access to the bound of the interface manual (section Slots): at most one failed hit, and a forced slot only after 62 cycles with a hit. It does not check the cycle in which an access becomes ready.

The faults are placed in the SRAM models. A stuck bit reads as 1 at one word. A bridge ANDs two neighbouring bits of one word when it is read. The solid background gives both bits the same value in every element, so only the checkerboard background finds the bridge.

SRAM model checks
-----------------

The SRAM models check their enables in every cycle against what the bench has sent, and a violation ends the run with ``BENCH FAIL``. The chip enable of an action bank may be high only for one of these:

* a lookup, which reads the hit's line two cycles after a hit is offered to the bank's table
* a slot access that the bench has issued to the bank, as a read or write of its line, once for each access, between its last flit and the departure of its header
* a BIST operation. After a start, each bank must see the 5,120 operations of March C- in order, with the checkerboard and then the solid background, each at its address and each write with its pattern. A reset ends the run.

During scan shift the chip and write enables of the action banks and the read and write enables of the format tables must be low. The check starts in cycle 4, after the first reset has taken hold. The registers are undefined after a scan shift until the reset that follows it has taken hold, so the check and the ports are not judged in those cycles, and the bench reloads the memories afterwards.

Mutant survivors
----------------

The figures below are from ``signoff run ... --only lock,design,bench,coverage,mutants`` at both levels, on the working tree over commit a7b1dbb with the bench and SRAM model changes above. The partition's draw is caught at 29 of 30 (all) and 16 of 20 (control). The top's draw is caught at 30 of 30 (all) and 20 of 20 (control), with one mutant of each draw proved equivalent and replaced. Top mutant 109 (the write enable of a bank not held low in scan shift) is set aside by the sign-off's rule for scan mode, without proof. No write is due during the bench's shift, so the scan shift check cannot catch it.

These mutants, which survived before, are now caught:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Place
     - Caught by
   * - adf_table 7
     - ``adf_table.sv``, reset value of the chip enable register ``e2_ce`` bit 0 stuck at 1
     - The chip enable check, in the first reset of every run (first reported by ``test=errors``)
   * - adf_table 24
     - ``adf_bank_collar.sv``, the chip enable of a bank held high in BIST idle cycles
     - The chip enable check, in the idle cycles at the end of a BIST run (``test=bist``)
   * - adf_table 106
     - ``adf_bank_collar.sv``, the chip enable of a bank held high in every functional cycle
     - The chip enable check, in the first cycle that is judged (first reported by ``test=errors``)
   * - percheron_adf 18
     - ``adf_bank_collar.sv`` of table 2 bank 0, the checkerboard of odd words taking the pattern of even words
     - The write data check of the BIST operations, in the first BIST run (first reported by ``test=errors``). A copy of the bench without that check still catches it in ``test=bist_fault_all``, where the bridge at an even word of table 2 bank 0 is missed and the macro's sticky bit stays clear
   * - percheron_adf 25
     - ``adf_bank_collar.sv`` of table 1 bank 2, the chip enable not held low in scan shift (set aside by the sign-off before)
     - The scan shift check (``test=reset``)

The mutants that survive change, by the reasons below, nothing that can be seen at the ports of the block or at the pins of the SRAMs, so no test at the ports can catch them. The reasons were worked out by reading the RTL and are not proofs, and the sign-off's own proof did not decide these mutants within its time.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Place
     - Why no port shows it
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
