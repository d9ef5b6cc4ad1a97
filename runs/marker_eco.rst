Marker ECO
==========

Release 1.1 left a fault at the depth-update interface to the top: a tag-0 marker that the
depth unit still holds when a second core reset ends is taken for the new one, and a flip
marker of a clear before a core reset can end the wait of the first clear after it. The
marker ECO adds a 4-bit reset generation to every marker word (``doc/specification.rst``,
"Marker ECO") on the two databases of the updated kit: release 1.0's ECO database at
1.1 GHz (level ``marker``) and the 1.2 GHz grade (level ``marker_1200``). The frozen
database of the installed kit gets no ECO.

The released RTL, bench and scripts are unchanged and still build release 1.1. The change
is two patches in ``eco/marker/`` that ``make marker-src`` applies to a copy in
``build/marker/src``: ``rtl.patch`` (50 changed lines in four files) and ``bench.patch``
(the bench's depth unit copies the generation, the model predicts it, the workaround that
reset the bench's depth unit behind a second core reset is gone, and seven directed tests
sit in four of the twelve bench entries).

The fault on the released RTL
-----------------------------

``make marker-released`` builds the patched bench on the released RTL and runs the four
directed tests that reproduce the fault. Each fails there on more than the generation bits
that the released RTL does not send (run MR1, commit ``bae8f4d``)::

  FAILS as expected  marker_resets: 114 errors, 102 of them beside the generation bits
  FAILS as expected  marker_held: 59 errors, 27 of them beside the generation bits
  FAILS as expected  marker_flips: 41 errors, 31 of them beside the generation bits
  FAILS as expected  marker_edges: 106 errors, 81 of them beside the generation bits

Typical lines::

  ERROR ... update of block (38,46) region 0 depth 0x1000 formed in clear period 2 taken as
    current in period 4: the epoch returned to 0 before the markers came back
  ERROR ... marker resets, 2 in a row: STALE_COUNT rose by 0, expected 32 for the updates
    formed before the core reset
  ERROR ... missing quad (1216,736) ... Flow bound 0xffff ...
  ERROR ... marker flips: the second CLEAR after the core reset finished (STATUS
    0x000000c6) with only the returns of the clear before the reset taken

The other three directed tests (a marker in a stamp queue at the reset, a cfg reset alone,
the depth unit reset with the core and with both resets) fail on the released RTL only on
the generation bits, as the released RTL has no fault in those cases. CI runs this target
on every landing.

On the patched copy the sign-off command's bench, coverage and mutant checks pass with the
patched design description (run MB1, ``make marker-bench``): 12 of 12 runs in 75 s with
the build, line and branch coverage 100% / 100%, mutants 30 of 30 and 19 of 20. The one
control survivor is mutant 98, the term that is always true after a reset, which survives
the released RTL too (``mutant_baseline.rst``).

The ECO netlist
---------------

No tool computes a functional patch, so ``flow/marker_cones.py`` takes the cones from the
patched RTL's own synthesis in the updated kit (at 0.909 ns and at 0.833 ns) and
``flow/marker_eco.tcl`` puts them into each base database:

- The points are listed in ``eco/marker/points.txt``: the registers whose next state the
  change alters (``markers_out[1:0]`` and ``update_flush`` of the core control) and the
  eight stamp outputs of bits 49:46. Registers that the base lacks are new and are traced
  too: four generation flops, the take stage's generation match and the two flops of the
  new cfg_rst_n synchronizer on core_clk.
- Each cone is traced back through the synthesized logic to registers, macros, ports and
  ties. Register names are the synthesized ones and match the base's, so the released
  registers are found by name. Buffers of the synthesized netlist are left out, and large
  inverters are taken at size 2, since a cone drives few loads.
- A new cell that reads a released register takes the copy of its output that the
  register's buffer tree brings nearest. The first trial read the core reset
  synchronizer's own output, whose slew then broke its limit on 12 pins, and setup fell
  to -41.9 ps on 256 ends of the reset tree.
