========
Releases
========

Release 1.0
===========

Release 1.0 is the design that commit ``66dc743`` builds. Run K4 built it from a clean
checkout with ``make signoff SIGNOFF_FLAGS=--record``: the frozen database and its
sign-off (SIGNOFF PASS, 28 checks), then the updated kit, the ECO and its sign-off
(K4E, SIGNOFF PASS, 29 checks), with every own check passing on both (``freeze.rst``,
``eco.rst``). On that build, the sign-off command's release bars were applied to both
configurations (runs R4 and R4E), and ``make handoff`` wrote both view sets (run H4). The
commits after ``66dc743`` change records and documents only; no file that the build reads
was changed, other than the figures that K4 recorded in ``runs/signoff.csv``.

Release 1.0 has two databases: the frozen database for the installed kit, and the ECO
database of the kit's late update. The update bans the xp33 cells and the SLVT clock gates
and raises wire capacitance by 12% on M1 to M7 (``kit_update.rst``). The frozen outline is
a die of 189.00 x 158.22 um (29,903.6 um2) and a core of 184.68 x 153.90 um
(28,422.3 um2), drawn at 53.7% (the specification, "RTL freeze"). The ECO keeps the
outline, pins, pin order, macros, logic and every frozen cell's place, and adds 120 hold
buffers and upsizes 42 (K4E, ``eco.rst``).

Run R4: release bars, frozen configuration
------------------------------------------

``signoff run signoff/orache_rast.toml --release`` on the build of K4, with the figures
that K4 recorded (``freeze.rst``, "Run R4"):

::

  PASS  record       23 of 23 items passed
  SIGNOFF PASS orache_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run R4E: release bars, ECO configuration
----------------------------------------

``signoff run signoff/orache_rast_eco.toml --release --out build/signoff/release_eco`` on
the build of K4, with the figures that K4 recorded. Excerpt of its summary (times are
seconds from the start of the run; the run took 39 minutes):

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  placement    4 of 4 items passed, 118 s
  PASS  equiv        6 of 6 items passed, 289 s
  PASS  mutants      2 of 2 items passed, 387 s
        note: survivor 9 (all): rtl/orache_depth_store.sv:57: u_core_ctrl.clear_start stuck at 1 ...
        note: survivor 98 (control): rtl/orache_core_ctrl.sv:123: '~command_ack' stuck at 1 ...
        note: survivor 106 (control): rtl/orache_tile_queue.sv:174: u_queue0.top_from_ram stuck at 1 ...
  PASS  slack        36 of 36 items passed, 432 s
  PASS  corners      17 of 17 items passed, 438 s
  PASS  frozen       6 of 6 items passed, 490 s
  PASS  lvs          7 of 7 items passed, 663 s
  PASS  gatesim      24 of 24 items passed, 1498 s
  PASS  drc          3 of 3 items passed, 1499 s
  PASS  clocks       16 of 16 items passed, 2307 s
  PASS  sdc          21 of 21 items passed, 2309 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  figures: ... setup_slack_ns=0.016548 hold_slack_ns=0.009766 power_mw=100.48 cell_area_um2=9699.1 ...
  SIGNOFF PASS orache_rast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 30 passing checks are lock, placement, size, structure, design, bench, coverage,
grid, equiv, macros, crossings, mutants, parasitics, electrical, slack, corners, frozen,
lvs, gatesim, drc, routing, power, rtl, ir, exceptions, constrained, clocks, sdc, goals
and record. With the release bars the mutant check counts the design's own bench alone,
which catches 29 of 30 mutants over all modules and 18 of 20 in control logic (bars 26
and 14). The survivors are the ones that ``mutant_baseline.rst`` explains: 98 is
equivalent, and 9 and 106, clock-gate enables held on, are caught by the clock-gate
testbench, which the release does not count. The drc check ran its deck on 61 of the
die's 304 windows, the command's default draw.

Run H4: hand-off views
----------------------

``make handoff`` on the build of K4 (2 minutes 20 seconds) wrote both sets. The netlists
are those of the sign-off runs: ``build/handoff/frozen/orache_rast.v`` is byte for byte the
frozen routed netlist, and ``build/handoff/eco/orache_rast.v`` the ECO netlist.

==========================  ===========  ===========
file                        frozen       ECO
==========================  ===========  ===========
orache_rast.gds             99,760,560   99,785,454
orache_rast.def             93,784,181   93,804,480
orache_rast.v               8,018,850    8,028,330
orache_rast.lef             123,097      123,097
orache_rast_slow.lib        1,906,143    1,910,836
orache_rast_typical.lib     1,892,376    1,897,675
orache_rast_fast.lib        1,907,474    1,910,278
orache_rast_slow.spef       48,035,321   48,070,811
orache_rast_typical.spef    48,035,318   48,070,907
orache_rast_fast.spef       48,035,408   48,070,917
orache_rast_func.sdc        259,076      259,076
orache_rast_shift.sdc       259,043      259,043
==========================  ===========  ===========

