Tympanum-FECD integration
=========================

Tympanum-FECD (top module ``fecd``) is delivered as one flat, routed ASAP7 block with eight fakeram_256x128 SRAM macros. It has two clocks, ``clk`` and ``reg_clk`` at 4 ns, two constraint modes, func and shift, and two speed grades of one layout, standard with ``clk`` at 941 ps and fast with ``clk`` at 888 ps. The ports and registers are defined in the interface specification, and the clocking, resets, scan and floorplan in the Tympanum-FECD specification. This document gives what a chip top needs in order to place, route and time the block.

Views
-----

``make views`` writes the views into ``build/flow/views/`` from the leakage-recovered layout that ``make eco`` leaves in ``build/flow/eco/``. That layout has the cells and wires of the routed layout of ``make final``, with some cells swapped to a slower threshold flavour of the same footprint. Each step is redone when the content of its inputs changes, and each layout session runs on ``VIEW_THREADS`` threads (2 by default).

================================  ==============================================================================
file                              contents
================================  ==============================================================================
fecd.gds                          the merged GDS of the ECO layout, as streamed by the ECO stage
fecd.lef                          abstract of the block (class BLOCK), with its signal and supply pins and the obstructions of M1 to M9
fecd.v                            netlist of the ECO layout, without supply connections
fecd_supplies.v                   netlist of the ECO layout with the VDD and VSS connections of every cell, for LVS of the top
fecd_SS.spef                      parasitics of the ECO layout for SS
fecd_TT.spef                      parasitics of the ECO layout for TT
fecd_FF.spef                      parasitics of the ECO layout for FF
fecd_func_standard.sdc            constraints of func mode at the standard grade, as sign-off reads them
fecd_func_fast.sdc                constraints of func mode at the fast grade, as sign-off reads them
fecd_shift_standard.sdc           constraints of shift mode at the standard grade, as sign-off reads them
fecd_shift_fast.sdc               constraints of shift mode at the fast grade, as sign-off reads them
fecd_SS.lib                       timing model at SS (0.63 V, 100 C)
fecd_TT.lib                       timing model at TT
fecd_FF.lib                       timing model at FF
================================  ==============================================================================

The kit has one set of extraction rules, so the three SPEF files are copies of the one extraction that the ECO stage wrote. The SDC files are written after the block's constraints have been read with the mode and speed grade set, the clocks propagated and the ECO parasitics loaded. A top takes the func and shift files of its grade:

=======================  ========  =====  ======  =======
file                     grade     mode   clk     reg_clk
=======================  ========  =====  ======  =======
fecd_func_standard.sdc   standard  func   941 ps  4 ns
fecd_func_fast.sdc       fast      func   888 ps  4 ns
fecd_shift_standard.sdc  standard  shift  10 ns   10 ns
fecd_shift_fast.sdc      fast      shift  10 ns   10 ns
=======================  ========  =====  ======  =======

Shift mode runs at 10 ns in both grades, so the two shift files have the same content. They are written for each grade so that every grade has a whole set. In func the flip link's input and output delays, which are its budget outside the block, are 612 ps at both grades, because the window buffer's repeaters outside the block take that time whatever the clock. The ingress, retire, register and scan budgets are shares of the grade's periods.

The port budgets count from the mean clock arrival at the block's registers, so each ``set_input_delay`` and ``set_output_delay`` names a register clock pin as its reference pin. The SDC files serve block-level timing with fecd.v and the SPEF files, not the top's own constraints.

Each timing model is written in a session of its own, with only its corner's Liberty files loaded and the ECO parasitics read, because a session with several corners loaded gives the fast model the slow clock to output. The models are written in func mode from the block's constraints without ``set_driving_cell``, because the model would otherwise count the driving cell's delay into every arc. The constraints file takes the variable ``without_driving_cell`` for this, and without it reads exactly as before.

One model a corner serves both modes and both grades. The timer keeps the scan flops' checks at SI while ``scan_en`` is held low, so the models carry setup and hold at ``scan_in`` and clock to output at ``scan_out``. Models written in shift mode came out the same, but for the pulse-width check of the clock pins (1.1 ps) and the minimum period (under 0.01 ps). ``scan_en`` is held by case analysis in both modes and has no arc in the models. The models are written at the standard grade, and models written at the fast grade came out the same.

