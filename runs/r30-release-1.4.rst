r30: release 1.4
================

Release 1.4 mends three defects of release 1.3 that show at the ports (design review, rows 44 to 46), and lays the block out again for them.

* Boundaries owed ahead of a first beat (commits 93c2aee and 6baaddc). The first-beat decision kept one bit for a timer boundary owed ahead of a waiting first beat, cleared by the first owed boundary, and the timer path skipped a stream whose first beat waited, so a second owed boundary was never made; for a stream that was not active the decision discarded or restarted before it looked at that bit. The scheduler now captures the stream's timer and limit when the beat is taken, counts the boundaries that fell due before the take, and makes each of them ahead of the beat, for an active and for a draining stream, whatever held it back. A beat behind an owed boundary is judged only once its stream has settled, so that a draining stream's held boundaries are all made first (6baaddc); the owed_disable part of the timer run then sees its discarded beat 3 cycles later than on release 1.3.
* A block number reused while a record waits (93c2aee). A stream could have up to eight records waiting, so its three-bit block numbers wrapped while a record still waited, and flips written after a record's boundary left freely. A block whose number is held by a waiting record of an older block of its stream now waits at the ingress (restart, refill and the last boundary of a skip), so every flip names exactly one block that the window buffer holds.
* The register crossing at a core reset (93c2aee). The core side performed in every cycle of its reset while the request was up, and the register side held its request for four ``reg_clk`` cycles after ``reg_ack`` rose, so an acknowledged write was made again after a core reset, and a read returned data read during the reset. The core side now performs no access in reset, and the register side drops its request as soon as the acknowledge falls under a raised ``reg_ack``.

The testbench cases for each (commits 9ac46db and ad6c711) fail on release 1.3 (commit d2a5ea1) and pass on release 1.4, as the testbench notes give (section Runs). The first draw of sign-off's mutants on commit 9ac46db left a survivor at scheduler.v:1041, in the block-number wait's compare of record slot 5, which the number_places part of the timer run (ad6c711) now catches.

``make signoff SIGNOFF_ARGS="-j 10 --record"`` ran on a clean checkout of commit b57ebb8 and returned 0 in 6,992 s, with CI's first 23 minutes beside it. A first run of the same command on commit 879462b was cut off with its machine after its routed and placed figures had been read; this run rebuilt the same figures (routed flow setup at SS +16.3 ps at 888 ps, hold at FF +8.4 ps, routed TT leakage 1,103.15 uW, placed setup -149.6 ps), from which commits 879462b and b57ebb8 took the leakage goal and the placed-setup row.

.. code-block:: text

   SIGNOFF PASS fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then passed on the recovered layout: no cell without a load (0 of 82,505 cells with outputs), no delay cell on an output path (260 on input paths), scan shift through all eight chains (0 wrong bits), the reset simulation from X and from random values on the netlist and the RTL (4 of 4), utilization 54.11%, the Vt mix (RVT 94.80%, LVT 4.15%, SLVT 1.05%), TT leakage 1,065.28 uW against 1,103.39 uW before recovery (-3.45%), the testbench at five and six decoders (30 of 30), the decoder proof (every pair of D and E, and each of the four tables with one wrong entry failing), the lockstep comparison with release 1.0's RTL under ``+without_repairs`` (12 of 12 runs, 64 s) and the views check at both grades, with every port group within 0.7 ps of flat timing.

``signoff run --release``, run in the same checkout afterwards, gave SIGNOFF PASS on ``signoff/fecd_eco.toml`` (30 checks, record 24 of 24, 1,967 s) and on ``signoff/fecd_fast.toml`` (29 checks, record 24 of 24, 1,903 s). CI (``.ci/run``) on a clean clone of commit b57ebb8, with an empty home folder, passed in 1,393 s beside the first part of ``make signoff``.

Figures, recovered layout unless named (release 1.3 from r29):

