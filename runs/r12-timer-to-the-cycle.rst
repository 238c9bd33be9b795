r12: the timer to the cycle, two first-beat corner cases, and the hold estimate
===============================================================================

In the stress run at five decoders the bench and the design disagreed about a timer boundary by a few cycles. Read against the specification, both were off. The bench made timer boundaries 3 cycles early, and the design's timer fell due 4 cycles late after a first beat and 3 cycles later again after each timer boundary, which the bench's allowance run showed at ``+late`` 1 to 4. Commit ef7f7da makes the design's timer count from the take of the first beat and from the cycle in which a timer boundary fell due, and the specification now states what happens when the timer falls due while a block arrives or in the cycle of a first beat's take. The stress run then passed at seeds 1 to 30 with 4, 5 and 6 decoders.

Two cases found by reading the RTL were fixed after it, each with a bench run that failed before the fix and passes after it (the timer run, which holds the duplicate and owed_disable cases). A timer boundary made just after a duplicate first beat was discarded took that beat's queue time, so its window's deadline came up to 880 cycles early (commit 74f1156). An owed timer boundary that met a pending disable was replaced by the beat's own boundary, so the drain counted from the take instead of from the cycle in which the timer fell due (commit 889bbdc, with the rule added to the specification's section Enable and disable).

The layout of this RTL on the outline method of r10 gave these figures, from the flow's reports:

==============================  ====================  ====================
figure                          r11                   r12
==============================  ====================  ====================
synthesized area                22,165 um^2           22,176 um^2
die                             307.26 x 153.63 um    307.80 x 153.90 um
estimated / final utilization   54.0% / 53.65%        53.8% / 53.50%
hold cells                      6,382, 496 um^2       6,573, 538 um^2
routed setup func SS            +38.2 ps              +20.0 ps
routed hold func FF             +6.2 ps               +5.0 ps
router violations               0                     0
==============================  ====================  ====================

Both layouts on this outline took fewer hold cells than r09 on the larger core of r08 (659 um^2). Less the 88 um^2 at the macro inputs, their register paths took 408 and 449 um^2, whose mean over 15,254 flops is 0.028 um^2 a flop. Commit 6e447b0 sets that figure. For this netlist the floorplan then gives a die of 306.72 x 153.36 um (47,039 um^2) with an estimate of 24,814 um^2 of cells, taps and macros, against 24,813 um^2 measured on this layout.

This layout was not signed off. Its routed setup at SS is 18 ps below r11's by the flow's report, on the same paths from ``flip_ready`` into the flip FIFO, some of which carry a hold buffer of about 35 ps.
