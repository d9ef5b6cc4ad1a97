source [file join [file dirname [info script]] setup.tcl]
set out $::env(FLOW_OUT)

estimate_parasitics -placement

# PORT BUFFERS
buffer_ports

# SLEW, CAPACITANCE AND FANOUT
repair_design
report_design_area

write_db $out/repair.odb
write_def $out/repair.def
