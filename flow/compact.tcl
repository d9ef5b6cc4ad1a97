# OUTLINE
# The largest 1.2:1 outline on the floorplan's grid (core sides in pairs of rows) under the
# 24,500 um2 ceiling: core 166.86 x 138.78 um, die 171.18 x 143.10 um = 24,495.9 um2.
# Utilization follows from the scan-inserted netlist.
set die_width 171.18
set die_height 143.1
set core_utilization 0.666
set utilization_band {64.0 72.0}
set utilization_stages {floorplan place cts route final}

# PLACEMENT
# The rows left beside the macros and their rings hold about 14,400 um2, which the cells
# fill to about 61% at the start of global placement and 64% after repair.
set place_density 0.74

# SPARE GATES
set spare_cells {INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_prefix spare_
set spare_share 0.01
set spare_check_grid {4 4}              ;# regions of the core that each hold spares
