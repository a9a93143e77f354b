Format SRAMs beside their tables (runs R9 and R10)
==================================================

Run R5 placed the format SRAMs of tables 1 and 3 at the south ends of the channels between partitions 0 and 1 and between 2 and 3, about 170 um from their address registers and from the format registers that take their read data. Most of its setup misses, all 51 slew misses and the SRAM clock lead of 108 to 150 ps at SS came from those two SRAMs. From R9 each format SRAM stands at the north end of a slot of at most 10 um beside its own partition and reaches 15 um into the north strip: table 0 at the west core edge, table 1 in the channel between partitions 0 and 1, table 2 in the channel between partitions 2 and 3, and table 3 at the east core edge. The middle channel holds no SRAM and narrows to 4.818 um. The partitions pay for the two edge slots by running their channel logic at 54% instead of 50%, which narrows each of them from 69.876 to 67.662 um. The hit pins and the scan ports of each partition's chains stand on the north edge above that partition, and the west and east edges keep only the flit ports, ``rst_n``, ``scan_en`` and the top's own ten chains, above the edge SRAMs.

.. list-table::
   :header-rows: 1

   * - Gap, from west
     - Width (um)
     - Holds
   * - West slot
     - 9.960
     - format SRAM of table 0, R180
   * - Channel 0 and 1
     - 9.954
     - format SRAM of table 1, MX, against partition 1
   * - Middle channel
     - 4.818
     - clock and the wires between the strips
   * - Channel 2 and 3
     - 9.954
     - format SRAM of table 2, R180, against partition 2
   * - East slot
     - 9.972
     - format SRAM of table 3, MX

Trial global route
------------------