Sizes are in bytes. The two LEF abstracts are the same size, since outline, pins and
macros did not change.

Each plain SDC was read back on its routed database, in a session of its own, at the slow
corner (``flow/check_sdc.tcl``):

::

  frozen func   setup WNS source 14.885 ps plain 14.885 ps   hold WNS 28.167 / 28.167 ps
                output ports 181, largest slack change -41.742 ps (scan_out[4], setup)
                input ports 600, largest slack change 0.000 ps                  PASS
  frozen shift  setup WNS 4762.566 / 4762.566 ps               hold WNS 28.167 / 28.167 ps
                output ports 181, largest slack change -41.743 ps (scan_out[4], setup)  PASS
  ECO func      setup WNS source 9.013 ps plain 9.013 ps     hold WNS 28.732 / 28.732 ps
                output ports 181, largest slack change -29.112 ps (axi_rdata[28], setup)
                input ports 600, largest slack change 0.000 ps                  PASS
  ECO shift     setup WNS 4753.679 / 4753.679 ps               hold WNS 28.732 / 28.732 ps
                output ports 181, largest slack change -29.112 ps (axi_bvalid, setup)   PASS

The slack here is the flow's own timing of the hand-off SPEF at the slow corner without
the sign-off's derates, so it is not the sign-off figure. The output-port loss is the
reconvergence credit that the plain files give up (``doc/integration.rst``, "Hand-off
views").

The models were written one corner a session. As a plausibility read, the first entry of
the ``axi_bvalid`` rising arc from ``cfg_clk`` falls with the corner as it should:

===========  ==========  ==========
corner       frozen      ECO
===========  ==========  ==========
slow         341.06 ps   345.36 ps
typical      240.05 ps   242.95 ps
fast         182.37 ps   184.44 ps
===========  ==========  ==========

Run K5: clean checkout of the release commit
--------------------------------------------

``make signoff`` (without ``--record``) on a clean checkout of commit ``9bb7870``, the
commit that declares the release, with an empty build folder, then ``make handoff`` on
the same build. It took 99 minutes, and the hand-off 1 minute 42 seconds.

::

  SIGNOFF PASS orache_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  kit: 45 libraries read, no banned cell in any corner
  SIGNOFF PASS orache_rast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed (23 of 23 items each): the figures of both configurations equal
those that K4 recorded. The frozen routed netlist and the ECO netlist are byte for byte
those of K4, and every own check gave K4's figures on both databases (frozen: skew 38.0 /
4.4 ps, insertion 232.4 / 232.7 ps, idle 7.4%; ECO: skew 36.9 / 5.0 ps, insertion 239.2
/ 238.6 ps, idle 7.3%, 0 banned instances in netlist and DEF; scan shift 0 wrong and no
unknown control output on both). The Liberty models, the SDC files and the LEF abstracts
of both hand-off sets are byte for byte those of H4, and the four SDC read-backs pass with
the same figures.

``make ci`` passed on a clean checkout of ``9bb7870`` with an empty home folder (8 of 8
steps, 12 minutes 16 seconds, beside K5).

Not run
-------

- No top was built on the views, so they were read back only as described above: the SDC
  files on their own databases, and one arc of each model by eye.
- The hand-off views were not read by the sign-off command, which signs off the layout
  itself, not its abstracts.

Release 1.1
===========

Release 1.1 is release 1.0's two databases unchanged and the 1.2 GHz speed grade
(``speed_grade.rst``), as commit ``3f93d96`` builds them. Run K7 built all three from a
clean checkout with ``make signoff GRADE_SIGNOFF_FLAGS=--record`` in 146 min:

==================  ===========================================  ==============================
configuration       sign-off                                     database
==================  ===========================================  ==============================
frozen              SIGNOFF PASS, 29 checks, record 23 of 23     netlist and DEF of K4, byte
                                                                 for byte
ECO                 SIGNOFF PASS, 30 checks, record 23 of 23     netlist and DEF of K4, byte
                                                                 for byte
1.2 GHz grade       SIGNOFF PASS, 29 checks, record written      that of run Q2, byte for byte
==================  ===========================================  ==============================

