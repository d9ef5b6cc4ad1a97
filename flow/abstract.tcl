source [file join [file dirname [info script]] settings.tcl]

# KIT
read_lef -tech $::env(FLOW_TECH_LEF)
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}

# DESIGN
read_db $::env(FLOW_DB)

# ABSTRACT
# Every layer in use is blocked over the whole die; the top reaches the pins at the edges
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/$design.lef
