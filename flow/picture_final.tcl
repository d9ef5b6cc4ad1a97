source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The supply mesh and the filler cells would hide the logic, so this session drops them;
# cells, macros and the M7 routes stay visible.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set options {}
foreach layer {M2 M3 M4 M5 M6 V0 V1 V2 V3 V4 V5 V6 V7 V8 M8 M9} {
  lappend options -display_option [list "Layers/$layer" false]
}

save_image -resolution 0.3 {*}$options $::env(FLOW_IMAGE)
