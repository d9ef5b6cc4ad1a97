RTL repairs of release 1.4
==========================

Two functional faults of the released RTL reached every shipped database, and two
checks had been weakened. Release 1.4 mends all four and rebuilds the six databases
from the repaired RTL with the released flows: the frozen design, its ECO for the
updated kit, the 1.2 GHz grade, the two marker ECOs (each a functional ECO on its
rebuilt base) and the compact derivative. A new run was preferred to a functional ECO on
each routed database because the whole chain of six rebuilds in under an hour, each
level keeps its own flow and checks, and the marker ECO already is a functional ECO whose
points do not change.

Faults and repairs
------------------

CLEAR without APPLY. The core control loaded the command copy into the core
configuration only in APPLY_DRAIN, so a command with CLEAR alone went from TAKEN to
CLEAR_DRAIN and cleared every block maximum to the clear value of the last APPLY. A
block cleared to a nearer value than the depth buffer's culls visible quads. The copy's
clear value now enters the core configuration as the command leaves TAKEN without
APPLY. An engine change still clears to 0xFFFF, and APPLY with CLEAR still writes the
copy's value.

Ready and valid outputs at the reset edge. Each ready and valid output was a register
that the synchronous reset cleared one edge after the synchronizer asserted, so at that
edge a triangle could be taken and dropped, an update taken and lost, a stamp or marker
transferred, or an AXI address, data or response taken. Each output is now its register
gated with the synchronized reset (tri_ready, depth_ready, both stamp valids, the AXI
readies, axi_bvalid and axi_rvalid), and stamp data is zero while the reset is asserted.
The registers, their reset values and the first access after a reset are as before.

Stack assertions. stack_overflow, stack_underflow and pop_while_held in the tile queue
and weight_limit in the evaluator are back, outside synthesis and disabled until the
synchronized reset has been seen asserted, so random and four-state starts no longer
trip them. They are evaluated in every testbench run (the simulator checks concurrent
assertions by default), and a copy with the weight limit one lower stops the workload,
large_slots and stress runs.

