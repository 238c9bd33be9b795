r22: the outline follows the hold cells
=======================================

With most hold cells gone, the floorplan's estimate of 0.028 um^2 of hold cells a flop overstated the final area by about 370 um^2. Commit 88dd330 sets it to 0.003 um^2 a flop and 0.087 um^2 a macro input, as measured in r21, and the floorplan took 555 rows in place of 560: a die of 304.02 x 152.01 um (46,214 um^2) against release 1.1's 306.18 x 153.09 um (46,873 um^2), at an estimated 53.9% utilization.

=================================  =================  =================
figure (flow, 888 ps)              r21                r22
=================================  =================  =================
die                                46,873 um^2        46,214 um^2
clk insertion delay, tree builder  329.9 to 350.3 ps  291.1 to 317.6 ps
clk skew, tree builder             20.5 ps            26.5 ps
setup at SS, routed                +14.4 ps           +18.5 ps
setup at SS, recovered             +15.3 ps           +20.0 ps
hold at FF, recovered              +10.3 ps           +9.3 ps
=================================  =================  =================

Sign-off's timing groups on the recovered layout at the fast grade (``--only structure,crossings,clocks,macros,slack,electrical,sdc,constrained,exceptions``) passed every item:

.. code-block:: text

   slack setup/func/SS pass 0.018068 ns (at least 0), flip_ready to u_flip_fifo.done_seq[2]$_DFFE_PP_/D
   slack output_setup/func/SS pass 0.05248 ns (at least 0), u_flip_fifo.flip_data[34]$_DFFE_PP_/QN to flip_data[34]
   slack hold/func/FF pass 0.009218 ns (at least 0), u_flip_fifo.flip_data[44]$_DFFE_PP_/QN to u_flip_fifo.flip_data[91]$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk pass 0.019555 ns (at most 0.0444), u_flip_fifo.skid_mask[3]$_DFFE_PP_/CLK at 0.2522, mean 0.2717
   clocks slew/func/TT pass 39.798 ps (at most 60), u_bank_mux.data_stage[1][96]$_DFF_P_/CLK; 0 of 15140 pins over

Hold repair on the global routes made 11 of the 176 output buffers HB3 delay cells, all on the flip outputs, where r21 had none. The flow's constraints take one register near the mean clock arrival as the reference of every port budget, picked when they are read, and hold at FF is repaired against it. Why that reference left these outputs short of hold at FF was not traced. Sign-off, which picks its reference in each corner's own session, still gave the flip outputs +52.5 ps of setup at SS and +48.4 ps of hold at FF, so the buffers cost margin but no check.
