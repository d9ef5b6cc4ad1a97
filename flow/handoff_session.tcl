source [file join [file dirname [info script]] settings.tcl]

# KIT
# The technology LEF and the libraries come from the view set, which names the kit that
# built its database.
read_lef -tech $::env(FLOW_TECH_LEF)
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}

# CORNER
# One corner a session: with several loaded, the fast model takes the slow corner's
# clock-to-output.
set corner $::env(FLOW_CORNER)
define_corners $corner
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner $corner $lib
}

# DESIGN
read_db $::env(FLOW_DB)
set out $::env(FLOW_OUT)

# CONSTRAINTS
# A name that matches nothing only warns in the timer, so any timer warning stops the
# session. The fast library's missing XOR arcs (STA-1122) only warn, as in the flow.
proc read_constraints {path} {
  with_output_to_variable messages { read_sdc $path }
  puts -nonewline $messages
  regsub -all -line {^\[WARNING STA-1122\].*$} $messages {} messages
  if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages warning]} {
    error "constraints: $warning"
  }
}

# FIGURES
# Worst setup and hold slack, and each port's worst slack on either side, in ps
proc timing_figures {} {
  set figures [dict create \
    setup [expr {[sta::worst_slack_cmd max] * 1e12}] \
    hold [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output bidirect}} continue
    set slacks {}
    foreach side {slack_max slack_min} {
      set slack [get_property $port $side]
      if {[string is double -strict $slack]} {
        set slack [expr {$slack * $scale}]
      }
      lappend slacks $slack
    }
    dict set figures ports [get_full_name $port] [list [get_property $port direction] {*}$slacks]
  }
  return $figures
}
