Speed grade 1.2 GHz
===================

The grade is release 1.0's engine at a core_clk period of 0.833 ns (cfg_clk 1.666 ns) in
the updated kit, on release 1.0's die, pins and pin order. Its limits are those of release
1.0 with the periods, the port budgets at the same shares of the period, and the SRAM
power for IR raised by 1.2 / 1.1. The grade has its own design description
(``design_1200.json``), constraints (``constraints/orache_rast_1200_*.sdc``, periods and
budgets as settings at the top), configuration (``signoff/orache_rast_1200.toml``) and
build folder (``build/grade``, made by ``make grade-TARGET``).

Q0: release 1.0 at 0.833 ns, by end group
-----------------------------------------

Before any change we timed the ECO database of release 1.0 (run K4, commit ``66dc743``)
with the grade's constraints and the updated kit, in the sign-off run R4E's own extraction
(``make grade-end-groups GRADE_END_DB=... END_SPEF=...``, ``flow/end_groups.tcl``). Each
mode and corner is a session of its own. Every timed end goes into one group: the inputs of each
macro group, the clock-gate enables, the registers of each unit and the output ports by
interface. A second table sorts the same ends by their start where a path starts at a
macro or an input port. It counts an end under its worst path only, so a macro's read
paths that are not the worst into their end are not seen there.

Setup at SS, functional mode (27,355 ends; "short" is under the flow's 5 ps margin):

=================================  =====  ========  ========  =======  =====
group                              ends   worst ps  TNS ps    failing  short
=================================  =====  ========  ========  =======  =====
registers: evaluator 1             8,681  -60.1     -2,792.6  116      124
registers: evaluator 0             8,681  -58.6     -2,833.8  132      161
registers: intake                  4,042  -56.3     -5,366.3  221      231
macro inputs: queue regfiles       468    -25.4     -121.9    15       20
registers: core control            792    -24.1     -147.5    9        12
macro inputs: triangle store       264    -21.8     -44.5     3        3
registers: tile queue 0            1,174  -12.2     -12.5     2        5
registers: combine cache           902    -11.6     -11.6     1        2
registers: tile queue 1            1,174  -6.3      -9.4      2        2
clock-gate enables: intake         1      +2.4      0         0        1
registers: triangle store          132    +10.2     0         0        0
macro inputs: depth banks          296    +54.0     0         0        0
macro inputs: combine cache        63     +128.6    0         0        0
registers: register file           438    +132.2    0         0        0
output ports: stamp0_* / stamp1_*  94     +135.4    0         0        0
output ports: tri_* / depth_*      2      +182.9    0         0        0
output ports: scan_out*            8      +215.5    0         0        0
output ports: axi_*                37     +384.2    0         0        0
=================================  =====  ========  ========  =======  =====

By start: the depth banks' read paths -58.6 ps (9 ends), stamp0_ready -10.6 ps (3 ends),
the queue regfiles' reads +2.0 ps, tri_valid +2.4 ps, stamp1_ready +6.0 ps, the triangle
store's reads +394.9 ps.

The worst path of each failing group, with the launch and capture clock at the pins, the
data delay, the wire's share of it and the largest arc:

- Evaluator 1: ``s3_depth_high[31]`` to ``s4_culled[0]`` (depth test and cull), clocks
  255.6 / 211.2 ps, 752.0 ps of data, wire 1%, largest arc 68.3 ps (OA33x2).
- Evaluator 0: depth bank 1 ``rd_out[2]`` to ``s4_mask[3]``, clocks 289.3 / 216.4 ps, the
  macro's 239.8 ps and 549.1 ps of data after it, wire 4%, largest arc 67.5 ps (OR5x1,
  SLVT).
- Intake: ``product_x_copy[14]`` to the x product of plane 1 (plane products), clocks
  262.0 / 217.7 ps, 747.9 ps of data, wire 0%, largest arc 65.8 ps (FAx1).
- Queue regfiles: evaluator 0 ``s3_level[0]`` to queue 0 regfile 1 ``wdata_in[55]`` (push),
  clocks 257.3 / 219.1 ps, 656.6 ps of data, wire 5%, largest arc 58.4 ps (AO21x2, SLVT).
- Core control: ``event_count[20]`` to ``counters[191]``, clocks 268.4 / 228.2 ps, 702.9 ps
  of data, wire 1%, largest arc 47.6 ps (BUFx2).
