Compact derivative
==================

The compact derivative is release 1.2's function (the marker ECO's patched RTL) at
release 1.0's clocks, implemented anew in the updated kit in a die of 171.18 x 143.10 um,
18% below release 1.0's 29,903.6 um2 (``doc/specification.rst``, "Compact derivative").
The flow is the released one, run by ``make compact-TARGET`` with the level's settings in
``flow/compact.tcl``.

.. image:: compact.png
   :width: 480

Routed layout of the derivative as release 1.4 rebuilt it (run L1D) with its M7 routes.
The arrangement is release 1.0's, drawn by the same script in the smaller core. The
sections below up to the last tell of the first build, D1, on release 1.3's RTL.

Outline
-------

The die is fixed in the settings at the largest 1.2:1 outline on the floorplan's grid
under 24,500 um2, and utilization follows from the scan-inserted netlist of the patched
RTL in the updated kit (50,349 cells, 8,806.9 um2 with the scan twins):

=========================  ==========================  ==========================
figure                     release 1.0 (ECO)           derivative
=========================  ==========================  ==========================
die                        189.00 x 158.22 um          171.18 x 143.10 um
die area                   29,903.6 um2                24,495.9 um2
core                       184.68 x 153.90 um          166.86 x 138.78 um
core aspect                1.200                       1.202
utilization at floorplan   53.7%                       66.0% (before spare gates)
utilization placed         54.9%                       67.8%
utilization routed         56.9%                       70.1%
crossbar channel           20.6 um                     16.1 um
band, queues to banks      28.0 um                     20.4 um
=========================  ==========================  ==========================

Trial D1: placement and routing at density 0.74
-----------------------------------------------

One trial decided the derivative. The released arrangement and 2.16 um rings were placed
in the new core, and global placement ran at 0.74, the middle of the 0.72 to 0.75 that the
fill leaves (review finding C2). The spare gates went in after scan stitching: 600 gates
in 100 groups with 100 tie cells, 59.8 um2, 1.10% of the 54,368 instances present then.
From the placement report::

  cells      56169      9228.5 um2
  cells and macros over core    67.8 %
  setup WNS    -10.0 ps  TNS      -24.4 ps
  hold  WNS     12.6 ps  TNS        0.0 ps
  Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
  Tightest area (87.8, 114.0) (90.1, 116.3) um: 119% of what detailed routing can fill; 4.3% of the die is above 100%.

The tightest spot at placement lies at the pin edge of the middle north queue macro. The
global route after the tree had no overflow, and its tightest area (67.3, 86.6) lies over
the top of bank 0::

  overflow 0
  Tightest area (67.3, 86.6) (69.5, 88.9) um: 121% of what detailed routing can fill; 4.5% of the die is above 100%.
  TIMING ON GLOBAL ROUTES (worst over corners)
  setup WNS     -7.8 ps  TNS      -39.5 ps
  hold  WNS      4.2 ps  TNS        0.0 ps
  TIMING AFTER REPAIR (worst over corners)
  setup WNS      9.8 ps  TNS        0.0 ps
  hold  WNS      8.4 ps  TNS        0.0 ps

Detailed routing ended with 0 violations and 417,820 um of signal wire, against about
440,000 um in the full-size marker ECO. With no overflow in the crossbar channels or the
queue bands, neither reserve lever of finding C4 (narrower rings on the channel sides, the
banks in facing pairs) was needed, and both stay unused.

Worst paths by class at placement (slow corner)::

  core_clk  u_intake.product_x_copy[4] D       -10.0 ps   intake multiplier copy, repaired after the tree
  core_clk  u_eval0.u_pipe.s2_2ab[95] D        +17.0 ps   evaluator edge products
  cfg_clk   u_regs.axi_rdata[30] D            +263.6 ps   register read

The clock tree (before the routing repairs) put core_clk's registers at 235.5 ps mean with
a 33.5 ps spread and cfg_clk's at 243.4 ps, and the macro clock trim held every SRAM clock
pin within 27.7 ps of its registers' mean.

Repair rounds (run D1E)
-----------------------

The routed database closed in the late kit update's repair rounds, timed in the layout
tool's extraction of the updated kit:

=======  ======  =====================  ==============================================
round    misses  short of the margins   change
=======  ======  =====================  ==============================================
0        0       376                    routed database
1        0       44                     159 cells added, 11 resized, 340 nets rerouted
2        0       2                      21 cells added, 42 nets rerouted
3        0       2                      no change; the rounds end, its database is final
=======  ======  =====================  ==============================================

Round 2 first stopped with ODB-0368: a cell kept back at its old size in round 1 (and so
dont_touch) was displaced again, and the round could not swap its master back. The round
now lifts the mark before the swap. The released levels never reached that line, and
their databases rebuild unchanged (run K11).

Sign-off (run D1S)
------------------

