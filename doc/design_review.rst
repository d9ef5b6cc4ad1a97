Design review
=============

The plan was reviewed in three independent passes before any design work, each given only
the requirements and the plan: one worked normal traffic through it, one the limits, errors
and mode changes, and one the budgets. Every finding below came with a failing case, and
the plan was changed before the RTL was written. Runs named ``test=...`` are runs of the
top-level testbench.

====  ========  =========================================================  ========================================================  ===============================================
ID    severity  failing case                                               fix                                                       covered by
====  ========  =========================================================  ========================================================  ===============================================
R1    high      Engine 1, triangle (10,2) (22,2) (10,12): the level-5      Every quadrant at level 5 or below is kept only if it     ``test=ownership``: boundary-straddling
                root's child block (0,0) belongs to engine 0, was not      holds an owned block, and the intake masks the root's     triangles for several engine indices, no stamp
                tested for ownership and was emitted by both engines.      children the same way.                                    outside owned blocks, every owned quad once.
R2    high      A clear with a full-target triangle in flight dropped      Updates keep being folded while the engine drains. The    ``test=clear``: clear in mid-traffic with
                depth_ready, the depth unit stalled and the clear never    clear starts with no triangle in flight and both stamp    updates outstanding, and 16 old-epoch updates
                started. Stale updates after a clear lowered a block.      queues empty, flips an epoch bit carried by stamps and    after a clear followed by a quad that must not
                                                                           updates, and drops old-epoch updates.                     be culled.
R3    high      A cfg_rst_n pulse reset the engine index the core used,    The core keeps its own copy, loaded by APPLY while no     ``test=resets``: cfg_rst_n alone in mid-traffic
                so engine 5 dropped its own quads and emitted others.      triangle is in flight and reset by core_rst_n only.       at engine 5, stamps against the model, AXI
                                                                           tri_ready stays low until the first APPLY.                access in the first cycle after each reset.
R4    high      The triangle ID and store index had no place to live:      A root entry carries the ID and store index in the        ``test=registers``: 64 triangles in the store
                stamps could not carry their ID.                           bits that a root does not use, and the slot takes them.   at once, the ID of every stamp checked.
R5    high      A stalled stamp port lost up to seven quads already in     A quad is issued only while the stamp queue's free        ``test=backpressure``: random long and short
                the loop.                                                  entries exceed the quads in the loop, and the queue is    not-ready periods on each port.
                                                                           one entry deeper than the loop.
R6    medium    Two read-modify-writes of one store word two cycles        Updates are ordered and forwarded on the bank and word    ``test=word_hazard``: back-to-back updates to
                apart wrote back an old neighbour and culled a visible     address as well as on the cache index.                    the four blocks of one word, then quads that
                fragment.                                                                                                            the raised maxima must keep.
R7    medium    The estimate could not reach the planned size and the      Estimate recounted, TRIS_PER_EVAL set from the first      First synthesis run record (runs/), with the
                outline was drawn for the wrong count (66% utilization).   synthesis and the throughput run, outline drawn from the  cell count at the chosen parameter.
                                                                           first synthesis at 54%.
R8    medium    Two clock gates in series and a separate macro tree gave   No register behind two gates; SRAM clock pins hung on     Clock-tree run with the insertion and skew
                370 to 400 ps of insertion and 165 ps of skew.             the register tree after it is built; freeze target of     script per clock.
                                                                           320 ps on core_clk.
R9    medium    Reserving a 16-entry worst case per walk held throughput   Reservation by root level and mask as a weight that       ``test=workload`` (evaluations per cycle) and
                below two evaluations per cycle.                           falls as the walk proceeds; depth-first walks for root    ``test=stress`` (full-target triangles, no
                                                                           levels of 6 and above; TRIS_PER_EVAL from both figures.   overflow or deadlock). The stack assertions
                                                                                                                                     (specification, "Stack bound") hold in every
                                                                                                                                     testbench run.
R10   low       Four block maxima along a row needed 272 words per bank.   A word holds a 2x2 group of blocks; 255 words per bank.   Address-map check over all 4,080 blocks
                                                                                                                                     (``make check-address-map``).
