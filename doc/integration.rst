Integration notes
=================

Orache-RAST is one raster engine. The GPU instantiates eight of them, each with its own
engine index, and each owns an interleaved eighth of the 3840x2160 target in 16x16 blocks.
These notes list what the surrounding units and the chip must provide.

Clocks and resets
-----------------

* In functional mode ``cfg_clk`` must be ``core_clk`` divided by two, with its rising edges
  on rising edges of ``core_clk``. The register file and the core exchange signals without
  synchronizers, so the two clock ports must arrive with the skew that the block's timing
  model assumes.
* While ``scan_en`` is high, ``cfg_clk`` must pulse with every ``core_clk`` pulse, with the
  divider bypassed. A chain that holds cfg_clk flops runs from its core_clk flops through a
  lockup latch into them, and the shift constraints and the shift simulation run both clocks
  at one period with aligned rising edges. These are chains 3 and 5 in the frozen, ECO and
  1.1 GHz marker-ECO sets, chain 3 in the grade and the 1.2 GHz marker-ECO set, and chains
  0, 3 and 5 in the compact set.
* ``core_rst_n`` and ``cfg_rst_n`` are asynchronous. Each passes through a two-flop
  synchronizer inside the block, and either can be pulsed alone. The setup of each port into
  the first stage of its synchronizer is bounded to one period of that synchronizer's clock.
  In the marker-ECO sets and the compact set ``cfg_rst_n`` also enters a second synchronizer
  on ``core_clk``, so its bound there is one core_clk period (909 ps at 1.1 GHz, 833 ps at
  1.2 GHz). Elsewhere it enters only its cfg_clk synchronizer and is bounded to one cfg_clk
  period.
* After a core reset the engine needs an APPLY before it takes triangles, and the
  register file keeps its values through that reset, so software only writes CONTROL.
* The marker-ECO sets need a power-on reset, with both reset ports low together for at
  least three core_clk cycles. Only that clears the engine's reset generation (interface,
  "Resets"), and the depth unit must be reset with it.

Set-up unit
-----------

* Plane coefficients must keep every edge value within 32 bits over 0 <= x, y <= 4096,
  and the depth value within 32 bits over the triangle's depth window (interface, "Triangle
  word"); ``zc`` may be given modulo 2^32. A triangle whose depth leaves 32 bits in its
  window is sent with ``za = zb = 0`` and its nearest depth as ``zc``. The pixel-centre
  offset and the tie rule are applied before the word reaches the engine.
* The box must hold every covered pixel. The engine clamps it to the viewport but does
  not grow it, and never clips coverage to it: a scissor goes into the viewport.
