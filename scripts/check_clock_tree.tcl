# The layout tool passes no arguments to a script, so the inputs come as CLOCK_TREE_DEF,
# CLOCK_TREE_SDC and, once the layout is routed and extracted, CLOCK_TREE_SPEF.
source [file join [file dirname [info script]] .. flow settings.tcl]
set limits {core_clk 350.0 cfg_clk 420.0}
set skew_limit 80.0
set failures 0

proc fail {text} {
  global failures
  puts "FAIL  clock tree: $text"
  incr failures
}

foreach name {CLOCK_TREE_DEF CLOCK_TREE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable $name"
    exit 1
  }
}

# DESIGN AT THE SLOW CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $::env(CLOCK_TREE_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
source $layer_rc
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "      parasitics $parasitics"

# TREE PRESENT
# Without a tree the port's own net reaches the registers, and the arrival times would
# only be that net's estimate, so a register clock pin on a clock port's net fails.
set block [ord::get_db_block]
foreach clock [dict keys $limits] {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $clock"
    continue
  }
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] && [get_property $pin is_register_clock]} { incr direct }
  }
  if {$direct} { fail "no built tree on $clock: $direct register clock pins on its port net" }
}
if {$failures} { exit 1 }

# ARRIVALS
# Each sink takes the arrival midway between early and late, as the port budgets do. The
# SRAM clock pins count with the registers, and each group is also printed alone; clock
# gates are no sinks. The latest sink is judged against the limit, and the mean is printed
# for the port budgets.
foreach clock [dict keys $limits] {
  set arrivals {}
  set latest ""
  set groups [dict create registers {} macros {}]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no arrival at [get_full_name $pin]"
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    if {$latest eq "" || $arrival > $high} {
      set high $arrival
      set latest [get_full_name $pin]
    }
    lappend arrivals $arrival
    set group [expr {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock] ? "macros" : "registers"}]
    dict lappend groups $group $arrival
  }
  dict for {group times} $groups {
    if {![llength $times]} continue
    puts [format "      %s %s: %d sinks, %.1f to %.1f ps, spread %.1f ps" $clock $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  if {![llength $arrivals]} {
    fail "$clock reaches no register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set skew [expr {$high - $low}]
  puts [format "FIGURE insertion_delay_%s_ps %.1f" $clock $high]
  puts [format "FIGURE insertion_delay_%s_min_ps %.1f" $clock $low]
  puts [format "FIGURE insertion_delay_%s_mean_ps %.1f" $clock $mean]
  puts [format "FIGURE skew_%s_ps %.1f" $clock $skew]
  set text [format "%s over %d registers: insertion delay %.1f ps at %s (limit %.0f, earliest %.1f, mean %.1f), skew %.1f ps (limit %.0f)" \
    $clock [llength $arrivals] $high $latest [dict get $limits $clock] $low $mean $skew $skew_limit]
  if {$high > [dict get $limits $clock] || $skew > $skew_limit} { fail $text } else { puts "PASS  clock tree: $text" }
}
if {$failures} { exit 1 }
