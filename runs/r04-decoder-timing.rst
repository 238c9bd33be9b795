r04: a copy of d for each stage 2 table
=======================================

The RTL of commit a0fb38e was placed with the flow of r03 (``make place``, placement seed 1). It differs from r03 only in the stage 1 registers of the component decoder.

In r03 every failing decoder endpoint was a stage 2 register of decoder 3. The tables of D^(5/2), D^(-1/2) and the cube root, and the zero test of D, all read the ten bits of ``stage1_d``. Each bit reached about 170 loads through six or seven levels of gates with fan-outs of 6 to 14, which the placement-only flow does not buffer, so on the worst path the address decoding took 590 ps before the choice tree of the table began::

    Fanout    Cap   Slew  Delay   Time   Description
         1    3.9   52.0   62.0   62.0 ^ gen_decoder[3].u_decoder.stage1_d[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
         7   17.7  102.8   54.1  116.0 ^ rebuffer1660/Y (BUFx2_ASAP7_75t_SL)
        13   15.7   92.4   76.1  192.2 ^ _099955_/Y (AND2x2_ASAP7_75t_SL)
         9    5.9   66.9   52.5  244.7 v _099956_/Y (INVx1_ASAP7_75t_SL)
        13   12.8   57.1   55.1  299.8 v _099996_/Y (AND2x2_ASAP7_75t_SL)
         9   11.8  131.0   75.4  375.2 ^ _099997_/Y (INVx1_ASAP7_75t_SL)
        14   19.0  156.0  113.6  488.8 ^ _111107_/Y (OR2x2_ASAP7_75t_R)
         6    7.9   68.5   99.0  587.8 ^ _111413_/Y (AND2x2_ASAP7_75t_R)

Each table now reads its own copy of d: ``stage1_d`` serves D^(5/2) and the zero test, ``stage1_scale_address`` serves D^(-1/2) and ``stage1_root_address`` the cube root. The copies carry the ``keep`` attribute, because synthesis merges equal registers otherwise. The decoder keeps its seven stages and its results. Synthesis counted 78,970 cells (14,333 flops, 21,599 um^2), which is 80 flops more and 925 cells fewer than r03.

At seed 1 no decoder endpoint fails. The two failing endpoints are in the scheduler, and the worst decoder endpoint is now the table of E^(-3/2)::

    u_scheduler.timer[2][16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  880.4  883.0   -2.6 (VIOLATED)
    u_scheduler.period_allowance[0][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  872.4  874.5   -2.1 (VIOLATED)
    gen_decoder[3].u_decoder.stage2_key_e[5]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  871.4  865.7    5.7 (MET)

==========================  ==================  ==================
figure                      r03                 r04
==========================  ==================  ==================
func SS, setup / hold       -53.4 / +5.2 ps     -2.6 / +2.2 ps
shift SS, setup / hold      +4,582 / +5.5 ps    +4,579 / +3.1 ps
func FF, setup / hold       +199 / -13.4 ps     +200 / -13.8 ps
setup TNS, func SS          -492 ps             -4.7 ps
failing endpoints           29                  2
worst decoder endpoint      -53.4 ps            +5.7 ps
cells                       79,895              78,970
flops                       14,253              14,333
area                        21,739 um^2         21,599 um^2
==========================  ==================  ==================

The worst hold paths of r04 run from the address inputs of the register port to ``u_reg_port.access_addr`` in every mode and corner, as those of r03 did in shift and at FF. They lost 0.4 ps at FF, 2.4 ps in shift and 3.0 ps at SS with the new placement, and are left to hold repair.

Spread between placement seeds
------------------------------

The margins above depend on the placement seed. The same stitched netlists were placed with seeds 1 to 8 by a copy of ``flow/place.tcl`` that differed only in the seed, and timed at SS in func. Three other versions of the decoder were tried on the way, each reading some tables as two halves on the low nine address bits, with the choice of half moved into the next stage:

=====================================================  ======  ==============================  ================  =================
decoder RTL                                            cells   worst decoder endpoint, mean    range             seeds to -47 ps
=====================================================  ======  ==============================  ================  =================
r03                                                    79,895  -79.9 ps                        -127 to -53 ps    0 of 8
copies of d (r04)                                      78,970  -33.2 ps                        -119 to +6 ps     6 of 8
copies, E^(-3/2), cube root and logs in halves         80,931  -16.0 ps                        -73 to +19 ps     7 of 8
as above, D^(-1/2) in halves too                       81,034  -66.6 ps                        -138 to +11 ps    4 of 8
copies, logs in halves                                 80,328  -51.6 ps                        -87 to -18 ps     5 of 8
=====================================================  ======  ==============================  ================  =================

Only the copies of d gain clearly more than the spread between seeds. The halves move the worst endpoint to another stage from one netlist to the next (stages 1 and 3 with D^(-1/2) in halves, stage 4 with the logs alone), and they cost 1,358 to 2,064 cells more than the copies alone, so none of them is kept.

The ``period_allowance`` and ``timer`` endpoints of the scheduler ranged from -136 to +13 ps over the same seeds with this RTL, and from -131 to +18 ps with that of r03. With this RTL the whole block met -47 ps at 3 of the 8 seeds (with that of r03 at none), and seed 1 lies near the good end.

``make test`` passed every bench run but ``test=config,seed=5``, which stays on the pending list, and ``make equivalence`` proved the placed netlist equal to the RTL (exit 0). Not checked: clock tree, routing, hold repair, IR drop, the seed spread at FF and in shift, and the gate-level simulation.
