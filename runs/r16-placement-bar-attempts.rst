r16: the placement bar, three RTL attempts, and a rehearsal of sign-off with leakage recovery
==============================================================================================

In r14 placed setup at SS was -133.1 ps against the plan's bar of -47 ps (5% of the period). Every failing endpoint was ``u_scheduler.room_words``: the room rule of review finding 24 chose a parity from the running phases and then summed the words left on that parity, all in one cycle. The path ran from ``u_scheduler.running[1]`` through the parity decision (472 ps) into a chain of full adders whose terms the decision gated, and reached the register at 1,003 ps. Three changes to the RTL were tried, each judged at placement with ``make place``.

Attempts
--------

1. Commit 3f9c8b8 registers the loads of both parities and selects the room a cycle later with the registered parity choice (``parity_delay[0]``), which is the choice that formed ``room_words`` before. The room that the fit check reads is therefore the same in every cycle. The room paths fell to -55.7 ps at ``u_scheduler.load_zero_q[8]``, where the four gated terms were still added as one chain.
2. Commit ad15ce5 adds the terms in pairs and adds the number of running phases once, since each phase gives its words left less one. The loads are the same as before modulo 1,024. The room loads left the worst paths. The worst was then -53.0 ps at ``u_flip_fifo.done_seq[2]``, from ``flip_ready`` through the port load's buffer tree, and that path had +20.4 ps in r14.
3. Counting ``done_seq`` from ``flip_ready`` itself, off the port load, was tried and not kept. Synthesis then estimated the flip port 135 ps short, and it built the room adders as a single chain of nine full adders. Placed setup fell to -134.8 ps at ``u_scheduler.load_zero_q[9]``.

The elaboration in sign-off's mutant check gave the argument of ``count_ones`` two drivers where attempt 2 called it twice in one block. The check could therefore not build the model in which it proves survivors equivalent, although it passed. Commit c5f89f4 sums the counts in the loop. The same elaboration then showed no net with two drivers, against four bits on ad15ce5. The new netlist placed at -98.1 ps at ``u_flip_fifo.done_seq[2]`` and -86.7 ps at ``gen_decoder[3].u_decoder.stage2_key_e[1]``, a decoder table path.

==================  ============  ==========================================  ========================
netlist             placed WNS    worst endpoint                              routed, flow, SS / FF hold
==================  ============  ==========================================  ========================
r14, 4cdee9c        -133.1 ps     ``u_scheduler.room_words[8]``               +19.4 / +9.9 ps
3f9c8b8             -55.7 ps      ``u_scheduler.load_zero_q[8]``              not routed
ad15ce5             -53.0 ps      ``u_flip_fifo.done_seq[2]``                 +18.7 / -0.0 ps
attempt 3           -134.8 ps     ``u_scheduler.load_zero_q[9]``              not routed
c5f89f4             -98.1 ps      ``u_flip_fifo.done_seq[2]``                 +21.2 / +8.0 ps
==================  ============  ==========================================  ========================

The flip port's path and the decoder's table paths move by 50 to 100 ps between placements of nearly the same netlist, because they hang on how placement buffers a fan-out of about 200 loads and the tables' address bits. The room paths no longer appear. The bar stays missed and is listed in signoff/pending with the three attempts. Repair after the tree closes every path.

Leakage recovery on ad15ce5
---------------------------

The routed layout of ad15ce5 started with setup at SS of +17.9 ps on ``flip_ready`` to the skid registers, below the recovery's setup margin of 20 ps. The stage stopped, because it took any path below a margin for one that its swaps had lowered. Commit 9c29156 lets such a slack stay where it was, as a hold slack already could. No cell on its paths changes flavour.

Hold at FF was -0.0 ps by the flow at the scan input of ``u_ingress.expected_row[1][4]``. Repair on the global routes had left 13 endpoints short, since fixing them would have cost setup on a shared driver. A delay cell at each scan input still under the 10 ps margin at FF was tried in the route stage. It found none there, because the global-route estimate read these paths over 10 ps, and it was dropped.

Rehearsal
---------

``make signoff SIGNOFF_ARGS="-j 8"`` ran in the working tree on commit a85c60c (the layout of ad15ce5), with both configurations. Its last steps read the views check of commit ffe7a43.

* The routed layout gave SIGNOFF PASS, with setup at SS +23.5 ps and hold at FF +1.95 ps. The record check passed against r14's figures.
* The recovered layout passed every check but the record check, because runs/signoff.csv had no row for its configuration yet. Setup at SS was +21.6 ps and hold at FF +2.07 ps, and sign-off's leakage fell from 1.0788 to 1.0532 mW.
* Mutants: 26 of 30 caught, and 18 of 20 in control logic. Survivors at bch_scale_from_d_table.v:1035 and scheduler.v:703 had been proved equivalent or set aside in r14. They stayed, because the proof model could not be built (above).

* The own checks on the recovered layout passed: scan shift through all eight chains, the reset simulations, utilization, the Vt mix, the runs at five and six decoders, and leakage recovery (TT leakage 1,074.9 to 1,051.7 uW by the own script). The views check passed in every port group at SS, TT and FF within 0.8 ps, and both netlists matched the database.

The target failed only on the recovered layout's missing record row, which ``--record`` writes.
