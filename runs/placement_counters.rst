Placement: counters and intake products
=======================================

The first placement of the full design (run P1, four slots) missed the clock by 119 ps:

::

  u_core_ctrl.counters[126]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)   851.0  970.4 -119.4 (VIOLATED)
  u_core_ctrl.counters[125]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)   851.3  930.2  -78.9 (VIOLATED)
  u_intake.g_plane[1].u_x_product.result[31]$_DFFE_PP_/D      849.1  899.3  -50.2 (VIOLATED)

The stamp counter added the two stamp handshakes in the cycle they happened. Those come
from ``stamp0_ready`` and ``stamp1_ready`` on the east edge, 409 ps into the cycle, and the
core control sits near the south-west corner beside the register file. The intake's
multipliers took their coordinate from one register that fanned out to all eight
multipliers, 256 partial-product gates.

We registered every counted event before it is added, so every counter now lags its event
by one cycle (doc/interface.rst, "Register map", states the read timing), and gave each
multiplier plane its own copy of the root coordinate.

====  ========  =========  =========  ===========
run   WNS (ps)  TNS (ps)   hold (ps)  overflow
====  ========  =========  =========  ===========
P1    -119.4    -1,359.4   15.9       3 edges
P2    -2.4      -2.4       13.7       16 edges
====  ========  =========  =========  ===========

After the change the worst path was the triangle store's address input (-2.4 ps).
