ECO for the late kit update
===========================

The specification's late kit update ("Late kit update (ECO)") bans the xp33 drives and the
SLVT clock gates, and raises wire capacitance by 12% on M1 to M7. The frozen netlist holds
none of the banned cells (``kit_update.rst``), so the ECO only has to meet every target at
the new capacitance, on the frozen routed database, without moving its outline, pins,
macros or the cells that it leaves alone.

``make eco`` runs it. Each round reads its database with the updated Liberty of the three
corners (``build/kit/lib``) and the macros' typical views, the updated layer RC, and the
parasitics that the round before extracted with ``build/kit/rules``
(``flow/eco_report.tcl``). It repairs (``flow/eco.tcl``), writes its database to
``build/eco/round_N/eco.odb``, and is extracted and timed again in both modes. Rounds go on
while an end misses or is short of the flow's margins (setup 5 ps at the slow corner, hold
12 ps at the fast one) and each round leaves fewer such ends. The last round goes to
``build/eco/final`` with its DEF, its netlist without fill and taps, and its GDS.

Misses at the updated kit
-------------------------

Round 0 is the frozen database of run K3 (commit ``6c1c9dd``) in the updated kit, before any repair. Nothing
misses, but the margins are gone on 154 hold ends at the fast corner (the same ends in both
modes):

::

  setup slow    worst     9.01 ps  failing     0
  hold  fast    worst     7.76 ps  failing     0
  meeting but short of the margins (setup 5 ps slow, hold 12 ps fast): 154
  core_clk sinks 12850  insertion  239.3 ps (limit 350)  skew  37.1 ps (limit 80)
  cfg_clk  sinks   221  insertion  238.6 ps (limit 420)  skew   4.9 ps (limit 80)

By class:

- Setup at the slow corner fell from +14.9 to +9.0 ps. The worst paths are the same ones as
  before (``u_eval1.u_pipe.s4_mask``, the intake's products), each a little slower for its
  wires. Setup at the fast corner is far from the limit.
- Hold fell from +8.4 to +7.8 ps at the fast corner. The heavier leaf wires delay the
  clock a little more at some capture flops than at their launch flops, and the short scan
  paths have almost no data delay to absorb it. 140 of the 154 short ends are scan inputs
  (``SI``) fed straight from the chain's previous flop, 14 are data inputs. The frozen flow
  had already left these ends under its 12 ps margin (+8.4 ps), so the ECO restores that
  margin rather than a miss that the update made.
- Slew, capacitance and fanout: no violation. The larger loads stay within the Liberty
  limits.
- Clocks: core_clk insertion grew from 231.8 to 239.3 ps, with the skew over registers and
  SRAM clock pins unchanged at 37 ps. No clock branch needed a change.

Repair
------

Setup and the limits needed nothing. Hold repair only pads the ends under the margin
(``-hold_missed_only``); without it, the first trial padded ends that already met the
margin and added 1,323 buffers. Logic is not rebuilt, no gate is cloned and no pin swapped,
so equivalence with the frozen netlist rests on buffers and sizes alone.

Cells that the repair leaves alone are locked while the new and resized cells are
legalized. In the first trial 4 upsized buffers found no room beside them and were pushed
off their sites, which the sign-off's ``frozen`` check failed (``placement: 4 changes:
hold13887 ... input9045 ... input9046 ... input9047``). A resized cell that would move now
goes back to its old size and place and is kept from further change; the next round puts a
buffer in front of its end instead. Only the nets whose pins changed, or whose cells were
resized, are routed again.

Setup is the worst at the slow corner and hold at the fast one, in ps; short counts the ends
under a margin in both modes; added are BUFx2_R hold buffers; resized are BUFx2_R hold
buffers of the frozen flow made BUFx4_R; kept counts resized cells put back; rerouted
counts nets; violations are the router's.

=====  =====  ======  =====  =====  =======  ====  ========  ==========
round  setup  hold    short  added  resized  kept  rerouted  violations
=====  =====  ======  =====  =====  =======  ====  ========  ==========
0      +9.01  +7.76   308    n/a    n/a      n/a   n/a       0
1      +9.01  +9.87   34     103    42       19    290       0
2      +9.01  +12.07  0      17     0        0     34        0
=====  =====  ======  =====  =====  =======  ====  ========  ==========

Altogether the ECO added 120 buffers, 110 of them in front of scan inputs, resized 42 of the
frozen flow's hold buffers, moved and removed no cell, and routed 324 nets again (the
sign-off's ``frozen`` check counts 310 with changed wires). Cell area
grew from 9,689.1 to 9,699.1 um2. Each round took under a minute, with the router's
incremental run of about 6 s.

Before and after
----------------

Flow figures are the flow's own extraction, worst over both modes: the final report of the
frozen build of K3 at the installed kit, and the ECO's reports of runs E0 and E2 at
the updated one.

==========================  ================  ================  ================
figure                      frozen,           frozen,           ECO,
                            installed kit     updated kit       round 2
                            (flow, K3)        (E0, U0)          (E2, U2)
