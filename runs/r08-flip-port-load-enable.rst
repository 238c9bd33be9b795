r08: the flip link's registers loaded through their data inputs
=================================================================

Run r07 met the placement bar with the allowance adder in two halves and the decoder table copies, but its routed layout missed setup at SS by 5.1 ps in sign-off at one endpoint, the enable of the flip link's port clock gate. The tree report of that layout shows why. ``flip_ready``'s budget counts from the flops' mean clock arrival (391 ps at SS), while the gate, at the head of its branch, received its clock at 184 ps::

    390.9  390.9   clock network delay (propagated)
    611.7 1002.5 ^ input external delay
           1052.5 ^ u_flip_fifo.u_port_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)
    183.8 1124.8   clock network delay (propagated)
    -45.8 1051.0   library setup time
             -1.5   slack (VIOLATED)

About 200 ps of the 301 ps that the port leaves were therefore lost before any logic, and the slack of this path followed the tree from layout to layout (+33.8 ps in r06, -1.5 ps in r07 by the flow's report). A trial in the tree stage that delayed the gates' clock pins by buffers gained 32 ps a buffer, but it moved the 200 flops behind them as well. Their scan enable and scan inputs then missed hold by up to 27 ps, and the scan enable, which is not buffered by repair, could not be mended. That trial was dropped.

The port and skid registers now load through a multiplexer at their data inputs, with ``flip_ready`` on its select, and have no clock gate (commit 5bba8e6). The endpoint of ``flip_ready`` is then a flop at the mean arrival. The skid data register also loads only when it is filled, not when it is emptied. The bench passed unchanged.

This RTL also carries the lane buffer for five and six decoders (commits f69e846 to d182064). At four decoders its netlist is the same as without it, byte for byte, and the equivalence check proved the placed netlist equal to this RTL.

==============================  ==================  ==================  ==================
figure                          r06 (4a68a68)       r07 (6ea6930)       r08 (6347fdb)
==============================  ==================  ==================  ==================
placed func SS, setup / TNS     -107.3 / -810.4 ps  -17.9 / -43.3 ps    -45.5 / -255.1 ps
placed func FF, hold            -10.9 ps            -17.5 ps            -16.7 ps
after the tree, SS setup        not recorded        -22.8 ps            +0.4 ps
routed, flow report, SS setup   not recorded        -1.5 ps             +34.1 ps
sign-off setup func SS          +29.7 ps            -5.1 ps             +40.3 ps
sign-off hold SS / TT / FF      +17.0/+13.7/+7.1    +16.2 / - / +5.9    +24.6/+16.4/+9.8
synthesized cells / flops       80,467 / 14,884     82,009 / 15,040     82,012 / 15,040
synthesized area                21,845 um^2         21,999 um^2         22,014 um^2
==============================  ==================  ==================  ==================

The hold of r07 at TT was not read. The placed result meets the bar of -47 ps by 1.5 ps. Its worst endpoints are the key table of E in decoder 2 (-45.5 ps), which r07 had shortened to -17.9 ps on another placement, and ``done_seq`` behind the new load enable (-21.3 ps), both closed by the repair after the tree. The worst routed endpoint is still reached from ``flip_ready``, now at a skid data flop with 40.3 ps to spare::

    slack setup/func/SS 0.04032 ns (at least 0), flip_ready to u_flip_fifo.skid_data[23]$_DFFE_PP_/D

Sign-off
--------

The whole sign-off of this layout at commit 6347fdb (``make signoff``, ``-j 12``, 51 minutes with the flow rebuild and the own checks) passed every check except the record::

    PASS  slack        36 of 36 items passed, 647 s
    PASS  drc          3 of 3 items passed, 2016 s
    PASS  mutants      2 of 2 items passed, 2221 s
    FAIL  record       21 of 23 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_array_words_per_cycle
            fail cell_area_um2: 13470, recorded as 13110 (within 262)
    SIGNOFF FAIL fecd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record held the figures of r06, before the array run and this RTL. ``make signoff`` with ``--record`` was therefore run from a clean checkout of commit e6b79c8, whose RTL adds the five-decoder schedule of commit 05f78d7 and synthesizes to the same netlist at four decoders. It rebuilt the same final DEF byte for byte, wrote runs/signoff.csv, and passed, with every own check passing after it (52 minutes)::

    PASS  slack        36 of 36 items passed, 591 s
    PASS  mutants      2 of 2 items passed, 2133 s
    SIGNOFF PASS fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draw of that run caught 26 of 30 and 18 of 20 in control logic, with the survivors listed in the testbench's notes. Other figures of this run: skew at the port registers 15.1 ps at SS (limit 47.05 ps), clock-pin slew at TT 45.5 ps (limit 60 ps), 0 router violations and 0 DRC violations judged, LVS 7 of 7, power 86.8 mW on the workload, static IR drop 1.24% on VDD (8.7 mV) and 0.61% on VSS, 81,960 cells by sign-off's count. The figures at the macros rest on their typical-only view with a 10% derate, and power and IR drop on the assumed macro power, so they are estimates.

The own checks passed on the same DEF: every chain shifted, no control output was unknown after either reset, utilization 52.95% (54% +/- 1.5 points), SLVT 1.97% and RVT 93.69% of 96,933 cells, TT leakage 1,073.2 uW, of which the macros 1,031.2 uW and the standard cells 41.5 uW.

Not checked here: timing of the second-word logic at five and six decoders, which is not in the closed block, and the SRAM's own layout.
