r18: the release-1.0 layout and a first flow at 888 ps
======================================================

The fast grade closes the block at 888 ps with 5% OCV and the flip link's 612 ps outside in both directions. Two timings set the start. The routed layout of release 1.0 (r17, commit 5395986) was timed at 888 ps with the constraints of commit 89c25c4, and the flow of that commit was then run once from synthesis at 888 ps, with release 1.0's RVT clock tree.

Worst setup at SS in func by unit, from ``make slack-by-unit`` (routed layout, extracted):

=============  ==============================  ==============================================
unit           r17 layout at 888 ps            first flow at 888 ps
=============  ==============================  ==============================================
decoders       -15.9 ps (stage6_position3)     +27.8 ps (gen_decoder[3] stage2_key_e)
scheduler      -31.8 ps (load_zero_q[8])       +42.8 ps (budget[1][17])
flip port      -11.2 ps (skid_data[91])        +27.9 ps (done_seq[1] from flip_ready)
flip outputs   +28.5 ps (flip_data[77])        -5.6 ps (flip_data[46])
macros         +378.9 ps (wd_in)               +252.8 ps (addr_in)
bank mux       -20.2 ps (r_flips[2])           +75.0 ps
update path    +11.1 ps                        +86.2 ps
ingress        +21.2 ps                        +81.1 ps
=============  ==============================  ==============================================

The release-1.0 layout misses 888 ps by 31.8 ps (TNS -514.5 ps), spread over the scheduler, bank mux, decoders and flip port, which is about the 53 ps of the shorter period less its +26.6 ps of slack at 941 ps. The flow at 888 ps closed all of those by synthesis and repair. Placed setup at SS was -140.9 ps (TNS -2,215.6 ps) at a decoder's key table, the estimate after the tree +0.4 ps, the global routes -18.1 ps, and the extracted layout -8.2 ps at one endpoint, ``flip_data[46]``, with hold at FF +8.2 ps.

Cause. The worst path was the flip output itself, and its output buffer was a hold delay cell::

    383.7  u_flip_fifo.flip_data[46]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
     83.6  467.4 v  .../QN
     27.7  495.0 ^  _094084_/Y (INVx1_ASAP7_75t_R)
    118.1  613.2 ^  output208/Y (HB3xp67_ASAP7_75t_R)
           605.5    data required time (reference u_scheduler.load_one_q[9]/CLK at 346.4 ps)

After the tree the buffer was a BUFx2. Hold repair on the global routes had resized 94 of the flip port's output buffers into HB3xp67, as extra load that slowed a shared inverter for a hold path elsewhere, because it read those outputs with 70 ps of setup to spare. The constraints take a register near the mean clock arrival as the ports' reference, and pick it from the arrivals as they stand when they are read. The route and tree sessions read them before any wire was estimated, so the reference was ``gen_decoder[0].u_decoder.stage1_s1[0]`` at 395.8 ps on the global routes, about 50 ps later than the mean that the extracted timing and sign-off count from.

The tree was the other cause that the figures show. Its insertion delay was 384.4 to 426.6 ps at SS with 42.2 ps of skew (589 buffers), and its common part only 11 to 13 ps of clock reconvergence, so 5% OCV took about 38 ps of every register path.

Fixes for r19: every session reads the constraints after its parasitics (commit 8e0668a), and the tree is built in LVT (commit 32ea1cb).

The hold cells (instances named ``hold*``) were 6,241 in r17 and 6,735 here.
