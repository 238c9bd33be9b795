r27: unloaded cells and the chain ends
======================================

``make check-loads`` fails on every cell whose outputs reach no load. A load is an instance input or an output port, and it counts only while its own cell is loaded, so a buffer that feeds nothing but a dead port buffer is found as well. Taps, fill and decaps have no signal output and are not judged. Tie cells and macros are judged like any other cell. On the recovered layout of release 1.2 (run r26) it failed:

.. code-block:: text

   $ make check-loads LAYOUT_DEF=/var/cache/fecd-rel12c/flow/eco/fecd.def
   unloaded _087644_                 INVx1_ASAP7_75t_R    no load
   unloaded _088850_                 INVx1_ASAP7_75t_R    no load
   unloaded _094349_                 INVx1_ASAP7_75t_R    no load
   unloaded _094356_                 INVx1_ASAP7_75t_R    no load
   unloaded _094574_                 INVx1_ASAP7_75t_R    no load
   unloaded _152196_                 BUFx2_ASAP7_75t_R    no load
   unloaded _152197_                 BUFx2_ASAP7_75t_R    no load
   unloaded _152198_                 BUFx2_ASAP7_75t_R    no load
   unloaded _152199_                 BUFx2_ASAP7_75t_R    no load
   unloaded _152200_                 BUFx2_ASAP7_75t_R    no load
   unloaded _152201_                 BUFx2_ASAP7_75t_R    no load
   unloaded _152201__4190            TIELOx1_ASAP7_75t_R  loads unloaded cells only
   unloaded _152202_                 BUFx2_ASAP7_75t_R    no load
   unloaded _152203_                 BUFx2_ASAP7_75t_R    no load
   unloaded input161                 BUFx3_ASAP7_75t_R    loads unloaded cells only
   unloaded input162                 BUFx3_ASAP7_75t_R    loads unloaded cells only
   unloaded input163                 BUFx2_ASAP7_75t_R    no load
   unloaded input164                 BUFx12f_ASAP7_75t_R  loads unloaded cells only
   unloaded input165                 BUFx2_ASAP7_75t_R    no load
   unloaded input166                 BUFx4_ASAP7_75t_R    loads unloaded cells only
   unloaded input167                 BUFx2_ASAP7_75t_R    loads unloaded cells only
   unloaded input168                 BUFx4_ASAP7_75t_R    loads unloaded cells only
   unloaded output342                BUFx3_ASAP7_75t_R    no load
   unloaded rebuffer1                INVx2_ASAP7_75t_R    loads unloaded cells only
   unloaded rebuffer11               INVx2_ASAP7_75t_R    loads unloaded cells only
   unloaded rebuffer12               INVx3_ASAP7_75t_R    loads unloaded cells only
   unloaded rebuffer13               INVx1_ASAP7_75t_R    no load
   unloaded rebuffer1747             BUFx2_ASAP7_75t_R    loads unloaded cells only
   unloaded rebuffer2                INVx1_ASAP7_75t_R    no load
   unloaded rebuffer3                INVx2_ASAP7_75t_R    loads unloaded cells only
   unloaded rebuffer3524             INVx3_ASAP7_75t_R    loads unloaded cells only
   unloaded rebuffer3525             INVx1_ASAP7_75t_R    no load
   unloaded rebuffer3687             INVx1_ASAP7_75t_R    loads unloaded cells only
   unloaded rebuffer3688             INVx1_ASAP7_75t_R    loads unloaded cells only
   unloaded rebuffer4                INVx1_ASAP7_75t_R    no load
   unloaded rebuffer5                INVx2_ASAP7_75t_R    loads unloaded cells only
   unloaded rebuffer6                INVx1_ASAP7_75t_R    no load
   unloaded rebuffer7                INVx1_ASAP7_75t_R    loads unloaded cells only
   unloaded rebuffer704              INVx1_ASAP7_75t_R    no load
   unloaded rebuffer8                INVx1_ASAP7_75t_R    no load
   unloaded rebuffer9                INVx2_ASAP7_75t_R    loads unloaded cells only
   unloaded cells: 41 of 89120 cells with outputs
   make: *** [Makefile:647: check-loads] Error 1

The routed layout of r26 gives the same 41 cells, and its placed layout gives the first nine of the groups below. The ten cells that r24 counted were those without an output net. The 41 come from both stitches:

* The first stitch drove each ``scan_out`` from a new buffer and cut off the buffer that synthesis had put between the RTL's tie and the port (``_152196_`` to ``_152203_``). These kept their tie cell, which placement later split off (``_152201__4190``).
* The second stitch connected each new first scan input to the ``scan_in`` port's own net. The port buffers that the tree stage had put on every ``scan_in`` (``input161`` to ``input168``) and the inverter pairs that placement repair had put behind them (``rebuffer1`` to ``rebuffer13``) were left driving nothing.
* On chain 5 it made a new ``scan_out`` buffer and left the path that placement repair had rebuilt (``rebuffer3687``, ``rebuffer3688``, ``rebuffer1747`` and the port buffer ``output342``) on the old end.
* Placement repair had fed eight scan inputs through inverters from nets shared with logic (``_087644_``, ``_088850_``, ``_094349_``, ``_094356_``, ``_094574_``, ``rebuffer704``, ``rebuffer3524``, ``rebuffer3525``). Each lost its only load when the second stitch gave its flop a new neighbour.

