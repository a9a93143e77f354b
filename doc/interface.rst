Percheron-ADF interface
=======================

Percheron-ADF answers hits from the four match units of one match-action stage with action data, and carries the stage's configuration traffic. This manual gives everything that can be seen at its ports and through its registers. Cycle numbers count rising edges of ``clk``, and a signal "in cycle n" is the value sampled at the edge that ends cycle n.

Ports
-----

Table t (0 to 3) uses its own slice of each per-table bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Bits of table t
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Clock, 943 ps in the functional and BIST modes, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     -
     - Reset, active low, synchronous
   * - ``hit_valid``
     - in
     - 4
     - [t]
     - A hit is offered for table t
   * - ``hit_action``
     - in
     - 28
     - [7t+6:7t]
     - Action ID, the format entry address
   * - ``hit_line``
     - in
     - 32
     - [8t+7:8t]
     - Line index
   * - ``hit_offset``
     - in
     - 24
     - [6t+5:6t]
     - Byte offset of the entry in the line
   * - ``hit_error``
     - out
     - 4
     - [t]
     - Fetch error for the hit of cycle n-4
   * - ``op_data``
     - out
     - 1024
     - [256t+255:256t]
     - Operand slice
   * - ``op_valid``
     - out
     - 4
     - [t]
     - The slice answers the hit of cycle n-7
   * - ``cfg_in_valid``
     - in
     - 1
     -
     - Configuration flit offered by the previous stage
   * - ``cfg_in_head``
     - in
     - 1
     -
     - The flit is a header
   * - ``cfg_in_data``
     - in
     - 64
     -
     - Flit contents
   * - ``cfg_in_ready``
     - out
     - 1
     -
     - The stage accepts a flit in this cycle
   * - ``cfg_out_valid``
     - out
     - 1
     -
     - Flit offered to the next stage
   * - ``cfg_out_head``
     - out
     - 1
     -
     - The flit is a header
   * - ``cfg_out_data``
     - out
     - 64
     -
     - Flit contents
   * - ``cfg_out_ready``
     - in
     - 1
     -
     - The next stage accepts a flit in this cycle
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional and BIST operation
   * - ``scan_in``
     - in
     - 38
     -
     - Scan chain inputs (chain list in the test description)
   * - ``scan_out``
     - out
     - 38
     -
     - Scan chain outputs

Scan chains 0 to 9 belong to the top. Chains 10+7t to 16+7t belong to table partition t, so that no chain crosses a partition edge.

Lookups
-------

Line and entry layout
~~~~~~~~~~~~~~~~~~~~~

Each table holds 256 lines of 64 bytes. Byte b of a line (0 to 63) is bits [8(b mod 16)+7 : 8(b mod 16)] of the 128-bit word of bank b/16 at the line's address. An action entry occupies a contiguous run of bytes in one line. Its size class c (0 to 4) gives 2 << c bytes (2, 4, 8, 16 or 32). Entry byte i is line byte offset+i.

Format entry
~~~~~~~~~~~~

Each table has 128 format entries of 64 bits, addressed by the action ID.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - Valid
   * - [3:1]
     - Size class; 5 to 7 are illegal
   * - [7:4]
     - Reserved, ignored
   * - [7k+12:7k+8]
     - Descriptor k, source byte in the entry (0 to 31), k = 0 to 7
   * - [7k+14:7k+13]
     - Descriptor k, field width: 0 for 1 byte, 1 for 2, 2 for 4, 3 for 8

Descriptors 0 to EXTRACTORS-1 are used, and the rest are ignored. The delivered design has 8 extractors, so every descriptor is used.

Slice
~~~~~

The 32-byte entry is formed from line bytes offset to offset+31, with every byte at or past the entry size set to zero. Extractor k copies a field of w bytes from entry byte s (its descriptor) to slice byte d_k, where d_k is 8k for k below 4 and 8(k-4)+4 for k of 4 and above. Slice byte d_k+j, for j below w and d_k+j below 32, receives entry byte s+j, or zero where s+j is 32 or more. Field bytes that would land past slice byte 31 are dropped. The slice is the bitwise OR of all placed fields, and its bytes that no field covers are zero. Slice byte j is bits [8j+7:8j] of the table's ``op_data`` slice.

Timing of a hit
~~~~~~~~~~~~~~~

A hit of table t is offered in cycle 0 with ``hit_valid[t]`` high and its action ID, line and offset. Every table runs the same pipeline, independently of the others, and the latency never changes with load.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Seen at the ports
   * - 0
     - Hit on ``hit_valid``, ``hit_action``, ``hit_line``, ``hit_offset``
   * - 4
     - ``hit_error[t]`` high if the hit fails
   * - 7
     - ``op_valid[t]`` high and ``op_data`` slice t holding the slice, if the hit did not fail