- Triangle store: ``free_slots[63]`` to ``addr_in[0]`` (free-list pick), clocks 255.8 /
  230.5 ps, 691.3 ps of data, wire 6%, largest arc 44.8 ps (AO332x1, SLVT).
- stamp0_ready: the port to ``u_eval0.u_stamps.head[2]`` against its 375 ps budget,
  364.6 ps of data, wire 2%, largest arc 61.2 ps (OA211x2).

Hold at FF is met in both modes (worst +9.8 ps in evaluator 0), but 68 ends lie under
the flow's 12 ps margin (49 in evaluator 0, 17 in evaluator 1, one each in the intake and
the combine cache). The shift mode gives the same hold table at FF, and its setup is met
by more than 4.7 ns. Hold at SS is met by +28.6 ps or more.

What the table chose:

- The register groups fail by 56 to 60 ps with about 750 ps of logic and 0 to 6% wire, so
  their lever is faster cells on these chains (SLVT and sizing) in a synthesis and a
  repair at 0.833 ns, not placement.
- Of the macro groups, only the triangle store's inputs have read paths with room (+394.9
  ps), so a late clock window fits that macro alone. The queue regfiles' inputs fail by
  25.4 ps while their reads have 2.0 ps, so their clock must stay. The depth banks have
  54 ps on their inputs and fail on their reads, which start from bank 1's clock at
  289.3 ps, 73 ps after the capturing registers: the lever there is an earlier, not a
  later, bank clock.
- The functional-mode scan_out budget (100 ps, which does not scale) keeps +215.5 ps.

Q1: the grade's own build
-------------------------

