Percheron-ADF integration notes
===============================

Percheron-ADF is delivered as one hard block, ``percheron_adf``, with four placements of the hardened table partition ``adf_table`` inside it. The chip sees a rectangle of 317.5 x 212.4 um with its signal pins on all four edges, one clock, one synchronous reset and supply pins on M9. ``make handoff`` writes the views into ``build/handoff`` from the final databases of both levels (``build/percheron_adf`` and ``build/adf_table``, or those named by ``HANDOFF_TOP``, ``HANDOFF_TABLE`` and ``HANDOFF_TABLE_VIEWS``), and its ``README.txt`` names the databases it read. It builds no layout of its own and stops when an input is missing.

Both levels and the flat timing across them sign off. The figures below come from run C6, the clean build of release 1.0 (commit 4279cb5), except where a row names another run, and every measured figure stands once, in the table under Measured figures. The views listed below were written by ``make handoff`` from C6's final databases.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written from
   * - ``percheron_adf.gds``
     - Layout of the block with filler cells, the partitions' GDS merged in
     - The top's ``6_final.gds``
   * - ``percheron_adf.lef``
     - Abstract: signal pins on the die edges, M1 to M7 obstructed over the whole block, the M8 power straps as obstructions, ``VDD`` and ``VSS`` pins on M9
     - ``write_abstract_lef -bloat_occupied_layers`` on the top's ``6_final.odb``, with the M8 and M9 covers replaced
   * - ``percheron_adf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing abstracts in the func mode, estimates (see Checks on the views)
     - ``write_timing_model`` on the routed top with its extracted parasitics, one corner a session
   * - ``percheron_adf.v``, ``adf_table.v``
     - Netlists of the top and of the partition
     - The ``6_final.v`` of each level
   * - ``percheron_adf_SS.spef`` (and TT, FF), ``adf_table_SS.spef`` (and TT, FF)
     - Parasitics of each level, the partition's read once for each of ``u_table0`` to ``u_table3``
     - The ``6_final.spef`` of each level
   * - ``percheron_adf_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - Constraints of each mode
     - ``write_sdc`` after ``flow/sdc/percheron_adf.sdc`` is read on the routed top with ``SIGNOFF_MODE`` set

The platform's extraction rules (``rcx_patterns.rules``) hold a single RC corner, so an extraction for each corner would give the same file. The SPEF of every corner is therefore the flow's own ``6_final.spef``.

The Liberty views are written without the port drivers of the SDC, because ``write_timing_model`` folds the clock driver into every arc. Each corner is written in its own session, since with several corners loaded the fast view gets the slow delays. The SDC files keep the drivers and loads of sign-off (``BUFx4_ASAP7_75t_R`` on every input, 10 fF on every output). Their port delays refer to the clock pin of the register nearest the mean clock arrival (``-reference_pin``), as at sign-off, so they are read with this netlist and propagated clocks. The func and bist files are the same. The Liberty views cover the func mode only, so shift timing at the chip is taken from the netlists with the shift SDC.

Outline and pins
----------------

The die is 317.5 x 212.4 um, and the core sits 1.08 um inside it (315.306 x 210.06 um). Every signal pin is a 24 nm wide shape on the die edge, 240 nm deep, on one routing track. ``doc/pins.rst`` lists every pin with its position and layer, generated from the routed top by ``make pin-order``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
   * - North
     - M5
     - For each table t from west to east: above the west half of its partition ``hit_valid[t]``, its bits of ``hit_action``, ``hit_line`` and ``hit_offset``, and ``hit_error[t]``, and above the east half the ports of its partition's seven chains, ``scan_in[10+7t+6:10+7t]`` and ``scan_out[10+7t+6:10+7t]``. ``clk`` in the middle channel between tables 1 and 2
   * - South
     - M5
     - For each table t from west to east, below its partition: ``op_valid[t]`` and its 256 bits of ``op_data``
   * - West
     - M4
     - At the north end, above the format SRAM of table 0, from south to north: ``scan_in[9:0]``, ``scan_en``, ``rst_n``, ``cfg_in_data``, ``cfg_in_head``, ``cfg_in_ready``, ``cfg_in_valid``
   * - East
     - M4
     - At the north end, above the format SRAM of table 3, from south to north: ``scan_out[9:0]``, ``cfg_out_data``, ``cfg_out_head``, ``cfg_out_ready``, ``cfg_out_valid``

