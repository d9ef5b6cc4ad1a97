Faults that passed every run
============================

A one-line fault in the register block passed every bench run of ``218d5f3``: the
VIEWPORT_X write loaded VX0 from bits 10:0 of the merged word, so bit 11 of VX0 was
always written as 0. Two outputs can show it. AXI read data of VIEWPORT_X loses bit 11,
and a viewport whose first column is 2,048 or more starts 2,048 columns further left in
the intake and the evaluators, so stamps are sent for covered pixels before the first
column. No RTL was changed. The bench gained the tests below.

Why it passed
-------------

- ``test=registers`` wrote all ones to VIEWPORT_Y only. VIEWPORT_X took 0x0ABC0123 to
  0x0ABC0125, so bit 11 of VX0 was never 1.
- No configuration set bit 11 of a first column or first row. ``test=viewport_edge``
  kept the first column at 1,201 or below and the first row at 601 or below. The other
  configurations start at column 1,000 or below and row 200 or below, most of them at 0.

Tests added
-----------

``test=registers`` now writes all ones to VIEWPORT_X as it already did to VIEWPORT_Y,
and then writes every bit of ENGINE, VIEWPORT_X, VIEWPORT_Y and CLEAR_VALUE alone, and
every bit cleared alone. Each value is read back and compared with the written value
masked to the register's fields. A field bit that is lost, stuck or moved on the way in
or out reads back wrong.

``test=viewport_far`` is new and runs after ``viewport_edge`` in the same run of all four
design descriptions, so each still has 12 runs. It configures eight viewports. The first
column is exactly 2,048 in the first round and 2,048 to 3,800 in the others. Rounds 4 to
7 also start at row 2,048 (round 4) or 2,048 to 2,140. Each round sends 40 triangles over
the four viewport edges, as ``viewport_edge`` does. The model fails any stamp with a pixel
outside the viewport and any must-send quad that is missing. After the rounds, the test
counts the triangles with covered, owned pixels inside their box but before the first
column or before the first row, and fails if either count is zero. On the design it counts
24 and 30 triangles (seed 1, run alone).

Results
-------

Run W1 built the bench in the simulator that sign-off runs it in, once on the design and
once with the fault emulated on a copy of the RTL. It ran the two affected runs of each
design description:

==========================================================================  ======  ==========
run                                                                         design  the fault
==========================================================================  ======  ==========
``ownership,viewport_edge,viewport_far`` (design.json)                      pass    437 errors
``registers,apply_traffic`` (design.json)                                   pass    35 errors
``viewport_far`` alone (design.json)                                        pass    323 errors
``ownership,viewport_edge,viewport_far,marker_cfg,marker_depth_reset``      pass    829 errors
(design_marker.json, on the marker ECO's patched copy)
``registers,apply_traffic,marker_edges,marker_queue`` (design_marker.json)  pass    35 errors
==========================================================================  ======  ==========

Without the new tests, ``ownership,viewport_edge`` and ``registers,apply_traffic`` both
passed on the fault. The same fault on VY0 (bits 10:0 of VIEWPORT_Y) fails the two
design.json runs with 329 and 35 errors. All other design.json runs pass on the VX0
fault, as before.

Run W1S ran sign-off's bench checks (lock, design, bench, coverage, mutants) on commit
``2decd58`` with five configurations. The ECO's configuration names the same design
description as the frozen design's and was not run. The layouts and their sign-offs are
unchanged (run L1).

============================  ======================  =====  ========  ================
configuration                 checks                  bench  coverage  mutants, by the
                                                                       design's bench
============================  ======================  =====  ========  ================
``orache_rast``               5 of 5 pass             16/16  100/100%  29/30, 19/20
``orache_rast_1200``          5 of 5 pass             16/16  100/100%  29/30, 19/20
``orache_rast_marker``        5 of 5 pass             16/16  100/100%  29/30, 19/20
``orache_rast_1200_marker``   5 of 5 pass             16/16  100/100%  29/30, 19/20
``orache_rast_compact``       5 of 5 pass             16/16  100/100%  29/30, 19/20
============================  ======================  =====  ========  ================

Coverage is lines and branches by the design's own bench alone. The mutant figures are
over all modules and in control logic, and are the same as in L1.

A fault in the simulator
------------------------

The first draft of ``viewport_far`` counted the cut triangles in its loops and read the
count as 0 after them, although a print inside the loop showed it rising. The simulator
that sign-off runs the bench in (Verilator 5.046) drops the increments of a variable
that a class task counts in nested loops and reads only after them. Its dead-assignment
pass causes this: the same source counts correctly with ``-fno-life`` and in the other
simulator. ``tests/cases/sim_lost_count.sv`` shows it in 28 lines. It prints a count of
0 for 40 increments, and 40 with the pass off or in the other simulator.

The test now counts from the model's records after the rounds. ``make bench-life`` (run
W1C) builds the bench as sign-off does and again with the pass off, runs every run of a
design description in both and compares the logs. The simulator's own report lines are
left out. All 12 runs of design.json and all 12 of design_marker.json gave the same logs
on ``530c9be``. ``make bench-life-bad`` fails the comparison on the small case, as it
must. The bench's runs therefore do not depend on the fault. A check that the fault made
pass would show as a difference. The mutant runs are not compared this way: a mutant that
only such a lost count would catch would be counted as a survivor.
