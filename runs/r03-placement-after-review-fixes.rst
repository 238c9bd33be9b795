r03: placement after the review and bench fixes
===============================================

The RTL of commit 548b5f5 was placed with the flow of r02 (``make place``). Since r02 up to four phases run at once on the parity each was granted, a phase needs room for sharing before it is granted, the timer counts from a first beat's arrival, and the register side holds its request until the acknowledge has been high for four cycles.

Synthesis counted 79,895 cells (14,253 flops, 21,739 um^2). Placement reached 51.0% on the r01 outline.

Three placements were made on the way, each with its own cause and fix:

=====================================  ==========  ==========  ===========================================
RTL and flow                           setup WNS   TNS         worst endpoints
=====================================  ==========  ==========  ===========================================
phase parities, deadline rule          -163.8 ps   -1,607 ps   PERIOD allowance, loaded under the boundary enable
allowance formed a cycle ahead         -148.2 ps   -2,859 ps   decoder 3, stage 2 tables
plus 60 ps synthesis setup margin      -99.3 ps    -621 ps     allowance adder reading PERIOD across the block
allowance from a local copy of PERIOD  -53.4 ps    -492 ps     decoder 3, stage 2 tables
=====================================  ==========  ==========  ===========================================

The adder for PERIOD + PERIOD / 4 first sat behind the boundary's load enable, which is a late signal, and then read the PERIOD register in the register block across the die. It now reads a copy of PERIOD registered beside the timers, and the window's PERIOD is delayed by the same two cycles, so both still come from one value. The decoder's stage 2 tables (D^(5/2), D^(-1/2) and the cube root, all addressed by the same ten bits) left synthesis at zero slack and lost up to 150 ps in placement in one of the four instances, so synthesis now aims 60 ps tighter on the core clock::

    gen_decoder[3].u_decoder.stage2_scale_d[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  853.9  907.4  -53.4 (VIOLATED)
    gen_decoder[3].u_decoder.stage2_key_d[8]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)  842.0  892.1  -50.1 (VIOLATED)
    u_scheduler.period_allowance[2][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  880.8  918.4  -37.7 (VIOLATED)

======  ======  ==================
mode    corner  setup / hold
======  ======  ==================
func    SS      -53.4 / +5.2 ps
shift   SS      +4,582 / +5.5 ps
func    FF      +199 / -13.4 ps
======  ======  ==================

The result misses the placed bar of 5% of the period (-47 ps) by 6 ps, on 23 endpoints. The stage 2 table address fans out to about 170 loads, which the placement-only flow does not buffer; a trial repair on r01 gained over 100 ps, so the miss is left to repair after the clock tree, and it stands in the pending list. Not checked: clock tree, routing, hold repair and IR drop.
