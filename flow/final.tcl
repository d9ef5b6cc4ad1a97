set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# FILL
# Every gap in every row takes a filler, as the layout decks need; decap cells, placed
# after routing, could break spacing to the wires.
# A gap takes fillers of its neighbours' threshold voltage, so each filler comes in all three.
set fillers {}
foreach cell $filler_cells {
  foreach vt {L R SL} { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Rows are full when the cells' widths add up to the rows' lengths
set row_length 0
foreach row [$block getRows] {
  set row_length [expr {$row_length + [[$row getBBox] getDX]}]
}
set cell_length 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_length [expr {$cell_length + [$master getWidth]}] }
}
puts [format "fill: cells cover %.4f %% of the rows" [expr {100.0 * $cell_length / $row_length}]]
if {$cell_length < $row_length} { error "fill: [ord::dbu_to_microns [expr {$row_length - $cell_length}]] um of rows left empty" }

# RESULTS
# The database and DEF are written before any extraction, which drops the router's
# patches. The netlist without fill and taps serves the equivalence check, the one with
# them the layout views.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [list TAPCELL* FILLER*] $out/$design.v
write_verilog $out/${design}_physical.v
