Placement at six slots
======================

With ``TRIS_PER_EVAL = 6`` synthesis gives 49,888 cells (run S3): 12,934 flip-flops, 20
clock gates, 12 macros, and 15.7% LVT, 73.2% RVT and 11.0% SLVT cells. Placement on the
outline drawn for four slots (die 185.22 x 154.98 um) reaches 57.2% utilization with taps
left out (run P3):

::

  cells and macros over core    57.2 %
  setup WNS    -12.7 ps  TNS      -14.6 ps
  hold  WNS     12.7 ps  TNS        0.0 ps
  Overflow: 2 tracks on 2 gcell edges, 2 edges short of tracks.
  Tightest area (95.8, 139.1) (98.0, 141.4) um: 120% of what detailed routing can fill

The placed design is within 1.4% of the period at the slow corner, inside the aim of about
5%. The outline is not frozen yet: it must be redrawn at 54% for the six-slot netlist
before RTL freeze, which first needs the power grid to close at that size (the grid script
failed with PDN-0179 at 188.46 x 157.68 um).
