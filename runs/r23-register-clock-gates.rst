r23: register clock gates
=========================

In r21's power table the scheduler's flops took 2.22 mW and the register block's 0.30 mW at 941 ps, nearly all of it on clocks that run in every cycle while the registers load at window boundaries, on retires or on register accesses. Commits 258c2aa, dd5ea90 and b4ef35f put six clock gates in front of 861 such flops (specification, section Power). Every enable includes the reset and comes from flops. On the RTL, ``make test`` passed at both grades (bench 16 of 16 each), ``make lockstep`` kept all 12 runs in lockstep with release 1.0's RTL at every output (49 s), ``make lockstep FAULT=decoder`` failed all 12 as it must, and ``make bench-decoders`` passed its 16 runs at five and six decoders.

The flow of commit b4ef35f ran from synthesis to the recovered layout on r22's outline.

=================================  =================  ==================
figure (flow, 888 ps)              r22                r23
=================================  =================  ==================
clk insertion delay, tree builder  291.1 to 317.6 ps  305.6 to 331.1 ps
clk skew, tree builder             26.5 ps            25.5 ps
clock gates                        88                 94
hold cells, final                  not counted        1,623 (140.0 um^2)
setup at SS, routed                +18.5 ps           +11.8 ps
setup at SS, recovered             +20.0 ps           +10.7 ps
hold at FF, recovered              +9.3 ps            +7.5 ps
clock-pin slew at TT, recovered    40.5 ps            50.2 ps
=================================  =================  ==================

The recovered layout's worst setup at SS is now the flip output ``flip_data[59]`` (+10.7 ps), whose output buffer hold repair made an HB3 on the global routes (1 of 176, against 11 in r22), followed by ``flip_ready`` to ``u_flip_fifo.skid_data`` (+15.1 ps). The flow's reference register for the port budgets was ``u_regs.retired_count[3][10]``, behind one of the new gates.

Sign-off's power check alone:

=====================  ========  ========  ========  ========
group (mW)             r21, 941  r23, 941  r21, 888  r23, 888
=====================  ========  ========  ========  ========
flops, scheduler       2.22      1.45      2.35      1.53
flops, register block  0.30      0.00      0.32      0.00
clock tree             3.66      3.37      3.88      3.56
clock gates            0.10      0.11      0.11      0.12
total                  69.21     67.85     70.76     69.32
=====================  ========  ========  ========  ========

The register gates took 1.07 mW from the flops at 941 ps, and the tree another 0.29 mW, because the tree buffers behind the new gates switch only when their gate opens. That is more than the 0.7 mW expected. At 941 ps the routed layout reads 67.85 mW against at most 70.0, and at 888 ps the recovered layout 69.32 mW against at most 72.0.

``make leakage`` reads the routed layout at 1,081.62 uW at TT, which sets the recovered layout's leakage goal (at most 1.081 mW). Leakage recovery swapped 6,039 cells and held 2,057 on 769 paths. Utilization is 53.77% (``make utilization``), the Vt mix 90.92 / 6.35 / 2.72% RVT / LVT / SLVT routed and 96.75 / 2.54 / 0.71% recovered (``make vt-mix``), and placed setup at SS -79.6 ps at ``flip_ready`` (TNS -1,080.7 ps).
