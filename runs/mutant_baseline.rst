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
