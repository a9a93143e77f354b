First top placement (run P1)
============================

The top was placed on the first floorplan, 312 x 208 um, with the four partitions as macros from views written at their global placement, in a row with channels of 9.99 um, and the four format SRAMs upright in the channels between tables 0 and 1 and between tables 2 and 3. Placement ran through repair and detailed placement at SS in the func mode, with ideal clocks.

.. code-block:: text

   flat utilization 55.1%: 1402 um2 of top cells, 1124 um2 of top macros,
     4 partitions of 2534 um2 of cells and 5618 um2 of macros, core 63738 um2
   setup worst slack 48.3 ps, tns 0.0 ps, hold worst slack -0.4 ps

The worst path runs from ``cfg_out_ready`` (470 ps into the cycle) through the agent's advance logic, which fans out to the 66 bits of the flit output register, and leaves 48.3 ps. The hit inputs have 197 ps to spare at the capture clock gates, ``hit_error`` 118 ps, the flit outputs 148 ps and the operand outputs 302 ps.

The agent settled in the middle of the north strip, between its flit ports on the west and east edges, and the plan now places it there. A trial global route gave 17 overflows, all in the middle of the north strip and none in the channels.

Not judged by this run: the paths into and out of the partitions, since their views came from global placement and with ideal clocks their insertion delay does not count; hold, which waits for the clock trees; and the top's ``scan_out`` ports of the partitions' chains, which have no timing arc in those views because the chains are not stitched yet. The committed flow fails on those 32 unconstrained endpoints, as it should, so the results above come from a run that accepted exactly those endpoints.

At 53% flat the outline would be 316.0 x 211.4 um before the scan flops are counted.

.. image:: top_place.png