* Every engine sees every triangle. An engine drops a triangle at the intake when none of
  its root children that meet the clamped box holds an owned block (interface, "Triangle
  word"), so the broadcast costs one intake cycle per engine. A level-5 root child counts
  when it holds an owned block anywhere, inside the box or not.

Depth unit
----------

* Each update reports one 4x4 region with its farthest depth rounded up, in local block
  coordinates of this engine.
* The updates of one region must reach the engine in the order in which the depth unit
  formed them. The engine cannot tell an update's age, and wherever depth can grow, an
  older, nearer update that arrives after a newer, farther one can complete a combine-cache
  entry whose maximum is nearer than the depth in the block.
* The update must carry the epoch bit of the stamps it was computed from. After a clear,
  updates of the old epoch are dropped, so a depth unit that does not copy the bit loses
  culling after every clear.
* Marker words (stamp bit 43) must come back on the update port with their port and tag,
  after every update caused by the stamps taken before them on that port. With the
  marker-ECO sets they must also come back with their generation (below). Nothing bounds
  the depth unit's delay, but a clear waits for the markers of the previous clear and
  the engine drops all updates after a core reset until its two markers return: a depth
  unit that drops markers stops the next clear and every culling update after a reset.
* The engine keeps taking updates while a clear waits for the engine to drain. A depth unit
  that stops taking stamps until its updates are taken cannot deadlock the clear.
* The frozen, ECO and grade sets match a returned marker on port and
  tag alone. A marker of tag 0 that the depth unit still holds when a second core reset
  of the engine ends cannot be told from the new one, and would end the update wait
  early. A flip marker of a clear before a core reset, returned after the first clear
  that follows it, ends the wait for that clear's markers early in the same way. With
  these sets the depth unit should therefore be reset with the engine, or core resets of
  the engine alone should be spaced by the depth unit's longest delay.
* The two marker-ECO sets carry the fix (specification, "Marker ECO"). The depth unit
  must copy stamp bits 49:46 of each marker into bits 41:38 of the returned-marker word,
  next to the port and tag, and must return every marker of the current generation. It
  must be reset whenever both of the engine's resets are asserted together. It may be
  reset with the engine's core, and core resets need no spacing. A marker held across 16
  core resets, or a multiple of 16, can still be taken for a new one.

Stamp consumers
---------------

* Stamps of one triangle leave on one port. Their order, and the order of stamps of
  different triangles, is free, and the triangle IDs cannot restore it. Draws whose order
  matters at a pixel are separated by waiting for STATUS IDLE between them.
* Marker words on the stamp ports carry no coverage; consumers other than the depth unit
  ignore them.

Physical
--------

* The block's supply pins are its M9 straps. M8 and M9 carry power only, and signals stop
  at M7.
* Triangle and depth inputs are on the west edge, stamps on the east, AXI and cfg_clk on
  the south, core_clk, the resets and the scan ports on the north.

Hand-off views
--------------

``make handoff`` writes six sets of views for the top, each with a Liberty timing model
and a SPEF for the slow, typical and fast corners, the LEF abstract, the final netlist,
DEF and GDS, and the constraints of both modes as plain SDC:

==============================  ============================  ====================================
set                             database                      kit of its models and parasitics
==============================  ============================  ====================================
``build/handoff/frozen/``       frozen routed database        installed ASAP7 kit
``build/handoff/eco/``          ECO database of the late      updated kit: no xp33 cells or SLVT
                                kit update                    clock gates, 12% more wire
                                                              capacitance on M1 to M7
``build/handoff/grade/``        1.2 GHz grade                 updated kit
``build/handoff/marker/``       marker ECO of the ECO         updated kit
                                database, 1.1 GHz
``build/handoff/marker_1200/``  marker ECO of the 1.2 GHz     updated kit
                                grade
``build/handoff/compact/``      compact derivative,           updated kit
                                ``build/compact/eco/final``
==============================  ============================  ====================================

Release 1.0 is the frozen and the ECO set, at 1.1 GHz. The grade's set is the same engine
at 1.2 GHz, built again from the same RTL in the updated kit, so its netlist and placement
are its own. All three have the same die, ports, pins and pin order, which the grade's
sign-off holds to the frozen database, so the top takes any of them in the same slot.

A top built with the updated kit takes the ECO set, and one built with the installed kit
the frozen set. The two databases have the same outline, pins, macros and logic. The ECO
adds 120 hold buffers and makes 42 of the frozen ones stronger, moves no cell, and routes
310 nets again (``runs/eco.rst``). Its timing models differ from the frozen ones by the
slower wires, mainly in the clock latency at the register pins.

The two marker-ECO sets are release 1.0's ECO database and the grade, each revised by the
marker ECO (specification, "Marker ECO"). Each netlist is its base's routed netlist with
the change's cells added in free sites and the changed nets reconnected and routed again,
and no released cell moves. No port changes, so each marker-ECO set has the die, ports,
pins and pin order of its base and takes the same slot. Of the five sets in the frozen
die, only these two carry the fix. The frozen, ECO and grade sets do not, and a top that
takes one of them keeps their rule ("Depth unit"). A top in the installed kit has only the frozen
set.

A depth unit that leaves returned-marker bits 41:38 zero matches no marker of the
marker-ECO sets while the generation is not zero. The engine then drops every update
after a reset, and the next clear never flips, so a top moves to a marker-ECO set only
with a depth unit that copies the generation.

The compact set is the compact derivative (specification, "Compact derivative"), the same
engine and function as the 1.1 GHz marker-ECO set at the same clocks. It was built again
from the patched RTL in the updated kit, with a netlist and placement of its own, in a die
18% smaller. A top therefore gives it a slot of its own. The ports and port names are
release 1.0's, and every pin is on the same edge and in the same order along that edge as
in release 1.0 ("Compact derivative" below). The set carries the marker fix. The depth
unit has the duties it has with the marker-ECO sets ("Depth unit"), and the power-on reset
of those sets ("Clocks and resets") applies as well.

What the top must take from the views:

===========================  ======================  ======================  ======================  =============
figure (slow corner)         frozen (L1)             ECO (L1E)               1.2 GHz grade (L1G)     limit
===========================  ======================  ======================  ======================  =============
core_clk latest sink         262.8 ps                272.3 ps                269.5 ps                350 ps
core_clk mean arrival        233.5 ps                240.6 ps                241.1 ps
cfg_clk latest sink          238.0 ps                242.7 ps                253.5 ps                420 ps
cfg_clk mean arrival         236.7 ps                241.3 ps                252.5 ps
core_clk skew                38.5 ps                 41.4 ps                 39.3 ps                 80 ps
static IR drop, own share    1.71% VDD, 1.27% VSS    1.71% VDD, 1.28% VSS    2.19% VDD, 1.59% VSS    3% per rail
===========================  ======================  ======================  ======================  =============

The table does not hold the marker-ECO sets. At the slow corner the 1.1 GHz set's latest
sinks arrive at 271.8 ps (core_clk) and 242.4 ps (cfg_clk), the 1.2 GHz set's at 272.0 ps
and 251.5 ps (runs L1M and L1N, ``runs/release.rst``). The 1.2 GHz set's model check
passed with every port within 0.69 ps of the block. The 1.1 GHz set's, like the frozen
and ECO sets', is 4.5 ps pessimistic at ``stamp0_ready`` hold, over the check's 2 ps
tolerance (run H12, ``runs/release.rst``, "Known weaknesses in detail"). The compact
set's figures at the slow corner (run L1D, ``runs/compact.rst``) are 265.3 ps at the
latest core_clk sink (mean 238.6 ps) and 242.0 ps at the latest cfg_clk sink (mean
240.4 ps), 36.3 ps of core_clk skew and 1.77% VDD and 1.78% VSS of static IR drop. Its
model check passed with every port within 1.04 ps of the block.

* The two clock ports must arrive together, and the top balances each against the mean
  arrival above, from which the port budgets count. The ECO figures come from the ECO's own extraction with the
  updated rules.
* Release 1.0 was closed with these external delays on its ports, as maximum input and
  output delay counted from the registers' mean clock arrival: triangle ports 364 ps,
  depth update ports 455 ps, stamp ports 409 ps and AXI 1,000 ps, with minimum delays of
  0. The grade was closed with 333 ps, 417 ps, 375 ps and 917 ps, the same shares of its
  period. The top may spend up to these figures outside the block, and must keep every
  port's hold path positive with no external delay. In shift mode the functional ports
  keep the same budgets, and the scan ports have 4.0 ns in every set.
* The grade's clock latencies at the register pins span 227.9 to 262.2 ps on core_clk
  and 249.8 to 252.9 ps on cfg_clk at the slow corner, and its SRAM clock pins 228.8 to
  250.5 ps.
* The IR-drop limit of 3% is the block's own share from its M9 pins. The chip's grid above
  adds its own drop on top.

Note the following on every set:

* The models were written one corner a session, from the functional SDC without its
  driving cell. Ports without a timing arc are ``scan_en``, the input bits the formats
  leave unused and the constant outputs.
* The three SPEFs come from one set of extraction rules, so they differ only slightly.
* The SDC files need nothing from the sign-off installation. Each port delay is a number,
  counted from the registers' mean clock arrival at the slow corner once the tree is
  built, and the clocks are propagated. Times are in ps and loads in fF, as
  ``set_units`` states.
* The budgets keep the slow corner's latency at every corner. The tree is shorter at the
  fast corner, so there the input hold budgets are optimistic and the output ones
  pessimistic by the difference, and the fast Liberty model carries that corner's
  figures.
* The boundary's hold margin at FF is the sign-off's, which counts each port budget from
  the register nearest the registers' mean arrival with the extraction read. For release
  1.3's grade that was +8.7 ps on ``tri_data[257]``, counted from an early FF arrival of
  130.1 ps (``runs/speed_grade.rst``, run B1), and the sign-off's worst hold of L1G is
  +5.9 ps. A top that times the plain SDC at FF sees the slow corner's latency in the
  budget instead, and must take the sign-off's figure.
* Each SDC file is read back on the routed database in a session of its own and gives no
  warning. Its worst setup and hold slack at the slow corner match those of the project's
  constraints within a picosecond, and every input keeps its slack.
* An output launched by a register that shares clock buffers with the reference register
  loses the reconvergence credit it had against it, at most that register's spread
  between early and late arrival: 41.7 ps on ``scan_out[4]`` in the frozen set and
  29.1 ps on ``axi_rdata[28]`` in the ECO set (run H4, ``runs/release.rst``), and
  36.9 ps on ``axi_rdata[11]`` in the grade's set (run H7), 32.4 ps on ``scan_out[7]``
  in the 1.1 GHz marker-ECO set and 37.1 ps on ``axi_rdata[10]`` in the 1.2 GHz one (run
  H8). The plain files are the more pessimistic ones.
* The abstract blocks every layer over the whole die and carries no antenna values, so
  the top's antenna check cannot see the nets that cross the block's edge.

Model check
-----------

``make model-check-frozen`` and ``make model-check-eco`` check each set's Liberty models
against the block itself. For each mode and corner, one session times the routed
database with that corner's Liberty of the set's kit and the set's SPEF of that corner,
and a second session links a wrapper with the block's port names and one instance of the
model cell against that corner's model alone. Both read the set's plain SDC of the mode,
one corner a session, and record the worst setup and hold slack of every port. The model
is in error at a port by the difference between the two slacks.

* Both sessions leave out the driving cells, since the models were written without them.
  The wrapper session also leaves out ``current_design`` and the derates of the SRAM
  cells, which its library does not hold. No port path of the block passes an SRAM, so
  those derates change no port's slack.
* A port timed in one session only, a figure that does not parse or a missing file fails
  the check. The clock ports are not compared, since in the block their slack is that of
  every path their clock launches.
* The tolerance is 2 ps on either side of each port. Table interpolation in the models
  gave at most 0.83 ps, and 2 ps stays well inside the 5 ps setup and 12 ps hold margins
  that the block was closed with. ``make check-model-bad`` raises the slow model's
  clock-to-output at ``tri_ready`` by 20 ps, and the check must fail there.

A Liberty arc counts the clock insertion delay into the setup of an input, so a model
cannot carry the reset inputs' ``set_max_delay -ignore_clock_latency`` bounds. On the model
such a bound gains the insertion delay: at the slow corner ``core_rst_n`` came out 224.3 ps
(frozen) and 230.9 ps (ECO) better than on the block, and ``cfg_rst_n`` 193.5 ps and
195.5 ps. The check therefore times these bounds with the clock latency in both sessions,
and the top must time the models' reset inputs the same way, against their clocks, or
take the insertion delay off a latency-free bound.

Run V1 checked both release 1.0 sets in both modes, each set in under half a minute, and
both pass. The two modes give the same differences. The largest difference at each corner
(a negative difference means the model is pessimistic):

===========  ===================================  ===================================
corner       frozen                               ECO
===========  ===================================  ===================================
slow         -0.83 ps, ``axi_araddr[2]`` setup    -0.75 ps, ``scan_out[5]`` setup
typical      -0.55 ps, ``scan_out[3]`` setup      -0.61 ps, ``tri_ready`` setup
fast         -0.36 ps, ``scan_out[5]`` setup      -0.39 ps, ``scan_out[6]`` setup
===========  ===================================  ===================================

Run H7 wrote all three sets again on the build of the clean-checkout run K7 and checked
them: both release 1.0 sets give V1's figures, and the grade's set passes with its
largest difference -0.61 ps (``scan_out[7]``, setup at the slow corner) and no model slack
more than 0.007 ps above the block's. No model slack of the release sets is more than
0.011 ps above the block's. The reset inputs' latency-free
bounds were compared first as written, which failed both sets at those two ports only, as
above. Run H10 wrote all five sets on the build of the clean-checkout run K10, which
release 1.2 rests on, and every model check and SDC read-back gave the figures above and
those of run H8. Run H11 wrote all six sets on the build of the clean-checkout run K11.
The five sets of release 1.2 came out byte for byte as H10 wrote them, the GDS files
aside, whose library and structure dates differ and nothing else. The compact set's model
check passed with its largest difference -0.71 ps (``scan_out[5]``, setup at the typical
corner), and both of its plain SDC files read back clean.

Run H12 wrote the six sets of release 1.4 on the build of the clean-checkout run K12. All
12 SDC files read back clean. The grade's, the 1.2 GHz marker set's and the compact set's
model checks pass, with largest differences of -0.70, -0.69 and -1.04 ps. The frozen, ECO
and 1.1 GHz marker sets, which share the frozen placement, fail at ``stamp0_ready`` hold in
both modes: the model is pessimistic by 4.49 ps at the slow corner, 2.93 ps at typical and
2.28 ps at fast. The model's hold constraint there is 139.19 ps at zero slews, while the
block's worst path from that port gives 134.70 ps. A top that times these models sees that
much less hold slack at ``stamp0_ready`` than the block has.

The models' clock-to-output arcs carry no derate. Without the SDC's 5% late and early
derates on the model cell, the outputs of the frozen set come out 19 to 32 ps optimistic
in setup and 17 to 30 ps in hold at the slow corner, so the top must derate the model as
the block was derated.

Compact derivative
------------------

The figures in this section were read from the final database of the derivative
(``build/compact/eco/final/orache_rast.def``), and release 1.0's from the final DEF of its
ECO database (``build/eco/final/orache_rast.def``).

Outline and pins
~~~~~~~~~~~~~~~~

Positions are those of each pin's centre, with x counted from the die's west edge and y
from its south edge.

=====================  ====  =======================  =======================
item                   pins  release 1.0              compact derivative
=====================  ====  =======================  =======================
die                          189.00 x 158.22 um       171.18 x 143.10 um
die area                     29,903.6 um2             24,495.9 um2
core                         184.68 x 153.90 um       166.86 x 138.78 um
core margin                  2.16 um                  2.16 um
west, ``tri_*``        450   y = 79.12 to 153.32      y = 71.68 to 138.78
west, ``depth_*``      66    y = 4.04 to 79.06        y = 3.66 to 71.63
east, ``stamp0_*``     66    y = 79.12 to 106.00      y = 71.58 to 95.92
east, ``stamp1_*``     66    y = 21.80 to 79.06       y = 19.74 to 71.50
south, ``axi_*``       112   x = 4.04 to 94.48        x = 3.71 to 85.88
south, ``cfg_clk``     1     x = 90.83                x = 82.38
north, ``core_clk``    1     x = 94.38                x = 85.50
north, resets          2     x = 91.12 to 98.41       x = 82.57 to 89.15
north, ``scan_*``      17    x = 102.54 to 180.97     x = 92.89 to 163.93
=====================  ====  =======================  =======================

Every one of the 781 signal pins keeps its layer, its edge and its place in the order along
that edge. The west and east pins are on M4 and M6 (horizontal), the south and north pins
on M5 and M7 (vertical), as in release 1.0. Each pin lies at its release 1.0 position
scaled with its edge (by 0.904 along the west and east edges and 0.906 along the south and
north edges), or up to 0.86 um further along on the next free track of its layer. The
supply pins are the M9 straps, as on every set.

Spare gates
~~~~~~~~~~~

The derivative carries spare gates for metal-only changes. The final database of the
derivative holds 700 instances named ``spare_*`` in 100 groups. A group has six gates
(INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1 and AOI22x1, all RVT), named ``spare_<group>_0`` to
``spare_<group>_5`` in that order, and one TIELOx1 (``spare_<group>_tie``). The tie cell
drives every input of its group on the net ``spare_<group>_low``, and the gates' outputs
are left open. The 600 gates are 0.97% of the standard-cell instances.

The groups stand on a grid of 11 lines by 14 columns over the core, at the points that
fall on free rows clear of the macro rings. The three lines through the bank band hold
three or four groups each, and the others 11 or 12. Later placement steps moved the gates
a little, and every group still lies within 3.24 x 1.35 um. The spare-gate check cuts the
core into 4 x 4 regions. The 15 regions in which rows cover at least 40% hold 20 to 61
gates each, and the region over the triangle store, where rows cover 15%, holds 10.

A metal-only change uses them as follows:

* The gate is taken from the group nearest the logic it joins.
* Its inputs are disconnected from the group's tie net and connected to the new signals,
  and its output is connected to the net it drives.
* The changed nets are routed again in the metal layers only. The base layers are kept,
  and no cell moves.
* The other gates of the group stay on the tie net.
* The spare-gate check and the sign-off run again on the changed database.

The gates and the tie nets are dont_touch, so that no repair step resized, buffered or
removed them, and all 700 instances and 100 tie nets still carry the mark in the final
database (``orache_rast.odb``). Because the database refuses to connect a pin of a
dont_touch instance or to a dont_touch net, the change lifts the mark on the chosen gate
and its tie net first and sets it again on the tie net afterwards.

No spare flop is placed. A change that needs a new register cannot be made in the metal
layers alone.
