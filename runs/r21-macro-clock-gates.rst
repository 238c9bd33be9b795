r21: macro clock gates and chains stitched by leaf
==================================================

Sign-off's power report of release 1.1 (r20) put 22.9 mW of the routed layout's 87.0 mW at 941 ps into the macros' clock pins, which fakeram_256x128's Liberty view charges 1.345 pJ on every edge whether or not ``ce_in`` is high. Commit 89a4f67 clocks each macro through a clock gate in the SRAM wrapper, enabled by the bank port's registered ``ce_in``, and a58a1ec lets that gate stand in for the buffer that the tree stage used to put in front of each macro clock pin. The same run carried f328d0a, which stitches the scan chains again after the tree in the order of the leaf buffers, because 4,126 of the 5,245 hold-cell chains of release 1.1's layout ended at a scan input. The outline was still release 1.1's.

The flow of commit f328d0a ran from synthesis to the recovered layout. ``make lockstep`` passed on the RTL (12 of 12 runs, 55 s).

=======================================  ===================  ==================
figure (flow, 888 ps)                    r20                  r21
=======================================  ===================  ==================
clk insertion delay, tree builder        304.0 to 322.7 ps    329.9 to 350.3 ps
clk skew, tree builder                   18.7 ps              20.5 ps
clk leaf buffers                         755                  521
hold cells inserted after the tree       3,788                1,206
hold cells, final (``make hold-cells``)  6,068 (483.0 um^2)   1,620 (140.7 um^2)
hold-cell chains at scan inputs          4,126 (4,732 cells)  141 (157 cells)
hold-cell chains at macro inputs         819 (1,014 cells)    988 (1,088 cells)
setup at SS, routed                      +11.9 ps             +14.4 ps
setup at SS, recovered                   +12.0 ps             +15.3 ps
hold at FF, recovered                    +8.1 ps              +10.3 ps
=======================================  ===================  ==================

Sign-off's power check alone (``signoff run ... --only power``) was run on the routed layout at 941 ps and on the recovered layout at 888 ps, and ``make power-groups`` split its tables:

=======================  ========  ========  ========  ========
group (mW)               r20, 941  r21, 941  r20, 888  r21, 888
=======================  ========  ========  ========  ========
macros, Liberty          24.40     7.06      25.79     7.42
macros, assumed          40.00     40.00     40.00     40.00
clock tree and gates     4.03      3.76      4.27      3.99
hold cells               0.15      0.09      0.16      0.10
flops                    9.63      9.67      10.17     10.22
other buffers and logic  8.79      8.61      9.21      9.03
total                    87.01     69.21     89.61     70.76
=======================  ========  ========  ========  ========

The macro gates took 17.34 mW at 941 ps and 18.37 mW at 888 ps, close to the 17.2 and 18.2 mW expected, and the eight gates themselves draw 0.01 mW. Both power goals were met by this run alone. The tree came out with fewer and fuller leaves than in r20, and its insertion delay rose by about 26 ps, the ``reg_clk`` tree's by 20 ps. The port budgets count from the mean arrival, so the ports did not lose by it.

The hold cells left on register paths (157 at scan inputs, 375 elsewhere, 44.6 um^2) set the floorplan's new hold estimate for r22. The rest of sign-off was not run on this layout.
