Percheron-ADF integration notes
===============================

Percheron-ADF is delivered as one hard block, ``percheron_adf``, with four placements of the hardened table partition ``adf_table`` inside it. The chip sees a rectangle of 317.5 x 212.4 um with its signal pins on all four edges, one clock, one synchronous reset and supply pins on M9. ``make handoff`` writes the views into ``build/handoff`` from the final databases of both levels (``build/percheron_adf`` and ``build/adf_table``, or those named by ``HANDOFF_TOP``, ``HANDOFF_TABLE`` and ``HANDOFF_TABLE_VIEWS``) and checks them against the top's sign-off run (``build/signoff/percheron_adf``, or ``HANDOFF_SIGNOFF``). Its ``README.txt`` names the databases it read. It builds no layout of its own and stops when an input is missing.

Both levels and the flat timing across them sign off. The figures below come from run C6, the clean build of release 1.0 (commit 4279cb5), except where a row names another run, and every measured figure stands once, in the table under Measured figures. Run C7, the clean build of release 1.0.1 (commit 6500af5), gave C6's layout byte for byte and every figure of its sign-off again. The views listed below were written by ``make handoff`` from C7's final databases.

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
     - ``write_timing_model`` in OpenSTA on both levels flat, from the final netlists and SPEF of the top and of the partition, one corner a session
   * - ``percheron_adf.v``, ``adf_table.v``
     - Netlists of the top and of the partition
     - The ``6_final.v`` of each level
   * - ``percheron_adf_SS.spef`` (and TT, FF), ``adf_table_SS.spef`` (and TT, FF)
     - Parasitics of each level, the partition's read once for each of ``u_table0`` to ``u_table3``
     - The ``6_final.spef`` of each level
   * - ``percheron_adf_func_SS.sdc`` to ``percheron_adf_shift_FF.sdc``, one for each mode (func, bist, shift) and corner (SS, TT, FF)
     - Constraints of each mode at each corner
     - ``write_sdc`` after ``flow/sdc/percheron_adf.sdc`` is read on the routed top with ``SIGNOFF_MODE`` set and the Liberty of that corner alone loaded

The platform's extraction rules (``rcx_patterns.rules``) hold a single RC corner, so an extraction for each corner would give the same file. The SPEF of every corner is therefore the flow's own ``6_final.spef``.

The Liberty views are written from both levels flat, read as flat timing reads them (``scripts/flat_read.tcl``), so that every arc and both clock tree paths reach the partitions' registers. They are written without the port drivers and loads of the SDC, because ``write_timing_model`` folds the clock driver into every arc and keeps the output load inside its load tables, where the chip's own load would count it again. Each corner is written in its own session, since with several corners loaded the fast view gets the slow delays. The views carry no derate (see Views against flat timing) and no supply pins, since the flat netlists have none. They cover the func mode only, so shift timing at the chip is taken from the netlists with the shift SDC of each corner.

The SDC files keep the drivers and loads of sign-off (``BUFx4_ASAP7_75t_R`` on every input, 10 fF on every output). Their port delays refer to the clock pin of the register nearest the mean clock arrival at the file's own corner (``-reference_pin``), which is the register that sign-off picks in its run at that corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference register, every mode
   * - SS
     - ``u_operand.operand3[232]``
   * - TT
     - ``u_operand.operand2[13]``
   * - FF
     - ``u_operand.operand2[7]``

No single register gives sign-off's slacks at all three corners, so each corner has its own file, and a file is read with this netlist and propagated clocks at its own corner only. The func and bist files of a corner are the same.