The flit ports face the previous stage on the west and the next stage on the east, so stages abut in a row. The port budgets that the chip must meet are those of the implementation plan, section Top port budgets, counted from the mean clock arrival at the block's registers.

Clock and reset
---------------

``clk`` is the only clock. It enters at the north edge and drives the top's tree, which feeds the four partition clock pins, the four format SRAMs and the top's registers in the north and south strips. Each partition builds its own tree from its clock pin. The insertion delay to the registers is given in the table below as the mean clock arrival, which is also the point from which every port budget is counted. The chip must balance its tree to that mean, not to the ``max_clock_tree_path`` of the Liberty views, which stops at the partition clock pins.

``rst_n`` is active low and synchronous to ``clk``. It must stay low for at least 9 cycles, and its effect at each port is given in the interface manual, section Reset. It is registered in the top and again in each partition, and only the ready register of the flit input takes it straight from the pin.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's mesh: vertical straps 2.0 um wide, 1.0 um apart, alternating between the rails at a pitch of 3.0 um and running the full height of the die. M8 straps join them through M7 straps to the partitions' M6 power pins and to the top's own grid (see the implementation plan, Power and layers). The static drop was computed with the chip's bumps assumed on a 25 um checkerboard centred on the die, so that each rail has a bump every 50 um along the rows and columns, each bump feeding every M9 strap of its rail under its 16 um pad at three points 6 um apart (the ``[power]`` sources of ``signoff/percheron_adf.toml``). A chip grid that feeds the straps less densely will see a larger drop.

The 2.5% static drop limit is shared as 1.5% in the partition and 1.0% in the top, since the two drops add. The power figures rest on the assumed SRAM power (1.5 mW per action SRAM, 0.4 mW per format SRAM at full read rate) and are estimates. In run C6 both levels meet their shares. A chip grid that feeds the straps less densely than the assumed bumps will raise the top's drop.

Layers and keep-outs
--------------------

The partitions route signals on M1 to M6 and carry their power pins on M6. The top routes signals on M1 to M7. M8 and M9 carry only the power mesh. Over the block the chip may therefore route on no layer from M1 to M8, and on M9 only between the block's supply straps. The layer above M9 (``Pad``) is left to the chip's bumps.

Inside the block, every macro has a halo (2 um around the action SRAMs in the partitions, 1 um around the format SRAMs and the partitions in the top), and soft placement blockages keep logic out of the channels between partitions. None of these reaches the die edge. The chip needs no keep-out of its own around the block beyond its usual spacing to a hard macro, and it reaches the pins from outside the outline on M4 and M5.

Partition budgets
-----------------

Every path across the partition edge runs between a register in the top's north or south strip and a register at the partition's edge, except the scan inputs and outputs, which the top joins straight to its pins. Both levels count their port delays from the mean clock arrival at their own registers, so the clock latency drops out and the two sides share the 913 ps that remain of the 943 ps period after the 30 ps setup uncertainty. The top keeps at most 600 ps of it: about 100 ps of clock-to-output at SS and a route along the strip of up to about 300 um, which is longest for the agent and the BIST controller in the middle of the north strip. The partition keeps the other 313 ps for its port buffer, the route from the pin to its register and the setup time, or for its clock-to-output and the route back to the pin.