The model's check arcs (setup, hold) already contain the block's 5% on-chip variation derate, and its delay arcs (clock to output) contain none. The top must therefore derate the block instance's delay arcs as it derates its own cells, by 5% early and late. The clock tree of each clock is in the model as its minimum and maximum clock tree path, and the arcs count from the clock pin only when clocks are propagated. Clock uncertainty is left to the top. The model writer drops path exceptions that have ``-through`` or ``-to``. In the block's constraints these are the bounds between ``clk`` and ``reg_clk``, which lie inside the block and have no port arc.

Checks
~~~~~~

``make views-check`` reads the views back and fails on any miss:

* every bit of the RTL top's ports is a pin of the LEF and of each model, with the same direction, and neither has other signal pins;
* every signal pin of the LEF lies on the edge that the floorplan names for it, and VDD and VSS are pins on M8 and M9;
* ``clk`` and ``reg_clk`` are the only clock pins of each model;
* fecd.v and fecd_supplies.v hold the same instances as the ECO layout's database, each with the same master, the same port bits with the same directions, and every pin on the same net, where the nets of the two sides are matched one to one by the pins and ports that they join;
* at each corner and grade, the model's setup and hold at every input and its latest and earliest clock to output at every output of each port group are compared with flat timing of fecd.v with that corner's SPEF, under the block's constraints at that grade, and a difference over 2 ps fails, as does an arc that only one side has;
* the model is clocked as the SDC file of its mode and grade defines, and the clock periods of that file must be those of the flat timing.

=========  ============================================  ==========  =====
group      ports                                         clock       mode
=========  ============================================  ==========  =====
ingress    ``in_*``                                      clk         func
flip       ``flip_*``                                    clk         func
retire     ``retire_*``                                  clk         func
register   ``reg_*`` but ``reg_clk`` and ``reg_rst_n``   reg_clk     func
scan       ``scan_in``, ``scan_out``, ``scan_en``        both        shift
=========  ============================================  ==========  =====

The port figures do not depend on the clock period, so both grades are compared against the same models, and the clock periods are what tell the SDC files of the two grades apart.

The database is the ECO stage's DEF, from which the netlists were written, read into OpenROAD. Sign-off's LVS holds the GDS to that database and reads no netlist, so this check is what ties fecd_supplies.v to the layout. In r32 it covered the 209,874 instances, fill and decap cells included, and the 419,748 VDD and VSS pins among 762,006 connected pins and ports.

The flat timing runs in the timer that wrote the models, so that the comparison shows what the models leave out rather than the delay calculation of two timers. It is taken with an ideal clock edge at the clock pins, a sharp input edge and 5 fF on every output. At a sharp edge the setup and hold arcs are read at their first table point, and the top's 5% on a whole delay arc equals the flat timing's 5% on each cell and wire. What remains is the shape of each clock-to-output arc between its load points of 2.88 fF and 11.52 or 23.04 fF, which the top interpolates at 5 fF. On the recovered layout of r14 the slope of each table below 2.88 fF bounded that error to 1.68 ps at SS (``scan_out[6]``), 1.14 ps at TT and 0.86 ps at FF, or 1.76 ps once derated, which sets the tolerance of 2 ps (``VIEW_TOLERANCE``).

``make views-check FAULT=pin`` checks a copy of the views whose LEF lacks ``scan_out[7]``. ``FAULT=timing`` shifts every value of the setup arc of ``in_valid`` in a copy of fecd_SS.lib by 5 ps (``FAULT_ARC``, ``FAULT_CORNER``, ``FAULT_SHIFT``), and ``FAULT=netlist`` puts one cell's VDD pin on VSS in a copy of fecd_supplies.v. Each of the three must fail. The timing fault fails in the ingress group at SS at both grades, and in r20 it failed as ``FAIL SS standard func  ingress  142 ports  268 figures, worst in_valid setup: flat 131.1, model 136.1, difference +5.0 ps``, with the same line for the fast grade.

On the recovered layout of r32 every group is within 0.7 ps at both grades, and the two grades give the same figures. The worst difference of each group is a clock to output, but at FF in the ingress group, where every figure agrees within 0.05 ps:

