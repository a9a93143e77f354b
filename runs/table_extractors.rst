Extractor count (run T1)
========================

The first synthesis of ``adf_table`` at the slow corner with six extractors, hierarchical so that each unit is counted, gave 19,828 cells against the plan's 24,000.

.. code-block:: text

   unit               instances    cells  area (um2)
   adf_bank_collar            4     2372       308.5
   adf_clock_gate            11       11         2.9
   adf_extractor              6     8028       824.9
   adf_rotator                1     5811       590.2
   adf_table                  1     3602       488.6

Each extractor takes about 1,340 cells, so seven give about 21,200 and eight about 22,500. Eight come nearest 24,000 and use every descriptor of the 64-bit format entry, so ``EXTRACTORS`` was set to 8 in the shared package. The synthesis with eight gave 22,839 cells (run T2 onwards). Neither the function nor any unit was padded or cut to reach the figure.
