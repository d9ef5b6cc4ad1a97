Speed grade 1.2 GHz
===================

The grade is release 1.0's engine at a core_clk period of 0.833 ns (cfg_clk 1.666 ns) in
the updated kit, on release 1.0's die, pins and pin order. Its limits are those of release
1.0 with the periods, the port budgets at the same shares of the period, and the SRAM
power for IR raised by 1.2 / 1.1. The grade has its own design description
(``design_1200.json``), constraints (``constraints/orache_rast_1200_*.sdc``, periods and
budgets as settings at the top), configuration (``signoff/orache_rast_1200.toml``) and
build folder (``build/grade``, made by ``make grade-TARGET``).

T0: release 1.0 at 0.833 ns, by end group
-----------------------------------------

Before any change we timed the ECO database of release 1.0 (run K4, commit ``66dc743``)
with the grade's constraints and the updated kit, in the sign-off run R4E's own extraction
(``make grade-end-groups END_DB=... END_SPEF=...``, ``flow/end_groups.tcl``). Each mode
and corner is a session of its own. Every timed end goes into one group: the inputs of each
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
clock-gate enables (worst, intake) 1      +2.4      0         0        1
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

The worst path of each failing group (launch and capture clock at the pins, data delay,
wire share, largest arc):

=============================  =============================================  =========================================  ======================
group                          path                                           clocks and data                            largest arc
=============================  =============================================  =========================================  ======================
evaluator 1                    ``s3_depth_high[31]`` to ``s4_culled[0]``       255.6 / 211.2 ps, 752.0 ps, wire 1%        68.3 ps OA33x2
                               (depth test and cull)
evaluator 0                    depth bank 1 ``rd_out[2]`` to ``s4_mask[3]``    289.3 / 216.4 ps, 549.1 ps after the       67.5 ps OR5x1 (SLVT)
                                                                              macro's 239.8 ps, wire 4%
intake                         ``product_x_copy[14]`` to the x product of      262.0 / 217.7 ps, 747.9 ps, wire 0%        65.8 ps FAx1
                               plane 1 (plane products)
queue regfiles                 evaluator 0 ``s3_level[0]`` to queue 0          257.3 / 219.1 ps, 656.6 ps, wire 5%        58.4 ps AO21x2 (SLVT)
                               regfile 1 ``wdata_in[55]`` (push)
core control                   ``event_count[20]`` to ``counters[191]``        268.4 / 228.2 ps, 702.9 ps, wire 1%        47.6 ps BUFx2
triangle store                 ``free_slots[63]`` to ``addr_in[0]``            255.8 / 230.5 ps, 691.3 ps, wire 6%        44.8 ps AO332x1 (SLVT)
                               (free-list pick)
stamp0_ready                   port to ``u_eval0.u_stamps.head[2]``            budget 375 ps, 364.6 ps, wire 2%           61.2 ps OA211x2
=============================  =============================================  =========================================  ======================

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
