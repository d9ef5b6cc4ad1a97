source [file join [file dirname [info script]] eco_setup.tcl]
set db [ord::get_db]

# START STATE
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}

remove_fillers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# EDITS
# The cones come from the patched RTL's synthesis. A register keeps its synthesized name,
# with the brackets escaped as in the rest of the database, so that equivalence pairs it.
set added {}
set cut_nets {}
set boundary_nets [dict create]
set clock_peers [dict create]
set twin [dict create {*}$scan_flop_map]
set scan_enable [$block findNet scan_en]

proc find_cell {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "marker eco: no cell $name" }
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

proc new_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "marker eco: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $inst
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "marker eco: no pin $pin on [$inst getName]" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# An input port keeps a single load: the input buffer that the flow put on it, or a new one
proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} { error "marker eco: no port $name" }
  set net [$term getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  if {[llength $loads] == 0} {
    set buffer [new_cell "marker_eco_input_[regsub -all {[\[\]]} $name _]" $::input_buffer_cell]
    [$buffer findITerm A] connect $net
    return [pin_net $buffer Y]
  }
  error "marker eco: port $name has [llength $loads] loads and no input buffer"
}

proc tie_net {value} {
  set index [llength $::added]
  if {$value} {
    set tie [new_cell marker_eco_tie_$index TIEHIx1_ASAP7_75t_R]
    return [pin_net $tie H]
  }
  set tie [new_cell marker_eco_tie_$index TIELOx1_ASAP7_75t_R]
  return [pin_net $tie L]
}

proc source_net {kind args} {
  switch $kind {
    net { return [new_net [lindex $args 0]] }
    tie { return [tie_net [lindex $args 0]] }
    port { return [port_net [lindex $args 0]] }
    new { return [pin_net [find_cell [lindex $args 0]] [lindex $args 1]] }
    cell {
      set net [pin_net [find_cell [lindex $args 0]] [lindex $args 1]]
      dict set ::boundary_nets [$net getName] 1
      return $net
    }
  }
  error "marker eco: unknown source $kind"
}

proc eco_register {name master} {
  set scan [new_cell [string map {[ \\[ ] \\]} $name] [dict get $::twin $master]]
  pin_net $scan QN
}

proc eco_cell {name master} {
  new_cell $name $master
}

proc eco_pin {name pin args} {
  [[find_cell $name] findITerm $pin] connect [source_net {*}$args]
}

proc eco_data {name args} {
  set term [[find_cell $name] findITerm D]
  if {[$term getNet] ne "NULL"} {
    lappend ::cut_nets [$term getNet]
    $term disconnect
  }
  $term connect [source_net {*}$args]
}

proc eco_clock {name args} {
  dict set ::clock_peers $name $args
}

# An output keeps the flow's output buffer, whose input moves from its tie to the new logic
proc eco_output {name args} {
  set net [[$::block findBTerm $name] getNet]
  set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
  set buffer [[lindex $drivers 0] getInst]
  if {[llength $drivers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "marker eco: output $name is not driven by one buffer"
  }
  set term [$buffer findITerm A]
  lappend ::cut_nets [$term getNet]
  $term disconnect
  $term connect [source_net {*}$args]
}

set input_buffer_cell BUFx4_ASAP7_75t_R
source $::env(MARKER_CONES)

# DEAD LOGIC
# A released cell whose every load went is removed, back to the registers, ports and ties
set removed {}
set pending [lmap net $cut_nets { $net getName }]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { lappend drivers [$term getInst] } else { incr loads }
  }
  if {$loads} continue
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $master]} continue
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [[$term getNet] getName] }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
  }
  odb::dbNet_destroy $net
}

# PLACEMENT
# Each new cell starts at the mean of the placed pins that it connects to, repeated while
# new cells lean on each other, and is then legalized with every released cell locked.
proc pin_location {term} {
  set inst [$term getInst]
  if {[$inst getPlacementStatus] eq "NONE" && ![dict exists $::target $inst]} { return {} }
  if {[dict exists $::target $inst]} { return [dict get $::target $inst] }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set target [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [pin_location $other]
        if {[llength $point]} { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set target $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $target $inst]} { error "marker eco: no place for [$inst getName]" }
  $inst setLocation {*}[dict get $target $inst]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# RELEASED SIGNALS
# A new cell that reads a released register takes the copy of its output that the
# register's buffer tree brings nearest, so the register's own net keeps its load and slew.
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || $inst in $::added} continue
      set copy [[$inst findITerm Y] getNet]
      if {$copy ne "NULL" && $copy ni $copies} {
        lappend copies $copy
        lappend queue $copy
      }
    }
  }
  return $copies
}

set moved_loads 0
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal] || ![dict exists $boundary_nets [$net getName]]} continue
    set best {}
    foreach copy [buffered_copies $net] {
      foreach driver [$copy getITerms] {
        if {![$driver isOutputSignal]} continue
        set gap [distance $inst [$driver getInst]]
        if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $copy] }
      }
    }
    if {[lindex $best 1] ne $net} {
      $term disconnect
      $term connect [lindex $best 1]
      incr moved_loads
    }
  }
}
puts "marker eco: $moved_loads new loads moved to nearer buffered copies"

# CLOCKS AND SCAN ENABLE
# A new register takes the clock leaf net of the nearest released register on its clock,
# and the scan enable leaf of the nearest released scan flop.
set released_flops [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] && $inst ni $added ? $inst : [continue]}
}]
foreach inst $added {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set best {}
  foreach other $released_flops {
    set gap [distance $inst $other]
    if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $other] }
  }
  [$inst findITerm SE] connect [[[lindex $best 1] findITerm SE] getNet]
}

