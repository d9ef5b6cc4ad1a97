source [file join [file dirname [info script]] settings.tcl]

# KIT
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}

# The clock gate's falling arc carries a condition that, with the gate held open in shift
# mode, also disables its plain arc and leaves the registers behind it unclocked. The
# timer gets run-time copies of the sequential libraries without that condition, as
# sign-off reads them.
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

define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner [open_gate_view $lib $::env(FLOW_OUT)/liberty]
  }
}

# DESIGN
read_db $::env(FLOW_DB)

# CONSTRAINTS
# Behind the tree the port budgets count from the registers' mean clock arrival
proc read_constraints {path} {
  with_output_to_variable messages { read_sdc $path }
  puts -nonewline $messages

  # Behind the tree the budgets time the design while the file is read, and the fast
  # library's missing XOR arcs (STA-1122) are reported then; sign-off reads the same files
  regsub -all -line {^\[WARNING STA-1122\].*$} $messages {} messages
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $messages warning]} {
    error "constraints: $warning"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints $::env(FLOW_SDC)
source $layer_rc
set_dont_use $dont_use

# M8 and M9 carry the mesh only and have no resistance in the platform
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Clock wires are priced as on M5, where the router takes the trunks
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPORTS
# Worst and total slack per check, and clock arrivals per clock at the register and macro
# clock pins, in ps at the worst corner
proc timing_summary {} {
  set lines {}
  foreach {check side} {setup max hold min} {
    lappend lines [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  join $lines \n
}

proc pin_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\(${clock} \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc clock_arrivals {block corner} {
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $::macro_clock_pins {
      if {[$inst findITerm $pin] ne "NULL"} { lappend macro_pins [get_pins -quiet "[$inst getName]/$pin"] }
    }
  }
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach kind {registers macros} {
      set pins $macro_pins
      if {$kind eq "registers"} {
        set pins {}
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
          if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
        }
      }
      set times {}
      foreach pin $pins {
        set time [pin_arrival $pin $name $corner]
        if {$time ne {}} { lappend times $time }
      }
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "clock %-8s %-9s %-7s pins %5d min %6.1f mean %6.1f max %6.1f spread %5.1f ps" \
        $name $kind $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  join $lines \n
}
