# The first DEF is the scan-inserted floorplan, for utilization; the second the placement
if {[llength $argv] ni {2 3}} {
  puts stderr "usage: tclsh scripts/check_floorplan.tcl FLOORPLAN_DEF PLACED_DEF ?CHAINS_REPORT?"
  exit 2
}

lassign $argv floorplan_def placed_def chains_report
source [file join [file dirname [info script]] .. flow settings.tcl]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc pass {text} { puts "ok    $text" }

# LEF SIZES
set sizes [dict create]
foreach lef [concat $cell_lefs $macro_lefs] {
  set file [open $lef]
  while {[gets $file line] >= 0} {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height] && [info exists macro]} {
      dict set sizes $macro [list $width $height]
    }
  }
  close $file
}

# DEF READER
# Returns a dict: die {x0 y0 x1 y1}, rows {{x y width height}}, components
# {name {master x y orient}}, pins {name {layer x y}}, nets {name {inst pin ..}}, all in um.
proc read_def {path} {
  set file [open $path]
  set def [dict create rows {} components {} pins {} nets {}]
  set section {}
  set statement {}
  set units 1000.0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^END (COMPONENTS|PINS|NETS)} $line]} {
      set section {}
      continue
    }
    if {[regexp {^(COMPONENTS|PINS|NETS) [0-9]+ ;} $line -> section]} continue
    if {$section eq {}} {
      if {[regexp {^UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units]} { set units [expr {double($units)}] }
      if {[regexp {^DIEAREA\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $line -> x0 y0 x1 y1]} {
        dict set def die [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / $units} }]
      }
      if {[regexp {^ROW\s+\S+\s+\S+\s+(-?[0-9]+)\s+(-?[0-9]+)\s+\S+\s+DO\s+([0-9]+)\s+BY\s+1\s+STEP\s+([0-9]+)} $line -> x y count step]} {
        dict lappend def rows [list [expr {$x / $units}] [expr {$y / $units}] [expr {$count * $step / $units}] $::row_height]
      }
      continue
    }
    append statement " " $line
    if {![string match *\; $line]} continue
    set entry [string trim $statement]
    set statement {}
    if {![regexp {^-\s+(\S+)\s*(.*)$} $entry -> name rest]} continue
    switch $section {
      COMPONENTS {
        if {[regexp {^(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $rest -> master x y orient]} {
          dict set def components $name [list $master [expr {$x / $units}] [expr {$y / $units}] $orient]
        } else {
          dict set def components $name [list [lindex $rest 0] {} {} {}]
        }
      }
      PINS {
        set layer {}
        set x {}
        set y {}
        regexp {\+\s+LAYER\s+(\S+)} $rest -> layer
        if {[regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $rest -> x y]} {
          set x [expr {$x / $units}]
          set y [expr {$y / $units}]
        }
        dict set def pins $name [list $layer $x $y]
      }
      NETS {
        if {$::scan_stitch} {
          dict set def nets $name [concat {*}[lmap {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] { list $inst $pin }]]
        }
      }
    }
  }
  close $file
  return $def
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {def name} {
  global sizes
  lassign [dict get $def components $name] master x y orient
  lassign [dict get $sizes $master] width height
  if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
  list $x $y [expr {$x + $width}] [expr {$y + $height}]
}

set floorplan [read_def $floorplan_def]
set placed [read_def $placed_def]

# UTILIZATION AT FLOORPLAN
lassign [dict get $floorplan die] x0 y0 x1 y1
set core_area [expr {($x1 - $x0 - 2 * $core_margin) * ($y1 - $y0 - 2 * $core_margin)}]
set area 0.0
dict for {name component} [dict get $floorplan components] {
  set master [lindex $component 0]
  if {[string match TAPCELL* $master]} continue
  if {![dict exists $sizes $master]} {
    if {![info exists unknown($master)]} { fail "utilization: no LEF size for $master" }
    set unknown($master) 1
    continue
  }
  lassign [dict get $sizes $master] width height
  set area [expr {$area + $width * $height}]
}
set utilization [expr {100 * $area / $core_area}]
if {![info exists utilization_band] || ![info exists utilization_stages]} {
  fail "utilization: no utilization_band or utilization_stages in the settings"
} else {
  lassign $utilization_band low high
  set text [format "utilization at floorplan %.1f %% (band %.1f to %.1f %%)" $utilization $low $high]
  if {"floorplan" ni $utilization_stages} {
    pass "$text, reported only"
  } elseif {$utilization < $low || $utilization > $high} {
    fail $text
  } else {
    pass $text
  }
}

# MACROS
lassign [dict get $placed die] x0 y0 x1 y1
set macros {}
dict for {name component} [dict get $placed components] {
  if {[lindex $component 0] in $macro_names} { lappend macros $name }
}
if {![llength $macros]} { fail "macros: none in $placed_def" }
set epsilon 0.01
set keep_outs [dict create]
foreach name $macros {
  set orient [lindex [dict get $placed components $name] 3]
  if {$orient ni {N FN}} { fail "macro $name: orientation $orient, not R0 or MY" }
  lassign [box_of $placed $name] mx0 my0 mx1 my1
  set keep_out [list [expr {$mx0 - $macro_halo + $epsilon}] [expr {$my0 - $macro_halo + $epsilon}] \
                     [expr {$mx1 + $macro_halo - $epsilon}] [expr {$my1 + $macro_halo - $epsilon}]]
  foreach row [dict get $placed rows] {
    lassign $row rx ry width height
    if {[overlaps $keep_out [list $rx $ry [expr {$rx + $width}] [expr {$ry + $height}]]]} {
      fail "macro $name: a row at ([format %.3f $rx], [format %.3f $ry]) enters its keep-out"
      break
    }
  }
  dict set keep_outs $name $keep_out
}
dict for {other component} [dict get $placed components] {
  lassign $component master x y
  if {$x eq {} || $master in $macro_names || ![dict exists $sizes $master]} continue
  dict for {name keep_out} $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$x > $kx1 || $y > $ky1 || $x + 10 < $kx0 || $y + 1 < $ky0} continue
    if {[overlaps $keep_out [box_of $placed $other]]} {
      fail "macro $name: cell $other at ([format %.3f $x], [format %.3f $y]) inside its keep-out"
    }
  }
}
pass "macros: [llength $macros] checked for orientation and keep-out"

