source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The level's procedure defines its straps and macro grids.
define_grid
pdngen

# A level may rework the vias that pdngen made, before the grid is checked.
if {[llength [info procs finish_grid]] > 0} {
  finish_grid
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
