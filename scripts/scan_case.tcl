# Writes the netlist of a stage after the changes of a test case.
source [file join [file dirname [info script]] .. flow $::env(LEVEL).tcl]
read_db $::env(SCAN_DB)
source $::env(SCAN_CASE)
write_verilog $::env(SCAN_OUT)
