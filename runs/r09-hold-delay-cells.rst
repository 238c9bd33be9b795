r09: delay cells for hold repair
================================

The don't-use list was the platform's stock list, which keeps out every fractional-drive cell because the router has trouble reaching their pins, and with them the kit's delay cells HB1xp67 to HB4xp67. Hold repair therefore padded every short path with BUFx2 and BUFx4. In r08 that came to 9,788 hold cells. Contrary to the earlier estimate, only 436 of them stood at the macro inputs, because each macro clock pin already hangs on the register tree behind a buffer of its own. The other 9,352 were on register paths, most of them the scan paths between neighbouring flops, which are short by construction since the chains are stitched by location.

For this trial the tree and route stages free HB3xp67 and HB4xp67 for hold repair alone and bar them again after it. At FF these give 1.8 and 2.4 times the delay of a BUFx2 in 1.2 and 1.4 times its area. Everything else, RTL and outline included, was as in r08; the change is the hold part of commit 091c754.

==============================  ====================  ====================
figure                          r08 (e6b79c8)         r09 (trial)
==============================  ====================  ====================
hold cells                      9,788                 8,113
of which at macro inputs        436                   1,018
of which on register paths      9,352                 7,095
hold cell area                  800.9 um^2            658.7 um^2
kinds                           6,790 BUFx2, 2,993    4,782 BUFx2, 1,070
                                BUFx4, 5 others       BUFx4, 2,048 HB3xp67,
                                                      208 HB4xp67, 5 others
cells, taps and macros          24,908 um^2           24,775 um^2
routed, flow report, SS setup   +34.1 ps              +33.1 ps
routed, flow report, FF hold    +9.6 ps               +9.4 ps
router violations, antennas     0, 0                  0, 0
==============================  ====================  ====================

Repair still chose BUFx2 for most paths, where one cell of either kind was enough, and used the delay cells where several buffers would have been needed. The delay cells routed with no violation and no pin-access failure, so they are kept. The cell counts come from the final DEF of each run, sorted by the repair's instance names and by whether a cell's output reaches a macro pin.

The final area of this layout calibrates the floorplan's growth estimates (see the specification's floorplan section). The trial was timed by the flow's reports only; sign-off ran on the layout that followed (r10).
