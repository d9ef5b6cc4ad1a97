source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(FLOW_OUT)

# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of its size and threshold, with its scan enable on scan_en.
# The kit's SDFH has only QN, like the flop it replaces. Until the chains are stitched
# after global placement, each scan input reads the flop's own output.
set twin [dict create {*}$scan_flop_map]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getMaster]
  if {![dict exists $twin [$name getName]]} continue
  set master [$db findMaster [dict get $twin [$name getName]]]
  if {$master eq "NULL"} { error "scan swap: no master [dict get $twin [$name getName]]" }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $inst_name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left} { error "scan swap: $left flops have no scan twin" }

write_db $out/scan.odb
write_def $out/scan.def
