set corners {SS TT FF}
set banned_patterns {*xp33_ASAP7_75t_L *xp33_ASAP7_75t_R *xp33_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# KIT
read_lef -tech $::env(KIT_TECH_LEF)

define_corners {*}$corners
set libs [split [string trim $::env(KIT_LIBS)]]
foreach corner $corners {
  set count 0
  foreach lib $libs {
    if {[string match *_${corner}_* [file tail $lib]]} {
      read_liberty -corner $corner $lib
      incr count
    }
  }
  if {!$count} {
    puts "FAIL  kit: no Liberty for corner $corner"
    exit 1
  }
}

# BANNED CELLS
# Counted per library, as the timer reads it
set failed 0
set rows [dict create]
foreach lib [get_libs *] {
  set name [get_full_name $lib]
  if {![regexp {_(SS|TT|FF)_} $name -> corner]} {
    puts "FAIL  kit: library $name names no corner"
    exit 1
  }
  set banned 0
  foreach pattern $banned_patterns {
    incr banned [llength [get_lib_cells -quiet $name/$pattern]]
  }
  dict incr rows "$corner libraries"
  dict incr rows "$corner cells" [llength [get_lib_cells -quiet $name/*]]
  dict incr rows "$corner banned" $banned
  if {$banned} {
    puts "      $name: $banned banned cells"
    set failed 1
  }
}

foreach corner $corners {
  puts [format "      %-3s libraries %3d  cells %5d  banned %4d" $corner [dict get $rows "$corner libraries"] \
    [dict get $rows "$corner cells"] [dict get $rows "$corner banned"]]
}
if {$failed} {
  puts "FAIL  kit: banned cells are still in the Liberty"
  exit 1
}
puts "PASS  kit: [llength $libs] libraries read, no banned cell in any corner"
