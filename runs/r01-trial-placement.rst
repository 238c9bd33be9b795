r01: first synthesis and placement of the trial netlist
=======================================================

The whole RTL at full size (RTL commit e6d1e71, flow commit f9c95c3) was synthesized at the slow corner and placed on the designed floorplan with ``make place``. Timing is at SS with scan flops, clock gates, 5% OCV and 28 ps of uncertainty, and ideal clocks.

Cell count
----------

The first synthesis counted 76,373 cells (13,986 flops) flat, against a planned 50,000. The count by unit is from a run that kept the hierarchy (78,216 cells in all):

================  ========  =========  ======================
unit              planned   counted    flops
================  ========  =========  ======================
4 decoders        24,000    40,748     1,084
update path       9,000     14,190     6,226
bank muxing       4,000     7,782      2,452
flip FIFO         4,000     4,179      2,483
scheduler         4,000     4,605      1,034
ingress, regs     3,000     2,655      703
================  ========  =========  ======================

The decoders are the main difference. Their logarithm, inverse, cube-root and cubic tables come to about 8,000 cells each decoder, against 6,000 planned for a whole decoder. The update path holds four queues of eight word entries. Because four decoders, the least that the plan allows, already give more than 50,000 cells, ``DECODERS`` stays at 4, and the lane buffer for 5 and 6 was not built.

Outline
-------

The core was derived from the synthesized area (10,299 um^2 of cells, 1,020 um^2 more for the scan swap, 12% for the clock tree and repair, 402 um^2 of hold buffers on the macro inputs, 11,236 um^2 of macros and about 195 um^2 of taps) at 54%: 302.40 x 150.12 um, a 2:1 rectangle. After placement the utilization is 50.9%.

Placed timing
-------------

==========  =========  =========  ========
mode        corner     setup WNS  hold WNS
==========  =========  =========  ========
func        SS         -85.5 ps   -0.4 ps
shift       SS         +4,594 ps  +0.8 ps
func        FF         +204 ps    -15.5 ps
==========  =========  =========  ========

Of the 17 failing endpoints, 15 are ``u_scheduler.boundary_limit``, which adds PERIOD and PERIOD / 4 in one cycle through a 17-bit ripple adder::

    u_scheduler.boundary_limit[1][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  880.5  965.9  -85.5 (VIOLATED)
    gen_decoder[3].u_decoder.stage4_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  858.2  922.2  -64.0 (VIOLATED)
    gen_decoder[3].u_decoder.stage4_root2[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  872.2  886.3  -14.1 (VIOLATED)

PERIOD changes only at a boundary, so the sum can be formed a cycle earlier, which takes the adder off the path. The decoder's stage 4 (the cubic table) misses by 64 ps in one of the four instances only, which points at placement rather than logic depth. A trial ``repair_timing`` on this placement reached +21.3 ps, so the rest is left to repair after the clock tree. The hold misses at FF are on the macros' write-data pins, which have 55 ps of hold time with the 10% derate, and are what the hold-buffer allowance is for.

Floorplan check
---------------

``make check-floorplan`` passed every item on this placement (utilization, halos, pin sides, macro order and orientation, scan swap and chains, routing layers). On a copy of the placed DEF with bank 3 turned to R180 it failed on the macro orientation alone, with exit status 1, so the check is seen to fail on a bad input. The equivalence check proved the synthesized and the placed netlists equal to the RTL.

Not checked
-----------

No clock tree, routing, hold repair or IR drop. Congestion in the 13 um pin channels is unknown until global routing.
