Runs
====

Every run that decided something, in order. Slack is setup at the slow corner with the 5%
derates and the uncertainty of the functional SDC, hold at the corner named. Area is
standard-cell area without macros (6,471.8 um2) and taps.

=====  ===========================  ==========  ========  =========  ==========  ==========  =====  ==========  ========================================
run    stage reached                cells       WNS (ps)  TNS (ps)   hold (ps)   overflow    DRC    area (um2)  record
=====  ===========================  ==========  ========  =========  ==========  ==========  =====  ==========  ========================================
S1     synthesis, 4 slots           47,853      -138      n/a        n/a         n/a         n/a    7,233       ``sizing.rst``
P1     detailed placement, 4 slots  52,555      -119.4    -1,359.4   15.9 (SS)   3 edges     n/a    8,512.9     ``placement_counters.rst``
P2     detailed placement, 4 slots  n/r         -2.4      -2.4       13.7 (SS)   16 edges    n/a    8,600       ``placement_counters.rst``
S2     synthesis, 6 and 8 slots     49,249 /    -157 /    n/a        n/a         n/a         n/a    7,618 /     ``sizing.rst``
                                    51,963      -248                                                8,125
M0     mutant baseline              n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``mutant_baseline.rst``
S3     synthesis, 6 slots           49,888      -140      n/a        n/a         n/a         n/a    7,673       ``placement_six_slots.rst``
P3     detailed placement, 6 slots  54,962      -12.7     -14.6      12.7 (SS)   2 edges     n/a    9,104.7     ``placement_six_slots.rst``
M1     mutants, 6 slots             n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``mutant_baseline.rst``
M2     mutants, culling run added   n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``mutant_baseline.rst``
C1     routed, GDS                  63,342      +9.8      0          +4.8 (FF)   0 edges     0      9,827.1     ``first_signoff.rst``
F1     whole sign-off of C1         63,342      +19.1     0          +5.0 (FF)   n/a         820    9,832.9     ``first_signoff.rst``
C2     routed, M7 grid straps       62,012      +12.6     0          +4.7 (FF)   0 edges     0      9,703.7     ``first_signoff.rst``
F2     whole sign-off of C2         62,012      +17.8     0          +2.3 (FF)   n/a         0      9,703.7     ``first_signoff.rst``
B3     throughput probe, workload   n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``sizing.rst``
M3     mutants, review tests        n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``mutant_baseline.rst``
K1     clean rebuild, 101b79f       61,424      +18.1     0          +5.0 (FF)   n/a         0      9,670.1     ``first_signoff.rst``
P4     placement, 54% outline       56,672      -145.0    -1,874.8   14.2 (SS)   3 edges     n/a    9,250.7     ``freeze.rst``
C3     routed, frozen RTL           61,243      +15.1     0          +7.6 (FF)   0 edges     0      9,678.2     ``freeze.rst``
F3     whole sign-off of C3         61,243      +19.1     0          +5.1 (FF)   n/a         0      9,678.2     ``freeze.rst``
K2     clean rebuild, bf3f97f       61,243      +19.1     0          +5.1 (FF)   n/a         0      9,678.2     ``freeze.rst``
M4     mutants, survivor tests      n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``mutant_baseline.rst``
C4     routed, macro clock trim     61,330      +14.9     0          +8.4 (FF)   0 edges     0      9,689.1     ``clock_skew.rst``
T4     sign-off timing of C4        61,330      +20.9     0          +6.2 (FF)   n/a         n/a    9,689.1     ``clock_skew.rst``
K3     clean rebuild, 6c1c9dd       61,330      +20.9     0          +6.2 (FF)   n/a         0      9,689.1     ``freeze.rst``
K3R    whole sign-off of K3,        61,330      +20.9     0          +6.2 (FF)   n/a         0      9,689.1     ``freeze.rst``
       figures recorded
E0     ECO round 0, frozen at the   61,330      +9.0      0          +7.8 (FF)   n/a         0      9,689.1     ``eco.rst``
       updated kit
U0     sign-off timing of E0        61,330      +16.5     0          +5.6 (FF)   n/a         n/a    9,689.1     ``eco.rst``
E1     ECO round 1                  61,433      +9.0      0          +9.9 (FF)   n/a         0      9,697.9     ``eco.rst``
E2     ECO round 2, final           61,450      +9.0      0          +12.1 (FF)  n/a         0      9,699.1     ``eco.rst``
U2     sign-off timing of E2        61,450      +16.5     0          +9.8 (FF)   n/a         n/a    9,699.1     ``eco.rst``
K4     clean rebuild, 66dc743,      61,330      +20.9     0          +6.2 (FF)   n/a         0      9,689.1     ``eco.rst``
       frozen part
