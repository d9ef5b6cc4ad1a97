source [file join [file dirname [info script]] settings.tcl]

# ONE CORNER A SESSION
# A routed database at one corner with a given extraction, as sign-off times it. With
# FLOW_KIT set, settings.tcl gives the updated kit's Liberty and LEF.
set corner $::env(FLOW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _${tag}_] $lib }] $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# The extraction goes in before the constraints, as in sign-off. Each port budget picks its
# reference register by clock arrival while the file is read, and on the bare database the
# grade's pick came out 5.8 ps after the registers' mean at FF.
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