Every hit accepted outside reset is answered by exactly one of the two. ``hit_error[t]`` and ``op_valid[t]`` are high only in answer to a hit, for one cycle each. A hit may be offered on every table in every cycle. The slice of table t in ``op_data`` changes only in a cycle in which ``op_valid[t]`` is high, and otherwise holds the last slice delivered.

Fetch errors
~~~~~~~~~~~~

A hit fails, and ``hit_error[t]`` is raised in its cycle 4, when any of these holds:

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
   * - Table disabled
     - Bit t of the table-enable register is 0
   * - Invalid entry
     - The format entry's valid bit is 0, or its size class is 5 to 7
   * - Line crossing
     - offset + (2 << size class) is greater than 64
   * - BIST
     - The memory BIST owned the table's memories when the hit read them
   * - Forced slot
     - A configuration access of the table took the hit's slot (see Slots)

Hits whose cycle 0 lies after the execution of a BIST start and before the tables are enabled again always fail, since the start clears the table enables.

Configuration
-------------

Flits and handshake
~~~~~~~~~~~~~~~~~~~

Configuration requests pass from the previous stage to the next as 64-bit flits. A flit moves in a cycle in which valid and ready are both high. ``cfg_in_ready`` is driven from a register and may fall one cycle after the stage runs short of space, since the stage keeps a two-flit buffer for that cycle. The previous stage holds ``cfg_in_valid``, ``cfg_in_head`` and ``cfg_in_data`` while ``cfg_in_valid`` is high and ``cfg_in_ready`` is low. ``cfg_out_valid``, ``cfg_out_head`` and ``cfg_out_data`` are driven from a register and hold their values while ``cfg_out_valid`` is high and ``cfg_out_ready`` is low. The stage acts on ``cfg_out_ready`` in the same cycle. Every flit that the stage forwards leaves exactly once, in order.

A request is a header flit, with the head bit set, followed by the number of data flits that its header states. A data flit has the head bit clear.

Header flit
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:58]
     - Hop count
   * - [57:56]
     - Opcode: 0 read, 1 write, 2 and 3 reserved
   * - [55]
     - Done
   * - [54]
     - Error, clear in a request as it is sent. A request sent with error set returns with done and error set, also when it was executed
   * - [53:52]
     - Length, the number of data flits that follow (0 to 3)
   * - [51:47]
     - Target
   * - [46:8]
     - Reserved, forwarded unchanged
   * - [7:0]
     - Address

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Resource
     - Address
     - Data flits
   * - 0 to 3
     - Format table of table t = target
     - Entry, 0 to 127 (bit 7 must be 0)
     - 1
   * - 4
     - Table-enable register
     - Ignored
     - 1
   * - 5
     - BIST control register
     - Ignored
     - 1
   * - 6
     - BIST status register (read only)
     - Ignored
     - 1
   * - 16 to 31
     - Action bank b = target[1:0] of table t = target[3:2]
     - Line, 0 to 255
     - 2, bits [63:0] of the word first

Every other target is unknown.

Handling of a request
~~~~~~~~~~~~~~~~~~~~~

A stage looks at each request in the order of arrival.

