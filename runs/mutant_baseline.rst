Mutants: the baseline lost three lanes of every depth word
==========================================================

The first mutant run (M0) stopped before any mutant: the unmutated design, as the mutation
tool reads the RTL, failed the bench, with 1,721 errors in ``test=workload`` and 211 in
``test=word_hazard``. The same RTL passed in the simulator. Only blocks on lane 0 of a
depth-store word kept their raised maxima; the others were culled against old values.

The combine cache wrote its new word with a part-select at a variable offset,
``fold_new_word[16*fold_location.lane +: 16] = fold_value``. In the tool's reading this
became a shift of a 16-bit value by a negative offset, which loses the value for every lane
but 0. We rewrote it as a loop over the four constant lanes. The design's behaviour is
unchanged and the bench passes in both readings.

The next run (M1, six slots) completed in 3.3 minutes: 23 of 30 mutants over all modules
caught (26 needed) and 13 of 20 in control logic (14 needed). Of the survivors, two are
clock-gate enables stuck on, which change power only. The others weaken a conservative test
(more evaluations, same stamps), cull slightly too much near the bound, or keep a block
from ever being lowered, which no must-send check can see. The bench is being given checks
that can: the exact evaluation count of a walk without culling, depth-boundary triangles
and the culling promise of doc/interface.rst.

Mutants after the second plan review
====================================

The bench run M3 (``make bench`` on commit ``3acde26``, with the new directed tests) caught
29 of 30 mutants over all modules and 15 of 20 in control logic, both above the bars. One
survivor was a fault that a test can show: the slot select of the depth-first test in
``top_ready`` inverted, so that a depth-first walk's stack top is taken while its own
evaluations are in the loop. We added ``test=large_slots``, which puts depth-first walks
in slots 0 to 5 of both evaluators while other walks are deep in the stack. The stack
then overflows (a probe read 92 to 94 entries against 56, and 50 without the fault) and the
bench reports stamps of unknown triangles. In F3 the same draw caught it (16 of 20).

The five survivors of F3, none of which a port-level test can show:

=====  ==========================================================  ====================================
no.    change                                                      why the ports cannot see it
=====  ==========================================================  ====================================
9      depth store clock-gate enable held on                       power only
106    tile-queue clock-gate enable held on                        power only
95     core control's command acknowledge stuck at 0               the register file also ends a
                                                                   command that shows neither running
                                                                   nor acknowledged, at the same edge
98     acknowledge term of the command take stuck at 1             the core reaches READY only after
                                                                   the request has fallen
101    larger tiles not evaluated while the stamp queue is full    throughput under a held stamp port
                                                                   only, which the interface leaves
                                                                   open
=====  ==========================================================  ====================================

Tests for the survivors of F3 (M4)
==================================

Before the new tests, the same command on commit ``8706aaf`` drew the same mutants and
left the same five survivors (29 of 30 over all modules, 16 of 20 in control logic). Run M4
is ``signoff run signoff/orache_rast.toml -j 4 --only bench,mutants,coverage --out
build/signoff/mutants`` on commit ``d643765``. It took 7.7 minutes with four cores.

=============  =====  ===============  ===============  ==================
draw           bar    before, 8706aaf  M4, all benches  M4, design's bench
=============  =====  ===============  ===============  ==================
all modules    26/30  29               30               29
control logic  14/20  16               19               18
=============  =====  ===============  ===============  ==================

The last column is what binds at a release, since the sign-off counts an extra bench for
the mutant and coverage checks but not there. Coverage stays at 100% of lines and
branches, by the design's bench alone as well. All twelve runs pass, and so does ``--only
lock,design,bench`` (the lock compared on a copy of the branch placed beside the locked
files).

Clock-gate enables (9 and 106)
------------------------------

Mutant 9 holds the depth store's gate open through the ``clear_start`` term of its enable,
and mutant 106 holds tile queue 0's gate open through ``top_from_ram``. Both change only
which cycles clock the unit. The specification now lists every gate with the condition
that enables it, and states that an idle engine has all of them closed: the triangle path's
by the first STATUS read that shows IDLE, and the depth store and combine cache within 16
cycles of the last update.

No port shows a gate, so the check needs a look inside the design. The sign-off's design
check refuses that in the design's bench. A trial with one reference failed with
``bench/inside: 1 places where the bench reaches inside the design``, and the flat
netlists of the gate-level runs would not have the names either. We therefore added the
clock-gate testbench as an extra bench in the sign-off configuration. It binds a watch into
the kit's clock gate cell, which keeps its instance in the RTL and in the flattened reading
that the mutant check simulates, and reruns the workload run. Its check fails when a gate
is open in one of the 2,000 idle cycles after the drain, closes later than stated, or
sends no report.

