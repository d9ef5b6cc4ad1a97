# MACRO CLOCK TRIM
# The clock stage joins each SRAM's clock pins to the tree net whose arrival at placement
# comes nearest its registers, but on global routes the registers' leaf wires grow more
# than a macro's single wire, and one macro came 54 ps before the register mean. Each
# macro clock that arrives early by more than the tolerance gets a delay buffer at its
# pins, one a round, and its nets are routed again before the next round judges. The
# buffer is as strong as the macro's driver, since a weaker one at the regfiles' two
# clock pins added up to 60 ps at once.
proc macro_clock_gaps {block corner} {
  set times {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set time [pin_arrival $pin core_clk $corner]
    if {$time ne {}} { lappend times $time }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set gaps {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $::macro_clock_pins {
      set term [$inst findITerm $name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set time [pin_arrival [get_pins "[$inst getName]/$name"] core_clk $corner]
      lappend gaps [list $inst $term [expr {$time - $mean}]]
      break
    }
  }
  return [list $mean $gaps]
}

proc trim_macro_clocks {block report} {
  for {set round 0} {$round <= $::macro_clock_rounds} {incr round} {
    lassign [macro_clock_gaps $block slow] mean gaps
    set early [lmap entry $gaps { expr {[lindex $entry 2] < -$::macro_clock_tolerance ? $entry : [continue]} }]
    puts $report [format "round %d: register mean %.1f ps, macro clocks %s" $round $mean \
      [join [lmap entry $gaps { format "%s %+.1f" [[lindex $entry 0] getName] [lindex $entry 2] }] ", "]]
    if {![llength $early] || $round == $::macro_clock_rounds} break

    global_route -start_incremental
    foreach entry $early {
      lassign $entry inst term gap
      set net [$term getNet]
      lassign [$term getAvgXY] - x y
      set index [incr ::macro_clock_delays]
      insert_buffer -net [$net getName] -buffer_cell $::macro_clock_delay_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkdelay_macro_$index -net_name clknet_delay_macro_$index
      foreach load [list [$term getNet] $net] { $load setSigType CLOCK }
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
  puts $report "delay buffers $::macro_clock_delays"
}
