set out $env(OUT)
file mkdir $out

# LIBRARIES
set_thread_count $env(THREADS)
foreach lib $env(LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN RULES
# Registers keep their names and stay even where constant or equal, so that the
# register-by-register check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The RTL instantiates its own clock gates; none are inferred.
set_clock_gating -off

# READ AND LINK
read_rtl -top $env(TOP) {*}$env(RTL_FILES)
link_design $env(TOP)
read_sdc -read_dir /opt/signoff $env(SDC)

# BUILD
# The stages guide the equivalence check
synthesize -stages $out/stages

# REPORTS
report_results
report_design_area
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt

write_netlist -flat $out/$env(TOP).v
