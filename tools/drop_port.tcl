# The copy declares the port as an inner wire, so its drivers stay and nothing compares it
if {[llength $argv] != 3} {
  puts stderr "usage: tclsh tools/drop_port.tcl NETLIST TOP PORT > COPY"
  exit 2
}

lassign $argv path top port
set file [open $path]
set text [read $file]
close $file

# PORT LIST
set start [string first "module $top " $text]
if {$start < 0} { error "drop_port: no module $top" }
set end [string first ";" $text $start]
set header [string range $text $start $end]
set names [regexp -all -inline {[^\s(),;]+} [string range $header [string first ( $header] end]]
if {$port ni $names} { error "drop_port: $port is not a port of $top" }
set kept [lsearch -all -inline -not -exact $names $port]
set header "module $top ([join $kept ",\n    "]);"
set text [string replace $text $start $end $header]

# DECLARATION
set declaration [format {(?n)^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;} $port]
if {![regsub -- $declaration $text "\\1wire\\2 $port;" text]} {
  error "drop_port: no output declaration of $port"
}
puts -nonewline $text
