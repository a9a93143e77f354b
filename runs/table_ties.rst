Tie cells on the slice (runs T3 and T4)
=======================================

Run T3 left 1,576 tie cells in the partition. Each extractor returned a 256-bit word with its 8-byte field shifted to its destination byte, and the hierarchical synthesis kept the extractor as a module, so the 192 constant bits of each word could not be propagated into the OR tree and each became a tie cell.

The extractor now returns only its 64-bit field, and the partition shifts each field to its fixed destination before the OR. Run T4 has one tie cell. The partition's cells rose from 22,865 to 23,178, since each extractor now also computes the bytes that the last destination (byte 28) truncates. The placed worst slack went from +83.6 to +103.9 ps, and the function is unchanged (the partition's smoke simulation and the project testbench pass, 12 runs).

.. code-block:: text

   worst slack max 103.90
   worst slack min 19.39
   core            11441.5 um2
   cells            2473.7 um2 in 23962 instances

.. image:: table_place.png