Every own check passed on all three. The clock-tree and idle-power checks of release 1.0
now run in the layout tool (``tools/README.rst``), which reads the SRAM outputs' activity
that the earlier tool dropped, so two of K4's figures moved by a tenth:

=============================  =================  =================  =================  =================
figure                         frozen, K4         frozen, K7         ECO, K4E           ECO, K7
=============================  =================  =================  =================  =================
core_clk insertion / skew      232.4 / 38.0 ps    232.5 / 38.0 ps    239.2 / 36.9 ps    239.3 / 37.1 ps
cfg_clk insertion / skew       232.7 / 4.4 ps     232.6 / 4.4 ps     238.6 / 5.0 ps     238.6 / 5.0 ps
idle over full load            7.4%               7.3%               7.3%               7.3%
=============================  =================  =================  =================  =================

SLVT share, utilization, scan shift, the four-state reset check and the banned cells gave
K4's figures. On K7's build, ``make handoff`` wrote the three view sets and ran the model
check on each (run H7, 7 min at four threads). Both release 1.0 sets came out byte for
byte as H4 wrote them (Liberty of each corner, plain SDC of each mode, LEF abstract), all
six SDC read-backs passed, and the model check passed on every set (``doc/integration.rst``,
"Model check"). ``make check-model-bad`` rejected the shifted model.

Run R7: release bars, grade configuration
-----------------------------------------

``signoff run signoff/orache_rast_1200.toml --release --out build/signoff/release_grade``
on the build of K7, with the grade's figures that K7 recorded, took 47 minutes. Excerpt
of its summary (times are seconds from the start of the run):

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 440 s
        note: survivor 9 (all): rtl/orache_depth_store.sv:57: u_core_ctrl.clear_start stuck at 1 ...
        note: survivor 98 (control): rtl/orache_core_ctrl.sv:123: '~command_ack' stuck at 1 ...
        note: survivor 106 (control): rtl/orache_tile_queue.sv:174: u_queue0.top_from_ram stuck at 1 ...
  PASS  slack        36 of 36 items passed, 499 s
  PASS  corners      17 of 17 items passed, 514 s
  PASS  frozen       4 of 4 items passed, 529 s
  PASS  lvs          7 of 7 items passed, 783 s
  PASS  gatesim      24 of 24 items passed, 1478 s
  PASS  drc          3 of 3 items passed, 1552 s
  PASS  ir           2 of 2 items passed, 1953 s
  PASS  clocks       16 of 16 items passed, 2803 s
  PASS  sdc          21 of 21 items passed, 2804 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  figures: ... setup_slack_ns=0.021032 hold_slack_ns=0.008728 power_mw=109.74 cell_area_um2=9853.6 ...
  SIGNOFF PASS orache_rast_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the release bars the mutant check counts the design's own bench alone, which catches
29 of 30 mutants over all modules and 18 of 20 in control logic, as for release 1.0; the
survivors are the same three. With K7's three sign-offs, R4 and R4E on release 1.0's
unchanged databases, and H7, release 1.1 is declared on commit ``3f93d96``.

The grade is the same RTL, macros, die and pins as release 1.0, synthesized at 0.833 ns in
the updated kit, placed and routed by the released flow and closed by two post-route
repair rounds that leave no end under the flow's margins in the flow's own extraction
(``speed_grade.rst``). Its worst paths met without a change to the RTL, so the grade needs
no patch of its own, and CI runs the same design and bench checks for both grades. Its
routed layout is drawn in ``layout_1200.png``.

Release 1.2
===========

The marker ECO adds a 4-bit reset generation to every marker word of release 1.0's ECO
database at 1.1 GHz and of the 1.2 GHz grade, so that a marker of an earlier core reset no
longer ends the engine's wait for the current one. The depth unit must copy marker bits
49:46 into returned-marker bits 41:38. The released RTL, bench and scripts are unchanged.
The change is a patch to a copy, and each ECO netlist is its base's routed netlist with the
change's cells added, proved equal to the patched RTL and its synthesis. The patched
bench's new tests fail on the released RTL (MR1) and pass on the patched one (MB1), and
``marker_eco.png`` draws the cells that the ECO added to the 1.1 GHz database
(``marker_eco.rst``).

Release 1.2 is release 1.1's three databases unchanged and the two marker-ECO databases
(``marker_eco.rst``), as commit ``99da581`` builds them. Run K10 built all five from a
clean checkout with ``make signoff MARKER_SIGNOFF_FLAGS=--release
MARKER_1200_SIGNOFF_FLAGS=--record`` in 2 h 44 min, one sign-off at a time:

