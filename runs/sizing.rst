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
slopes. Throughput stops growing at four slots because the stack reservation, not the
number of slots, then limits the walks in flight: an owned 64-pixel triangle starts with a
weight of 16 stack entries, so only three such walks start at once in the 56-entry stack
and the fourth waits until the weights fall. Six slots give the cell count nearest the
planned 50,000 and let more walks start as weights fall, so we set ``TRIS_PER_EVAL = 6``.

The measured 1.975 evaluations per cycle misses the specification's two per cycle. The
reservation rule is the cause, and it is the price of a stack bound that holds whatever the
order of the walks (the specification, "Stack bound"). The miss stands in
``signoff/pending``.

The evaluator alone is near 13,500 cells at four slots against the plan's 13,000 to 16,000,
and the intake is near 9,800 cells against the plan's 7,500, most of it in the eight
32x12 multipliers.
