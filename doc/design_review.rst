Design review
=============

The plan was reviewed before design work by reading concrete cases through it. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``test=workload`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - The throughput budget counted no SRAM cycles for write-backs and read-modify-writes. After block 7 at BER 1e-3 one bank owed about 750 accesses in a 256-cycle phase, and four streams needed about 6,080 of 5,202 cycles.
     - high
     - Slots alternate banks, so reads and own write-backs use the read bank and crossing updates the other. Several streams' phases run interleaved on two parities, so drains overlap.
     - ``test=workload`` (goals on stream rate, passes and missed retires); ``test=stress`` at 4.5e-3
   * - 2
     - A fixed 16-cycle hazard window fails in ordinary traffic: the last phase-A word's updates land after phase B has read the word, and its write-back erases them.
     - high
     - A phase starts only when the stream's queued updates and in-flight decodes are zero. Issue also checks each word against the queued updates.
     - case ``hazard`` in ``test=cases``; Murphi pipeline model
   * - 3
     - A registered ``flip_ready`` loses or duplicates flips.
     - high
     - The raw ``flip_ready`` drives only the load enables of the port register and one skid register. The FIFO side uses registered state.
     - ``test=stress`` (random ready every cycle, flips compared as sets); flip port budget in sign-off timing
   * - 4
     - An ``in_ready`` that depends on the offered beat leaves 66 ps pin to pin.
     - high
     - ``in_ready`` comes from a flop, and a first beat waits in a holding register.
     - ingress port budget in sign-off timing; ``test=ingress``
   * - 5
     - Stopping issue when the flip FIFO or update queue is full overflows it, since about twelve words are in flight.
     - high
     - One enable holds every stage from issue to the result. The update queues are protected by issue credits.
     - ``test=stress`` with long ``flip_ready`` stalls; ``test=stalls`` (one-cycle stalls swept around issue); Murphi pipeline model
   * - 6
     - A retire record could leave before the retiring block's flips.
     - high
     - A record waits until every flip written before its boundary has been taken.
     - every bench run checks that no flip of a block follows its record
   * - 7
     - Enable, start-up and disable read never-written slots, decode into a block never received, retire blocks that never arrived, and never retire the last four blocks after a disable.
     - high
     - Arrival bits per block, cleared at enable; decodes into a block never received are discarded; only arrived blocks retire; the timer makes boundaries until no arrived block is left; beats for an inactive stream are counted.
     - ``test=config``; gate simulation from random starts
   * - 8
     - ``DECODERS`` of 5 or 6 gets no data from a four-lane word.
     - medium
     - Above 4, issue reads a second word from another stream of the same parity at the pair position of a frame (every second cycle on parity 0 with 6 decoders, and at 5 a four-cycle frame whose pair position repeats until a pair issues), and a lane buffer feeds the decoders from both words. The results are realigned so that a word's lanes reach the result stage together, and the update queues, the flip FIFO and the result counting take two words a cycle. Other values stop elaboration. The closed block keeps 4, where the second word is not generated and the synthesized netlist is the same as before.
     - first synthesis cell count; ``test=array`` holds the words issued to one a cycle at 4 decoders, and ``make bench-decoders`` (in CI and ``make signoff``) runs it and the other runs at 5 and 6, where it must exceed one a cycle (1.078 and 1.155 words a cycle); at 4 the synthesized netlist is the same byte for byte as before
   * - 9
     - The locked size limit allows up to 150,000 cells against a planned 50,000.
     - medium
     - None: the figure is a ceiling. The size is held by the decoder count and the project's own cell count per unit.
     - cell count table in the run records
   * - 10
     - Word 127's lanes 2 and 3 would decode if the generator sent nonzero data there.
     - low
     - Ingress writes zeros there, and issue masks them.
     - case ``decoder`` in ``test=cases`` (nonzero lanes 2 and 3 on word 127)
   * - 11
     - After a core reset alone the block numbers restart while the window buffer keeps its own, and the generator resumes mid-block.
     - medium
     - ``in_block`` carries the generator's block number, and beats are discarded until a stream's next word 0.
     - ``test=resets`` (core reset in mid-traffic)
   * - 12
     - A core reset during a register transfer can change read data while the register side samples it.
     - medium
     - The read-data register is not reset and changes only when the core side makes an access, which it never does in reset. The register side samples it once, on the acknowledge of that access, and drops its request before the core side leaves a reset of minimum length (row 46).
     - ``test=resets`` (its crossing cases: ``rst_n`` falling at every nanosecond of a write and of a read, at minimum length, each access judged by whether ``reg_ack`` rose before the core reset ended)
   * - 13
     - Scan chains that mix ``clk`` and ``reg_clk`` flops are untimed for hold in shift mode.
     - low
     - Each chain holds flops of one clock only.
     - scan shift simulation; sign-off timing in shift mode
   * - 14
     - Admission checked only before and after a change can be broken between stream boundaries.
     - low
     - The host checks every intermediate state, one stream's change at a time.
     - ``test=config``
   * - 15
     - The stream-rate figure did not require the four streams to run together.
     - low
     - The figure is the lowest of four concurrent streams.
     - ``test=workload``
   * - 16
     - Hold buffers on the macro inputs and the clock tree are outside the cell estimates.
     - low
     - The first synthesis and placement set the outline.
     - floorplan check on each layout
   * - 17
     - A waiting first beat blocks the shared ingress port and delays other streams' boundaries.
     - low
     - No phase is granted that would still run at its stream's expected boundary, so the wait is at most one phase and its drain.
     - ``test=workload``
   * - 18
     - After a boundary the first phase A re-decodes the new oldest set, which cannot change.
     - low
     - None: the result is the same, and the model decodes it too.
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 19
     - A block that arrives one cycle late after a timer boundary at exactly one period makes two boundaries, so phase B decodes adjacent sets together.
     - high
     - The timer waits a quarter period beyond PERIOD, and the block number decides the number of boundaries, so a late block makes one.
     - ``test=config`` (blocks one cycle and PERIOD/8 late)
   * - 20
     - Nearly all crossing updates of a block come in one phase A, and a shared full update queue would hold both running streams for hundreds of cycles.
     - high
     - Each stream has its own update queue and issue credit, so a full queue stops only that stream's issue.
     - ``test=workload`` and ``test=stress`` (passes made)
   * - 21
     - The last block before a disable or a stop is never retired, because a block outlives its own set by one period.
     - high
     - Arrival bits cover five blocks, ages -1 to 3, and the timer makes boundaries until none is set.
     - ``test=config`` (disable, and a stream that stops)
   * - 22
     - Enabling a stream again while it drains loses the blocks still in its window.
     - high
     - An enable stays pending until the stream holds no arrived block, and then takes effect at its next word 0.
     - ``test=config`` (re-enable while draining)

Review of the phase parities
----------------------------

Two fixed issue slots were replaced by a parity that each phase takes at its grant, with up to four phases running at once, because a throttled first phase A left the cycles of its slot idle and four 50 Gb/s streams made 3 of 4 phases a window. The change was reviewed in the same way. Per-bank conflicts, rules 1 and 2, the hazard check, the choice of stream a cycle ahead and the window records were worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 23
     - The deadline rule assumed a phase of at most 640 cycles, but a phase that shares its parity takes up to about 1,170. Three streams, PASSES 3, PERIOD 6,000, first beats 300 cycles apart: a sixth phase granted at timer 5,263 issues its last word at 6,088, and the next first beat blocks the ingress for 109 cycles.
     - high
     - A phase is granted only if its timer plus 640 fits before PERIOD on a parity of its own, or plus 1,152 on a shared one. In the case above no phase then ran past its boundary, and the first-beat wait fell to the 8 cycles of the boundary handshake. A phase granted with 640 cycles of room could still be joined on its parity later, which row 24 closes.
     - three-stream runs at PERIOD 6,000 and 5,760 (see the run records)
   * - 24
     - A tie in the parity choice went to parity 0, so two of three streams shared it while parity 1 idled, and admissible loads missed phases (4 of 24 windows at PERIOD 6,000, 16 of 24 at 5,760). With ties settled by words left, four streams at PASSES 1 and PERIOD 2,970 still made 1 of 2 phases in ``test=config`` with every seed. In the window that failed first, a first phase A shared parity 1 with a full-rate phase B and issued 103 words in 512 cycles, while parity 0 held two phases throttled by their engines and left 118 of its 256 cycles idle. The phase A drained at timer 2,328, and its phase B then found both parities held and needed 1,152 cycles of room.
     - high
     - A phase whose update queue holds four or more entries counts as throttled. The parity choice counts only full-rate phases, and of a heavy phase only its first set. A parity held only by throttled phases needs 768 cycles of room, and a heavy phase is urgent at issue. Three streams at PASSES 3 with first beats back to back still missed 7 of 51 windows at PERIOD 5,760 and 3 of 51 at 6,000, because after their coinciding first phases the other 15 phases need 89% and 84% of the array. The admission rule gained a condition for coinciding first phases, which rejects both and keeps the sustained workload. A joined phase could still end late: three streams at PASSES 2 and PERIOD 4,313 with sources 0 to 240 cycles apart missed a phase in 19 of 441 windows, because a phase whose queue held four entries for a few cycles counted as throttled, a phase was granted beside it with 768 cycles of room, and both then issued at full rate. Now a phase counts as throttled only in the second set of a heavy phase, the room of a grant is 640 cycles plus 2 for every word left on the parity it takes, and at issue the oldest phase goes first, so a later grant cannot slow an earlier phase and the room checked at the grant holds for the whole phase. With an odd number of streams the last phases cannot pair up on the two parities, so the third admission condition counts one phase more, which moves three streams at PASSES 2 to 4,633.
     - ``test=config`` seeds 1 to 12 (scarce array); ``test=first_beats`` (its three-stream segment, at the new shortest period); trials of the first_beats run with three streams 0 to 240 cycles apart at 4,633 (seeds 1 to 3) and with four streams at PASSES 2 (seeds 1 to 9), described in the testbench's notes
   * - 25
     - Issue-time urgency was not defined for a running phase, whose stream is no longer eligible.
     - low
     - The specification states the issue order.
     - ``test=workload`` (no window missed)
   * - 26
     - Four sources that offer their first beats in the same cycle, at PASSES 1 and PERIOD 2,969 (admissible, the per-stream period binds), missed a phase in 38 of 78 windows over ten rounds of a trial bench. The ingress serves the four first beats one after another, so the last waits behind three blocks and their boundary drains for longer than the 742 cycles that its timer allows, which makes timer boundaries and late blocks. The same traffic passed with sources 128 cycles apart, at PERIOD 3,100, at PASSES 2 and 5,145, and at PASSES 3 and 7,705.
     - medium
     - A window's deadline is PERIOD + 384 - q cycles after its first beat was taken, where q is the number of cycles in which ``in_valid`` stayed high before the take, so deadlines follow the source's block grid in whatever order the source serves ready blocks. The source serves them in the order in which they became ready. A first beat then waits at most 384 + 136 x (n - 1) cycles, and a fourth admission condition keeps that wait within the timer's allowance, which sets 3,552 cycles for four streams at PASSES 1 (specification, sections Wait at the port and Admission).
     - ``test=first_beats``: four first beats offered in one cycle every round, at 3,552, 5,145 and 7,705 cycles for PASSES 1, 2 and 3, served in rotating, reversed, last-first and random orders, no window missed. On the RTL of run r08 the same offers at PASSES 1 and 2,969 missed a phase in 11 of 33 windows, and the registered run fails on that RTL

Findings after the RTL freeze
-----------------------------

These were found by the testbench and by reading the RTL after the freeze, and each was fixed in the RTL with the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 27
     - In the stress run at five decoders, seed 9, the testbench and the design disagreed about a timer boundary. Against the specification, the testbench made timer boundaries 3 cycles early, and the design's timer fell due 4 cycles late after a first beat and 3 cycles later again after each timer boundary. A block taken 1 to 4 cycles past the allowance then made one boundary where the specification makes two.
     - medium
     - The design's timer counts from the take of the first beat and from the cycle in which a timer boundary fell due, and the testbench's model follows the specification to the cycle. The specification now states the cases it left open: a timer that falls due while a block arrives, and a first beat taken in the cycle in which the timer falls due.
     - ``test=timer`` (the allowance case at one cycle late); the allowance run by hand at ``+late`` 0 to 6; ``test=stress`` at seeds 1 to 30 with 4, 5 and 6 decoders
   * - 28
     - A timer boundary made just after a duplicate first beat was discarded took that beat's queue time, so its window's deadline came up to 880 cycles early and the window made fewer phases.
     - low
     - The deadline of a timer boundary ignores a first beat in the cycle in which it is discarded.
     - ``test=timer`` (its duplicate part: the same number of phases whatever the duplicate's queue time, where the design before the fix made 5 after a queue time of 880 and 7 after none)
   * - 29
     - An owed timer boundary that met a pending disable was replaced by the first beat's own boundary, so the drain counted from the beat's take instead of from the cycle in which the timer fell due, and every drain record came 805 cycles late.
     - low
     - The owed timer boundary is made first and takes the disable, and the beat is discarded (specification, section Enable and disable).
     - ``test=timer`` (its owed_disable part: five drain records in time, STATUS neither active nor draining)

Review of the speed grade 1.125 GHz
-----------------------------------

The plan for the fast grade was reviewed from the requirements, the plan with its section on the speed grade, the draft limits of the fast grade and the released specification, interface and constraints. The budgets at 888 ps in both modes, the crossing and reset bounds and the sign-off of two grades were recomputed and found sound. The rows below continue the table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 30
     - The testbench cannot show that an RTL change keeps every cycle at the ports, because it compares flips as sets per phase. One register added after the stage-2 table and one after stage 4 keep the write-back on an odd cycle, as at five and six decoders, and every run still passes with every flip and record 2 cycles later.
     - medium
     - Each changed RTL runs in lockstep with release 1.0's RTL under the testbench's runs, with every output port compared in every cycle. A change that must move a cycle is an architecture change, with the specification, a fresh review and a row here.
     - ``make lockstep`` over every testbench run (workload, stalls, resets, stress and the rest), with the parts for the defects that rows 44 to 46 mend left out by ``+without_repairs``, since those repairs move cycles on purpose; seen failing with one register added in a decoder stage (``FAULT=decoder``)
   * - 31
     - A catch-all row in the list of open items would let every miss of the fast grade read SIGNOFF OPEN under one reason. At 888 ps the path from ``flip_ready`` to the skid register (+17.9 ps at 941 ps on one release-1.0 layout) falls to about -36 ps.
     - medium
     - The project's list (tb/pending) names each open item with its own key and figure, and never carries a bare catch-all row.
     - the sign-off verdict of each grade with its pending rows
   * - 32
     - A flip budget of 69% is 612.7 ps at 888 ps, not the 612 ps that the window buffer's repeaters take, and a constraint written to 612 ps would fail a port check of 69% by 0.7 ps.
     - low
     - The flip link's budget is a time, 612 ps in and out in func at both grades (specification, section Speed grades).
     - sign-off's sdc and slack checks of ``fecd_fast``
   * - 33
     - The plan's cycle counts mixed 888 ps and 1.125 GHz, and used 5,203 where the specification uses 5,202. The fast grade's testbench keeps the 5,202-cycle grid, so it carries 53.0 Gb/s at the old margin and does not measure the new one.
     - low
     - 5,513 cycles at 888 ps (5,508 at 1.125 GHz) with about 7% of margin, and the signed-off load is the 5,202-cycle one (specification, section Speed grades).
     - ``test=workload`` under ``fecd_fast`` (53.0 Gb/s a stream)
   * - 34
     - The leakage goal of the recovered layout (at most 1.070 mW) belongs to the release-1.0 routed layout. Closing at 888 ps adds fast cells, and recovery at the 888 ps margins holds more of them back, so the recovered layout is likely to be above it.
     - low
     - The goal is derived again from the new routed layout, and each grade's leakage is reported against release 1.0's 1.0511 mW.
     - ``make leakage-recovery`` and the recovered layout's sign-off goals

Review of the power recovery
----------------------------

The power recovery after release 1.1 (specification, section Power) was reviewed by tracing a read with no stall, a stall in the read cycle, a stall in the issue cycle and a write-back with the macro clock gated. The macro is clocked exactly when its access enable was set on the edge before, and ``rd_out`` is used only in the cycle after its read or from the capture register.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 35
     - The register block does not change only on a register write. It holds the retire and miss counters, which count on ``retire_valid``, and a read-data register loaded on every access. With one gate opened by a write, a retire leaves RETIRED0 one short and the next read at 0x50 differs from release 1.0 at ``reg_rdata``, a read returns the previous read's data, and a gated request synchronizer never lets ``reg_ack`` rise.
     - medium
     - The configuration registers and the read-data register gate on an access, the counters on ``retire_valid``, and the request synchronizer and acknowledge stay on the free clock.
     - ``make lockstep`` over every testbench run, the register run (``test=config``) and the workload's retires among them
   * - 36
     - Resets are synchronous, so a gate enabled only by its stage's valid or load condition stays closed through a reset. After PASSES = 1 and CTRL = 0x1 are written and ``rst_n`` is held low for 16 cycles with no access open, the gated registers keep 0x1 and 1, where release 1.0 has 0 and 2, and stream 0 takes a block that release 1.0 discards. In a four-state run, gated scheduler state starts X and stays X through reset.
     - medium
     - Every new gate's enable includes the reset of its domain, and each valid bit stays on the free clock.
     - ``make lockstep`` in four states over every testbench run, the reset run (``test=resets``) among them, and ``make reset-sim`` on the netlist from X and from random values
   * - 37
     - Gating the bank mux's delay line and the decoders stage by stage saves at most about 1 mW, because a stage holds a valid word in about 79% of cycles, and it splits the 984 plain flop-to-flop bits of that line across gates on different leaf buffers, where hold repair would add about 1,000 cells.
     - low
     - The delay line and the decoders stay on the pipeline gate. The saving is taken from the scheduler's window registers and record queue and from the register block, with each enable from flops and off the paths that set the 888 ps grade.
     - power by group before and after on the workload (``make power-groups``), and hold cells before and after (``make hold-cells``)
   * - 38
     - The saving of the second stitch was given as 1.4% of the core. Its 350 um^2 is 1.4% of the cells and 0.8% of the core.
     - low
     - Corrected. The die follows the floorplan's estimate at 54% and stays under the specification's outline.
     - ``make utilization`` and sign-off's die area goal

Review of the area recovery
---------------------------

The area recovery after release 1.2 (specification, sections Field arithmetic and Size) was reviewed from the requirements, the plan, the released specification, the decoder RTL, the table generator, the floorplan settings and the limits. The table exponents 514, 510 and 511 were checked to be D^(5/2), E^(-3/2) and D^(-1/2) for x^10 + x^3 + 1, the three identities to hold for all 1,024 inputs with zero included, and the cube root table to keep the root whose exponent lies between 682 and 1,022 (D^114 is that root for only 113 of the 341 cubes, so the table stays). The macro row fits the smaller core (197.8 um with halos).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 39
     - A die of at most 44,800 um^2 (546 rows) needs 685 um^2 less synthesized logic. Replacing a table by an inverse table with products removes about one table a decoder, about 500 um^2 in all, and gives 549 rows (45,234 um^2). For E such a replacement is larger than the table (about 1,200 cells against 1,000), and an inverse followed by a product is about 27 gate levels, 600 to 1,080 ps at SS against about 780 ps left at 888 ps.
     - high
     - No die target is set for the change, and the die that it reaches becomes the outline's goal afterwards. The inverses are computed by their norms over GF(2^5) and start in stage 1, so that stage 2 holds the rest of an inverse and one product. Had the E path not fit at 888 ps, the E^(-3/2) table would have stayed.
     - ``make unit-sizes`` before and after, placed timing at 888 ps by endpoint group, routed sign-off at both grades, and ``make utilization``
   * - 40
     - The saving was converted at the block's mean cell area. Every removed cell is combinational, at most 0.096 um^2 on average, with the tables mostly NAND and AOI gates of 0.06 to 0.09 um^2 and the new logic mostly XOR gates of 0.131 um^2, so 8,000 cells are about 765 um^2 and not 1,000.
     - high
     - The saving was taken from a synthesis of the new decoder against the present one before any layout. The unit sizes now give cell area beside the counts.
     - ``make unit-sizes`` before and after (specification, section Size)
   * - 41
     - With E^-1 registered, stage 3 must form sqrt(E^-1 E^-2) before the product for k, two products in series (14 to 17 gate levels) where there was one, on ``stage3_key``, which feeds the cubic table directly.
     - medium
     - Stage 2 forms D^(5/2) E^-1 and E^(-1/2) side by side, so stage 3 keeps one product. The inverses start in stage 1.
     - placed timing at 888 ps by endpoint group of the stage 1 to stage 3 registers, and routed sign-off at both grades
   * - 42
     - Where a value is split across a register, no new module equals a table by itself, so proving each module against a table says nothing about E to E^(-3/2) across the register. The testbench reaches only the values of D and E that its runs make, and the register-paired comparison loses its partners for the removed address copies.
     - medium
     - The logic on both sides of each split register is proved, as one function of D and E, equal to the tables and products that it replaced over all 2^20 pairs, and each check is seen to fail on a table with one wrong entry. The registers that change or go are named in the specification.
     - ``make decoder-proof``, ``make equivalence`` and ``make lockstep``
   * - 43
     - The die figure of 296.5 x 149.3 um paired the 545-row core width with the die height (1.986:1). At 545 rows the die is 298.62 x 149.31 um (44,587 um^2), and 44,300 um^2 is the 543-row die.
     - low
     - The die is given from the floorplan's rows, which the floorplan script derives from its estimate at 54%.
     - ``make utilization`` and the floorplan log

Findings in release 1.3
-----------------------

These were found at the ports of release 1.3, at four, five and six decoders, and each was fixed in the RTL with a testbench case that fails on release 1.3 and passes on the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 44
     - Two timer boundaries of an active stream fell due while its phase could not drain, and its next first beat was taken after both. The design made one, then took the block as a late block with d = 0, so block 0 retired a block period late. A draining stream with its enable pending had four draining boundaries held for record room when its first beat came, and the beat was discarded before any of them was made, so the stream activated a block later. The first-beat decision kept one bit for an owed boundary and judged a beat of a stream that was not active before looking at it.
     - medium
     - Every timer boundary that fell due before the take is made ahead of the beat, for an active and for a draining stream, each counting from the cycle in which it fell due (specification, sections Boundaries and Enable and disable).
     - ``test=timer`` (its owed_timers, owed_room and pending_enable parts)
   * - 45
     - With the flip link held, a stream's records waited behind a flip of block 3, and block 11, also numbered 3, was taken and corrected. Its flip left on the link before the record that retired block 3, so the window buffer could not tell which of its two blocks numbered 3 the flip named.
     - medium
     - A block enters the window only when no record of an earlier block of its stream with its number waits, so a flip always names the oldest block of its stream and number that the window buffer holds (specification, section Window record, and interface specification, section Flip link).
     - ``test=timer`` (its block_number, number_places and number_restart parts, with the waiting record at each of the eight places of the record queue and at a restart), and checks in every run that no flip leaves while an earlier block of its stream and number awaits its record and that no block's beat 1 is taken while an older block of its number is held
   * - 46
     - A write was acknowledged, the host saw ``reg_ack`` and dropped ``reg_req``, and ``rst_n`` fell within the four cycles for which the request was held after the acknowledge. The core side made the write again after its reset. A read open when ``rst_n`` fell was made in every cycle of the core reset, so ``reg_ack`` rose during the reset with a value read from logic in reset, and the register side could sample the read data while they changed.
     - medium
     - The core side makes no access in reset. The register side drops its request as soon as the acknowledge falls under a raised ``reg_ack``, within three ``reg_clk`` cycles of the core reset, which the core side sees before a reset of minimum length ends. An access open when ``rst_n`` falls is acknowledged either before the core reset has ended, having been made before it, or after, made then against reset values (interface specification, section Where requests meet).
     - ``test=resets`` (its acked_write, read_in_reset and crossing parts)
