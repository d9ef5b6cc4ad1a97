source [file join [file dirname [info script]] settings.tcl]

# KIT
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}

# CORNER
# One corner a session: with several loaded, the fast model takes the slow corner's
# clock-to-output. The kit's libraries are read as they are, since the clock gates'
# condition that corners.tcl takes out matters only with scan_en held at 1.
set corner $::env(FLOW_CORNER)
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}

# DESIGN
read_db $::env(FLOW_DB)

# CONSTRAINTS
# A copy without set_driving_cell, which the model would count into every arc
set out $::env(FLOW_OUT)
set file [open $::env(FLOW_SDC)]
set lines [split [read $file] \n]
close $file
set sdc $out/[file rootname [file tail $::env(FLOW_SDC)]]_without_drivers.sdc
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set file [open $sdc w]
puts -nonewline $file [join $kept \n]
close $file

# Port budgets count from the registers' mean clock arrival behind the tree. The fast
# library's missing XOR arcs (STA-1122) only warn, as in the flow.
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1122\].*$} $messages {} messages
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $messages warning]} {
  error "constraints: $warning"
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# M8 and M9 carry the mesh only and have no resistance in the platform
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_spef $out/${design}_$corner.spef

# TIMING MODEL
write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib
