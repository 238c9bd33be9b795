r29: release 1.3
================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran on a clean checkout of commit 6655e64, alone on the machine, and returned 0 in 4,811 s. It rebuilt the layout of r28 byte for byte (routed and recovered DEF).

.. code-block:: text

   SIGNOFF PASS fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then passed on the recovered layout: no cell without a load (0 of 82,164 cells with outputs), no delay cell on an output path (225 on input paths), scan shift through all eight chains (0 wrong bits), the reset simulation from X and from random values on the netlist and the RTL (4 of 4), utilization 54.07%, the Vt mix (RVT 95.92%, LVT 3.20%, SLVT 0.88%), TT leakage 1,061.26 uW against 1,117.02 uW before recovery (-4.99%), the testbench at five and six decoders (16 of 16), the decoder proof (every pair of D and E, and each of the four tables with one wrong entry failing), the lockstep comparison with release 1.0's RTL (12 of 12 runs, 55 s) and the views check at both grades, with every port group within 0.8 ps of flat timing.

``signoff run --release``, run in the same checkout afterwards, gave SIGNOFF PASS on ``signoff/fecd_eco.toml`` (30 checks, record 24 of 24, about 23 minutes) and on ``signoff/fecd_fast.toml`` (29 checks, record 24 of 24, about 20 minutes). CI (``.ci/run``) on a clean clone of commit 1904c51, with an empty home folder, passed in 946 s beside the first of them.

Figures, recovered layout unless named (release 1.2 from r26):

====================================  ===========================  ===========================
figure                                release 1.2                  release 1.3
====================================  ===========================  ===========================
synthesized standard cells            82,746                       74,974
synthesized cell area                 11,110.0 um^2                10,516.4 um^2
placed cell area (sign-off)           12,888.5 um^2                12,414.4 um^2
die, rows                             304.02 x 152.01 um, 555      300.24 x 150.12 um, 548
die area                              46,214 um^2                  45,072 um^2
utilization                           53.77%                       54.07%
setup at SS, 941 ps, routed           +71.4 ps                     +68.0 ps
setup at SS, 941 ps, recovered        +67.8 ps                     +67.6 ps
setup at TT / FF, 941 ps, recovered   +135.2 / +163.9 ps           +130.7 / +163.1 ps
setup at SS, 888 ps                   +17.9 ps                     +14.6 ps
setup at TT / FF, 888 ps              +82.2 / +110.9 ps            +77.7 / +110.1 ps
flip outputs, setup at SS, 888 ps     +43.9 ps                     +78.4 ps
hold at SS / TT / FF, recovered       +26.4 / +15.1 / +9.3 ps      +21.8 / +14.5 / +8.8 ps
power, 941 ps, routed                 67.85 mW                     67.31 mW
power, 941 ps, recovered              67.73 mW                     66.99 mW
power, 888 ps                         69.32 mW                     68.54 mW
TT leakage, routed (own check)        1,081.6 uW                   1,117.0 uW
TT leakage, recovered (own check)     1,058.3 uW                   1,061.3 uW
leakage by sign-off, recovered        1.0607 mW (goal 1.081)       1.0642 mW (goal 1.117)
cells swapped by recovery             6,039                        9,199
hold cells                            1,623 (140.0 um^2)           2,282 (194.3 um^2)
IR drop, 941 ps                       0.81% (5.67 mV)              0.75% (5.23 mV)
clock tree, mean arrival / skew, SS   289.8 / 30.3 ps              289.4 / 28.3 ps
cells without a load                  41                           0
delay cells on output paths           5                            0
====================================  ===========================  ===========================

The worst setup paths at SS run from ``flip_ready`` to the flip FIFO's ``done_seq[4]``, skid and port registers at both grades (+67.6 ps at 941 ps and +14.6 ps at 888 ps, against the 612 ps budget outside). The worst decoder end at 888 ps is ``stage2_key_d_over_e[4]`` at +14.8 ps by the flow's routed timing (``make slack-by-unit``). The worst hold is on the scan path from a decoder's ``stage5_locator2[1]`` to ``stage6_shortened[2]`` at +8.8 ps at FF, and the output hold of the flip link is +35.6 ps at FF.

Sign-off's rtl check, tried again with signoff 1.6d, left three compare points of the room load to random cycles (``u_scheduler.load_one_q[8]``, ``[9]`` and ``load_zero_q[8]``). On its leftover miter ABC (``&r abc.rest.aig; &st; &sat -a -z -C 1000000``) found all three unsatisfiable at 12,587 conflicts on average in 0.8 s, and ``iprove`` agreed. The row ``rtl-proof`` stays in tb/pending. Mutants: 27 of 30 and 19 of 20 in control logic caught, with the same four survivors as in r26. Coverage: 1,145 of 1,145 lines and 445 of 450 branches.

Not run or not traced: the rise of the hold cells (mostly at the ingress inputs and the macro inputs), glitch power, which the zero-delay activity leaves out, and the 5/6-decoder logic in layout.
