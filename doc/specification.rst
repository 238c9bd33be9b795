Tympanum-FECD specification
===========================

Tympanum-FECD (top module ``fecd``) is the multi-stream staircase FEC decoder of a flexible-rate muxponder. One instance serves one 200G line port and decodes up to four client streams through one shared array of component decoders, four in the closed block and up to six by the top parameter ``DECODERS``. It sits between the line-side syndrome generator, which sends the syndromes of every received codeword, and the window buffer, which holds the received bits and applies the bit flips that the block sends back. The block is closed as one flat ASAP7 block with eight 256x128 single-port SRAM macros, offered at 1.0625 GHz and at 1.125 GHz from one layout (section Speed grades).

The ports and registers are specified in the interface specification. This document gives the code, the window and its passes, the micro-architecture that the results depend on, the clocking and resets, the floorplan and the budgets.

Code
----

The code is a staircase code with 6.25% overhead. A block is 510 x 510 bits. Codeword r of block k (r = 0 to 509) is column r of block k-1 followed by row r of block k, 1,020 bits in all:

* positions 0 to 509 (the column half) hold column r of block k-1, so position j is the bit in row j, column r of block k-1;
* positions 510 to 1,019 (the row half) hold row r of block k, so position 510 + c is the bit in row r, column c of block k.

The 510 codewords of block k form set k. Every bit of block k lies in row r of set k and in column c, which is codeword c of set k+1.

The component code is the triple-error-correcting binary BCH code over GF(2^10) with primitive polynomial x^10 + x^3 + 1 and generator m1(x) m3(x) m5(x) (30 parity bits), shortened from 1,023 to 1,020 bits. A field element is held in polynomial basis, bit i being the coefficient of alpha^i. Position i (0 to 1,019) has the error locator alpha^i, and exponents 1,020 to 1,022 are the shortened positions, which always hold zero.

The syndrome of a codeword is S1, S3 and S5, the sums of X, X^3 and X^5 over the locators X of its bits in error. It is held in a 32-bit lane:

=====  ==============
bits   field
=====  ==============
9:0    S1
19:10  S3
29:20  S5
31:30  zero
=====  ==============

Worked codeword
~~~~~~~~~~~~~~~

Codeword 17 of block 0 with errors at positions 530, 777 and 1,001 (row 17, columns 20, 267 and 491 of block 0) has S1 = 0x1FB, S3 = 0x320 and S5 = 0x10F, so lane 1 of word 4 reads 0x10FC81FB. Its locator has sigma1 = 0x1FB, sigma2 = 0x284 and sigma3 = 0x310. The directed case ``worked`` carries it.

Decoding result
~~~~~~~~~~~~~~~

The component decoder is a bounded-distance decoder. For a zero syndrome it finds nothing. Otherwise, if an error pattern of weight 1 to 3 that lies entirely in positions 0 to 1,019 has exactly the given syndrome, it returns the positions of that pattern, which is unique because the code's minimum distance is 7. In every other case it reports a failure, and a failure changes nothing. The result is therefore fixed by the syndrome alone and does not depend on the algorithm.

The hardware computes the error locator by Peterson's direct solution for t = 3 and finds its roots by field arithmetic, tables and linear maps, in seven pipeline stages:

* D = S1^3 + S3 and E = S1^5 + S5.
* If D = 0, there is one error at X = S1 when S1 is nonzero and E = 0. Any other syndrome with D = 0 is a failure.
* If D is nonzero, sigma2 = (S1^2 S3 + S5) / D and p = S1^2 + sigma2 = E / D. The substitution x = y + S1 turns the locator x^3 + S1 x^2 + sigma2 x + sigma3 into y^3 + p y + D.
* With p nonzero, s = sqrt(p) and the roots are y = s z, where z^3 + z + k = 0 and k = D / (p s) = D^(5/2) E^(-3/2). A table over k gives two roots and whether a third exists, which is their sum. With p = 0 the roots are the three cube roots of D, which exist only when D is a cube.
* The locators are x = y + S1. One of them may be zero, which leaves two errors. Every other locator must have a logarithm of at most 1,019, or the decode is a failure.

=====  ==============================================================================================
stage  work
=====  ==============================================================================================
1      S1^2 and S1^4 (linear), two products, D and E, and the norms of D and E over GF(2^5)
2      inverses of D and E from their norms, D^(5/2) = sqrt(D^4 D), D^(5/2) E^-1, E^(-1/2) = sqrt(E^-1),
       D^(-1/2) = sqrt(D^-1), sqrt(E) (linear), and the table of the cube root of D
3      products k = (D^(5/2) E^-1) E^(-1/2) and s = D^(-1/2) sqrt(E), the cube root in place of s when E = 0
4      table of the cubic's roots over k
5      y = s z, the three locators
6      three logarithm tables, with the shortened exponents flagged
7      case decision and the result slots
=====  ==============================================================================================

Squaring and the square root are linear over GF(2), and every map above holds for zero too (the inverse of zero is taken as zero). The cube root of D stays a table, because the table holds one chosen root of the three, the one whose exponent lies between 682 and 1,022, and that choice fixes the order of the locators in the result slots. The cubic's roots and the logarithms are tables as well. The tables are arrays of constants, one module each (``rtl/*_table.v``), and so is the delta table of the update path. They are written by model/make_tables.py from the field polynomial x^10 + x^3 + 1, so no table is typed in by hand. On the RTL of release 1.2, every one of the 2^30 syndromes was compared in simulation with a Berlekamp-Massey decoder followed by a search over all 1,023 exponents, and the results agreed.

Field arithmetic
~~~~~~~~~~~~~~~~

The inverses are taken in the composite field GF((2^5)^2), built on y^5 + y^2 + 1 over GF(2) and z^2 + z + 1 over GF(2^5). An element a1 z + a0 is held as ten bits {a1, a0}. The basis change sends alpha^i to g^i, where g = 0x338 in that form is a root of x^10 + x^3 + 1, and it and its inverse are fixed linear maps (rtl/gf_to_composite.v and the function in rtl/gf_inverse_from_norm.v). The norm of a1 z + a0 is N = a1^2 + a1 a0 + a0^2, an element of GF(2^5), and

    (a1 z + a0)^-1 = (a1 z + a1 + a0) N^-1,

with N^-1 from a table of 32 entries. Stage 1 registers the norms of D and E (rtl/gf_norm.v, one GF(2^5) product and a square), and stage 2 finishes each inverse with the inverse of its norm and two GF(2^5) products (rtl/gf_inverse_from_norm.v). An inverter with its norm takes about 270 cells. The three power tables that arithmetic replaced took 2,931 cells a decoder in release 1.2 (section Size).

The power maps D^(5/2), D^(-1/2) and E^(-3/2), which were tables of 1,024 entries up to release 1.2, are formed in stage 2 by these inverses, one GF(2^10) product for D^5 and linear maps. For k, stage 2 forms D^(5/2) E^-1 and E^(-1/2) side by side, so that stage 3 keeps one product, as it had before. The registers that hold other values than in release 1.2, or that went, are these:

===================================  =======================================  ===========================================
register                             release 1.2                              release 1.3
===================================  =======================================  ===========================================
stage1_d_norm, stage1_e_norm         none                                     norms of D and E over GF(2^5), 5 bits each
stage1_scale_low_address,            copies of D for the two halves of the    removed
stage1_scale_high_address            D^(-1/2) table
stage1_key_e_address                 copy of E for the E^(-3/2) table         removed
stage2_key_d_over_e                  D^(5/2) (named stage2_key_d)             D^(5/2) E^-1
stage2_e_inverse_root                E^(-3/2) (named stage2_key_e)            E^(-1/2)
===================================  =======================================  ===========================================

Every other register, stage3_key and stage2_scale_d among them, holds the same value as before in every cycle. Each decoder has 20 flops fewer (301).

``make decoder-proof`` proves the new logic as one function of D and E. It drives the decoder with S1 = 0, so that D = S3 and E = S5, walks every one of the 2^20 pairs through it one a cycle, and compares k and s after stage 3, and D^(-1/2) after stage 2, with release 1.2's tables and products, which model/make_tables.py writes with ``--replaced``. The pairs with E = 1 prove D^(5/2) alone, those with D = 1 prove E^(-3/2) alone, and stage 2 proves D^(-1/2) over all 1,024 inputs. The check then runs on a copy of each replaced table, and of the square root table beside them, with one wrong entry (at alpha^100), and each copy must fail. The logic that forms D and E from the syndromes is unchanged, and ``make equivalence`` and ``make lockstep`` cover the decoder at the ports.