======  ========  =====  =============================================  =========  ==========  ===============
corner  group     ports  worst figure                                   flat (ps)  model (ps)  difference (ps)
======  ========  =====  =============================================  =========  ==========  ===============
SS      ingress   142    latest clock to ``in_ready``                   463.4      463.8       +0.4
SS      flip      98     latest clock to ``flip_data[56]``              443.9      444.6       +0.7
SS      retire    37     latest clock to ``retire_block[0]``            501.5      502.2       +0.7
SS      register  75     latest clock to ``reg_rdata[6]``               229.3      229.5       +0.2
SS      scan      17     latest clock to ``scan_out[6]``                626.7      627.4       +0.7
TT      ingress   142    latest clock to ``in_ready``                   327.0      327.3       +0.3
TT      flip      98     latest clock to ``flip_mask[2]``               319.2      319.6       +0.4
TT      retire    37     latest clock to ``retire_corrections[7]``      355.1      355.5       +0.4
TT      register  75     latest clock to ``reg_rdata[11]``              165.4      165.6       +0.1
TT      scan      17     latest clock to ``scan_out[6]``                446.6      446.9       +0.4
FF      ingress   142    setup at ``in_row[6]``                         -62.0      -61.9       +0.0
FF      flip      98     latest clock to ``flip_mask[1]``               258.3      258.7       +0.4
FF      retire    37     latest clock to ``retire_corrections[10]``     272.7      273.0       +0.3
FF      register  75     latest clock to ``reg_rdata[14]``              117.9      118.0       +0.1
FF      scan      17     latest clock to ``scan_out[3]``                279.7      280.2       +0.5
======  ========  =====  =============================================  =========  ==========  ===============

Bits 31 and 30 of each ``in_data`` lane, ``reg_addr[1:0]``, ``reg_wdata[31:16]`` and ``scan_en`` have no arc on either side. Every figure of each group is written to ``build/own/views/figures_MODE_GRADE_CORNER.txt``. The models give these figures at the flip link, and the other ports are in the same files:

======  ================  ===============  ====================  ====================
corner  setup at          hold at          clock to flip_valid,  clock to flip_valid,
        flip_ready (ps)   flip_ready (ps)  latest (ps)           earliest (ps)
======  ================  ===============  ====================  ====================
SS      -55.3             198.4            419.3                 361.1
TT      -44.5             150.2            305.9                 265.9
FF      -34.3             121.4            241.2                 211.1
======  ================  ===============  ====================  ====================

The hold figures are large because the input registers are clocked behind the block's tree (see Clocks). On the recovered layout of r14, OpenROAD's own timer, reading the same netlist and SPEF, gave 6.7 ps less setup and 5.4 ps less hold than the model at ``in_valid`` at SS and 3.8 ps less hold at ``flip_ready``, and agreed within 1 ps at every other port. A top that is timed in another tool should allow for such differences at the block's high-fanout inputs.

Outline and pins
----------------

The block is 300.24 x 150.12 um (45,072 um^2), with the eight macros in one row along the north edge. Release 1.2's block was 304.02 x 152.01 um (46,214 um^2). Signal pins are 0.024 x 0.084 um shapes on the edges below, and the north edge has none.

=====  ======  ====  ===============================================  ===============================
edge   layer   pins  ports                                            extent along the edge
=====  ======  ====  ===============================================  ===============================
west   M4      142   ``in_*``                                         y = 2.1 to 62.0 um
east   M4      98    ``flip_*``                                       y = 5.5 to 26.6 um
south  M5      133   ``reg_*``, ``retire_*``, ``scan_*``, ``clk``,    x = 0.8 to 298.1 um
                     ``rst_n``, ``reg_clk``, ``reg_rst_n``
=====  ======  ====  ===============================================  ===============================

The block routes its signals on M2 to M7 and its supplies up to M9, and the abstract obstructs M1 to M9 where the block has shapes, so the top should not route signals across the block. The abstract carries no antenna figures, so the top's antenna check does not see the gate area behind the block's pins, and long top-level nets to the block's inputs need a diode or a layer change at the pin.

Supplies
--------

The block has one supply pair, VDD and VSS. The power grid ends in straps on M8 (horizontal) and M9 (vertical), 1.6 um wide at a pitch of 21.6 um, which are the supply pins of the abstract: seven straps of each net on M8 and fourteen of each on M9. The top connects its grid to the M9 straps by vias from its own M9 or by landing bumps on them. The static IR drop of r32 (0.75%, 5.2 mV on VDD, and 0.71%, 5.0 mV on VSS, at 941 ps) was measured with the supplies fed over every M9 pin, so a top that feeds fewer straps must allow for a larger drop inside the block. The macros' own supplies are joined to the block's grid inside the block.

