source [file join [file dirname [info script]] handoff_session.tcl]

# CONSTRAINTS
# A copy without set_driving_cell, which the model would count into every arc
set file [open $::env(FLOW_SDC)]
set lines [split [read $file] \n]
close $file
set sdc $out/[file rootname [file tail $::env(FLOW_SDC)]]_without_drivers.sdc
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set file [open $sdc w]
puts -nonewline $file [join $kept \n]
close $file

# Port budgets count from the registers' mean clock arrival behind the tree
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $layer_rc

# M8 and M9 carry the mesh only and have no resistance in the platform
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# PARASITICS
extract_parasitics -ext_model_file $::env(FLOW_RULES) -for_timing
write_spef $out/${design}_$corner.spef

# TIMING MODEL
write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib
