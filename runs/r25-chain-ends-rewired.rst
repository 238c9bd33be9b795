r25: chain ends rewired, function broken
========================================

Commit 49f9854 was to mend what r24 showed. At the second stitch it looked for each chain's start behind the port buffers and walked back from each ``scan_out`` through buffers and inverters to the old end flop, to move that whole path to the new end. It also removed every repeater that a stitch left without a load. The flow ran from the first stitch to the recovered layout, ``make scan-shift`` and ``make reset-sim`` passed on it, and the own figures looked sound: 8 repeaters removed at the first stitch and 32 at the second, no repeater without an output net, setup at SS +17.5 ps routed and +10.6 ps recovered at 888 ps.

Sign-off of the routed layout, in a clean checkout of commit 8e600a6, failed:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed
         fail registers: 28 of 15148 registers' next states differ from the synthesised netlist: gen_decoder[0].u_decoder.stage4_root1[0], ...
         fail macros: 1 of 1112 macro inputs differ from the synthesised netlist: gen_bank[7].u_ram.u_macro/wd_in[127]
   FAIL  gatesim      14 of 24 items passed
         fail final/test=workload: ... BENCH FAIL: stream 0 window ending block 1: phase 0 of 160 flips: expected flip ... not seen
   FAIL  electrical   3 of 13 items passed
         fail slew/func/SS: 1 pins over; worst hold2384/Y 0.5997 ns (at most 0.32)

Placement repair had driven the end of chain 6 through ``_094284_``, an inverter on the last flop's QN that also feeds ``wd_in[127]`` of bank 7. The walk back from ``scan_out[6]`` passed through it, and the rewiring moved that inverter, and with it the macro input, onto the new end flop. The 28 decoder registers were not traced further, and another chain end of the same kind is the likely cause. The scan and reset simulations could not see it, because they check the chains and the reset, not the function.

The change was taken back (commit 39652ab), and the flow is again that of commit 359af7b, whose layout r24 signed off. The own chain trace was made to pass over a repeater without an output net (commit 3c80fc9), on which it had stopped in r24. The dead cells of that layout stay, as listed in the README: the eight buffers from the RTL's tie to ``scan_out`` and, on chain 5, ``rebuffer1747`` and ``output342`` with no output net. A repair of the chain ends must move only repeaters that serve the scan path alone. The sign-off of the recovered layouts of r25 was stopped, and the rest of the run's figures are not used.
