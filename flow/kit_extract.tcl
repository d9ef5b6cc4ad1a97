# LAYOUT
read_lef -tech $::env(KIT_TECH_LEF)
foreach lef [split [string trim [expr {[info exists ::env(KIT_LEFS)] ? $::env(KIT_LEFS) : ""}]]] {
  if {$lef ne ""} { read_lef -library $lef }
}

# Without a routed layout the probe stands in: on each metal, a 50 um wire between two
# neighbours at the layer's pitch, each layer in a tile of its own so that no other wire
# crosses it.
set probe_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set probe_length 50000
set tile 60000

if {[info exists ::env(KIT_DEF)] && $::env(KIT_DEF) ne ""} {
  read_def $::env(KIT_DEF)
} else {
  set tech [ord::get_db_tech]
  set nets {}
  foreach name $probe_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "probe: no layer $name in the technology LEF" }
    set pitch [$layer getPitch]
    set x [expr {[lsearch $probe_layers $name] * $tile + 5000}]
    foreach {net offset} [list ${name}_left [expr {-$pitch}] ${name}_wire 0 ${name}_right $pitch] {
      set middle [expr {25000 + $offset}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend nets "- $net + ROUTED $name ( $x $middle ) ( [expr {$x + $probe_length}] * ) ;"
      } else {
        lappend nets "- $net + ROUTED $name ( [expr {$x + $middle}] 5000 ) ( * [expr {5000 + $probe_length}] ) ;"
      }
    }
  }
  set def_path $::env(FLOW_OUT)/wire_probe.def
  set file [open $def_path w]
  puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN wire_probe ;"
  puts $file "UNITS DISTANCE MICRONS [$tech getDbUnitsPerMicron] ;"
  puts $file "DIEAREA ( 0 0 ) ( [expr {[llength $probe_layers] * $tile}] $tile ) ;"
  puts $file "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
  close $file
  read_def $def_path
}

# ESTIMATE
# The layer RC that placement and repair price wires with, as the timer reads it
# The layer RC is read in the units of the cell library
read_liberty $::env(KIT_LIBERTY)
source $::env(KIT_LAYER_RC)
report_layer_rc

# EXTRACTION
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(KIT_SPEF)