- The new flops are scan flops like the rest. Each takes the clock leaf and the scan enable
  leaf of the nearest released flop, and goes ahead of the nearest core_clk flop whose scan
  input comes straight from another flop, by moving that one scan input. No chain gains an
  end or a lockup latch. The ECO writes its own chain report, traced back from each scan
  output.
- The released cells that lost every load are removed and named in the ``[frozen]``
  exceptions: the return match's old cone (16 cells at 1.1 GHz, 17 at 1.2 GHz).
- New cells start at the mean of the pins they connect to and are legalized with every
  released cell locked. The changed nets are routed again.

=======================================  ==============  ==============
ECO netlist stage                        ``marker``      ``marker_1200``
=======================================  ==============  ==============
cells copied from the synthesis          50              49
new flops (in the copied count)          7               7
input buffers on depth_data[41:38]       4               4
cells added                              61              60
released cells removed                   16              17
released cells moved                     0               0
nets routed again                        108             112
router violations                        0               0
=======================================  ==============  ==============

.. image:: marker_eco.png
   :alt: the 1.1 GHz marker-ECO database with its macros and the cells the ECO added

The 1.1 GHz marker-ECO database with only the macros (blue) and the cells the ECO added
(red), drawn by ``make marker-marker-picture``; K10's build gives the same image byte for
byte.

Timing in sign-off's extraction
-------------------------------