====  ========  =========================================================  ========================================================  ===============================================

Second review
-------------

A second review of the plan, again from the requirements and the plan alone, worked six
further cases through it. Each was then run on the design as it stood. The outcome column
says whether the case held for the design and what changed.

====  ========  =========================================================  ========================================================  ===============================================
ID    severity  failing case                                               outcome and fix                                           covered by
====  ========  =========================================================  ========================================================  ===============================================
S1    high      A depth slope of 2^29 per pixel breaks the 32-bit rule     Held for the rule, not for the hardware. The set-up rule  ``test=depth_window``: steep planes that break
                over 0 to 4096 although the triangle is 3 pixels wide.     now asks for 32 bits only over the triangle's depth       the old rule but keep the window, against
                A tile corner outside the box wraps to 0x7000 and a        window, which holds every tile corner the walk reaches,   maxima just above their depths, and the
                visible quadrant is culled behind a maximum of 0x6000.     and ``zc`` may be given modulo 2^32; a triangle that      review's example sent flat.
                                                                           breaks its window is sent flat at its nearest depth.
S2    high      Stamps of epoch 0 wait in the depth unit through two       Held. Each epoch flip and each post-reset initialization  ``test=marker``: updates held in the depth
                clears; their updates return under epoch 0 again and       sends a marker on both stamp ports, which the depth unit  unit through two clears and through a core
                lower a block maximum below the depth buffer. A core       returns after the updates before it. A flip waits for     reset, then quads that must be sent; marker
                reset that returns the epoch to 0 does the same.           the previous markers, and after a core reset updates are  tags, epochs and counts.
                                                                           dropped until the tag-0 markers are back.
S3    high      After an APPLY from engine 0 to 1, updates for the old     Held in part: the change already ran the clear and        ``test=engine_change``: the review's case, and
                block (0,0) lower the maximum of the new block (0,0), and  flipped the epoch, but wrote the new clear value. It now  APPLY with CLEAR and an engine change.
                the clear wrote the new clear value over blocks whose      writes 0xFFFF, with the markers of S2, and one clear, at  ``test=clear_alone``: the engine-change clear
                depth buffer was never cleared.                            the command's clear value, when CLEAR comes in the same   at 0xFFFF, and APPLY with CLEAR and an engine
                                                                           command.                                                  change.
S4    medium    A quad across the viewport's last column is marked         Per-pixel viewport test already in the design. The box    ``test=viewport_edge``: the review's case, odd
                covered outside the viewport; box clipping is read two     now only selects the root and its children and never      and even viewport edges, boxes shorter than
                ways.                                                      clips coverage, in the interface and the model.           the coverage.
S5    medium    A later triangle's stamp overtakes an earlier one's at     Order was already free; the interface now says that the   ``test=order_idle``: IDLE held low by a stamp
                one pixel, and the IDs cannot restore the order.           IDs cannot restore it and that draws whose order matters  waiting on a not-ready port, and rising only
                                                                           are separated by waiting for IDLE, which covers stamp     after the last transfer.
                                                                           queues and ports.
S6    medium    Under continuous triangle traffic an APPLY never takes     The APPLY already held ``tri_ready`` low until it         ``test=apply_traffic``: APPLY with the triangle
                effect, and register writes during it mix two              finished. Register writes during a command could still    port always valid, and a second VIEWPORT write
                configurations.                                            reach it before the core took it; the register file now   right after the CONTROL write.
                                                                           copies the registers at the CONTROL write. Every command  ``test=clear_alone``: CLEAR alone at a new
                                                                           uses that copy, a CLEAR without APPLY for its clear       clear value, with a register write during the
                                                                           value.                                                    clear.
====  ========  =========================================================  ========================================================  ===============================================

