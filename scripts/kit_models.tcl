# The kit ships models of its regular threshold voltage only; the low and super-low ones
# differ in name alone. The UDP tables are dropped, since only the sequential cells use
# them and those come from scripts/sequential_cells.sv.
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/kit_models.tcl OUTPUT"
  exit 2
}

set models_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set text ""
foreach group {AO INVBUF OA SIMPLE} {
  set files [glob -nocomplain $models_dir/asap7sc7p5t_${group}_RVT_TT_*.v]
  if {[llength $files] != 1} {
    puts stderr "kit_models: no single $group model in $models_dir"
    exit 1
  }
  set file [open [lindex $files 0]]
  append text [regsub -all {\nprimitive .*?\nendprimitive} [read $file] "\n"]
  close $file
}

set output [open [lindex $argv 0] w]
foreach vt {L R SL} {
  puts $output [string map [list _ASAP7_75t_R "_ASAP7_75t_$vt"] $text]
}
close $output