The grade's rounds met the flow's 12 ps hold margin in the layout tool's extraction and
left 62 ends under it in sign-off's. Timing the grade's final database with the same
constraints in the layout tool shows the cause (run X1, on K7's build):

====================================================  ===========  ==========  ===========
extraction read by the timer                          setup SS     hold FF     ends short
====================================================  ===========  ==========  ===========
layout tool, as the grade's rounds                    +11.70 ps    +12.08 ps   0
layout tool, cut layers given the kit's via values    +11.70 ps    +12.08 ps   0
sign-off's own ``SS.spef`` of run K7                  +18.10 ps    +9.90 ps    75
OpenROAD from the DEF with the kit's via values       +18.10 ps    +9.90 ps    75
====================================================  ===========  ==========  ===========

The layout tool's extraction is not sign-off's (``tools/README.rst``), and setting the via
resistances in it changes nothing. OpenROAD, reading the DEF with the via values that
sign-off sets, gives sign-off's figures exactly. The marker ECO's rounds therefore read
that extraction (``flow/marker_extract.tcl``) in their repair and in both modes' reports,
and repair to the flow's margins in the extraction that the sign-off uses.

Each round repairs the limits, setup and hold in functional mode from the last extraction,
extracts again, and repairs hold in shift mode (``flow/marker_repair.tcl``).

==============================  =====================  =====================
step                            ``marker``             ``marker_1200``
==============================  =====================  =====================
round 0, the ECO netlist        setup +15.9 ps,        setup +18.1 ps,
                                hold -10.5 ps, 6 miss  hold -4.3 ps, 3 miss
                                and 68 short           and 88 short
round 1, functional             56 buffers added,      80 buffers added,
                                25 cells resized       10 cells resized
round 1, shift                  5 buffers added        8 buffers added
after round 1, both modes       setup +15.9 ps,        setup +18.1 ps,
                                hold +12.08 ps, none   hold +12.08 ps, none
                                short                  short
==============================  =====================  =====================

Round 0's report lists its worst hold ends at the slow corner only. They are the scan
inputs behind the new flops (``u_combine.write_data[24]`` follows a generation flop at
+0.4 ps), so the new scan hops are the likely misses at FF, which the report does not
list by end. No released cell moved in any round.

Clean rebuild K8
----------------

Run K8 is ``make signoff MARKER_SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``ae28a0a``. It rebuilt release 1.1's frozen, ECO and grade databases byte for byte as K7
built them, and both marker-ECO databases byte for byte as M1 and N1 (DEF and netlist),
so the working build's figures above stand for them.

=========================================  ================================================
part of K8                                 result
=========================================  ================================================
frozen database, whole sign-off            SIGNOFF PASS, 29 checks with the record, 44 min
frozen database, own checks                all pass (idle 7.3%, scan 2,053 bits, 0 wrong)
ECO database, whole sign-off               SIGNOFF PASS, 30 checks with the record
ECO database, own checks                   all pass (idle 7.3%, insertion 239.3 / 238.6 ps)
grade, whole sign-off                      not run: its target stopped at the kit's stamp,
                                           which the ECO's target wrote at the same moment
marker-ECO databases, flows                built, each closing in one round
marker-ECO sign-offs, side by side         stopped about 20 minutes in, when the machine ran
                                           out of memory (two sign-offs and two sets of own
                                           checks)
=========================================  ================================================

Both faults are in ``make signoff`` itself. Each stamp now writes its own temporary file
(commit ``a3f463d``). Two sign-offs with their own checks need more than the machine's
47 GB near their peak, although they read 33 GB early on, so ``make signoff`` now runs one
sign-off at a time (commit ``8111e61``). Runs K9 and K10 used the corrected target
("Clean runs K9 and K10").

Sign-off
--------

Run K8M is ``signoff run signoff/orache_rast_marker.toml --record`` on K8's build, alone
after the 1.2 GHz run beside it had been stopped to keep memory free (44 min)::

  PASS  frozen       6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... synth_cells=50349 cell_area_um2=9710.5 power_mw=100.49 period_ns=0.909
    setup_slack_ns=0.016544 hold_slack_ns=0.011779 ...
  SIGNOFF PASS orache_rast_marker: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup meets by +16.5 ps (``u_eval1.u_pipe.s3_depth_high[31]`` to ``s4_culled[0]``, as in the
base) and hold by +11.8 ps. The new stamp outputs meet their budget with +170 ps
(``stamp1_data[46]``). Equivalence proved all 173 outputs and 13,126 register next states
of the ECO netlist equal to the patched RTL's synthesis, and the rtl check proved the
synthesis equal to the patched RTL at all outputs and 12,877 of 13,150 next states, with
272 compare points left to random runs as in release 1.0. The frozen check reports no
change of ports, pins, pin order, outline or placement, and no excepted name that matches
no change. IR drop is 1.49% on VDD and 1.48% on VSS, DRC and LVS are clean, gatesim passes
every run on both netlists, and the ECO's figures are 122 cells added, 25 resized, 16
removed, 0 moved and 283 nets routed again. The run wrote the level's row to
``runs/signoff.csv``.

Before run K10 (below), the 1.2 GHz configuration had no whole sign-off. Its first run (N1S), beside the 1.1 GHz one
on the working build, and its run in K8 were both stopped when the machine ran out of memory,
and the third, beside K8M, by us at 4 GB free. Those runs and run K8N, ``signoff run
signoff/orache_rast_1200_marker.toml --only equiv,rtl,slack,...`` on K8's build, passed
the checks below; none ran drc, lvs, gatesim, mutants, power or ir, and no run recorded
the level's row::

  K8N   setup +21.1 ps at SS, hold +10.4 ps at FF, both modes (from the slack check's
        reports, since the run had not ended when this record was written)
  K8N   PASS  frozen       6 of 6 items passed
  K8N   PASS  equiv        6 of 6 items passed
  K8N   PASS  slack        36 of 36 items passed
  K8N   PASS  rtl          7 of 7 items passed
  K8N   PASS  electrical   13 of 13 items passed
  K8N   PASS  corners      17 of 17 items passed
  N1S   PASS  lock, size, design, structure, placement, bench, coverage, grid, crossings

Own checks
----------

On the working build's M1 and N1, which K8 rebuilt byte for byte (K8's own runs of the
same checks were stopped with its marker sign-offs after the clock tree). The clean run
K10 ran them again beside its marker sign-offs and gave the same figures:

==========================================  ========================  ========================  ============
check                                       ``marker``                ``marker_1200``           limit
==========================================  ========================  ========================  ============
SLVT share, synthesized / routed            11.5% / 8.5%              9.7% / 10.1%              35%
idle power over full load                   7.4% (1.720 of 23.304     7.5% (1.920 of 25.632     15%
                                            mW)                       mW at 0.833 ns)
core_clk insertion, skew                    240.2 ps, 39.3 ps         237.6 ps, 38.0 ps         350, 80 ps
cfg_clk insertion, skew                     236.6 ps, 4.6 ps          248.8 ps, 3.1 ps          420, 80 ps
utilization at placement / final            54.9% / 56.9%             55.2% / 57.5%             50 to 58%
scan shift, eight chains                    2,070 bits, 0 wrong       2,070 bits, 0 wrong       every bit
control outputs after reset, four-state     none unknown in 400       none unknown in 400       none
                                            cycles (patched RTL)      cycles (patched RTL)
banned cells, netlist / DEF                 0 / 0                     0 / 0                     none
ECO changes (added, resized, removed,       122, 25, 16, 0            148, 10, 17, 0            removed as
moved)                                                                                          excepted
==========================================  ========================  ========================  ============

The clock tree counts 12,857 core_clk sinks, the base's 12,850 and the seven new flops.

Clean runs K9 and K10
---------------------

Run K9 was ``make signoff MARKER_SIGNOFF_FLAGS=--release MARKER_1200_SIGNOFF_FLAGS=--record``
from a clean checkout of commit ``99da581``, the first clean run of the corrected target.
It rebuilt release 1.1's three databases byte for byte as K7 built them (the same checksum
of each final database) and both marker-ECO databases byte for byte as K8 built them (DEF
and netlist), and passed three whole sign-offs with their own checks:

=========================================  ================================================
part of K9                                 result
=========================================  ================================================
frozen database, whole sign-off            SIGNOFF PASS, 29 checks, record 23 of 23
frozen database, own checks                all pass (idle 7.3%, 1.689 of 23.039 mW; core_clk
                                           232.5 / 38.0 ps, cfg_clk 232.6 / 4.4 ps; scan
                                           2,053 bits, 0 wrong)
ECO database, whole sign-off               SIGNOFF PASS, 30 checks, record compared
ECO database, own checks                   all pass (idle 7.3%, 1.717 of 23.549 mW; core_clk
                                           239.3 / 37.1 ps; 0 banned instances)
grade, whole sign-off                      SIGNOFF PASS, 30 checks, record 23 of 23 (setup
                                           +21.0 ps, hold +8.7 ps, 109.74 mW, 9,853.6 um2)
grade, own checks                          all pass (idle 7.4%, 1.915 of 25.899 mW; core_clk
                                           237.9 / 34.3 ps; cfg_clk 251.2 / 3.0 ps)
1.1 GHz marker ECO, release bars           cut off about 25 minutes in, when the machine
                                           was shut down
1.2 GHz marker ECO                         not started
=========================================  ================================================

Beside K9's grade sign-off, ``make handoff THREADS=4`` on K9's build (run H9, 20 min) wrote
all five view sets: 10 of 10 SDC read-backs and 5 of 5 model checks passed, with the same
largest differences as H7 and H8, and every view file came out byte for byte as H7 and H8
wrote it except the GDS files, which differ only in their library and structure date
records. The shutdown took K9's build and logs with it; its figures above were read from
its reports while it ran.

Run K10 is the same command from a clean checkout of the same commit, started again after
the shutdown with an empty build. It ended with status 0 in 2 h 44 min, each sign-off
alone and each with its own checks beside it; the flows of the grade, the ECO and both
marker ECOs ran beside the frozen sign-off and ended 25 minutes after the start:

=========================================  ==============================================  ========
part of K10                                result                                          time
=========================================  ==============================================  ========
frozen database, whole sign-off            SIGNOFF PASS, 29 checks, record 23 of 23        27 min
ECO database, whole sign-off               SIGNOFF PASS, 30 checks, record 23 of 23        35 min
grade, whole sign-off                      SIGNOFF PASS, 30 checks, record 23 of 23        36 min
1.1 GHz marker ECO with the release bars   SIGNOFF PASS, 30 checks, record 23 of 23        24 min
(K10M)                                     against K8M's row
1.2 GHz marker ECO, ``--record`` (K10N)    SIGNOFF PASS, 29 checks, row written            32 min
own checks, all five databases             all pass                                        beside
=========================================  ==============================================  ========

The own checks gave K9's figures on release 1.1's three databases and the figures of the
table above ("Own checks") on the two marker-ECO databases, which therefore now stand as
run K10's. The ECO-changes check also counts 275 and 307 nets routed again over the
ECO's three routing stages.

K10 is the first clean run that passed all five configurations. Its databases could not be
compared byte for byte with K7's and K8's, whose checksums went with K9's build; its record
checks compare every recorded figure of the frozen, ECO and grade databases with K7's rows
and of the 1.1 GHz marker ECO with K8M's, and all 23 of each matched. K10's checksums
(``md5sum`` of the final databases in the build folder) are kept here for the next clean
run:

=========================  ================================  ================================
database                   DEF                               netlist
=========================  ================================  ================================
frozen                     b9a075345667bf594d9a6b6a9d4ec78c  5900ae1261d900a917015515b283a33f
ECO                        5dca8bb76907e59f5f70b5d0ac32df6d  a54b4d9487be5d0b0299f68ef56b4535
1.2 GHz grade              37e2e743643fbbcba086d46e9cd27e53  dda4657723dc5af61a07349700cc3b9c
1.1 GHz marker ECO         559a65df29ae096c0f403ade9c1b7ab0  39b9b7924df90ac02941e62c7212e9b2
1.2 GHz marker ECO         d81f2acd0a0d541e98b945127f931815  1fd1c38060bd405b983037f4800222f3
=========================  ================================  ================================

Excerpt of K10M, the 1.1 GHz level with the release bars (times in seconds from its start;
file paths shortened)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  slack        36 of 36 items passed, 332 s
  PASS  mutants      2 of 2 items passed, 334 s
        note: survivor 9 (all): orache_depth_store.sv:57: u_core_ctrl.clear_start stuck at 1 ...
        note: survivor 98 (control): orache_core_ctrl.sv:126: '~command_ack' stuck at 1 ...
        note: survivor 107 (control): orache_tile_queue.sv:174: u_queue0.top_from_ram stuck at 1 ...
  PASS  frozen       6 of 6 items passed, 362 s
  PASS  lvs          7 of 7 items passed, 568 s
  PASS  equiv        6 of 6 items passed, 1128 s
  PASS  drc          3 of 3 items passed, 1131 s
  PASS  gatesim      24 of 24 items passed, 1149 s
  PASS  ir           2 of 2 items passed, 1390 s
  PASS  rtl          7 of 7 items passed, 1458 s
  PASS  sdc          21 of 21 items passed, 1465 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  figures: ... synth_cells=50349 cell_area_um2=9710.5 power_mw=100.49 period_ns=0.909
    setup_slack_ns=0.016544 hold_slack_ns=0.011779 ...
  SIGNOFF PASS orache_rast_marker: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the release bars the mutant check counts the design's own bench alone: 29 of 30
(96.7%) over all modules and 18 of 20 (90%) in control logic, against bars of 85% and
70%. The survivors are those of release 1.1 (mutant 107 of the patched RTL is mutant 106 of the
released one, on the same line), and line and branch coverage are 100% by the design's bench
alone. The figures equal K8M's.

