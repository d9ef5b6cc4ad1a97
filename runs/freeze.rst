Outline at 54% and RTL freeze
=============================

The cases of the second plan review and the throughput fix changed the RTL (commits
``0edd6eb``, ``fee5a20``), and the first whole sign-off had left the outline at 55.9%, drawn
for an older netlist and held there because the supply grid of that time failed at 54%. We
let the floorplan compute the outline from the new netlist again.

Run P4: 54% outline, RTL ``fee5a20``
------------------------------------

Synthesis gave 51,627 cells. The floorplan drew a die of 190.08 x 158.76 um (53.6%), and the
grid, now with its M7 straps, built without the PDN-0179 error of the earlier attempt. The
placed design missed setup by 145 ps, all of it on one kind of path:

::

  Startpoint: tri_valid (input port clocked by core_clk)
  Endpoint: u_intake.skid_tri[431]$_DFFE_PP_
      364.0  364.0 v input external delay
  ...
      -145.0   slack (VIOLATED)

``tri_valid`` gated the load of the intake's 448-bit skid register, and after its 364 ps
input budget the enable tree to 448 flops did not fit. The skid register now loads the port
whenever it is empty and holds once a triangle is parked in it (commit ``fe89ac7``), which
the port sees the same way. The bench passes unchanged, and synthesis came out 1,353 cells
smaller (50,274), since the enables went away.

Run C3: routed at the 54% outline, RTL ``fe89ac7``
--------------------------------------------------

The floorplan computed a die of 189.00 x 158.22 um from the scan-inserted netlist (8,796.5
um2 of cells, 53.7%), which the settings now hold fixed as the frozen outline.

=========================  =============  ============
figure                     C2 (55.9%)     C3 (53.7%)
=========================  =============  ============
synthesized cells          49,888         50,274
placed WNS (flow)          -12.7 ps (P3)  -88.9 ps
routed cells               62,012         61,243
setup WNS, flow            +12.6 ps       +15.1 ps
hold WNS, flow             +4.7 ps        +7.6 ps
router violations          0              0
=========================  =============  ============

The placed figure is the flow's estimate before the clock tree and its timing repair; the
worst placed paths are now the intake's multiplier products, which the repair after the
tree closes.

Run F3: whole sign-off of C3
----------------------------

The whole sign-off command took the routed design of run C3 in 37 minutes, with
``--record`` (``runs/signoff.csv``), and the project's own checks followed:

::

  PASS  slack        36 of 36 items passed    setup +19.1 ps (func, SS), hold +5.1 ps (FF)
  PASS  ir           2 of 2 items passed      VDD 1.57 %, VSS 1.58 %
  PASS  power        4 of 4 items passed      100.1 mW on test=workload, TT
  PASS  drc          3 of 3 items passed      0 markers
  PASS  mutants      2 of 2 items passed      29 of 30, 16 of 20 in control logic
  PASS  coverage     3 of 3 items passed      lines 883 of 883, branches 333 of 333
  PASS  goals        2 of 2 items passed      2.000 evaluations, 2.000 stamps per cycle
  SIGNOFF PASS orache_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

=========================  ============  ============
figure                     F2            F3
=========================  ============  ============
checks passed              26            28
setup slack                +17.8 ps      +19.1 ps
hold slack                 +2.3 ps       +5.1 ps
IR drop, worst rail        2.64 %        1.58 %
power                      99.41 mW      100.06 mW
tile evaluations a cycle   1.975         2.000
=========================  ============  ============

The record check is not applicable in a run that writes the record; a later whole run
compares with it. The sign-off rtl check settled 272 of its 40,948 compare points by
20,000 random cycles rather than by proof, and says so.

Run K2: clean rebuild of the signed-off state
---------------------------------------------

``make signoff`` on a clean checkout of commit ``bf3f97f``, beside the lock folder and
with an empty build folder, rebuilt the design from the frozen RTL to GDS and ran the whole
command and the own checks, about 70 minutes in all:

::

  PASS  lock         2 of 2 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS orache_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  slvt share: 5007 of 61243 standard cells, 8.2 % (limit 35 %)
  PASS  clock tree: core_clk over 12850 registers: insertion delay 233.1 ps ..., skew 75.9 ps (limit 80)
  PASS  idle power: idle 1.595 mW against 22.798 mW under load, 7.0 % (limit 15 %)
  PASS  scan shift: 8 chains of 1632 to 1633 flops, 2053 bits checked at scan_out, 0 wrong
  PASS  reset x-state: no control output unknown in 400 cycles after reset

Every figure equals F3's (setup +19.1 ps, hold +5.1 ps, IR 1.58%, 61,243 routed cells),
so the flow repeats exactly at eight threads, and the record check found the 22 recorded
figures within their bounds.

Run K3: clean rebuild with the macro clock trim
-----------------------------------------------

``make signoff`` on a clean checkout of commit ``6c1c9dd``, beside the lock folder and with
an empty build folder, rebuilt the frozen RTL to GDS with the macro clock trim
(``clock_skew.rst``) and the updated lock, then ran the whole command and the own checks:

::

  PASS  lock         2 of 2 items passed
  FAIL  record       21 of 22 items passed
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): core_aspect
  SIGNOFF FAIL orache_rast (not signed off): 28 passed; failed: record
  PASS  slvt share: 5210 of 61330 standard cells, 8.5 % (limit 35 %)
  PASS  clock tree: core_clk over 12850 registers: insertion delay 232.4 ps ..., skew 38.0 ps (limit 80)
  PASS  idle power: idle 1.689 mW against 22.947 mW under load, 7.4 % (limit 15 %)
  PASS  scan shift: 8 chains of 1632 to 1633 flops, 2053 bits checked at scan_out, 0 wrong
  PASS  reset x-state: no control output unknown in 400 cycles after reset

The only failure was the record. The locked limits gained the outline goals at this
commit, and the core aspect (1.2) was a figure that no earlier run had written. The goals
themselves passed (die 29,904 um2, aspect 1.2), and every other recorded figure lay within
its bound. The run K3R then ran the whole command on the same build with ``--record``:

::

  SIGNOFF PASS orache_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the figures to ``runs/signoff.csv``. Against K2 the macro clock trim gave setup
+20.9 ps (was +19.1), hold +6.2 ps (was +5.1), IR drop 1.45% (was 1.58%), 87 more cells
(61,330) and 10.9 um2 more cell area. Mutants: 30 of 30 over all modules and 19 of 20 in
control logic with the clock-gate testbench, 29 and 18 by the design's bench alone. The
rtl check settled 273 of 40,948 points by random cycles. K3's routed database is the frozen
database of the late kit update.

Run R4: release bars on the frozen configuration
------------------------------------------------

``signoff run signoff/orache_rast.toml --release`` on the build of K4 (commit ``66dc743``),
with the figures that K4 recorded, applied the release bars. The mutant and coverage bars
then count the design's own bench alone.

::

  PASS  record       23 of 23 items passed
  SIGNOFF PASS orache_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO configuration's release run R4E passed as well, and release 1.0 is declared on
both (``release.rst``).