=======================  ===========================================  ======================
configuration            sign-off                                     sign-off time
=======================  ===========================================  ======================
frozen                   SIGNOFF PASS, 29 checks, record 23 of 23     27 min
ECO                      SIGNOFF PASS, 30 checks, record 23 of 23     35 min
1.2 GHz grade            SIGNOFF PASS, 30 checks, record 23 of 23     36 min
1.1 GHz marker ECO       SIGNOFF PASS, 30 checks with the release     24 min
(K10M)                   bars, record 23 of 23 against K8M's row
1.2 GHz marker ECO       SIGNOFF PASS, 29 checks, row written         32 min
(K10N)
=======================  ===========================================  ======================

Every own check passed on all five databases, with the figures of ``marker_eco.rst``
("Clean runs K9 and K10"). The flows of the grade, the ECO and the two marker ECOs ran
beside the frozen sign-off and had ended before it did.

Run R10N: release bars, 1.2 GHz marker ECO
------------------------------------------

``signoff run signoff/orache_rast_1200_marker.toml --release --out
build/signoff/release_marker_1200`` on K10's build, with the figures that K10N wrote, took
27 minutes. Excerpt (times in seconds from its start; file paths shortened)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  coverage     3 of 3 items passed, 173 s
  PASS  slack        36 of 36 items passed, 315 s
  PASS  mutants      2 of 2 items passed, 327 s
        note: survivor 9 (all): orache_depth_store.sv:57: u_core_ctrl.clear_start stuck at 1 ...
        note: survivor 98 (control): orache_core_ctrl.sv:126: '~command_ack' stuck at 1 ...
        note: survivor 107 (control): orache_tile_queue.sv:174: u_queue0.top_from_ram stuck at 1 ...
  PASS  frozen       6 of 6 items passed, 339 s
  PASS  lvs          7 of 7 items passed, 481 s
  PASS  gatesim      24 of 24 items passed, 934 s
  PASS  equiv        6 of 6 items passed, 975 s
  PASS  drc          3 of 3 items passed, 985 s
  PASS  ir           2 of 2 items passed, 1180 s
  PASS  rtl          7 of 7 items passed, 1266 s
  PASS  sdc          21 of 21 items passed, 1604 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS orache_rast_1200_marker: 30 passed; not applicable: antenna, rebuilt, levels, faults

By the design's own bench alone the mutant check catches 29 of 30 (96.7%) over all modules
and 18 of 20 (90%) in control logic, as on the 1.1 GHz level (K10M), and line and branch
coverage are 100%. The record check matched all 23 figures with K10N's row (setup
+21.1 ps, hold +10.4 ps, 109.76 mW, 9,866.4 um2 of cells).

On K10's build, ``make handoff THREADS=4`` wrote all five view sets (run H10, 7 min 26 s)
beside the ECO sign-off: 10 of 10 SDC read-backs and 5 of 5 model checks passed, with the
largest differences of H7 and H8 (``doc/integration.rst``, "Model check"). With K10's five
sign-offs, R10N and H10, release 1.2 is declared on commit ``99da581``. It ships five
databases: release 1.1's frozen, ECO and grade databases unchanged, and the two marker-ECO
databases, which alone carry the marker fix and need a depth unit that copies the
generation (``doc/integration.rst``, "Hand-off views").

An earlier clean run of the same commit, K9, passed the frozen, ECO and grade sign-offs and
wrote the five view sets (H9) before the machine was shut down in its 1.1 GHz marker
sign-off (``marker_eco.rst``, "Clean runs K9 and K10"). K9 had matched K7's and K8's
databases byte for byte. The commits after ``99da581`` up to the declaration ``9142fb6``
change records and documents and add the row that K10N wrote to ``runs/signoff.csv``. The
lock of the compact derivative's limits (``6b661a7``) came after the declaration, and none
of the five configurations reads it.

Not run or not checked for release 1.2:

- K10's databases were not compared byte for byte with K7's and K8's: the checksums that
  K9 had matched were lost with K9's build when the machine was shut down. The record
  checks matched every recorded figure, and ``marker_eco.rst`` now keeps K10's checksums.
- The 1.1 GHz level's release bars ran inside the clean run K10; the 1.2 GHz level's ran
  after it on the same build (R10N).
- No top was built on the views, as for release 1.1.

Release 1.3
===========

Release 1.3 is the design that commit ``2a68ec7`` builds: release 1.2's five databases
unchanged and the compact derivative (``compact.rst``). Run K11 built it from a clean
checkout with ``make signoff COMPACT_SIGNOFF_FLAGS=--release`` in 2 h 44 min (status 0).
The commits after ``2a68ec7`` change records and documents only.