.. list-table::
   :header-rows: 1

   * - Request
     - Forwarded as
   * - Done set
     - Unchanged
   * - Done clear, hop count above 0
     - Hop count decreased by one, the rest unchanged
   * - Done clear, hop count 0, legal read (length 0)
     - Executed. Header with done set and length set to the target's data flits, the rest unchanged, followed by the data read
   * - Done clear, hop count 0, legal write (length equal to the target's data flits)
     - Executed. Header with done set, the rest unchanged, followed by the request's data flits unchanged
   * - Done clear, hop count 0, anything else
     - Not executed. Header with done and error set, followed by the request's data flits unchanged

A request is illegal when its opcode is reserved, its target is unknown, its length differs from the one stated above, a format address has bit 7 set, or it writes the BIST status register. A stage forwards the header of a request only after it has received the whole request, and the header of an executed request only after its effect is complete: a hit offered after that header has left on ``cfg_out`` sees the new contents, and a hit offered before the request's last flit is accepted on ``cfg_in`` sees the old. A hit in between sees either the old or the new format entry or bank word, never a mix of the two.

A header flit that arrives while data flits of the previous request are still due ends that request. It is forwarded with done and error set and its length set to the data flits that did arrive, followed by those flits, and the new header starts the next request. The hop count and the other fields of the cut request are forwarded unchanged. A data flit that arrives while no request is open is dropped.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Description
   * - Table enable
     - [3:0]
     - 0
     - Bit t enables lookups of table t. A write waits while the BIST runs
   * - BIST control
     - [0]
     - 0
     - Writing 1 starts the BIST unless it runs already. Reads as 1 while the BIST runs
   * - BIST status
     - [0]
     - 0
     - Run
   * -
     - [1]
     - 0
     - Done: the last run has ended
   * -
     - [2]
     - 0
     - Pass: done, and no macro failed
   * -
     - [3]
     - 0
     - Fail: some macro failed
   * -
     - [8:4]
     - 0
     - First failing macro: 4t+b for bank b of table t, 16+t for format table t
   * -
     - [23:16]
     - 0
     - Word address of the first failure in that macro
   * -
     - [51:32]
     - 0
     - Sticky fail bit of each macro, bit 32+m for macro m

Unlisted register bits read as 0 and are ignored on a write. Register accesses take effect without waiting, except table-enable writes during a BIST run. Requests are handled one at a time in the order of arrival, so any request behind a waiting one waits too.

Slots
~~~~~

A read or write of a format table or an action bank of table t uses one slot of that table's pipeline, so that no memory is read and written at one address in one cycle. Memory accesses wait while the BIST runs. Otherwise an access is ready in cycle r, two cycles after the stage takes its last flit from ``cfg_in``, or four for a bank write, whose word is first passed to the partition over the 64-bit bus. The stage takes the flits that it accepts one a cycle in the order of arrival, dropped data flits included, each in the cycle after its acceptance at the earliest. Since requests are handled one at a time, it takes the flits that follow a request only from the first cycle in which that request's last flit is offered on ``cfg_out``; the first request after reset has no request ahead of it. So with nothing ahead of it, an access whose last flit is accepted in cycle m is ready in cycle m+3, or m+5 for a bank write. From cycle r the access takes the first cycle up to r+64 in which table t has no hit. If table t has a hit in every cycle from r to r+63, the access takes the slot of the hit of cycle r+64, which fails with ``hit_error``. So each memory access makes at most one hit of its table fail, and makes none where table t has a cycle without a hit from r to r+64. Accesses of other tables and register accesses never touch table t's hits.

Reset
-----

Cycle F is the first cycle with ``rst_n`` low, and cycle R the first cycle with ``rst_n`` high again. ``rst_n`` must stay low for at least 9 cycles (R - F of 9 or more).

Reset clears the valid and error pipelines, the configuration agent and its buffers, the BIST controller and status, and the table enables. It leaves the contents of the format tables and action banks unchanged, except that a reset during a BIST run leaves every word of every macro undefined.

.. list-table::
   :header-rows: 1

   * - Port
     - During and after reset
   * - ``hit_valid``
     - Hits of cycles F to R are ignored. A hit is accepted from cycle R+1
   * - ``hit_error``, ``op_valid``
     - Low from cycle F+2 up to the answers of hits accepted after reset
   * - ``cfg_in_ready``
     - Low from cycle F+1 to cycle R. High from cycle R+1
   * - ``cfg_out_valid``
     - Low from cycle F+2. A flit may still leave in cycles F and F+1
   * - ``cfg_out_ready``
     - Ignored from cycle F+1 to R
   * - ``cfg_out_head``
     - Low from cycle F+2 until the first flit after reset
   * - ``op_data``, ``cfg_out_data``
     - Hold their values from cycle F+2 until the next transfer. After power-up that value is undefined

A flit accepted in cycle F is lost, together with the rest of its request. A request whose last flit was accepted before cycle F and whose header has not left by cycle F+1 may or may not have taken effect, and never in part. After reset the stage drops flits until it receives a header. A hit accepted within the 8 cycles before cycle F is answered at most once, and an answer that comes is the one that the hit would have had without the reset. Since the tables are disabled after reset, hits fail until the host enables them.

Memory BIST
-----------

Writing 1 to the BIST control register starts the BIST on all 20 macros at once, with the four partitions in parallel. When several macros fail on the same read, the lowest macro index is recorded as the first failure. The start clears every table enable and the status register. The run takes 5,120 operations on each action bank (March C-, 10 operations a word over 256 words, with a checkerboard background and then a solid one) and ends with every word of every macro at zero, so that every format entry reads as invalid. The format tables are tested over their 128 words in the same sweeps. The run bit falls and done rises within 5,200 cycles of the cycle in which the start request's last flit is accepted, and the status register then gives pass or fail, the first failing macro and address and the sticky fail bit of each macro. Memory accesses and table-enable writes wait until the run ends. After the run the host reloads the tables before it enables them again.

Order of requests that meet
---------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Hit and configuration write of the same entry or word
     - As in Handling of a request: old before the write is received, new after its header leaves, either in between
   * - Hit and configuration read of the same table
     - The read takes a free slot or forces one, and the hit of a forced slot fails
   * - Hit and table-enable write
     - As for a configuration write: a hit between the two points may see either value
   * - Configuration access and BIST
     - Memory accesses and table-enable writes wait for the end of the run, and the requests behind them wait too. A register read that reaches the head of the queue during the run is executed at once
   * - Hit and BIST start or end
     - Every hit is answered once. A hit offered before the last flit of the start request is accepted succeeds if it would have before. A hit offered after that and before the start's header leaves may fail, or succeed with the data stored before the start. Every later hit fails until the tables are enabled again
   * - BIST start during a run
     - Ignored, and forwarded as executed
