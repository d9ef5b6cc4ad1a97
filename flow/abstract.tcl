source [file join [file dirname [info script]] setup.tcl]

# ABSTRACT
# Every layer in use is blocked over the whole die; the top reaches the pins at the edges
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/$design.lef