K4E    clean rebuild, 66dc743,      61,450      +16.5     0          +9.8 (FF)   n/a         0      9,699.1     ``eco.rst``
       ECO part
R4     release bars, frozen part    61,330      +20.9     0          +6.2 (FF)   n/a         0      9,689.1     ``freeze.rst``
       of K4
R4E    release bars, ECO part of    61,450      +16.5     0          +9.8 (FF)   n/a         0      9,699.1     ``release.rst``
       K4
H4     hand-off views of K4, both   61,330 /    n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       sets                         61,450
K5     clean rebuild, 9bb7870,      61,330 /    +20.9 /   0          +6.2 /      n/a         0      9,689.1 /   ``release.rst``
       both parts and hand-off      61,450      +16.5                +9.8 (FF)                      9,699.1
Q0     release ECO database at      61,450      -60.1     -11,340.1  +9.8 (FF)   n/a         n/a    9,699.1     ``speed_grade.rst``
       0.833 ns, by end group
V1     model check, release 1.0     n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``doc/integration.rst``
       views
Q1     grade routed, own pins       61,967      +14.1     0          +7.4 (FF)   0 edges     0      9,748.2     ``speed_grade.rst``
Q1S    whole sign-off of Q1         61,967      +19.5     0          +4.4 (FF)   n/a         0      9,748.2     ``speed_grade.rst``
Q2     grade routed, release pins,  62,999      +11.7     0          +12.1 (FF)  0 edges     0      9,853.6     ``speed_grade.rst``
       two repair rounds
K7     clean rebuild, 3f93d96,      61,330 /    +20.9 /   0          +6.2 /      n/a         0      9,689.1 /   ``release.rst``
       release 1.0 parts            61,450      +16.5                +9.8 (FF)                      9,699.1
K7G    clean rebuild, 3f93d96,      62,999      +21.0     0          +8.7 (FF)   n/a         0      9,853.6     ``speed_grade.rst``
       1.2 GHz grade
H7     hand-off views of K7, three  n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       sets, model checks
R7     release bars, grade part of  62,999      +21.0     0          +8.7 (FF)   n/a         0      9,853.6     ``release.rst``
       K7
MR1    patched bench, released RTL  n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``marker_eco.rst``
MB1    bench, mutants, coverage,    n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``marker_eco.rst``
       patched copy
X1     grade final in sign-off's    62,999      +18.1     0          +9.9 (FF)   n/a         n/a    9,853.6     ``marker_eco.rst``
       extraction, layout tool
M0     marker ECO netlist, 1.1 GHz  61,495      +15.9     0          -10.5 (FF)  0 edges     0      9,705.2     ``marker_eco.rst``
M1     marker ECO 1.1 GHz, round 1  61,556      +15.9     0          +12.1 (FF)  0 edges     0      9,710.5     ``marker_eco.rst``
N0     marker ECO netlist, 1.2 GHz  63,042      +18.1     0          -4.3 (FF)   0 edges     0      9,859.6     ``marker_eco.rst``
N1     marker ECO 1.2 GHz, round 1  63,130      +18.1     0          +12.1 (FF)  0 edges     0      9,866.4     ``marker_eco.rst``
H8     hand-off views, M1 and N1,   n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``marker_eco.rst``
       model checks
K8     clean rebuild, ae28a0a,      61,330 /    +20.9 /   0          +6.2 /      n/a         0      9,689.1 /   ``marker_eco.rst``
       frozen and ECO parts         61,450      +16.5                +9.8 (FF)                      9,699.1
K8M    sign-off of the 1.1 GHz      61,556      +16.5     0          +11.8 (FF)  n/a         0      9,710.5     ``marker_eco.rst``
       marker ECO on K8's build
K8N    partial sign-off of the      63,130      +21.1     0          +10.4 (FF)  n/a         n/r    9,866.4     ``marker_eco.rst``
       1.2 GHz marker ECO, K8
N1S    whole sign-off of N1,        63,130      n/r       n/r        n/r         n/a         n/r    9,866.4     ``marker_eco.rst``
       stopped out of memory
