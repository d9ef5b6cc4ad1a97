Orache-RAST specification
=========================

Orache-RAST is the rasterizer of one of the GPU's eight raster engines. It takes set-up
triangles, walks each one from a root tile down to 2x2 quads by recursive descent, and
emits a stamp for every quad that may be covered and visible. Quadrants that lie outside an
edge, outside the viewport, outside the engine's own blocks or behind the hierarchical-Z
value of their 16x16 block are dropped on the way down. The depth unit downstream reports
the farthest depth of each 4x4 region it writes, and the engine folds those reports into
its block maxima.

The ports, registers and visible behaviour are in ``doc/interface.rst``. This note covers
the structure behind them: the traversal, the units and their timing, the stack bound, the
floorplan and the clock, power and scan plan. The traversal, the incremental plane
arithmetic, parent-depth reuse and the combine cache follow the status slides *Recursive
Rasterization / Hierarchical Z Buffer* (week 226, sections "Recursive Rasterization" and
"Hierarchical Z Buffer"), with the fully associative combine cache made direct-mapped.

Tiles and levels
----------------

A tile of level l is a square of 2^l pixels on a side at an origin aligned to 2^l. Level 1 is
a quad, level 4 a block. A queue entry of level E stands for a tile of level E whose
children are its four level E-1 tiles. Its mask selects the children still to be walked.
A root entry is the one exception to the alignment rule: it has level L+1 but its origin is
aligned only to 2^L, so that its four children cover the box.

Ownership. Engine e owns block (bx, by) when ``bx mod 4 = e[1:0]`` and ``by mod 2 = e[2]``.
For a tile at (x, y):

* level 6 and above always holds owned blocks;
* level 5 holds one when ``x[5] == e[1]``;
* level 4 and below is owned when ``x[5:4] == e[1:0]`` and ``y[4] == e[2]``.

An owned tile of level 5 or below touches exactly one owned block, whose local address is
``lbx = x[11:6]``, ``lby = y[11:5]`` whatever the level. The largest number of owned quadrants
of a tile therefore depends on the quadrant level q: four for q >= 6, two for q = 5, one for
q = 4 and four below.

Intake
------

The intake registers the triangle word at the port, clamps the box to the active viewport
and drops the triangle if the result is empty. It picks the root level L as the smallest
L >= 1 with 2^L at least the larger side of the clamped box, and the root origin
``(x0 & ~(2^L-1), y0 & ~(2^L-1))``. Child k (kx = k[0], ky = k[1]) at
``origin + (kx, ky) * 2^L`` enters the mask when it meets the clamped box and, for L <= 5,
holds an owned block. A triangle with an empty mask is dropped.

The root corner values are ``c + a*ox + b*oy`` for the three edges and depth, formed by
pipelined 32x12 multipliers. The slopes go to the triangle store at the index taken from
its free list. The root entry (level L+1, origin, mask, corners, triangle ID, store index)
goes to the root queue of the evaluator with fewer roots queued when the entry is formed,
evaluator 0 on a tie, and holds the intake until that queue has room. The intake takes one
triangle per cycle while the store has a free index and either root queue has room.

Evaluation
----------

Each evaluator holds TRIS_PER_EVAL walks in flight, one per slot. A slot keeps the
triangle's eight slopes (a and b of the three edges and depth), its ID and its store index
in flip-flops. It is loaded from the triangle store when the walk's root is started.

Every cycle the evaluator takes the next child of its current entry (lowest mask bit first)
and evaluates it. For an entry of level E at (x, y) with corner values V and the slot's
slopes a and b, the child k has level c = E-1, origin ``(cx, cy) = (x + kx*2^c, y + ky*2^c)``
and corner values ``Vc = V + kx*(a << c) + ky*(b << c)`` per plane. With h = 2^(c-1) the
evaluator forms the 3x3 grid ``G[i][j] = Vc + i*(a << (c-1)) + j*(b << (c-1))`` for
i, j in 0 to 2. Quadrant (qx, qy) of the child has origin ``(cx + qx*h, cy + qy*h)`` and
the grid points ``G[qx..qx+1][qy..qy+1]`` as its corners.

For c >= 2 a quadrant is rejected when

* for one edge all four corner values are negative,
* its pixels ``[qx0, qx0+h-1] x [qy0, qy0+h-1]`` miss the viewport,
* its level c-1 is 5 or below and it holds no owned block, or
* a bound is in use and the quadrant's nearest depth, the smallest ``depth16`` of its four
  corners, is greater than the bound.