==========================  ================  ================  ================
setup, slow (flow)          +14.9 ps          +9.0 ps           +9.0 ps
hold, fast (flow)           +8.4 ps           +7.8 ps           +12.1 ps
setup (sign-off)            +20.9 ps (K3)     +16.5 ps (U0)     +16.5 ps (U2)
hold (sign-off)             +6.2 ps (K3)      +5.6 ps (U0)      +9.8 ps (U2)
slew and load violations    0                 0                 0
core_clk insertion, skew    231.8, 37.6 ps    239.3, 37.1 ps    239.3, 37.1 ps
cfg_clk insertion, skew     234.4, 4.7 ps     238.6, 4.9 ps     238.6, 5.0 ps
standard cells              61,330            61,330            61,450
cell area                   9,689.1 um2       9,689.1 um2       9,699.1 um2
banned instances            0                 0                 0
==========================  ================  ================  ================

Sign-off figures are the sign-off command's timing with the ECO configuration
(``signoff/orache_rast_eco.toml``): run U0 on the frozen database
(``-D layout=build/flow/final``, ``--only parasitics,slack,electrical,clocks``, in
``build/signoff/frozen_at_update``) and run U2 on the ECO database
(``--only parasitics,slack,electrical,clocks,frozen,equiv``, in ``build/signoff/eco_timing``).
The installed-kit column comes from run K3 with the frozen configuration
(``--only parasitics,slack,electrical``, in ``build/signoff/frozen_installed``).

::

  U0  PASS  slack        36 of 36 items passed
      PASS  electrical   13 of 13 items passed
      PASS  clocks       16 of 16 items passed
      figures: period_ns=0.909 setup_slack_ns=0.016548 hold_slack_ns=0.005626
  U2  PASS  equiv        6 of 6 items passed
      PASS  frozen       6 of 6 items passed
      PASS  slack        36 of 36 items passed
      PASS  electrical   13 of 13 items passed
      PASS  clocks       16 of 16 items passed
      figures: period_ns=0.909 setup_slack_ns=0.016548 hold_slack_ns=0.009766
      frozen figures: cells_added 120, cells_resized 42, cells_moved 0, cells_removed 0,
      nets_rerouted 310

In the sign-off command's timing the update cost 4.4 ps of setup and 0.6 ps of hold. It
reads hold about 2 ps lower than the ECO's own extraction (+9.8 against +12.1 ps at the
fast corner) and setup about 7 ps higher, as it did on the frozen database at the installed
kit (+6.2 against +8.4, and +20.9 against +14.9). The frozen
database passes sign-off timing in the updated kit as it is; the ECO restores the hold
margin that the frozen flow had asked for and the scan paths had lost.

Whole run K4
------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``66dc743``, beside
the lock folder and with an empty build folder, rebuilt the frozen database, ran its whole
sign-off, then the kit update, the ECO (the same two rounds as above, with the same
netlist bit for bit) and the ECO's whole sign-off, and the project's own checks on both
databases. It took 105 minutes. The ECO part (K4E):

::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  goals        8 of 8 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed      1.49% VDD, 1.48% VSS
  figures: setup_slack_ns=0.016548 hold_slack_ns=0.009766 power_mw=100.48 cell_area_um2=9699.1
  SIGNOFF PASS orache_rast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  slvt share: 5210 of 61450 standard cells, 8.5 % (limit 35 %)
  PASS  clock tree: core_clk over 12850 registers: insertion delay 239.2 ps (229.4 to 266.3, limit 350), skew 36.9 ps (limit 80)
  PASS  clock tree: cfg_clk over 221 registers: insertion delay 238.6 ps (236.1 to 241.0, limit 420), skew 5.0 ps (limit 80)
  PASS  idle power: idle 1.717 mW against 23.457 mW under load, 7.3 % (limit 15 %)
  PASS  scan shift: 8 chains of 1632 to 1633 flops, 2053 bits checked at scan_out, 0 wrong
  PASS  reset x-state: no control output unknown in 400 cycles after reset
  PASS  banned cells: none in 61462 instances
  PASS  banned cells: none in 411573 instances

The frozen figures were cells_added 120, cells_resized 42, cells_moved 0, cells_removed 0
and nets_rerouted 310. Equivalence proved all 13,068 registers and 181 outputs of the ECO
netlist equal to the frozen routed netlist. The record check is not applicable in a run
that writes the record, and K4 wrote both configurations' figures to
``runs/signoff.csv``. The ECO's own clock-tree and idle-power checks read the last round's
SPEF, extracted with the updated rules.

Release
-------

The release bars passed on the build of K4 for the ECO configuration (run R4E, SIGNOFF
PASS, 30 checks) as for the frozen one (run R4); ``release.rst`` holds both and the
hand-off views of run H4.

Not run
-------

- The repair runs in functional mode only. The shift mode's short ends were the same ones,
  and its report after round 2 shows none left, but shift-mode hold is not repaired on its
  own.
- No clock branch was changed, since no clock missed; the branch repair that a skew or
  insertion miss would need is not written.