Window and memory map
---------------------

Each stream keeps a window of four codeword sets, ages 0 (oldest) to 3 (newest). The window of a stream is described by the block number of its newest position (``newest``, modulo 8) and five arrival bits, one for each block from age -1 (block newest-4) to age 3 (block newest). A bit is set when all 128 beats of that block have been written and cleared when the block retires. The set of age a is present when the arrival bit of age a is set. The block of age -1 has no set left in the window, but its columns are still in the set of age 0.

The set of block k lives in slot k mod 4 of its stream. Slot j of stream s lies in bank 2s + (j mod 2), at addresses (j >> 1) x 128 to (j >> 1) x 128 + 127, so sets of adjacent blocks are always in different banks. Word w of a slot holds the syndromes of rows 4w to 4w + 3 in lanes 0 to 3 (bits 32l + 31 to 32l). Word 127 holds rows 508 and 509, and its lanes 2 and 3 are written as zeros and never decoded.

The SRAM has no write mask, so every write is a whole word.

Passes and phases
-----------------

A pass over a window has two phases. Phase A decodes the present sets of ages 0 and 2, phase B those of ages 1 and 3, the older set first. Both sets of a phase lie in one bank, the read bank of the phase, and every crossing codeword of the phase lies in the other bank, the crossing bank. A phase reads its sets one word (four codewords) at a time, in age order and word order. A phase with no present set issues nothing and counts as made at once, but a stream whose window holds no present set makes no phase at all. After each boundary the phases alternate A, B, A, B, and a stream makes at most 2 x PASSES phases in a window.

These rules define the result:

1. Within a phase every decode reads the syndromes as they stood at the start of the phase. No correction of a phase changes a syndrome that another decode of the same phase reads, because the crossing codewords lie in the sets of the other phase. The order of decodes within a phase is therefore free.
2. A stream starts a phase only when none of its updates is queued and none of its decodes is in the pipeline. Issue also compares the bank of each word with the banks that the stream's queued updates, and its words from the last two decoder stages on, may write, and holds on a match. Within a phase no match can occur.
3. A decode of the set of age a is discarded whole if one of its positions lies in the row half while the set of age a+1 is not present (a = 3, or that block never arrived), or in the column half while the block of age a-1 never arrived. A column-half correction in the set of age 0 flips a bit of the block of age -1, which retires at the next boundary, and has no crossing update, because that bit's other codeword has left the window.
4. A correction that is not discarded sends one flip for each position, writes its own syndrome lane to zero and adds the crossing delta to the crossing codeword:

   ==========  ============================  ==================================  ===========================================
   half        flip (block, row, column)     crossing codeword                   delta
   ==========  ============================  ==================================  ===========================================
   row         (k, r, c) for position 510+c  codeword c of the set of age a+1    alpha^r, alpha^3r, alpha^5r
   column      (k-1, j, r) for position j    codeword j of the set of age a-1    alpha^e, alpha^3e, alpha^5e with e = 510+r
   ==========  ============================  ==================================  ===========================================

   Here k is the block of the decoded set (age a) and r its row. The delta depends only on the row and the half, so it is computed from the row and not from the found position. Updates to one word are merged by XOR, which is free of order.
5. The result of a window depends only on its syndromes at the boundary and on the number of phases made before the next boundary. The window record reports that number, so that a testbench can follow the model even in a window that is short of phases.

Pipeline
--------

Each running phase takes a parity when it is granted, the one that fewer running phases use, and issues only in pipeline cycles of that parity, at most one word in each. In each cycle in which the pipeline advances, the array issues one word from one such phase that has credit and no hazard, and with more than four decoders a second word in some cycles (see Decoder count). Among the candidates the phase that was granted first issues, so a phase granted later never takes an issue slot from a phase that already runs. Up to four phases run at once, one for each stream. A stream's read bank is therefore read in every other cycle at most, and the write-backs of its corrected words land in the cycles between.

The pipeline stages from issue to the outputs are:

==========  =====================================================================
stage       work
==========  =====================================================================
issue       choice of stream a cycle ahead, credit and hazard checks, read address registered into the macro
read        SRAM access (240 ps clock to output at SS, with the 10% derate)
lanes       bank mux to four lane registers for each word issued
buffer      decoder inputs and waiting lanes, with more than four decoders
decode      seven stages of the component decoder
realign     early lanes held for one cycle, with more than four decoders
result      discard rule with word 127 masked, flips into the flip FIFO, updates into the update queue
write-back  corrected lanes zeroed, word written into the read bank
==========  =====================================================================

Every stage from issue to the result has one enable. When the flip FIFO cannot take a result, the whole pipeline holds in the same cycle, including issue, and nothing in flight is lost. SRAM data that arrives in the first cycle of a hold is captured. The decoders' registers sit behind one clock gate that opens when the pipeline advances or the core is in reset.

Decoder count
~~~~~~~~~~~~~

The top parameter ``DECODERS`` is 4, 5 or 6, and any other value stops elaboration. With four decoders, decoder d takes lane d of the issued word. With five or six, the array issues a second word in some pipeline cycles, and a lane buffer feeds the decoders from both words on a fixed schedule. The schedule repeats over a frame of pipeline cycles and is counted only when the pipeline advances, so a stall keeps it. Position 0 is the position of the pair:

========  ==============  ======================  ===============================
DECODERS  frame (cycles)  words at each position  lanes waiting after each position
========  ==============  ======================  ===============================
4         1               1
5         4               2, 1, 1, 1              3, 2, 1, 0
6         2               2, 1                    2, 0
========  ==============  ======================  ===============================

At each position the lanes that wait from the position before come first, then lanes 0 to 3 of the first word and then those of the second. The decoders take them in this order, and the rest wait for one cycle in the lane buffer. A frame therefore brings exactly DECODERS x frame lanes, and every word is decoded in the cycle of its issue position and the next.

With six decoders position 0 falls on parity 0, and the frame is counted like the parity. With five decoders a position 0 that issues only one word is repeated in the next pipeline cycle. No lane waits after it and one decoder is idle. Positions 1 to 3 follow only a pair, so the pair falls on whichever parity first has two phases that can issue, and it stays on that parity while the parity keeps two such phases. Without the repeat the pair would be tied to parity 0 and lost whenever parity 0 holds a single phase. The frame starts at position 0 on parity 0 after reset.

The second word is the candidate that follows the first in the issue order, the one granted next after it, so it comes from another stream of the same parity with credit and no hazard. Both words read their own streams' read banks in the same cycle. A phase still issues at most one word in a pipeline cycle of its parity, and no parity has fewer issue slots than with four decoders.

With five decoders a new phase takes the parity of the last pair when both parities hold the same number of full rate phases, one or more, in place of the comparison of words left. Otherwise the parity rule is the same as with four decoders, so a parity still holds at most two full rate phases when four streams run.

The lane buffer registers the decoders' inputs and holds the results of a word's early lanes for one cycle, so that the four lanes of a word reach the result stage together. It takes the issue position of its words from the issue stage, delayed by three cycles to the decoder inputs and by eight more to the decoder outputs. These two stages move the result stage from 10 to 12 pipeline cycles after issue, and the write-back from 11 to 13 cycles after the read, still an odd number. The hazard check counts the words of both slots in the last two stages before the result, as with four decoders. A word stays in flight two cycles longer, so a phase at full rate reaches its credit limit with one queue entry fewer.

The result stage can then deliver two words in a cycle, always of different streams. Each update queue takes one of them at most, the flip FIFO writes both in the same cycle with the first word first and holds the pipeline while fewer than two entries would be free, and the window records count both. The flip link still carries one beat a cycle, so at high error rates the link limits the block before the decoders do.

The admission rule and the room figures of the scheduler (PHASE_CYCLES and two cycles for each word already on a parity) assume one word a cycle on alternating parities. Every decoder count gives at least that, so with five or six decoders they hold as conservative bounds, and the second word only shortens phases that share the parity of the pair. The grant rules are the same for every count.

Update path
-----------

