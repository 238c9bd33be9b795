Runs
====

Each run that decided something has a record beside this table. WNS and TNS are setup at SS in mode func, hold is the worst of SS and FF, and area is the synthesized area, in which the eight macros take 11,236 um^2. From r18 on the figures are at the fast grade (888 ps), and r17's at the standard grade (941 ps).

=====  ==========================  ============  ========  ========  ========  ========  =========  ===========  ================================
run    stage reached               commit        WNS (ps)  TNS (ps)  hold      overflow  DRC        area (um^2)  record
=====  ==========================  ============  ========  ========  ========  ========  =========  ===========  ================================
r01    global placement            f9c95c3       -85.5     -493      -15.5     not run   not run    21,307       r01-trial-placement.rst
r02    global placement            77c2150       -41.6     -71.8     -11.3     not run   not run    21,542       r02-placement-after-fixes.rst
r03    global placement            548b5f5       -53.4     -492      -13.4     not run   not run    21,739       r03-placement-after-review-fixes.rst
r04    global placement            a0fb38e       -2.6      -4.7      -13.8     not run   not run    21,599       r04-decoder-timing.rst
r05    routed, whole sign-off      c489059       +25.0     0         +7.4      0         0          21,845       r05-first-routed-signoff.rst
r06    routed, SIGNOFF PASS        4a68a68       +29.7     0         +7.1      0         0          21,845       r06-signoff-pass.rst
r07    routed, partial sign-off    6ea6930       -5.1      -5.1      +5.9      0         not run    21,999       r07-placed-table-copies.rst
r08    routed, SIGNOFF PASS        e6b79c8       +40.3     0         +9.8      0         0          22,014       r08-flip-port-load-enable.rst
r09    routed, flow reports        091c754       +33.1     0         +9.4      0         not run    22,014       r09-hold-delay-cells.rst
r10    routed, flow reports        091c754       +17.2     0         +7.5      0         not run    22,014       r10-calibrated-outline.rst
r11    routed, partial sign-off    2177d34       +25.2     0         +6.8      0         0          22,165       r11-port-wait-deadline.rst
r12    routed, flow reports        cab7942       +20.0     0         +5.0      0         not run    22,176       r12-timer-to-the-cycle.rst
r13    routed, flow reports        cab7942+      +14.2     0         +5.7      0         not run    22,176       r13-small-delay-cells.rst
r14    routed, SIGNOFF PASS        4cdee9c       +35.7     0         +9.7      0         0          22,107       r14-room-rule-signoff.rst
r15    ECO, partial sign-off       84cdaf8       +15.9     0         +9.7      0         not run    22,107       r15-leakage-recovery-trial.rst
r16    routed, SIGNOFF PASS        a85c60c       +23.5     0         +2.0      0         0          22,125       r16-placement-bar-attempts.rst
r17    release, SIGNOFF PASS       5395986       +23.8     0         +9.0      0         0          22,102       r17-release-1.0.rst
r18    routed, flow reports        89c25c4       -8.2      -8.2      +8.2      0         not run    22,110       r18-fast-grade-first-flow.rst
r19    ECO, partial sign-off       32ea1cb       +15.4     0         +8.6      0         not run    22,110       r19-fast-grade-closed.rst
r20    release, SIGNOFF PASS       a9ca7be       +15.4     0         +8.6      0         0          22,110       r20-release-1.1.rst
r21    ECO, power check            f328d0a       +15.3     0         +10.3     0         not run    22,123       r21-macro-clock-gates.rst
r22    ECO, partial sign-off       88dd330       +18.1     0         +9.2      0         not run    22,123       r22-outline-follows.rst
r23    ECO, power check            b4ef35f       +10.7     0         +7.5      0         not run    22,118       r23-register-clock-gates.rst
r24    release, own checks fail    359af7b       +17.9     0         +9.3      0         0          22,118       r24-release-attempt.rst
r25    routed, sign-off fails      8e600a6       +10.6     0         +8.2      0         0          22,118       r25-chain-ends-rewired.rst
r26    release, SIGNOFF PASS       3c80fc9       +17.9     0         +9.3      0         0          22,118       r26-release-1.2.rst
r27    routed, partial sign-off    d5aa93e       +8.6      0         +9.4      0         not run    22,118       r27-unloaded-cells.rst
r28    ECO, own checks             6655e64       +13.5     0         +9.3      0         not run    21,524       r28-decoder-arithmetic.rst
r29    release, SIGNOFF PASS       6655e64       +14.6     0         +8.8      0         0          21,524       r29-release-1.3.rst
r30    release, SIGNOFF PASS       b57ebb8       +12.4     0         +8.1      0         0          21,565       r30-release-1.4.rst
r31    release, SIGNOFF PASS       4b0f427       +12.9     0         +9.2      0         0          21,565       r31-placed-sizing.rst
r32    release, SIGNOFF PASS       589610d       +15.3     0         +9.5      0         0          21,565       r32-placement-repair.rst
=====  ==========================  ============  ========  ========  ========  ========  =========  ===========  ================================
