r07: the allowance adder in two halves, and a table copy for each half of a result
===================================================================================

The frozen RTL missed the placement bar (setup WNS at SS no worse than -47 ps, before the clock tree and without timing repair) by 60 ps. With every register kept by synthesis, the worst endpoints were the allowance PERIOD + PERIOD / 4 of the scheduler and the stage 2 tables of the decoders. The RTL of commit 6ea6930 was placed with the flow of r06 (``make place``, placement seed 1).

The allowance was one 17-bit sum, which synthesis maps to a ripple chain of full adders. On the worst path it took 880 ps from ``period_sampled`` to ``period_allowance``::

    Startpoint: u_scheduler.period_sampled[3][3]$_DFF_P_
    Endpoint: u_scheduler.period_allowance[3][15]$_DFF_P_
         4    4.8   76.7  109.3  109.3 v u_scheduler.period_sampled[3][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    2.0   93.9   68.6  177.9 ^ _089455_/CON (FAx1_ASAP7_75t_R)
         ...  (14 more full adders)
         1    0.8   19.6   48.4  987.4 v _130972_/Y (AO32x1_ASAP7_75t_R)
                                 -107.3   slack (VIOLATED)

The low eight bits of the sum, with their carry, are now formed from PERIOD in the cycle that samples it, and the high bits in the next cycle from the sampled value and that carry. The allowance takes the same value in the same cycle as before, and the bench results are unchanged.

The decoder endpoints were the scale table (D^(-1/2)) and the cube root table, each of 1,024 entries of 10 or 11 bits. Every address bit drove the decoding of all the result bits through gates with fan-outs of 8 to 19. Each of these tables now reads two register copies of d, one for the low five bits of its result and one for the rest, and the key table of E reads its own copy of e. Synthesis keeps only the result bits that each copy uses, and the design grew by 1,542 cells. The copies carry the keep attribute. The decoders gain 120 flops and the scheduler 36.

==========================  ==================  ==================
figure (placed, seed 1)     19504c4             6ea6930
==========================  ==================  ==================
func SS, setup / hold       -107.3 / -0.6 ps    -17.9 / -1.1 ps
setup TNS, func SS          -810.4 ps           -43.3 ps
failing endpoints (of 20)   20                  11
shift SS, setup / hold      +4,621 / +0.7 ps    +4,527 / +0.3 ps
func FF, setup / hold       +198 / -10.9 ps     +193 / -17.5 ps
cells                       80,467              82,009
flops                       14,884              15,040
area                        21,845 um^2         21,999 um^2
==========================  ==================  ==================

The worst endpoint is now the root-to-position stage of decoder 1 (``stage6_position1``, -17.9 ps). The placed hold misses are left to hold repair. The bench passed in full on the new RTL, and the placed netlist was proved equivalent to it.

Routed result
-------------

The same RTL was taken through the tree, routing and extraction with the flow of r06. The repair after the tree left -22.8 ps at SS, and the routed layout missed setup at SS in func by 1.5 ps at one endpoint, the enable of the flip link's port clock gate, which ``flip_ready`` reaches from its port::

    u_flip_fifo.u_port_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL) 1051.0 1052.5   -1.5 (VIOLATED)
    u_flip_fifo.u_skid_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL) 1108.6 1092.3   16.3 (MET)
    gen_decoder[1].u_decoder.stage2_scale_d[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1284.4 1238.7   45.7 (MET)

A whole sign-off of this layout was started and stopped once its timing checks had run. Its slack check failed at the same endpoint, 1 of 31,258, by 5.1 ps::

    fail setup/func/SS: -0.005112 ns (at least 0), flip_ready to u_flip_fifo.u_port_gate.u_icg/ENA; 1 of 31258 endpoints miss

Its lock, size, design, placement, structure, grid, crossings, equiv, macros, bench, electrical, parasitics and corners checks passed. DRC, LVS, power and the checks after them were not run.

That path is not one that the change touched. It moved with the new placement, and in r06 it had 33.8 ps by the flow's own report. Hold was met (+16.2 ps at SS, +5.9 ps at FF). No ECO round could be run on this layout, so the RTL stays at the version signed off in r06, and the placement bar stays missed there. This RTL, with an ECO stage for the clock gate's enable, is the next step toward meeting both.