====================================  ===========================  ===========================
figure                                release 1.3                  release 1.4
====================================  ===========================  ===========================
synthesized standard cells            74,974                       75,282
synthesized cell area                 10,516.4 um^2                10,557.3 um^2
scheduler, units kept                 7,154 cells, 1,730 flops     7,452 cells, 1,785 flops
placed cell area (sign-off)           12,414.4 um^2                12,432.2 um^2
die, rows                             300.24 x 150.12 um, 548      300.24 x 150.12 um, 548
utilization                           54.07%                       54.11%
placed setup at SS, 888 ps            -84.7 ps                     -149.6 ps
setup at SS, 941 ps, routed           +68.0 ps                     +65.4 ps
setup at SS, 941 ps, recovered        +67.6 ps                     +65.4 ps
setup at TT / FF, 941 ps, recovered   +130.7 / +163.1 ps           +126.2 / +158.2 ps
setup at SS, 888 ps                   +14.6 ps                     +12.4 ps
setup at TT / FF, 888 ps              +77.7 / +110.1 ps            +73.2 / +105.2 ps
flip outputs, setup at SS, 888 ps     +78.4 ps                     +86.2 ps
hold at SS / TT / FF, recovered       +21.8 / +14.5 / +8.8 ps      +22.3 / +14.7 / +8.1 ps
power, 941 ps, routed                 67.31 mW                     67.11 mW
power, 941 ps, recovered              66.99 mW                     66.92 mW
power, 888 ps                         68.54 mW                     68.46 mW
TT leakage, routed (own check)        1,117.0 uW                   1,103.4 uW
TT leakage, recovered (own check)     1,061.3 uW                   1,065.3 uW
leakage by sign-off, recovered        1.0642 mW (goal 1.117)       1.0683 mW (goal 1.103)
cells swapped by recovery             9,199                        7,814
hold cells                            2,282 (194.3 um^2)           2,145 (184.0 um^2)
IR drop, 941 ps                       0.75% (5.23 mV)              0.75% (5.22 mV)
clock tree, mean arrival / skew, SS   289.4 / 28.3 ps              312.1 / 27.4 ps
cells without a load                  0                            0
delay cells on output paths           0                            0
====================================  ===========================  ===========================

The worst setup paths at SS run from ``flip_ready`` to the flip FIFO's ``done_seq[1]`` at both grades (+65.4 ps at 941 ps and +12.4 ps at 888 ps, against the 612 ps budget outside). The worst decoder end at 888 ps is ``stage2_key_d_over_e[3]`` at +16.5 ps by the flow's routed timing (``make slack-by-unit``), and the worst scheduler end is at +63.6 ps. The worst hold is on the scan path from the scheduler's ``record_write[1]`` to ``record_entry[5][40]`` at +8.1 ps at FF, and the output hold of the flip link is +41.7 ps at FF. The flip outputs' figure was read from sign-off's own timing session of the fast grade at SS, with the worst path to each port group (``flip_mask[3]``; ``retire_stream[1]`` at +242.5 ps and ``in_ready`` at +248.8 ps).

Sign-off's rtl check, tried again, left three compare points of the room load to random cycles (``u_scheduler.load_one_q[6]``, ``[7]`` and ``[8]``). On its leftover miter ABC (``&r abc.rest.aig; &st; &sat -a -z -v -C 1000000``) found all three unsatisfiable at 5,678 conflicts on average in 0.4 s, and ``iprove`` agreed. The row ``rtl-proof`` stays in tb/pending. Mutants: 27 of 30 and 19 of 20 in control logic caught, with the same four survivors as in r29. Coverage: 1,181 of 1,181 lines and 465 of 468 branches.

The placed figure moved from -84.7 to -149.6 ps at the decoders' stage-2 and stage-1 registers, whose RTL did not change. The scheduler's new logic changes the netlist and with it the placement; repair after the tree closes every path, and the routed decoder end is at +16.5 ps. The move was not traced further.

Not run or not traced: the move of the placed figure, the rise of the clock tree's mean arrival (289.4 to 312.1 ps at SS), glitch power, which the zero-delay activity leaves out, and the 5/6-decoder logic in layout.