The grid points at ``+2h`` lie on the next tile's first row or column, so each test uses
a box slightly larger than the quadrant's pixels and stays conservative. The survivors are
pushed as one entry of level c at (cx, cy) with corner values Vc, the survivor mask, the
bound and the slot index.

For c = 1 the child is a quad and its quadrants are pixels. Pixel (i, j) for i, j in 0 and 1
is covered when its three edge values ``G[i][j]`` are non-negative and it lies in the
viewport. The quad's nearest depth is the smallest ``depth16`` of its four pixels. A stamp is
sent when the coverage is not zero and the quad passes the depth test.

Depth test and parent-depth reuse. An entry carries a 16-bit bound and its valid bit. An
evaluation of a child at level c <= 5 whose entry has no valid bound requests the block
maximum of the owned block it touches. If the request is granted, the value read is the
bound for the test and for the pushed entry. If it is not granted, the test is skipped and
the pushed entry's bound stays invalid, so the next level tries again. Each walk therefore
reads a block once in the normal case, at the level-5 or level-4 child.

Loop timing. The evaluation is a pipeline of five stages, from the read of the current
entry to the write of the pushed entry, and a pushed entry can be taken as the current entry
in the next cycle. The requirement allows seven.

=====  =====================================================================
stage  work
=====  =====================================================================
0      pick the child, read the slot slopes, child origin, shifted slopes
1      child corners (one three-input add per plane), a+b, 2a+b and a+2b,
       viewport and ownership tests, depth-read address
2      the 3x3 grid (one add per point), depth read issued
3      depth read data, bank select and 16-bit compare, edge tests, nearest
       depths, survivor mask or quad coverage
4      push entry or stamp-queue write
=====  =====================================================================

Stage 1 forms the sums a+b, 2a+b and a+2b so that every grid point in stage 2 is one add
from the child corner. That takes twelve adds per plane, 48 in all, in place of ten adds in
a longer chain, and saves two stages of 128-bit pipeline registers. The SRAM read (218 ps,
plus the 10% derate of a typical-only view) leaves about 500 ps for the crossbar and the
compare in stage 3.

A started root moves into a staging register while its slot loads from the triangle store,
so the next root can be taken meanwhile. When the current entry has no child left, the
evaluator takes, in this order, a staged root, the result landing in that cycle, the top of
the stack, and a started root still at the queue head. Taking the staged root first starts
a new walk while the others' results are in the loop, so the loop has an entry to
evaluate in every cycle; with the stack top first, an evaluator ran dry whenever its walks
all waited on the loop and the next root took four cycles to reach the staging register
(about 1.2% of cycles on the workload of 64-pixel triangles). The evaluator's ``idle`` output includes an empty
stamp queue.

Tile queue
----------

Each evaluator has a tile queue of 64 entries of 192 bits in three 64x64 two-port register
files. Entries 0 to 7 form the root FIFO and entries 8 to 63 the traversal stack, a
last-in first-out store of 56 entries. The macros have one read and one write port. Pushes
from the evaluator take the write port first, and a root write from the intake that loses
the port waits in a register of its own, so ``root_ready`` depends on registers only. The
queue keeps the head of the root FIFO and the top of the stack in registers, so that either
can be taken in any cycle, and refills them through the read port. The root head is
refilled in a cycle in which the evaluator signals that it will not pop the stack
(``top_hold``).

Stack bound
-----------

The stack must neither overflow nor deadlock, and the bound must not depend on how walks
interleave. We count, for each walk, a weight W that bounds the number of stack entries the
walk can ever hold from now on, whatever the order in which the stack is served.

Let ``mw(E)`` be the most stack entries that one entry of level E can bring into existence at
once below it. An entry of level 2 has quads as children, which push nothing, so
``mw(2) = 1`` counts only the entry itself. An entry of level E > 2 has at most ``M(E)``
children, where ``M(E)`` is the largest number of owned quadrants given above (4 for
E - 1 >= 6, 2 for E = 6, 1 for E = 5, 4 for E <= 4). Each child can become an entry of
level E-1. Counting every entry that may be alive at one time in the worst order gives

``mw(2) = 1, mw(3) = 4, mw(4) = 16, mw(5) = 16, mw(6) = 32, mw(7) = 128``

and so on. The weight of a walk is the sum over its live items:

* an entry of level E on the stack with k mask bits: ``k * mw(E-1)`` for E > 2, and 1 for E = 2;
* the current entry with j children left: ``j * mw(E-1)`` for E > 2, and 0 for E = 2;
* an evaluation in the loop that may push an entry of level c: ``mw(c)``.