Excerpt of K10N, the 1.2 GHz level with its row written::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  coverage     3 of 3 items passed, 219 s
  PASS  mutants      2 of 2 items passed, 353 s
  PASS  slack        36 of 36 items passed, 368 s
  PASS  frozen       6 of 6 items passed, 414 s
  PASS  lvs          7 of 7 items passed, 624 s
  PASS  gatesim      24 of 24 items passed, 1197 s
  PASS  drc          3 of 3 items passed, 1198 s
  PASS  equiv        6 of 6 items passed, 1230 s
  PASS  ir           2 of 2 items passed, 1535 s
  PASS  rtl          7 of 7 items passed, 1558 s
  PASS  sdc          21 of 21 items passed, 1907 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS orache_rast_1200_marker: 29 passed; not applicable: antenna, rebuilt, levels,
    faults, record

Its figures: setup +21.1 ps at SS (evaluator 0, ``s1_b[66]`` to ``s2_2ab[95]``, as in the
grade), hold +10.4 ps at FF in both modes (``tri_data[274]`` to the intake's skid
register), IR drop 1.76% on VDD and 1.37% on VSS, 0 DRC markers, LVS clean with 0 of 66,729
nets open, gatesim 24 of 24, 109.76 mW on the workload run at 0.833 ns, mutants 30 of 30
and 19 of 20 with the clock-gate bench, line and branch coverage 100% / 100%. Equivalence
proved all 173 outputs and 13,126 register next states of the ECO netlist equal to the
patched RTL's synthesis, and the rtl check proved the synthesis equal to the patched RTL
at all outputs and 12,878 of 13,150 next states, with 272 compare points left to 64 random
runs of 20,000 cycles. The frozen check reports no change against the grade's final
database, and the ECO's figures are 148 cells added, 10 resized, 17 removed, 0 moved and
329 nets routed again.

Run R10N is ``signoff run signoff/orache_rast_1200_marker.toml --release`` on K10's build,
against the row that K10N wrote, alone (27 min). It gave SIGNOFF PASS with 30 checks, the
record check matching all 23 figures, and by the design's own bench alone mutants 29 of 30
and 18 of 20 (the survivors of K10M) and coverage 100% / 100% (``release.rst``, "Release
1.2", for the excerpt).

Run H10 is ``make handoff THREADS=4`` on K10's build, beside its ECO sign-off (7 min
26 s). It wrote all five view sets; 10 of 10 SDC read-backs and 5 of 5 model checks
passed. The largest model differences are H9's: -0.828 ps (frozen), -0.752 ps (ECO),
-0.606 ps (grade), -0.757 ps over 8,508 figures (1.1 GHz marker ECO) and -0.605 ps
(1.2 GHz marker ECO), and the largest slack changes of the plain SDC files on outputs are
those that ``doc/integration.rst`` lists.

Not run or not checked
----------------------

- A marker held across exactly 16 core resets matches again. It is the stated limit, and
  no directed test holds one that long.
- The equivalence of the ECO netlist with the patched RTL's synthesis and with the patched
  RTL rests on the sign-off's equiv and rtl checks; no other proof was run.
- The M and N figures above come from the working build of commits ``0f03229`` to
  ``bae8f4d``, whose databases K8 rebuilt byte for byte; K10's sign-offs and own checks
  gave the same figures, but K10's databases were not compared byte for byte with K8's,
  whose checksums were lost with K9's build.
- The 1.1 GHz level's release bars ran inside K10, after the frozen, ECO and grade
  sign-offs had passed but before the 1.2 GHz level's sign-off, and the 1.2 GHz level's
  after K10 had ended (R10N), since its release run compares with the row that K10 wrote.
- K9's figures were read from its reports while it ran; its logs and build are gone.
