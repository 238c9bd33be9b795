r20: release 1.1, both grades signed off
========================================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran on a clean checkout of commit a9ca7be with the locked limits beside it. It rebuilt the layout from synthesis, and its routed and recovered DEF files were byte for byte those of r19. It took 5,492 s.

=========================  ==========================  ==========================  ==========================
figure                     ``fecd``, routed, 941 ps    ``fecd-eco``, recovered,    ``fecd_fast``, recovered,
                                                       941 ps                      888 ps
=========================  ==========================  ==========================  ==========================
verdict                    SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks     SIGNOFF PASS, 28 checks
setup, func, SS / TT / FF  +68.1 / +135.3 / +166.2 ps  +59.2 / +136.7 / +165.2 ps  +15.4 / +83.7 / +112.2 ps
setup, shift, SS           +4,597.5 ps                 +4,541.7 ps                 +4,541.7 ps
hold, SS / TT / FF         +24.5 / +15.5 / +9.6 ps     +24.5 / +15.5 / +8.6 ps     +24.5 / +15.5 / +8.6 ps
clk mean arrival at SS     297.7 ps                    297.7 ps                    297.7 ps
clock skew, port skew      29.5 ps, 13.8 ps            29.5 ps, 13.8 ps            29.5 ps, 13.8 ps
TT leakage (sign-off)      1.0898 mW                   1.0605 mW (goal 1.085)      1.0605 mW
power on the workload      87.01 mW                    86.88 mW                    89.61 mW
static IR drop, VSS        1.52%                       1.52%                       1.56%
DRC, LVS                   0 violations, 7 of 7        0 violations, 7 of 7        0 violations, 7 of 7
stream rate, workload      50.008 Gb/s                 50.008 Gb/s                 52.994 Gb/s
=========================  ==========================  ==========================  ==========================

The worst setup path at 888 ps is ``flip_ready`` to ``u_flip_fifo.skid_last`` (+15.4 ps at SS), and the flip outputs keep +76.1 ps of setup (``flip_data[90]``) and +39.3 ps of hold at FF (``flip_mask[1]``). The frozen check of ``fecd-eco`` found no change in logic, placement, pins, outline, clock tree, ports or any layer, with 6,090 cells resized and none added, moved or rerouted. Mutants were 27 of 30 and 19 of 20 in control logic, and coverage 100% of lines and 98.8% of branches (409 of 414). DRC ran on sign-off's draw of 100 of the die's 496 windows.

The own checks on the recovered layout passed: scan shift through every chain, the reset simulation on the netlist and the RTL from X and from random values, utilization 53.84%, the Vt mix (RVT 96.78%, LVT 2.65%, SLVT 0.57%), TT leakage 1,058.68 uW, the testbench at five and six decoders, and the views check at both grades (every port group within 0.9 ps). The lockstep comparison did not run: its generator read the module docstring that commit da9a0c8 had removed, and stopped before its first simulation, so ``make signoff`` failed and leakage recovery's check, which follows the own checks, was not reached. Commit 9dfe5cd gave the parser its own description. In the same checkout at that commit ``make lockstep`` then passed every run in 63 s and ``make leakage-recovery`` passed (1,058.68 uW against 1,084.87 uW).

Sign-off's rtl check left two compare points, ``u_scheduler.load_zero_q[6]`` and ``[8]``, to random cycles, as it had left bits 7 and 8 on release 1.0's netlist. Its SAT call stops at 3,000 conflicts. These bits of the room load compare the RTL's sum in pairs with the netlist's carry-save tree of full adders, and sign-off's partial proof finds no equal inner node between the two. ABC was run on the leftover miter that the check wrote (``&r abc.rest.aig; &st; &sat -a -z -C 1000000``) and answered unsatisfiable for both outputs, at 8,733 conflicts on average, in 0.5 s. ``iprove`` on the same miter also gave unsatisfiable. That is a run outside sign-off on sign-off's own miter, and it does not check how the miter was built.