The grade is built from the released RTL by the released flow with three settings
changed: the period and budgets (the grade's SDC), the updated kit for synthesis and every
layout stage (``FLOW_KIT``: its Liberty without the banned cells, its dont-use list, layer
RC, extraction rules and technology LEF), and the build folder. Die and macro places are
release 1.0's, since ``flow/settings.tcl`` fixes them and the floorplan places the macros
by the same script. The pin placer ran again on the grade's netlist within the same edge
regions, which Q2 corrects.

The levers that Q0 chose come from this build without any further setting:

- Synthesis at 0.833 ns restructures the evaluator and intake chains. The worst register
  path of evaluator 0 carries 670.6 ps of data against 752.0 ps in the release database,
  and the SLVT share of the netlist rises from 11.5% to 13.4% (7.4% less LVT).
- The flow's repair after the clock tree and on global routes sizes the rest.
- The flow's macro clock trim on global routes (``flow/macro_clock_trim.tcl``) brings every
  macro clock that arrives early up to the register mean, which is the late window that
  Q0 asked for at the triangle store. Its clock went from 77.2 ps to 15.7 ps ahead of the
  register mean in five rounds, and the queue regfile clocks, whose read paths have little
  room, from up to 70.1 ps to within 13.7 ps. No macro clock is moved later than the mean.
- Depth bank 1's clock, 73 ps late against its capturing registers in Q0, arrives within
  8.2 ps of its registers' mean in the grade's tree, so the bank reads gain without an
  earlier clock of their own.

=========================  =================  =================  ===============  =========
stage                      setup WNS / TNS    hold WNS           cells            note
=========================  =================  =================  ===============  =========
synthesis                  -111.7 ps          n/a                50,575           tool's own estimate
detailed placement         -20.0 / -56.0 ps   +13.3 ps (SS)      56,169           ideal clocks, 55.2% utilization
clock tree, before repair  -53.8 / -657.3 ps  -49.4 ps           n/r
clock tree, after repair   -0.8 / -0.8 ps     +12.0 ps           n/r
global routes, repaired    +11.2 ps           +10.0 ps           n/r              overflow 0
final, flow extraction     +14.1 ps           +7.4 ps (FF)       61,967           router violations 0
=========================  =================  =================  ===============  =========

Placement to final took 6 min 16 s at eight threads. In the sign-off command's extraction
(run Q1S below) Q1 meets setup at SS by +19.4 ps (evaluator 0, ``s1_b[66]`` to
``s2_2ab[95]``, 670.6 ps of data, wire 0%) and hold at FF by +4.5 ps (combine cache). Every
group by end meets: the queue regfile inputs by +51.3 ps, the triangle store inputs by
+63.1 ps, the depth bank reads by +44.0 ps and stamp0_ready by +39.0 ps.

Hold at FF had 137 ends under the flow's 12 ps margin in the sign-off extraction and 76 in
each mode in the flow's own. That is the release's state before its ECO, so the grade's
routed database goes through the same post-route repair rounds (``make grade-eco``,
``flow/eco.tcl``), which add hold buffers and resize cells on the routed database and
route the changed nets again, until no end is short of the margins:

=====  ==============  =============  =============  ========
round  short of the    cells added    cells resized  nets
       margins (both                                 rerouted
       modes)
=====  ==============  =============  =============  ========
0      152             n/a            n/a            n/a
1      18              75             3              156
2      2               9              0              18
3      0               1              0              2
=====  ==============  =============  =============  ========

After round 3 the flow's own extraction gives setup +14.07 ps at SS and hold +12.07 ps at
FF, every end at or above the margin, with 62,052 cells. The rounds took 38, 37 and 37 s.

Q1S: the sign-off command on Q1
-------------------------------

Before the repair rounds we ran the whole sign-off command on Q1's routed database
(``signoff run signoff/orache_rast_1200.toml``, 49 min). 28 checks passed, among them
slack (setup +19.5 ps, hold +4.4 ps), corners, clocks, electrical, sdc, grid, IR (2.39%
VDD, 2.54% VSS), power (109.6 mW on the workload at 0.833 ns), DRC, LVS, equivalence,
gatesim, mutants and coverage. The record check failed, since the grade had no row in
``runs/signoff.csv`` yet. The configuration had no ``[frozen]`` table at that time.

Q2: release 1.0's pins
----------------------

The grade must take release 1.0's slot in the top. With a ``[frozen]`` table that holds
the grade's outline, ports, pins and pin order to release 1.0's frozen database, the
sign-off command's frozen check failed Q1 (``--only frozen``):

::

  FAIL  frozen       2 of 4 items passed, 230 s
        fail pins: 719 changes: axi_araddr[10] (was M5 89.76 0.0 89.784 0.084, is M7 88.256 0.0 88.288 0.069), ...
        fail pin_order: 681 changes: axi_araddr[10] (was bottom edge after axi_wready, is bottom edge after axi_araddr[11]), ...

The pin placer had placed the grade's pins for the grade's own netlist, within the same
edge regions. The floorplan now copies every pin's layer and shape from release 1.0's
floorplan (``FLOW_PINS_DEF``, ``flow/pins.tcl``) instead of placing them, and the frozen
check passes (4 of 4). The rest of the flow is unchanged.

=========================  ==================  =================  =========  ===============
stage (Q2)                 setup WNS / TNS     hold WNS           cells      note
=========================  ==================  =================  =========  ===============
global routes              -24.4 / -110.2 ps   +1.3 ps            n/r        overflow 0
global routes, repaired    +10.2 ps            +10.9 ps           n/r        overflow 0
routed, round 0            +11.68 ps (SS)      +3.43 ps (FF)      62,773     462 ends short
                                                                             (both modes)
round 1                    n/r                 n/r                62,978     42 short
round 2                    +11.70 ps (SS)      +12.08 ps (FF)     62,999     0 short
=========================  ==================  =================  =========  ===============

Round 1 added 205 hold buffers and resized 14 cells, round 2 added 21 buffers, and no
cell moved. The copied pins cost the grade 2.4 ps of setup against Q1 and left more hold
ends short after routing (462 over both modes against 152), all of which the rounds
repaired. By end group in the flow's extraction, one corner a session (run Q2E), the worst
groups at SS are evaluator 1 (+11.7 ps), the intake (+14.5 ps) and evaluator 0 (+16.5 ps),
the queue regfile inputs meet by +34.9 ps and the triangle store inputs by +63.6 ps; at FF
every end in both modes holds by at least +12.1 ps.

K7: the grade from a clean checkout
-----------------------------------

``make signoff GRADE_SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``3f93d96``
with an empty build folder took 146 min. It built release 1.0's two databases and the
grade, whose netlist and DEF are byte for byte those of Q2, ran the three sign-offs one
after the other, and recorded the grade's figures. Excerpt of the grade's run (K7G):

::

  PASS  frozen       4 of 4 items passed, 510 s
  PASS  mutants      2 of 2 items passed, 466 s
        note: all: 96.7% by the design's own bench alone, which is what binds at a release
        note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  slack        36 of 36 items passed, 482 s
  PASS  lvs          7 of 7 items passed, 758 s
  PASS  drc          3 of 3 items passed, 1381 s
  PASS  power        4 of 4 items passed, 1483 s
  PASS  ir           2 of 2 items passed, 1704 s
  figures: ... synth_cells=50575 cell_area_um2=9853.6 power_mw=109.74 period_ns=0.833 setup_slack_ns=0.021032 hold_slack_ns=0.008728 ...
  SIGNOFF PASS orache_rast_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check had nothing to judge in a run that writes the record. Setup meets by
+21.0 ps (evaluator 0, ``s1_b[66]`` to ``s2_2ab[95]``) and hold by +8.7 ps. IR drop is
1.76% on VDD and 1.37% on VSS, both at the macro clock trim's delay buffers beside the
triangle store, and power on the workload at 0.833 ns is 109.7 mW, of which the macros'
stated power is 84.5 mW. The equivalence check proved all 173 outputs and 13,119 register
next states of the routed netlist equal to the synthesized one. The rtl check proved the
synthesized netlist equal to the RTL at all outputs and at 12,870 of 13,143 register next
states, and left 273 of 40,948 compare points to 64 random runs of 20,000 cycles, as in
release 1.0.

The own checks on the grade, beside its sign-off:

==========================================  ====================================  ============
check                                       figure                                limit
==========================================  ====================================  ============
SLVT share, synthesized / routed            13.4% / 10.1% of cells                35%
idle power over full load                   7.4% (1.915 of 25.899 mW)             15%
core_clk insertion, registers and SRAMs     237.9 ps (227.9 to 262.2)             350 ps
core_clk skew, registers and SRAMs          34.3 ps (registers alone 34.3 ps)     80 ps
cfg_clk insertion, skew                     251.2 ps, 3.0 ps                      420 ps, 80 ps
utilization at placement / final            55.2% / 57.4%                         50 to 58%
scan shift, eight chains                    2,053 bits, 0 wrong                   every bit
control outputs after reset, four-state     none unknown in 400 cycles            none
banned cells, netlist / DEF                 0 / 0                                 none
==========================================  ====================================  ============

The clock figures come from the last repair round's extraction at the updated kit, the
power from the routed netlist running the workload at 0.833 ns with the typical corner.

Hold margin in the two extractions. The flow's own extraction leaves no end under the
12 ps margin at FF (Q2). The sign-off command's extraction of the same database, timed one
corner a session by end group with the project's constraints, gives a worst hold of
+9.9 ps at FF and 62 ends between +9.9 and +12 ps (40 in evaluator 0, 16 in evaluator 1,
3 in tile queue 0, 2 in the intake, 1 in the register file), in both modes alike. Every
end meets hold. The difference comes from the two extractions, which the repair rounds do
not see.

Correction. The +9.9 ps above is the worst hold of the end-group sessions, not the
sign-off's worst. The sign-off's +8.7 ps (K7G, R7) is at FF in both modes on the input
path from ``tri_data[257]`` to ``u_intake.skid_tri[257]$_DFFE_PP_/D``. The end-group
session, which reads the same constraints and extraction in the layout tool with the fast
corner alone, gives that end +14.2 ps. The 5.5 ps lie in the input's reference arrival
at FF, which the two sessions set differently (traced in run B1 below). The run
table's and the README's +8.7 ps stand, and the sentence above holds for register and
macro ends only. The marker ECO's rounds time on sign-off's extraction
(``marker_eco.rst``).

The input's reference arrival at FF (run B1)
--------------------------------------------

The grade's sign-off meets hold at FF by +8.7 ps on ``tri_data[257]`` to
``u_intake.skid_tri[257]$_DFFE_PP_/D``, and the end-group session gave the same end
+14.2 ps. We traced the 5.5 ps to the register that the input budget counts from. Every
port budget of the grade's constraints takes its reference pin from ``at_mean_arrival``,
which picks the register nearest the registers' mean clock arrival while the constraints
are read. Sign-off reads the extraction first. The end-group session
(``flow/corner_session.tcl``, which ``flow/worst_paths.tcl`` shares) read the constraints
on the bare database and the extraction after them. Without wires the mean core_clk
arrival at FF is 88.4 ps, and the register picked there
(``u_eval1.g_slot[5].u_slot.slopes[119]``) arrives 5.8 ps after the true mean once the
extraction is in:

::

  constraints read: core_clk mean 88.4322, reference u_eval1.g_slot[5].u_slot.slopes[119]$_DFF_P_/CLK early 80.6520 late 96.3259, midway +0.0567 from the mean
  extraction read: core_clk mean 141.4143, reference u_eval1.g_slot[5].u_slot.slopes[119]$_DFF_P_/CLK early 135.9010 late 158.5138, midway +5.7931 from the mean

In run B1 we timed the end in the router's timer on the grade's final database of run K10 with
sign-off's ``FF.spef`` and the grade's functional constraints, one fast-corner session
each:

==========================================  ====================================  =========  ========
set-up                                      reference register                    early ps   hold ps
==========================================  ====================================  =========  ========
constraints, then extraction (end groups)   ``u_eval1...slopes[119]``             135.90     +14.19
extraction, then constraints                ``u_queue0.top_register[58]``         129.59     +7.88
constraints first, sign-off's register      ``u_eval0.u_pipe.s2_y[2]``            130.15     +8.44
extraction first, sign-off's register       ``u_eval0.u_pipe.s2_y[2]``            130.15     +8.44
sign-off, run K10 (``timing/func/FF``)      ``u_eval0.u_pipe.s2_y[2]``            130.10     +8.73
==========================================  ====================================  =========  ========

The order alone moves the end by 6.3 ps, and with the register fixed it moves nothing,
so the pick is the whole cause. The router's copy of the helper picks another register
at the mean whose early arrival is 0.56 ps earlier, hence +7.88 ps, and the last 0.3 ps
to sign-off's +8.73 ps is the two timers' delay calculation on the same path. Everything
else on the path is the same in both set-ups:

- the driving cell ``BUFx2_ASAP7_75t_L`` comes from the FF library alone, 0.9 ps on the
  port in both
- no load on the path, hold uncertainty 8 ps, derates 0.95 and 1.05
- the capture clock arrives at 154.1 ps through the FF views of the same buffers
- the same ``FF.spef``, and no reconvergence credit against the reference pin

The end-group and worst-path sessions now read the extraction first
(``flow/corner_session.tcl``). No layout stage reads that file, so no database or view
changes. With the extraction read first the end groups
at FF move only where a port starts or ends the path:

==========================  ================  ================  ========
hold at FF, func            end groups as     extraction first  sign-off
                            recorded above                      (K10)
==========================  ================  ================  ========
worst                       +9.9 ps           +7.9 ps           +8.7 ps
ends under 12 ps            62                156               112
of them from input ports    1                 95                50
==========================  ================  ================  ========

Shift mode gives the same table. The register ends under the margin stay at 61 (62 at
sign-off). Many ``tri_*`` ends lie within a picosecond of the margin, so the router's
earlier register and its own delay calculation put 45 more port ends under it than
sign-off finds. At SS no group comes near its margin. The port groups move by up to
4.4 ps, and ``tri_ready``'s setup by 11.7 ps (+122.2 to +110.5 ps), since an output keeps
the reconvergence credit it shares with its reference register, and that changes with
the register.

The hand-off SDC picks its registers as sign-off does, since ``flow/freeze_sdc.tcl`` reads
the slow SPEF and times it before the constraints. It does so at the slow corner only and
writes the pick as a number, so ``tri_data``'s minimum input delay is 216.4 ps, the slow
early arrival at ``u_intake.plan_offset[75]``. Timed at FF with that file, the end holds
by +94.7 ps with sign-off's extraction and by +102.2 ps in the model check, and 86.2 ps
of that is slow-corner latency, as the integration notes warn ("Hand-off views"). The
boundary's hold margin at FF is sign-off's +8.7 ps, counted from the early FF arrival of
sign-off's reference register at the registers' mean (130.1 ps). The Liberty views are
not affected:

- each model is written in a session of its own corner, and the fast model's late
  clock-to-output at ``tri_ready`` (0 ps clock slew, smallest load) is 288.5 ps against
  288.2 ps flat at FF with the set's fast SPEF and no derates (slow model 528.1 ps)
- the models are written from a copy of the constraints without ``set_driving_cell``
- no hand-off SDC names a library in its ``set_driving_cell`` lines
- ``flow/handoff.tcl`` also reads the constraints before extracting, but a model carries
  no port delay, and the fast model written with sign-off's register fixed is byte for
  byte the released one

Not checked. The ECO rounds (``flow/eco_setup.tcl``) read the constraints on the bare
database as well, with three corners in one session. On the grade's final database with
the last round's extraction their pick sits 2.2 ps after the mean at FF, and the end
shows +13.5 ps there against +11.0 ps with the extraction read first. We did not run the
rounds again. Port paths in the worst-path report of the frozen design came from the same
session and were not timed again.