The weight never grows. Evaluating a child moves ``mw(c)`` from the current entry to the
loop. When the result lands, ``mw(c)`` is replaced by the weight of the pushed entry, which
is at most ``mw(c)``, or by zero if nothing survived. Popping an entry moves its weight to the
current entry unchanged, except that a level-2 entry drops from 1 to 0. The hardware
applies the decreases one cycle late, which only overstates the sum. The number of stack
entries plus pushing evaluations in the loop never exceeds W, since every such item has a
weight of at least one.

A root is started only when a slot is free and the sum of the weights of all walks in the
evaluator plus the new root's weight ``m * mw(L)`` is at most 56. The stack therefore never
overflows. Simulation checks this with four assertions, armed after the first synchronized
core reset: ``stack_overflow``, ``stack_underflow`` and ``pop_while_held`` in the tile
queue, and ``weight_limit`` (weight sum at most 56) in the evaluator. The evaluator never
waits on the stack, so it cannot deadlock on it: every cycle it either evaluates a child of
the current entry, takes the top of the stack or a landing result, or starts a root.

This bound is tight for small walks but large for big ones (``mw(7) = 128``). Walks with a
root level L >= 6 are therefore run depth-first. An entry of such a walk is taken from the
stack only when none of the walk's evaluations that may push is in the loop, and its weight
is the depth-first bound ``B(L, m) = max(m, m - 1 + D(L))`` with ``D(2) = 0`` and
``D(E) = max(M(E), M(E) - 1 + D(E-1))``, which gives D(3) = 4, D(4) = 7, D(5) = 7, D(6) = 8
and three more per level up to D(12) = 26. A full-target root needs at most 29 entries.
While its top entry waits for its own results, the evaluator waits at most five cycles, so
this rule cannot deadlock either. A large walk keeps its weight until it ends.

The split of 8 roots and 56 stack entries follows from these weights: an owned 64-pixel
triangle (L = 4, one child) starts with weight 16, so three such walks can start at once
and more as the weights fall, and a full-target walk (29) fits beside one small walk. Roots
arrive from the intake at most one per cycle, and eight entries cover the loop latency.

Stamp queue. Each evaluator sends stamps through an eight-entry output queue, one entry
deeper than the loop. A level-1 child is evaluated only while the free entries of the queue
exceed the quads already in the loop, so no quad is lost to a stalled port. Children of
level 2 and up do not wait for the queue, so a stalled port stops the evaluator only once
its current entry is of level 2.

A slot is released when its walk has no entry on the stack, in the current register or in
the loop. The store index is freed at the same time.

Depth store
-----------

Four single-port 256x64 banks hold the 4,080 block maxima of the engine, a 2x2 group of
blocks per word, in the map of ``block_location`` in the package: lane ``{lby[0], lbx[0]}``,
bank ``{gy[0], gx[0]}`` and word ``(gy >> 1) * 15 + (gx >> 1)`` with ``gx = lbx >> 1`` and
``gy = lby >> 1``. Every word from 0 to 254 of every bank is used and no two blocks share a
lane.

Each cycle each bank serves one access. The clear sequencer comes first, then the combine
cache, then the two evaluators, which alternate priority when both ask for one bank. An
evaluator's request is granted or refused in the cycle it is made, and the granted lane
reaches the evaluator's compare in the next cycle through the two-by-four crossbar.

The banks have no write mask, so the combine cache writes a whole word that it has read.
Two updates that touch one word are ordered so that the second reads the word after the
first has written it, or takes the pending word from the first.

A clear writes the clear value into all four banks at once, one word per cycle, in 256
cycles.

Combine cache
-------------

One 256x64 macro holds 256 direct-mapped entries. The block number ``lby * 60 + lbx`` (12
bits) gives the index (low 8 bits) and the tag (high 4 bits). An entry holds a valid bit,
the tag, the running maximum of the updates it has taken, a 16-bit region mask and a copy
of the stored block maximum. For an update (block B, region r, depth d) with the current
epoch the cache:

* allocates the entry on a miss by reading the store for B, dropping any previous owner of
  the index,
* raises the store at once when d is farther than the stored copy,
* adds d to the running maximum and sets bit r,
* writes the running maximum to the store and frees the entry when all 16 bits are set.

The store is raised at every update and lowered only when all 16 regions have reported
since the entry was allocated, so a block maximum is never nearer than the farthest depth
reported in its block. Dropping a partial entry loses culling, never correctness. The
cache takes one update every two cycles, with forwarding between updates to the same index
and to the same store word, and an update reaches the store within ten cycles of being
taken.

