source [file join [file dirname [info script]] setup.tcl]

load_stage 4_place
set_up_timing $::env(VIEW_SDC)
estimate_parasitics -placement

# VIEWS
# One corner in this session, so the model carries that corner's
# clock-to-output alone. M1 to M6 are closed over the whole partition; the top
# routes on M7.
set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
