r06: whole sign-off passes
==========================

The layout of commit 4a68a68 (r05 with the ``scan_en`` trunk rebuilt) was routed with the same flow and signed off with ``signoff run signoff/fecd.toml --record -j 12`` in 32 minutes::

    PASS  electrical   13 of 13 items passed, 626 s
    PASS  slack        36 of 36 items passed, 636 s
    PASS  drc          3 of 3 items passed, 1854 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
            note: 107925 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PASS fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that ``--record`` wrote. Slack from sign-off's own timing, with parasitics extracted from the routed layout:

======  ======  ============  ===========
mode    corner  setup (ps)    hold (ps)
======  ======  ============  ===========
func    SS      +29.7         +17.0
func    TT      +109.5        +13.7
func    FF      +145.0        +7.1
shift   SS      +4,630        +17.0
shift   TT      +4,745        +13.7
shift   FF      +4,807        +7.1
======  ======  ============  ===========

Other figures: clock latency 406 ps at SS, clock skew 43.7 ps, skew at the port registers 8.3 ps (limit 30 ps), clock-pin slew at TT 51.0 ps (limit 60 ps); 0 router violations and 0 DRC violations judged, LVS 7 of 7; 790.6 mm of signal wire and 1.09 M vias; power 86.0 mW on the workload, of which the macros 64.4 mW (5 mW each assumed) and leakage 1.08 mW; static IR drop 1.39% (9.8 mV), with the supplies fed over their M9 pins; utilization 52.56% of a core of 306.72 x 152.28 um. The figures at the macros rest on their typical-only view with a 10% derate, and power and IR drop on the assumed macro power, so they are estimates.

The own checks (``make own-checks``) passed on the same DEF: every chain shifted (seven chains of 2,117 or 2,118 ``clk`` flops and one of 64 ``reg_clk`` flops), no control output was unknown after either reset from an X start or a random start, on the netlist and the RTL, utilization 52.56% within 54% +/- 1.5 points, SLVT 2.30% and RVT 92.84% of 93,302 cells, TT leakage 1,076.8 uW, of which the eight macros 1,031.2 uW and the standard cells 45.1 uW.

The flow added 524 clock buffers, about 8,000 hold buffers (most at the macros' inputs and on the register paths that the FF corner makes short), and 343 port buffers. It takes about 10 minutes on six threads from synthesis to GDS.

Before the tree, the placed netlist of this commit reads -107.3 ps of setup at SS (``make place`` in a clean checkout)::

    u_scheduler.period_allowance[3][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  880.2  987.5 -107.3 (VIOLATED)
    gen_decoder[2].u_decoder.stage2_scale_d[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  865.9  937.1  -71.2 (VIOLATED)

This misses the placement bar of -47 ps. The PERIOD allowance adder and the decoder's stage 2 tables are the paths that moved most with placement in r04, and the placement stage repairs no timing, so the repair after the tree closes them. The RTL is frozen, so the miss is left as it is.

``make signoff`` from a clean checkout of commit 19504c4 rebuilt a byte-identical final DEF and repeated the verdict, with the record check now comparing against runs/signoff.csv::

    SIGNOFF PASS fecd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed after it (make exit status 0), in about 60 minutes from the checkout.

What sign-off does not see: review finding 26 (four first beats offered in one cycle at the shortest period), the lane buffer for ``DECODERS`` above 4, and the SRAM's own layout. Four mutant survivors change only timing or order and are listed in the testbench's notes.