Control
-------

The core control holds the configuration copy, the epoch, the marker state and the
counters, runs the command handshake with the register file and the initialization after a
core reset, and decides when the engine is drained. The register file copies ENGINE,
VIEWPORT_X, VIEWPORT_Y and CLEAR_VALUE into a command copy at the edge that accepts a
CONTROL write that starts a command, so later register writes cannot mix into a running
command. An APPLY loads the core's configuration from that copy. A command with CLEAR writes
the copy's CLEAR_VALUE, and without APPLY it takes only that value from the copy. A clear
owed to an engine change writes 0xFFFF; with CLEAR in the same command it is the one clear
and writes the copy's value.

Markers. The core keeps one outstanding flag per stamp port and the tag it waits for. At an
epoch flip, and when the initialization after a core reset starts, it writes a marker word
into both stamp queues, which are empty then, since the flip waits for empty queues and
ports and no triangle is taken before the first APPLY. The update port decodes a returned
marker in its take stage; when port and tag match an outstanding flag, the flag falls. The
flip of a CLEAR waits until both flags are down. After a core reset the core also drops
every update until both tag-0 markers have returned. An epoch-flip marker takes the
next tag of 1, 2, 3, so a marker of an earlier clear that outlived a reset never matches
the tag-0 pair. In the two marker-ECO databases a return must also carry the current
reset generation ("Marker ECO").

Handshake. The core shows a running command to the register file, so that COMMAND_BUSY
stays set after a cfg reset until a command the core had already taken has finished, and a
new command cannot be acknowledged by the old one. The register file raises a request level
with the command bits, the core takes the command when it sees the request without its own
acknowledge, raises the acknowledge when the command is done, and drops it once the request
has fallen. A reset on either side drops its own level, so neither reset can start a
command on the other side.

Reset values of the core copy are those of the registers: engine 0, viewport 0 to 3839 and
0 to 2159, clear value 0xFFFF.

Clock gating
------------

Clock gates sit near the root of core_clk for the intake, the triangle store's free list,
each evaluator, each tile queue, each slot, the depth store and the combine cache. No
register sits behind two gates in series. The gates are the kit's integrated clock gate
behind ``orache_clock_gate``, with the test enable driven by ``scan_en`` so that every
register shifts. Each gate is enabled during a core reset and while its unit has work:

=============================================  ==========================  ==========================================
gate                                           unit                        enabled while
=============================================  ==========================  ==========================================
``u_intake.u_clock_gate``                      triangle intake             a triangle is taken, or one is in the port,
                                                                           skid, plan, product or output register
``u_tri_store.u_clock_gate``                   triangle store free list    a store write, a slot load request or an
                                                                           index being freed
``u_queue0.u_gate``, ``u_queue1.u_gate``       tile queue control          a root is offered to the queue or held in
                                                                           its FIFO, head or waiting register, the
                                                                           stack holds an entry, or the evaluator has
                                                                           a walk
``u_eval0.u_gate``, ``u_eval1.u_gate``         evaluator, pipeline and     a root at the queue head, a walk in a slot,
                                               stamp queue                 a stamp or marker in the stamp queue, an
                                                                           index being freed, or a marker write
``u_eval*.g_slot[*].u_slot.u_gate`` (12)       slot registers of one walk  the cycle in which the slot loads
``u_depth_store.u_clock_gate``                 clear sequencer, bank       a clear starts or runs, the combine cache
                                               arbitration, read selects   uses a bank, or an evaluator asks for a
                                               and the four banks          read
``u_combine.u_clock_gate``                     update port, cache          an update is offered, was taken in the last
                                               pipeline and cache macro    two cycles or is in the cache pipeline, a
                                                                           clear starts or runs, or ``depth_ready``
                                                                           has not yet reached its resting level
=============================================  ==========================  ==========================================

The idle-power target rests on these gates. The engine is idle when STATUS shows IDLE, no
command or initialization runs and no triangle or update is offered. Every gate is closed
then:

* the gates of the triangle path (intake, triangle store, tile queues, evaluators and
  slots) close in the cycle after their unit's last work, so they are closed at the latest
  at the cfg_clk edge that accepts the first STATUS read showing IDLE;
* the depth store and combine cache gates close within 16 cycles of the last update taken,
  or with the triangle path when an evaluator read was their last work.

