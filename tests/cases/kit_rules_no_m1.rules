Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 10
DensityRate 1  0

DensityModel 0

Metal 2 RESOVER
WIDTH Table 1 entries:  0.018

Metal 2 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.05
0 0.018 0 0.05
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 0
DIST count 2 width 0.018
0.018 1e-04 2e-05 0.02
0.036 6e-05 2e-05 0.02
END DIST

END DensityModel 0