Power
-----

On the testbench's workload at TT, sign-off reads the recovered layout at 67.22 mW at 941 ps and 68.77 mW at 888 ps (run r32), against 66.99 and 68.54 mW in release 1.3. Of each, 40 mW is an assumed 5 mW a macro and about 7.0 to 7.4 mW the macros' Liberty power. The specification, section Power, gives the split by group.

The macro figures are estimates on fakeram_256x128's Liberty view, which charges its clock pin on every edge. The block clocks each macro only in the cycles that access it, through a clock gate in front of its clock pin, which saves about 17 mW at 941 ps on that model. With a compiled SRAM that gates itself on its enable, the gates would save only the clock pin's load and the branch to it, and the macros' share would follow that SRAM's own model. The top's power analysis should use the real macro's model with the top's own activity.

Clocks
------

==========  =====================================  =====================================================================
clock       period                                 tree
==========  =====================================  =====================================================================
clk         941 ps (standard) or 888 ps (fast)     LVT BUFx12 and BUFx8, SLVT ICGx3 clock gates, one on each macro's clock pin
reg_clk     4 ns                                   LVT BUFx12 and BUFx8
==========  =====================================  =====================================================================

Each tree starts at its port and was built for SS with at most 25 ps of skew and 70 ps of slew. Each macro clock pin is driven by a clock gate of its own, which opens only in the cycles that access the macro, and the gated macro clocks are branches of the register tree, balanced against the flops. The clocks are asynchronous to each other, and in shift mode both run at 10 ns. The tree is the same at both grades. Sign-off of the recovered layout in r32 gives these figures of the tree:

=========================================  ====================================
figure (r32)                               value
=========================================  ====================================
mean clock arrival at the port registers   ``clk`` 286, 209 and 166 ps at SS, TT and FF, ``reg_clk`` 61, 45 and 36 ps
skew at the port registers, SS             11.0 ps (limit 44.4 ps at 888 ps, 47.05 ps at 941 ps)
clock-pin slew at TT                       39.3 ps (limit 60 ps)
=========================================  ====================================

The models of r32 give the insertion delay from each clock pin, at a sharp clock edge:

======  ======================  ======================
corner  clk, min to max (ps)    reg_clk, min to max (ps)
======  ======================  ======================
SS      243 to 301              52 to 62
TT      182 to 218              39 to 44
FF      146 to 173              32 to 34
======  ======================  ======================

The top must treat ``clk`` and ``reg_clk`` of the block as sinks with this insertion delay, so that the block's registers are clocked together with the top's registers that talk to it. Without that, the block's inputs need a hold time of about the insertion delay, as the hold figures under Views show.

Port budgets
------------

The budgets are counted from the mean clock arrival at the block's registers, as the Tympanum-FECD specification derives them in its sections Timing and Speed grades. The flip link's budget is a time, 612 ps at both grades, because the window buffer's repeaters take that time whatever the clock, and the others are shares of their clock's period. Every ``-min`` delay is 0. Outside the block the top must meet the budget given here, and inside the block the remainder is met at every corner.

=======================================  ========  ========  =============  ===============  ===============
ports                                    clock     func      shift (10 ns)  outside, 941 ps  outside, 888 ps
=======================================  ========  ========  =============  ===============  ===============
``in_*`` in and ``in_ready`` out         clk       45%       50%            423.5 ps         399.6 ps
``flip_ready`` in, ``flip_*`` out        clk       612 ps    50%            612 ps           612 ps
``retire_*`` out                         clk       40%       50%            376.4 ps         355.2 ps
``reg_*`` in and out                     reg_clk   50%       50%            2,000 ps         2,000 ps
``scan_in``, ``scan_out`` 0 to 6         clk       50%       50%            470.5 ps         444.0 ps
``scan_in[7]``, ``scan_out[7]``          reg_clk   50%       50%            2,000 ps         2,000 ps
``scan_en``                              clk       50%       50%            470.5 ps         444.0 ps
=======================================  ========  ========  =============  ===============  ===============

