r28: decoder power maps by arithmetic, and port hold repair
===========================================================

This run brought three changes together in one flow from synthesis to the recovered layout, at commit 6655e64: the decoder's power maps formed by arithmetic (specification, section Field arithmetic), the stitches of r27, and hold repair kept off the port paths where their budgets do not call for it. The layout of this run is the one that r29 rebuilt and signed off.

Decoder size
------------

``make unit-sizes`` was run on release 1.2's RTL and on the new decoder before any layout. The flat netlist, which the flow places, went from 82,746 to 74,974 standard cells and from 11,110.0 to 10,516.4 um^2 of cells (-593.6 um^2). The script had stopped on release 1.2's RTL, because the SRAM wrappers' macro clock gates belonged to no unit, and it now counts them with the synchronizers and the top and gives cell area beside the counts.

==================================  ===================  ===================
one decoder, parts kept             release 1.2          this run
==================================  ===================  ===================
cube root of D, two halves          1,143 / 107.7 um^2   1,148 / 107.2 um^2
cubic's roots                       1,711 / 162.8 um^2   1,712 / 163.5 um^2
three logarithm tables              3,882 / 353.0 um^2   3,859 / 351.9 um^2
D^(5/2)                             222 / 24.2 um^2      arithmetic
E^(-3/2)                            1,276 / 123.1 um^2   arithmetic
D^(-1/2), two halves                1,433 / 136.1 um^2   arithmetic
inverters with norms, two           none                 544 / 65.7 um^2
GF(2^10) products                   6: 1,015 / 125.2     8: 1,466 / 177.6
registers, linear maps, decision    767 / 126.5 um^2     769 / 125.0 um^2
decoder (parts kept)                11,449 / 1,158.6     9,498 / 990.9
decoder (units kept)                11,265 / 1,152.5     9,363 / 980.9
four decoders (units kept)          45,060 / 4,609.9     37,452 / 3,923.7
==================================  ===================  ===================

``make decoder-proof`` passed on the new RTL, over all 2^20 pairs of D and E, and failed on each of the four tables with one wrong entry (k differs at 1,023 pairs for a wrong D^(5/2) or E^(-3/2) entry, s at 1,023 and D^(-1/2) at 1,024 for a wrong D^(-1/2) entry, s at 1,023 for a wrong square root entry). ``make lockstep`` gave 12 of 12 runs in lockstep with release 1.0's RTL, ``make equivalence`` found the placed netlist equivalent, and ``make test`` passed at both grades (bench 16 of 16 and 14 of 14 design items).

Depth at 888 ps
---------------

The placed layout at 888 ps was judged by the worst slack of each decoder register group at SS, before any repair:

==============================  =========  ==============================  =========
register group                  slack      register group                  slack
==============================  =========  ==============================  =========
stage1_e_norm                   -75.0 ps   stage2_e_inverse_root           +125.1 ps
stage1_d_norm                   -52.3 ps   stage3_key                      +141.9 ps
stage2_key_d_over_e             -84.7 ps   stage3_scale                    +171.3 ps
stage2_scale_d                  +2.8 ps    stage4_valid (cubic table)      -80.2 ps
==============================  =========  ==============================  =========

The worst path runs from ``stage1_e`` through the basis change, the norm's inverse, two GF(2^5) products and the return to the polynomial basis into the product with D^(5/2), about 20 cells, and arrives at 911.1 ps against 826.4 ps required. These groups are of the size of the table stages that repair after the tree has always closed (stage4_valid, whose logic did not change, is among them), and the placement stage repairs no timing. After the tree the decoder paths met timing, and on the routed layout the worst decoder end is ``stage2_key_d_over_e[4]`` at +14.8 ps, behind the flip link's ``done_seq[4]`` at +13.5 ps. So the E path fits with the inverter started in stage 1, and the E^(-3/2) table is not kept.

Port delay cells
----------------

``make port-cells`` traces every output back to its registers and every input forward to its registers and fails on a delay cell on an output path. On release 1.2's recovered layout it failed, on the HB3 port buffer ``output223`` at ``flip_data[59]`` and four hold buffers at ``flip_data[16]``, ``[67]``, ``[90]`` and ``[91]``. Two causes were found on r26's layout. The clock arrivals of all 15,148 register clock pins were the same with both corners loaded and with FF alone, so the corners did not mix.

