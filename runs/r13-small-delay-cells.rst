r13: the smaller delay cells for hold repair
============================================

The outline goal leaves little room, so this trial also freed HB1xp67 and HB2xp67 for hold repair, beside HB3xp67 and HB4xp67 (r09). HB1xp67 is 0.216 um wide against 0.270 um for BUFx2. Everything else was as in r12, RTL and outline included.

==============================  ====================  ====================
figure                          r12                   r13 (trial)
==============================  ====================  ====================
hold cells                      6,573                 7,375
hold cell area                  537.6 um^2            477.0 um^2
kinds                           3,684 BUFx2, 792      5,337 HB1xp67, 1,053
                                BUFx4, 1,771 HB3xp67,  HB2xp67, 691 HB3xp67,
                                325 HB4xp67           242 HB4xp67, 50 others
cells, taps and macros          24,813 um^2           24,740 um^2
routed setup func SS            +20.0 ps              +14.2 ps
routed hold func FF             +5.0 ps               +5.7 ps
router violations, antennas     0, 0                  0, 0
==============================  ====================  ====================

The small cells routed cleanly and saved 61 um^2 of hold cells, 0.16% of the core. But repair used more of them, and the worst setup path, from ``flip_ready`` into the flip FIFO, now carries a hold BUFx2 of 40 ps on a net that feeds two paths. With the sign-off setup at SS running about 13 ps below the flow's report (r11), that leaves almost nothing. The outline goal is met without the small cells once the hold estimate is calibrated (r12), so they stay on the don't-use list. Their reason there is unchanged, and this record stands for the trial.