K9     clean rebuild, 99da581,      61,330 /    +20.9 /   0          +6.2 /      n/a         0      9,689.1 /   ``marker_eco.rst``
       frozen, ECO, grade; cut      61,450 /    +16.5 /              +9.8 /                         9,699.1 /
       off by a shutdown            62,999      +21.0                +8.7 (FF)                      9,853.6
H9     hand-off views of K9, five   n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``marker_eco.rst``
       sets, model checks
K10    clean rebuild, 99da581, all  61,330 /    +20.9 /   0          +6.2 /      n/a         0      9,689.1 /   ``marker_eco.rst``
       five sign-offs; frozen,      61,450 /    +16.5 /              +9.8 /                         9,699.1 /
       ECO and grade parts          62,999      +21.0                +8.7 (FF)                      9,853.6
K10M   1.1 GHz marker ECO in K10,   61,556      +16.5     0          +11.8 (FF)  n/a         0      9,710.5     ``marker_eco.rst``
       release bars
K10N   1.2 GHz marker ECO in K10,   63,130      +21.1     0          +10.4 (FF)  n/a         0      9,866.4     ``marker_eco.rst``
       row recorded
R10N   release bars, 1.2 GHz        63,130      +21.1     0          +10.4 (FF)  n/a         0      9,866.4     ``marker_eco.rst``
       marker ECO on K10's build
H10    hand-off views of K10, five  n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``marker_eco.rst``
       sets, model checks
B1     boundary hold of the grade   n/a         n/a       n/a        +8.7 (FF)   n/a         n/a    n/a         ``speed_grade.rst``
       traced at FF, K10's build
D1     compact derivative, place    56,169      -10.0     -24.4      +12.6 (SS)  1 edge      n/a    9,228.5     ``compact.rst``
       at density 0.74
D1     global route after the tree  n/r         +9.8      0          +8.4        0 edges     n/a    n/r         ``compact.rst``
D1E    derivative's repair rounds,  62,351      n/r       0          n/r         n/a         0      9,772.2     ``compact.rst``
       round 3 final
D1S    derivative's sign-off, row   62,351      +24.0     0          +9.6 (FF)   n/a         0      9,772.2     ``compact.rst``
       recorded
CI12   make ci, 15 steps, clean     n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       clone of bed63cc
K11    clean rebuild, 2a68ec7, all  n/a         n/a       n/a        n/a         n/a         0      n/a         ``release.rst``
       six sign-offs, release 1.2
       unchanged from K10
K11D   compact derivative in K11,   62,351      +24.0     0          +9.6 (FF)   n/a         0      9,772.2     ``release.rst``
       release bars
H11    hand-off views of K11, six   n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       sets, model checks
CI13   make ci, 15 steps, clean     n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       clone of 4018a31
CI14   make ci alone, 15 steps,     n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       clean clone of 4018a31
CI15   make ci alone, 15 steps,     n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       clean clone of 1aed33f
CI16   make ci, 15 steps, clean     n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       clone of 9bd6234
L1     repaired RTL, frozen,        62,475      +19.3     0          +5.9 (FF)   0 edges     0      9,785.6     ``rtl_repair.rst``
       working build of 47ad02f
L1E    repaired RTL, ECO            62,583      +15.5     0          +9.6 (FF)   n/a         0      9,793.8     ``rtl_repair.rst``
L1G    repaired RTL, 1.2 GHz grade  63,906      +21.9     0          +5.9 (FF)   0 edges     0      9,962.1     ``rtl_repair.rst``
L1M    marker ECO at 1.1 GHz,       62,693      +9.2      0          +12.0 (FF)  n/a         0      9,804.8     ``rtl_repair.rst``
       repaired RTL
L1N    marker ECO at 1.2 GHz,       64,015      +15.9     0          +6.9 (FF)   n/a         0      9,973.8     ``rtl_repair.rst``
       repaired RTL
L1D    repaired RTL, compact        64,384      +28.1     0          +6.4 (FF)   0 edges     0      9,926.2     ``rtl_repair.rst``
       derivative
K12    clean rebuild, 47ad02f, all  n/a         n/a       n/a        n/a         n/a         0      n/a         ``release.rst``
       six, flows only
H12    hand-off views of K12, six   n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       sets
CI17   make ci alone, 15 steps,     n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       clean clone of 448a537
W1     bench on an emulated VX0     n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``bench_gaps.rst``
       fault, 2decd58
W1S    sign-off's bench checks,     n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``bench_gaps.rst``
       five configurations
