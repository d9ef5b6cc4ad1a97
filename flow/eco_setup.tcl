set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set kit $::env(ECO_KIT)

# ECO MARGINS
# Setup and hold keep the frozen flow's margins; the limits keep a share in hand, since the
# router's new wires are only estimated when the repair runs
set eco_slew_margin 10                  ;# percent
set eco_cap_margin 10                   ;# percent
set eco_placement_passes 3

# UPDATED KIT
# The frozen flow's LEF with the updated Liberty of each corner and the macros' typical
# views, which the update leaves alone. The technology LEF states no capacitance, so the
# kit's copy equals the platform's.
read_lef -tech $kit/tech.lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}

# The clock gate's falling arc carries a condition that, with the gate held open in shift
# mode, also disables its plain arc. The timer reads run-time copies without it, as the
# frozen flow and sign-off do.
proc open_gate_view {lib folder} {
  if {![string match *_SEQ_* [file tail $lib]]} { return $lib }
  set copy [file join $folder [file tail $lib]]
  set file [open $lib]
  set text [read $file]
  close $file
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  file mkdir $folder
  set file [open $copy.new w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.new $copy
  return $copy
}

set eco_libs [dict create]
foreach {corner tag} {slow SS typical TT fast FF} {
  set libs [lsort [glob $kit/lib/*_${tag}_*.lib]]
  if {[llength $libs] != 15} { error "eco: [llength $libs] Liberty files of $tag in $kit/lib, not 15" }
  dict set eco_libs $corner [concat $libs $macro_libs]
}

define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib [dict get $eco_libs $corner] {
    read_liberty -corner $corner [open_gate_view $lib $out/liberty]
  }
}

# DESIGN
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# As in the frozen flow, any timer warning but the fast library's missing XOR arcs
# (STA-1122) stops the session.
with_output_to_variable messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1122\].*$} $messages {} messages
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $messages warning]} {
  error "constraints: $warning"
}
set_propagated_clock [all_clocks]
set mode [lindex [split [file rootname [file tail $::env(FLOW_SDC)]] _] end]

# WIRES
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# ALLOWED CELLS
set file [open $kit/dont_use.txt]
set banned [split [string trim [read $file]]]
close $file
set_dont_use $dont_use
foreach name $banned {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells]} { set_dont_use $cells }
}

# REPORTS
proc timing_summary {} {
  set lines {}
  foreach {check side} {setup max hold min} {
    lappend lines [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  join $lines \n
}

# CLOCK ARRIVALS
# Each sink takes the arrival midway between early and late, at the slow corner; registers
# and SRAM clock pins count as sinks, clock gates do not.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend sinks $pin
  }
  return $sinks
}

proc sink_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(([a-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc clock_figures {clock corner} {
  set times {}
  foreach pin [clock_sinks $clock] {
    set time [sink_arrival $pin $corner]
    if {$time eq {}} { error "clocks: no arrival at [get_full_name $pin]" }
    lappend times [list $time $pin]
  }
  set values [lmap entry $times { lindex $entry 0 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set sorted [lsort -real -index 0 $times]
  return [list [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]]
}