Each stream has its own update queue of eight entries. An entry holds one decoded word: its word index, the age of its set and up to three positions for each lane. Only words with a crossing update enter the queue. A stream issues a word only while its queued entries and its words in flight together stay below the queue depth, so a full queue stops only that stream's issue and never holds the pipeline. The cycles of its parity then go to the other running phases of that parity.

A read-modify-write engine for each stream takes the corrections of its queue's head entry in turn. It reads the crossing word from the crossing bank, adds the delta to its lane and writes the word back. Two words are in flight, with reads and writes on alternate pairs of cycles, so an engine sustains one correction every two cycles, which is the limit of a single-port bank. A correction to a word whose write is still to come is merged into that write, and corrections that follow each other to one word are merged into one read-modify-write, so a read never returns a word with an update still pending. The deltas come from a table of [alpha^r, alpha^3r, alpha^5r] over the row r, shared by two streams and read in alternate cycles. A column-half delta is the row delta multiplied by the constants alpha^510, alpha^1530 and alpha^2550. The crossing bank is free at every cycle for this, because the stream's phase reads only its read bank, and the ingress writes only to a stream that runs no phase.

Protocol rules
~~~~~~~~~~~~~~

Two Murphi models check the update protocol, one of its messages and one of its pipeline cycle by cycle (model/murphi). They fixed these rules, and each rule has a broken variant that the models reject:

* A word counts as in the pipeline from its issue until its write-back has been written, or until the result stage if it corrects nothing. A full flip FIFO can hold a write-back while the update engine empties the queue, so a drain counted at the result stage would end the phase with a write still to come.
* A queue entry counts as queued until the write of its last correction, not its last read.
* A word holds one credit from issue to the result stage, and the entry it makes keeps that credit until its last write.
* A late block waits in the holding register until the stream's current phase has drained, as a first beat does, because its set lies in a bank that the phase uses. The window is therefore constant from a phase's start to its drain, and rule 3 gives the same answer at the result stage as at issue.
* While a first beat of a stream waits, the stream starts no new phase.
* The distance from a word's read to its write-back is an odd number of pipeline cycles, and the parity of a phase counts pipeline cycles, not clock cycles, so a stall of any length keeps every write-back off its bank's read cycles.
* The update engines sit outside the stall and keep working while the pipeline is held. The next read of an engine follows the previous write, unless both touch the same word and are merged.
* A bank-level hazard check is equivalent to a word-level one here, because every update of a phase targets its crossing bank and rule 2 empties the queue before the banks change roles. It does not replace rule 2, because words still in the decoder are not queued yet.

The models reduce a set to two words of one lane (or one word of two lanes), a syndrome to one bit, the queue to two entries and the flip FIFO to one, and model one stream with PASSES = 1. They leave out timers, urgency and rotation (the environment fires every allowed event instead), the masked lanes of word 127, enable and disable, records, registers, resets and throughput.

Flip link
---------

The flip FIFO holds word entries (the flips of one issued word, with their stream, block and row context) and is 16 entries deep. Its output side forms beats of up to four flips. The port register and one skid register hold the beats on the pins. The raw ``flip_ready`` drives only their load enables (941 - 612 - 28 = 301 ps of the period), while the FIFO side decides on registered state, so that a beat is never lost or presented twice. The two registers load through a multiplexer at their data inputs and have no clock gate, because a gate receives its clock about 200 ps ahead of the flops behind it and would leave the enable almost none of the 301 ps.

Flips of one phase and stream can leave in any order. All flips of one phase of a stream leave before any flip of that stream's next phase, because the next phase starts only after the previous one has drained and the FIFO keeps its order.

Window record
-------------

A stream makes a boundary when a block starts, or on its timer. At each boundary of a stream whose window held an arrived block, one window record is queued. It leaves on the ``retire_*`` outputs only after every flip that was written into the flip FIFO before the boundary has been accepted on the flip link, so no flip of a block follows its record. The queue holds eight records. A boundary is made only when the queue has room for its record, so while it is full a first beat waits with ``in_ready`` low and a timer boundary is delayed.

A block enters the window only when no record that retires an earlier block of its stream with the same block number waits in the queue. Until that record has left, the first beat of the block waits with ``in_ready`` low, ahead of the restart, late-block boundary or last boundary that would take the block. Block numbers wrap after eight, and a stream can have more records waiting than that while the flip link is held. Without the wait, a flip of the new block could leave while the window buffer still held the earlier block with its number, and the window buffer could not tell which of the two it named. With it, a flip always names the oldest block of its stream and number that the window buffer holds (interface specification, section Flip link).

==================  ==========================================================================================
field               value
==================  ==========================================================================================
retire_block        newest - 4 modulo 8 of the window that ended, also when no block retires
retire_none         the block of age -1 had not arrived, or the boundary did not move the window
retire_phases       phases made in the window that ended
retire_missed       that window held a present set at its end and made fewer than 2 x PASSES phases
retire_corrections  flips sent for that window, the age 0 column-half flips included, saturating at 65,535
retire_uncorrected  decoder failures (not discards) in the set of age 0 during the window's last phase A
==================  ==========================================================================================

The counters follow the records and the ingress. RETIRED counts records with a retiring block. MISSED counts records with ``retire_missed``. ERRORS counts every beat that an active stream discards. DISCARDS counts every beat of a stream that is not active, including the beats of a stream whose enable is pending before the first beat that activates it, which is not counted. The first beat that makes a disable's boundary counts in DISCARDS, with the rest of its block.

Boundaries
----------

The first beat (word 0) of a block of an enabled stream makes a boundary, and so does the stream's timer. The first beat waits in the ingress holding register, with ``in_ready`` low, until the stream's current phase has finished issuing and drained. At the boundary the block of age -1 retires if it arrived, every arrival bit moves one age older, the new age 3 stays empty until the new block's last beat, the stream's configuration (enable, PASSES and PERIOD) takes effect, the phase count restarts and the timer restarts. A block of age -1 therefore retires exactly five block periods after it arrived.

The block number of a first beat decides how many boundaries it makes, with d = (in_block - newest) mod 8:

=======================  ===================================================================
case                     action
=======================  ===================================================================
window empty             the window restarts with newest = in_block, and nothing retires
d = 1                    one boundary
d = 0, age 3 empty       a late block that the timer already passed: it fills age 3 with a boundary that does not move the window
d = 0, age 3 present     a duplicate block: discarded and counted as an ingress error
d = 2 to 7               d boundaries, the first d - 1 of them empty
=======================  ===================================================================

A boundary that does not move the window retires nothing, but it makes a window record (with ``retire_none`` set) and restarts the phase count, so that rule 5 still holds. The windows between the d boundaries of a skipped block number make no phase, and count as missed if they held a present set. A first beat that meets a disable pending for its stream makes exactly one boundary, whatever d is, and its block is discarded.

A block is present only after its beat 127 has been written. A beat whose word index or block number is not the one expected, or a first beat that arrives before the previous block was complete, aborts the block in progress, so that its set stays absent. The beat that aborts is discarded, and so is every further beat of the stream until its next first beat. Every beat that an active stream discards counts as one ingress error, so a duplicate block counts 128. A stream is not eligible for phases while a block arrives, and its timer does not make a boundary then.

The timer counts from the cycle in which the first beat that made the last boundary was taken, not from the end of its wait, and a timer boundary that was held back by a drain counts from the cycle it fell due. The timer makes an empty boundary when the stream holds an arrived block and PERIOD + PERIOD / 4 cycles have passed since the last boundary. Every timer boundary that fell due before a first beat was taken is made first, each counting from the cycle in which it fell due, and the beat's d is then counted from the new ``newest``. A first beat taken in the cycle in which the timer falls due makes the boundary itself. A timer boundary that falls due while a block of the stream arrives is made once its beat 127 has been taken, or the block is aborted, ahead of any later first beat, and the next timer counts from the cycle in which it fell due. The allowance covers clock offset between the client and ``clk`` and the wait of a first beat at the port (see Wait at the port). It also means that a block one cycle late makes exactly one boundary. A disabled stream that still holds arrived blocks makes a boundary every PERIOD cycles until none is left, five boundaries after its last block, so the last block retires too.

Wait at the port
~~~~~~~~~~~~~~~~

