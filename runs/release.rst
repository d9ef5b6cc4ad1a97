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
-----------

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Release 1.2
-----------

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Not run or not checked for release 1.2:

- K10's databases were not compared byte for byte with K7's and K8's: the checksums that
  K9 had matched were lost with K9's build when the machine was shut down. The record
  checks matched every recorded figure, and ``marker_eco.rst`` now keeps K10's checksums.
- The 1.1 GHz level's release bars ran inside the clean run K10; the 1.2 GHz level's ran
  after it on the same build (R10N).
- No top was built on the views, as for release 1.1.
