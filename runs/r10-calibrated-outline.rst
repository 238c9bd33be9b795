r10: the outline from calibrated growth estimates
=================================================

The locked limits hold the outline as a goal, a die of at most 47,120 um^2, which is a 2:1 die whose core is filled to 54% by the final cells, taps and macros. The floorplan of r08 sized the core from the synthesized area with a logic growth of 0.12 and a fixed count of hold buffers per macro input. Its final layout came to 52.95% of a die of 48,037.6 um^2, so the estimates were too large. Commit 091c754 takes them from the final layout of r09 (growth 4.7% of the synthesized logic, 0.038 um^2 of hold cells per flop, scan flops included, and 0.080 um^2 per macro input) and counts the tap rows as the flow places them. The specification's floorplan section gives the derivation. The RTL is that of r08.

The floorplan estimated 24,766 um^2 of final cells, taps and macros, against 24,775 um^2 measured in r09, and set a core of 304.020 x 150.930 um in 559 rows, a die of 306.180 x 153.090 um (46,873 um^2).

==============================  ====================  ====================
figure                          r08 (e6b79c8)         r10 (091c754)
==============================  ====================  ====================
die                             309.96 x 154.98 um    306.18 x 153.09 um
die area                        48,037.6 um^2         46,872.9 um^2
placed density                  not recorded          52.1%
placed func SS, setup / TNS     -45.5 / -255.1 ps     -18.1 / -131.0 ps
placed func FF, hold            -16.7 ps              -11.1 ps
after the tree, SS setup        +0.4 ps               +6.8 ps
global route, SS setup          not recorded          +12.2 ps
global route, FF hold           not recorded          +10.9 ps
routed, flow report, SS setup   +34.1 ps              +17.2 ps
routed, flow report, FF hold    +9.6 ps               +7.5 ps
routed, flow report, TT         not recorded          +103.0 / +16.2 ps
router violations               0                     0
==============================  ====================  ====================

The floorplan check passed on the placed layout (6,878 taps, every macro legal). Global routing had no overflow, so detailed routing went ahead. The smaller core costs about 17 ps of routed setup at SS, which still leaves margin.

The whole sign-off of this layout was started, and it stopped with its machine before it finished. Its report was lost, so this layout is not signed off and its sign-off figures are not given here. The next run, r11, carries the scheduler fix on this outline.
