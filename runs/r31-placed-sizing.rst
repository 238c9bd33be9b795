r31: placed setup traced to the placer's sizing
===============================================

Run r30 placed release 1.4 at -149.6 ps of setup at SS at 888 ps (TNS -7,785.9 ps), at the decoders' stage-2 register of D^(5/2) E^-1, where release 1.3 had read -84.7 ps (TNS -3,209.7 ps) with the same decoder RTL. This run traces the move, mends it in the placement stage, adds ``make placed-setup``, and lays the block out again.

Trace
-----

Both placements were rebuilt from their commits (6655e64 for release 1.3, run r29, and b57ebb8 for release 1.4, run r30) and gave their recorded figures again. The worst path of each was timed on the synthesized netlist without wires, on the stitch stage's placement, which has had one global placement and no repair, and on the placed layout with and without its estimated wires. ``report_failing_paths`` split the placed path into logic, buffers and wire. The figures before placement are those of the worst path into the same decoder's ``stage2_key_d_over_e`` register.

=========================================  ==============================  ==============================
worst placed path                          r29: decoder 3, stage1_e[2] to  r30: decoder 0, stage1_e[1] to
                                           stage2_key_d_over_e[3]          stage2_key_d_over_e[7]
=========================================  ==============================  ==============================
synthesized netlist, no wires              698.0 ps                        702.7 ps
stitch placement, no wires / with wires    709.1 / 779.1 ps                709.7 / 764.4 ps
placed, no wires / with wires              857.3 / 911.1 ps                912.8 / 976.5 ps
placed: logic, wire                        803.5, 35.1 ps                  863.9, 46.2 ps
placed: start to end, wire length          17.5 um, 41.8 um                8.9 um, 48.1 um
SLVT cells of the path, stitched, placed   8 of 19, none                   14 of 19, none
gates taken from x2 to x1 in the stage     7                               6
=========================================  ==============================  ==============================

The logic is as deep in both netlists, and the paths sit in a few micrometres with under 50 ps of wire. The placement stage made their cells slower: without any wire, r30's worst path grew from 709.7 to 912.8 ps in that stage, and r29's from 709.1 to 857.3 ps. On r30's path five of the SLVT cells became LVT and nine RVT, and on r29's one became LVT and seven RVT. Over the block the stage took SLVT cells from 2,704 to 1,582 in r30 and from 3,185 to 1,554 in r29.

The stage runs ``global_placement -timing_driven``, whose placer buffers and sizes the netlist twice while it spreads the cells, at an overflow of about 0.34 and about 0.18 (``GPL-0107`` in the log), and keeps those changes. Each pass judges slack on a placement that has not settled, so it slows paths that have slack then, and nothing sizes them again once the placement has settled. Which paths lose their cells depends on the course of the placement, and the scheduler's 298 new cells of release 1.4 changed that course, so decoder 0's E path lost more than any path of r29 had.

Trials, each from a scratch copy of the placement script on r30's stitched database (the copies are not kept):

=======================================================  =========  ===========  ==========================================
placement stage                                          WNS (ps)   TNS (ps)     worst end
=======================================================  =========  ===========  ==========================================
as in r30                                                -149.6     -7,785.9     decoder 0, stage2_key_d_over_e[7]
placer's passes left out                                 -170.8     -9,558.2     flip FIFO, done_seq[1], from flip_ready
placer's passes keep each cell's Vt                      -124.4     -3,389.2     flip FIFO, done_seq[1], from flip_ready
only the second pass kept                                -108.7     -3,464.8     decoder 3, stage2_key_d_over_e[3]
decoder logic held through the passes                    -179.8     -2,486.4     scheduler, load_one_q[9]
one sizing pass on the settled placement, Vt kept        -51.0      -1,285.7     decoder 0, stage2_key_d_over_e[7]
one sizing pass on the settled placement                 -41.6      -490.2       register block, missed_count[1][14]
=======================================================  =========  ===========  ==========================================

The second and fourth rows give ``global_placement`` the option ``-keep_resize_below_overflow`` at 0 and 0.25, the third sets ``set_opt_config -keep_sizing_vt 1``, and the fifth holds the decoders' logic by ``set_dont_touch`` on the fan-in of their stage registers during global placement. Leaving the passes out loses what they gain on the flip_ready tree, and holding the decoders only moves the loss to the scheduler's room load, so the passes stay and are followed by one more. A sizing command of the layout tool's own, run after ``repair_design`` without buffering, sizes the settled placement once (commit cba6010). Run r32 replaced it with OpenROAD's setup repair. On release 1.3's netlist the same stage reads -19.6 ps (TNS -42.2 ps). The pass that keeps each cell's Vt was taken through routing too: routed setup at SS by the flow's report was +7.4 ps against +11.6 ps, and hold at FF +2.6 ps against +8.9 ps, with 2,107 hold cells against 3,003, so the pass that may change Vt was chosen.

Run
---

``make signoff SIGNOFF_ARGS="-j 10 --record"`` ran on a clean checkout of commit 4b0f427 and returned 0 in 8,335 s, with CI beside it for its first 25 minutes.