R9 ran the top flow of commit b04daf5 in a copy of the tree, against the views of the partition routed at its new width before its ECO (the partition's own routing reproduced the same timing twice). The placed partition's early views have an ideal clock, whose insertion of 0 to 905 ps gave the top's tree nothing to balance against: the first attempt stopped in hold repair at the clock tree (RSZ-0060, 3,402 buffers on the operand registers), and ``table_insertion`` now refuses such a view. ``trial_report.tcl`` was run on R9's global route and, for comparison, on R5's:

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R9
   * - Global route overflow
     - 0
     - 0
   * - Global route wire length (um)
     - 269,490 (R4 trial)
     - 212,941
   * - Nets crossing the north strip at x = 120 / 140 / 158.75 / 175 um
     - 639 / 651 / 639 / 634
     - 509 / 576 / 618 / 586
   * - Format SRAM pin nets, mean and longest guide length (um)
     - 19 to 135, up to 351
     - 23 to 34, up to 161
   * - Worst slew on a format SRAM pin net at SS (ps, limit 320)
     - 598 (sign-off of R5)
     - 194
   * - SRAM clock lead over its drivers at SS (ps), tables 0 to 3
     - 82, 168, 92, 198
     - 48, 77, 66, 57
   * - SRAM clock lead at FF (ps)
     - 36, 87, 42, 107
     - 6, 32, 21, 13

The R5 column of the guide lengths and leads is read from R5's global route with the same script, and the slew from R5's sign-off. No relay is needed for any SRAM. At FF the lead falls short of the 70 ps that the hold plan assumes, because the taps are chosen for SS, so the SRAM inputs take hold buffers at FF as before.

Estimate against extraction
---------------------------

R5's tree was balanced on the platform's wire estimate, and after extraction the top's registers arrived 56 ps earlier on average while the partition pins moved by 10 to 32 ps, which broke the port register limit. ``calibrate.tcl`` compares, net by net, the placement estimate with R5's extraction at SS. The clock values of ``set_wire_rc`` reach only the trunk of the tree, and the leaves and macro taps take the signal values, so both were fitted: clock 20.4 ohm/um and 0.105 fF/um, signal 36 ohm/um and 0.200 fF/um.

.. list-table::
   :header-rows: 1

   * - Estimate minus extraction at SS (ps)
     - Platform values
     - Fitted values
   * - Mean register arrival
     - -56.1
     - -1.7
   * - Port registers, mean
     - -68.2
     - -10.8
   * - ``u_table0`` to ``u_table3`` clock pins
     - -9.5, -31.7, -30.6, -12.8
     - +16.7, -4.2, -11.5, +26.1
   * - Signal wire delay, nets over 100 um
     - +15.6
     - +0.3

The residual at the partition pins comes from the routing of single nets (detours, layers and the tree's double spacing), which no per-um value fits. The estimate from global routing cannot be fitted by ``set_wire_rc`` and stays about 70 ps slow at the registers, so the top no longer repairs at global route. It repairs after the tree on the fitted estimate and again in the ECO stage on the extracted wires.

Routed R9
---------

R9 routed without overflow or detailed-route violation. Before its ECO, with the flow's extraction:

.. code-block:: text

   detailed route, func mode (ps)
   corner  setup WNS  setup TNS   hold WNS   hold TNS
   slow          9.7        0.0      -45.8     -236.4
   fast        166.0        0.0      -42.0     -316.2

   1331 port registers, farthest        slow              74.7     47.2

Setup is met at SS (R5: -146.7 ps), and six pins miss the slew limit (R5: 51). Five port registers are far from the mean: ``op_valid[1]`` to ``op_valid[3]`` on one leaf that spans the south strip (74 ps early), ``hit_error[3]`` (70 ps early) and ``op_valid[0]`` behind a wire buffer (41 ps late). Every other port register is within 28 ps. The top's ECO now puts buffers in front of the clock pins of port registers more than 30 ps early after extraction. On R9 it added two to each of the four, and the farthest port register moved to 41.2 ps (``op_valid[0]``).

The first ECO on R9, on the wires of the changed nets only, stopped in detailed routing on a scan-enable pin that it had not touched (DRT-1231). The ECO now routes the whole block again in detail on its guides, as the partition's ECO did anyway.

The second ECO on R9, with the early registers buffered, ended without routing violation. From the flow's extraction after it, in the func mode:

.. code-block:: text

   eco on the routed database, func mode (ps)
   corner  setup WNS  setup TNS   hold WNS   hold TNS
   slow         27.9        0.0       21.0        0.0
   fast        166.4        0.0        1.5        0.0

   1331 port registers, farthest        slow              43.8     47.2
   1331 port registers, farthest        fast              36.8     47.2

No pin misses the slew limit. ``signoff run --only ir,grid,drc`` on R9 after its ECO passed the grid check and missed two others:

.. code-block:: text

   fail drop/VDD: 1.1367 % (at most 1), 7.96 mV at u_hit3.u_format.u_macro (311.966, 185.688)
   fail drop/VSS: 1.0331 % (at most 1), 7.23 mV at u_hit0.u_format.u_macro (5.5, 186.072)
   fail gds/cells: 1 cells differ between the GDS and the database: adf_table is not drawn as in its library
   fail rule/M4.AUX.3: 202 of 'M4 may not bend' at (184.25, 183.56) in percheron_adf ...
   fail rule/M4.S.1: 1036 of 'Min. vertical spacing between M4 : 24nm' at (184.31, 184.09) ...
   fail rule/M4.W.3: 5460 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

The four format SRAMs are the worst points of the drop map, at 7 to 8 mV, while no other cell passes 5.6 mV and the mean is 0.44 mV. The sign-off loads each format SRAM with 6.26 mW, the internal power of the SRAM's Liberty model at the workload with the 0.4 mW estimate added, and the SRAM's whole current ran through the one or two core M5 straps that cross its supply bars. The straps over each format SRAM in ``pdn.tcl`` answer this, and the own drop estimate with 6.3 mW per SRAM falls from 8.5 to 4.8 mV with them. The M4 markers lie inside the outline of partition 2, 1.5 to 4.5 um below its north edge, and the GDS check found the partition drawn differently from its library. R9 merged a partition GDS copied from a second routing of the partition, while its views came from the first, so the two may differ; the partition's own sign-off is clean of DRC. This was not examined further, and the clean build below is the test of it.

Clean build (C1)
----------------

C1 is one ``make signoff NUM_CORES=8`` in a fresh clone with build/ empty and HOME empty, started at 20:59:57 UTC from commit 7a46498 and ended after 8,202 s. While the partition was being routed, before any ECO stage had run, the clone was fast-forwarded to commit 38b37ff, whose changes touch only the ECO scripts, so every stage ran on the files of 38b37ff. It is the first build of both levels from an empty folder at the partition's new width.

The partition routed at -30.2 ps and 58 slew misses in the rotator, and its ECO estimated +22.8 ps. Routed again and extracted, the rotator came out at -11.1 ps, and the partition's whole run failed only there (and on the stale record row):

.. code-block:: text

   fail setup/func/SS: -0.011086 ns (at least 0), e4_offset[4]$_DFF_P_/QN to e5_entry[21]$_DFF_P_/D; 3 of 3681 endpoints miss
   SIGNOFF FAIL adf_table (not signed off): 26 passed; failed: slack, record

The top routed at -9.4 ps, hold -49.7 ps at SS and -69.4 ps at FF and port registers 87.5 ps from the mean. After its ECO (one round, early port registers buffered):

.. code-block:: text

   fail hold/func/FF: -0.014385 ns (at least 0), cfg_in_data[13] to u_agent.slot_data[0][13]$_DFFE_PP_/D; 25 of 5234 endpoints miss
   fail port_skew/func/SS/clk: 0.050974 ns (at most 0.04715), u_hit0.hit_error$_SDFF_PN0_/CLK at 0.4574, mean 0.4065; 1 of 1331 port registers over
   fail drop/VDD: 1.1411 % (at most 1), 7.99 mV at u_hit3.u_format.u_macro (311.966, 185.688)
   fail drop/VSS: 1.0424 % (at most 1), 7.3 mV at u_hit0.u_format.u_macro (5.5, 186.072)
   fail rule/M4.W.3: 5848 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (173.57, 183.63) ...
   fail gds/cells: 1 cells differ between the GDS and the database: adf_table is not drawn as in its library
   SIGNOFF FAIL percheron_adf (not signed off): 22 passed; failed: lvs, electrical, levels; open: ir, drc, slack, clocks, record

.. list-table::
   :header-rows: 1

   * - Top, whole sign-off
     - R5
     - C1
   * - Setup at SS (ps)
     - -146.7
     - +21.4
   * - Hold at SS / FF (ps)
     - -26.0 / -14.3
     - -3.0 / -14.4
   * - Port registers from the mean at SS (ps, limit 47.2)
     - 66.2
     - 51.0
   * - Pins over the slew limit
     - 51
     - 0
   * - Static drop VDD / VSS (limit 1.0%)
     - 6.5% / 4.4%
     - 1.14% / 1.04%
   * - Drop summed over both levels (limit 2.5%)
     - 7.25% / 4.85%
     - 1.55% / 1.52%
   * - Via-stack width rules (M6.W.2, M7.W.2, V7.M7.EN.1)
     - 512 markers
     - none
   * - Other DRC markers beyond a stock block's
     - none
     - M4.AUX.3, M4.S.1, M4.W.3 in partition 2 near its north pins

The electrical check passed its items and failed only on its stale pending row. The levels check fails because the partition's run fails. The M4 markers and the LVS stop have one cause. The shapes that the top's GDS holds in that area and the partition's own GDS does not are M4 pads of the via cell ``VIA_VIA45_1_2_58_58`` inside the partition. The top's grid generates a via of that name for the format SRAMs' supply bars (an M4 pad of 0.12 x 0.096 um), the partition's grid one of the same name for its banks (0.104 x 0.024 um), and the GDS merge joins cells of one name, so every such via in the partitions took the top's larger pad. The top now merges a copy of the partition's GDS whose via cells carry the prefix ``adf_table_`` (``unique_vias.py``, commit 4226e4f). C1's top merged again that way (run C1m, the routed database of C1 unchanged) passes ``signoff run --only lvs``.

The project's own checks on C1: the flat timing of both levels misses setup by 11.1 ps at SS (the partition's rotator) and hold by 3.4 ps at FF and 13.5 ps at FF in shift. The scan shift and four-state benches did not build, because Icarus cannot compile the unpacked structs of the SRAM models' new chip-enable checks. With those checks left out of the Icarus builds (commit 6dcdba0), the scan chains of C1's netlists trace and shift (38 chains, 8,330 flops, longest 223), and the targets check passes all 16 targets on C1, the summed drop among them.

After C1
--------

Four changes followed, each on a cause that C1 or R9 showed:

- The format SRAM grid of the top (commit b6a325f), for the drop at the format SRAMs.
- ECO rounds (commit 9ff8aff): each round is extracted in the session, and another follows while setup or hold misses, at most three. On C1's partition (run P11, a copy of C1's partition build) the first round reproduced sign-off's -11.1 ps exactly from its own extraction.
- Port registers more than 40 ps late move one level up the clock tree, past their leaf buffer and never past a clock gate, and go back if that would leave them more than 30 ps early (commits a82e5a9 and 6dcdba0).
- The partition's GDS that the top merges has via cells of its own names (commit 4226e4f).

