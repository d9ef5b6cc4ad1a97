Orache-RAST interface
=====================

This note specifies what is seen at the ports and registers of ``orache_rast``, the
rasterizer of one raster engine. It is written so that a testbench can be built from it
alone. Internal structure is in the specification (``doc/specification.rst``).

The note holds for the three databases without the marker ECO (the frozen database, the
ECO database and the 1.2 GHz grade) and for the two databases of the marker ECO, which
revises the engine at the depth-update interface. Where the marker-ECO databases behave differently,
the note says so, and "Marker ECO revision" gives their word fields and matching rule.

Ports
-----

===============  =========  =====  ========  ===========================================
port             direction  width  clock     use
===============  =========  =====  ========  ===========================================
core_clk         in         1                core clock, 1.1 GHz
cfg_clk          in         1                register clock (see "Clocks")
core_rst_n       in         1      async     core reset, active low
cfg_rst_n        in         1      async     register file reset, active low
tri_valid        in         1      core_clk  triangle offered
tri_ready        out        1      core_clk  triangle taken when both are high
tri_data         in         448    core_clk  triangle word
depth_valid      in         1      core_clk  depth update offered
depth_ready      out        1      core_clk  depth update taken when both are high
depth_data       in         64     core_clk  depth update word
stamp0_valid     out        1      core_clk  stamp from evaluator 0
stamp0_ready     in         1      core_clk  stamp taken when both are high
stamp0_data      out        64     core_clk  stamp word
stamp1_valid     out        1      core_clk  stamp from evaluator 1
stamp1_ready     in         1      core_clk
stamp1_data      out        64     core_clk
axi_aw*          in/out            cfg_clk   awvalid, awready, awaddr[11:0], awprot[2:0]
axi_w*           in/out            cfg_clk   wvalid, wready, wdata[31:0], wstrb[3:0]
axi_b*           in/out            cfg_clk   bvalid, bready, bresp[1:0]
axi_ar*          in/out            cfg_clk   arvalid, arready, araddr[11:0], arprot[2:0]
axi_r*           in/out            cfg_clk   rvalid, rready, rdata[31:0], rresp[1:0]
scan_en          in         1                scan shift enable, low in functional mode
scan_in          in         8                scan chain inputs
scan_out         out        8                scan chain outputs
===============  =========  =====  ========  ===========================================

Every valid/ready port follows the usual rule: a transfer happens at a rising clock edge
where valid and ready are both high. Once the engine raises a stamp valid, that valid and
its data hold until the transfer. ``stamp*_data`` reads zero while its valid is low. The
engine's ready outputs do not depend on the valid inputs in the same cycle.

Clocks
------

In functional mode ``cfg_clk`` is ``core_clk`` divided by two outside the block, with its
rising edges on every other rising edge of ``core_clk``. The two clocks are synchronous, and
signals between the register file and the core cross without synchronizers.

