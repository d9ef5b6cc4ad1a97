source [file join [file dirname [info script]] setup.tcl]
set out $::env(FLOW_OUT)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers and taps join the supply nets
global_connect

write_db $out/placed.odb
write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v