The kit's clock gates (``ICGx*`` in the SEQ libraries) give their falling arc from ``CLK`` to ``GCLK`` the condition ``(ENA) + (!ENA * SE)``, and with it OpenSTA passes no rising edge through a gate that ``scan_en`` holds open, so the shift timing goes wrong. The SDC files are written and checked, and flat timing and the views read, with copies of the SEQ libraries that lack this condition (``scripts/clock_gate_views.sh``). The chip must time the shift mode with the same change. On C6's layout, which C7 repeats, the shift files timed with the kit's own SEQ libraries give worst setup slacks of 9.1 to 9.5 ns and worst hold slacks of +55.0, +30.5 and +15.6 ps at SS, TT and FF, against 4.5 to 4.7 ns and +25.5, +18.0 and +10.8 ps at sign-off. The func files give sign-off's figures with either.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-views`` (``scripts/compare_views.py``, which runs ``scripts/compare_views.tcl`` in OpenSTA) compares each Liberty view in ``HANDOFF_DIR`` with flat timing of the two netlists and their SPEF from the same folder, one corner a session. The view is timed as the only cell of a wrapper whose ports join its pins, and the flat session reads both levels as flat timing does (``scripts/flat_read.tcl``), with the top SDC's derates and the SRAM derates. In both sessions every input is driven by ``BUFx4_ASAP7_75t_R``, every output carries 10 fF, ``scan_en`` is held at 0, clocks are propagated with on-chip variation and no uncertainty, and every other port has an input or output delay of 0 against ``clk`` at its port. The worst bit of each group gives the arc: the setup and hold constraints of an input (the period less the setup slack, and the negated hold slack) and the latest and earliest clock-to-output of an output. Both sessions must time the same bits of a group.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - hit inputs
     - ``hit_valid``, ``hit_action``, ``hit_line``, ``hit_offset``
   * - hit_error
     - ``hit_error``
   * - op
     - ``op_data``, ``op_valid``
   * - cfg inputs
     - ``cfg_in_valid``, ``cfg_in_head``, ``cfg_in_data``, ``cfg_out_ready``
   * - cfg outputs
     - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_head``, ``cfg_out_data``
   * - scan inputs
     - ``scan_en``, ``scan_in``. Only the 38 bits of ``scan_in`` are timed, since ``scan_en`` is held at 0 in func
   * - scan outputs
     - ``scan_out``
   * - rst_n
     - ``rst_n``
   * - clk
     - The clock arrival at the view's ``clk`` pin plus its ``min_clock_tree_path`` or ``max_clock_tree_path``, against the earliest or latest clock arrival at a register of either level

The registers of the clk rows are the flops (``DFF`` and ``SDF`` cells) and the clock pins of the action and format SRAMs, which are the register clock pins that ``write_timing_model`` measures its tree to. Clock gates (``ICGx1``) are not registers, since their clock passes through them to the flops behind. In run C6 the earliest register is an action SRAM at every corner (``u_table1/u_bank3/u_macro`` at SS, ``u_table1/u_bank1/u_macro`` at TT and FF) and the latest a flop of the top (``u_hit0.u_collar.addr_q[7]`` at SS and TT, ``u_hit3.format[13]`` at FF).

A figure passes when the view minus flat timing lies inside the sum of the ranges of the causes below that name its group, corner and check (0 when none does), widened by 5 ps or 2% of the flat figure, whichever is larger. The script reads the table of causes from this section and fails on a row it cannot parse. ``make handoff-views-fault`` runs the comparison at SS on a copy whose ``rst_n`` setup arc is 20 ps later (``tests/cases/slow_arc.py``) and passes only if it fails with ``VIEWS FAIL SS rst_n setup: view minus flat``.