The minimum input delay of 20 ps lies below the clock-to-output of every flop of the kit at FF (22 ps for an SLVT ``DFFHQNx1`` at its smallest load, 21 ps after the early derate), so the partition's hold is met against a top register with no wire in between. The minimum output delay of 0 leaves the top's hold check to the partition's clock-to-output alone. In shift every port takes half the 10 ns period, as at the top. The top's own external budgets (613 ps at the hit interface, 380 ps at the operand bus, 470 ps at the flit ports) end at the top's capture registers or start at its output registers, so none of them reaches a partition port, except for the scan ports below.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Dir
     - Other end in the top
     - func, bist: max / min (ps)
     - shift: max / min (ps)
   * - ``rst_n``
     - in
     - The top's reset register
     - 600 / 20
     - 5,000 / 0
   * - ``lk_valid``, ``lk_line``, ``lk_offset``
     - in
     - Hit capture register (E1), north strip above the partition
     - 600 / 20
     - 5,000 / 0
   * - ``fmt_size``, ``fmt_desc``, ``fmt_error``
     - in
     - Format register and format checks (E3), north strip
     - 600 / 20
     - 5,000 / 0
   * - ``cfg_valid``, ``cfg_write``, ``cfg_bank``, ``cfg_addr``, ``cfg_wvalid``, ``cfg_whigh``, ``cfg_wdata``
     - in
     - Configuration agent, middle of the north strip, and the slot arbitration of the table's hit stage
     - 600 / 20
     - 5,000 / 0
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - Configuration agent
     - 600 / 0
     - 5,000 / 0
   * - ``bist_run``, ``bist_read``, ``bist_write``, ``bist_addr``, ``bist_invert``, ``bist_checker``
     - in
     - BIST controller, middle of the north strip
     - 600 / 20
     - 5,000 / 0
   * - ``bist_fail``
     - out
     - BIST controller
     - 600 / 0
     - 5,000 / 0
   * - ``slice_valid``, ``slice_data``
     - out
     - Operand register (E7), south strip below the partition
     - 600 / 0
     - 5,000 / 0
   * - ``scan_en``
     - in
     - Port ``scan_en``, held at 0 in func and bist and at 1 in shift
     - 600 / 20
     - 5,000 / 0
   * - ``scan_in``
     - in
     - Port ``scan_in[10+7t+k]`` for chain k of partition t
     - 600 / 20
     - 5,000 / 0
   * - ``scan_out``
     - out
     - Port ``scan_out[10+7t+k]``
     - 600 / 0
     - 5,000 / 0

The partition's own SDC (``flow/sdc/adf_table.sdc``) and the port rows of ``signoff/adf_table.toml`` hold these values, with ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output. A partition scan path crosses the top from pin to pin. In func and bist the top's port budget of 470 ps and the partition's share of 313 ps leave 130 ps for the top's wire, which is why a partition's scan pins belong on the north edge above it. From run R9 they stand there, and in run C6 every scan port met setup in func and bist.

The budgets hold only while the port registers of both levels stay within 5% of the period (47.2 ps) of their level's mean clock arrival. Both levels meet this in run C6 (34.9 ps and 31.1 ps). The top's tree clocks each partition pin ahead of the top's mean by the mean arrival of the partition's own registers, which the partition's view session measures, and the partitions' registers lie within 20 ps of the top's mean at SS, so the mean over the registers of both levels lies within 7 ps of the top's own. Flat timing of both levels passes in run C6.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Mean clock arrival at the top's registers, SS / TT / FF
     - 482.2 / 356.5 / 284.5 ps
     - C6 sign-off
   * - Mean clock arrival at the partition's registers from its clock pin, SS / TT / FF
     - 344.6 / 250.9 / 197.7 ps with the sign-off's ``BUFx4`` driving the pin; 322.8 ps at SS and 193.6 ps at FF for 40 ps of slew at the pin
     - C6 sign-off; partition's view session
   * - ``min_clock_tree_path`` and ``max_clock_tree_path`` of the partition's views, SS / FF
     - 230.7 and 342.2 ps / 140.9 and 206.7 ps
     - C6, partition views
   * - Port registers from the mean, worst at SS
     - partition 34.9 ps, top 31.1 ps (limit 47.2 ps)
     - C6 sign-off
   * - Setup WNS at SS, func
     - partition +22.3 ps, top +8.9 ps, flat +18.3 ps
     - C6 sign-off and flat timing
   * - Hold WNS, func
     - partition +39.2 ps at SS, +21.2 ps at TT, +10.4 ps at FF; top +25.5 ps at SS, +18.0 ps at TT, +10.8 ps at FF; flat +5.4 ps at FF (+0.2 ps in shift)
     - C6 sign-off and flat timing
   * - Power at TT on the sustained workload
     - each partition 28.3 mW, 146.1 mW in all with the top and its format SRAMs (estimates)
     - C6 sign-off
   * - Static drop in the partition
     - 0.47% (limit 1.5%)
     - C6 sign-off
   * - Static drop in the top, VDD / VSS
     - 0.73% / 0.57% (limit 1.0%, estimates)
     - C6 sign-off
   * - Static drop of both levels added, VDD / VSS
     - 1.13% / 1.05% (limit 2.5%, estimates)
     - C6 targets check