An idle engine keeps clocking only the register file, the core control, the reset
synchronizers, the intake's ready register and the triangle store and tile-queue macros,
whose enables are low. The clock-gate testbench reruns the workload with a watch bound into
every gate cell, and fails when a gate is open in the 2,000 idle cycles that follow the
drain or closes later than stated above.

Clock tree
----------

Both trees are built from LVT buffers, priced on M5 and routed on M4 to M7, with double
width and spacing on the trunk nets. cfg_clk waits for core_clk in a chain of delay
buffers at its root, so that the two clocks' register arrivals agree within 5 ps. The
SRAM clock pins are taken off the tree before it is built and joined after it to the
tree net whose arrival comes nearest their registers, each macro by a buffer of its own
or by a copy of its unit's clock gate. Placement estimates misjudge that one wire by up
to 40 ps, so the arrivals are judged again on the global routes, and a macro clock more
than 10 ps ahead of the register mean gets delay buffers at its pins until it is within
that margin. Skew is counted over the registers and the SRAM clock pins together, and
the limits are 350 ps of insertion delay on core_clk, 420 ps on cfg_clk and 80 ps of
skew on each. We aim at 65 ps on core_clk, so that the tree keeps margin for the late
kit update, which slows every wire.

Floorplan
---------

The block is a rectangle of aspect 1.2:1 (width over height), sized for 54% utilization of
standard cells and macros over the core area, counted on the scan-inserted netlist. The
outline is drawn from synthesis until RTL freeze and fixed then.

==================================================  ==========
item                                                area (um2)
==================================================  ==========
triangle store, 1 x 33.25 x 46.8 um                 1,556.1
tile queues, 6 x 8.36 x 28.0 um                     1,404.5
depth banks and combine cache, 5 x 16.72 x 42.0 um  3,511.2
all macros                                          6,471.8
==================================================  ==========

With the standard-cell area A of the scan-inserted netlist, the core area is
``(A + 6,471.8) / 0.54``, its width ``sqrt(1.2 * core)`` and its height the width over 1.2,
rounded to whole rows (0.27 um), with a 2.16 um margin to the die edge. The flow computes
the figures and prints them in ``outline.rpt``.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``fe89ac7``. The outline that the freeze fixes, computed by the
floorplan from that RTL's scan-inserted netlist (8,796.5 um2 of cells):

=======  ====================  ===========
item     size (um)             area (um2)
=======  ====================  ===========
die      189.00 x 158.22       29,903.6
core     184.68 x 153.90       28,422.3
=======  ====================  ===========

Cells and macros fill 53.7% of the core at the floorplan. A later RTL change needs a reason
from a report, a review or a failing test, and is listed in the README with it.

The frozen routed database, from which the late kit update's ECO starts, is the one that
``make`` builds from commit ``6c1c9dd`` (run K3). That commit adds the macro clock trim to
the flow of the freeze and changes no RTL. The ECO leaves the frozen RTL and flow scripts
as they are and works on a copy of that database.

Late kit update
~~~~~~~~~~~~~~~

The late kit update bans every xp33 cell in the three threshold voltages and the SLVT clock
gates, and raises wire capacitance per unit length by 12% on M1 to M7. ``make kit`` builds
the updated kit under ``build/kit`` from the installed one: the Liberty files of the three
corners without the banned cells, the extraction rules and the layer RC with the higher
capacitance, and the list of banned cells. The technology LEF states no capacitance and is
taken as it is.

``make eco`` then works on a copy of the frozen routed database in rounds. Each round is
extracted with the updated rules, timed at the three corners in both modes, and repaired
only by sizing, buffering and hold cells from the allowed cells, with the flow's margins
(5 ps of setup, 12 ps of hold). Cells that a round leaves alone stay locked in place, and
only the nets whose pins changed are routed again. The outline, pins, macros and clock tree
do not change, and the ECO netlist must be equivalent to the frozen routed netlist. The
ECO has its own sign-off configuration with the same limits.

Speed grade 1.2 GHz
~~~~~~~~~~~~~~~~~~~

The faster grade is the same engine at a core_clk period of 0.833 ns, built from the
released RTL in the updated kit only. Die, macros and pins are release 1.0's, so the top
takes either grade in the same slot, and the floorplan copies every pin from release
1.0's floorplan. The port budgets keep their shares of the period:

============  ===============  ==========  ============
ports         share            1.1 GHz     1.2 GHz
============  ===============  ==========  ============
tri_*         40% of core_clk  364 ps      333 ps
depth_*       50% of core_clk  455 ps      417 ps
stamp*        45% of core_clk  409 ps      375 ps
axi_*         55% of cfg_clk   1,000 ps    917 ps
scan_in/out   shift mode       4,000 ps    4,000 ps
============  ===============  ==========  ============

