r17: release 1.0, sign-off of the routed and the leakage-recovered layout
=========================================================================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran from a clean checkout of commit 5395986, with the locked limits beside it, in 4,300 s. It rebuilt the flow from synthesis to GDS, with the same final DEF byte for byte as the working tree, and then ran leakage recovery on the routed database (``make eco``). It ran sign-off on both configurations, and then the own checks, the leakage-recovery check and the views check on the recovered layout. Every part passed, and the target returned 0.

::

    SIGNOFF PASS fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fecd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    TT leakage 1067.17 uW before recovery, 1049.77 uW after, -1.63%
    views-check: every check passed

The record check was not applicable in either run, because ``--record`` wrote the figures to runs/signoff.csv, including the first rows of the recovered layout's configuration. ``signoff run signoff/fecd_eco.toml --release`` then ran on the same checkout, with the verdict given below.

Leakage recovery
----------------

The stage swapped 4,512 standard cells to a slower flavour of the same footprint: 802 SLVT to RVT, 3,311 LVT to RVT and 399 SLVT to LVT. The 80 clock gates (SLVT) and 7 port registers (LVT) kept their flavour by rule, and the clock tree is RVT already. Sign-off's frozen check found 0 changes in logic, placement, pins, pin order, outline, clock tree, ports and every routing layer, with no cell added or moved and no net rerouted.

1,323 cells (1,140 LVT, 183 SLVT) stayed at their flavour, because a swap took a path through them below the margins (20 ps of setup at SS, 7 ps of hold at SS and FF, by the flow's timing). By the unit of the path's endpoint:

==================  =====  =========
endpoints in        cells  endpoints
==================  =====  =========
decoders            814    208
flip FIFO           138    56
scheduler           135    23
bank muxing         122    26
update path         103    23
ingress             11     3
==================  =====  =========

The decoders' cells lie on the table lookups into ``stage2``, ``stage4`` and ``stage6``, and those of the flip FIFO on the paths into the port and skid registers. The scheduler's lie on the room loads (``load_zero_q``, ``load_one_q``), ``deadline_low`` and ``budget``, those of the bank muxing mostly on the macros' write data (``port_wd``), and those of the update path on its pick registers. The list with each cell's path is build/flow/eco-swap/held.txt.

Before and after
----------------

Leakage and shares are from ``make leakage-recovery`` and ``make vt-mix``. Setup and hold are sign-off's, and func and shift give the same hold.

==================================  ==============================  ==============================
figure                              routed layout                   after recovery
==================================  ==============================  ==============================
TT leakage, total (own)             1,067.2 uW                      1,049.8 uW
macros                              1,031.2 uW                      1,031.2 uW
RVT / LVT / SLVT cells              11.1 / 4.1 / 20.4 uW            11.5 / 1.4 / 5.3 uW
RVT / LVT / SLVT share of cells     94.12 / 4.32 / 1.56%            98.50 / 1.22 / 0.28%
TT leakage, sign-off                1.0707 mW                       1.0511 mW
setup func, SS / TT / FF            +26.6 / +108.9 / +143.6 ps      +23.8 / +99.1 / +137.7 ps
setup shift, SS / TT / FF           +4,601 / +4,721 / +4,782 ps     +4,530 / +4,672 / +4,748 ps
hold, SS / TT / FF                  +19.3 / +14.7 / +9.0 ps         +19.4 / +14.7 / +9.0 ps
power (workload)                    86.81 mW                        86.73 mW
static IR drop, VSS                 1.53% (10.7 mV)                 1.53% (10.7 mV)
==================================  ==============================  ==============================

Other figures of the run
------------------------

* Outline: die 306.18 x 153.09 um (46,873 um^2, goal at most 47,120), core 304.02 x 150.93 um, utilization 53.86%. 82,611 standard cells synthesized and 93,991 placed.
* Checks: DRC passed (0 violations, on 100 of the die's 496 windows, which sign-off draws), LVS 7 of 7 (the SRAM a black box), IR drop 1.25% on VDD and 1.53% on VSS.
* Clocks: mean arrival at the port registers 356, 249 and 189 ps at SS, TT and FF, skew at the port registers 9.9 ps, clock-pin slew 41.9 ps.
* Testbench: every run passed, and so did the runs at five and six decoders. Coverage was 100% of lines and 98.8% of branches. Mutants: 27 of 30 caught, and 19 of 20 in control logic (tb/README.rst).
* Own checks: scan shift through all eight chains (2,153 or 2,154 flops on chains 0 to 6, 64 on chain 7), the reset simulations on the netlist and the RTL from X and from random values, utilization and the Vt mix.
* Views: both netlists matched the layout database (228,294 instances, 456,588 supply pins). Every port group was within 1.0 ps of flat timing at SS, TT and FF, against a tolerance of 2 ps (integration notes, section Views).

Release run
-----------

``signoff run signoff/fecd_eco.toml --release -j 10`` ran on the same checkout after ``make signoff``, in 1,904 s:

::

    PASS  frozen       16 of 16 items passed, 383 s
    PASS  slack        36 of 36 items passed, 629 s
    PASS  drc          3 of 3 items passed, 1665 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1859 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS fecd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's figures with the rows that ``make signoff`` had just written. The release run, like the others, checked DRC on a draw of 100 of the die's 496 windows of 10 um, not on the whole die. Four more draws on the recovered layout (``--only drc --seed`` 2 to 5) also found 0 violations. Counted by the centre of each window's layout, the five draws together covered about 210 different windows, so more than half of the die has not been through the deck. The placement bar's row in signoff/pending is under a key of the project's own, which sign-off does not judge, so it did not hold the release back.

What is still open
------------------

* Placed setup at SS is -98.1 ps against the plan's -47 ps (signoff/pending, run record r16).
* The second-word logic at five and six decoders is simulated but not timed.
* The SRAM is a black box in DRC and LVS, and its typical-only view with a 10% derate makes every macro figure an estimate.

The routed picture in runs/ is of the recovered layout.
