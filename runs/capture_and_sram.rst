Hit capture and SRAM input timing at placement (runs T4 and P1)
===============================================================

Two review findings needed a look at the placed design before the clock trees: whether the hit capture can meet hold with only the port buffer in front of its registers (R11), and where the 50 ps hold of the SRAM inputs will be met (R10). Both reports use ideal clocks and placement parasitics, with the setup side at SS and the hold side at FF, and are made by ``make hit-timing-percheron_adf`` and ``make sram-timing-adf_table``.

Hit capture
-----------

The capture registers of E1 take the port through one buffer. Their clock gate takes ``hit_valid``, so the longest path from the hit ports ends at a gate's enable.

.. code-block:: text

   613.00  613.00 ^ input external delay
    27.87  655.72 ^ input422/Y (BUFx2_ASAP7_75t_L)
           853.10   data required time (gating setup 59.9 ps)
           197.23   slack (MET)

At FF the same single buffer is too fast for the 0 ps minimum input delay:

.. code-block:: text

   10.19   10.79 v input350/Y (BUFx2_ASAP7_75t_L)
           16.77   data required time (8 ps uncertainty, 8.8 ps hold)
           -5.95   slack (VIOLATED)   u_hit2.e1_action[6]

So every hit input will take a hold cell of about 10 ps after the clock tree, which the 197 ps of setup slack can pay many times over. This is the case R11 allows. ``hit_error`` leaves its register with 118 ps to spare at SS.

SRAM inputs
-----------

.. code-block:: text

   fast corner: sram inputs 552, worst hold 10.4 ps, worst setup 506.5 ps, hold misses 0
   slow corner: sram inputs 552, worst hold 88.1 ps, worst setup 198.2 ps, hold misses 0
   read data cycle, slow corner: worst arrival 246 ps at the first data flop, slack 638 ps

With ideal clocks every SRAM input meets its 50 ps hold at FF by 10 ps, since each is driven by a register through the BIST input mux and at least one buffer. Once the tree is built, the registers' clock arrives with the skew of the tree, and the plan hangs the SRAM clock pins on a branch about 70 ps early. That moves the SRAM's hold edge 70 ps ahead of the launching registers, so the 10 ps become about 80 ps, and costs 70 ps of the 198 ps of setup at the SRAM inputs. The read data cycle gains the same 70 ps, on top of its 638 ps. The clock tree run must confirm these figures.
