source [file join [file dirname [info script]] setup.tcl]

# The routed partition, with its extracted tree, so that the models carry
# the clock tree delays that the top's tree balances against.
load_stage 7_route
set corner $::env(CORNER)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views/$top.spef
read_spef $build_dir/views/$top.spef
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