The port takes one block at a time. A first beat offered at its stream's expected boundary can therefore wait behind the blocks of other streams, each of which holds the port for 136 cycles (128 beats and 8 cycles of boundary handshake), and behind a first beat that waits in the holding register for its own stream's drain. The queue time q of a first beat is the number of consecutive cycles, at most 888, in which ``in_valid`` was high before the cycle in which the beat was taken. The source keeps ``in_valid`` high while it has blocks ready (interface specification, section Ingress), so q is at least the beat's wait at the port, and the cycle of the take less q is no later than the expected boundary. The deadline of the window is PERIOD + 384 - q on the stream's timer (section Stream scheduler), so it falls at most 384 cycles after the next expected boundary, whatever the wait was.

This bounds the wait of every first beat. Let n first beats meet at the port with a common expected boundary, served in any order. Every stream of the group has drained by 384 cycles after that boundary, so from then on no first beat waits for a drain, and at most n - 1 blocks stand ahead of any of them. Each is therefore taken at most 384 + 136 x (n - 1) cycles after its expected boundary, 792 cycles with four streams. The cap of q is above this, so q again covers the wait, and the next deadline again falls at most 384 cycles after the next expected boundary. The same bound holds for boundaries that do not coincide, because the source serves ready blocks in the order in which they became ready (interface specification, section Ingress). A block that became ready later but was served first could add its own drain wait. A phase that overruns the estimate of its room lengthens the drain wait by as much. The fourth admission condition keeps the wait within the timer's allowance with 96 cycles to spare for such an overrun and for clock offset, so it makes no timer boundary.

Enable and disable
~~~~~~~~~~~~~~~~~~

Beats for a stream that is not active are accepted, discarded and counted. An enable takes effect at the stream's next first beat, but only once the stream holds no arrived block, so that a stream that is still draining keeps the enable pending and every block that arrived is retired. The window then restarts, and because the blocks before it never arrived, rule 3 discards corrections in the column half of its first set. A disable takes effect at the stream's next boundary. The first beat that makes it is discarded, and the present sets keep decoding between the draining boundaries. Every timer boundary that fell due before a first beat was taken, but was held back by a drain or by record room, is made ahead of that beat, for an active and for a draining stream, and also when a disable is pending. A pending disable takes effect at the first of them, because the enable is read when a boundary is made, and the rest are draining boundaries. The beat then finds its stream no longer active, so it makes no boundary and is discarded and counted in DISCARDS. The timer boundaries make the only records, and the next timer of the draining stream counts from the cycle in which the last of them fell due. When the held boundaries of a draining stream empty its window, a pending enable takes effect at the beat, and its block is received. A first beat of a draining stream taken in the cycle in which its draining boundary falls due is judged before that boundary, so it is discarded and an enable stays pending. After a core reset every stream is disabled, and beats are discarded until a first beat of an enabled stream.

Stream scheduler
----------------

The scheduler grants at most one phase a cycle, and each stream runs at most one phase at a time, until it has issued its last word, while its updates drain on its own banks.

The first phase A after a block arrives is heavy when the sets of ages 2 and 3 are present, since it decodes the set of age 2 with its crossing set present for the first time and makes nearly all the corrections of that block (see Throughput budget). A heavy phase issues its first set at full rate. In its second set it is throttled while its stream's update queue holds four or more entries, because it then issues only as fast as its update engine frees entries. Every other running phase runs at full rate, also while its queue holds four entries. Such a queue was filled by a few words with many corrections, and it drains within a few words, after which the phase issues at full rate again.

A stream is eligible for a phase when it is active or draining, holds a present set, has no block arriving, has drained its previous phase, has made fewer than 2 x PASSES phases since its last boundary, and its timer leaves room for the phase before its deadline. The room is PHASE_CYCLES (640) plus two cycles for every word that the phases already running on the parity that the phase will take (see the parity choice below) have left to issue, throttled phases included. A full phase issues 256 words in 512 cycles, and 128 cycles are added for the pipeline and the update drain. Every issue slot of the parity goes either to the new phase or to an older phase, which issues first, and each older word takes one slot. The room is therefore 640 on an idle parity and 1,152 beside a phase that has just started, the time of two full phases interleaved on one parity and a drain. The parity and its words are read from the running phases three cycles before the grant, and no phase is granted in the four cycles after a grant, so the phase of the last grant is always counted.

Each boundary sets the stream's deadline, which is compared with its timer. When the stream is active after the boundary, the deadline is PERIOD + 384 - q, where q is the queue time of the first beat that makes the boundary (section Boundaries). A timer boundary counts as q = 0, or as the waiting beat's q when it is made ahead of a first beat. The 384 cycles past PERIOD give every stream the time that the third admission condition counts for first beats that meet at the port, 128 cycles for each block ahead, whichever order the source serves them in. A stream that uses them holds its next first beat for up to 384 cycles, which the fourth condition allows for. A draining stream's deadline is PERIOD, so that its phases end before its timer boundaries. The queue time is capped at 888 cycles, which keeps the deadline at PERIOD - 504 or later.

Because a phase that is granted later issues only in slots that the older phases leave, the room at the grant bounds the phase for its whole run. A phase that another joins on its parity later keeps its rate, and only a held pipeline lengthens it. In the testbench's first_beats run at PASSES 2, with four streams at PERIOD 5,145 (seeds 1 to 9) and three streams at PERIOD 4,313 with sources 0 to 240 cycles apart (seeds 1 to 3), every phase issued its last word at least 91 cycles before its deadline.

A new phase takes the parity with fewer full-rate phases. On a tie it takes the parity whose full-rate phase has fewer words left to issue at full rate, counting only the first set of a heavy phase, then the parity with fewer throttled phases, and parity 0 when these are equal. It keeps the parity until it has issued its last word. A throttled phase in the heavy set at 3e-3 carries about six corrections a word and issues about one word in ten cycles, so it takes at most one cycle in five of its parity, which is why the choice counts it apart from the full-rate phases.

An eligible stream is urgent when its timer plus its remaining phases times PHASE_CYCLES plus a margin of 640 cycles reaches its deadline. The most urgent stream, the one with the least slack deadline - timer - remaining x 640, is served first, and ties go to the lower stream number. Otherwise the scheduler rotates over the eligible streams from a pointer that moves past a stream only when the rotation grants it a phase. This order follows the frame scheduling of The Scheduling Question (USB module 27), sections 2 and 11 to 14: urgent work first, round robin for the rest, a pointer that moves only on service, configuration only at a boundary, and admission as a precondition.

Admission
~~~~~~~~~

The host enables a set of streams only if it meets the admission rule, with p_s the bit error rate that stream s is designed for:

* the sum over the enabled streams of 2 x PASSES x 256 / PERIOD is at most 0.8, because the array issues at least one word a cycle and a fifth of the cycles is kept for drains and for the parity that a phase is bound to;
* each enabled stream has PERIOD of at least (2 x PASSES + 1) x 640 + E_s cycles, where E_s = max(0, 2 x 260,100 x p_s - 512) is the time by which the first phase A after an arrival outlasts 512 cycles when its update engine is the limit. This leaves one phase for the ingress and the drain, and the earliest deadline, PERIOD - 504, still leaves the 136 cycles of the block;
* with n streams enabled, n x (2 x PASSES - 1) x 256, plus 256 when n is odd, is at most 0.8 x (P_min + 128 x (n - 1)), where P_min is the least of PERIOD_s - 640 - E_s over the enabled streams;
* with n streams enabled, each enabled stream has PERIOD / 4 of at least 384 + 136 x (n - 1) + 96 cycles, so that the timer's allowance covers the longest wait of a first beat at the port (section Boundaries), 888 cycles with four streams.

The third condition covers first phases that coincide. Nothing keeps the boundaries of two streams apart, and first beats that meet at the ingress are spaced only by the 128 cycles of a block. The heavy phases then run together, each throttled by its own engine, and they leave most of the array idle while no stream can start its next phase. The other 2 x PASSES - 1 phases of every stream, 256 words each, must therefore be issued between the end of the first heavy phase and the last deadline, at the load limit of the first condition. The first heavy phase ends 640 + E_s after the common expected boundary (128 cycles for the block, 512 + E_s for the phase), and every deadline falls 384 cycles after the next expected boundary at the latest. The condition counts 128 x (n - 1) of these 384 cycles, which is all of them with four streams and leaves a margin with fewer. With an odd number of streams the last phases of the window cannot pair up on the two parities, so while the last of them runs one parity holds a phase fewer and idles for up to a phase. The condition counts that phase, 256 words, as work. Without it three streams at PASSES 2 and PERIOD 4,313 missed a phase in 12 of 441 windows of the first_beats run (sources 0 to 240 cycles apart, seeds 1 to 3), at 4,400 in 3 of 441 and at 4,500 in 1, and at the 4,633 that the condition now admits none missed in 1,050 windows (sources 0 to 400 cycles apart, seeds 1 to 5).