.. code-block:: text

   SIGNOFF PASS fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   placed setup at SS, 888.0 ps: wns -41.6 ps, tns -490.2 ps; bar from 5% of the period: wns -44.4 ps

The own checks passed on the recovered layout: no cell without a load (0 of 83,394 cells with outputs), no delay cell on an output path (395 on input paths), scan shift through all eight chains (0 wrong bits), the reset simulation from X and from random values on the netlist and the RTL (4 of 4), utilization 54.41%, the Vt mix (RVT 95.62%, LVT 3.69%, SLVT 0.69%), TT leakage 1,060.50 uW against 1,123.36 uW before recovery (-5.60%), the testbench at five and six decoders (30 of 30), the decoder proof, the lockstep comparison with release 1.0's RTL under ``+without_repairs`` (12 of 12 runs, 66 s) and the views check at both grades, with every port group within 0.5 ps of flat timing. ``make placed-setup`` passed and saw r30's placement (tests/cases/placed_bad) fail against both bars. ``signoff run --release``, run in the same checkout afterwards at commit 782b38a, which changes tb/pending alone, gave SIGNOFF PASS on ``signoff/fecd_eco.toml`` (30 checks, record 24 of 24, 2,113 s) and on ``signoff/fecd_fast.toml`` (29 checks, record 24 of 24, 2,092 s).

Figures, recovered layout unless named:

====================================  ===========================  ===========================
figure                                r30                          r31
====================================  ===========================  ===========================
placed setup at SS, 888 ps            -149.6 ps (TNS -7,785.9)     -41.6 ps (TNS -490.2)
placed cell area (sign-off)           12,432.2 um^2                12,567.0 um^2
utilization                           54.11%                       54.41%
setup at SS, 941 ps, routed           +65.4 ps                     +65.1 ps
setup at SS, 941 ps, recovered        +65.4 ps                     +65.9 ps
setup at TT / FF, 941 ps, recovered   +126.2 / +158.2 ps           +127.2 / +156.1 ps
setup at SS, 888 ps                   +12.4 ps                     +12.9 ps
setup at TT / FF, 888 ps              +73.2 / +105.2 ps            +74.2 / +103.1 ps
flip outputs, setup at SS, 888 ps     +86.2 ps                     +64.3 ps
hold at SS / TT / FF, recovered       +22.3 / +14.7 / +8.1 ps      +22.1 / +14.7 / +9.2 ps
power, 941 ps, routed                 67.11 mW                     67.49 mW
power, 941 ps, recovered              66.92 mW                     67.13 mW
power, 888 ps                         68.46 mW                     68.68 mW
TT leakage, routed (own check)        1,103.4 uW                   1,123.4 uW
TT leakage, recovered (own check)     1,065.3 uW                   1,060.5 uW
leakage by sign-off, recovered        1.0683 mW (goal 1.103)       1.0632 mW (goal 1.103)
SLVT cells, routed                    4,004                        5,385
cells swapped by recovery             7,814                        10,055
hold cells                            2,145 (184.0 um^2)           3,003 (257.1 um^2)
IR drop, 941 ps                       0.75% (5.22 mV)              0.75% (5.23 mV)
clock tree, mean arrival / skew, SS   312.1 / 27.4 ps              281.9 / 21.9 ps
macro clock arrival, SS               288.9 to 295.2 ps            264.3 to 274.5 ps
sign-off's rtl check, registers       15,113 of 15,116 proved      15,116 of 15,116 proved
====================================  ===========================  ===========================

Placed setup meets the plan's bar, and the routed and recovered setup and hold at both grades stay within 0.7 ps of r30 or better, but for setup at FF (2.1 to 2.3 ps less). The layout pays for the pass elsewhere: 858 more hold cells, 134.8 um^2 more cells (0.30 points of utilization), 0.20 to 0.38 mW more power and 20.0 uW more routed leakage, which recovery takes back to 4.8 uW under r30. The flip outputs lose 21.9 ps at 888 ps (``flip_data[30]``), read from sign-off's own timing session of the fast grade at SS with the worst path to each port group (``retire_stream[1]`` at +238.8 ps, ``in_ready`` at +254.1 ps). The clock tree came out 30 ps shallower at SS. Neither move was traced.

The worst placed paths after the pass are the register block's ``missed_count[1]`` at -41.6 ps and decoder 3's stage-2 register of D^(5/2) E^-1 at -33.0 ps, whose register stands 74 um from the logic that feeds it (wire 84.7 ps of the path).

Sign-off's rtl check proved every register's next state of the same synthesized netlist (its SHA-256 is that of r30's) on which r30's check had left ``u_scheduler.load_one_q[6]`` to ``[8]`` to random cycles, so tb/pending's row ``rtl-proof`` went (commit 782b38a), and tb/pending is empty. CI (``.ci/run``) on a clean clone of commit 4b0f427 with an empty home folder passed in 1,499 s beside ``make signoff``, with coverage (1,181 of 1,181 lines, 465 of 468 branches) and mutants (27 of 30, and 19 of 20 in control logic) as in r30.

Not run or not traced: why the pass adds hold cells and makes the tree shallower, the move of the flip outputs' slack, and glitch power, which the zero-delay activity leaves out.
