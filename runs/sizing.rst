Sizing: TRIS_PER_EVAL from the first synthesis
==============================================

The number of triangles in flight per evaluator sets both the size of the block and its
throughput. We synthesized the full RTL at 4, 6 and 8 slots (runs S1 and S2, slow-corner
libraries of all three threshold voltages, 0.909 ns) and measured throughput on the
top-level testbench's workload of 64-pixel triangles in owned blocks (run B2) and on the
evaluator's own bench.

=====  ==========  ===============================  ==================================
slots  cells       evaluations per cycle, one unit  evaluations per cycle, whole engine
=====  ==========  ===============================  ==================================
2      not run     0.950                            not run
4      47,853      0.987                            1.971
6      49,249      0.988                            1.975
8      51,963      0.988                            not run
=====  ==========  ===============================  ==================================

Each slot costs about 500 cells, of which about 300 are flip-flops holding the eight
slopes. Throughput stopped growing at four slots. We took the stack reservation for the
cause; run B3 below found the order in which the evaluator picks its next entry instead,
and the fix brings six slots to 2.000. Six slots give the cell count nearest the planned
50,000, so we set ``TRIS_PER_EVAL = 6``.

The measured 1.975 evaluations per cycle missed the specification's two per cycle. We first
put this down to the reservation rule; run B3 below showed that diagnosis wrong.

Run B3: the cause of the throughput miss
----------------------------------------

``make probe-throughput`` binds a probe into each evaluator (``tests/probes/eval_bubbles.sv``)
and sorts every cycle in which the evaluator has a walk in flight but issues no evaluation
by the state that left it without an entry. On the workload run, before the fix:

====================================  ============  ============
cycles with a walk, workload run      evaluator 0   evaluator 1
====================================  ============  ============
with a walk in flight                 21,029        20,933
issued                                20,762        20,659
root on its way to the staging        262           266
root without stack room               1             1
only results in the loop, other       4             7
====================================  ============  ============

The reservation held a root back once per evaluator in the whole run; a build with the
stack limit raised from 56 to 200 still measured 1.974. The lost cycles came from the
order in which the evaluator picks its next entry: the stack top and the landing result
came before a staged root, so a new walk started only once the evaluator had run out of
other work. Its first child then issued one evaluation, its result was five cycles away,
and the next root needed about four cycles from the queue head to the staging register.

Fix: the evaluator takes a staged root first, then the landing result, the stack top and a
root still at the queue head (specification, "Evaluation"). New walks now start while the
others' results are in the loop. After the fix the same run issues in all but 8 and 9 of
20,486 and 20,420 cycles with a walk, and the workload measures **2.000** evaluations per
cycle (window of 900 triangles after 150 of warm-up). Probe counts of the other orders
tried, on the same run: a staged root first only while at most 3, 4 or 5 slots are busy
gave 1.986, 1.998 and 2.000; first always is the simplest and gives 2.000.

The evaluator alone is near 13,500 cells at four slots against the plan's 13,000 to 16,000,
and the intake is near 9,800 cells against the plan's 7,500, most of it in the eight
32x12 multipliers.