The fourth condition covers the wait that this allows. PERIOD / 4 must be at least 888 cycles with four streams and 752 with three, so PERIOD is at least 3,552 and 3,008. At p = 3e-3 the condition binds only at PASSES 1, where the other three admit 2,969.

==========================================  ==========  ==========  ===========  ============  ==========  ========
streams at p = 3e-3                         array load  per stream  later words  0.8 x window  PERIOD / 4  admitted
==========================================  ==========  ==========  ===========  ============  ==========  ========
four at PASSES 2, PERIOD 5,202              0.79        4,249       3,072        3,118         1,300       yes
four at PASSES 1, PERIOD 2,970              0.69        2,969       1,024        1,332         742         no
four at PASSES 1, PERIOD 3,552              0.58        2,969       1,024        1,798         888         yes
three at PASSES 3, PERIOD 5,760             0.80        5,529       4,096        3,462         1,440       no
==========================================  ==========  ==========  ===========  ============  ==========  ========

The per stream column is the least PERIOD of the second condition, the later words are n x (2 x PASSES - 1) x 256 with 256 more for an odd n, and the window is P_min + 128 x (n - 1) (3,897, 1,665, 2,247 and 4,327 cycles). The first row is the sustained workload at 50 Gb/s, which stays admissible. With p = 3e-3 the shortest admissible PERIOD for four streams is 3,552 at PASSES 1, 5,145 at PASSES 2 and 7,705 at PASSES 3, and for three streams 3,008, 4,633 and 6,553. ``python3 model/fecd_model.py --admission`` prints these periods with the condition that binds. The host checks every intermediate state of a change, one stream at a time, because a configuration takes effect at each stream's own boundary.

Throughput budget
-----------------

At 50 Gb/s of payload (244,800 payload bits a block) a block period is 4.896 us, exactly 5,202 cycles of the 1.0625 GHz clock. A phase reads 256 words in every other cycle, 512 cycles, so four streams at two passes need 4 x 4 x 512 / 2 = 4,096 cycles of the 5,202, or 79% of the array.

A block at input bit error rate p carries 260,100 p errors, 780 at 3e-3 and 1,170 at 4.5e-3. Nearly all of them are corrected in the first phase A after the next block arrives, when the set of age 2 is decoded with its crossing set present. The crossing bank then takes one read-modify-write every two cycles, 256 in a 512-cycle phase, so that phase can slow to the rate of its update engine while other streams' phases use the cycles of its parity that it leaves. The sustained workload measures the effect at 3e-3 with four concurrent 50 Gb/s streams, and a second run at 4.5e-3 records the passes made.

The reference model gives these figures for one stream with every window making four phases (16 blocks, averaged over full windows, from ``python3 model/fecd_model.py --figures``):

===============================================  ==========  ==========
figure                                           BER 3e-3    BER 4.5e-3
===============================================  ==========  ==========
errors per block                                 778.5       1,171.7
flips per window                                 868.0       1,550.2
flips in the first and second pass               750 / 118   909 / 642
codewords over three errors at their first full  10%         60%
decode (age 2)
errors left in a retired block                   0           816.4
===============================================  ==========  ==========

At 3e-3 there are more flips than errors, because some miscorrections are flipped back later. At 4.5e-3 a window of four sets does not converge with two or more passes, so that run is a stress case for the pipeline and records the passes made, not the residual errors.

Clocks and resets
-----------------

=========  ======  ========  ==========================================
clock      period  source    logic
=========  ======  ========  ==========================================
clk        941 ps  port      everything but the register port (888 ps at the fast grade)
reg_clk    4 ns    port      register port and its side of the crossing
=========  ======  ========  ==========================================

The clocks are asynchronous. In shift mode both run at 10 ns and ``scan_en`` is high.

Each reset is active low and synchronized in its own domain by a two-flop synchronizer, and then used synchronously, because ASAP7's scan flops have no asynchronous reset. A reset of one domain alone leaves the other working. The minimum lengths are:

===========  =====================================  ======================================================================
reset        minimum low time                        what it must cover
===========  =====================================  ======================================================================
rst_n        16 cycles of clk and 4 of reg_clk      synchronizer, pipeline clear, and the request of an acknowledged access seen low by the core side
reg_rst_n    4 cycles of reg_clk and 16 of clk      synchronizer and the request seen low by the core side
===========  =====================================  ======================================================================

The register crossing is a four-phase handshake. The register side holds address, write flag and data in registers that are not reset, and raises its request only when the synchronized acknowledge is low. The core side performs the access on the synchronized rising request, loads a read-data register that is not reset, and raises its acknowledge. The core side makes no access while it is in reset, and its reset clears the acknowledge. The register side loads ``reg_rdata`` and raises ``reg_ack`` on the synchronized acknowledge, and releases its request once the acknowledge has stayed high for four ``reg_clk`` cycles and ``reg_req`` has fallen. An acknowledge that falls while the request is still up and ``reg_ack`` is high means a core reset after the access was made, and the register side then drops its request at once. That takes at most three ``reg_clk`` cycles after the core reset begins, and the core side sees the request low two ``clk`` cycles later, which is within the core reset's minimum of four ``reg_clk`` cycles, so an access is never made again once it has been acknowledged. An access that the core side had not made when its reset began keeps its request up and is made once the reset has ended, against reset values. The held values never change while a request is open, and the read-data register changes only when an access is made, so a reset of either side cannot start a phantom access, and no value read during a core reset or changing while it is sampled reaches ``reg_rdata``. The outcome at the ports is given in the interface specification, section Where requests meet.

Scan
----

Every flop is a scan flop in the layout. Chains 0 to 6 hold ``clk`` flops and chain 7 holds the ``reg_clk`` flops, so every chain has one clock. ``scan_en`` opens every clock gate through its test enable, the macro clock gates included. The RTL declares the scan ports and ties ``scan_out`` low.

The chains are stitched twice. After a first global placement they are cut from one serpentine order by location, so that the timing-driven placement sees short scan paths. After the clock tree they are stitched again in the order of the leaf buffers, with each leaf's flops in nearest-neighbour order, and cut into the same balanced chains (2,142 or 2,143 flops in chains 0 to 6, and 64 in chain 7). A scan path between flops of one leaf sees almost no skew and needs no hold cell. Stitched only by location, neighbours often hung on different leaf buffers, and 4,126 of the 5,245 hold-cell chains of release 1.1's layout ended at a scan input. No chain ends on the first stage of a synchronizer.

Each stitch carries the repeaters that serve a chain's ends alone to the new ends: the port buffer and any repair inverters from ``scan_in`` to the first scan input, and from the last flop to ``scan_out``, following only nets with exactly one load, so that no repeater that also feeds logic or a macro moves. Repeaters and tie cells that a stitch leaves without a load are then removed, and ``make check-loads`` fails on any cell whose outputs reach no load. The first stitch drives each ``scan_out`` through the buffer that synthesis placed behind the RTL's tie.

Floorplan
---------