* Mutant 9: ``clock gate u_depth_store.u_clock_gate open in 2000 of 2000 idle cycles``.
* Mutant 106: ``clock gate u_queue0.u_gate open in 2000 of 2000 idle cycles``.
* Without a mutant, the last open cycle of a triangle-path gate came 7 cycles before the
  IDLE read (21,111 against 21,118). The depth store's came at 21,012 with an evaluator's
  last depth read, well after the last update at 20,471.

With the design's bench alone both stay survivors, so a release still counts them as
missed.

Larger tiles under a held stamp port (101)
------------------------------------------

The mutant makes the evaluator wait for stamp-queue room before every child, where the RTL
waits only before a quad (``issue`` in the evaluator). The interface had said that a held
port stalls its evaluator once the queue is full, which is what the mutant does, so no test
could tell them apart. We specified the RTL's behaviour in the interface ("Throughput"):
tiles above quad level do not wait, and EVAL_COUNT counts them.

``test=stamp_hold`` holds port 0 and fills its queue with eight one-quad walks, which end.
A triangle inside one 8x8 tile then must add the tile and its surviving 4x4 quadrants to
EVAL_COUNT, four or five evaluations, before any stamp leaves. The mutant adds none, and
fails all three rounds (``EVAL_COUNT grew by 8 with the stamp queue of port 0 full,
expected 13``). The test joins the backpressure run.

Command acknowledge stuck at 0 (95)
-----------------------------------

Without a reset, the register file drops its request at the edge after the core's
acknowledge by either of two terms: the acknowledge, or a command that it saw running and
that now shows neither. Both fire at the same edge, so no port sees the acknowledge. A cfg
reset during the command clears the request and the record of the command in the register
file, and COMMAND_BUSY then rests on the core alone. The trace below comes from a run of
the new test alone, with probes that are not part of the bench. It shows the end of a
CLEAR whose register file was reset in its drain, with the values just before each edge:

==============  ===============  ===========  =======  ============  =========
core_clk edge   core state       acknowledge  request  COMMAND_BUSY  tri_ready
==============  ===============  ===========  =======  ============  =========
1031            CLEAR_WAIT       0            0        1 (running)   0
1032, read      DONE             1            0        1             0
1033            READY            0            0        0             1
1036, read      READY            0            0        0             1
==============  ===============  ===========  =======  ============  =========

The core returns from DONE to READY in the next cycle, since the request is already low,
so the acknowledge is high for one core_clk cycle. A read accepted at that edge sees
COMMAND_BUSY only through it. The mutant shows COMMAND_BUSY clear there while
``tri_ready`` is still low. The interface ("Commands") now states that COMMAND_BUSY falls
no earlier than ``tri_ready`` rises at the end of a command, also after a cfg reset.
``test=command_end`` reads STATUS at every other cfg_clk edge across the end of such a
CLEAR in four rounds, which move the release of the port by one core_clk cycle and the
reads by one cfg_clk cycle, so that a read falls on that edge. In M4 the mutant fails
rounds 0 and 2 (``STATUS read at cycle 19456 shows COMMAND_BUSY clear while tri_ready is
still low from the CLEAR``). The test joins the resets run.

Acknowledge term of the command take (98), the one survivor
-----------------------------------------------------------

The mutant holds ``~command_ack`` at 1 in the take condition of READY. The acknowledge
rises only on the way into DONE and falls on the way out of DONE, which always leads to
READY, and a core reset clears both. It therefore equals ``state == DONE`` in every cycle
after a reset, so it is low in every cycle in READY and the term is always 1. The mutant
changes no output. The mutant check's own proof did not finish on the whole design in its
time. A k-induction of that invariant on ``orache_core_ctrl`` alone proved it in about a
second. That proof is not kept in the repository and no make target reruns it. No test can catch this mutant, and it stays
listed as a survivor.

What was not run
----------------

* The gate-level check (``--only gatesim``) ran on a netlist synthesized from the frozen
  RTL for this purpose. All twelve runs pass on it from three random starts and from all
  ones (48 runs). No routed netlist was built, so the check's half on the final netlist
  did not run and the check itself failed on the missing file.
* The new tests change the random draws of the resets and backpressure runs, because the
  run's name seeds the bench's generator. Both runs pass, and no mutant that they caught
  before survives.