# PINS
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
proc edge_of {x y} {
  upvar x0 x0 y0 y0 x1 x1 y1 y1
  if {abs($x - $x0) < 1} { return left }
  if {abs($x - $x1) < 1} { return right }
  if {abs($y - $y0) < 1} { return bottom }
  if {abs($y - $y1) < 1} { return top }
  return inside
}
set rules [list \
  {tri_*}      left   {$y >= $y0 + $height / 2 - 1} \
  {depth_*}    left   {$y <= $y0 + $height / 2 + 1} \
  {stamp0_*}   right  {$y >= $y0 + $height / 2 - 1} \
  {stamp1_*}   right  {$y <= $y0 + $height / 2 + 1} \
  {axi_*}      bottom {$x <= $x0 + $width / 2 + 1} \
  {cfg_clk}    bottom {$x <= $x0 + $width / 2 + 1} \
  {core_clk}   top    {abs($x - $x0 - $width / 2) <= 0.1 * $width} \
  {core_rst_n} top    {abs($x - $x0 - $width / 2) <= 0.1 * $width} \
  {cfg_rst_n}  top    {abs($x - $x0 - $width / 2) <= 0.1 * $width} \
  {scan_*}     top    {1}]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_index [lsearch $layer_order $top_signal_layer]
set checked 0
dict for {name pin} [dict get $placed pins] {
  lassign $pin layer x y
  if {$layer in {} || $x eq {}} {
    if {![string match VDD* $name] && ![string match VSS* $name]} { fail "pin $name: not placed" }
    continue
  }
  if {[string match VDD* $name] || [string match VSS* $name]} continue
  if {[lsearch $layer_order $layer] > $top_index} { fail "pin $name: on $layer, above $top_signal_layer" }
  set edge [edge_of $x $y]
  foreach {pattern side condition} $rules {
    if {![string match $pattern [regsub {\[.*} $name {}]]} continue
    if {$edge ne $side || ![expr $condition]} {
      fail "pin $name: on the $edge edge at ([format %.1f $x], [format %.1f $y]), expected $side"
    }
    incr checked
    break
  }
}
pass "pins: $checked checked for edge and layer"

# ROUTING LAYERS
lassign [split $signal_layers -] lowest highest
if {$highest ne $top_signal_layer || [lsearch $layer_order $lowest] < 0 || [lsearch $layer_order $highest] > 6} {
  fail "routing layers: signals on $signal_layers, expected within M1-M7 and up to $top_signal_layer"
} else {
  pass "routing layers: signals on $signal_layers"
}

# SCAN
set plain 0
set scan 0
dict for {name component} [dict get $placed components] {
  set master [lindex $component 0]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDF* $master]} { incr scan }
}
if {$plain || !$scan} { fail "scan: $scan scan flops and $plain plain flops" } else { pass "scan: $scan scan flops, no plain flop" }
if {$scan_stitch} {
  # Each scan input reaches the first flop of its chain in the stitching report through
  # buffers and inverters alone, and the report holds every scan flop once
  if {$chains_report eq {}} {
    fail "scan: no chains report given"
  } else {
    set first [dict create]
    set listed [dict create]
    set file [open $chains_report]
    while {[gets $file line] >= 0} {
      if {![regexp {^([0-9]+) ([0-9]+) flop (\S+)} $line -> chain position name]} continue
      dict incr listed $name
      if {$position == 1} { dict set first $chain $name }
    }
    close $file
    set driven [dict create]
    dict for {net pins} [dict get $placed nets] {
      foreach {inst pin} $pins { dict lappend driven $inst $net }
    }
    set chains 0
    dict for {chain flop} $first {
      set nets [lmap {net pins} [dict get $placed nets] { expr {[lsearch -exact $pins "scan_in\[$chain\]"] >= 0 ? $net : [continue]} }]
      set reaches 0
      for {set depth 0} {$depth < 8 && [llength $nets] && !$reaches} {incr depth} {
        set next {}
        foreach net $nets {
          foreach {inst pin} [dict get $placed nets $net] {
            if {$inst eq $flop && $pin eq "SI"} { set reaches 1 }
            if {$inst ne "PIN" && $pin eq "A" && [regexp {^(BUF|INV)} [lindex [dict get $placed components $inst] 0]]} {
              foreach other [dict get $driven $inst] { if {$other ne $net} { lappend next $other } }
            }
          }
        }
        set nets $next
      }
      if {$reaches} { incr chains } else { fail "scan: scan_in\[$chain\] does not reach $flop" }
    }
    if {$chains != $scan_chains} { fail "scan: $chains chains, expected $scan_chains" } else { pass "scan: $chains chains start at scan_in" }
    if {[dict size $listed] != $scan || [llength [lsearch -all -not [dict values $listed] 1]]} {
      fail "scan: the chains report lists [dict size $listed] flops, not each of the $scan scan flops once"
    } else {
      pass "scan: the chains report lists each scan flop once"
    }
  }
} else {
  puts "skip  scan chains: not stitched yet (scan_stitch is 0 in flow/settings.tcl)"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