* The layout tool reads an output's hold against the reference register's late arrival and its setup against the early one, and credits back only the clock path that the launching register shares with the reference. Sign-off reads the early arrival for hold and the late one for setup. The reference register behind a clock gate shares only the trunk, so at FF the flip outputs read 27.7 ps at worst in the flow against 46.3 ps in sign-off. The flow now moves each referenced output delay by the reference's spread less that credit, at the corner where the gap is least, after it reads the constraints, and setup stays about 11 ps on the safe side. The constraints themselves are unchanged.
* Hold repair also pads ends that meet the 10 ps margin narrowly, up to about 27 ps at FF. ``flip_data[59]`` was at +21.8 ps when it got its HB3. Repair now runs with the port paths taken out, and then repairs the ports only where they miss the margin.

On this run's recovered layout no output path carries a delay cell, and the input paths carry 225, at the ingress ports, whose min input delay of 0 from the mean clock arrival calls for them.

Repair at placement
-------------------

Setup repair at placement (``repair_design`` and ``repair_timing -setup`` in the placement stage) was tried on release 1.2's RTL with the port changes. It moved the placed figure at 888 ps from -79.6 ps (TNS -1,080.7 ps) to -20.4 ps (TNS -105.4 ps), but routed setup at SS fell from +10.3 to +3.7 ps and recovered setup from +12.2 to +4.2 ps, hold cells rose from 1,687 to 1,998 and routed TT leakage from 1,075.6 to 1,082.3 uW. It is not used, and tb/pending's row ``placed-setup`` keeps this run's placed figure.

Results
-------

========================================  ===========================  ===========================
figure (flow reports, 888 ps)             r26                          this run
========================================  ===========================  ===========================
die, rows                                 304.02 x 152.01 um, 555      300.24 x 150.12 um, 548
die area                                  46,214 um^2                  45,072 um^2
utilization, recovered                    53.77%                       54.07%
synthesized area with macros              22,117.5 um^2                21,523.9 um^2
placed, func SS                           -79.6 (-1,080.7) ps          -84.7 (-3,209.7) ps
routed, func SS / TT / FF setup           +11.8 / +79.8 / +113.6 ps    +13.5 / +76.0 / +109.7 ps
routed, hold SS / TT / FF                 +24.4 / +15.2 / +7.4 ps      +22.3 / +15.0 / +9.3 ps
recovered, func SS setup                  +10.7 ps                     +14.1 ps
hold cells, recovered                     1,623 (140.0 um^2)           2,282 (194.3 um^2)
delay cells on output paths               5                            0
unloaded cells                            41                           0
TT leakage, routed                        1,081.6 uW                   1,117.0 uW
TT leakage, recovered                     1,058.3 uW                   1,061.3 uW
========================================  ===========================  ===========================

The routed layout holds 4,807 SLVT cells, which repair after the tree chose mostly on the new stage-1 and stage-2 paths, and its leakage rose by 35.4 uW. Leakage recovery swapped 9,199 cells and brought the layout to 1,061.3 uW, 3.0 uW above release 1.2. The leakage goal of the recovered layout was derived again from this routed layout: at most 1.117 mW.

The hold cells rose by 659. By their ends, 292 are at scan inputs (r26: 215), 1,308 at macro inputs (1,124) and 682 elsewhere (284), mostly at the ingress registers behind the input ports (229 chains against 132). The stitches of r27 alone had added 551 on release 1.2's RTL, and the port change alone removed some at the outputs. The rise was not traced further. The hold cells' power is about 0.1 mW on the workload.

``make check-loads``, ``make port-cells``, ``make scan-shift`` (0 wrong bits in all eight chains), ``make reset-sim`` (4 of 4), ``make vt-mix`` (RVT 95.92%, SLVT 0.88%) and ``make views-check`` passed on the recovered layout. A sign-off probe of power and slack on a layout of the new decoder without the port and stitch changes gave 68.08 mW at 888 ps against 69.32 mW in r26, with logic at 5.35 mW against 5.90 mW.
