# Names that match nothing stop the read in setup.tcl, and unconstrained endpoints here
source [file join [file dirname [info script]] setup.tcl]

with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts -nonewline $setup_messages
if {[regexp -line {^Warning:.*$} $setup_messages warning]} {
  error "constraints [file tail $::env(FLOW_SDC)]: $warning"
}
set report [open $::env(FLOW_OUT)/[file rootname [file tail $::env(FLOW_SDC)]].rpt w]
puts $report "constraints clean: [file tail $::env(FLOW_SDC)]"
close $report
