set ::clock_tree_built 0
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own and balance it coarsely
# against the registers, so their clock pins leave the net now and join the register
# tree of their own branch afterwards. Each entry: instance, pin, registers of the branch.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set registers {}
    foreach load [[$term getNet] getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} { lappend registers [$load getInst] }
    }
    if {![llength $registers]} { error "clock tree: [$inst getName]/$pin shares its clock net with no register" }
    lappend macro_clocks [list $inst $pin $registers [[$term getNet] getName]]
    $term disconnect
  }
}
puts "clock tree: [llength $macro_clocks] macro clock pins set aside"

# TREE
# LVT buffers, the clock gates kept where placement put them, one per unit and slot
create_ndr -name $clock_trunk_rule -width *2 -spacing *2
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none -no_gate_clones

# CLOCK NETS
proc clock_registers {block port} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] eq $port} { lappend found $inst }
  }
  return $found
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# MACROS ON THE REGISTER TREE
# Each macro gets a strong buffer of its own, fed from the net of the tree whose arrival
# at the macro comes nearest the mean of the registers of its branch. The buffer stands at
# that net's driver and takes the wire to the macro, so the tree's registers keep their
# loads; a macro hung straight on a leaf or a clock gate delayed them by up to 200 ps.
proc arrival_at {pin corner} {
  foreach clock [all_clocks] {
    set time [pin_arrival $pin [get_name $clock] $corner]
    if {$time ne {}} { return $time }
  }
  return {}
}

proc mean_arrival {registers corner} {
  set times {}
  foreach register $registers {
    set time [arrival_at [get_pins -quiet "[$register getName]/CLK"] $corner]
    if {$time ne {}} { lappend times $time }
  }
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# The nets of the tree that pass no clock gate, where a macro's own gate can take its clock
proc ungated_nets {block port} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set walk $net
    for {set depth 0} {$depth < 64 && $walk ne "NULL"} {incr depth} {
      if {[lsearch -exact [lmap term [$walk getBTerms] { $term getName }] $port] >= 0} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { dict set nets [$net getName] [[$driver getInst] getLocation] }
        break
      }
      set driver [$walk getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set walk [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $nets
}

estimate_parasitics -placement
set plans {}
foreach inst [lsort -unique [lmap entry $macro_clocks { lindex $entry 0 }]] {
  set pins [lsearch -all -inline -exact -index 0 $macro_clocks $inst]
  lassign [lindex $pins 0] - pin registers root
  set gate {}
  set source [[$block findNet $root] getFirstOutput]
  if {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]} { set gate [$source getInst] }
  set nets [ungated_nets $block [clock_root [$block findNet $root]]]
  lappend plans [list $inst [lmap entry $pins { lindex $entry 1 }] \
    [lmap corner {slow fast} { mean_arrival $registers $corner }] $nets $gate]
}

# A macro behind a clock gate gets a copy of that gate, with the same enables, clocked
# from the free tree near the macro; the gate itself stands late in the tree to balance
# its short branch, so no net behind it reaches a far macro in time.
set index 0
foreach plan $plans {
  lassign $plan inst pins targets nets gate
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] - pin_x pin_y
  set ranked {}
  dict for {name place} $nets {
    lassign $place x y
    lappend ranked [list $name [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $x $y]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set reach [ord::microns_to_dbu $macro_clock_reach]
  set candidates [lrange [lmap entry $ranked { expr {[lindex $entry 1] <= $reach ? $entry : [continue]} }] 0 15]
  if {[llength $candidates] < 4} { set candidates [lrange $ranked 0 3] }

  if {$gate eq {}} {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] "clkbuf_macro_$index"]
    set input A
    set output Y
  } else {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $macro_gate_cell] "clkgate_macro_$index"]
    foreach pin {ENA SE} { [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set input CLK
    set output GCLK
  }
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$driver findITerm $output] connect $net
  foreach pin $pins { [$inst findITerm $pin] connect $net }
  set probe [get_pins -quiet "[$inst getName]/[lindex $pins 0]"]

  # The worse of the slow and fast corners judges, since a long wire keeps its delay at
  # the fast corner while the cells speed up
  set best {}
  foreach candidate $candidates {
    lassign $candidate name - x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm $input] connect [$block findNet $name]
    estimate_parasitics -placement
    set gap 0
    foreach corner {slow fast} target $targets {
      set gap [expr {max($gap, abs([arrival_at $probe $corner] - $target))}]
    }
    if {$best eq {} || $gap < [lindex $best 1]} { set best [list $name $gap $x $y] }
    [$driver findITerm $input] disconnect
  }
  lassign $best name gap x y
  $driver setLocation $x $y
  [$driver findITerm $input] connect [$block findNet $name]
  puts [format "clock tree: %s by %s from %s, within %.1f ps of its registers' mean (slow %.1f, fast %.1f ps)" \
    [$inst getName] [$driver getName] $name $gap {*}$targets]
  incr index
}
estimate_parasitics -placement

# CFG_CLK BALANCE
# The two clocks are divided from one source and timed together, so cfg_clk waits for
# core_clk in a chain of buffers at its root.
set core_sample [lrange [clock_registers $block core_clk] 0 end]
set cfg_registers [clock_registers $block cfg_clk]
set core_mean [mean_arrival $core_sample slow]
set cfg_mean [mean_arrival $cfg_registers slow]
set delays 0
set port_net [[$block findBTerm cfg_clk] getNet]
while {$cfg_mean < $core_mean - $clock_balance && $delays < 40} {
  set root [[lindex [$port_net getITerms] 0] getInst]
  lassign [$root getLocation] rx ry
  insert_buffer -net [$port_net getName] -buffer_cell $clock_delay_cell \
    -buffer_name cfg_clk_delay_$delays -net_name cfg_clk_delay_$delays -location \
    [list [ord::dbu_to_microns $rx] [ord::dbu_to_microns $ry]]
  incr delays
  estimate_parasitics -placement
  set cfg_mean [mean_arrival $cfg_registers slow]
}
puts [format "clock tree: %d delay buffers at the cfg_clk root; register means core_clk %.1f ps, cfg_clk %.1f ps" \
  $delays $core_mean $cfg_mean]
foreach net [$block getNets] {
  if {[string match cfg_clk_delay_* [$net getName]]} { $net setSigType CLOCK }
}

# TRUNK RULE
# Double width and spacing on every clock net that reaches no register or macro
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DLL)} [$master getName]]} { set leaf 1; break }
  }
  if {$leaf} continue
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
  incr trunks
}
puts "clock tree: $trunks trunk nets on $clock_trunk_rule"

# CONSTRAINTS BEHIND THE TREE
# Read again, now that the port budgets can take their reference pins
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

set report [open $out/cts.rpt w]
puts $report "TREE (placement parasitics, before repair)"
foreach corner $corner_names {
  puts $report [clock_arrivals $block $corner]
}
puts $report "\nTIMING BEFORE REPAIR (worst over corners)\n[timing_summary]"

# REPAIR
# Setup binds at the slow corner and hold at the fast one, so one pass over all corners
# serves both.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts $report "\nTIMING AFTER REPAIR (worst over corners)\n[timing_summary]"
foreach corner $corner_names {
  with_output_to_variable text { report_check_types -scenes $corner -max_delay -min_delay -format slack_only }
  puts $report "\n$corner corner\n[string trim $text]"
}
puts $report "\nTREE AFTER REPAIR"
foreach corner $corner_names {
  puts $report [clock_arrivals $block $corner]
}
close $report

write_db $out/cts.odb
write_def $out/cts.def
