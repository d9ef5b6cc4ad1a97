source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The supply mesh and rails would hide the cells, so this session drops their wires; the
# signal wires stay on M7 only, where the longest routes run.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V0 V1 V2 V3 V4 V5 V6 V7 V8 M8 M9} {
  lappend options -display_option [list "Layers/$layer" false]
}

save_image -resolution 0.45 {*}$options $::env(FLOW_IMAGE)