W1C    bench logs with and without  n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``bench_gaps.rst``
       dead-assignment pass
CI19   make ci alone, 15 steps,     n/a         n/a       n/a        n/a         n/a         n/a    n/a         ``release.rst``
       clean clone of 1710b1f
=====  ===========================  ==========  ========  =========  ==========  ==========  =====  ==========  ========================================

From C1 on, slack is the worst over the slow, typical and fast corners and both modes, in
the flow's own extraction for C runs and in the sign-off command's for F runs. The DRC
count of C runs is the router's own, and of F runs the sign-off deck's markers. M2 caught
29 of 30 mutants over all modules and 15 of 20 in control logic.

Synthesis WNS is the synthesis tool's own figure before any repair and with its wire
estimate; it is not comparable with the placed figures. Hold at placement is read at the
slow corner with ideal clocks; the fast-corner hold check needs the clock tree. P2's cell
count was not recorded (n/r) before the next run overwrote its report, and its area is
taken from its utilization of 55.3%.

Q runs are the 1.2 GHz grade's trials in the updated kit at 0.833 ns (``speed_grade.rst``):
Q0 times release 1.0's ECO database with the grade's constraints in the sign-off run R4E's
extraction, and its TNS is the sum over the failing end groups. V1 is the model check of
release 1.0's hand-off views.

E runs are the ECO's rounds on the frozen routed database of ``46438e4`` in the updated kit,
timed in the ECO's own extraction with the updated rules; U runs are the sign-off command's
timing of the same databases with the ECO configuration. Their DRC count is the router's
own, and an incremental global route reports no overflow.

MR1 runs the patched bench's fault tests on the released RTL, and MB1 the sign-off
command's bench, mutant and coverage checks on the patched copy. X1 times the grade's
final database of K7 in the layout tool with four extractions, of which the table gives
sign-off's (``marker_eco.rst``). M and N runs are the marker ECO at 1.1 and 1.2 GHz on the
working build of commits ``0f03229`` to ``bae8f4d``, whose ECO stages are those of the
later commits, timed in OpenROAD's extraction as sign-off extracts. H8 wrote their
hand-off views.

K9 and K10 are ``make signoff MARKER_SIGNOFF_FLAGS=--release
MARKER_1200_SIGNOFF_FLAGS=--record`` from clean checkouts of commit ``99da581``. K9 was cut
off in its fourth sign-off when the machine was shut down, which also emptied its build
folder; K10 ran all five. K10M and K10N are K10's two marker-ECO sign-offs, R10N the
release bars on the 1.2 GHz marker ECO after K10, and H9 and H10 the hand-off views of
each run's build.

B1 times the grade's final database of K10 at FF with the sign-off run's extraction, one
set-up a session (``speed_grade.rst``). D runs are the compact derivative on the working
build of commit ``a4c4385`` (D1 its only placement and routing trial, D1E its repair
rounds, D1S its sign-off with ``--record``, whose row commit ``2a68ec7`` holds). CI12 is
``.ci/run`` with an empty home folder on a clean clone of ``bed63cc``, beside D1S. K11 is
``make signoff COMPACT_SIGNOFF_FLAGS=--release`` from a clean checkout of ``2a68ec7``, K11D its
sign-off of the derivative, H11 the hand-off views of its build, and CI13 and CI14 ``.ci/run`` on a
clean clone of ``4018a31``, beside K11 and alone. CI15 ran alone on ``1aed33f``.

L runs are release 1.4's six databases, rebuilt from the repaired RTL on the working
build with the flow files of ``47ad02f`` and signed off one at a time with ``--record``
(L1 the frozen design, L1E its ECO, L1G the grade, L1M and L1N the marker ECOs, L1D the
derivative; ``rtl_repair.rst``). Their slack is the sign-off's, over both modes. CI16 is
``.ci/run`` on a clean clone of ``9bd6234`` beside L1's first sign-off. K12 ran the same
flows, without sign-offs, on a clean checkout of ``47ad02f``, H12 wrote the hand-off views
of its build, and CI17 is ``.ci/run`` alone on a clean clone of ``448a537``.

W runs test the bench against faults that had passed it (``bench_gaps.rst``): W1 runs the
bench on a copy of the RTL with a fault emulated, W1S sign-off's bench, coverage and
mutant checks on ``2decd58`` with five configurations, and W1C the bench built with and without the
simulator's dead-assignment pass. CI19 is ``.ci/run`` alone on a clean clone of
``1710b1f``.
