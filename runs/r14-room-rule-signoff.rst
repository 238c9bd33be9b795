r14: the room rule and oldest-first issue, signed off at the outline goal
========================================================================

The bench's first_beats run found phases missed at loads that the admission rule admitted (review finding 24). Three streams at PASSES 2 and PERIOD 4,313, with sources 0 to 240 cycles apart, missed a phase in 19 of 441 windows, and four streams at PASSES 2 and 5,145 in about 1 of 252. In the first case a phase whose update queue held four entries for a few cycles counted as throttled, so a phase was granted beside it with 768 cycles of room, and both then issued at full rate. In the second a grant found both parities held and was charged a whole phase of 1,152 cycles, where the phase it would join had about 136 words left.

The room of a grant is now 640 cycles plus 2 for every word left on the parity that it takes, a phase counts as throttled only in the second set of a heavy phase, grants are at least 5 cycles apart, and at issue the oldest phase on a parity goes first, so a later grant cannot slow an earlier phase (commits 48e068e and 773733b). With an odd number of streams the last phases of a window cannot pair up on the two parities, so the third admission condition counts one phase more, which moves three streams at PASSES 2 from 4,313 to 4,633 (commit bc2405b). Four streams keep 3,552, 5,145 and 7,705, and the sustained workload at 5,202 stays admissible. In the first_beats run at seeds 1 to 9 no window of four streams at PASSES 2 missed a phase, nor any of 441 windows of three streams 0 to 240 cycles apart at 4,633.

The outline came from the hold estimate calibrated in r12. The floorplan estimated 53.9% and the layout filled 53.95% of the core.

Sign-off
--------

``make signoff`` with ``--record`` from a clean checkout of commit 4cdee9c (``-j 12``, 38 minutes with the flow rebuild and the own checks) rebuilt the final DEF byte for byte as in the working tree, wrote runs/signoff.csv, and passed::

    PASS  bench        16 of 16 items passed, 257 s
    PASS  coverage     4 of 4 items passed, 332 s
    PASS  slack        36 of 36 items passed, 495 s
    PASS  lvs          7 of 7 items passed, 613 s
    PASS  gatesim      24 of 24 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1326 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  mutants      2 of 2 items passed, 1633 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fecd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean checkout stood in a folder without the locked limits beside it, so its lock check had nothing to compare. The lock check of the same commit in the working tree passed (2 of 2 items).

==============================  ====================  ====================
figure                          r08 (e6b79c8)         r14 (4cdee9c)
==============================  ====================  ====================
synthesized cells               82,004                82,694
placed func SS, setup           -45.5 ps              -133.1 ps
setup func SS / TT / FF         +40.3 / - / -         +35.7 / +111.4 / +147.3 ps
hold func SS / TT / FF          +24.6 / +16.4 / +9.8  +25.1 / +15.8 / +9.7 ps
die                             309.96 x 154.98 um    306.18 x 153.09 um
die area (goal at most 47,120)  48,037.6 um^2         46,873.1 um^2
core                            47,038 um^2           304.02 x 150.93 um, 45,885.7 um^2
utilization                     52.95%                53.95%
hold cells                      9,788, 801 um^2       6,817, 561 um^2
DRC, LVS                        0, 7 of 7             0, 7 of 7
static IR drop                  1.24% (8.7 mV)        1.52% (10.7 mV)
power on the workload           86.8 mW               86.7 mW
mutants, all / control          26 of 30 / 18 of 20   27 of 30 / 19 of 20
coverage, lines / branches      not recorded          100% / 98.8%
==============================  ====================  ====================

The worst routed endpoint at SS is again reached from ``flip_ready``, into the flip FIFO. Other figures: port skew 15.6 ps, clock skew 38.3 ps and clock-pin slew 43.1 ps at TT, 82,638 cells by sign-off's count. The figures at the macros rest on their typical-only view with a 10% derate, and power and IR drop on the assumed macro power, so they are estimates.

The own checks passed on the same DEF: every chain shifted, no control output was unknown after either reset, utilization 53.95% (54% +/- 1.5 points), SLVT 2.00% and RVT 93.33% of 94,553 cells, TT leakage 1,072.4 uW, of which the macros 1,031.2 uW and the standard cells 40.9 uW, and every bench run at five and six decoders.

The placement bar is missed. The placed setup at SS is -133.1 ps at ``u_scheduler.room_words``, which sums the words left on each parity for the room rule in one cycle. Repair after the tree closed it, but the plan asks for such a path to be split in the RTL, and that was not done. The four surviving mutants are argued in the testbench's notes. Not checked here: timing of the second-word logic at five and six decoders, and the SRAM's own layout.
