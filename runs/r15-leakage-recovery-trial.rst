r15: leakage recovery on the routed database, a trial
=====================================================

The block closed at SLVT 2.00% and RVT 93.33% of its cells, within the specification's mix, but about 6% of the standard cells are LVT or SLVT on paths that kept slack. ``make eco`` (commit 09b12b0, the rule and its margins in the specification's section Leakage recovery) steps them to a slower flavour of the same footprint where setup at SS keeps 20 ps and hold at SS and FF 7 ps by the flow's timing. The margins were derived on the layout of r11. This trial ran the stage on the routed database of r14, without changing it.

The stage swapped 5,307 cells (593 SLVT to LVT, 3,834 LVT to RVT, 880 SLVT to RVT) and held 1,505 (334 SLVT, 1,171 LVT) on 499 paths. The 80 clock gates and the port registers kept their flavour by rule, and the clock tree is RVT already. It confirmed on the written DEF that every cell stayed in place and every wire as routed.

==============================  ====================  ====================
figure                          r14                   after recovery
==============================  ====================  ====================
TT leakage, total               1,072.4 uW            1,052.0 uW
macros                          1,031.2 uW            1,031.2 uW
RVT / LVT / SLVT cells          11.0 / 4.2 / 25.7 uW  11.5 / 1.2 / 7.7 uW
RVT / LVT / SLVT share          93.33 / 4.68 / 2.00%  98.31 / 1.25 / 0.44%
sign-off setup SS / TT / FF     +35.7 / +111.4 /      +15.9 / +96.0 /
                                +147.3 ps             +137.0 ps
sign-off hold SS / TT / FF      +25.1 / +15.8 / +9.7  +25.1 / +15.8 / +9.7 ps
==============================  ====================  ====================

Leakage and shares are from ``make leakage`` and ``make vt-mix`` on the stage's DEF. Sign-off ran on it with the configuration of the recovered layout (``--only slack,frozen,electrical,goals``). Slack, the frozen check (5,307 cells resized, none added, moved or removed, no net rerouted) and the electrical check passed. The goals were not judged, because the figures they bound come from checks that were not run.

This stage is not yet part of ``make signoff``, and its layout has not been through DRC, LVS or the gate-level simulation, so r14 remains the signed-off layout and the hand-off views come from it.
