r19: the fast grade closed with an LVT tree
===========================================

The flow of commit 32ea1cb reads its constraints after the parasitics in every session and builds the clock trees in LVT. From synthesis to the recovered layout it took about ten minutes. Its netlist is the same as in r18 (82,676 cells, 15,140 registers, 22,110.5 um^2).

===================================  ===================  ===================
figure (flow, SS, func, 888 ps)      r18                  r19
===================================  ===================  ===================
clk insertion delay, tree builder    384.4 to 426.6 ps    304.0 to 322.7 ps
clk skew, tree builder               42.2 ps              18.7 ps
clk tree buffers                     589                  910
setup after the tree (estimate)      +0.4 ps              +0.0 ps
setup on the global routes           -18.1 ps             +8.0 ps
setup, extracted                     -8.2 ps              +13.4 ps
hold at FF, extracted                +8.2 ps              +9.1 ps
output buffers that are HB cells     94                   0
hold cells (``hold*``)               6,735                6,068
===================================  ===================  ===================

Worst setup by unit on the routed layout (``make slack-by-unit``), at both grades:

=============  =====================================  ========  ========
unit           endpoint at 888 ps                     888 ps    941 ps
=============  =====================================  ========  ========
flip port      u_flip_fifo.skid_last from flip_ready  +13.4     +66.4
decoders       gen_decoder[0] stage2_cube_root[5]     +33.2     +86.2
flip outputs   flip_data[90]                          +50.8     +103.8
scheduler      u_scheduler.load_one_q[9]              +62.7     +115.7
update path    gen_stream[1].row_delta[0]             +76.4     +129.4
bank mux       gen_bank[6].port_wd[39]                +78.3     +131.3
ingress        port_extension[4]                      +79.5     +108.6
macros         gen_bank[1] addr_in[3]                 +235.3    +288.3
=============  =====================================  ========  ========

The flip port now sets the grade, on the 248 ps from ``flip_ready`` to the skid and load-enable registers, as the plan expected. The flip outputs gained 56 ps from r18 with their buffers back to BUFx2.

Leakage recovery at the 888 ps margins (``make eco``) swapped 6,090 cells (825 SLVT to LVT, 4,080 LVT to RVT, 1,185 SLVT to RVT) and held 1,915 on 730 paths. The 927 LVT tree cells, 80 SLVT clock gates and 108 port registers kept their flavour by rule. Flow setup at SS went from +11.9 to +12.0 ps and hold at FF from +9.1 to +8.1 ps.

===================  ==========================  ==========================
figure               routed                      recovered
===================  ==========================  ==========================
TT leakage, total    1,084.87 uW                 1,058.68 uW
RVT / LVT / SLVT     10.41 / 9.05 / 33.81 uW     11.00 / 5.66 / 10.43 uW
cells by flavour     85,715 / 5,745 / 2,550      90,980 / 2,490 / 540
Vt shares            91.18 / 6.11 / 2.71%        96.78 / 2.65 / 0.57%
===================  ==========================  ==========================

Sign-off of the recovered layout at the fast grade (``signoff run signoff/fecd_fast.toml --only slack,clocks,electrical,sdc,constrained,exceptions``) passed every item: setup at SS +15.4 ps (``flip_ready`` to ``u_flip_fifo.skid_last``), at TT +83.7 ps and at FF +112.2 ps, hold +24.5, +15.5 and +8.6 ps at SS, TT and FF, mean clock arrival at SS 297.7 ps, clock skew 29.5 ps, skew at the port registers 13.8 ps against 44.4 ps, and clock-pin slew at TT 39.6 ps. The rest of sign-off was left to the release run.
