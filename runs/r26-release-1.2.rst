r26: release 1.2
================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran on a clean checkout of commit 3c80fc9, alone on the machine. It rebuilt the layout of r23 and r24 byte for byte (synthesized netlist, routed and recovered DEF) and took 4,673 s. A first start of this run stopped when the disk filled up, and the run was started again from an empty build folder.

.. code-block:: text

   SIGNOFF PASS fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then passed on the recovered layout: scan shift through all eight chains (0 wrong bits), the reset simulation from X and from random values on the netlist and the RTL (4 of 4), utilization 53.77%, the Vt mix (RVT 96.75%, LVT 2.54%, SLVT 0.71%), TT leakage 1,058.30 uW against 1,081.62 uW before recovery (-2.16%), the testbench at five and six decoders (16 of 16), the lockstep comparison with release 1.0's RTL (12 of 12 runs, 47 s) and the views check at both grades, with every port group within 0.7 ps of flat timing. ``make signoff`` returned 0.


``signoff run --release``, run alone in the same checkout afterwards, gave SIGNOFF PASS on ``signoff/fecd_eco.toml`` (30 checks, record 24 of 24, about 24 minutes) and on ``signoff/fecd_fast.toml`` (29 checks, record 24 of 24, about 19 minutes). CI (``.ci/run``) on a clean clone of commit 278d356, with an empty home folder, passed in 1,131 s beside the first of them.

Every sign-off figure equals r24's. Power by group, from the power tables of r20 and r26 (``make power-groups``):

===========================  ==========  ==========  ==========  ==========
group (mW, recovered)        r20, 941    r26, 941    r20, 888    r26, 888
===========================  ==========  ==========  ==========  ==========
macros, Liberty              24.40       7.05        25.79       7.41
macros, assumed              40.00       40.00       40.00       40.00
clock tree                   3.95        3.36        4.19        3.56
clock gates                  0.08        0.11        0.08        0.12
hold cells                   0.15        0.09        0.16        0.09
flops                        9.60        8.60        10.17       9.11
other buffers and logic      8.70        8.51        9.21        9.02
total                        86.88       67.73       89.61       69.32
===========================  ==========  ==========  ==========  ==========

The leakage goal of the recovered layout (at most 1.081 mW, from the routed layout's 1,081.6 uW by ``make leakage``) was met at 1.0607 mW by sign-off. IR drop fell from 1.52% to 0.81% (5.67 mV, on VSS) at 941 ps, with the macros still at their assumed 5 mW each. The layout still carries the ten cells without a load that r24 described, which sign-off passes.