Each stitch now finds, before any chain is rewired, the repeaters from ``scan_in`` to the old first scan input and from the old last output to ``scan_out``. A path is followed only over nets with exactly one load, the next repeater, the scan input or the port, so a repeater that also feeds logic or a macro never joins it. Both paths move to the new ends with their nets. The cell at the flop end is placed at the flop as before, the one at the port end stays, and those between are spread on the line between them. A port whose net is shared or has no repeater gets a buffer and net of its own. After rewiring, repeaters and tie cells whose outputs reach no load are removed, again until none is left. The first stitch thus drives each ``scan_out`` through the RTL's buffer and removes nothing, since the tie feeds other constants. The second carried 1 to 4 repeaters to each chain's start and 2 to 4 to each end, and removed 39 inverters, each of which had fed a scan input, three of them through another of the 39.

The flow was rebuilt from synthesis to the recovered layout (``make place eco``) at commit d5aa93e on release 1.2's RTL, with the flow's threads set to 4 in an uncommitted copy of ``flow/settings.tcl``. An unchanged checkout built the same way gave r26's synthesized netlist and stitched, placed, clock-tree, routed and recovered DEF byte for byte, so the thread count moves nothing. Results on the new layout:

=========================================  =========================================  ==============================================
check                                      r26                                        this run
=========================================  =========================================  ==============================================
``make check-loads``, placed               9 cells                                    0 of 86,611 cells with outputs
``make check-loads``, routed, recovered    41 cells                                   0 of 89,654
``make check-floorplan``                   all items passed                           all items passed, chains 2,153 to 2,154 and 64
``make scan-shift``, recovered             0 wrong bits, chains 0, 3 and 6 inverted   0 wrong bits, chains 0 and 3 inverted
``make reset-sim``, recovered              4 of 4                                     4 of 4
``make equivalence``, placed               equivalent                                 equivalent (61 s)
sign-off ``equiv``, routed                 pass                                       6 of 6 items
sign-off ``gatesim``, routed               pass                                       24 of 24 items
``make utilization``, recovered            53.77%                                     53.84%
``make vt-mix``, recovered                 SLVT 0.71%, RVT 96.75%                     SLVT 0.90%, RVT 96.44%
``make leakage``, recovered                1,058.3 uW                                 1,060.9 uW
``make hold-cells``, recovered             1,623 cells, 140.0 um2                     2,174 cells, 185.6 um2
=========================================  =========================================  ==============================================

Every ``scan_in`` and ``scan_out`` now has its port buffer on the chain. Timing by the flow's own reports at 888 ps, WNS (TNS where negative) and hold, in ps:

====================================  ==========================  ==========================
report                                r26                         this run
====================================  ==========================  ==========================
placed, func SS                       -79.6 (-1,080.7), -0.3      -80.4 (-1,817.7), -1.7
placed, func FF                       52.3, -17.4                 55.9, -17.3
placed, shift SS                      4,628.4, 0.9                4,627.3, -0.3
routed, func SS                       11.8, 24.4                  8.6, 25.1
routed, func TT                       79.8, 15.2                  71.4, 15.9
routed, func FF                       113.6, 7.4                  107.8, 9.4
routed, shift SS                      4,605.8, 24.4               4,611.2, 25.1
routed, shift FF                      4,791.3, 7.4                4,786.0, 9.4
recovered, func SS                    10.7, 24.5                  7.5, 25.1
recovered, func TT                    79.7, 15.2                  70.8, 15.9
recovered, func FF                    112.6, 7.5                  107.8, 9.4
recovered, shift SS                   4,538.9, 24.5               4,550.6, 25.1
clock tree, clk at SS                 305.6 to 331.1, 37,196 um   318.4 to 348.0, 37,128 um
====================================  ==========================  ==========================

The worst routed setup endpoint moved from the output ``flip_data[59]`` (+11.8 ps) to ``u_flip_fifo.flip_data[73]`` (+8.6 ps). Leakage recovery swapped 5,980 cells against 6,039. These changes come from a different placement, since the first stitch leaves a different netlist to timing-driven placement. The timing depends on where the moved cells sit before it. A first build that centred the carried cell on its flop missed 888 ps at SS by 12.6 ps on the routed layout, at the ``flip_data`` outputs, whose flops the tree clocked 42 ps after the ports' reference register. Two builds that removed the RTL's buffers at the first stitch and made new ones gave +14.1 ps and +4.3 ps, and in the first of them leakage recovery stopped on one new slew violation.

Not run: sign-off beyond ``equiv`` and ``gatesim``, the fast-grade and recovered configurations, the views and their check, and the picture. The 551 more hold cells (mostly outside the scan and macro inputs) were not traced, and the placed TNS grew by 737 ps.
