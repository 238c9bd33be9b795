r02: placement after the scheduler and update-path changes
==========================================================

The RTL of commit 77c2150 was placed with the flow of r01 (``make place``). Since r01 the update engines keep two words in flight, a late block makes a boundary that does not move the window, the word 127 mask was corrected, and the timer's limit of PERIOD plus a quarter is added when PERIOD is sampled instead of in every cycle.

Synthesis counted 78,249 cells (13,975 flops, 21,542 um^2), 1,876 more than r01, mostly the second word in flight of each update engine. Placement reached 51.0% utilization on the r01 outline.

======  ======  ==================  ==================
mode    corner  r01 setup / hold    r02 setup / hold
======  ======  ==================  ==================
func    SS      -85.5 / -0.4 ps     -41.6 / +2.0 ps
shift   SS      +4,594 / +0.8 ps    +4,663 / +2.9 ps
func    FF      +204 / -15.5 ps     +187 / -11.3 ps
======  ======  ==================  ==================

TNS at SS in func fell from -493 to -71.8 ps. The scheduler paths are gone, and the four endpoints that still fail are in the decoders' cubic table (stage 4) and logarithm tables (stage 6)::

    gen_decoder[3].u_decoder.stage4_root1[4]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  872.0  913.6  -41.6 (VIOLATED)
    gen_decoder[0].u_decoder.stage6_position2[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  866.3  881.5  -15.2 (VIOLATED)
    gen_decoder[3].u_decoder.stage4_root1[3]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  872.5  883.6  -11.1 (VIOLATED)
    gen_decoder[2].u_decoder.stage6_position3[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  871.2  875.1   -3.9 (VIOLATED)

The worst slack is within 5% of the period (47 ps), the bar for the placed trial netlist, so the RTL needs no further change for timing at this stage. The table paths differ between the four decoder instances by up to 50 ps, which is placement spread, and timing repair after the clock tree is expected to take them. The hold misses at FF are on the macros' write-data pins, as in r01.

Not checked: clock tree, routing, hold repair and IR drop.
