source [file join [file dirname [info script]] picture_final.tcl]

# NEW CELLS
# A second image shows the macros and the ECO's cells alone, where the first shows every
# cell under the M7 routes.
set file [open $::env(FLOW_CELLS)]
set names [lmap line [split [string trim [read $file]] \n] { lindex [split $line " "] 1 }]
close $file
set block [ord::get_db_block]
set keep [dict create]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture: the ECO's cell $name is not in the layout" }
  dict set keep $inst 1
}
foreach inst [$block getInsts] {
  if {![dict exists $keep $inst] && ![$inst isBlock]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The image does not draw cells this small, so each gets a 4 um square on M7
set marks [odb::dbNet_create $block picture_marks]
$marks setSpecial
set wire [odb::dbSWire_create $marks ROUTED]
set layer [[ord::get_db_tech] findLayer M7]
set half [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst [dict keys $keep] {
  if {[$inst isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbSBox_create $wire $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
}
save_image -resolution 0.3 {*}$options [string map {.png _cells.png} $::env(FLOW_IMAGE)]