.. list-table::
   :header-rows: 1

   * - Cause
     - Groups
     - Corners
     - Checks
     - View minus flat (ps)
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (SS)
     - hit inputs, hit_error, op, cfg inputs, cfg outputs, scan inputs, scan outputs, rst_n
     - SS
     - setup, max
     - -44 to -32
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (SS)
     - hit inputs, hit_error, op, cfg inputs, cfg outputs, scan inputs, scan outputs, rst_n
     - SS
     - hold
     - -37 to -25
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (SS)
     - hit_error, op, cfg outputs, scan outputs
     - SS
     - min
     - +29 to +33
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (SS)
     - clk
     - SS
     - min
     - +17 to +20
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (SS)
     - clk
     - SS
     - max
     - -29 to -26
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (TT)
     - hit inputs, hit_error, op, cfg inputs, cfg outputs, scan inputs, scan outputs, rst_n
     - TT
     - setup, max
     - -32 to -19
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (TT)
     - hit inputs, hit_error, op, cfg inputs, cfg outputs, scan inputs, scan outputs, rst_n
     - TT
     - hold
     - -27 to -20
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (TT)
     - hit_error, op, cfg outputs, scan outputs
     - TT
     - min
     - +20 to +24
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (TT)
     - clk
     - TT
     - min
     - +13 to +15
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (TT)
     - clk
     - TT
     - max
     - -22 to -19
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (FF)
     - hit inputs, hit_error, op, cfg inputs, cfg outputs, scan inputs, scan outputs, rst_n
     - FF
     - setup, max
     - -25 to -15
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (FF)
     - hit inputs, hit_error, op, cfg inputs, cfg outputs, scan inputs, scan outputs, rst_n
     - FF
     - hold
     - -22 to -15
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (FF)
     - hit_error, op, cfg outputs, scan outputs
     - FF
     - min
     - +15 to +20
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (FF)
     - clk
     - FF
     - min
     - +10 to +13
   * - ``write_timing_model`` sets the session's derates aside while it writes, so the views hold no 5% cell and net derate and no 10% SRAM derate (FF)
     - clk
     - FF
     - max
     - -17 to -15
   * - Each output has a single clock-to-output table, from its latest arrival, which also serves as its earliest
     - hit_error, op, cfg outputs, scan outputs
     - SS, TT, FF
     - min
     - +4 to +26
   * - A load table varies only the output driver's delay with the load. The wire from the driver to the pin keeps the delay it had without the load, which the long wires of ``cfg_out_data`` to the east edge do not
     - cfg outputs
     - SS, TT, FF
     - max
     - -25 to -19
   * - An input pin of the view is a lumped capacitance, so the chip's driver charges the whole wire of ``cfg_in_valid`` without the resistance that shields it in flat timing
     - cfg inputs
     - SS, TT, FF
     - setup
     - +6 to +17