foreach name [dict keys $clock_peers] {
  set inst [find_cell $name]
  set best {}
  foreach peer [dict get $clock_peers $name] {
    set other [find_cell $peer]
    set gap [distance $inst $other]
    if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $other] }
  }
  [$inst findITerm CLK] connect [[[lindex $best 1] findITerm CLK] getNet]
  puts "marker eco: [$inst getName] clocked beside [[lindex $best 1] getName], [expr {[lindex $best 0] / 1000.0}] um away"
}

# SCAN
# A new flop goes ahead of the nearest core_clk flop whose scan input comes straight from
# another flop, by moving that scan input, so no chain gains an end or a lockup latch.
set new_flops [lmap inst $added { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set stitched {}
foreach inst $new_flops {
  set best {}
  foreach other [$block getInsts] {
    if {![string match SDF* [[$other getMaster] getName]] || $other in $new_flops} continue
    if {[regexp {^u_(regs|cfg_rst_sync)\.} [$other getName]]} continue
    set net [[$other findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
    if {[llength $driver] != 1 || ![string match SDF* [[[lindex $driver 0] getMaster] getName]]} continue
    if {[regexp {^u_(regs|cfg_rst_sync)\.} [[lindex $driver 0] getName]]} continue
    set gap [distance $inst $other]
    if {$best eq {} || $gap < [lindex $best 0]} { set best [list $gap $other $net] }
  }
  lassign $best gap other net
  [$other findITerm SI] disconnect
  [$other findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $net
  lappend stitched "[$inst getName] ahead of [$other getName], [expr {$gap / 1000.0}] um"
}

# CHAINS
# Each chain is traced back from its scan output, where every pin has one driver, and
# written in the format of the flow's chain report. Clocks come from the base's report.
set base_clock [dict create]
set file [open $::env(MARKER_BASE_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^[0-9]+ [0-9]+ (flop|lockup) (\S+) \S+ (\S+)$} $line -> kind name clock]} {
    dict set base_clock $name $clock
  }
}
close $file

set chain_lines {}
set position_lines {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set entries {}
  while {![llength [lmap term [$net getBTerms] { expr {[$term getName] eq "scan_in\[$chain\]" ? 1 : [continue]} }]]} {
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
    if {[llength $drivers] != 1} { error "marker eco: chain $chain net [$net getName] has [llength $drivers] drivers" }
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDF* { set entries [linsert $entries 0 [list flop $inst]]; set net [[$inst findITerm SI] getNet] }
      DLL* { set entries [linsert $entries 0 [list lockup $inst]]; set net [[$inst findITerm D] getNet] }
      BUF* - INV* { set net [[$inst findITerm A] getNet] }
      default { error "marker eco: chain $chain passes through [$inst getName] ($master)" }
    }
    if {[llength $entries] > 100000} { error "marker eco: chain $chain does not start" }
  }
  set flops 0
  set lockups 0
  set position 0
  foreach entry $entries {
    lassign $entry kind inst
    set name [$inst getName]
    incr position
    if {$kind eq "flop"} { incr flops } else { incr lockups }
    set clock [expr {[dict exists $base_clock $name] ? [dict get $base_clock $name] : "core_clk"}]
    if {![dict exists $base_clock $name] && $inst ni $new_flops} { error "marker eco: $name is in no chain of the base" }
    lappend position_lines "$chain $position $kind $name [[$inst getMaster] getName] $clock"
  }
  lappend chain_lines "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] flops $flops lockups $lockups"
  incr chained $flops
}
set flops [llength [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
if {$chained != $flops} { error "marker eco: $chained of $flops flops on the chains" }

set file [open $out/chains.rpt w]
puts $file "# chain CHAIN in PORT out PORT flops N lockups N"
puts $file "# CHAIN POSITION flop|lockup INSTANCE CELL CLOCK"
puts $file [join $chain_lines \n]
puts $file [join $position_lines \n]
close $file

# CHANGES
set added_names [lmap inst $added { $inst getName }]
set moved {}
set changed_cells [dict create]
foreach name $added_names { dict set changed_cells $name 1 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[cell_state $inst] ne [dict get $start_cells $name]} { lappend moved $name }
}
if {[llength $moved]} { error "marker eco: [llength $moved] released cells moved" }

set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
  if {!$changed} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# ROUTING
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
with_output_to_variable routing {
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1
}
puts -nonewline $routing
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $routing]
if {![llength $counts]} { error "marker eco route: no violation count in the router's report" }
set violations [lindex $counts end]

# FILL
set fillers {}
foreach cell $filler_cells {
  foreach vt {L R SL} { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement $fillers
global_connect
check_placement -verbose

# REPORT
set report [open $out/eco.rpt w]
puts $report "MARKER ECO ($mode, updated kit)\n"
puts $report "cells added    [llength $added_names]"
puts $report "cells removed  [llength $removed]"
puts $report "cells moved    [llength $moved]"
puts $report "nets rerouted  [llength $rerouted]"
puts $report "router violations $violations"
puts $report "\nSCAN"
foreach line $stitched { puts $report $line }
close $report

set file [open $out/changes.txt w]
foreach inst $added { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
foreach entry $removed { puts $file "removed $entry" }
foreach name $rerouted { puts $file "rerouted $name" }
close $file

write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells [list TAPCELL* FILLER*] $out/eco.v
if {$violations > 0} { error "marker eco route: $violations violations left" }