While ``scan_en`` is high, ``cfg_clk`` must pulse with every ``core_clk`` pulse, with the
divider bypassed. A chain that holds cfg_clk flops runs from its core_clk flops through a
lockup latch into them, and shift is timed and simulated with both clocks at one period and
aligned rising edges. The chains concerned are named in the integration notes ("Clocks and
resets").

Triangle word
-------------

=========  ======  =========================================================
bits       field   meaning
=========  ======  =========================================================
31:0       e0a     edge 0 coefficient a, 32-bit two's complement
63:32      e0b     edge 0 coefficient b
95:64      e0c     edge 0 coefficient c
127:96     e1a     edge 1 a
159:128    e1b     edge 1 b
191:160    e1c     edge 1 c
223:192    e2a     edge 2 a
255:224    e2b     edge 2 b
287:256    e2c     edge 2 c
319:288    za      depth a
351:320    zb      depth b
383:352    zc      depth c
395:384    x0      bounding box, first column (inclusive)
407:396    y0      first row
419:408    x1      last column (inclusive)
431:420    y1      last row
447:432    id      triangle ID
=========  ======  =========================================================

A plane value at pixel (x, y) is ``a*x + b*y + c`` in 32-bit two's complement arithmetic,
that is modulo 2^32, with x and y taken as non-negative integers. The set-up unit
guarantees:

* every edge value stays within 32 bits for 0 <= x, y <= 4096;
* the depth value stays within 32 bits over the **depth window** of the triangle: the
  pixel positions with ``x0 - 4*S <= x <= x0 + 4*S`` and ``y0 - 4*S <= y <= y0 + 4*S``
  inside 0 to 4096, where S is the larger side of the box (``x1 - x0 + 1`` or
  ``y1 - y0 + 1``). Every tile corner that the engine evaluates for the triangle lies in
  this window, whatever viewport clamps the box. Because the arithmetic is modulo 2^32,
  ``zc`` may be given modulo 2^32: only the values inside the window must be the true
  depths. A triangle whose depth leaves 32 bits inside its window is sent flat, with
  ``za = zb = 0`` and ``zc`` the smallest depth over its covered pixels, so that it culls
  less but never wrongly;
* the box holds every covered pixel.

A pixel is **covered** by a triangle when all of the following hold:

* ``e0(x, y) >= 0``, ``e1(x, y) >= 0`` and ``e2(x, y) >= 0``;
* the pixel lies inside the active viewport (``vx0 <= x <= vx1``, ``vy0 <= y <= vy1``), whose
  last column and row are clamped to 3839 and 2159 when it is applied;
* the pixel's 16x16 block is owned by this engine: ``x[5:4] == engine[1:0]`` and
  ``y[4] == engine[2]``.

The depth of a pixel is ``depth16(z) = (z < 0) ? 0 : z[31:16]``, taken from the depth plane
value z at the pixel. Depth grows with distance.

A triangle whose clamped box is empty (x0 > x1 or y0 > y1 after clamping to the viewport)
is taken and dropped, and counted in DROP_COUNT. So is a triangle none of whose root
children that meet the clamped box holds an owned block. A triangle that breaks the 32-bit
rule is evaluated with wrapping arithmetic. Its stamps are then undefined in coverage, but
each still lies in an owned block inside the viewport, appears at most once, and the engine
keeps working on other triangles. A depth that breaks the window rule can wrap at a tile
corner and cull covered quads; that is why set-up sends such a triangle flat.

The box only chooses the root and the root children that the walk visits (specification,
"Intake"); no pixel is ever tested against the box. Coverage follows the rule above alone,
so a covered pixel outside the box is still sent when it lies in a root child that holds a
box pixel, and is not sent otherwise. The box is therefore no scissor: a scissor is applied
through the viewport, which every pixel is tested against.

Triangles are taken at up to one per cycle while ``tri_ready`` is high. ``tri_ready`` is
low while the core is in reset, until the first APPLY after a core reset has completed,
while a command is pending or running, and while the intake or the triangle store is full.

Stamp word
----------

=======  ========  ======================================================
bits     field     meaning
=======  ========  ======================================================
10:0     qx        quad column, x / 2
21:11    qy        quad row, y / 2
25:22    coverage  bit 0 (x, y), bit 1 (x+1, y), bit 2 (x, y+1), bit 3 (x+1, y+1)
41:26    id        triangle ID
42       epoch     clear epoch in force when the stamp was formed
43       marker    0 for a stamp, 1 for a marker word (below)
45:44    tag       marker tag; zero in a stamp
63:46    zero
=======  ========  ======================================================

A **marker word** has bit 43 set, bit 42 the epoch that is current when it is sent, bits
45:44 its tag and, in the marker-ECO databases only, bits 49:46 its reset generation
("Marker ECO revision"). Every other bit is zero. It is no stamp: it carries no coverage
and is not counted in STAMP_COUNT. The engine sends one marker on each stamp port after
every epoch flip (tags 1, 2, 3, 1, ...) and one on each port when the initialization after
a core reset starts (tag 0). Every stamp sent on a port before a marker was formed before
that marker, and every stamp after it under the marker's epoch. The depth unit returns
each marker on the update port once it has sent every update that stamps taken before the
marker on that port caused (see "Depth update word").

For each triangle, the engine sends at most one stamp per 2x2 quad, and only for a quad
with at least one covered pixel. The coverage field equals the set of covered pixels of the
quad exactly. Every stamp lies in an owned block inside the viewport.

The nearest depth of a quad is the smallest ``depth16`` over its four pixel positions,
covered or not. A quad may be left out only when its nearest depth is greater than the
hierarchical-Z value of its block (see below). Every other quad with coverage must be sent.

All stamps of one triangle leave on the same port. The order of stamps is free: stamps of
one triangle come in any order, and stamps of different triangles interleave in any way,
within a port and across the two ports. A later triangle's stamp for a pixel can leave
before an earlier triangle's stamp for the same pixel, and no stamp marks the end of a
triangle, so the IDs cannot restore submission order. A user whose result depends on that
order at a pixel (blending, equal-depth tests) separates the draws: it stops offering
triangles and waits until STATUS shows IDLE, which is set only when every triangle taken
has been walked and every stamp and marker has been transferred on its port.

Depth update word
-----------------

=======  =======  ========================================================
bits     field    meaning
=======  =======  ========================================================
5:0      lbx      local block column, bx >> 2 (0 to 59)
12:6     lby      local block row, by >> 1 (0 to 67)
16:13    region   4x4-pixel region in the block, column + 4 * row
32:17    depth    farthest depth written in the region, rounded up
33       epoch    epoch bit copied from the stamps that caused the update
34       marker   0 for an update, 1 for a returned marker
36:35    tag      tag of the returned marker
37       port     stamp port the marker came from
63:38             ignored
=======  =======  ========================================================

A word with bit 34 set returns a marker. It names the port and tag of the marker, and in
the marker-ECO databases its generation in bits 41:38. Nothing else of it is read. It is
taken at the same pace as an update, changes no block maximum and is counted in neither
UPDATE_COUNT nor STALE_COUNT. The engine keeps at most one marker per port outstanding.
In the frozen, ECO and grade databases a returned marker whose port and tag do not match
an outstanding one is ignored. In the marker-ECO databases the
returned marker must also carry the marker's generation ("Marker ECO revision").

The local block (lbx, lby) of engine e is the target block (4*lbx + e[1:0], 2*lby + e[2]).
An update with lbx > 59 or lby > 67 is taken and has no effect, and counts in
UPDATE_COUNT if its epoch is current. ``depth_ready`` is low while the core is in reset and
until the initialization after it has finished ("Resets"). Otherwise the engine takes an
update at most every other cycle: ``depth_ready`` is low in the cycle after each transfer,
and also three cycles after it unless an update was taken two cycles after it.

The updates of one region must reach the engine in the order in which the depth unit formed
them. The engine cannot tell an update's age. Wherever depth can grow, an older, nearer
update that arrives after a newer, farther one can complete a combine-cache entry whose
maximum is nearer than the depth in the block.

Marker ECO revision
-------------------

The marker ECO applies to two databases, release 1.0's ECO database at 1.1 GHz and the
1.2 GHz grade, each revised. The frozen database, the ECO database and the grade keep
the behaviour without it. In the marker-ECO databases the
engine keeps a 4-bit **reset generation**. It rises by one, modulo 16, at the first
core_clk edge after the synchronized core reset ends, in the cycle in which the tag-0
markers are sent. Only both resets together clear it (see "Resets"), so after a power-on
reset the first tag-0 markers carry generation 1.

Changed rows of the stamp word, in the marker-ECO databases:

=======  ==========  ======================================================
bits     field       meaning
=======  ==========  ======================================================
49:46    generation  reset generation when the marker leaves its port; zero
                     in a stamp
63:50    zero
=======  ==========  ======================================================

Changed rows of the depth update word, in the marker-ECO databases:

=======  ==========  ======================================================
bits     field       meaning
=======  ==========  ======================================================
41:38    generation  generation of the returned marker, copied from its
                     stamp bits 49:46; read only when bit 34 is set
63:42                ignored
=======  ==========  ======================================================

A returned marker matches only when its port, tag and generation all equal those of the
marker the engine waits for. Any other return changes nothing and is counted in neither
UPDATE_COUNT nor STALE_COUNT. A marker of an earlier core reset therefore matches neither
the tag-0 pair of a later reset nor a later flip marker, whatever order the depth unit
returns markers in, unless it has been held across 16 core resets or a multiple of 16. No
port changes, and STALE_COUNT, MARKERS_OUT and the epoch rules keep their meaning.

Hierarchical-Z values
---------------------

Each owned block B holds a 16-bit block maximum. For a verifier, the lower bound that the
engine guarantees is defined per region r of B:

* ``R(B, r)`` is the depth of the newest current-epoch update for (B, r) taken at least
  10 core_clk cycles ago, or the value that the last clear wrote if there is none since;
  a current-epoch update here is one that UPDATE_COUNT counted, not one that was dropped;
* ``Rlow(B, r, t)`` is the smallest of ``R(B, r)`` and the depths of the current-epoch updates
  for (B, r) taken in the last 10 cycles;
* ``Flow(B, t)`` is the largest ``Rlow(B, r, t)`` over the 16 regions.

At every cycle t the block maximum of B is at least ``Flow(B, t)``. A quad of a triangle
may be left out only if its nearest depth is greater than ``Flow(B, t)`` at some cycle t
between the cycle the triangle was taken and the next cycle at which STATUS shows IDLE. A verifier that
takes the smallest ``Flow`` over that window, or over the whole run when updates only move
nearer, has a sound must-send rule.

After a core reset and after every clear, every block maximum equals the value that the
clear wrote: 0xFFFF after a core reset and after the clear of an engine change, and
CLEAR_VALUE after a CLEAR. The engine also lowers a block maximum to the largest depth
reported for that block once all 16 regions have reported since the block entered the
combine cache, so a block that is fully written nearer culls later triangles behind it.
Two further promises hold when a triangle's walk is the only traffic, with no other
triangle in flight and no update taken in the last 10 cycles:

* If all 16 regions of a block have reported since the block entered the combine cache,
  with no update of another block on the same cache index in between, the block maximum
  equals the largest depth reported, and no quad of that block whose nearest depth is
  greater than it is sent.
* If every block maximum that the walk meets is above 0x7FFF (the clear value after a
  reset, for example), the depth test rejects nothing and the walk is fixed by the
  triangle. EVAL_COUNT then grows by exactly the number of child tiles that the traversal
  in the specification ("Evaluation") evaluates, and CULL_COUNT does not grow.

Beyond these, how much the engine culls is not specified.

Register map
------------

All registers are 32 bits. Address bits 1:0 are ignored. Addresses not listed read zero and
ignore writes, and bits outside the listed fields read zero. Every response is OKAY.
``axi_awprot`` and ``axi_arprot`` are ignored. Write strobes select the bytes written to
read-write registers.

=======  ============  ====  ==============  ==================================================
offset   name          type  reset           fields
=======  ============  ====  ==============  ==================================================
0x000    ID            RO    0x52415354      identification value
0x004    CONTROL       WO    0               bit 0 APPLY, bit 1 CLEAR, bits 31:2 ignored;
                                               reads zero
0x008    STATUS        RO                    see below
0x00C    ENGINE        RW    0               [2:0] engine index
0x010    VIEWPORT_X    RW    0x0EFF0000      [11:0] vx0, [27:16] vx1
0x014    VIEWPORT_Y    RW    0x086F0000      [11:0] vy0, [27:16] vy1
0x018    CLEAR_VALUE   RW    0x0000FFFF      [15:0] depth written by a command with CLEAR,
                                               taken from that command's copy
0x020    TRI_COUNT     RO    0               triangles taken
0x024    DROP_COUNT    RO    0               triangles dropped at the intake
0x028    EVAL_COUNT    RO    0               tile evaluations, both evaluators
0x02C    STAMP_COUNT   RO    0               stamps transferred on both ports, markers excluded
0x030    CULL_COUNT    RO    0               quadrants that pass every other test and fail the
                                               depth test, and quads with coverage that fail it
0x034    UPDATE_COUNT  RO    0               current-epoch depth updates taken
0x038    STALE_COUNT   RO    0               depth updates dropped for an old epoch, a clear or the
                                               marker wait after a core reset
=======  ============  ====  ==============  ==================================================

STATUS fields:

====  ==============  =============================================================
bit   name            meaning
====  ==============  =============================================================
0     COMMAND_BUSY    a CONTROL command is pending or running
1     CONFIGURED      an APPLY has completed since the last core reset
2     IDLE            no triangle in the intake, the queues or the evaluators, and no
                      stamp or marker waiting in a stamp queue or on a stamp port
3     CLEAR_BUSY      a clear (its drain included) or the initialization after a
                      core reset is running. With APPLY, in both bits or through an
                      engine change, it is set from the end of the APPLY part
4     EPOCH           current clear epoch
5     CORE_RESET      the core is in reset
6     UPDATE_READY    the initialization after the last core reset has finished
7     MARKERS_OUT     set one core_clk edge after the epoch flips or the
                      initialization starts, until both markers have returned
====  ==============  =============================================================

The register file reads STATUS bits 1 to 7 straight from the core's registers, so a read
shows the state after the core_clk edge just before the cfg_clk edge that accepts it, and is
at most one core_clk cycle old. A read accepted one edge after the synchronized core reset
asserts already shows CORE_RESET. IDLE is registered once more in the core, so a triangle
taken at the accepting edge or the edge before it may not yet have cleared IDLE.

The counters are 32 bits, wrap, and are cleared only by a core reset. An evaluation is one
child tile evaluated by an evaluator, quads included. A read returns the value that the
counter held just before the cfg_clk edge that accepts the read address. Every counter
counts from registered events, so the value includes every event at a core_clk edge two or
more cycles before the accepting edge, and no later one. UPDATE_COUNT and STALE_COUNT judge
an update in the combine cache's take stage and register the event again in the core
control, so they include the updates taken three or more cycles before the accepting edge,
and no later one.

One write and one read are handled at a time. AW and W are taken independently, in either
order or together, and the B response follows once both are in. ``axi_awready`` and
``axi_wready`` stay low until B is taken, and ``axi_arready`` stays low until R is taken. A
read and a write accepted at the same edge on the same register return the value from
before the write.

Commands
--------

Software writes ENGINE, VIEWPORT_X, VIEWPORT_Y and CLEAR_VALUE, then writes CONTROL. The
register file takes a copy of these four registers at the cfg_clk edge that accepts the
CONTROL write, and the command uses only that copy; the core keeps its own configuration
and uses only that. Writes to the four registers after the CONTROL write, while the command
runs, change the registers for a later command and never reach the running one.

* **APPLY** stops triangle intake, waits until no triangle is in flight and both stamp
  queues and ports are empty, markers included (the tag-0 markers after a core reset, for
  example), and loads the copy. Since ``tri_ready`` is low meanwhile, the APPLY finishes
  however busy the triangle port is, once the stamp ports have taken their words. An APPLY
  that changes the engine index then runs a clear that writes 0xFFFF, not the clear value,
  since every block address then names another block whose depth is unknown.
* **CLEAR** stops triangle intake and keeps taking and folding depth updates. Once no
  triangle is in flight, both stamp queues and ports are empty and no marker is
  outstanding, it flips the epoch, sends a marker on each stamp port, writes the clear
  value into every block maximum and empties the combine cache, which takes 256 cycles.
  Updates taken from the flip until the end are dropped and counted in STALE_COUNT. After
  it, updates whose epoch differs from the new epoch are dropped and counted there too.
  Because the next flip waits for the markers of this one, no update formed under an
  epoch before the previous flip can still arrive when the bit returns to its old value.
* Both bits together run APPLY and then CLEAR. If the APPLY changes the engine index, one
  clear runs and writes the clear value.

A CONTROL write starts a command only when ``wstrb[0]`` is set and bit 0 or bit 1 is set,
so a write with neither bit set starts nothing. A write to CONTROL while COMMAND_BUSY is
set is ignored. COMMAND_BUSY rises at the edge that takes the write and falls after the
command has finished in the core. In a configured engine whose intake is empty, it falls no
earlier than ``tri_ready`` rises at the end of the command: a STATUS read accepted at a
cfg_clk edge just before which ``tri_ready`` is still low from the command shows
COMMAND_BUSY. This also holds when a cfg reset came during the command, so that only the
core still knows of it. ``tri_ready`` is low from the second core_clk edge after the
CONTROL write is accepted until the command has finished. A triangle taken before that is
processed under the old configuration. A CLEAR waits as long as the depth unit holds a
marker back.

Resets
------

Each reset port passes through a two-flop synchronizer, so a reset takes effect at the
second rising edge of its clock after the port falls and ends at the second edge after it
rises. Every ready and valid output of the domain (``tri_ready``, ``depth_ready`` and the
stamp valids on core_clk, the AXI readies, ``axi_bvalid`` and ``axi_rvalid`` on cfg_clk) is
low from the edge at which its reset takes effect until the reset ends, and stamp data is
zero with its valid. A transfer can still complete at that edge, and none completes after
it. The registers themselves are reset one edge later.

**core_rst_n alone.** The core drops every triangle, queue entry and stamp in flight, sets
its configuration copy to the reset values of the registers (engine 0, full viewport,
clear value 0xFFFF) and clears the epoch and the counters. When it ends, the core sends a
marker with tag 0 on each stamp port, writes 0xFFFF into every block maximum and empties the
combine cache. ``depth_ready`` is high from the 260th core_clk edge after the edge at which
the reset ends, so the first update can be taken at the 261st. Until both markers have
returned, every update taken is dropped and counted in STALE_COUNT, since the depth unit may
still hold updates formed before the reset under either epoch. ``tri_ready`` stays low until
an APPLY completes. The register file keeps its values and keeps answering. STATUS shows
CORE_RESET during the reset, and counters read zero from one edge later.

In the frozen, ECO and grade databases any returned tag-0 marker on the right port ends this wait. A
tag-0 marker that the depth unit still holds when a second core reset ends is taken for
the new one, so updates formed before that reset are folded into the cleared maxima. A
flip marker of a clear before the reset, returned after the first clear that follows it,
likewise ends the wait for that clear's markers early, since the tags restart at the
reset. In the marker-ECO databases a core reset alone keeps the reset generation, which
rises by one when the initialization starts, and only the tag-0 markers of the new
generation end the wait.

The core takes a command at the first core_clk edge after the CONTROL write is accepted, once
it is out of reset and initialized. A core reset that takes effect at or after that edge,
before the command has finished, loses the command, and COMMAND_BUSY falls. When the reset
takes effect before that edge, the command runs after the initialization.

**cfg_rst_n alone.** The register file returns to its reset values and the AXI ready and
valid outputs are low during the reset. The core keeps working on its own copy of the
configuration, and no reset value reaches it. A command that the core had already started
runs to its end. A command written but not yet started by the core is lost. In the
marker-ECO databases the reset generation keeps its value.

**Both resets together.** In the frozen, ECO and grade databases both resets act as each would alone.
In the marker-ECO databases a core_clk edge at which both resets are asserted, each
synchronized to core_clk, clears the reset generation. This is the block's power-on reset,
and both ports must be low together for at least three core_clk cycles. The first tag-0
markers after it carry generation 1. The depth unit must be reset then, since its markers
could otherwise match those of the cleared generation.

**First access after a reset.** A triangle or update offered in the first cycle after
core_rst_n is released is held off by the low ready. An AXI request offered in the first
cfg_clk cycle after cfg_rst_n is released is held off and taken once the register file
has left reset. The ready outputs come from registers, so the request is taken at the
fourth cfg_clk edge after the port rises.

Where requests meet
-------------------

=====================================================  ==================================================
case                                                   outcome
=====================================================  ==================================================
both evaluators read one depth bank in one cycle       one is served, the other skips its depth test and
                                                       tries again one level down; neither stalls
combine cache reads or writes a bank an evaluator      the combine cache is served; the evaluator skips its
reads                                                  test as above
combine write and evaluator read of one block          the evaluator reads the old or the new maximum; both
                                                       are at least ``Flow``
two updates to one cache index or one store word       taken in arrival order, each sees the other's effect
a clear against updates                                updates are folded until the epoch flips and dropped
                                                       from the flip to the end of the write
a clear against an outstanding marker                  the flip waits until both markers have returned
a clear against stamps and markers on the ports        the flip waits until the ports are empty
updates against the marker wait after a core reset,    dropped until both tag-0 markers have returned
frozen, ECO and grade databases
updates against the marker wait after a core reset,    dropped until both tag-0 markers of the current
marker-ECO databases                                   generation have returned; other returns change
                                                       nothing
a register write against a running command             the register changes; the command keeps its copy
a clear against triangles                              intake stops; triangles in flight finish first
an AXI read of a counter as it counts                  value just before the accepting cfg_clk edge
an AXI read and write of one register at one edge      the read returns the old value
stamps of different triangles                          order free, see above
core reset against AXI traffic                         AXI continues; counters read zero (see "Resets")
cfg reset against triangle and update traffic          traffic continues under the core's copy
=====================================================  ==================================================

Throughput
----------

The intake takes up to one triangle per cycle. It chooses the evaluator as the triangle
enters its last stage, the one with fewer roots queued then (evaluator 0 on a tie), so a
steady stream keeps both stamp ports busy. Each evaluator makes up to one tile evaluation
per cycle, and each stamp port sends up to one stamp per cycle. A walk of one triangle stays
on one evaluator, so two evaluations per cycle need triangles for both. The measured sustained rate is given in the
README with the run that made it.

Each evaluator queues up to eight stamps and markers for its port. A quad is evaluated
only when the queue has a free entry for it and for every quad still in evaluation, so a
port held not-ready never loses a stamp. Tiles above quad level do not wait for the queue:

* with its port held, an evaluator walks on until it reaches a 4x4-pixel tile whose quads
  find the queue full, and stops there;
* EVAL_COUNT counts the evaluations made up to that point;
* a stopped evaluator holds its walks and its root queue fills, and the intake sends later
  triangles to the other evaluator while that one has fewer roots queued;
* a triangle chosen for a full root queue, which happens once both are full, holds the
  intake until that queue has room, even if the other queue drains meanwhile.

For example, once the queue of a held port holds eight stamps, take a triangle whose box
spans 5 to 8 pixels and lies inside one owned 8x8 tile aligned to 8 pixels. If that
evaluator has no other walk, the triangle adds to EVAL_COUNT exactly the evaluation of the
tile and those of its 4x4 quadrants that are not rejected, and no more until the port
takes a stamp.
