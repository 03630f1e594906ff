source [file join [file dirname [info script]] setup.tcl]

load_stage 3_scan
set_up_timing

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $::env(SEED)

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
# Pins are not swapped and logic is not rebuilt, because that moved loads of
# one lockstep copy onto an equivalent net of the other. The layout tool's
# settings keep the netlist's logic in every other step too.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap

# LEGALIZATION
regroup_new_cells
legalize
check_placement -verbose
estimate_parasitics -placement

# RESULTS
set counts [flavor_counts]
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
write_report place_summary.txt [format {placement of %s at the slow corner
  worst setup slack  %8.1f ps
  total negative     %8.1f ps
  utilization        %8.1f %%
  standard cells     %8d
  SLVT share         %8.1f %%
  LVT share          %8.1f %%
  largest move       %8.1f um in legalization
  die                %.2f um x %.2f um} \
  $top [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {100 * [utilization]}] $cells \
  [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
  [lindex $::largest_move 0] \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

save_stage 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
