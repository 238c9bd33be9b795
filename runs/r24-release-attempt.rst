r24: release attempt, stopped at the scan netlist
=================================================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran on a clean checkout of commit 359af7b. It rebuilt the layout of r23 byte for byte (synthesized netlist, routed DEF and recovered DEF) and gave SIGNOFF PASS for all three configurations:

.. code-block:: text

   SIGNOFF PASS fecd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fecd_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then stopped at their first step, which writes the recovered layout's netlist and traces the chains for ``make scan-shift``:

.. code-block:: text

   chain 4 on clk: 2154 flops, output true
   Error: sim_netlist.tcl, 100 invalid command name "NULL"

The chain trace had met a buffer without an output net on chain 5. Timing-driven placement had removed ``scan_out_buffer_5`` while rebuffering the chain's last net, and the second stitch, finding no buffer of that name, made a new one and disconnected everything on the ``scan_out[5]`` net, the port buffer that the tree stage had inserted among it. The old path, ``rebuffer1747`` and ``output342``, was left hanging on the old end flop with no output. The first stitch had also left the eight BUFx2 that synthesis put between the RTL's tie and the ``scan_out`` ports, each without an output net. No sign-off check failed on them, but the layout carried ten cells that drive nothing and a chain output without its port buffer.

Commit 49f9854 finds each chain's start behind its port buffers and the head of the path to its ``scan_out`` before any chain is rewired, moves that path to the new end, and removes every repeater that a stitch leaves without a load (8 at the first stitch and 32 at the second, in the next flow run). The reset simulation, lockstep, leakage and views checks did not run in r24, because make stopped at the failing step, with the exception of ``make views-check``, which passed on every group at both grades.

Other figures of r24, on r23's layout: power 67.85 mW routed and 67.73 mW recovered at 941 ps, IR drop 0.81% (5.67 mV), mutants 27 of 30 and 19 of 20 in control logic with the same survivors as in r20, coverage 1,099 of 1,099 lines and 413 of 418 branches, and sign-off's rtl check with three points left to random cycles (``u_scheduler.load_zero_q[6]`` to ``[8]``), which ABC proved unsatisfiable on the check's leftover miter (5,496 conflicts on average).
