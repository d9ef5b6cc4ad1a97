source [file join [file dirname [info script]] settings.tcl]

# KIT
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}

# The standard-cell libraries go first, since the first sets the units (ps, fF)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

# CONSTRAINTS
# A name that matches nothing only warns in the timer, so any timer warning here stops
# the stage.
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $sdc_messages
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_messages warning]} {
  error "constraints: $warning"
}
source $layer_rc
set_dont_use $dont_use

# M8 and M9 carry the mesh only and have no resistance in the platform
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Tracks come with the floorplan
if {[info exists ::env(FLOW_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