On the RTL before these changes, ``test=marker``, ``test=engine_change`` and
``test=apply_traffic`` fail, and ``test=order_idle`` fails in its marker rounds. The tests
for the cases that already held (``depth_window``, ``viewport_edge`` and the stamp rounds
of ``order_idle``) pass there, and each was seen to fail on a copy of the RTL broken for its
case: depth products cut to 32 bits, the viewport tested per quad, every root child
selected, and IDLE blind to the stamp queue.

Marker ECO review
-----------------

The plan for the marker ECO (specification, "Marker ECO") was reviewed as first written.
That plan kept, per stamp port, a count of the tag-0 markers transferred and not returned,
which a core reset alone did not clear, and ended the wait after a core reset when both
counts came back to zero. M1 to M3 replaced the counts with the reset generation. M6 is
the second case of release 1.1's marker fault, which the generation closes as well. The
patched bench's directed runs are named by what they do.

====  ========  =========================================================  ========================================================  ===============================================
ID    severity  failing case                                               fix                                                       covered by
====  ========  =========================================================  ========================================================  ===============================================
M1    high      A depth-unit reset left the counts waiting for markers     The counts are replaced by the reset generation, and a    The patched bench's directed runs with the
                that never come. Core reset A ends and A0 is transferred   return matches on port, tag and generation. Lost markers  depth unit reset with the engine's core, and
                (count 1). The depth unit is reset with core reset B and   of an earlier generation are not waited for. Only both    with both resets asserted together.
                loses A0. B0 leaves (count 2) and returns (count 1), so    resets together clear the generation, and the depth unit
                the wait never ends, every update is dropped, MARKERS_OUT  is reset then. The cfg reset reaches the generation
                stays set and the next CLEAR never flips. A cfg reset      through a synchronizer of its own on core_clk, and
                that overlaps reset B for one cycle clears the counts      cfg_rst_n is bounded to one core_clk period into its
                instead, and A0 then ends the wait early.                  first stage.
M2    high      A stray tag-0 return wrapped the count. Test (c) of the    With the generation, a return that does not match         Test (c) of the released bench's marker run,
                released bench's marker run returns wrong tags, and at     changes nothing, as in release 1.1.                       run on the patched RTL.
                its third clear the wrong tag is 0 while both counts are
                zero. A 3-bit count falls to 7, MARKERS_OUT stays set and
                the next reset's wait needs eight returns.
M3    medium    The count's next state needed both port edges in one       The generation changes only when a core reset's           The sign-off slack check of the marker
                cycle. At the core control it needs the stamp handshake    initialization starts. The match adds a 4-bit compare to  configurations at 0.909 and 0.833 ns.
                from the east edge, the path of run P1 that missed by      the update port's tag compare. The generation reaches
                119.4 ps at 0.909 ns. At the stamp queue it needs the      the stamp ports as a static value, whose path to the
                update handshake across about 185 um and sits behind the   east edge the ECO rounds time and buffer.
                evaluator's clock gate, which is closed when the return
                reaches an idle engine.
M4    medium    The plan left the new flops off the scan chains.           The ECO stitches each new flop into the nearest chain by  The scan shift simulation through all eight
                                                                           reconnecting one scan input, bypasses any removed flop,   chains of each ECO netlist, and the sign-off
                                                                           writes a chain report and repairs hold in shift mode      slack check in shift mode.
                                                                           too.
M5    medium    The reset edges were never tested. Stamp valids and        Every ready and valid output is low from the edge at      Those directed runs in the patched bench.
                depth_ready fell one edge after the synchronized reset     which its domain's synchronized reset asserts, and stamp  ``test=core_reset_edge`` and
                rose, so a marker could still be transferred, or a return  data is zero with it, so no transfer follows that edge.   ``test=cfg_reset_edge``, with every port
                taken, at that edge.                                       Directed runs put a marker transfer, and separately a     offered across the reset.
                                                                           marker return, at that edge and at the edges either
                                                                           side.
M6    high      A flip marker of a clear before a core reset, returned     The reset generation, as for M1. The old marker's         The patched bench's directed run that returns a
                after the first clear that follows the reset, matches      generation differs from the current one, so it matches    flip marker of a clear before a core reset
                that clear's marker, since the tags restart at the reset.  no later flip marker unless it was held across 16 core    after the first clear that follows it.
                It ends the wait for that clear's markers early.           resets.