.. image:: top_route.png

The picture is the flow's ``6_route.png`` of the top of run C5 after its ECO (written by ``route_picture.tcl``), scaled to 900 pixels with ImageMagick's ``convert``. Run C6, the release build, wrote the same ``6_route.png`` byte for byte. Until run C5 this place showed C1's top.

ECO rounds and port register moves (P11, R10, C1m)
--------------------------------------------------

Three runs after C1 tried the changes above on copies of C1's build. None of them is a clean build, and each is named with the commit whose scripts it ran.

P11 ran the partition's ECO with rounds (commit 9ff8aff) on a copy of C1's routed partition. Its own extraction after the first round gave -11.1 ps, exactly sign-off's figure on C1, and after the second round +25.1 ps setup at SS and +10.2 ps hold at FF. The whole sign-off of P11 then passed slack, clocks, ir and 22 other checks, but failed routing (thousands of corner spacing and minimum area errors on M2 to M5) and drc (V1.M2.EN.2, M2.S.6, M3.S.6 and others), though the last detailed route of the session had reported no violation. R10, the top of commit b6a325f on C1's partition with the ECO of commit a82e5a9, ran three rounds and ended with the same kind of routing errors (9,218 Min_Area on M2 among them). The cause was not found in this session, and the ECO went back to one round (commit fadeaac), as in C1, whose routing passed at both levels.

