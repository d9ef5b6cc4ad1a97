source [file join [file dirname [info script]] setup.tcl]
set out $::env(FLOW_OUT)

# GLOBAL PLACEMENT
set options [list -density $place_density -pad_left $place_pad -pad_right $place_pad]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# SCAN STITCHING
if {$scan_stitch} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

# SPARE GATES
if {[llength $spare_cells]} {
  source [file join [file dirname [info script]] spare_gates.tcl]
}

write_db $out/global.odb
write_def $out/global.def