The block's constraints assume a BUFx4_ASAP7_75t_R driving every input and 5 fF on every output, with 28 ps of setup and 8 ps of hold uncertainty. ``flip_ready`` has the tightest path of the block, since it drives the load enables of the flip port's registers (about 200 flops) in the 248 ps that its budget leaves at 888 ps (301 ps at 941 ps). It should come straight from a flop placed near the block's east edge.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous. Each is taken through a two-flop synchronizer in its own domain and then used synchronously, so it needs no timing relation to either clock. The block bounds the path from each reset port to its synchronizer by one ``clk`` period, 941 ps at the standard grade and 888 ps at the fast one. The resets must be held low for at least these lengths:

===========  =======================================
reset        minimum low time
===========  =======================================
rst_n        16 cycles of clk and 4 of reg_clk
reg_rst_n    4 cycles of reg_clk and 16 of clk
===========  =======================================

A reset of one domain alone leaves the other working. The interface specification, section Resets, gives the port behaviour during a reset.

Scan
----

Every flop is a scan flop, stitched into eight chains in the order of the clock tree's leaf buffers and by location within each leaf. Chains 0 to 6 hold 2,150 or 2,151 ``clk`` flops each, and chain 7 holds the 64 ``reg_clk`` flops. ``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n. ``scan_en`` high selects the scan inputs and opens every clock gate through its test enable, the eight macro clock gates included, so the macros are clocked on every shift edge. The chains are shifted in shift mode, with both clocks at 10 ns and ``scan_en`` held high, and the block's shift constraints hold ``scan_en`` at 1 by case analysis. In func mode ``scan_en`` must be held low, and the models have no arcs from it. ``scan_en`` is timed from ``clk`` in the block and reaches the ``reg_clk`` flops under the crossing bound of one ``clk`` period, so the top must settle it well before the first shift edge. ASAP7's scan flop has only an inverted output, so a chain's output can be inverted, and a test program must take each chain's length and polarity from the chain table of the layout, which ``make scan-shift`` writes.

SRAM macros
-----------

The platform contains no layout of fakeram_256x128, only its LEF abstract and a typical-only Liberty view. The block's GDS therefore holds the eight macros as empty cells, and DRC and LVS of the block treat them as black boxes. Before tape-out the top must merge the real macro layout in place of the empty cell and run DRC and LVS with it. The block's timing at SS and FF uses the macro's typical view with a 10% derate on its delays and checks, so the timing figures and the models at those corners are estimates on the macro paths. Power and IR drop rest on an assumed 5 mW a macro.

Each macro's clock passes through a clock gate in the block, enabled by the macro's registered ``ce_in`` and opened by ``scan_en``, so the macro sees a clock edge only in a cycle that accesses it, and ``rd_out`` holds the last read in between. A real macro in place of fakeram_256x128 must accept a clock that stops between accesses. The block reads ``rd_out`` only in the cycle after a read, so the macro need not hold its output in between.

Hold at the top
---------------

After leakage recovery the block's own worst hold slack in r32 is +9.5 ps at FF, +15.8 ps at TT and +26.4 ps at SS, at both grades, after repair with a 10 ps margin. Every input is registered behind the block's clock tree, so a late arrival of the block's clock relative to the top's launching registers adds to the hold that the block's inputs need. The top should:

* balance the block's clock pins against its own registers with the insertion delays of the models, at each corner;
* repair hold at FF on every path into and out of the block with at least 10 ps of margin, since the block keeps only +9.5 ps inside;
* time the paths across the block's edge with the models and derate their delay arcs as its own cells, or time the block flat with fecd.v and the SPEF of the corner, which is the more exact of the two.

What was not checked
--------------------

* The models were compared with flat timing at every port, at SS, TT and FF, at a sharp input edge and 5 fF of load, with the flat side timed by the timer that wrote the models. Other slews and loads were not compared, and another timer at the top may differ by a few picoseconds (section Views).
* The SDC views were not run through sign-off, and no top has yet been timed with them. Their port budgets are not compared with anything, only their clock periods with the flat timing of their grade.
* The abstract was read back and its pins checked, but no top has been placed and routed with it, and its lack of antenna figures is not covered.
* fecd_supplies.v was compared with the layout database, which sign-off's LVS holds to the GDS, but it has not been through an LVS of its own, and the macro's layout is missing.
* The macro's own layout, and its timing at SS and FF.
