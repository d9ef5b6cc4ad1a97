# Returns a dict of instance name, without escapes, to cell name, from a Verilog netlist
# or the COMPONENTS of a DEF. A missing file, an empty list or a DEF whose count
# disagrees is an error.
proc read_cells {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set file [open $path]
  set cells [dict create]
  if {[string match *.def $path]} {
    set declared -1
    set section 0
    set statement {}
    while {[gets $file line] >= 0} {
      set line [string trim $line]
      if {[regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
        set section 1
        continue
      }
      if {!$section} continue
      if {$line eq "END COMPONENTS"} break
      append statement " " $line
      if {![string match *\; $line]} continue
      if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name cell]} {
        close $file
        error "cannot parse component: [string trim $statement]"
      }
      dict set cells [string map {\\ {}} $name] $cell
      set statement {}
    }
    close $file
    if {$declared < 0} { error "no COMPONENTS in $path" }
    if {[dict size $cells] != $declared} { error "$path declares $declared components and lists [dict size $cells]" }
  } else {
    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
    while {[gets $file line] >= 0} {
      if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} continue
      if {$cell in $keywords} continue
      dict set cells [string trimleft $name \\] $cell
    }
    close $file
  }
  if {![dict size $cells]} { error "no instances in $path" }
  return $cells
}

# standard, fill, tap or macro; anything else is an error
proc cell_kind {cell} {
  if {[regexp {^(fakeram|fakeregfile)} $cell]} { return macro }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell]} { error "unknown cell $cell" }
  if {[regexp {^TAPCELL} $cell]} { return tap }
  if {[regexp {^(FILLER|DECAP)} $cell]} { return fill }
  return standard
}