The functional ports keep these budgets in shift mode. Uncertainty (27 ps setup, 8 ps
hold) do not scale, so the release's worst register paths, with their clock skew and the
5% derates, have about 690 ps for their data at SS against about 770 ps at 1.1 GHz. A
path into a macro has about 40 ps less than a register path with the same clocks, since
the macros' inputs need 50 ps of setup against about 10 ps for a flip-flop. SRAM power for IR scales with the clock to
2.73 mW for each 256x64 and 64x64 macro and 5.45 mW for the triangle store.

Synthesis runs at the grade's period, the layout stages read the updated kit, and the
routed database goes through the same repair rounds as the late kit update's ECO until
no end is short of the flow's margins. The grade has its own design description
(``design_1200.json``), constraints and sign-off configuration.

Marker ECO
~~~~~~~~~~

The marker ECO is a revision of the engine at the depth-update interface. It is applied to
two databases only, release 1.0's ECO database at 1.1 GHz and the 1.2 GHz grade. Each
marker-ECO database is a new one beside its base, which stays as released. The frozen
database of the installed kit gets no ECO and keeps release 1.1's behaviour, and with it
release 1.1's rule for the top (integration notes, "Depth unit").

In release 1.1 a returned marker matches on its port and tag alone. A tag-0 marker that
the depth unit still holds when a second core reset ends is therefore taken for the new
one, and updates formed before that reset are folded into the freshly cleared maxima. If
the depth buffer was cleared with the later reset, a maximum can then be nearer than the
farthest depth in its block, and covered, visible quads are dropped. A flip marker of a
clear before a core reset does the same when it is returned after the first clear that
follows the reset. The tags restart at the reset and the depth unit may return markers out
of order, so the old marker ends the wait for that clear's markers early.

The revision adds a 4-bit reset generation to the core control:

=============================================  ==============================================
event                                          reset generation
=============================================  ==============================================
initialization after a core reset starts       rises by one, modulo 16, at the first core_clk
                                               edge after the synchronized core reset ends,
                                               in the cycle in which the tag-0 markers are sent
core reset alone                               kept during the reset
cfg reset alone                                kept
both resets asserted at one core_clk edge,     cleared
each synchronized to core_clk
=============================================  ==============================================

A cfg_rst_n synchronizer of its own, two flops on core_clk, gives the core control the cfg
reset for this. Both resets together are the block's power-on reset, and both ports must
be low together for at least three core_clk cycles. After a power-on reset the first tag-0
markers carry generation 1.

Every marker word carries the current generation in stamp bits 49:46. Every core reset
empties the stamp queues, so each marker that leaves a stamp port belongs to the current
generation, and the port adds the generation to the word as it leaves. The depth unit
copies the four bits into bits 41:38 of the returned-marker word. The update port's take
stage adds a 4-bit compare to its tag compare, and a flop there holds whether the returned
marker's generation equals the current one. A return matches only when its port, tag and
generation all equal those of the marker the core waits for. Any other return changes
nothing and is counted in neither UPDATE_COUNT nor STALE_COUNT.

A marker of an earlier core reset then matches neither the new tag-0 pair nor a later flip
marker, whatever order the depth unit returns markers in. The remaining limit is a marker
held across 16 core resets, or a multiple of 16, with no power-on reset between. A
depth unit that is reset with the engine's core stays correct, since the markers it loses
belong to an earlier generation and are no longer waited for. Release 1.1's rule to space
core resets is removed. The top must still have the depth unit copy the generation bits,
return every marker of the current generation, and reset the depth unit whenever both of
the engine's resets are asserted together. No port changes, and STALE_COUNT, MARKERS_OUT
and the epoch rules keep their meaning.

The ECO adds seven flops. Four hold the generation, one at the update port's take stage
holds the generation match, and two form the new synchronizer. They are full-scan flops
like every other.

