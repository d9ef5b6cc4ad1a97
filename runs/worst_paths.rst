Worst paths of the frozen design
================================

These are the paths that the late kit update will meet first. They come from
``make worst-paths`` on the routed database C4, with the parasitics that the sign-off run
T4 extracted from it and the same 5% derates, one corner and one mode a session. Its worst
slacks agree with the sign-off's to 0.6 ps (setup +20.3 against +20.9 ps, hold +6.3
against +6.2 ps). Clock arrivals are derated, launch late and capture early for setup and
the other way round for hold, and the common-path credit is not shown. "Data" runs from the
start point's output to the end point's input, and "wire" is the part of it spent between
a driver and its loads.

Setup
-----

=====  ======  ==========  ==================================================  ==========  =====  ==============================
mode   corner  slack (ps)  path                                                data (ps)   wire   largest stage
=====  ======  ==========  ==================================================  ==========  =====  ==============================
func   SS      +20.3       evaluator 1, depth test, ``s3_depth_high`` to        747.7       1%     OA33x2, 67.7 ps
                           ``s4_culled`` (25 stages)
func   SS      +23.4       intake, plane product, ``product_x_copy`` to         744.3       0%     FAx1 sum, 65.5 ps
                           ``u_x_product.result``
func   SS      +23.7       evaluator 1, edge products, ``s1_a`` to ``s2_a2b``   758.9       1%     FAx1 carry, 46.8 ps
                           (33 stages)
func   FF      +233.4      port ``stamp0_ready`` to the stamp queue head of     195.9       4%     OA332x1, 32.2 ps
                           evaluator 0 (the port budget sets it)
shift  SS      +4,769      slot register of evaluator 1 to lockup latch 5       85.8        5%     INVx1, 51.3 ps
shift  FF      +4,881      the same path                                        39.0        12%    INVx1, 21.5 ps
=====  ======  ==========  ==================================================  ==========  =====  ==============================

In functional mode the slow corner is met by 20 to 24 ps on the evaluator's depth test and
edge products and on the intake's plane products. They are long chains of logic in one
region, wire is 1% of their delay or less, and the clock reaches both ends within 45 ps,
most of it the derate. The update will slow them mainly through the load that their
drivers see, not through wire delay.

Hold
----

=====  ======  ==========  ==================================================  ==========  =====  ==============================
mode   corner  slack (ps)  path                                                data (ps)   wire   largest stage
=====  ======  ==========  ==================================================  ==========  =====  ==============================
both   FF      +6.3        scan path between slot registers of evaluator 0,     15.3        1%     hold buffer BUFx2, 15.1 ps
                           slot 1 to slot 2, capture clock 35.5 ps later
both   FF      +7.4        scan path, slot 3 to slot 0, capture clock 24.5 ps   0.1         100%   none (clock-to-output only)
                           later
both   SS      +27.9       scan path in the intake, capture clock 45.8 ps       0.5         100%   none
                           later
=====  ======  ==========  ==================================================  ==========  =====  ==============================

Hold is set by the scan paths between registers on different clock-gate branches, in
both modes, since the hold check on a scan flop's SI pin does not depend on scan_en. The
capturing branch is 20 to 36 ps later than the launching one at the fast corner, and the
data path is a clock-to-output of 36 to 38 ps with at most one hold buffer. These paths
have no wire to speak of, so the update moves them only through the clock tree. A branch
whose wires lengthen its arrival more than its neighbour's will take hold slack from them.

Not read: the typical corner, which sign-off judges too (its slack sits between the two),
and paths beyond the five worst of each check and session.
