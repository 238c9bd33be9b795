Tympanum-FECD interface
=======================

The block has five interfaces: the ingress from the syndrome generator, the flip link to the window buffer, the retire status, the register port on its own clock, and the scan ports. Every output comes straight from a flop.

Ports
-----

=====================  ===  =====  =========  ===============================================================
port                   dir  width  clock      meaning
=====================  ===  =====  =========  ===============================================================
clk                    in   1                 core clock, 941 ps, or 888 ps at the fast grade
rst_n                  in   1      async      core reset, active low
reg_clk                in   1                 register port clock, 4 ns
reg_rst_n              in   1      async      register port reset, active low
in_valid               in   1      clk        a beat is offered
in_ready               out  1      clk        the block takes the beat in this cycle
in_data                in   128    clk        four syndrome lanes, lane l in bits 32l+31 to 32l
in_stream              in   2      clk        stream of the beat
in_block               in   3      clk        block number modulo 8
in_row                 in   7      clk        word index w, rows 4w to 4w+3
flip_valid             out  1      clk        a flip beat is offered
flip_ready             in   1      clk        the window buffer takes the beat in this cycle
flip_mask              out  4      clk        slot l carries a flip
flip_data              out  92     clk        flip slot l in bits 23l+22 to 23l
retire_valid           out  1      clk        one window record, for one cycle
retire_stream          out  2      clk        stream of the record
retire_block           out  3      clk        block that retires, modulo 8
retire_none            out  1      clk        no block retires at this boundary
retire_phases          out  4      clk        phases made in the window that ended
retire_missed          out  1      clk        that window made fewer than 2 x PASSES phases
retire_corrections     out  16     clk        flips made in that window, saturating
retire_uncorrected     out  9      clk        failed decodes of the age 0 set in the window's last phase A
reg_req                in   1      reg_clk    four-phase request
reg_ack                out  1      reg_clk    four-phase acknowledge
reg_write              in   1      reg_clk    1 for a write, 0 for a read
reg_addr               in   8      reg_clk    byte address, word aligned
reg_wdata              in   32     reg_clk    write data
reg_rdata              out  32     reg_clk    read data, valid while reg_ack is high after a read
scan_en                in   1                 scan shift enable
scan_in                in   8                 chain inputs, chains 0 to 6 on clk and 7 on reg_clk
scan_out               out  8                 chain outputs
=====================  ===  =====  =========  ===============================================================

Ingress
-------

A beat is transferred in a cycle where ``in_valid`` and ``in_ready`` are both high. ``in_valid`` must hold its beat until it is taken. A syndrome lane holds S1 in bits 9:0, S3 in bits 19:10 and S5 in bits 29:20; bits 31:30 are ignored.

The generator sends the 128 beats of a block in word order (``in_row`` 0 to 127) with the same stream and block number, without beats of another stream between them. It sends a block only after the window buffer has received the whole block, and the block number is the generator's own count modulo 8. Lanes 2 and 3 of word 127 (rows 510 and 511) are ignored.

While it has a block ready, the generator keeps ``in_valid`` high, also between the last beat of one block and the first beat of the next. It serves ready blocks in the order in which they became ready, and blocks that became ready in the same cycle in any order. The block counts the cycles in which ``in_valid`` stayed high before a first beat was taken as that beat's queue time, and moves the deadline of the stream's window earlier by as much (specification, section Boundaries). A generator that lowers ``in_valid`` while a block is ready makes the queue time shorter than the wait, and one that serves a later block first adds that block's wait for its stream's drain. In either case the first beats of later blocks can wait longer than the timer's allowance.

``in_ready`` is low while a first beat waits for its stream's phase to finish, for room in the queue of eight window records or for a record of an earlier block with its number to leave, while the core is in reset, and for at most one cycle after each taken beat. After a first beat it is also low while the block makes the beat's boundary handshake, even when nothing holds it back: 8 cycles for a first beat of an active stream that makes one boundary, 5 more for each further boundary that it makes or that is owed ahead of it, and 3 for a first beat of a stream that is not active, one that restarts an empty window, a duplicate, and one that makes a pending disable's boundary.

Flip link
---------

A beat is transferred in a cycle where ``flip_valid`` and ``flip_ready`` are both high. ``flip_valid``, ``flip_mask`` and ``flip_data`` hold their values until the beat is taken, and ``flip_mask`` is never zero while ``flip_valid`` is high. A flip asks the window buffer to invert one received bit:

=====  ================================
bits   field
=====  ================================
22:21  stream
20:18  block number modulo 8
17:9   row, 0 to 509
8:0    column, 0 to 509
=====  ================================

The flips of one phase of one stream form a set, whose order on the link is free. All flips of one phase of a stream leave before any flip of its next phase.

The window buffer holds a block until the record that retires it has been taken on the retire port, and it can hold two blocks of one stream with the same number modulo 8. No flip of a block leaves while an earlier block of the same stream and number awaits its record, so a flip always names the oldest block of its stream and number that the window buffer holds.

Retire status
-------------

``retire_valid`` is high for one cycle for each window record. A record is made at every boundary of a stream whose window held an arrived block, and leaves only after every flip that the block wrote into its flip FIFO before the boundary, for any stream, has been taken on the flip link. When ``retire_none`` is low, block ``retire_block`` of stream ``retire_stream`` has retired and the window buffer can release it. ``retire_missed`` is set when the window held a present set and made fewer than 2 x PASSES phases.

Register port
-------------

The port is a four-phase request and acknowledge on ``reg_clk``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. The block raises ``reg_ack`` once the access is done, with ``reg_rdata`` valid for a read. The host then drops ``reg_req``, and the block drops ``reg_ack``. The host starts the next access only after ``reg_ack`` has fallen.

=======  ============  ======  ============  =====================================================
address  name          access  reset         bits
=======  ============  ======  ============  =====================================================
0x00     ID            RO      0x46454344    identification
0x04     CTRL          RW      0             3:0 enable of streams 0 to 3
0x08     PASSES        RW      2             2:0 passes per window, 0 acts as 1
0x10     PERIOD0       RW      5202          15:0 block period of stream 0 in clk cycles
0x14     PERIOD1       RW      5202          15:0 block period of stream 1
0x18     PERIOD2       RW      5202          15:0 block period of stream 2
0x1C     PERIOD3       RW      5202          15:0 block period of stream 3
0x20     STATUS        RO      0             3:0 active, 7:4 draining, 11:8 enable pending
0x30     DISCARDS0..3  RO      0             15:0 beats discarded for an inactive stream, saturating (0x30 + 4s)
0x40     ERRORS0..3    RO      0             15:0 ingress errors, saturating (0x40 + 4s)
0x50     RETIRED0..3   RO      0             15:0 blocks retired, wrapping (0x50 + 4s)
0x60     MISSED0..3    RO      0             15:0 windows retired short, saturating (0x60 + 4s)
=======  ============  ======  ============  =====================================================

Other addresses read as zero and ignore writes. No register has a side effect on a read. Unused bits read as zero.

A stream is draining when it is not active but still holds arrived blocks, and its enable is pending when CTRL enables it but it is not yet active.

Where requests meet
-------------------

==================================================  ========================================================================================================================================
case                                                outcome
==================================================  ========================================================================================================================================
two flips of one bit                                both are sent, and the bit is inverted twice. This happens when a miscorrection is undone later
updates to one syndrome word                        merged by XOR, so their order is free
a register write at a window boundary               the configuration is sampled at the boundary, so a write takes effect either there or at the next boundary
a first beat for a stream that runs a phase         the beat waits with in_ready low until the phase has finished and drained
beats for an inactive stream                        taken, discarded and counted in DISCARDS
a beat for stream s while stream t waits            the waiting first beat blocks the port until its stream has drained, within admission at most 384 cycles past its expected boundary
a block late by the timer's allowance or less       one boundary, made by the block
a register access open when rst_n falls             either reg_ack rises before the core reset has ended, and the access was made before the reset acted (a read returns data from before the reset, and a write is lost with the rest of the core state), or reg_ack rises after the core reset has ended, and the access is made then, against reset values. A write whose reg_ack has risen is never made again, and reg_rdata never holds a value read during the core reset
a register access when reg_rst_n falls              the access may or may not be made, and a write is made whole or not at all
an access in the first cycle after a reset ends     taken normally, once the reset has passed its synchronizer
==================================================  ========================================================================================================================================

Resets
------

A reset of one clock domain alone leaves the other working. No port takes a transfer while the logic behind it is in reset: ``in_ready`` and ``flip_valid`` are low from the third rising ``clk`` edge after ``rst_n`` falls until after it rises, and ``reg_ack`` is low from the third rising ``reg_clk`` edge after ``reg_rst_n`` falls, because each reset passes a two-flop synchronizer and then acts synchronously. A beat taken in the cycles before ``in_ready`` falls is lost with the rest of the core state. The minimum reset lengths are in the specification.