* The five databases of release 1.2 came out byte for byte as run K10 built them: the
  target's checksum step passed on all ten DEFs and netlists of ``runs/release_1_2.md5``.
* Every sign-off gave SIGNOFF PASS, with every own check passing beside it: frozen
  29 checks, ECO 30, grade 30, 1.1 GHz marker ECO 30, 1.2 GHz marker ECO 30, and the
  compact derivative 30 with the release bars (run K11D).
* The derivative's database is the one that run D1S signed off and recorded (the same DEF,
  netlist and database checksums), so K11D's record check compared it with D1S's row.
* Run H11, ``make handoff THREADS=4`` on K11's build beside its ECO sign-off (7 min 16 s),
  wrote all six view sets: 12 of 12 SDC read-backs and 6 of 6 model checks passed. The
  five sets of release 1.2 are byte for byte H10's, the GDS files aside, which differ in
  their library and structure dates alone.

Run K11D: release bars, compact derivative
------------------------------------------

Excerpt (times in seconds from the start of the run; file paths shortened)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 78 s
  PASS  coverage     3 of 3 items passed, 180 s
  PASS  slack        36 of 36 items passed, 287 s
  PASS  frozen       2 of 2 items passed, 299 s
  PASS  mutants      2 of 2 items passed, 315 s
        note: survivor 9 (all): orache_depth_store.sv:57: u_core_ctrl.clear_start stuck at 1 ...
        note: survivor 98 (control): orache_core_ctrl.sv:126: '~command_ack' stuck at 1 ...
        note: survivor 107 (control): orache_tile_queue.sv:174: u_queue0.top_from_ram stuck at 1 ...
  PASS  lvs          7 of 7 items passed, 446 s
  PASS  equiv        6 of 6 items passed, 984 s
  PASS  drc          3 of 3 items passed, 989 s
  PASS  ir           2 of 2 items passed, 1234 s
  PASS  rtl          7 of 7 items passed, 1305 s
        note: not a full proof: 274 of 40969 compare points rest on 20000 random cycles ...
  PASS  clocks       16 of 16 items passed, 1433 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS orache_rast_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the release bars the mutant check counts the design's own bench alone: 29 of 30 over
all modules and 18 of 20 in control logic, the same survivors as the marker ECOs. Coverage
is 100% of 891 lines and 340 branches.

Release 1.4
===========

Release 1.4 is the design that commit ``448a537`` builds: all six databases rebuilt
from the repaired RTL, with constraints of their own for the marker levels and the
clock-tree check judging the latest sink (``rtl_repair.rst``). The layouts and their
sign-offs are run L1, on the working build of the flow files of ``47ad02f``; later commits
change the reset check's bad input, records and documents only.

==========================  =====================================  ==============  ===========
configuration               sign-off                               own checks      run
==========================  =====================================  ==============  ===========
frozen                      SIGNOFF PASS, 28 checks, record        all passed      L1
                            written
ECO                         SIGNOFF PASS, 29 checks, record        all passed      L1E
                            written
1.2 GHz grade               SIGNOFF PASS, 29 checks, record        all passed      L1G
                            written
1.1 GHz marker ECO          SIGNOFF PASS, 29 checks, record        all passed      L1M
                            written
1.2 GHz marker ECO          SIGNOFF PASS, 29 checks, record        all passed      L1N
                            written
compact derivative          SIGNOFF PASS, 29 checks, record        all passed in   L1D
                            written                                a second run
==========================  =====================================  ==============  ===========

* L1's first frozen sign-off failed power and IR drop: with the functional mode moved into
  each configuration after the included files, the shift mode came first and sign-off took
  it as the main mode. Commit ``47ad02f`` puts the functional mode first again, and a power
  and IR run passed before the whole sign-off was repeated. The same first run left mutant
  100 alive, which ``test=reset_clear_value`` now catches (``rtl_repair.rst``).
* The derivative's own checks beside L1D failed once, on the reset x-state check's bad
  input, which the gated ports no longer leave unknown. The bad input was changed and
  ``make checks-compact`` was run again on the same database: every check passed and every
  bad input was rejected.