The RTL change is a patch that ``make`` applies to a copy of the released RTL, which stays
as it is. The ECO netlist of each of the two databases is its routed netlist with the
change's cells added and the changed nets reconnected, and it is proved equal to the
patched RTL and to that RTL's own synthesis. The new cells go into free sites near their
logic and no released cell moves. Each new flop is stitched into the nearest scan chain,
the changed nets are routed again, and ECO rounds repair timing in both modes. Each
database has its own sign-off configuration, ``orache_rast_marker`` at 1.1 GHz and
``orache_rast_1200_marker`` at 1.2 GHz. The cells added and the slack are recorded with
the ECO's runs.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is the engine in a smaller outline. The GPU carries eight engines,
so area taken out of one block is taken out eight times. The derivative has the marker
ECOs' function, the released RTL with the marker ECO's patch on a copy, and is built in the
updated kit only. It is a new implementation from that RTL, not an ECO, and the other
five databases keep building as they are. The level is ``orache_rast_compact``.
``make compact-synth``, ``make compact-place``, ``make compact-eco`` and so on run the
common flow in ``build/compact`` with the patched RTL's design description and the
level's settings (``flow/compact.tcl``), which every stage reads after the common ones.
The routed database closes in the repair rounds of the late kit update, and the
equivalence reference is the level's synthesis of the patched RTL.

Clocks, port budgets, uncertainty and OCV are release 1.0's. The port budgets are the
1.1 GHz column of the table under "Speed grade 1.2 GHz", the insertion delay and skew
limits are those under "Clock tree", and IR drop is computed with the SRAM powers under
"Power grid". Every other target of release 1.0 stays as well. Of the targets, only the
outline and the starting utilization change.

Outline. The die must not exceed 24,500 um2, 18% below release 1.0's 29,903.6 um2, at
1.2:1. The floorplan rounds the core height up to whole pairs of rows (0.54 um), makes the
width 1.2 times the height rounded up to whole pairs, and adds the 2.16 um margin all
round. A core 257 pairs high is 309 pairs wide (308.4 rounded up), which gives the die
below. At 258 pairs the core is 167.40 x 139.32 um and the die 171.72 x 143.64 um
(24,666.2 um2), over the ceiling. The derivative therefore sets its die in its settings
and lets utilization follow from the netlist, so that a larger netlist cannot round the
outline over the ceiling.

=======  ====================  ===========
item     size (um)             area (um2)
=======  ====================  ===========
die      171.18 x 143.10       24,495.9
core     166.86 x 138.78       23,156.8
=======  ====================  ===========

The core's aspect is 1.202.

Utilization is counted as in "Floorplan", standard cells and macros over the core area with
the taps left out. The derivative's trial D1 gives these figures (``runs/compact.rst``):

=========  ==============================================  ==========  ===========
stage      report and netlist                              cells       utilization
                                                           (um2)
=========  ==============================================  ==========  ===========
floorplan  ``floorplan/outline.rpt``, scan-inserted        8,806.9     66.0%
           netlist, before the spare gates
placement  ``place/placed.rpt``, after placement repair,   9,228.5     67.8%
           with the spare gates
final      the final DEF after the repair rounds           9,772.2     70.1%
=========  ==============================================  ==========  ===========

The requirement's 54% was release 1.0's starting point. The derivative has its own band
of 64 to 72% in its place, which the utilization check and the floorplan check apply to
this level at the floorplan, placement, clock tree, routing and the final database. The
released levels keep 50 to 58% at floorplan and placement. The tree, the repairs and the
routing rounds added 544 um2, 2.3 points of the smaller core.

Placement density. The rows left for standard cells beside the macros and their rings
hold 14,373.9 um2, against 19,634.3 um2 in release 1.0 (rows of each floorplan DEF). The
cells fill 61.3% of them at the floorplan and 64.2% when placed, against 44.8% at release
1.0's floorplan. Release 1.0's target density of 0.62 would leave the placer no room, so
the derivative's global placement targets 0.74, and its placement trials are judged at
that figure.

Macros. The arrangement is release 1.0's ("Placement"), computed by the same script from
the new core, which runs from x = 2.16 to 169.02 um and from y = 2.16 to 140.94 um. Every
macro keeps its 2.16 um ring. The middle line lies at y = 71.55 um, and the banks
(16.72 x 42.0 um) stand on it from y = 50.55 to 92.55 um. The crossbar channels start at
the ring of the triangle store (33.25 x 46.8 um), x = 37.57 um, and share what the four
banks leave, (169.02 - 37.57 - 4 x 16.72) / 4 = 16.14 um each. The queue macros
(8.36 x 28.0 um) sit flush with the north and south edges, which leaves
140.94 - 28.0 - 92.55 = 20.39 um for the north band and 50.55 - 30.16 = 20.39 um for the
south band. Each queue macro keeps its 12 um channel.