====  ========  =========================================================  ========================================================  ===============================================


In the patched bench, M1 is covered by ``marker_depth_reset``, M5 by ``marker_edges`` and
M6 by ``marker_flips``, and the fault itself by ``marker_resets`` and ``marker_held``
(``runs/marker_eco.rst``). Test (c) of M2 is part of the released ``marker`` run.

Compact derivative review
-------------------------

The plan for the compact derivative (specification, "Compact derivative") was reviewed as
first written, against the requirements, the rest of the plan and release 1.0's
floorplan, pin, grid and clock figures, and its budgets were computed again. The area
arithmetic, the macro fit, the pin counts, the IR estimate and the clock tree's reach
held. C1 to C4 changed the plan. The failing cases use the plan's estimates, and the
specification gives the figures measured since.

====  ========  =========================================================  ========================================================  ===============================================
ID    severity  failing case                                               fix                                                       covered by
====  ========  =========================================================  ========================================================  ===============================================
C1    medium    Release 1.0's utilization band would fail every run of     The derivative's own target replaces 54% for this level,  Both checks on the derivative, and
                the derivative. With 15,411.8 um2 of cells, spare gates    a band of 64 to 72% judged at floorplan, placement,       ``make check-own-bad``, in which each fails on
                and macros in a core of about 23,157 um2, the floorplan    clock tree, routing and the final database. Both checks   a DEF at 54.5% under the derivative's settings
                stands at 66.6%, placement at about 68.0% and routing at   read the band and its stages from each level's settings,  (``tests/cases/utilization_compact.def``).
                about 70.5%. The utilization check and the floorplan       and the released levels keep 50 to 58% at floorplan and
                check held every level to 50 to 58%, drawn from the        placement.
                requirement's 54%, so both fail on the first trial.
C2    medium    Release 1.0's placement density leaves no room at the      The derivative's global placement targets a density of    The placement trials' records of density,
                derivative's fill. The rows left beside the macros and     0.74, set in the level's settings                         overflow and timing (``runs/compact.rst``).
                their rings hold about 14,400 um2, and the cells fill      (``flow/compact.tcl``), and its placement trials are
                61.3% of them when global placement starts and 64.2%       judged at that figure.
                after repair with the spare gates, against a target
                density of 0.62. The placer stops or raises the density
                itself, and the settings no longer describe the run.
C3    low       "About 66%" and "66.5%" both round over the die ceiling.   The die is fixed in the level's settings                  The sign-off's ``die_area_um2`` (at most
                The floorplan rounds the core sides up to whole pairs of   (``flow/compact.tcl``) at the largest 1.2:1 outline on    24,500) and ``core_aspect`` (1.19 to 1.21)
                rows. At 66.5% the core is 167.40 x 139.32 um and the die  the floorplan's grid under the ceiling, 171.18 x          goals.
                171.72 x 143.64 um = 24,666 um2, over 24,500 um2. Only an  143.10 um, and utilization follows from the netlist.
                input of at least 66.7% gives 171.18 x 143.10 um =
                24,495.9 um2.
C4    low       The named congestion levers gain no rows. The four         Two levers that gain rows are set out before the first    The trials' congestion maps and global-route
                crossbar channels share about 64.6 um and the two bands    trial: 1.08 um rings on the channel sides where pin       overflow, in ``runs/compact.rst`` and the run
                about 40.8 um whatever the bank pitch, and nine of the     access allows (about 400 um2), and a second bank          table.
                twelve macros sit flush with the core edge, where their    arrangement in facing pairs with two channels of twice
                rings lie in the margin and free no rows. Net of rings a   the width, used only if the crossbar channels and the
                crossbar channel narrows from 16.3 to 11.8 um and a band   bands both overflow. The first trial's global route had
                from 23.6 to 16.1 um, with the same logic in them.         no overflow, so neither is applied.
====  ========  =========================================================  ========================================================  ===============================================