* Run K12 built the six from a clean checkout of ``47ad02f`` without sign-offs (flows only,
  28 min beside L1E's sign-off): all twelve DEFs and netlists came out byte for byte as
  L1's, whose checksums ``runs/release_1_4.md5`` holds and ``make signoff`` now checks.
* Run H12, ``make -k handoff THREADS=4`` on K12's build (8 min 3 s), wrote all six view
  sets. All 12 SDC read-backs passed, and 3 of 6 model checks (grade, 1.2 GHz marker,
  derivative). The frozen, ECO and 1.1 GHz marker sets fail at stamp0_ready hold ("Known
  weaknesses in detail").
* Release 1.3's checksums (``runs/release_1_2.md5``) stay in the tree; ``make signoff``
  checks them at ``2a68ec7``.

Excerpt of L1's frozen sign-off (times in seconds from its start)::

  PASS  bench        16 of 16 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 115 s
  PASS  slack        36 of 36 items passed, 300 s
  PASS  lvs          7 of 7 items passed, 361 s
  PASS  gatesim      24 of 24 items passed, 870 s
  PASS  mutants      2 of 2 items passed, 850 s
        note: all: 96.7% by the design's own bench alone, which is what binds at a release
        note: control: 95.0% by the design's own bench alone, which is what binds at a release
  PASS  ir           2 of 2 items passed, 1080 s
  SIGNOFF PASS orache_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Known weaknesses in detail
==========================

The README lists these in short. The first is a failing own check; none of the others is.

* The hand-off model check fails on the frozen, ECO and 1.1 GHz marker view sets of run
  H12, at stamp0_ready hold in both modes: the model's slack is below the block's by
  4.49 ps (slow), 2.93 ps (typical) and 2.28 ps (fast), over the 2.0 ps tolerance, so
  ``make handoff`` fails. The three sets share the frozen placement, and the grade's, the
  1.2 GHz marker's and the derivative's sets pass (largest differences 0.70, 0.69 and
  1.04 ps). In the session that writes the model, the worst hold path from stamp0_ready
  (into ``u_eval0.u_stamps.head[10]`` through two hold buffers) gives a constraint of
  134.70 ps at zero slews, and the model's hold table holds 139.19 ps there. The model
  matches the timer exactly for stamp0_ready falling (133.35 ps) and for stamp1_ready both
  ways, and no path that the timer reports from stamp0_ready rising gives 139.19 ps.
  Turning off reconvergence pessimism removal changed nothing, and the cause in the layout
  tool's model writer was not found. The model is pessimistic at that port, and a top that times it
  sees 4.5 ps less hold slack than the block has.
* Mutant 4 is proved equivalent. Mutants 9 and 109 (clock-gate enables held on) are
  caught only by the clock-gate testbench, which reaches inside the design and so counts
  as an extra bench: 29 of 30 and 19 of 20 by the design's bench alone on every level.
* The sign-off's rtl check leaves compare points to random runs rather than proof: 276 of
  40,948 on the frozen and ECO databases, 272 of 40,947 on the grade, 278 and 273 of
  about 40,969 on the marker ECOs, and 274 of 40,970 on the derivative (L1).
* The frozen, ECO and grade databases keep the two marker faults across a core reset
  (integration notes, "Depth unit"), which the marker ECOs and the derivative fix.
* In the marker-ECO databases and the derivative a marker held across 16 core resets, or
  a multiple of 16, matches again. No directed test holds one that long.
* The repair rounds of the ECO, the grade and the derivative time in the layout tool's
  extraction and repair hold in functional mode only. They read the constraints before the
  extraction, so their port budgets count from a register picked on the bare database, up
  to 2.2 ps off the mean at FF (run B1). In the sign-off's extraction, by end group at FF,
  281 register ends of the grade lie between +5.8 and +12 ps (225 in the intake, from the
  triangle port) and 224 of the derivative between +6.0 and +12 ps (186 in the intake),
  under the flow's 12 ps margin and all meeting hold (``make grade-end-groups`` and
  ``make compact-end-groups`` on L1's sign-off extraction). The marker ECOs extract as
  the sign-off does (X1).
* The hand-off SDC files lose setup slack on outputs against the sign-off's constraints,
  at most 28.5 ps (frozen), 28.8 ps (ECO), 30.6 ps (grade), 30.6 and 37.5 ps (marker
  ECOs) and 35.6 ps (derivative) in H12.
* No top was built on the hand-off views, so their SDC and models were checked only on
  their own databases, and no LEF, GDS or SPEF was read in a top.
* The Liberty models cannot carry the reset inputs' latency-free bounds, which gain the
  insertion delay, and their output arcs carry no derate (integration notes, "Model
  check").
* The compact derivative's second bank arrangement (banks in facing pairs) is described in
  the specification but not scripted. The spare-gate check does not judge the region
  beside the triangle store.
* The kit comparison still extracts in OpenROAD, since the layout tool's extraction takes
  no net without a pin and the probe wires have none.
* Release 1.4 was signed off on the working build (L1). The clean checkout K12 rebuilt
  every DEF and netlist byte for byte but ran no sign-off of its own.
* The simulator that sign-off runs the bench in (Verilator 5.046) drops the increments of
  a count that a class task makes in nested loops and reads only after them; its
  dead-assignment pass causes it (``bench_gaps.rst``). All 12 runs of the design's bench
  and of the marker bench give the same logs with that pass off (W1C, ``make
  bench-life``), so no bench check depends on it. Sign-off's mutant runs were not
  compared this way, so a mutant that only such a count would catch counts as a survivor.
* Release 1.4's sign-offs (L1) ran the bench before the two tests of ``bench_gaps.rst``
  were added. With them, sign-off's bench, coverage and mutant checks were run again on
  five configurations (W1S), but no whole sign-off was.

CI on clean checkouts
=====================

``make ci`` passed on each of these clean checkouts. A run beside a sign-off shares the
machine with it and takes longer. The steps rose from 8 to 10 when CI took on the marker
ECO's checks, and to 15 with the compact derivative's. "last change" marks the commit that was, when the run was made, the last one
to change a file that the build or CI reads.

=============  ===============================================  ========  ===========  ====================
commit         what the commit is                               steps     time         beside
=============  ===============================================  ========  ===========  ====================
``9bb7870``    declares release 1.0 (empty home folder)         8 of 8    12 min 16 s  K5
``348ce7d``    K7's record of the grade, last change            8 of 8    14 min 36 s  R7
``2f9dec3``    declares release 1.1                             n/r       10 min 16 s  nothing
``ae28a0a``    marker cone stage after its synthesis, last      10 of 10  19 min 26 s  K8
               change
``8111e61``    one sign-off at a time, last change              10 of 10  15 min 59 s  K8N
``99da581``    the 1.2 GHz marker level's own flags, last       10 of 10  14 min 28 s  K10's grade
               change                                                                  sign-off
``9142fb6``    declares release 1.2                             10 of 10  9 min 33 s   nothing
``bed63cc``    compact derivative's steps in CI (run CI12)      15 of 15  17 min 39 s  D1S
``4018a31``    README after the derivative's records (CI13)     15 of 15  21 min 30 s  K11's ECO and
                                                                                       grade sign-offs
``4018a31``    the same commit, alone (CI14)                    15 of 15  15 min 4 s   nothing
``1aed33f``    records of release 1.3, alone (CI15)             15 of 15  14 min 36 s  nothing
``9bd6234``    repaired RTL and documents (CI16)                15 of 15  13 min 21 s  L1's first frozen
                                                                                       sign-off
``448a537``    declares release 1.4, alone (CI17)               15 of 15  9 min 56 s   nothing
``1710b1f``    the bench's tests of ``bench_gaps.rst``, alone   15 of 15  8 min 30 s   nothing
               (CI19)
=============  ===============================================  ========  ===========  ====================

The step count of the ``2f9dec3`` run was not recorded (n/r).

Targets in detail
=================

The README's targets table gives one figure a cell. The cells below add what lies behind
each figure for release 1.4's databases, all from run L1 on the working build of the flow
files of ``47ad02f``: L1 is the frozen design's sign-off, L1E the ECO's, L1G the grade's,
L1M and L1N the two marker ECOs' and L1D the compact derivative's (``compact.rst``). Own
checks ran beside each sign-off. Every database but the derivative keeps the frozen die of
189.00 x 158.22 um (29,903.6 um2).

.. list-table::
   :header-rows: 1

   * - target
     - frozen, L1
     - ECO at the updated kit, L1E
     - 1.2 GHz grade, L1G
     - marker ECO, 1.1 GHz, L1M
     - marker ECO, 1.2 GHz, L1N
   * - tile evaluations per cycle, sustained, 64-pixel triangles
     - 2.000, bench ``test=workload``
     - 2.000
     - 2.000 at 0.833 ns
     - 2.000, patched bench
     - 2.000, patched bench
   * - stamps per cycle, peak
     - 2.000, bench ``test=peak``
     - 2.000
     - 2.000
     - 2.000
     - 2.000
   * - synthesized cells, the specification's rule (planned about 50,000)
     - 50,725 (62,475 routed)
     - 50,725, the ECO adding 108 cells to the routed 62,475
     - 49,861 (63,906 routed)
     - 51,606 (62,693 routed)
     - 49,399 (64,015 routed)
   * - setup slack, worst corner, 5% OCV, both modes
     - +19.3 ps
     - +15.5 ps
     - +21.9 ps
     - +9.2 ps
     - +15.9 ps
   * - hold slack at FF and SS, both modes
     - +5.9 ps
     - +9.6 ps
     - +5.9 ps
     - +12.0 ps
     - +6.9 ps
   * - SLVT share of cells, own check
     - 7.2% routed, 11.5% synthesized
     - 7.2% routed
     - 12.9% routed, 10.3% synthesized
     - 7.2% routed, 11.9% synthesized
     - 12.9% routed, 9.8% synthesized
   * - idle standard-cell power over full load, own check
     - 7.3% (1.698 of 23.211 mW)
     - 7.3% (1.725 of 23.729 mW)
     - 6.8% (1.794 of 26.275 mW at 0.833 ns)
     - 7.4% (1.733 of 23.482 mW)
     - 6.9% (1.803 of 26.000 mW at 0.833 ns)
   * - insertion delay of the latest sink core_clk / cfg_clk (mean), own check
     - 262.8 / 238.0 ps (233.5 / 236.7)
     - 272.3 / 242.7 ps (240.6 / 241.3)
     - 269.5 / 253.5 ps (241.1 / 252.5)
     - 271.8 / 242.4 ps (241.1 / 241.0)
     - 272.0 / 251.5 ps (242.4 / 250.6)
   * - clock skew core_clk / cfg_clk, own check
     - 38.5 / 2.9 ps
     - 41.4 / 2.9 ps
     - 39.3 / 2.6 ps
     - 40.5 / 2.9 ps
     - 40.8 / 2.4 ps
   * - static IR drop per rail
     - 1.71% VDD, 1.27% VSS
     - 1.71% VDD, 1.28% VSS
     - 2.19% VDD, 1.59% VSS
     - 1.71% VDD, 1.28% VSS
     - 2.19% VDD, 1.59% VSS
   * - utilization at floorplan, own check
     - 53.8% (55.0% placed)
     - unchanged (57.2% routed)
     - 53.8% (55.2% placed, same outline)
     - unchanged (57.3% routed)
     - unchanged (57.9% routed)
   * - DRC, LVS
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
   * - mutants caught, all / control
     - 30 / 20 (29 / 19 by the design's bench alone)
     - 30 / 20 (29 / 19)
     - 30 / 20 (29 / 19)
     - 30 / 20 on the patched RTL (29 / 19)
     - 30 / 20 on the patched RTL (29 / 19)
   * - line and branch coverage
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - scan shift through all eight chains, own check
     - 2,053 bits, 0 wrong (final netlist)
     - 2,053 bits, 0 wrong
     - 2,053 bits, 0 wrong
     - 2,054 bits, 0 wrong, 7 new flops stitched
     - 2,078 bits, 0 wrong, 7 new flops stitched
   * - control outputs known after reset, four-state, own check
     - none unknown in 400 cycles
     - none in 400 cycles
     - none in 400 cycles
     - none in 400 cycles (patched RTL)
     - none in 400 cycles (patched RTL)
   * - banned cells of the kit update, own check
     - 0 in the netlist and the DEF, own check run alone on L1's files
     - 0 in the netlist and the DEF
     - 0 in the netlist and the DEF
     - 0 in the netlist and the DEF
     - 0 in the netlist and the DEF
   * - netlist equal to its reference
     - n/a
     - proved equal to the frozen routed netlist at every register and output
     - its own synthesis, the routed netlist proved equal to it
     - a function change, proved equal to the patched RTL's synthesis and the RTL
     - proved equal to the patched RTL's synthesis and the RTL
   * - outline, pins, macros and cell places
     - n/a
     - no change, 0 cells moved or removed (108 added, 12 resized)
     - die, ports, pins and pin order of the frozen database, own placement
     - no change to the ECO database's, 0 cells moved, 17 removed as excepted
     - no change to the grade's, 0 cells moved, 13 removed as excepted

The frozen design's own clock-tree and idle-power checks read the sign-off run's extracted
parasitics (slow and typical corner). The ECO's, the grade's and the marker ECOs' read
their last repair round's extraction with the updated rules, which are the ones their
sign-off extracts with. The clock-tree check judges the latest sink of each clock against
the insertion-delay limit and counts the SRAM clock pins with the registers. On L1 the
SRAM clock pins arrive 226.2 to 247.0 ps, inside the registers' 224.3 to 262.8 ps.

The idle-power figure takes its activity from the routed netlist running the bench's
workload run at the level's own period, over its loaded and idle windows, at the typical
corner with the macros left out. Figures that rest on the SRAM macros' typical-only Liberty
views carry the 10% derate and are estimates for those paths.

The locked size setting (``cells = 100000``) is the size check's ceiling at twice the
planned 50,000 cells. The specification's own size rule, at most 75,000 synthesized cells,
is the one that the targets hold.
