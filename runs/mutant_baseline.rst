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
