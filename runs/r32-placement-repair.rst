r32: setup repair on the settled placement, in OpenROAD's commands
==================================================================

Run r31 mended the placement bar with a sizing command of the layout tool's own, in the placement script. The layout scripts are meant to keep to OpenROAD's commands and options, with the layout tool's own options passed on from tools/layout_options.tcl, so that a change of tool is made in tools/ alone. This run writes the pass with OpenROAD's ``repair_timing``, clears the scripts of every other command and option that OpenROAD lacks, and lays the block out again.

Commands and options of the tool's own
--------------------------------------

The commands of the layout tool and of OpenROAD 26Q2 were listed (``info commands``), and every command and option in the project's Tcl was held against OpenROAD's usage text and argument parsing. Outside tools/ this found the sizing command in flow/place.tcl, ``global_placement -random_seed`` in the stitch and placement scripts, and ``clock_tree_synthesis -max_skew -max_slew`` in the clock tree script. Each stage script was then run under OpenROAD itself, with the three options of tools/layout_options.tcl set empty, on the databases of the trial run below, which this run reproduced byte for byte, and the view, flat timing and slack scripts on r31's recovered layout. That found two more:

* The constraints' procedure for the flip outputs read the names of the timing corners off the objects that the layout tool's ``sta::scenes`` returns. OpenROAD's returns the names themselves, so the clock tree stage stopped (``invalid command name "SS"``). The procedure now takes the flow's own corner list (commit 589610d).
* ``detailed_route -bottom_routing_layer -top_routing_layer``, which OpenROAD refuses as deprecated (DRT-0509). The routing stage already sets M2 to M7 with ``set_routing_layers``, and without the two options the router gives the same DEF byte for byte from this run's clock-tree database (commit 6eb99b6).

The seed and the tree builder's bounds moved to tools/layout_options.tcl (commit 18eb99f), beside the hold repair's option, and the scripts pass them on.

Placement trials
----------------

Each trial replaced the sizing command in a scratch copy of the placement script and ran on r31's stitched database, which this run's stitch stage reproduces byte for byte. The placed figures are setup at SS at 888 ps.

================================================================  =========  ===========  ==========================================
placement stage after ``repair_design``                           WNS (ps)   TNS (ps)     worst end
================================================================  =========  ===========  ==========================================
sizing command of the layout tool's own, no buffering (r31)       -41.6      -490.2       register block, missed_count[1][14]
``repair_timing -setup -skip_buffering -skip_gate_cloning``       -64.6      -1,402.0     decoder 3, stage2_key_d_over_e[4]
``repair_timing -setup -skip_buffering``                          -64.6      -1,402.0     decoder 3, stage2_key_d_over_e[4]
``repair_timing -setup``                                          -33.6      -277.2       decoder 3, stage2_key_d_over_e[4]
================================================================  =========  ===========  ==========================================

Without buffering the repair judged the target out of reach after its first steps and stopped early, at -64.6 ps. With buffering it sized 12,992 cells (9,596 of them to another Vt), added 343 buffers and took out 321, and also added 17 hold buffers at the ingress registers, where placed hold was -1.1 ps. ``repair_timing -setup`` was taken (commit aefe937).

Run
---

``make signoff SIGNOFF_ARGS="-j 10 --record"`` ran on a clean checkout of commit 589610d and returned 0 in 9,267 s, beside CI and the runs under OpenROAD for its first hour. Its synthesized netlist, stitch placement, placement, clock tree, routed and recovered DEFs are byte for byte those of the trial run through ``make eco`` that chose the repair. Commit 6eb99b6 came after it, and the routing script of that commit gives the same routed DEF from the run's clock-tree database. The extracted SPEF differs from run to run in the last digit of some capacitances and in the numbering of coupling nodes, with the same DEF and script.

.. code-block:: text

   SIGNOFF PASS fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   placed setup at SS, 888.0 ps: wns -33.6 ps, tns -277.2 ps; bar from 5% of the period: wns -44.4 ps

