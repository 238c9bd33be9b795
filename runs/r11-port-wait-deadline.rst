r11: the window deadline behind the port, at the calibrated outline
===================================================================

Review finding 26 had four sources offering their first beats in the same cycle, at PASSES 1 and PERIOD 2,969, miss a phase in 38 of 78 windows. The last of the four beats waited behind three blocks and their streams' drains for longer than the timer's allowance, and each window, which counted from its beat's take, ended later than the source's block grid. The next first beat then found its stream still running and blocked the port, and the delay grew from round to round.

Commit 2177d34 counts an active window's phases against a deadline of PERIOD + 384 - q after its first beat was taken, where q is the number of cycles that ``in_valid`` stayed high before the take. The deadline then follows the source's grid whatever order the source serves ready blocks in. The specification's new section Wait at the port bounds the wait of a first beat at 384 + 136 x (n - 1) cycles, and a fourth admission condition keeps that wait within the timer's allowance, which sets the shortest period for four streams at PASSES 1 to 3,552 cycles (the sustained workload at PASSES 2 and 5,202 stays admissible). The bench's first_beats run offers all four first beats in one cycle at the shortest admissible period for PASSES 1, 2 and 3. It failed on the RTL of r08 and passed on this one (see the testbench's notes for the seeds and figures).

The layout was made with the outline of r10 and this RTL. Sign-off was run in parts on it (``--only slack,electrical,size,corners``, then the layout checks):

==============================  ====================  ====================
figure                          r10 (flow reports)    r11 (sign-off)
==============================  ====================  ====================
synthesized cells               82,012                83,170
setup func SS / TT / FF         +17.2 / +103.0 / -    +25.2 / +98.7 / +137.2 ps
hold func SS / TT / FF          - / +16.2 / +7.5      +20.8 / +12.4 / +6.8 ps
die                             306.18 x 153.09 um    307.26 x 153.63 um
die area                        46,873 um^2           47,204 um^2
utilization                     not measured          53.65%
DRC, LVS                        not run               0 violations, 7 of 7
static IR drop                  not run               1.44% (10.1 mV)
==============================  ====================  ====================

Every check that was run passed except the outline goal::

    fail die_area_um2: 47204 (at most 47120)

The floorplan had estimated 54.0% utilization and the layout came to 53.65%. The estimate of the hold cells, taken from r09 on the larger core of r08, was 0.038 um^2 a flop, and this layout's register paths took 408 um^2 of hold cells where the estimate gave 580. The outline was therefore about 160 um^2 of cells too large. Run r12 gave a second layout on this outline, and the estimate was calibrated on both (see r12).
