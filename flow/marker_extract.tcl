source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set kit $::env(ECO_KIT)

# LAYOUT
# From the DEF with the updated kit's technology LEF, as sign-off reads a layout
read_lef -tech $kit/tech.lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
read_def $::env(FLOW_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. They take the kit's own via
# values (kilohms in its wire settings), as sign-off's extraction does.
set tech [ord::get_db_tech]
set file [open $kit/setRC.tcl]
set cuts 0
foreach {- layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]) -resistance ([0-9.Ee+-]+)} [read $file]] {
  [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
close $file
if {$cuts < 7} { error "marker extract: $cuts via resistances in $kit/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rules
write_spef $out/$design.spef