A second clean checkout, of commit 9dfe5cd, then ran ``make signoff SIGNOFF_ARGS="-j 8 --record"`` while a release run of the first checkout ran beside it. The main process of each sign-off grew to about 15.6 GB, and the kernel killed two of them: the sign-off of ``fecd`` in the second checkout, after its sdc check, and the release run. In that checkout ``fecd-eco`` and ``fecd_fast`` gave SIGNOFF PASS again with the same figures, and every own check passed, the lockstep comparison (all 12 runs in 64 s), leakage recovery's check and the views check among them, so ``make signoff`` failed there only for the killed run (7,308 s). The figures in runs/signoff.csv are those of the first checkout, in which every configuration ran to its verdict. Only one whole sign-off at a time fits the machine's 48 GB, and the release runs below ran alone.

``make ci`` on a clean clone of 9dfe5cd with an empty home folder passed in 1,121 s while the second checkout's sign-off shared the machine.

``signoff run --release`` then ran alone in the first checkout, at commit 9dfe5cd with the figures that its ``--record`` had written. On ``signoff/fecd_eco.toml`` it gave SIGNOFF PASS with 30 checks passed, the record check comparing 24 of 24 figures, in 1,593 s. On ``signoff/fecd_fast.toml`` it gave SIGNOFF PASS with 29 checks passed, the record check comparing 24 of 24 figures, in 1,497 s.

====================================  ==================  ====================
figure                                release 1.0 (r17)   release 1.1 (r20)
====================================  ==================  ====================
core clock signed off                 941 ps              941 and 888 ps
setup at SS, recovered, 941 ps        +23.8 ps            +59.2 ps
setup at SS, recovered, 888 ps        not closed          +15.4 ps
hold at FF, recovered                 +9.0 ps             +8.6 ps
clk mean arrival at SS                356 ps              297.7 ps
clock tree                            RVT                 LVT
Vt mix, recovered, RVT / SLVT         98.50 / 0.28%       96.78 / 0.57%
TT leakage, recovered (own check)     1,049.8 uW          1,058.7 uW
TT leakage, recovered (sign-off)      1.0511 mW           1.0605 mW
synthesized cells                     82,619              82,668
hold cells (``hold*``)                6,241               6,068
====================================  ==================  ====================

Not checked: DRC covers sign-off's draw of 100 of the 496 windows, the SRAM is a black box in DRC and LVS with a typical-only timing view, the second-word logic at five and six decoders is simulated and not timed, and the 5,513-cycle load of 50 Gb/s at 888 ps is not run (the signed-off load is the 5,202-cycle one at both grades).

Lines from the sign-off reports of the first checkout and of the release runs::

    SIGNOFF PASS fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fecd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fecd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release: SIGNOFF PASS fecd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release: SIGNOFF PASS fecd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    fecd_fast slack setup/func/SS: 0.015416 ns (at least 0), flip_ready to u_flip_fifo.skid_last$_DFFE_PP_/D
    fecd_fast slack output_setup/func/SS: 0.076142 ns (at least 0), u_flip_fifo.flip_data[90]$_DFFE_PP_/QN to flip_data[90]
    fecd_fast slack hold/func/FF: 0.008584 ns (at least 0), u_bank_mux.gen_bank[1].port_wd[21]$_DFF_P_/QN to u_ingress.write_data[83]$_DFF_P_/SI
    fecd_fast clocks port_skew/func/SS/clk: 0.013771 ns (at most 0.0444), u_flip_fifo.flip_data[12]$_DFFE_PP_/CLK at 0.2839, mean 0.2977; 0 of 398 port registers over
    fecd_fast clocks slew/func/TT: 39.565 ps (at most 60), u_bank_mux.meta_context[2][5]$_DFF_P_/CLK; 0 of 15140 pins over
    fecd_fast ir drop/VSS: 1.558 % (at most 3), 10.9 mV at gen_bank[7].u_ram.u_macro (296.74, 109.872)
    fecd_fast goals bench_stream_gbps: 52.994 (at least 50)
    fecd-eco goals leakage_power_mw: 1.0605 (at most 1.085)
    fecd-eco frozen logic: 0 changes
    fecd-eco frozen placement: 0 changes
