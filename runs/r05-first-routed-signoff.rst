r05: first routed layout and first whole sign-off
=================================================

The RTL after the scheduler fix for first phases that coincide, with the decoder tables read from generated modules and every register kept by synthesis, went through the whole flow (``make final``, commit c489059) and then through a whole ``signoff run`` (``make signoff``).

Synthesis counted 80,467 cells (14,884 flops, 21,845 um^2 with the macros). Placed setup at SS was -9.1 ps on ``u_scheduler.timer[2][16]`` before the registers were kept, and the tree and repair took it to +3.3 ps, then +3.9 ps on the global routes, and sign-off read +25.0 ps setup and +7.4 ps hold (FF) on the routed layout. The first routing attempt stopped on the flow's own overflow check: after the repair on the global routes, five edges beside the row break near (133, 66) um exceeded the 25% reserve on M2 and M3 by one track each, all with free tracks under the full capacity. The reroute after repair now keeps a 10% reserve, and the global routes had no overflow. The detailed router ended with 0 violations and 0 antenna violations.

Sign-off passed 26 checks and failed two::

    FAIL  structure    6 of 7 items passed, 95 s
            fail listed: 10 [[allow]] names that match no finding: constant_output reg_rdata[17], ...
    FAIL  electrical   7 of 13 items passed, 623 s
            fail slew/func/SS: 35 pins over; worst scan_en_buffer_0_622/A 0.4474 ns (at most 0.32), ...
    SIGNOFF FAIL fecd (not signed off): 26 passed; failed: structure, electrical

The constant register outputs had disappeared because synthesis now keeps the read-data registers, so the ``[[allow]]`` entry matched nothing and was removed. The slew misses were all inputs of first-level ``scan_en`` buffers on the trunk nets: each trunk buffer was a BUFx4 with 24 loads, and a group of 24 leaf buffers spans many flop groups, so its wire is long. Trunk levels now use BUFx8 with at most 12 loads (``scan_enable_trunk_buffer`` and ``scan_enable_trunk_fanout``). The leaf level is unchanged.

The own checks passed on this layout's successor (run r06), which differs only in the ``scan_en`` trunk.

Not checked here: DRC beyond the 100 windows that sign-off draws, and the SRAM's own layout, which the platform does not ship.