cfg_rst_n bound. In the two marker ECOs and the compact derivative cfg_rst_n also enters
the first stage of a core_clk synchronizer, which clears the marker generation. Those
levels now read their own functional constraints (``constraints/*_marker_func.sdc``), in
which each path from the port is bounded to the period of the clock that captures it:
909 ps into core_clk (833 ps at 1.2 GHz) and 1,818 ps (1,666 ps) into cfg_clk. The
sign-off crossing reason now holds on every level.

Tests
-----

Each new run fails on the RTL before the repair and passes after it, in Verilator, which
sign-off runs the bench in, and in the simulator:

======================  ==================================================  ================  ======
run                     checks                                              previous RTL      now
======================  ==================================================  ================  ======
``clear_alone``         CLEAR at 0x1000 with APPLY, then at 0x7000          14 errors         pass
                        alone: all 64 quads of a flat block at 0x2000
                        sent; a write during the clear; the
                        engine-change clear at 0xFFFF
``core_reset_edge``     core_rst_n falls with triangles, updates and        25 errors         pass
                        stamps all offered; no transfer from the third
                        edge after the fall
``cfg_reset_edge``      cfg_rst_n falls under an AXI master that            10 errors         pass
                        keeps offering W, AW, AR, B or R; no transfer
                        from the third edge after the fall
``reset_clear_value``   CLEAR at 0x1000, core reset alone, APPLY            passes            pass
                        without CLEAR: the initialization wrote 0xFFFF
======================  ==================================================  ================  ======

The port checks of every run now judge ready, valid and stamp data from the third edge
after a reset port falls, and stamp data must be zero whenever its valid is low. The
reference model takes a CLEAR's value from its own command copy. In the marker bench the
tag-0 marker check at the reset edge moved one cycle earlier, the one expectation that
the repair changed there.

``reset_clear_value`` answers a mutant. In L1's first frozen sign-off, mutant 100 (the
TAKEN match inverted) survived: it loads the last copy's clear value in every other
state, so after a core reset the initialization wrote a stale CLEAR_VALUE. The run fails
on an emulation of the mutant (7 errors), and with it the mutation check catches all 30
and all 20.

Clock-tree check
----------------

The own clock-tree check printed every sink's arrival but failed only when the mean
exceeded the insertion-delay limit, so with 80 ps of skew allowed a tree whose latest
register arrived near 390 ps on core_clk would have passed. It now judges the latest sink
of each clock against its limit, names that sink, and prints its arrival as the
insertion-delay figure, with the earliest and the mean beside it. On a new bad input
(``tests/cases/clock_late_sink.def``, mean 332.1 ps, latest 370.9 ps) it fails, where the
previous check passed it::

  FAIL  clock tree: core_clk over 4 registers: insertion delay 370.9 ps at u_stamp.last_reg/CLK (limit 350, earliest 319.1, mean 332.1), skew 51.8 ps (limit 80)

Every database meets the limit on its latest sink (L1):

======================  ====================  ====================
database                core_clk, ps          cfg_clk, ps
                        latest (mean)         latest (mean)
======================  ====================  ====================
frozen                  262.8 (233.5)         238.0 (236.7)
ECO                     272.3 (240.6)         242.7 (241.3)
1.2 GHz grade           269.5 (241.1)         253.5 (252.5)
1.1 GHz marker ECO      271.8 (241.1)         242.4 (241.0)
1.2 GHz marker ECO      272.0 (242.4)         251.5 (250.6)
compact derivative      265.3 (238.6)         242.0 (240.4)
limit                   350                   420
======================  ====================  ====================

Run L1: the six databases
-------------------------

L1 ran the released flows on the working build with the files of ``47ad02f``, at eight
threads, the flows of the three chains side by side and the sign-offs one at a time with
``--record``. Global routing had no overflow and detailed routing no violation in the three
placements (frozen, grade, derivative). The kit ECO's repair rounds closed in two rounds on
the ECO (230, 16 and 0 ends short of the margins), the grade (218, 6, 0) and the derivative
(102, 6, 0); the marker ECOs in one (1.1 GHz: 5 misses and 92 short, then none; 1.2 GHz: 1
and 118, then none). The marker ECOs added the same 7 flops as before and removed 17 and 13
cells that lost every load, which the configurations now except by name.

==========================  =========  ==========  =======  ======  ==============  ==========
database                    synthesis  routed      setup    hold    IR VDD / VSS    run
                            cells      cells
==========================  =========  ==========  =======  ======  ==============  ==========
frozen                      50,725     62,475      +19.3    +5.9    1.71 / 1.27%    L1
ECO                         50,725     62,583      +15.5    +9.6    1.71 / 1.28%    L1E
1.2 GHz grade               49,861     63,906      +21.9    +5.9    2.19 / 1.59%    L1G
1.1 GHz marker ECO          51,606     62,693      +9.2     +12.0   1.71 / 1.28%    L1M
1.2 GHz marker ECO          49,399     64,015      +15.9    +6.9    2.19 / 1.59%    L1N
compact derivative          51,606     64,384      +28.1    +6.4    1.77 / 1.78%    L1D
==========================  =========  ==========  =======  ======  ==============  ==========

Slack is in ps, the worst over both modes and three corners with the 5% derates. Each
sign-off gave SIGNOFF PASS (28 checks on the frozen database, whose record check is not
applicable there, 29 on the others), and the mutation check caught 30 of 30 and 20 of 20
on each, 29 and 19 by the design's bench alone.

Runs K12 and H12
----------------

K12 ran the same flows on a clean checkout of ``47ad02f`` in 28 min 51 s, beside L1's ECO
sign-off, and all twelve DEFs and netlists came out byte for byte as L1's
(``release_1_4.md5``). H12 wrote the hand-off views of all six on K12's build: 12 of 12
SDC read-backs passed, and 3 of 6 model checks. The frozen, ECO and 1.1 GHz marker sets
fail at ``stamp0_ready`` hold, the model 4.49 ps pessimistic at the slow corner::

  failure stamp0_ready func_slow hold: block 70.065 ps, model 65.574 ps, difference -4.491 ps
  FAIL model check: 6 failures, stamp0_ready

What failed or went unchecked
-----------------------------

* L1's first frozen sign-off failed power and IR drop, since the functional mode no longer
  came first in the configurations (fixed in ``47ad02f``), and left mutant 100 alive
  (``test=reset_clear_value``). Both were mended and the whole sign-off repeated.
* The derivative's own checks beside L1D passed every check on the database but failed the
  reset x-state check's bad input, which the gated ports no longer leave unknown. The bad
  input now also drops the port's gate, and ``make checks-compact`` passed in full on the
  same database.
* The hand-off model check fails on three sets, as above; the cause in the model writer
  was not found.
* The interface asks for no transfer from the edge at which a reset takes effect. The
  outputs are low from just after that edge (the synchronizer's second edge), so a
  transfer sampled at that edge still completes, and none does at a later one, as the
  tests require ("from the third edge after the port falls").
* The tile-queue assertions were not shown to fire on a broken bound; only
  ``weight_limit`` was, on a copy with the limit one lower.
* No sign-off ran on K12's build; its databases are L1's byte for byte.
