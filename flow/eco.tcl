source [file join [file dirname [info script]] eco_setup.tcl]

# PARASITICS
# The previous round's extraction with the updated rules, for every corner
foreach corner $corner_names {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

# START STATE
# Each cell's master and place, and each net's pins, to find what the repair changes
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}

set report [open $out/eco.rpt w]
puts $report "ECO ROUND ($mode, updated kit)\n\nBEFORE REPAIR (worst over corners)\n[timing_summary]"

# REPAIR
# Fillers come out so that new and larger cells find room; they go back after routing.
# Logic is only sized, buffered and swapped in threshold voltage, so equivalence with the
# frozen netlist stays a matter of buffers, and the clock tree is left as it is.
remove_fillers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_gate_cloning -skip_pin_swap \
  -skip_cell_moves -skip_last_gasp -copy_registers off
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp -copy_registers off

# PLACEMENT
# Cells that the repair left alone are locked, so that only new and resized cells move.
# A resized cell with no room beside it would be pushed off its site: it goes back to its
# old size and place and is kept from further change. What it was to repair is left to
# the next round, since a second repair here pads again ends that already meet.
proc legalize_around {block start_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $start_cells $name] master
    if {$master ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc displaced_cells {block start_cells} {
  set displaced {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] - x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend displaced $inst }
  }
  return $displaced
}

set kept_back 0
for {set pass 1} {1} {incr pass} {
  legalize_around $block $start_cells
  set displaced [displaced_cells $block $start_cells]
  if {![llength $displaced]} break
  if {$pass == $eco_placement_passes} {
    error "eco placement: [llength $displaced] cells still displaced after $pass passes"
  }
  set db [ord::get_db]
  foreach inst $displaced {
    lassign [dict get $start_cells [$inst getName]] master x y orient
    # A cell kept back in an earlier round is dont_touch and can be displaced again
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    incr kept_back
  }
}
check_placement -verbose
puts $report "\nAFTER REPAIR, BEFORE ROUTING (worst over corners)\n[timing_summary]"
puts $report "resized cells kept at their old size and place: $kept_back"

# CHANGES
set added {}
set resized {}
set moved {}
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  lassign [cell_state $inst] now_master now_x now_y now_orient
  if {$master ne $now_master} { lappend resized "$name $master $now_master" }
  if {[list $x $y $orient] ne [list $now_x $now_y $now_orient]} { lappend moved $name }
  if {$master ne $now_master || [list $x $y $orient] ne [list $now_x $now_y $now_orient]} {
    dict set changed_cells $name 1
  }
}
set removed [lmap name [dict keys $start_cells] {
  expr {[$block findInst $name] eq "NULL" && ![string match FILLER* $name] ? $name : [continue]}
}]

# REROUTE
# A net is routed again when its pins changed, or a cell on it was resized or moved
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach term [$net getITerms] {
      if {[dict exists $changed_cells [[$term getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

with_output_to_variable routing {
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1
}
puts -nonewline $routing
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $routing]
if {![llength $counts]} { error "eco route: no violation count in the router's report" }
set violations [lindex $counts end]

# FILL
set fillers {}
foreach cell $filler_cells {
  foreach vt {L R SL} { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement $fillers
global_connect
check_placement -verbose

puts $report "\nCHANGES"
puts $report "cells added    [llength $added]"
puts $report "cells resized  [llength $resized]"
puts $report "cells moved    [llength $moved] (added cells aside, resized ones included)"
puts $report "cells removed  [llength $removed] (fill aside)"
puts $report "nets rerouted  [llength $rerouted]"
puts $report "router violations $violations"
close $report

set file [open $out/changes.txt w]
foreach name $added { puts $file "added $name [[[$block findInst $name] getMaster] getName]" }
foreach entry $resized { puts $file "resized $entry" }
foreach name $moved { puts $file "moved $name" }
foreach name $removed { puts $file "removed $name" }
foreach name $rerouted { puts $file "rerouted $name" }
close $file

# RESULTS
# Written before any extraction, which drops the router's patches
write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells [list TAPCELL* FILLER*] $out/eco.v
if {$violations > 0} { error "eco route: $violations violations left" }