The own checks passed on the recovered layout: no cell without a load (0 of 82,438 cells with outputs), no delay cell on an output path (159 on input paths), scan shift through all eight chains (0 wrong bits), the reset simulation from X and from random values on the netlist and the RTL (4 of 4), utilization 54.08%, the Vt mix (RVT 94.41%, LVT 4.52%, SLVT 1.07%), TT leakage 1,062.52 uW against 1,089.70 uW before recovery (-2.49%), the testbench at five and six decoders (30 of 30), the decoder proof, the lockstep comparison with release 1.0's RTL under ``+without_repairs`` (12 of 12 runs, 73 s) and the views check at both grades, with every port group within 0.7 ps of flat timing. ``make placed-setup`` passed and saw r30's placement (tests/cases/placed_bad) fail against both bars. ``signoff run --release``, run in the same checkout afterwards at commit 31fcf1b, whose changes after 589610d are the routing script's call of the router, the tools' notes, runs/signoff.csv and a comment of the recovered layout's configuration, gave SIGNOFF PASS on ``signoff/fecd_eco.toml`` (30 checks, record 24 of 24, 2,237 s) and on ``signoff/fecd_fast.toml`` (29 checks, record 24 of 24, 2,001 s).

Sign-off's rtl check passed, with 15,115 of 15,116 registers' next states proved and ``u_scheduler.load_one_q[8]`` left to 20,000 random cycles without a difference. On the check's leftover miter (``abc.rest.aig``) ABC's ``&sat -a -z -C 1000000`` found the one output unsatisfiable at 19,933 conflicts in 0.43 s, and ``iprove`` agreed. Run r31 had proved all 15,116 on the same netlist.

Figures, recovered layout unless named:

====================================  ===========================  ===========================
figure                                r31                          r32
====================================  ===========================  ===========================
placed setup at SS, 888 ps            -41.6 ps (TNS -490.2)        -33.6 ps (TNS -277.2)
placed cell area (sign-off)           12,567.0 um^2                12,419.4 um^2
utilization                           54.41%                       54.08%
setup at SS, 941 ps, routed           +65.1 ps                     +66.9 ps
setup at SS, 941 ps, recovered        +65.9 ps                     +55.0 ps
setup at TT / FF, 941 ps, recovered   +127.2 / +156.1 ps           +128.6 / +161.6 ps
setup at SS, 888 ps                   +12.9 ps                     +15.3 ps
setup at TT / FF, 888 ps              +74.2 / +103.1 ps            +75.6 / +108.6 ps
flip outputs, setup at SS, 888 ps     +64.3 ps (flip_data[30])     +59.1 ps (flip_mask[1])
hold at SS / TT / FF, recovered       +22.1 / +14.7 / +9.2 ps      +26.4 / +15.8 / +9.5 ps
power, 941 ps, routed                 67.49 mW                     67.36 mW
power, 941 ps, recovered              67.13 mW                     67.22 mW
power, 888 ps                         68.68 mW                     68.77 mW
TT leakage, routed (own check)        1,123.4 uW                   1,089.7 uW
TT leakage, recovered (own check)     1,060.5 uW                   1,062.5 uW
leakage by sign-off, recovered        1.0632 mW (goal 1.103)       1.0659 mW (goal 1.103)
SLVT cells, routed / recovered        5,385 / 574                  3,100 / 878
cells swapped by recovery             10,055                       7,650
hold cells                            3,003 (257.1 um^2)           1,989 (172.2 um^2)
IR drop, 941 ps                       0.75% (5.23 mV)              0.75% (5.23 mV)
clock tree, mean arrival / skew, SS   281.9 / 21.9 ps              285.7 / 25.3 ps
macro clock arrival, SS               264.3 to 274.5 ps            255.7 to 277.7 ps
sign-off's rtl check, registers       15,116 of 15,116 proved      15,115 of 15,116 proved
====================================  ===========================  ===========================

The repair on the settled placement mends more than the sizing command did, and the layout comes out smaller, with a third fewer hold cells and 33.7 uW less routed leakage. Recovery then swaps fewer cells, so the recovered leakage ends 2.0 uW above r31's and the recovered Vt mix holds more SLVT. Recovery also takes the routed +66.9 ps at SS at 941 ps down to +55.0 ps, on the path from ``scan_in[5]`` to the update path's ``entry[144]`` scan input, which its margins at 888 ps allow. Setup at both grades is otherwise the same or better, and hold is better at every corner. The flip outputs at 888 ps lose 5.2 ps, power rises by 0.09 mW at each grade after recovery, and the clock tree is 3.8 ps later at SS with 3.4 ps more skew. None of these moves was traced further.

CI (``.ci/run``) on a clean clone of commit 589610d with an empty home folder passed in 1,680 s beside ``make signoff``, and on commit d4d0d6d in 1,927 s beside ``signoff run --release``, with coverage (100% of lines, 465 of 468 branches) and mutants (27 of 30, and 19 of 20 in control logic) as in r31.

Not run or not traced: routing under OpenROAD to its end, the fault of OpenROAD's timer in the leakage recovery script, the causes of the moves listed above, and glitch power, which the zero-delay activity leaves out.