The core is a 2:1 rectangle at 54% utilization, counted as cells, taps and macros over the core on the final layout. The eight macros (16.72 x 84 um each) stand in one row along the north edge, unrotated, banks 0 to 7 from west to east. Their pins are all on one edge, so the even bank of each stream is mirrored to face east and the odd bank faces west, across a pin channel of about 13 um where the stream's write muxes, read mux stage and hold buffers sit. The band below the row holds the decoders in its middle, the update path and issue logic near the macros' feet, the ingress at the west end, the flip FIFO and the flip port registers at the east end, and the register block and retire logic at the south edge by their pins. Signals route on M2 to M7 (M1 carries only the cells' own shapes and rails), and the power grid ends in M8 and M9 straps, which are the block's supply pins.

The outline is sized at the floorplan from the synthesized netlist, before the layout adds its cells. The final area is estimated as the synthesized logic with each flop grown by its scan twin (0.0729 um^2), grown again by 4.7% for the clock tree, port buffers and setup repair, plus 0.003 um^2 of hold cells a flop and 0.087 um^2 a macro input, plus the taps and the macros. The growth was measured on the final layout of run r09, in which the synthesized 11,006 um^2 of logic and 15,040 flops became 12,676 um^2 of cells. The hold cells were measured on run r21, the first layout whose chains were stitched again after the tree (section Scan), where the register paths took 44.6 um^2 over 15,140 flops and the 1,104 macro inputs 96.1 um^2. Stitched by location alone, the register paths had taken 408 to 571 um^2 (0.028 um^2 a flop), mostly on scan paths between neighbours on different leaf buffers. The hold cells vary from layout to layout. On release 1.2's layout (run r23, rebuilt by r26) they took 41.5 um^2 on register paths and 98.5 um^2 at the macro inputs, whose gated clocks arrive at 256.6 to 268.2 ps at SS (``make macro-clock``, with the early derate), against 278.9 to 286.0 ps behind release 1.1's buffers, so more of the macros' hold is paid in cells. On release 1.3's layout (run r29) they took 79.1 um^2 on register paths and 115.2 um^2 at the macro inputs. On the layout of release 1.4 (run r32) they take 42.4 um^2 on register paths, 20.1 um^2 of it at scan inputs, and 129.7 um^2 at the macro inputs, whose gated clocks arrive at 255.7 to 277.7 ps at SS, against 141.4 um^2 estimated. For that netlist the estimate is about 23,780 um^2 of cells, taps and macros (53.9% of the core), against 23,849.8 um^2 measured (54.08%).

The core then takes the fewest rows whose estimated utilization is at most 54%, with the die twice as wide as high and the core 1.08 um inside it. For the released netlist that is 548 rows, a core of 298.08 x 147.96 um and a die of 300.24 x 150.12 um (45,072 um^2), while the specification's outline, 54% of r08's final 24,908 um^2, allows at most 47,120 um^2. A row more or less moves the die by about 165 um^2. Release 1.2's die, for a netlist with the decoders' power tables, was 304.02 x 152.01 um (46,214 um^2, 555 rows), and release 1.1's, sized with the old hold-cell figure, 306.18 x 153.09 um (46,873 um^2).

Size
~~~~

The units were sized in the Tympanum-FECD architecture (section Units) at about 50,000 cells in all. The counts below are from the RTL of release 1.4 at ``DECODERS`` = 4, synthesized at the slow corner with the flow's libraries, don't-use list and register policy, once flat and once with the modules that the top instantiates kept apart (``make unit-sizes``, which writes build/flow/units/unit_sizes.txt). The flat netlist is the one that the flow places. It has 75,282 standard cells (10,557.3 um^2) and the eight macros. Keeping the units apart shares no logic across their borders and adds 803 cells, so the rows below add up to 76,085. Both netlists hold 15,115 flops. The release 1.3 column comes from the same script on release 1.3's RTL (commit 6655e64).

==================================  =======  ================  ================  ======
unit                                planned  release 1.3       release 1.4       flops
==================================  =======  ================  ================  ======
component decoders, 4 instances     24,000   37,452 / 3,923.7  37,452 / 3,923.7  1,204
crossing-syndrome update path       9,000    15,758 / 2,943.3  15,758 / 2,943.5  6,145
bank muxing, issue, hazard check    4,000    8,158 / 1,262.9   8,150 / 1,265.5   2,716
stream scheduler                    4,000    7,154 / 1,045.1   7,452 / 1,089.9   1,785
flip FIFO and flip link             4,000    4,361 / 955.2     4,351 / 955.8     2,493
ingress, registers, clock crossing  3,000    2,878 / 403.4     2,886 / 403.7     768
clock gates, synchronizers, top     few      36 / 6.3          36 / 6.3          4
all units                           48,000   75,797 / 10,540   76,085 / 10,588   15,115
==================================  =======  ================  ================  ======

Each entry gives cells and cell area in um^2. One decoder is 9,363 cells (980.9 um^2) with 301 flops, against 6,000 planned and 11,265 cells (1,152.5 um^2) in release 1.2. Its six tables of 1,024 entries are built as logic, because the kit has no ROM: the three logarithm tables, the cubic's roots and the cube root of D in two halves (run r07 split them for placement). With the tables, products and inverters kept apart the decoder is 9,498 cells, of which the tables take 6,719 (70.7%), the eight GF(2^10) products 1,466 (15.4%), the two inverters with their norms 544 (5.7%) and the registers, linear maps and case decision the other 769. In release 1.2 the three power tables that arithmetic replaced took 2,931 cells (283.4 um^2) a decoder, of which D^(5/2) took 222, E^(-3/2) 1,276 and the two halves of D^(-1/2) 1,433.

The update path is 15,758 cells against 9,000. Each of its four queues holds eight word entries of 145 bits (4,640 flops in all), and with their read multiplexers and target masks the queues take 6,856 cells (43.5%). The lanes take 4,800 (30.5%), because each stream turns its row delta into four lane deltas by constant multipliers, scales a column delta by alpha^510, alpha^1530 and alpha^2550, and holds two crossing words with 120-bit lane masks. The two copies of the delta table take 1,107 (7.0%) and the engines' control the other 2,980. In this split a gate belongs to the part whose registers it reads, and a gate that reads several parts belongs to the part that it feeds.

The bank muxing is 8,150 cells against 4,000. It registers the write data and address of all eight banks (1,088 flops), each chosen from the ingress, the write-back and the update engine, and it carries every issued word's 120 syndrome bits through seven decoder stages (840 flops) so that the write-back can zero the corrected lanes.

The scheduler is 7,452 cells against 4,000. For each stream it keeps timers, periods, deadlines, limits and slacks of 16 to 19 bits, many of them registered a cycle ahead so that no adder sits on a compare path. It also holds the words left on each parity for the room rule and the queue of eight window records of 42 bits (336 flops). Release 1.4 adds 298 cells and 55 flops to it, for the boundaries owed ahead of a waiting first beat and the wait on a block number whose older block still awaits its record (sections Boundaries and Window record).

The flip FIFO is 4,351 cells against 4,000, almost all of it its 16 entries of 142 bits (2,272 flops) and the port and skid registers. The ingress, the register block and the register crossing are within their 3,000, and the pipeline and macro clock gates and the two reset synchronizers take 36 cells with the buffers and tie cells of the top.


Clock trees
-----------

Each clock has one tree of LVT BUFx12 and BUFx8, built for the slow corner with at most 25 ps of skew and 70 ps of slew, and estimated on M5, whose resistance per micron is under half the platform's default. The tree is LVT because 5% OCV acts on the part of the insertion delay that launch and capture do not share, which is nearly all of it. At 888 ps the RVT tree of release 1.0 had an insertion delay of 384 to 427 ps at SS with 42 ps of skew by the tree builder, and the LVT tree 304 to 323 ps with 19 ps (run r19). SLVT buffers would be a little faster at ten times the leakage. The tree builder would give the eight macros a tree of their own, clocked well ahead of the flops, and every macro input would then need hold buffers for the difference. Each macro clock pin is therefore driven by the macro's own clock gate (section Power), so that it is a gated branch of the register tree balanced against the flops, and the tree stage stops if a macro clock pin is driven by anything else. Clock gates are SLVT ICGx3, because a gate's clock arrives ahead of its flops and the stronger gate shortens its branch.

After the tree the constraints are read again with the tree built and its wires estimated, so that the port budgets count from the mean clock arrival at the registers. The constraints take a register near the mean arrival as the ports' reference, picked from the arrivals as they stand when they are read, so every session reads them after its parasitics. Read before, they took a register about 50 ps late, the flip outputs looked 70 ps better than they were, and hold repair slowed 94 of their output buffers (run r18). The layout tool times an output against the reference register's late arrival for hold and its early one for setup, with credit only for the clock path that the launching register shares, where sign-off takes the early arrival for hold and the late one for setup. Behind a clock gate that read the flip outputs about 20 ps worse at FF than sign-off (run r28), so the flow moves each referenced output delay by the reference's spread less that credit, at the corner where it is least, and leaves the constraints as they are. Setup is repaired at SS, and hold at SS and FF with a margin of 10 ps, once after the tree and again on the global routes. Hold repair first runs with the port paths taken out, because it also pads ends that meet the margin narrowly, and then repairs a port path only where it misses the margin. Setup from ``scan_en`` is not repaired against the core clock, because ``scan_en`` is held low in func and shifts at 10 ns.

Timing
------

The slow corner is SS, 0.63 V, 100 C with 5% OCV on cells and nets, and hold is also checked at FF. The table gives the standard grade, and the section Speed grades gives both. The fakeram macros have a typical view only and carry a 10% derate, which makes their 218 ps clock to output 240 ps. Setup uncertainty is 28 ps and hold uncertainty 8 ps.

==============  ===========  ===========================  =========================================
interface       budget       outside the block            left inside
==============  ===========  ===========================  =========================================
ingress         45% of clk   423 ps in, 423 ps out        in_ready from a flop: 941 - 2 x 423 - 28 = 66 ps would remain for a combinational path
flip link       612 ps       612 ps in and out            301 ps from flip_ready to two load enables
retire status   40% of clk   376 ps out                   537 ps from the clock for the output flops
register port   50% of 4 ns  2 ns in and out              2 ns
==============  ===========  ===========================  =========================================

The paths that set the floorplan are the SRAM read through the bank mux to the lane registers, the issue hazard check into the macros' address pins, the update writes to any bank, and the flip link, which has only its port register, so the flip FIFO's output register sits at the east pins.

Long paths are judged at placement, before the clock tree, at SS and 888 ps with scan flops, clock gates, OCV and uncertainty in. Placed setup slack must be within 5% of the period (-44.4 ps), and ``make placed-setup`` fails on a placement that is worse, or worse than the figure that tb/pending lists while the bar is missed. The timing-driven placer sizes the netlist twice while its cells are still spreading, and those passes take drive and fast thresholds from paths that have slack at that moment, some of which the settled placement makes late. The placement stage therefore repairs setup once more on the settled placement, by sizing and buffering, before the cells are legalized. Release 1.4's layout reads -33.6 ps (TNS -277.2 ps), at decoder 3's stage-2 register of D^(5/2) E^-1 and then the flip FIFO's ``done_seq[4]`` (run r32).

Speed grades
~~~~~~~~~~~~

The block is offered at two speed grades from one layout, standard at 1.0625 GHz (941 ps) and fast at 1.125 GHz (888 ps), with the same function to the cycle. The constraints take the grade as a variable beside the mode (``GRADE``, ``standard`` or ``fast``). The layout is closed at 888 ps, its leakage is recovered with the margins taken at 888 ps, and it is signed off at both periods. Clock, mode and port names are the same at both grades.

==============  =============================  =============================  ==========================================
interface       standard, 941 ps               fast, 888 ps                   left inside at 888 ps
==============  =============================  =============================  ==========================================
ingress         423 ps in and out (45%)        400 ps in and out (45%)        60 ps for a combinational in_ready
flip link       612 ps in and out              612 ps in and out              248 ps from flip_ready to the load enables
retire status   376 ps out (40%)               355 ps out (40%)               505 ps from the clock for the output flops
register port   2 ns in and out (50% of 4 ns)  2 ns in and out (50% of 4 ns)  2 ns
scan shift      10 ns, 50%                     10 ns, 50%                     5 ns
crossing bound  941 ps                         888 ps
==============  =============================  =============================  ==========================================

The ingress and retire status budgets belong to synchronous neighbours that are closed at the same grade, so they stay shares of the period. The flip link's budget is a time, because the window buffer lies across the line DSP and its repeaters take 612 ps at either clock. As a share it would be 65% at 941 ps (611.7 ps, which 612 ps meets) and 69% at 888 ps (612.7 ps, which is not what the repeaters take). At 888 ps ``flip_ready`` therefore has 888 - 612 - 28 = 248 ps to its load enables, against 301 ps at 941 ps, and each flip output 248 ps from its clock.

A 50 Gb/s block lasts 4,896 ns, which is 5,202 cycles at 941 ps and 5,513 at 888 ps (5,508 at exactly 1.125 GHz). Four streams at PASSES 2 and p = 3e-3 need a PERIOD of at least 5,145 (section Admission), so the sustained load at 50 Gb/s is admitted with a margin of 1.1% at the standard grade and 7.2% at the fast one. The testbench keeps its blocks on the 5,202-cycle grid at both grades, so at 888 ps its workload carries 244,800 / (5,202 x 0.888 ns) = 53.0 Gb/s a stream at the 1.1% margin. That 5,202-cycle load is the stricter one and is the load that is signed off at both grades. The 5,513-cycle load of 50 Gb/s at 888 ps is not run.

Power
-----

The block's power on the workload at TT is set by the eight macros. Sign-off adds an assumed 5 mW a macro (40 mW in all) to what the Liberty views give, and the design cannot move that share. The rest is recovered by three measures: a clock gate in front of each macro, clock gates on registers that load rarely, and a second stitch of the scan chains that removes most hold cells. Each measure keeps every cycle at the ports, and the lockstep comparison with release 1.0's RTL holds the RTL to that (section Verification).

The table gives the recovered layout, which is handed off, at both grades, for release 1.3 (run r29) and release 1.4 (run r32). Release 1.2's layout read 67.73 mW at 941 ps and 69.32 mW at 888 ps (run r26), and release 1.1's 86.88 mW and 89.61 mW (run r20).

==================================  ===========  ===========  ===========  ===========
group (mW, TT)                      941 ps, 1.3  941 ps, 1.4  888 ps, 1.3  888 ps, 1.4
==================================  ===========  ===========  ===========  ===========
macros, Liberty view                7.03         7.04         7.39         7.40
macros, assumed 5 mW each           40.00        40.00        40.00        40.00
clock tree                          3.25         3.65         3.44         3.87
clock gates                         0.10         0.09         0.11         0.10
hold cells                          0.11         0.10         0.12         0.11
flops, decoders                     2.25         2.24         2.38         2.37
flops, bank muxing and issue        2.93         2.92         3.11         3.10
flops, scheduler                    1.43         1.51         1.52         1.60
flops, update path                  1.03         1.02         1.09         1.08
flops, flip FIFO                    0.57         0.54         0.60         0.57
flops, ingress                      0.30         0.30         0.32         0.32
flops, register block               0.00         0.00         0.00         0.00
flops, register port                0.02         0.02         0.02         0.02
other buffers and inverters         2.83         2.69         3.00         2.85
logic                               5.11         5.09         5.42         5.39
total                               66.99        67.22        68.54        68.77
limit                                            70.0                      72.0
==================================  ===========  ===========  ===========  ===========

By sign-off's own groups, release 1.4 gives 47.04 mW in macros, 8.56 in sequential cells, 7.88 in combinational cells and 3.74 in the clock network at 941 ps, and 47.40, 9.07, 8.35 and 3.97 mW at 888 ps. Leakage is about 1.07 mW of each total. The routed layout before leakage recovery reads 67.36 mW at 941 ps, against 67.31 mW in release 1.3. The scheduler's flops take 0.08 mW more than in release 1.3, for the 55 registers of the owed boundaries and the block-number wait, and the other buffers and inverters 0.14 to 0.15 mW less on this layout. The clock tree of this layout holds 989 cells and takes 0.39 mW more at 941 ps than the 899 of release 1.4's first layout without the setup repair at placement (run r30), which is most of the 0.30 mW between the two, and why the tree grew was not traced. The decoders' arithmetic of release 1.3 takes 0.46 to 0.48 mW less in logic than the tables of release 1.2 did, and 0.08 to 0.09 mW less in flops. The activity comes from a simulation without cell delays, so glitches are not counted, and arithmetic built of XOR trees glitches more than a table. The logic figures are therefore a lower bound for the decoders.

The figures are sign-off's, on the testbench's workload run at the grade's period, from its table of instances (``make power-groups``). A flop is counted in the unit of its instance name. Logic and buffers lose their hierarchy in synthesis, so they are given for the block as a whole.

Macro clock gates
~~~~~~~~~~~~~~~~~

The macro's Liberty view charges 1.345 pJ on each edge of its clock pin, rising and falling, whatever ``ce_in`` holds, which was 2.86 mW a macro at 941 ps and 22.9 mW for the eight. In the workload each macro is accessed in about a quarter of the cycles. Each macro is therefore clocked through an ICG of its own in the SRAM wrapper, enabled by ``ce_in``, which comes straight from the bank port's access-enable register, and opened by ``scan_en`` through its test enable. The enable is launched on the edge before the access and has most of a period to reach the gate. The gate also takes the place of the buffer that each macro clock pin had in front of the tree (section Clock trees).

Behind a closed gate the macro sees no edge, so ``rd_out`` holds the data of the last read. The testbench's SRAM model drove ``rd_out`` to X after an edge without access, and such edges no longer reach it. The design uses ``rd_out`` only in the cycle after its read, in the lane registers, or in the capture register in the first cycle of a hold, so both models give the same result.

The saving rests on the macro's model. A compiled SRAM that gates its own clock on its enable would charge little on an idle edge, and the gate would then save only the clock pin's load and the branch to it. The macro figures of this section are therefore estimates on fakeram_256x128's Liberty view.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

A flop behind no gate, or behind one that is mostly open, took 1.3 to 1.8 uW on the workload, and one behind a mostly closed gate 0.1 to 0.3 uW. Six gates were added in front of registers that load rarely:

=========================  =====================================================================  ============================================================  =====
gate                       enable                                                                 registers                                                     flops
=========================  =====================================================================  ============================================================  =====
u_regs.u_access_gate       ``perform`` or reset                                                   CTRL, PASSES and PERIOD registers, read-data register         103
u_regs.u_count_gate        ``retire_valid`` or reset                                              retire and miss counters                                      128
u_scheduler.u_window_gate  ``row0_boundary``, ``row0_restart``, ``row0_refill``,                  window registers (passes, period, deadline, extended period)  216
                           ``timer_boundary`` or reset
u_scheduler.u_stage_gate   ``row0_boundary``, ``row0_refill``, ``timer_boundary`` or reset        window record stage                                           42
u_scheduler.u_entry_gate   ``record_staged`` or reset                                             window record queue, 8 entries                                336
u_scheduler.u_retire_gate  ``record_ready`` or reset                                              retire port registers                                         36
=========================  =====================================================================  ============================================================  =====

Resets are synchronous, so every new gate's enable includes the reset of its domain, and a register behind a gate is cleared exactly as before. Valid bits, counts and pointers stay on the free clock. Each register keeps its own load condition behind its gate, and the enable is true whenever that condition or the reset is. The configuration registers gate on any access (``perform``) and not on a write alone, because the direction and address come across the register crossing and may feed only the registers that sample them on the synchronized request. The request synchronizer and ``xack`` stay on the free clock.

Every enable is a flop or an OR of flops, and none comes from the grant, issue or room paths that set the fast grade, because a gate's clock arrives about 200 ps ahead of its flops. The bank mux's delay line and the decoders stay behind the pipeline gate. A stage holds a valid word in about 79% of cycles, so gating them stage by stage would save at most about 1 mW, and it would put the two ends of the line's 984 plain flop-to-flop bits behind gates on different leaf buffers, where each bit needs hold cells.

Hold cells
~~~~~~~~~~

Release 1.1's layout held 6,068 hold cells (483.0 um^2), and 4,126 of their 5,245 chains ended at a scan input, between neighbours in a chain that hung on different leaf buffers. With the chains stitched again after the tree (section Scan), release 1.2's layout held 1,623 (140.0 um^2), of which 215 in 192 chains at scan inputs, 1,124 at the macro inputs, whose fakeram needs about 50 ps of hold at every corner, and 284 elsewhere. The floorplan's estimate follows (section Floorplan), and with it the die, from 46,873 to 46,214 um^2 at the same 54% utilization.

Release 1.3's layout held 2,282 (194.3 um^2): 292 at scan inputs, 1,308 at the macro inputs and 682 elsewhere, mostly at the ingress registers behind the input ports. Release 1.4's layout (run r32) holds 1,989 (172.2 um^2): 265 at scan inputs, 1,469 at the macro inputs and 255 elsewhere (``make hold-cells``). The stitches that carry the chain ends (section Scan) added about 550 on release 1.2's RTL, and the rise was not traced further. Hold repair keeps its padding off the port paths, and repairs a port path only where it misses the margin, so no output path carries a delay cell (``make port-cells``).

Leakage recovery
----------------

The block is closed at the Vt mix that synthesis and repair give, and leakage is then recovered on the routed database by ``make eco``. The stage steps standard cells to a slower flavour of the same cell (SLVT to LVT, LVT to RVT), which in the kit differ only in their implant layers. A swap is made only between masters of exactly the same size, pins and routing obstructions, so no cell moves and no wire changes, and the stage checks this on the written DEF against the routed one. The parasitics are then extracted again, and the DEF, SPEF, GDS and timing reports of each mode and corner are written to ``build/flow/eco``.

Each pass takes every candidate one flavour up at once and times the layout at SS and FF. On every path that falls below a margin, the cells of the pass go back to their flavour, and if the path holds none, the cells that share a net with the path do, because a load changes its driver's delay and a gate's output slew follows its slowest input. The cells that went back are then tried again one at a time, from the most slack down, and kept where every path through them keeps the margin. Two passes take a cell from SLVT to RVT, and a cell that goes back stays at its flavour from then on.

The margins cover the difference between the flow's timing and sign-off's, which extracts the layout again with its own via resistances. On the routed layout of run r11, before recovery, the two were compared endpoint by endpoint.

=================  ===========================================================  ======
check              flow against sign-off                                        margin
=================  ===========================================================  ======
setup at SS        8.6 to 13.9 ps better at the 202 endpoints under 60 ps,       20 ps
                   up to 16.8 ps better at those under 200 ps
hold at SS and FF  up to 3.6 ps better at the endpoints under 15 ps,             7 ps
                   up to 6.1 ps better at those under 60 ps
=================  ===========================================================  ======

The setup margin is the largest difference seen with 3 ps to spare, so sign-off's setup stays positive wherever the flow reads 20 ps. Slower cells widen the difference a little: after recovery it reached 17.6 ps at the endpoints that sign-off puts under 30 ps. Both margins are checked with the constraints' full uncertainties, at the fast grade's 888 ps, so the recovered layout keeps them at both grades. A slack already below its margin before recovery may stay where it is but must not fall, and no cell on its paths changes flavour. In r11 that was the hold of the scan input of ``u_bank_mux.gen_bank[6].port_wd[89]`` at 6.2 ps at FF, and on the routed layout of commit ad15ce5 the setup of ``flip_ready`` to the skid registers at 17.9 ps at SS.

Clock buffers, clock gates and port registers keep their flavour. The LVT tree and the SLVT clock gates (94 from release 1.2, 80 before) set the insertion delays from which the port budgets count. In r11, taking them to LVT with the rest moved the hold of that scan input from 6.2 to 4.4 ps at FF, with no swapped cell on its data path. The port registers (108 in run r19) keep theirs because the port paths set the fast grade, where the flip link leaves 248 ps inside the block. In release 1.0 the gates leaked 3.2 uW and the port registers 1.8 uW at TT, under 0.5% of the block's leakage, which the macros dominate.

Verification
------------

The reference model (model/fecd_model.py) follows this specification bit for bit. Given the ingress beats and the phases made in each window, it gives the flips of every phase as a set, the window records and the counters. It also applies the admission rule and gives the shortest admissible periods. It writes the directed cases under tests/cases. The update protocol is model-checked with two Murphi models (model/murphi), one of its messages and one of its pipeline, which ``make model`` runs. The top-level testbench (tb/) checks the design against its own model of this specification, and the sign-off configuration runs it on the RTL and on the netlists. The counterexamples of the Murphi models are covered there: the hazard case of the directed cases starts phase B right after phase A's last updates, the stall run opens one-cycle stalls around issue and while a phase's last flips fill the FIFO, and the stress run holds the flip link off for long stretches. ``make lockstep`` runs every testbench run on the present RTL beside release 1.0's and compares every output at every clock edge, so a change that must keep every cycle at the ports is held to that. The runs' parts for the three defects that release 1.4 mends, whose cycles at the ports those repairs change on purpose, are left out of that comparison by the testbench's ``+without_repairs`` and checked against this specification alone.