The figures below are view, flat and view minus flat in ps, from views that ``flow/handoff/liberty.tcl`` wrote from C7's final databases and from the netlists and SPEF of C7's hand-off (the same views as from C6's). The flat session also times the same paths with its derates removed, and the view agrees with that timing within 3.1 ps on every input row and within 6.3 ps on the clock rows and the latest clock-to-output of ``hit_error``, ``op`` and ``scan_out``, apart from the causes named above. What is left there comes from the ideal edges of the session that writes the views: at SS ``clk`` switches at once in it, while the ``BUFx4_ASAP7_75t_R`` gives it 29.8 ps of slew, which slows the first buffer of the tree by 3.5 ps and adds 1.2 ps to the driver's own delay. The SRAMs' single typical view is read by both sessions alike, so it causes no difference here, and every figure that rests on it is an estimate in both.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - SS
     - TT
     - FF
   * - hit inputs
     - setup
     - -264.4 / -227.8 / -36.6
     - -202.9 / -181.5 / -21.4
     - -163.7 / -146.9 / -16.8
   * - hit inputs
     - hold
     - 354.4 / 382.8 / -28.3
     - 268.2 / 291.4 / -23.1
     - 224.5 / 244.7 / -20.2
   * - hit_error
     - clock to output, max
     - 741.7 / 785.4 / -43.7
     - 530.4 / 561.2 / -30.8
     - 410.0 / 433.5 / -23.4
   * - hit_error
     - clock to output, min
     - 619.0 / 569.5 / +49.4
     - 444.0 / 408.5 / +35.5
     - 344.5 / 316.7 / +27.8
   * - op
     - clock to output, max
     - 717.1 / 759.0 / -41.8
     - 517.1 / 546.6 / -29.5
     - 406.9 / 429.7 / -22.8
   * - op
     - clock to output, min
     - 627.5 / 572.9 / +54.6
     - 454.3 / 415.6 / +38.7
     - 354.7 / 324.4 / +30.3
   * - cfg inputs
     - setup
     - -118.9 / -96.9 / -22.0
     - -81.8 / -63.8 / -18.1
     - -52.9 / -38.2 / -14.7
   * - cfg inputs
     - hold
     - 385.0 / 411.4 / -26.4
     - 282.2 / 303.8 / -21.6
     - 225.5 / 243.8 / -18.3
   * - cfg outputs
     - clock to output, max
     - 740.1 / 801.4 / -61.3
     - 526.7 / 575.2 / -48.5
     - 414.6 / 456.5 / -41.9
   * - cfg outputs
     - clock to output, min
     - 651.8 / 602.8 / +48.9
     - 468.9 / 436.7 / +32.2
     - 366.3 / 342.9 / +23.4
   * - scan inputs
     - setup
     - -202.0 / -166.7 / -35.3
     - -166.1 / -141.4 / -24.7
     - -145.2 / -125.8 / -19.4
   * - scan inputs
     - hold
     - 383.1 / 412.1 / -29.0
     - 277.0 / 297.9 / -20.9
     - 217.8 / 234.8 / -17.0
   * - scan outputs
     - clock to output, max
     - 843.5 / 891.4 / -47.9
     - 610.9 / 644.8 / -33.9
     - 478.7 / 504.6 / -25.9
   * - scan outputs
     - clock to output, min
     - 649.7 / 598.8 / +50.9
     - 465.1 / 428.1 / +37.0
     - 357.1 / 328.5 / +28.6
   * - rst_n
     - setup
     - -184.2 / -145.2 / -39.0
     - -149.4 / -121.9 / -27.5
     - -129.2 / -108.1 / -21.1
   * - rst_n
     - hold
     - 266.2 / 299.8 / -33.7
     - 206.9 / 230.9 / -24.0
     - 173.7 / 192.2 / -18.4
   * - clk
     - earliest register
     - 372.9 / 357.9 / +14.9
     - 278.6 / 266.9 / +11.8
     - 224.2 / 214.1 / +10.1
   * - clk
     - latest register
     - 536.6 / 568.9 / -32.2
     - 399.6 / 422.7 / -23.0
     - 320.5 / 338.1 / -17.7

The derates make the views optimistic by 15 to 44 ps, in setup and hold alike, and the single clock-to-output table by a further 4 to 26 ps in hold at the chip. The chip must therefore add the sign-off derates (5% on cells and nets, 10% on the SRAMs) to the views' arcs, or time the block from its netlists and SPEF with the func SDC file of the corner.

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

``clk`` is the only clock. It enters at the north edge and drives the top's tree, which feeds the four partition clock pins, the four format SRAMs and the top's registers in the north and south strips. Each partition builds its own tree from its clock pin. The insertion delay to the registers is given in the table below as the mean clock arrival, which is also the point from which every port budget is counted. The ``min_clock_tree_path`` and ``max_clock_tree_path`` of the Liberty views run to the earliest and latest register of either level (an action SRAM clock pin and a flop of the top) and carry no derate (see Views against flat timing). The chip must balance its tree to the mean, not to either of them. A register of the chip clocked at the block's ``clk`` pin misses hold on the block's inputs by about 220 ps at SS (see Checks on the views).

``rst_n`` is active low and synchronous to ``clk``. It must stay low for at least 9 cycles, and its effect at each port is given in the interface manual, section Reset. It is registered in the top and again in each partition, and only the ready register of the flit input takes it straight from the pin.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's mesh: vertical straps 2.0 um wide, 1.0 um apart, alternating between the rails at a pitch of 3.0 um and running the full height of the die. M8 straps join them through M7 straps to the partitions' M6 power pins and to the top's own grid (see the implementation plan, Power and layers). The static drop was computed with the chip's bumps assumed on a 25 um checkerboard centred on the die, so that each rail has a bump every 50 um along the rows and columns, each bump feeding every M9 strap of its rail under its 16 um pad at three points 6 um apart (the ``[power]`` sources of ``signoff/percheron_adf.toml``). A chip grid that feeds the straps less densely will see a larger drop.

The 2.5% static drop limit is shared as 1.5% in the partition and 1.0% in the top, since the two drops add. The power figures rest on the assumed SRAM power (1.5 mW per action SRAM, 0.4 mW per format SRAM at full read rate) and are estimates. In run C6 both levels meet their shares. A chip grid that feeds the straps less densely than the assumed bumps will raise the top's drop.

Layers and keep-outs
--------------------

The partitions route signals on M1 to M6 and carry their power pins on M6. The top routes signals on M1 to M7. M8 and M9 carry only the power mesh. Over the block the chip may therefore route on no layer from M1 to M8, and on M9 only between the block's supply straps. The abstract obstructs M8 only under the block's straps and leaves the gaps between them open, so a chip router that is allowed M8 must be kept off the block by a blockage of the chip's own. The layer above M9 (``Pad``) is left to the chip's bumps.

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
   * - ``min_clock_tree_path`` and ``max_clock_tree_path`` of the block's views, SS / TT / FF
     - 362.4 and 526.1 ps / 271.9 and 392.9 ps / 219.1 and 315.4 ps, without derates
     - C7, block views from both levels flat
   * - Port registers from the mean, worst at SS
     - partition 34.9 ps, top 31.1 ps (limit 47.2 ps)
     - C6 sign-off
   * - Setup WNS at SS, func
     - partition +22.3 ps, top +8.9 ps, flat +18.3 ps
     - C6 sign-off and flat timing
   * - Hold WNS, func
     - partition +39.2 ps at SS, +21.2 ps at TT, +10.4 ps at FF; top +25.5 ps at SS, +18.0 ps at TT, +10.8 ps at FF; flat +5.4 ps at FF, also in shift
     - C6 sign-off and flat timing; shift in flat timing of C7, with the mended clock gate views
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

``make handoff`` ends with ``make handoff-check``, ``make handoff-views`` and ``make handoff-harness``. ``make handoff-check`` (``flow/handoff/check.tcl`` and ``flow/handoff/check_sdc.tcl``) fails unless every view is present and not empty and these hold:

.. list-table::
   :header-rows: 1

   * - View
     - Checked
   * - GDS
     - Holds the structures ``percheron_adf`` and ``adf_table``
   * - LEF
     - Reads with the kit's technology LEF, every signal pin is one shape on the die edge, ``VDD`` and ``VSS`` lie on M9 alone, M1 to M7 are obstructed over the whole block, M8 is obstructed and M9 is not
   * - Liberty
     - Each file reads in OpenROAD, is the library of its own corner, names the same signal pins as the LEF, and its clock tree latency falls from SS to TT to FF
   * - SDC
     - Each file clocks ``clk`` at the period of its mode (943 ps, or 10 ns in shift) and holds ``scan_en`` at its value. Timed on the routed top at its own corner, each gives the worst setup and hold slacks of sign-off within 1 ps
   * - Netlists and SPEF
     - Each defines its own module or names its own design. The top's netlist is the one of the top's sign-off run, and its SPEF of every corner has the same content as that run's extraction, apart from the date and the cell masters (``*D``)

The SDC files are timed in one OpenROAD session for each mode and corner, as sign-off times them. Each session reads the layout and the extraction of the top's sign-off run (``layout/final.odb`` and ``parasitics/SS.spef``, ``TT.spef`` or ``FF.spef``), the kit's cells at that corner with the mended clock gates, the format SRAM's view and the partition's Liberty view of the corner. It reads the file, propagates the clocks, adds the recovery, removal and clock gating checks, and compares the worst setup and hold slacks with ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in the run's ``report.json``. A difference of more than 1 ps, a missing figure or a session that stops fails the check. The top's SPEF names about 15 cells (``*D``) by their masters before the ECO's last Vt swaps, with the wires of sign-off's own extraction, and the netlist gives the cells that were timed.

``make handoff-check-fault`` runs the check on a copy whose fast view is the slow one. ``make handoff-check-fault-sdc`` runs it on a copy whose ``percheron_adf_shift_FF.sdc`` is written as in release 1.0, in one session with all three corners loaded (``tests/cases/three_corner_sdc.tcl``), and expects a worst hold slack that is off. ``make handoff-check-fault-spef`` runs it on a copy whose top SPEF at FF has one net's total capacitance changed. Each passes only if the check fails on its copy. On C7's databases every file gave sign-off's worst slacks to within 0.01 ps. The shift file of release 1.0 gives a worst hold slack of -4.1 ps at FF (at ``u_hit3.e1_action[0]``) and a worst setup slack of 4,719.4 ps, against +10.8 ps and 4,702.7 ps at sign-off, since its reference register (``u_agent.cfg_out_data[23]``) was picked in one session over all three corners.

The sessions that write the Liberty views from both levels flat, without port drivers or loads, report worst setup slacks of 22.3, 113.9 and 152.2 ps and worst hold slacks of -16.3, -5.8 and -3.7 ps at SS, TT and FF. The SS path runs from ``cfg_in_data[35]`` to ``u_agent.slot_data[0][35]``, as in release 1.0. With no driver the port switches at once, and the chip's own driver and wire take the place of the SDC's ``BUFx4_ASAP7_75t_R``. The TT and FF paths were not read.

Harness
~~~~~~~

``make handoff-harness`` places the abstract in a small harness and routes and times it in plain OpenROAD sessions, apart from the flow that wrote the views (``flow/handoff/harness``). The harness die is 386.62 x 281.52 um. The block is placed FIXED in R0 at (34.56, 34.56) um, a multiple of the row height and of every track pitch, so its pins fall on the harness's tracks. One ``DFFHQNx1_ASAP7_75t_R`` stands 4 um outside each edge, and the clock port sits on the harness edge above ``clk``. The other pins of the block are left unconnected. Signals and the clock are routed on M2 to M7, so nothing is routed over the block, and M8 and M9 stay unused.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Block pin
     - Path
   * - North
     - ``u_north``
     - ``hit_valid[0]`` (M5)
     - register to block
   * - West
     - ``u_west``
     - ``cfg_in_data[35]`` (M4)
     - register to block
   * - South
     - ``u_south``
     - ``op_valid[0]`` (M5)
     - block to register
   * - East
     - ``u_east``
     - ``cfg_out_valid`` (M4)
     - block to register

The check fails on a routing violation counted by the router, by its DRC report or by ``check_drc`` in the routing session or in a new session on the written database, on a net without wire, and on a pin that the router cannot reach. The database is written before ``extract_parasitics``, since one written after it reads back with spacing and minimum area faults that the routed design does not have. On the views of C7 the router reaches all four pins from outside the outline on M4 and M5, with 4.4 to 5.4 um of wire on each data net, and every count is zero. ``make handoff-harness-fault`` moves ``cfg_in_data[35]`` 20 um into the block, under the M1 to M7 obstruction (``tests/cases/buried_pin.py``), and passes only if the router stops with no access point for that pin.

Each corner is timed in its own session with the kit's flip-flop Liberty and the block's view, at 943 ps with propagated clocks. The harness builds no clock tree, so every clock pin takes a set latency and a 20 ps transition. The check passes when every setup and hold slack is positive with the harness's registers clocked at the block's mean clock arrival (482.2 ps at SS, 284.5 ps at FF, see Measured figures), to which the chip's tree must be balanced. A register clocked on the same edge as the block's ``clk`` pin misses hold on the block's inputs by about 220 ps at SS and 150 ps at FF, because every input arc holds the block's own clock insertion, and the harness prints these slacks without failing on them. With an ideal clock, OpenSTA subtracts the view's ``max_clock_tree_path`` from every arc of the block, so timing with ideal clocks assumes a tree balanced to that path rather than to the mean. The slacks rest on the Liberty views and are estimates.

These were not checked. The Liberty views hold no power. Every arc through an SRAM rests on the SRAM models' single typical view, so the Liberty views are estimates. The SRAM models have no layout, so their structures in the GDS are empty, and the chip must merge the memories' own layout. The platform has no metal density fill rules, so the GDS holds no metal fill. The LEF was read by a placer and router in the harness only, with four of its pins connected, and the GDS of the top was checked for DRC on samples of its windows only (see the release record, runs/release_1_0.rst).