==================================  ===========  ==========  ==========================
space                               release 1.0  derivative  derivative, net of rings
==================================  ===========  ==========  ==========================
crossbar channel, each of four      20.60 um     16.14 um    11.82 um between two banks
band, queue macros to banks         27.95 um     20.39 um    16.07 um
queue channel, each of six          12.0 um      12.0 um     7.68 um between two macros
==================================  ===========  ==========  ==========================

The script rounds the positions down to whole M4 tracks in y and to eight sites in x, so
the built channels are 16.00 um (first) and 16.11 um wide, the bands 20.35 um (north) and
20.38 um (south), and the last bank ends 0.24 um short of the east edge.

Two levers gain rows if the first trials show congestion in these channels. Moving rows
between channels gains nothing, because the crossbar channels share 64.6 um and the bands
40.8 um whatever the bank pitch, and nine of the twelve macros sit flush with the core
edge, where their rings lie in the margin. The first lever is a 1.08 um ring on the
channel sides of the banks and queue macros where pin access allows, which frees about
400 um2. The second is a bank arrangement in facing pairs, which is held in reserve:

* bank 0 in MY and bank 1 in R0 share one channel, and bank 2 in MY and bank 3 in R0 share
  another, so the crossbar has two channels of twice the width (about 32.3 um);
* the backs of banks 1 and 2, which carry no pins, abut.

It is used only if the crossbar channels and the queue bands both overflow. The first
trial's global route had no overflow (``groute/groute.rpt``), so the released arrangement
and rings stand, and neither lever is in the flow scripts.

Pins. Every port keeps its side and its place in the order along its edge, so the top's
buses keep their order. The floorplan reads release 1.0's pins with their layers and
shapes, scales each position along its edge with the edge (by 0.906 on the north and south
edges and 0.904 on the west and east edges), and moves it to the next free track of its
layer. Pins on one layer stay at least two tracks apart, and no pin passes the one before
it. The sign-off configuration holds ports and pin order against release 1.0's ECO
database in its [frozen] table.

Power grid. The grid keeps release 1.0's layers, widths and pitches ("Power grid"), and
the 5.4 um mesh still crosses each register file with straps of both nets. The sign-off
computes the static IR drop again for the denser block, with release 1.0's SRAM powers:
1.77% on VDD and 1.78% on VSS (run L1D), against 1.71% and 1.28% in the ECO's die (L1E).

Spare gates. About 1% of the logic instances are added as spare gates for later
metal-only changes. They stand in groups of six (INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1
and AOI22x1, all RVT) with one tie-low cell that drives every input of the group, and
their outputs are left open. The groups are placed on a regular grid over the rows, clear
of the macro rings, right after global placement and scan stitching. The gates and their
tie nets are dont_touch, so that repair neither resizes nor removes them, and every name
begins with ``spare_``. They count in the utilization. The spare-gate check counts them
by region of the core and fails on a region with standard-cell rows that holds none. No
spare flop is placed, since a spare flop needs a clock from the tree and adds to the idle
power.

Placement
~~~~~~~~~

The placement follows the data flow:

* West edge: the triangle and depth input pins. The triangle store and the combine cache
  sit against this edge with their pins facing east (mirrored), beside the intake and the
  update pipeline.
* Middle band: the four depth banks in a row, pins facing west into channels that hold the
  read crossbar, the last bank flush with the east edge.
* North band: evaluator 0's three queue macros in the middle of the north edge. South band:
  evaluator 1's, in the middle of the south edge, each facing west into a 12 um channel
  that keeps tapped rows for the queue logic and hold buffers.
* East edge: stamp0 pins in the north half, stamp1 in the south half. South edge: the AXI
  pins and cfg_clk in the west half, beside the register file. North edge: core_clk, the
  resets and the scan ports.

Macros keep R0 or MY so that their M4 pins stay horizontal, and each has a 2.16 um keep-out
ring with no rows inside it. Signals route on M2 to M7, clocks on M4 to M7.

Power grid
----------

M1 and M2 carry the follow-pin rails, M5 and M6 straps at a 10.8 um pitch, and M8 and M9 a
mesh at a 5.4 um pitch whose M9 straps are the block's supply pins. The mesh pitch is set
so that each net's M9 straps cross even the 8.36 um register files. Each macro joins the
grid through M5 and M6 straps over its M4 supply pins. The static IR-drop limit of 3% per
rail is the block's own share, measured from its M9 pins; the chip's grid above adds its
own drop. The drop is computed with 2.5 mW for each 256x64 and 64x64 macro and 5 mW for
the triangle store, beside the standard cells' power on the workload.