``make signoff-compact COMPACT_SIGNOFF_FLAGS=--record`` on the working build of commit
``a4c4385`` (the commit message of ``2a68ec7``, which holds its row of
``runs/signoff.csv``, names it C1). Excerpt::

  PASS  frozen       2 of 2 items passed, 298 s
  PASS  slack        36 of 36 items passed, 370 s
  PASS  lvs          7 of 7 items passed, 456 s
  PASS  mutants      2 of 2 items passed, 622 s
  PASS  drc          3 of 3 items passed, 966 s
  PASS  equiv        6 of 6 items passed, 993 s
  PASS  ir           2 of 2 items passed, 1166 s
  PASS  clocks       16 of 16 items passed, 1315 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  figures: ... die_area_um2=24496 core_area_um2=23157 cell_area_um2=9772.2 wire_length_um=4.1763e+05 power_mw=100.55 period_ns=0.909 setup_slack_ns=0.024027 hold_slack_ns=0.009642 ... core_aspect=1.2023
  SIGNOFF PASS orache_rast_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check holds ports and pin order against release 1.0's ECO database (0 changes
in either). IR drop is 2.20% on VDD and 1.87% on VSS, against 1.49% and 1.48% in the
full-size die: the same grid carries the same power over a smaller area. The worst setup
path runs in evaluator 0 (``s3_depth_high[15]`` to ``s4_mask[0]``, +24.0 ps), and the
worst hold (+9.6 ps) is at FF. The own checks on the final layout, with the last round's
extraction:

==============================  ==========================================================
check                           result
==============================  ==========================================================
SLVT share                      7.1% routed (4,441 of 62,339), 11.5% synthesized
utilization, band 64 to 72%     66.0% floorplan, 67.8% placed, 70.1% final
clock tree                      core_clk 237.6 ps, skew 30.3 ps; cfg_clk 242.6 ps, skew 3.2 ps
idle power                      7.3% (1.736 of 23.631 mW)
scan shift                      8 chains of 1,633 to 1,634 flops, 2,054 bits, 0 wrong
reset x-state                   no control output unknown in 400 cycles (patched RTL)
banned cells                    none in the netlist or the DEF
spare gates                     600 gates and 100 ties, 15 regions judged, each 20 to 61 gates
==============================  ==========================================================

The spare-gate check skips the region beside the triangle store, whose rows cover 15% of
it; it holds 10 gates. Worst paths at the sign-off's extraction, each mode and corner in a
session of its own (``make compact-worst-paths``)::

  orache_rast_func SS setup   +20.2  u_eval0.u_pipe.s1_b[74] to s2_ab[95]
  orache_rast_func SS hold    +27.4  u_eval1.u_pipe.s1_b[35] to s2_b[35]
  orache_rast_func FF hold     +9.8  u_eval0.g_slot[2].u_slot.slopes[173] to u_eval0.u_pipe.s2_b[29] (scan input)

Hand-off views
--------------

``make handoff-compact model-check-compact`` on the same build wrote the set, and both
plain SDC files read back clean. The model check found 8,508 figures within the 2 ps
tolerance, the largest difference -0.706 ps (``scan_out[5]``, shift mode, typical corner,
setup).

What failed or went unchecked
-----------------------------

* The derivative's repair rounds are the late kit update's rounds (``flow/eco.mk``). They
  time in the layout tool's own extraction and repair hold in functional mode only, where
  the plan asked for rounds timed in the sign-off's extraction with hold repaired in both
  modes, as the marker ECOs' rounds do. Every end meets hold in both modes at every corner
  at sign-off, but in the sign-off's extraction 80 register ends at FF lie between +9.8 and
  +12 ps, under the flow's 12 ps margin (45 in evaluator 0, 29 in evaluator 1, 4 in the
  register file, 1 in the combine cache, 1 in core control; ``make compact-end-groups``
  on D1S's extraction). The rounds were not changed, since the release rests on the
  database that K11 rebuilt.

* The repair rounds read the constraints before the extraction (``flow/eco_setup.tcl``), so
  their port budgets count from a register picked on the bare database (run B1 in
  ``speed_grade.rst``). The derivative's rounds left 2 ends short of the 12 ps margin in
  their own timing, and the sign-off's worst hold is +9.6 ps.
* The reserve arrangement of the banks is described, not scripted, since the trial did
  not need it.
* The 1.2 GHz derivative was not built; the derivative runs at 1.1 GHz only.

Rebuild in release 1.4 (run L1D)
--------------------------------

Release 1.4 rebuilt the derivative from the repaired RTL with the same settings and flow
(``rtl_repair.rst``). Synthesis gave 51,606 cells. Utilization was 66.4% at the floorplan,
68.1% placed and 70.8% routed, inside the 64 to 72% band at every stage. Global routing had
no overflow and detailed routing no violation, and the repair rounds closed in two rounds
(102, 6 and 0 ends short of the margins). The sign-off gave SIGNOFF PASS with 29 checks and
``--record``: setup +28.1 ps, hold +6.4 ps, static IR drop 1.77% VDD and 1.78% VSS, 600
spare gates in 100 groups. In the sign-off's extraction 224 register ends at FF lie between
+6.0 and +12 ps, under the flow's 12 ps margin (186 in the intake), all meeting hold
(``make compact-end-groups END_DB=build/compact/eco/final/orache_rast.odb``). Its hand-off
set passed its model check within 1.04 ps (H12).
