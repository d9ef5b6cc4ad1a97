First whole sign-off
====================

Run F1 took the routed design of run C (six slots, die 185.22 x 154.98 um) through the whole
sign-off command in 42 minutes. The verdict was SIGNOFF FAIL with 20 checks passed:

::

  PASS  size, placement, grid, macros, routing, lvs
  PASS  design, bench, coverage, mutants, equiv, rtl
  PASS  slack (36 of 36), electrical, clocks, corners, parasitics, sdc, exceptions
  FAIL  structure    latch, constant_output, unread_input
  FAIL  crossings    other/core_rst_n: matches no crossing that an earlier entry has not taken
  FAIL  constrained  8 inputs have no set_input_delay: scan_in[0] ...
  FAIL  drc          rule/M7.W.2: 60 markers; rule/V6.S.1-2-3: 760 markers
  FAIL  gatesim      every run, on the synthesized and the final netlist
  ERROR power, ir    the workload fails on the final netlist
  ERROR record       runs/signoff.csv has no row
  OPEN  goals        bench_tile_evaluations_per_cycle 1.975 (at least 2)

Setup slack was +19.1 ps at the slow corner and hold +5.0 ps at the fast one, over both
modes.

Causes and fixes:

* structure: the two scan lockup latches, the always-OKAY AXI responses and the zero stamp
  bits 63 to 43, and the inputs that the formats leave unused (byte offsets, protection
  bits, write-data bits 31 to 28, depth update bits 63 to 34) were not listed. They are now
  allowed with their reasons, and a run of structure, crossings and constrained on the same
  layout passes structure and crossings.
* crossings: the shift-mode entry for the resets matched nothing and was removed.
* constrained: the scan ports had no delays in functional mode. They now get the whole
  cycle against core_clk.
* drc: the supply grid joined its M6 straps to the M9 mesh by stacked vias, which left M7
  pads as wide as the M9 straps (1.6 um against the 640 nm limit) and V6 cuts too close.
  The grid now has 0.544 um M7 straps joined to M6 and to the M8 mesh.
* gatesim, power and ir: every AXI read in the bench returned the ID value 0x52415354 on
  the netlists, so the bench failed at its first check of STATUS, while the command's own
  equiv and rtl checks proved the final netlist equal to the RTL. Probing the bench run
  showed the D input of the read-data register holding its old value while the port
  already carried the new address: the class that drives the AXI inputs writes them
  through the interface, and the simulator did not re-evaluate the netlist's logic after
  such a write alone. The bench now feeds the AXI inputs to the design through copies made
  by a module process just after the drive time, and all ten runs tried on the
  synthesized netlist pass.
* record: needs a whole run with ``--record`` once the rest passes.

Second whole sign-off
=====================

Run F2 took the design rerouted with the M7 grid straps (run C2) through the whole command
in 48 minutes, with ``--record``. The verdict was SIGNOFF FAIL with 26 checks passed:

::

  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        4 of 4 items passed      power_mw=99.41
  PASS  ir           2 of 2 items passed      VDD 1.47 %, VSS 2.64 %
  PASS  slack        36 of 36 items passed    setup +17.8 ps, hold +2.3 ps
  PASS  structure, crossings, constrained, clocks, electrical, lvs, routing, equiv, rtl
  FAIL  sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
  OPEN  goals        bench_tile_evaluations_per_cycle: 1.975 (at least 2)

The grid change cleared both DRC rules, and the bench change cleared gate-level simulation,
power and IR drop. The one failure is the functional-mode budget of the scan ports, which
the configuration did not state. The configuration now gives them a token 100 ps and the
SDC matches it. An early run on the placed layout with those files passes sdc (21 of 21);
the whole run has not been repeated with them.

=================  ============  ============
figure             F1            F2
=================  ============  ============
checks passed      20            26
setup slack        +19.1 ps      +17.8 ps
hold slack         +5.0 ps       +2.3 ps
DRC markers        820           0
IR drop, worst     not run       2.64 % (VSS)
power              not run       99.41 mW
=================  ============  ============

Clean rebuild of the F2 state
=============================

Run K1 ran ``make signoff`` on a clean checkout of commit ``101b79f`` (the configuration of
F2 with the scan ports' functional budget added), with an empty build folder, to compare
with the README of that commit. The flow rebuilt the design to GDS and the command gave
SIGNOFF OPEN: 27 checks passed, sdc passed with the new budget, and only the throughput
goal stayed open at 1.975. The lock check was not applicable, because the checkout stood
away from the lock folder. The top-level make was stopped by hand once the command had
finished, and its own checks ran on to the end and passed.

=========================  =================  ============
figure                     README (F2, C2)    K1
=========================  =================  ============
checks passed              26                 27
setup slack                +17.8 ps           +18.1 ps
hold slack                 +2.3 ps            +5.0 ps
IR drop, worst rail        2.64 %             2.03 %
routed cells               62,012             61,424
idle power                 6.0 %              6.2 %
core_clk skew, own check   74.6 ps            56.0 ps
=========================  =================  ============

The figures moved because the README's came from commit ``4a4ae26``: the scan-port budget
added since then changes the timing repair, so the rebuild is a different layout, not a
repeat. Every target still held.