R10's sign-off checks that ran (``--only routing,ir,clocks,slack,electrical,lvs``, on its routed database merged with the renamed partition via cells):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   OPEN  slack        hold/func/FF: -0.008039 ns, cfg_in_data[33] to u_agent.slot_data[1][33]$_DFFE_PP_/D; 25 of 5234 endpoints miss
   OPEN  clocks       slew/func/TT: 146.6 ps (at most 60), u_agent.slot_data[1][44]$_DFFE_PP_/CLK; 69 of 2094 pins over
   FAIL  lvs          nothing fails under the pending row percheron_adf:lvs: remove the row
   FAIL  ir           nothing fails under the pending row percheron_adf:ir: remove the row

The straps over the format SRAMs bring the top's drop under 1.0% on both rails, and the port registers stay within the limit, but the first round moved 40 late registers onto the nets above their leaves, and those nets then drove their clock pins with up to 146.6 ps of slew. A round now moves the four latest at most. R10's DRC was not run, so the vias of the format SRAM grid have not been through the deck.

C1m is C1's routed top merged again with the partition GDS of renamed via cells (commit 4226e4f), with the database unchanged. ``signoff run --only lvs,drc`` passed both checks on it (141 sampled windows for the deck), and failed only on the stale pending rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of its scripts
     - What it showed
   * - P11
     - 9ff8aff (partition ECO)
     - a second ECO round closes the partition's setup (+25.1 ps) and breaks its routing
   * - R10
     - b6a325f, ECO of a82e5a9
     - drop 1.0% met with the format SRAM grid, LVS met, port skew met; routing broken by three rounds, clock slew from 40 moves, hold -8.0 ps at FF
   * - C1m
     - 4226e4f (GDS merge)
     - DRC and LVS of C1's top pass with the renamed via cells

Not run: a clean build of the final commit, and the DRC deck on a top with the format SRAM grid.
