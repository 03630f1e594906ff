source [file join [file dirname [info script]] setup.tcl]

# The routed partition, extracted as sign-off extracts it, so that the
# models carry the clock tree delays that the top's tree balances against.
load_stage $::env(FINAL_DB)
set corner $::env(CORNER)
set open_extraction 1
extract_wires abstract_$corner
set_up_tree_timing $::env(VIEW_SDC)

# VIEWS
# One corner in this session, so the model carries that corner's
# clock-to-output alone. M1 to M6 are closed over the whole partition; the top
# routes on M7.
set views $build_dir/views
file mkdir $views
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# REGISTER CLOCK LATENCY
# The top's tree places each partition's clock pin so that the registers
# inside meet its own at the mean, so the view comes with the spread of the
# registers' clock arrivals behind the pin at this corner.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set master [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
  if {[string match ICG* $master] || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set out [open $views/${top}_latency_$corner.txt w]
puts $out [format "late arrival at %d registers, ps\nmin %.1f\nmean %.1f\nmax %.1f" [llength $arrivals] \
  [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
close $out