Checks on the views
-------------------

``make handoff`` ends with ``make handoff-check`` (``flow/handoff/check.tcl``), which fails unless every view is present and not empty and these hold:

.. list-table::
   :header-rows: 1

   * - View
     - Checked
   * - GDS
     - Holds the structures ``percheron_adf`` and ``adf_table``
   * - LEF
     - Reads with the kit's technology LEF, every signal pin is one shape on the die edge, ``VDD`` and ``VSS`` lie on M9 alone, M1 to M7 are obstructed over the whole block, M8 is obstructed and M9 is not
   * - Liberty
     - Each file reads in OpenROAD, is the library of its own corner, names the same pins as the LEF, and its clock tree latency falls from SS to TT to FF
   * - SDC
     - Each mode clocks ``clk`` at its period (943 ps, or 10 ns in shift) and holds ``scan_en`` at its value
   * - Netlists and SPEF
     - Each defines its own module or names its own design

``make handoff-check-fault`` runs the check on a copy whose fast view is the slow one and passes only if the check fails on it. Both passed on the views of C6's databases (``HANDOFF PASS 17 views``). The sessions that wrote the func and bist SDC files report a worst setup slack of 10.5 ps and a worst hold slack of 10.8 ps, against 8.9 ps and 10.8 ps at sign-off.

The sessions that wrote the Liberty views, without port drivers, report worst hold slacks of -5.9 ps at SS, -0.9 ps at TT and -0.2 ps at FF. The SS path was read in a session of its own on C6's databases. It runs from ``cfg_in_data[35]`` to ``u_agent.slot_data[0][35]``, whose clock arrives 58 ps after that of the reference register. With no driver the port switches at once, and with the SDC's ``BUFx4_ASAP7_75t_R`` on the port the same path has +26.2 ps. The chip's own driver and wire take the place of that buffer. At TT and FF the worst path is the same, and with the drivers the worst hold slacks are +18.0 and +10.8 ps, as at sign-off.

The session that wrote the shift SDC reports a worst hold slack of -3.2 ps at FF, on the same path. That session loads all three corners, and the reference register that it writes into the file (``u_agent.cfg_out_data[23]``, nearest the mean arrival in that session) clocks 44 ps before the capture register at FF. Sign-off loads one corner a run and picks the reference register again in each, and gives +10.8 ps there. A chip that times the block in shift at FF with ``percheron_adf_shift.sdc`` will therefore see this path miss by 3.2 ps against a launch at the reference register with no delay. A register on the chip that is clocked with the reference register adds its own clock-to-output, at least 21 ps at FF, which covers the 3.2 ps.

These were not checked. The Liberty arcs were not compared with flat timing of the netlists, and they hold no power. Every arc through an SRAM rests on the SRAM models' single typical view, derated by 10% at every corner, so the Liberty views are estimates. The SRAM models have no layout, so their structures in the GDS are empty, and the chip must merge the memories' own layout. The platform has no metal density fill rules, so the GDS holds no metal fill. ``VDD`` and ``VSS`` appear in the Liberty views as inputs without arcs, as ``write_timing_model`` writes them. The LEF was not used to place or route the block in a chip, and the GDS of the top was checked for DRC on samples of its windows only (see the release record, runs/release_1_0.rst).
